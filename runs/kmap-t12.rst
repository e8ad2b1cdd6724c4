.. ============================================================================
.. kmap-t12.rst  Top run t12: slew at its causes, and the top's M5 fit
.. ============================================================================

kmap run t12
============

Run t12 takes the top from RTL (frozen at commit e81cf63) to sign-off on the
partition of run s10, in the clean clone (``/var/cache/kmap-clean``, ``build``
linked to the cache) on 10 threads (``TOP_CPUS=0-9``), as in ``make signoff``.
It answers the one open item of run t11, slew at SS on 9 pins (run record
"kmap runs s10, t10 and t11"), and the top's RC correlation on M5.

Causes read on run t11
----------------------

The positions of the cells on run t11's nets over the limit were read from
its databases after resizing (``3_4_place_resized.odb``), after detailed
placement (``3_place.odb``), after the tree and after routing (an ``openroad``
script in a scratch folder under ``/var/cache``):

* ``net12242``, a BUFx2 (``place12243``) driving a BUFx4f (``wire16411``):
  44 um apart after the repair of placement, 108 um after detailed placement,
  which moved the two cells by 26 and 38 um. Legalization moved cells up to
  55.5 um in that run and lengthened the placement's wire by 5% before its
  improvement passes, so nets that the repair had buffered to at most 80 um
  came out longer. Its routed wire carries 35.5 fF, and the BUFx2, already
  SLVT, drove it at 326 ps.
* four nets driven straight by the QN of an SDFHx1 register 63 to 67 um from
  its load, unchanged from resizing to routing, with 19 to 24 fF of routed
  wire (0.29 to 0.37 fF/um, where the estimate for unrouted wire is
  0.192 fF/um). They run along the spine's rows at y = 148 to 151 um. The
  ECO's hold swaps had made two of these registers RVT, and its slew swaps
  left registers alone.

Fixes
-----

* Placement (commit e2f8d18, ``flow/kmap/post_detail_place.tcl``): after
  detailed placement, the repair of placement (repeaters at most 80 um apart,
  35% under the slew limit) runs again on the legalized cells, and its buffers
  are legalized with the rest in place.
* ECO (commit 648dd7f, ``flow/kmap/eco.tcl``): the drivers of nets over the
  slew limit become SLVT where hold allows, registers included; the drivers of
  nets above 80% of the limit are kept out of the hold swaps.
* Technology setup (commit e2f8d18): the top's M5 takes run t11's fit,
  0.1611 fF/um and 19.07 ohm/um, in place of run t7's 0.1838 fF/um.

ECO trial on run t11's router database
--------------------------------------

Before run t12, the ECO of commit 648dd7f ran on a copy of run t11's
``5_2_route.odb`` (variant ``ecotest``, ``make top-script`` on cores 10 to
14)::

    [INFO FLW-0948] eco: 12 drivers of nets above 80% of the slew limit keep their threshold for hold
    [INFO FLW-0954] eco: 219 cells made SLVT for setup
    [INFO FLW-0951] eco: 6 pins over the slew limit before the slew swaps
    [INFO FLW-0952] eco: 4 drivers made SLVT for slew, 1 pins left over the limit
    [INFO FLW-0967] eco: 6714 cells slowed to RVT for hold, 6241 of them registers
    [INFO FLW-0961] eco swapped: worst max slack at corner slow 11.2 ps
    [INFO FLW-0961] eco swapped: worst min slack at corner fast 2.7 ps

Run t11's own ECO had left 9 pins over the limit with the same slack. The pin
left over is ``wire16411/A`` (326.4 ps), on the net that legalization
stretched, which the placement fix addresses. A first trial of the same ECO
set the near-limit share through ``sta::time_sta_ui``, which scaled the limit
that the timer already gives in ps, so its query found only the pins over the
limit itself; the ECO reads the limit as the timer gives it.

Flow of run t12
---------------

``make top-route TOP_CPUS=0-9`` at commit 648dd7f (synthesis to detailed
route; the first start, at commit e2f8d18, stopped at the end of detailed
placement, because ``check_placement`` returns nothing to test). The flow's
figures at the slow corner (setup) and over all corners (hold), in ps:

