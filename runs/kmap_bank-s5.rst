kmap_bank runs s4 and s5 with the calibrated setup
==================================================

Run s5 rebuilt the partition from RTL with the technology setup of commit
89feaf2: each layer's pre-route R and C fitted to the extraction of run s3, a
clock-tree margin of 40 ps, a hold margin of 16 ps, the SRAM clock pins driven
from the root buffer, and a buffer on every scan input. The partition's RTL is
that of run s3. It ran on six threads, from 20:43 to 21:17, and sign-off ran
beside the top's flow on three.

Run s4 started 20:17 with the same changes, but with the fitted C in the
unrouted-wire estimate as well. Re-timing the databases of runs s3 and kmap-t5
with that estimate raised the slack lost after the clock tree (run record
"Slack lost between stages, by cause"), so run s4 was stopped in detailed
routing and the generator changed to keep the occupancy model for unrouted
wires. At the clock tree it showed +40.3 ps setup and +16.0 ps hold, at global
route +17.9 ps and +16.0 ps.

Stages of run s5
----------------

=============  ==============  ============  ====================================
Stage          Setup WNS (ps)  Hold (ps)     Note
=============  ==============  ============  ====================================
clock tree     +28.7           +15.6         margin 40 ps not reached
global route   +15.5           +16.0         0 overflow
final (flow)   +16.8 (SS)      +0.2 (FF)     0 router violations
=============  ==============  ============  ====================================

The flow's log gives the SRAM clock pins as driven by twins of the leaf buffers::

    [INFO FLW-0931] clock: 4 SRAM clock pins lifted
    [INFO FLW-0907] scan: scan_in[0] gets port buffer scan_in_0_buffer

Sign-off of run s5
------------------

``make signoff-bank`` gave SIGNOFF FAIL, 23 checks passed. The layout, timing,
power and drop checks pass, and against run s3 the figures are as shown below.

=====================================  ================  ================
Figure                                 Run s3            Run s5
=====================================  ================  ================
Setup func SS / TT / FF (ps)           +14.2 / +178.6 /  +16.8 / +156.8 /
                                       +231.1            +208.1
Hold SS / TT / FF (ps)                 +29.4 / +15.9 /   +22.6 / +12.3 /
                                       +6.7              +4.0
Router violations, DRC, LVS            0, 0, clean       0, 0, clean
Power on the workload, TT (mW)         28.9              28.98
Static drop VDD / VSS                  0.19%             0.188% / 0.186%
Port skew SS (ps)                      n/a               10.3
Standard-cell area (um2)               n/a               3,364.1
=====================================  ================  ================

Power and drop are estimates, since each SRAM is taken at 3 mW on its
typical-only model. The checks that failed are listed below.

* electrical: slew over the limit on 26 pins at SS and FF, all on the scan
  enable tree, worst ``u_input.entry[1][218]$_DFFE_PP_/SE`` at 342.1 ps against
  320 ps. The flow aimed 10% under the limit, which had held in run s3 with
  324.7 ps at the worst pin; with more hold buffers the tree came out longer.
  The partition's slew margin is now 20% for the next build.
* bench, coverage, mutants, gatesim and record: ``+test=peak`` of the new burst
  set fails on the RTL of the working tree, burst P9 at 4.733 cycles per voxel,
  the top's FIFO depths being still under sizing. The partition's own RTL is
  unchanged, but its bench runs the whole design.

The sign-off's hold at FF, +4.0 ps on ``scan_in[0]`` to
``u_input.entry[1][211]$_DFFE_PP_/SI``, is under the 16 ps that the flow
repaired to after the tree, so the hold margin did not carry through to routing
on this path.

Own checks of run s5
--------------------

==================  =========  ==============================================
Check               Verdict    Figures
==================  =========  ==============================================
scan shift          PASS       4 chains of 762 to 763 flops, 3,050 scan flops
reset (Icarus)      PASS       no control output X
SLVT share          PASS       8.1% against at most 32%
RC correlation      FAIL       C within 2.8% on M2 to M5, M6 +9.3% (0.1510
                               against 0.1381 fF/um, 4.8% of the wire)
margin correlation  FAIL       place 50 ps against 50.4, clock tree 40
                               against 46.7, global route 15 against 3.6
==================  =========  ==============================================

The RC fit of run s3 now holds on M2 to M5, within 2.8%, against up to 42.8%
before. M6 carries little wire and its fit moved by 9% between runs s3 and s5,
so the next build takes the mean of both runs for every layer. The margins of
the next build are 55 ps at placement and 50 ps after the tree.
