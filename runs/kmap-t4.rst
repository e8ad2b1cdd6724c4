.. ============================================================================
.. kmap-t4.rst  Top runs t2 to t4: designed clock trunk, global route
.. ============================================================================

kmap runs t2, t3 and t4
=======================

Runs t2, t3 and t4 restart the top from the placed database of run kmap-t1
(RTL of commit f4f5dd1, partition views of run s2, placement of flow commit
cffa2a1; the place stage's key is unchanged) and build the clock tree with the
designed trunk of ``flow/kmap/trunk.tcl`` (specification section 7.1). Each
variant's folder under ``build/flow_top`` started as a copy of run t1's folder
without its clock-tree databases. The clock tree ran at 8 threads (t2 and t4,
cores 0 to 7) or 7 (t3, cores 8 to 14).

Clock trunk
-----------

The registers of ``clk`` are grouped into fifteen zones, each with a tap buffer
at its registers' centre:

=================================  ====================  ================================================================
Zone                               Sinks                 Tap at (um)
=================================  ====================  ================================================================
spine0a / spine0b                  1,241 / 1,063         (79.0, 133.1) / (129.3, 132.5)
spine1a / spine1b                  406 / 1,029           (202.7, 133.4) / (247.9, 132.6)
spine2a / spine2b                  864 / 1,316           (316.1, 133.6) / (369.0, 133.1)
spine3a / spine3b                  1,408 / 1,142         (427.1, 132.8) / (478.5, 134.1)
west / east                        821 / 322             (32.8, 165.3) / (508.5, 158.1)
north0 / north1 / north2 / north3  82 / 358 / 177 / 179  (98.5, 270.4) / (232.3, 270.8) / (315.9, 270.5) / (435.4, 270.0)
counters' clock gate               1 (341 behind it)     (32.7, 209.9)
=================================  ====================  ================================================================

The trunk is a binary tree over the eleven taps of the spine and the strips,
with 46 buffers (BUFx12, one every 60 um), from the west port at y = 132.6 um to
its root at x = 285 um. The tree builder then built a tree under each tap
(``-clk_nets``), and the taps were padded with BUFx4 buffers (24.1 ps each at
SS) in three rounds.

The three runs differ as follows:

- t2 hung the north taps on branches two levels above the spine taps. Their
  wires up the channels and along the north strip made them the latest zones
  (738.8 ps), and padding everything else to them gave zone means of 739.3 to
  762.4 ps at SS (150 pads in the first round, with the pad's delay guessed at
  12 ps).
- t3 hung the north taps on the root. The north zones then came 50 to 150 ps
  early, the west strip was the latest zone (665.0 ps), and 43 pads brought the
  zone means to 661.9 to 682.3 ps.
- t4 is t3 with the partitions' clock pins on buffers of the trunk's size,
  moved once from the measured pin arrival, and global route with a reserve of
  15% in place of 25% on M4 and M6. The pins came no closer to their target, so
  both changes were taken out again (commit after 077a280), and run t3 went on.

Figures after the clock tree and its repair (flow hold at the slow and fast
corners, ``worst slack min``), in ps:

===  ===============  ======================  =====  =====  ============  =======================
Run  Mean clk, SS/FF  Zone means, SS          Setup  Hold   Hold buffers  Partition clk pins, SS
===  ===============  ======================  =====  =====  ============  =======================
t1   598.7 / 397.8    318 to 801 (registers)  +17.3  +9.6   6,383         434 to 509
t2   751.6 / 456.2    739.3 to 762.4          +30.0  +7.0   840           622 to 669 (target 592)
t3   673.4 / 410.6    661.9 to 682.3          +30.5  +10.0  700           528 to 553 (target 515)
t4   674.2 / 411.2    661.9 to 682.3          +33.4  +10.0  724           505 to 570 (target 518)
===  ===============  ======================  =====  =====  ============  =======================

The trunk cut the hold buffers from 6,383 to 700. The partitions' clock pins
arrive 13 to 38 ps after their target in run t3, because the twin of the chosen
driver also drives the wire to the pin, and up to 52 ps after it in run t4,
where the correction moved u_bank3's buffer beside a driver 115 um away and the
arrivals were measured before detailed placement and repair. The pins' target is the partition view's
insertion (156.2 ps at SS), not the partition's mean register arrival of its
sign-off (170.6 ps).

Global route of run t3
----------------------

Global route of run t3 (stock reserve, 7 threads) took 451 s of pin access and
1,345 s of routing, and reached zero overflow after 28 of its 30 extra rounds:

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   M2             1030183        271307           26.34%             0 /  0 /  0
   M4             1554921        388510           24.99%             0 /  0 /  0
   M6             1059673        182883           17.26%             0 /  0 /  0
   M7              942403         15827            1.68%             0 /  0 /  0
   Total          7884974       1367253           17.34%             0 /  0 /  0

Timing with global-route parasitics, however, fell from +30.5 ps after the tree
to -580.5 ps (2,292 endpoints, after the stage's repair_design had inserted 542
buffers). The stage's setup repair reached -262.4 ps after 2,030 rounds without
further progress and was stopped, so no global-route database of the flow was
saved. A second session routed the tree's database the same way and saved it
before any repair; there the worst path, to ``u_counters.voxels[31]``, misses
by 1,185 ps, and the path to ``u_xbar.g_lane[5].payload[1][6]``, +41.6 ps after
the tree, misses by 504 ps:

.. code-block:: text

     1   56.2   21.4   33.2 1676.1 v place10591/Y (BUFx10_ASAP7_75t_L)
    12   70.9   47.2  254.3 1930.5 v wire15279/Y (BUFx16f_ASAP7_75t_SL)
     1    0.9   38.0  455.7 2386.1 v _129413_/Y (AO21x1_ASAP7_75t_R)
                            -504.0   slack (VIOLATED)

The net of ``wire15279`` runs from the spine (204, 152 um) to eight loads in the
north strip (188 to 222 um, 268 um): its guides hold 199 um of M2 and 263 um
of M3, through a channel, and none on M5 or M7, which carry 8% and 2% of their
capacity. The net before it runs from the west strip (35, 161 um) to the spine.
The 172 payload registers of crossbar lane 5, with their input logic, were
placed in the north strip, and other logic in the west strip. The placement
estimate (a Steiner tree over the partitions, average RC) gave these nets 66 and
51 ps.

Two more sessions routed the same database with ``global_route
-resistance_aware`` (the second also with ``-critical_nets_percentage 10``,
which changed nothing). Each took 30 minutes at 7 threads and ended with zero
overflow; long nets moved up (M7 3.9% used, M2 25.1%), and with global-route
parasitics and no repair the worst setup slack is -64.1 ps (TNS -601.4 ps, all
on crossbar lane 5 and one bank key register) and hold +8.3 ps:

.. code-block:: text

   tns max -601.4
   worst slack max -64.1
   worst slack min 8.3

The flow's global route stage therefore sets ENABLE_RESISTANCE_AWARE = 1.

The flow's global route stage then ran on run t3's tree at 14 threads (flow of
commit 8e5bcad): 258 s of pin access, 1,896 s of routing with resistance
weighed (zero overflow after the extra rounds, the same usage as the sessions
above), repair_design (275 slew violations, 470 buffers in 264 nets), and
repair_timing at a 15 ps setup margin (195 endpoints, 50 resized cells, 5
buffers) and a 10 ps hold margin (44 endpoints, 44 hold buffers), 62 minutes in
all:

.. code-block:: text

   [INFO FLW-0921] report: grt at corner slow
   tns max 0.0
   worst slack max 15.3
   worst slack min 10.0
   [INFO FLW-0922] report: 79197 logic instances, 8.7% SLVT

The spine-cut count of the stage (``spine_cuts.tcl``, guides on M4 and M6
against a quarter of those layers held back) reads 124.7% at its worst cut, while
the router reports no overflow; the count is a rough measure of guides and is
not a capacity check.

Detailed route of run t3
------------------------

The route stage started at 14 threads (cores 0 to 13; CI ran beside it for 31
minutes). Its rounds left 30,549, 4,664, 312, 76, 55 and 55 violations after
rounds 0, 2, 3, 4, 5 and 6; round 1 took about 40 minutes and round 2 20. In
round 7, the first on stubborn tiles, the router grew from 18.4 GB to 49 GB
on this 47 GB machine and the kernel killed it, 106 minutes into the stage, with
no database written:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 55.
   [INFO DRT-0195] Start 7th stubborn tiles iteration.
       Completing 40% with 55 violations.
       elapsed time = 00:05:38, memory = 39398.29 (MB).
   Command terminated by signal 9

The route stage now stops after round 6 (DETAILED_ROUTE_END_ITERATION = 6,
part of the stage's key), so that it writes its database; the violations left
are for an ECO stage. It was started again at 08:47 on the same global route.

The stage then ran again at 14 threads from 08:47 and ended at 10:22 (95
minutes) with the same rounds (30,549, 5,668, 4,664, 312, 76, 55 and 55
violations after rounds 0 to 6), no antenna violation (check_antennas: 0 net,
0 pin violations) and fill. The router's report, 5_route_drc.rpt, lists 55
violations: 35 shorts, 14 metal spacing, 3 end-of-line keep-out and 3 recheck
markers (1 on M1, 5 on M2, 41 on M3 and 8 on M5). They are left for an ECO
stage on the routed database, which has not been written yet.

Final stage of run t3
---------------------

The final stage (extraction, the final report with the SPEF read for each
corner, fill and the GDS merged with the partition's) ran from 10:22 to 10:38
(16 minutes) on the routed database with its 55 router violations, and the
database was then copied to the variant ``base`` that sign-off reads. Its
report, from the flow's own extraction:

.. code-block:: text

   [INFO FLW-0981] final: worst max slack at corner slow -106.3 ps, endpoint u_xbar.g_lane[5].payload[1][31]$_DFFE_PP_/D
   [INFO FLW-0981] final: worst min slack at corner slow 12.2 ps, endpoint u_xbar.g_lane[6].payload[0][6]$_DFFE_PP_/SI
   [INFO FLW-0981] final: worst max slack at corner fast 198.2 ps, endpoint u_pair_out.g_lane[7].main_data[3]$_DFFE_PP_/D
   [INFO FLW-0981] final: worst min slack at corner fast -0.4 ps, endpoint u_voxel_table.coord[2][3]$_DFFE_PP_/SI
   tns max -3644.6
   [INFO FLW-0982] final: mean register arrival of clk at slow 671.8 ps, of ring_clk 143.5 ps
   [INFO FLW-0982] final: mean register arrival of clk at fast 409.9 ps, of ring_clk 81.2 ps
   Design area 106230 um^2 71% utilization.

The partitions' clock pins arrive at 535.7 to 555.6 ps at SS. The flow's own
drop analysis reports 55.15% worst drop on VDD and 49.87% on VSS; the flow's
drop analysis feeds the grid from its default points, not the bumps that
sign-off's [power] sources give, and sign-off's drop check has not been run on
the top, so the figure stands as the flow's only. The worst setup path is
again a payload register of crossbar lane 5 in the north strip (setup at global
route was +15.3 ps).

The layout picture runs/kmap.png is this run's final GDS (make top-picture).
