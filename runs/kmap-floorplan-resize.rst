.. ============================================================================
.. kmap-floorplan-resize.rst  Top floorplan resized to the real partition
.. ============================================================================

Top floorplan resized to the real partition
===========================================

Cause
-----

The first top floorplan (480 x 240 um, 32 um spine) was built around a
stand-in partition of 105 x 100 um. The hardened partition came out at
105 x 113.13 um at 53% starting utilization with ``INFLIGHT_ENTRIES`` = 12, so
the two bank rows alone take 226.26 um of the old 240 um height. The top's own
logic is also far larger than its estimate of 16,000 instances. The run on the
stand-in placed 75,871 logic instances, of which 18,485 went into the channels
between the bank columns, and global routing ended with 49,598 overflows and a
worst spine cut at 121.7% of the free M4 and M6 tracks.

Fix
---

The outline now follows from the partition. Two rows of 113.13 um, a spine of
39.96 um (148 rows) and a north strip of 8.1 um (30 rows) give a height of
274.32 um, and the width is twice that, 548.64 um. The four columns and their
three channels of 11.976 um take 455.928 um, so 92.712 um is left for the
strips: 46.368 um west (a whole number of M5 tracks, so the mirrored banks keep
their pins on the top's tracks) and 46.344 um east. The pin order, the bank
orientations (R0 north, MX south) and the grid are unchanged. Soft placement
blockages now cover the six channels, so the global placer keeps logic out of
them while repair buffers can still be legalized there. The output stages are
still held under their pins in the north strip, and the voxel input register
at the top of the east spine.

The partition views are the abstract LEF and the slow and fast Liberty written
from the placed partition (``make -f flow/bank.mk bank-early-views``, copied to
``build/flow_top/bank_views``). The RTL is that of commit ee06462 without the
partition's own files. Commands::

    make -f flow/top.mk top-synth TOP_BANK_VIEWS=build/flow_top/bank_views TOP_RTL="..."
    make -f flow/top.mk top-grt   TOP_BANK_VIEWS=build/flow_top/bank_views TOP_RTL="..."
    make -f flow/top.mk top-images TOP_BANK_VIEWS=build/flow_top/bank_views TOP_RTL="..."

Results are in ``build/flow_top/results/asap7/kmap/base``, and the pictures
(``kmap_floorplan.png``, ``kmap_placement.png``, ``kmap_congestion.png``) in
``build/flow_top``. The small picture ``runs/kmap.png`` is the placement
picture scaled by ``convert kmap_placement.png -resize 1000x -colors 64``.

Results
-------

The figures of the two runs are compared below. Slack is at the slow corner
with ideal clocks, and hold at the fast corner before any hold repair.

==============================  =====================  =====================
Figure                          Before (stand-in)      After (real views)
==============================  =====================  =====================
Outline (um)                    480 x 240              548.64 x 274.32
Spine, west, east, north (um)   32, 10.0, 14.0, 8      39.96, 46.4, 46.3, 8.1
Partition views                 stand-in 105 x 100     placed, 105 x 113.13
Synthesized cells, flops        about 77,000, 13,000   96,227, 16,907
Logic instances after placing   75,871                 94,198
Cells in channels               18,485 (35.1%)         61 (0.1%)
Spine utilization               40.5%                  40.4%
North strip utilization         32.0%                  28.2%
West, east strip utilization    16.4%, 3.4%            19.6%, 15.4%
Placed WNS, TNS (ps)            -81.4, -281.5          -129.8, -6,873.2
Placed hold (ps)                +0.9                   -30.9
Global-route overflow           49,598                 9,166
Worst spine cut (M4 + M6)       121.7%                 113.9% (x = 410 um)
WNS, TNS on route (ps)          -470.9, -169,450       -426.1, -753,146
==============================  =====================  =====================

The global route's overflow by layer was the following::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1049985        395674           37.68%             4 /  0 / 4094
    M3             1886084        485029           25.72%             1 /  4 / 143
    M4             1554921        528048           33.96%             4 /  0 / 3049
    M5             1411710        146684           10.39%             1 /  2 / 22
    M6             1059673        299349           28.25%             3 /  0 / 1856
    M7              942403         17466            1.85%             0 /  1 / 2
    Total          7904776       1872250           23.69%            13 /  7 / 9166

Of the overflow, 4,862 lies in the spine, most of it between x = 150 and
300 um around the crossbar (whose flops centre at x = 214 um), and a second
peak at x = 400 to 420 um by the coordinate FIFOs. Another 4,304 lies over
banks 2 and 3, where about 100 nets that did not fit in the spine were taken
straight across a partition that leaves no horizontal layer free.

The worst placed paths start at bank 7's coordinate FIFO occupancy in
``kmap_coord_out``, go through the round-robin collector's select (seven
levels, 480 ps) and its fan-out (three BUFx16f, 300 ps), and end at the
coordinate output stage in the north strip after six repeaters on the wire
from the east spine (20 cells, 11 of them buffers)::

    -129.8  20  11  u_coord_out.g_bank[7].u_fifo.occupancy[0]  u_coord_out.main_data[42]/D
     -67.5  18  12  u_xbar.launch_valid[2]                     u_xbar.g_lane[7].payload[2][199]/D

The next are the crossbar's lane windows (``kmap_xbar``, launch valid to the
lane 7 payload load), whose 7,640 flops are spread over x = 0 to 466 um.

Open points
-----------

The spine still overflows with this RTL. At 113.9% its worst cut would need
about 46 um of spine, which the 2:1 outline allows only by growing the die
again, so the smaller top RTL is needed first. No clock tree, hold repair,
scan insertion, detailed route or DRC was run. The partition views come from
a placement with ideal clocks, so the figures are estimates. The flow ran with
the earlier scan budget of zero in the flow's constraints (now 0.5 ns), which
touches only the scan ports. The voxel input register sits 123 um under its
pins, and its farthest first load 155 um away, above the planned 110 um. The
congestion picture is the placer's estimate (RUDY), not the global route.
