.. ============================================================================
.. kmap-t10.rst  Partition run s10, top runs t10 and t11, and their trials
.. ============================================================================

kmap runs s10, t10 and t11
==========================

The machine was replaced again, and the build cache was empty. Both levels were
rebuilt from RTL in a clean clone (``/var/cache/kmap-clean``, with ``build``
linked to the cache) on the RTL frozen at commit e81cf63. The partition ran on
4 threads, the top on 10 (``TOP_CPUS=0-9``), as in ``make signoff``.

Partition run s10
-----------------

``make bank-final bank-abstract`` at commit 6934da1 ran from 16:34 to 17:52. Its
figures are those of runs s7 and s8 (the same slack at every corner, wire
length 181,025 um, drop 0.237%, power 29.06 mW at TT, an estimate on the
typical-only SRAM model). ``make signoff-bank`` on cores 10 to 14 gave
``SIGNOFF PASS kmap_bank: 28 passed`` in 936 s
(runs/excerpts/kmap_bank-signoff-s10.txt).

Top run t10
-----------

Run t10 had the flow of commit 3739be5 up to its route (stages from synthesis to
detailed route, 17:53 to 18:56) and the ECO of commit 19b18e7. Against run t9 it
changed:

* the slew margin of placement's repair from 20% to 35% (run t9's worst pin
  ended at 373 ps, at least 1.46 times the 256 ps target);
* a padding of direct register hops into another clock gate after the tree,
  on the belief that run t9's hold miss had no data cell;
* the ECO: drivers of nets over the slew limit become SLVT where hold allows;
  a hold path whose data cells are all RVT makes its launching, else its
  capturing, register RVT; the ECO route also takes the nets whose guides
  pass within 2 um of a marker.

The flow's own figures at the slow corner (setup) and over all corners (hold),
in ps:

=============  ==========  ========  ==========  ==========================================
Stage          Setup WNS   Hold      Instances   Note
=============  ==========  ========  ==========  ==========================================
placement      -132.4      -8.8      69,614      2,493 repeaters in 2,205 long nets
clock tree     +28.2       +8.5      86,899      6,540 hold buffers; 7,762 HB cells on 7,646
                                                 scan hops; 0 direct register hops found
global route   +13.9       +3.9      86,899      0 overflow, 16.0% of the resource used;
                                                 the spine's worst cut 157.4% of its tracks
detailed       n/a         n/a       86,899      3 violations after seven rounds (24:42,
route                                            12.5 GB): two shorts to a rail and one
                                                 spacing marker, on M3 beside supply stacks
=============  ==========  ========  ==========  ==========================================

The padding found no direct register hop. On the clock tree's database, the
path that run t9 left at -6.9 ps (``u_xbar.g_lane[5].g_entry[13]`` to
``g_entry[12].payload_register[4]``) runs from the launching register's QN
through a NAND2x1 and an OA21x2, both RVT already, so no threshold swap of a
data cell could slow it. Its hold slack there was +13.0 ps at FF; the launching
register made RVT gave +18.6 ps, and the capturing one as well +22.6 ps (the
script of ``make top-script`` on ``4_cts.odb``). The launch and capture clocks
come through different taps of the trunk (``spine0a`` and ``spine0b``), 49 ps
apart at FF.

The ECO (``make top-eco``, 19:00 to 19:30) on extracted parasitics::

    [INFO FLW-0961] eco before: worst max slack at corner slow -37.6 ps
    [INFO FLW-0961] eco before: worst min slack at corner fast -0.8 ps
    [INFO FLW-0954] eco: 259 cells made SLVT for setup
    [INFO FLW-0951] eco: 66 pins over the slew limit before the slew swaps
    [INFO FLW-0952] eco: 1 drivers made SLVT for slew, 64 pins left over the limit
    [INFO FLW-0967] eco: 6748 cells slowed to RVT for hold, 6441 of them registers
    [INFO FLW-0961] eco swapped: worst max slack at corner slow 24.4 ps
    [INFO FLW-0961] eco swapped: worst min slack at corner fast 0.4 ps
    [INFO FLW-0968] eco: 663 neighbouring nets within 2 um of the 3 markers
    [INFO FLW-0955] eco: 8 router violations after the ECO route, 3 before

