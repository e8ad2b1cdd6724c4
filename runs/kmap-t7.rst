.. ============================================================================
.. kmap-t7.rst  Top run t7 on the frozen RTL
.. ============================================================================

kmap run t7
===========

Run t7 built the top from the RTL frozen for the review of the first full pass
(clock gate per storage entry, key FIFOs of 18 and coordinate FIFOs of 8
entries, the snapshot handshake out of the core reset), on the views of
partition run s6, at 10 threads on cores 0 to 9 (``make top-synth`` to ``make
top-views`` with ``TOP_CPUS=0-9``). It took four starts, each stopped by a
fault that the next commit fixed.

Starts
------

==========  ======================  ==========================================  ===========
Start       Stopped at              Cause and fix                               Commit
==========  ======================  ==========================================  ===========
a, 23:23    placement, FLW-0994     12,530 core-domain flops against 12,000 in  e81cf63
                                    ten chains of 1,200; the scan ports widen
                                    to 44 bits for an eleventh chain
b, 23:35    global route, stopped   overflow on horizontal edges of the spine   9d9a53e
            after three rounds      (179 after the second round of 30, all at
                                    x = 190 to 210 um) while the router
                                    dropped the tree's double-spacing rule
                                    net by net; 15% reserve on M4 and M6 and
                                    no such rule on the tree
c, 00:34    global route, GRT-0183  the incremental route after the flow's      c75e13a
                                    repair stopped with a heap underflow on a
                                    net of a new buffer; that repair is
                                    skipped
d, 01:11    see below
==========  ======================  ==========================================  ===========

The tool's lines of starts a to c were::

    [ERROR FLW-0994] scan: 12530 flops on clk exceed 10 chains of 1200
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk_tap_spine1a_net
    [ERROR GRT-0183] Net net22049: heap underflow during 3D maze routing.

Start b also showed that the bump landings of the west column reached 1.8 um
outside the die on M8 (``GRT-0041``), which commit 9d9a53e clips.

Synthesis, placement and clock tree
-----------------------------------

Synthesis gave 66,559 cells with 12,991 flops and 365 clock gates (run record
"kmap run t6, clock-gated storage" has the counts before and after the gates).
The figures are the flow's own at SS, in ps.

==============  ==================  ==================  ==================
Stage           Start b             Start c             Start d
==============  ==================  ==================  ==================
placement       -95.1, hold -4.0    -94.0, hold -4.0    as start c
clock tree      +76.3, hold +9.6,   +54.0, hold +9.9,   as start c
                7,663 hold buffers  7,711 hold buffers
global route    overflow 179 late   0 overflow after    +8.5, hold +1.9,
                in the second 30    14 rounds           no repair
==============  ==================  ==================  ==================

Without the double-spacing rule the tree's setup after repair fell from +76.3 to
+54.0 ps, under the clock-tree margin of 90 ps. Hold repair met 6,406 endpoints,
most of them scan hops into gated registers, and inserted 7,711 buffers.

The spine-cut report after global route counts the horizontal guides that cross
each vertical cut of the spine against the M4 and M6 tracks that the rail
stacks leave. Between x = 170 and 280 um the guides need 1.3 to 1.6 times those
tracks, and the rest spills onto M2, which also serves pin access::

    x (um)   M2 used/free   M4 used/free   M6 used/free   M4+M6
    190      682/444        691/581        404/153        149.2%
    200      655/444        738/581        445/153        161.2%
    210      742/444        685/581        404/153        148.4%

Detailed route, ECO and final
-----------------------------

Detailed routing of start d took 23 minutes and 12.5 GB, and its seven rounds
left 24,304, 3,693, 2,286, 31, 3, 3 and 0 violations, so the top routes clean
for the first time, with no ECO route (finding DR-25). The threshold-swap ECO
then read the router's database on extracted parasitics::

    [INFO FLW-0961] eco before: worst max slack at corner slow -86.5 ps
    [INFO FLW-0961] eco before: worst min slack at corner fast -9.1 ps
    [INFO FLW-0964] eco: 6459 threshold swaps, no instance moved
    [INFO FLW-0961] eco swapped: worst max slack at corner slow 0.6 ps
    [INFO FLW-0961] eco swapped: worst min slack at corner fast -14.7 ps

It made 182 cells SLVT for setup and slowed 6,277 to LVT for hold. The hold
misses that remain are scan hops with no data cell between the flops, which a
swap cannot delay.

Sign-off
--------

The sign-off ran as three runs side by side from 02:05, each with its own
``--out`` (timing at ``-j 4``, logic and layout at ``-j 8``, LVS and DRC at
``-j 3``), and the crossings check once more after its entry was renamed. The
bench, coverage and mutants ran in CI on the same RTL. Gate-level simulation
and the RTL match of the top's netlist were not run. Excerpts stand in
runs/excerpts/kmap-signoff-t7.txt.