=============  ==========  ========  ==========  ==========================================
Stage          Setup WNS   Hold      Instances   Note
=============  ==========  ========  ==========  ==========================================
placement      -238.6      -8.8      71,422      fanout limit 32: 1,646 buffers in 807
                                                 nets; 2,492 repeaters in 2,208 long nets;
                                                 after legalization 749 buffers in 724
                                                 nets (696 long, 28 over the slew target)
clock tree     +16.1       +8.7      88,711      6,482 hold buffers; 7,864 HB cells on 7,767
                                                 scan hops
global route   +1.2        +2.9      88,711      0 overflow, 16.2% of the resource used;
                                                 the spine's worst cut 163.9% of its tracks
detailed       n/a         n/a       88,711      0 violations after six rounds (25,400,
route                                            4,186, 2,844, 136, 7, 0; 24:04, 12.6 GB)
=============  ==========  ========  ==========  ==========================================

The placement's setup figure is 54 ps worse than run t11's (-184.3 ps); the
tree's repair took it to +16.1 ps, against run t11's +22.8 ps.

Detailed routing ended with 0 violations for the first time at the top (runs
t8 to t11 left 1 to 5, each with a short beside the spine's supply stacks at
y = 147.40 um). The grid and the stacks are unchanged, so this is not taken
as their cure.

The ECO of run t12, in ``make signoff SIGNOFF_ARGS=--record`` of commit
f68ce78 (started at 01:25 in the clean clone, when the route stage ended)::

    [INFO FLW-0961] eco before: worst max slack at corner slow -50.8 ps
    [INFO FLW-0961] eco before: worst min slack at corner fast 2.2 ps
    [INFO FLW-0962] eco before: tns max -486.5 ps, setup violators 42
    [INFO FLW-0948] eco: 8 drivers of nets above 80% of the slew limit keep their threshold for hold
    [INFO FLW-0954] eco: 241 cells made SLVT for setup
    [INFO FLW-0951] eco: 0 pins over the slew limit before the slew swaps
    [INFO FLW-0952] eco: 0 drivers made SLVT for slew, 0 pins left over the limit
    [INFO FLW-0911] vt: 8927 of 88711 instances are SLVT (10.1%, cap 32%)
    [INFO FLW-0967] eco: 6513 cells slowed to RVT for hold, 6096 of them registers
    [INFO FLW-0961] eco swapped: worst max slack at corner slow 2.5 ps
    [INFO FLW-0961] eco swapped: worst min slack at corner slow 20.4 ps
    [INFO FLW-0961] eco swapped: worst min slack at corner fast 5.4 ps

No pin was over the slew limit after routing, before any swap. With no router
violation, the ECO route had nothing to route (``5_4_eco_rejected``: no signal
net to route again), and the swapped database was filled as it is. The row
``kmap:electrical`` left ``signoff/pending`` at commit 0de6f5a, before the
top's sign-off started.

The final report of run t12 gave setup +2.5 ps at SS and +196.1 ps at FF, hold
+20.4 ps at SS and +5.4 ps at FF (each on its worst endpoint), a design area of
107,491 um2 (71%), mean register arrival of ``clk`` 694.3 ps at SS and
420.3 ps at FF, and partition clock pins at 551.1 to 577.0 ps at SS. The stage
``top`` of ``make signoff`` (ECO, final and views) took 1,121 s, and the
partition's sign-off beside it passed (``SIGNOFF PASS kmap_bank: 27 passed``,
with ``record`` not applicable because the run recorded its figures;
runs/excerpts/kmap_bank-signoff-t12.txt).

Sign-off of run t12
-------------------

``signoff run signoff/kmap.toml -j 15 --record`` in that ``make signoff`` ran
from 01:44 to 02:41 (3,429 s) and gave ``SIGNOFF PASS kmap: 28 passed; not
applicable: lock, frozen, antenna, rebuilt, faults, record``
(runs/excerpts/kmap-signoff-t12.txt, figures from
build/signoff/kmap/report.json):