The ECO route with the neighbours was rejected, so the stage kept the router's
3 violations. Every one of the 64 pins left over the slew limit (up to 354 ps
against 320 ps) sits on one net, ``net10285``: a BUFx10 from placement's repair
driving 74 loads and 21.9 fF of wire, already SLVT. The partition had the same
fault on a net of 59 loads and cured it with a fanout limit of 32 (design
review DR-37). Run t10 was not taken further.

ECO route trials on run t10's router database
---------------------------------------------

Two trials read run t10's ``5_2_route.odb`` in copies in a scratch
folder under ``/var/cache``, with no swaps (a threshold swap changes no wire),
and ran ``eco_route.tcl`` for up to five rounds:

=======================  ======  ===========  =====================================
Trial                    Nets    Threads      Violations per round
=======================  ======  ===========  =====================================
reach -1 (nets alone)    3       3            54, 8, 2, 1, 0: kept, 0 left
reach 2 (run t10's ECO)  666     10           4,954, 265, 130, 10, 8: rejected
reach 1                  293     2            2,882 after round 0; stopped in round 1
=======================  ======  ===========  =====================================

One of the three markers is the short of run t9, at (221.36, 147.40) um on M3:
pin B1 of an AOI22x1 (``_062371_``) under a VSS stack at the row's edge. Run t9's
ECO route of the nets alone, in three rounds, had left it.

Top run t11
-----------

Run t11 restarts from placement at commit f19b0e2 with the fanout limit of 32
for placement's repair (``flow/kmap/pre_resize.tcl``), without the register-hop
padding, and with the ECO route of the violating nets alone (commit ce24d30).
It ran as ``make top-place top-cts top-grt top-route TOP_CPUS=0-9`` from 19:42
to 21:12; its ECO, final stage and views run in ``make signoff
SIGNOFF_ARGS=--record`` of commit fc4e2a0, started at 21:13 in the clean clone.

=============  ==========  ========  ==========  ==========================================
Stage          Setup WNS   Hold      Instances   Note
=============  ==========  ========  ==========  ==========================================
placement      -184.3      -8.8      70,673      fanout limit 32: 1,646 buffers in 807
                                                 nets; 2,492 repeaters in 2,208 long nets
clock tree     +22.8       +5.6      87,927      6,510 hold buffers; 7,784 HB cells on 7,652
                                                 scan hops
global route   -5.8        +5.2      87,927      0 overflow, 16.2% of the resource used;
                                                 the spine's worst cut 166.2% of its tracks
detailed       n/a         n/a       87,927      5 violations after seven rounds (25:03,
route                                            12.5 GB): a short to VSS on M3 at (391.03,
                                                 147.40) um beside a supply stack, and
                                                 four spacing markers of one net to VDD on
                                                 M5 and M6 at (105.00, 139.63) um
=============  ==========  ========  ==========  ==========================================

The short lies on the same row edge (y = 147.40 um) as run t9's and run t10's.

The ECO of run t11, in that ``make signoff`` (21:13 to 21:28)::

    [INFO FLW-0961] eco before: worst max slack at corner slow -64.9 ps
    [INFO FLW-0961] eco before: worst min slack at corner fast 0.7 ps
    [INFO FLW-0954] eco: 219 cells made SLVT for setup
    [INFO FLW-0951] eco: 9 pins over the slew limit before the slew swaps
    [INFO FLW-0952] eco: 1 drivers made SLVT for slew, 9 pins left over the limit
    [INFO FLW-0967] eco: 6715 cells slowed to RVT for hold, 6243 of them registers
    [INFO FLW-0961] eco swapped: worst max slack at corner slow 11.2 ps
    [INFO FLW-0961] eco swapped: worst min slack at corner fast 2.7 ps
    [INFO FLW-0965] eco: 5 router violations, 2 signal nets in them to route again
    [INFO FLW-0955] eco: 0 router violations after the ECO route, 5 before

The ECO route took 39, 1 and 0 violations in its rounds. The fanout limit took
the pins over the slew limit from 64 (run t10) to 9. Those 9 lie on five nets
(``make top-script`` on ``5_4_eco_swapped.odb`` with the ECO's extraction):
four are driven straight by the QN of an SDFHx1 register through 19 to 24 fF of
routed wire (``u_slot_alloc.g_flag[0].key_register[10]`` and ``[29]``,
``g_flag[4].key_register[28]``, ``u_xbar.g_bank[0].offset_register[0]``), two
of them made RVT by the ECO's hold swaps; the fifth is driven by a BUFx2 that
is SLVT already. The ECO's slew swaps leave registers alone, so none of them
was reached.

The final report of run t11 gave setup +10.7 ps at SS and +196.6 ps at FF,
hold +27.9 ps at SS and +2.7 ps at FF, a design area of 107,414 um2 (71%), mean
register arrival of ``clk`` 684.9 ps at SS and 413.3 ps at FF, and partition
clock pins at 540.7 to 575.4 ps at SS. The stage ``top`` of ``make signoff``
(ECO, final and views) took 1,786 s, and the partition's sign-off beside it
passed (``SIGNOFF PASS kmap_bank: 27 passed``, with ``record`` not applicable
because the run recorded its figures). The top's sign-off started at 21:43.

Sign-off of run t11
-------------------

``signoff run signoff/kmap.toml -j 15 --record`` in that ``make signoff`` ran
from 21:43 to 22:48 (3,864 s) and gave ``SIGNOFF OPEN kmap (not signed off):
27 passed; open: electrical; not applicable: lock, frozen, antenna, rebuilt,
faults, record`` (runs/excerpts/kmap-signoff-t11.txt, figures from
build/signoff/kmap/report.json):

==================  ==============================================================
Item                Figure
==================  ==============================================================
setup, func         +18.3 ps SS, +148.0 ps TT, +210.0 ps FF
setup, shift        +171.3 ps SS, +419.5 ps TT, +563.0 ps FF
hold, both modes    +29.1 ps SS, +14.7 ps TT, +2.7 ps FF
routing             0 router violations; 6 of 6 items
DRC, LVS            0 violations (3 of 3 items); LVS 7 of 7 items
drop                1.42% (9.93 mV)
power               254.5 mW at TT (an estimate: each partition counts with
                    its own run's 29.06 mW, each SRAM with the configured 3 mW)
size                66,552 cells at synthesis, 61,716 logic cells besides the
                    partitions; 87,927 placed
clock               slew 32.0 ps, port skew 34.1 ps
electrical          OPEN: slew at SS on 9 pins, worst 398.4 ps at
                    ``place12140/A`` (320 ps); TT and FF within the limit
record              16 figures written to runs/signoff.csv, not compared
==================  ==============================================================

Own checks of run t11
---------------------

The step ``own-checks`` of that ``make signoff`` (2,564 s,
runs/excerpts/kmap-own-checks-t11.txt) passed scan shift, four-state reset,
flat timing (func SS setup +16.4 ps and hold +29.1 ps, func FF +209.4 ps and
+2.7 ps, shift SS +171.3 ps and +29.1 ps, shift FF +563.0 ps and +3.9 ps), SLVT
share (8.6% and 10.0%), the final floorplan and margin correlation at both
levels (top: 180, 110 and 80 ps against 127.3, 100.6 and 51.8 ps lost). It
failed RC correlation at the top on M5 (C +14.1% against the estimate, on 6.5%
of the wire) and the liberty check on the partition's views. The hand-off and
the pin check passed. The whole ``make signoff`` took 8,231 s.