==================  =======  ==============================================================
Check               Verdict  Figures
==================  =======  ==============================================================
size                PASS     61,716 cells (at most 72,000), buffers and ties aside
equiv, structure    PASS     the ECO's netlist equals the synthesised one
crossings           PASS     10 of 10, with the snapshot listed as qualified (DR-23)
placement, macros   PASS
grid                PASS
routing             PASS     0 violations, 0 opens, 0 shorts, 77,656 signal nets
lvs                 PASS     7 of 7
ir                  PASS     VDD 1.41% (9.88 mV at u_bank6), VSS 1.27% (8.87 mV at u_bank1)
power               PASS     252.9 mW on the workload at TT
corners, clocks     PASS
parasitics          PASS
sdc, constrained,   PASS
exceptions
slack               OPEN     setup -10.5 ps at SS (pair_ready to
                             u_pair_out.g_lane[5].skid_valid, 1 endpoint); hold -7.8 ps
                             at TT (13 endpoints) and -14.0 ps at FF (74), all scan hops
electrical          FAIL     slew over the limit on 280 pins at SS, 207 at TT and 184 at
                             FF, worst 542.9 ps at SS against 320 ps
levels              OPEN     the partition's own sign-off (run s6) fails
drc                 none     not finished: 64 of 308 windows in the first 42 minutes
==================  =======  ==============================================================

Power and drop are estimates, since each partition counts with its own run's
28.95 mW and each SRAM is taken at 3 mW on its typical-only model.

The hold misses are hops of a scan chain from a plain register into a gated
one. At FF the capturing register's clock arrives 80.5 ps after the launching
one's (467.4 against 386.9 ps), through the gate zone's own tap, the clock gate
and two buffers of the gate's tree, and the hold buffers that the tree stage
placed cover only part of it once the wires are extracted::

    launch   u_pair_out.g_lane[5].main_valid$_SDFFE_PN0P_/CLK   386.9 ps (tap north2)
    capture  u_pair_out.g_lane[5].main_data[4]$_DFF_P_/CLK     467.4 ps (tap north2_gates)
    slack    -14.0 ps (FF)

The trunk balances the mean arrival of each zone, gated zones included, so such
a hop keeps the gate's own delay.

The slew misses are the nets that the flow repairs after global route, which
start d skipped. The setup miss is a port path whose reference register the
sign-off takes about 11 ps earlier than the flow's final report.

Own checks
----------

The own checks ran on the sign-off's netlists and SPEF of runs t7 and s6.

==================  =========  ==============================================
Check               Verdict    Figures
==================  =========  ==============================================
flat timing         FAIL       func SS: setup -9.6 ps, hold +1.9 ps; func FF:
                               setup +205.2 ps, hold -14.0 ps; shift SS:
                               setup +257.8 ps, hold +11.6 ps; shift FF:
                               setup +568.0 ps, hold -3.1 ps
scan shift          PASS       44 chains of 455 to 1,140 flops, 37,385 scan
                               flops, the partitions' included
reset (Icarus)      PASS       no control output X for 2,000 cycles of clk
                               after release
SLVT share          PASS       10.2% against at most 32%
floorplan           PASS       44 chains, 12,985 scan flops, channels 11.98 um
RC correlation      FAIL       C of M3 -10.2% and M5 -13.8%; R within 1.1%,
                               C of M2, M4 and M6 within 4.0%
margin correlation  FAIL       place 145 ps against 179.0 ps lost, clock tree
                               90 against 108.8, global route 50 against 79.1
==================  =========  ==============================================

Flat timing finds no path inside a partition that the top's own timing misses:
its worst setup is the port path of the sign-off, 0.9 ps better from the port's
own reference, and its worst hold is the same scan hop. The top's layer fit
came from run kmap-t5, whose global route kept 25% of M4 and M6, and moving
wire between layers changed the mean C of M3 and M5. The margins were set with
the repair after global route in place, which run t7 skipped, so the loss after
that stage grew from 48.1 to 79.1 ps. In shift mode at FF the worst hold of
flat timing, -3.1 ps, is on ``u_slot_alloc.g_flag[1].g_far.transfer_key[19]/D``,
a path from a partition's output that the top's own timing reads from the
partition's Liberty view.

What is next
------------

* Repair after global route, to bring the slew and the port path back into
  the flow. A trial on run t7's clock-tree database (global route as in start
  d, then ``repair_design -slew_margin 20`` and an incremental route without
  resistance weighting, in a session of its own outside make) stopped with
  the same GRT-0183 on a net of a new buffer (``net22044``), so the weighting
  is not the cause. Before the repair, the estimate at global route showed 27
  pins over the limit, worst 400.4 ps, against the 280 that sign-off finds
  after extraction. Two more trials of the same kind followed. With a full
  global route after the repair, ``repair_design`` itself stopped with
  GRT-0183 on the same net, because the resizer routes each new buffer's net
  to estimate it. With the repair on placement parasitics and a full route
  after it, nothing stopped, but the repair saw 19 misses, inserted 2
  buffers, and the route then left 33 pins over (worst 461.9 ps) and setup at
  -14.7 ps. None of the three trial scripts is in the flow. Repair on the
  global-route estimate that steps round the net that the router cannot
  route is what remains to try.
* A hold margin for scan hops into gated registers at the tree, or delay cells
  in the post-route ECO with its route on.
* The top's layer fit and margins again from run t7, as the partition's were
  from runs s3 and s5.