==================  ==============================================================
Item                Figure
==================  ==============================================================
setup, func         +9.2 ps SS, +137.7 ps TT, +203.0 ps FF; the worst path at
                    every corner runs from ``pair_ready`` to pair lane 1's skid
                    register
setup, shift        +173.4 ps SS, +421.4 ps TT, +564.4 ps FF
hold, both modes    +31.4 ps SS, +16.8 ps TT, +8.3 ps FF
electrical          13 of 13 items: 0 pins over the slew limit, worst 314.5 ps at
                    SS (``place11786/A``), 227.4 ps at TT, 188.2 ps at FF;
                    capacitance worst 18.6 fF against 23.04 fF
routing             0 router violations; 6 of 6 items
DRC, LVS            0 violations (3 of 3 items); LVS 7 of 7 items
drop                1.42% on VDD (9.93 mV), 1.27% on VSS (8.91 mV)
power               254.5 mW at TT (an estimate: each partition counts with
                    its own run's 29.06 mW, each SRAM with the configured 3 mW)
size                66,552 cells at synthesis, 61,716 logic cells besides the
                    partitions; 88,711 placed; wire 779,098 um
clock               slew 32.0 ps at TT; port skew 42.8 ps at SS over 452 port
                    registers (mean arrival 694.3 ps)
record              15 figures written to runs/signoff.csv, not compared
==================  ==============================================================

The worst slew at SS, 314.5 ps, is on the net of run t11 from
``u_xbar.g_bank[0].offset_register[0]`` to ``place11786``, which the ECO did
not swap because it was under the limit; it holds 1.7% of margin. Setup at SS
holds 9.2 ps on a port path, against 2.5 ps in the flow's final report, whose
SDC freezes the port budgets' reference register after the tree.

Own checks of run t12
---------------------

The step ``own-checks`` of that ``make signoff`` (2,433 s,
runs/excerpts/kmap-own-checks-t12.txt) passed scan shift (4 chains of 762 to
763 flops; 44 chains of 455 to 1,140), four-state reset, flat timing (func SS
setup +3.2 ps and hold +31.0 ps, func FF +201.5 ps and +7.5 ps, shift SS
+173.4 ps and +31.0 ps, shift FF +564.4 ps and +7.5 ps), SLVT share (8.6% and
10.1%), RC correlation at both levels (the top's layers within 4.4%: C of M2
-4.4%, of M5 -2.3% with run t11's fit) and margin correlation at both levels
(top: 180, 110 and 80 ps against 134.2, 98.4 and 54.9 ps lost). It failed the
liberty check on the partition's views, as in run t11 (``signoff/pending``),
and the final floorplan check on the top::

    check_floorplan: chain from scan_in[36] does not reach a scan_out port
    scan           44 chains, 12761 of 12985 scan flops on them
    check_floorplan: 224 scan flops are on no chain

The chain tracer of ``scripts/check_floorplan.tcl`` picks, among the buffers
on a chain's net, the one that reaches a scan input through at most four more
buffers. The repair after legalization put more repeaters on long register
outputs, so the next scan input lay deeper and the tracer followed a buffer of
the function. The chains themselves are whole: the final netlist shifts all 44
(``scan_shift_sim``). With a depth of twelve (commit 19ebfa0),
``make check-floorplan-final`` on the same databases found all 12,985 flops on
44 chains and passed, and ``make check-faults-placed`` still failed the cut
chain (``floorplan_chain_cut: as expected, fail``) with every other bad input.
No whole ``make signoff`` has run with the new depth yet.

The hand-off (``make handoff``) and the pin check passed. The whole
``make signoff`` took 6,998 s.

Release bars
------------

``make release`` in the clean clone at commit 19ebfa0, on the databases of
that ``make signoff``, from 03:28: partition ``SIGNOFF PASS kmap_bank: 28
passed`` at 03:45 (runs/excerpts/kmap_bank-release-t12.txt); top ``SIGNOFF PASS kmap: 29 passed`` at 04:37
(runs/excerpts/kmap-release-t12.txt), with ``record`` comparing 18 figures
against runs/signoff.csv.
