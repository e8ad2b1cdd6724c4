.. ============================================================================
.. kmap-t13.rst  Top run t13 on the partition's measured views
.. ============================================================================

kmap run t13
============

Run t13 takes the top from RTL (frozen at commit e81cf63) to sign-off on new
views of the partition, in ``make signoff SIGNOFF_ARGS=--record`` of commit
3359a83, run in the clean clone (``/var/cache/kmap-clean``, ``build`` linked
to the cache). The partition's database is that of run s10 (the same as runs
s7 and s8); only its views were written again. Its sign-off in this run is
named s11.

Cause
-----

``make check-liberty`` failed on the views of run s10 at every corner (738,
655 and 635 of 1,384 figures off at SS, TT and FF). The lines of the SS
corner, from the check's log on those views::

    hold constraint                 210    210     -14.76  scan_en fall_constraint
    setup constraint                210    210     -26.97  rst_n fall_constraint
    clock to output, late           320      0     -16.66  res_slot[4] cell_rise
    clock to output, early          320    107     +31.51  res_slot[16] cell_fall
    output transition               320    211     -44.84  res_slot[4] rise_transition

The writer leaves the SDC's on-chip variation derates out of the input
constraints, which a top takes as they stand while it derates only a block's
delay arcs. It writes clock to output from the late path alone, which a top
also reads for hold: ``res_slot[16]`` is driven by two paths, and the early one
is 31.5 ps shorter at SS. Its output transitions leave out the partition's own
wire to the pin. Every one of these errors makes the top's hold at the
partition's edge read too well.

Fix
---

After ``write_timing_model``, in the same one-corner session,
``flow/common/view_tables.tcl`` measures every table of the partition's view
again on the routed block, at the writer's own index points (commit 3359a83).
The constraints are timed with the SDC's derates at zero input slew. Clock to
output and the output transitions are timed without derates, at each of the
seven output loads, with the SPEF read again after each load. Each clocked
output gets an early arc beside the late one, under the complementary
conditions ``clk`` and ``!clk``, because OpenSTA keeps only the first of two
unconditional arcs between the same pins (a trial on the check's small block
gave the first arc's delay for setup and for hold). The liberty check reads
parallel arcs as a top does, the larger for setup and the smaller for hold,
and compares the early output transitions as well.

On run s10's database with these views, ``make check-liberty`` passed at every
corner before the run (1,704 figures of 372 arcs, worst +0.32 ps at SS). The
writer's views of run s10 fail the same check (945 of 1,704 figures off at
SS). ``make check-faults`` gained three cases: the measured view of the
check's small block passes on its own wire, the writer's view fails there,
and a measured view whose early arc is 10% late fails.

Flow of run t13
---------------

The partition's views took 295 s for three corners. The top was built from
synthesis on 10 threads (``TOP_CPUS=0-9``) in 5,634 s, with the partition's
sign-off beside it on cores 10 to 14. The flow's figures at the slow corner
(setup) and over all corners (hold), in ps:

=============  ==========  =========  ==========  ==========================================
Stage          Setup WNS   Hold       Instances   Note
=============  ==========  =========  ==========  ==========================================
placement      -204.9      -14.8      71,406
clock tree     +40.4       +3.9       88,884      6,754 hold buffers
global route   +13.7       -1.7       88,884      0 overflow, 16.19% of the resource used
detailed       n/a         n/a        88,884      0 violations after seven rounds (25,246,
route                                             4,150, 2,718, 88, 7, 7, 0; 23:28,
                                                  12.3 GB)
ECO            +14.6       -4.2 (FF)  88,884      425 cells made SLVT for setup, 7,201 made
                                                  RVT for hold; 0 pins over the slew limit
=============  ==========  =========  ==========  ==========================================

The ECO's lines::

    [INFO FLW-0961] eco before: worst max slack at corner slow -81.6 ps, endpoint u_xbar.g_bank[6].key_register[27]$_DFF_P_/D
    [INFO FLW-0961] eco before: worst min slack at corner fast -4.9 ps, endpoint u_pair_out.g_lane[1].g_entry[6].in_index_field[13]$_DFF_P_/SI
    [INFO FLW-0954] eco: 425 cells made SLVT for setup
    [INFO FLW-0952] eco: 0 drivers made SLVT for slew, 0 pins left over the limit
    [INFO FLW-0967] eco: 7201 cells slowed to RVT for hold, 6843 of them registers
    [INFO FLW-0961] eco swapped: worst max slack at corner slow 14.6 ps, endpoint u_bank6/scan_in[3]
    [INFO FLW-0961] eco swapped: worst min slack at corner fast -4.2 ps, endpoint u_slot_alloc.g_flag[1].g_far.transfer_key[29]$_DFF_P_/D

The flow's hold at FF ends at -4.2 ps, on six registers of
``u_slot_alloc.g_flag[1].g_far.transfer_key`` and one scan input. The worst
path runs from ``u_bank1/res_key[29]`` through one RVT hold buffer
(``hold19344``) to the register, with the partition's early arc at 127.9 ps.
The flow's SDC takes the partitions' delays 10% early for hold (a margin set
when the views had one late arc, ``post_cts.tcl``), where the sign-off SDC
takes them 5% early, so the flow reads this path about 7 ps worse than the
sign-off does. The ECO can only swap thresholds, and the hold buffer was
already RVT.

The partition's sign-off beside the top's flow (run s11, on run s10's
database) gave ``SIGNOFF PASS kmap_bank: 27 passed``, with ``record`` not
applicable because the run recorded its figures, and the same figures as
run s10 (runs/excerpts/kmap_bank-signoff-t13.txt).

Sign-off of run t13
-------------------

``signoff run signoff/kmap.toml -j 15 --record`` in that ``make signoff`` ran
from 07:35 to 08:34 (3,739 s) and gave ``SIGNOFF PASS kmap: 28 passed; not
applicable: lock, frozen, antenna, rebuilt, faults, record``
(runs/excerpts/kmap-signoff-t13.txt, figures from
build/signoff/kmap/report.json). Against run t12, on the writer's views:

==================  ==========================  ==========================
Item                Run t12                     Run t13
==================  ==========================  ==========================
setup, func         +9.2 / +137.7 / +203.0 ps   +10.6 / +168.4 / +244.0 ps
setup, shift        +173.4 / +421.4 / +564.4    +178.7 / +439.8 / +568.2
hold, both modes    +31.4 / +16.8 / +8.3 ps     +24.5 / +11.1 / +3.0 ps
slew, SS            314.5 ps, 0 over            307.7 ps, 0 over
capacitance         18.6 fF                     19.2 fF (FF)
routing             0 violations                0 violations
DRC, LVS            clean                       clean
drop VDD / VSS      1.42% / 1.27%               1.42% (9.94 mV) / 1.27%
power (estimate)    254.5 mW                    254.4 mW
placed cells        88,711                      88,884
clock slew          32.0 ps                     31.8 ps
port skew (SS)      42.8 ps                     33.7 ps
==================  ==========================  ==========================

Corners are SS / TT / FF. The worst setup path at SS runs from
``scan_in[27]`` into ``u_bank6/scan_in[3]``, and the worst hold at every
corner is the path of the flow's last miss, from ``u_bank1/res_key[29]`` to
``u_slot_alloc.g_flag[1].g_far.transfer_key[29]``, at +3.0 ps at FF. On run t12's views, which gave each partition output its
late path alone, the top's worst hold at FF was +8.3 ps, and flat timing of
run t12 gave +7.5 ps. The worst slew at TT and FF is reported at the same pin with
the same figure (237.1 ps), as the sign-off gives it.

Own checks of run t13
---------------------

The step ``own-checks`` of that ``make signoff`` (2,448 s,
runs/excerpts/kmap-own-checks-t13.txt) passed scan shift (4 chains of 762 to
763 flops; 44 chains of 455 to 1,140), four-state reset, flat timing, the
liberty check, SLVT share (8.6% and 10.2%), the final floorplan check at both
levels (all 12,985 scan flops of the top on its 44 chains, channels 11.98 um)
and RC correlation at both levels (the top's layers within 3.5%). Flat timing
through both levels, in ps:

==============  ==============  ==============
Mode, corner    Setup           Hold
==============  ==============  ==============
func, SS        +8.8            +27.3
func, FF        +244.4          +4.9
shift, SS       +178.7          +28.9
shift, FF       +568.2          +4.9
==============  ==============  ==============

The liberty check passed on the partition's views at every corner::

    liberty_vs_flat: PASS, 1704 figures of 372 arcs within 5% or 1 ps, worst +0.32 ps on rise_transition of rising_edge at req_credit (slew, view 74.98, netlist 74.66) (slow corner)
    liberty_vs_flat: PASS, 1704 figures of 372 arcs within 5% or 1 ps, worst +0.07 ps on rise_transition of rising_edge at sts_idle (slew, view 66.66, netlist 66.59) (typ corner)
    liberty_vs_flat: PASS, 1704 figures of 372 arcs within 5% or 1 ps, worst -0.01 ps on rise_transition of rising_edge at res_in_index[14] (early_slew, view 35.18, netlist 35.20) (fast corner)

Flat hold at FF, +4.9 ps, is 1.9 ps better than the top's sign-off on the
views (+3.0 ps), so the views now err on the safe side at the partition's
edge; on run t12 they read 0.8 ps better than flat timing.

Margin correlation failed at the top's clock-tree stage, a listed miss in
``signoff/pending``::

    stage       margin   p95 loss  endpoints  verdict
    place     180.0 ps   111.4 ps       1000  covered
    cts       110.0 ps   113.5 ps       1000  short
    grt        80.0 ps    50.4 ps       1000  covered
    margin_correlation: FAIL, the margin carried at cts does not cover the slack lost to sign-off

On run t12 the tree stage lost 98.4 ps. A larger margin at the tree changes
the top from the tree on, and no run has been made with one. The partition's
stages are covered as before (55, 50 and 15 ps against 33.4, 28.7 and
3.8 ps). The hand-off (``make handoff``) and the pin check passed. The whole
``make signoff`` took 12,131 s and ended with ``failed: own-checks``.

Release runs
------------

``signoff run --release`` ran on each level's databases as that ``make
signoff`` left them, in the clean clone at commit 3359a83 (``make
release-level``): the partition's on cores 10 to 14 beside the top's flow
(06:27 to 06:45), and the top's on cores 0 to 9 beside the own checks (08:35 to
09:35). They gave ``SIGNOFF PASS kmap_bank: 28 passed``
(runs/excerpts/kmap_bank-release-t13.txt) and ``SIGNOFF PASS kmap: 29 passed``
(runs/excerpts/kmap-release-t13.txt), with ``record`` comparing both levels'
figures with runs/signoff.csv as this run recorded it.

Not checked
-----------

The top's own Liberty views were written by the view writer alone and were
not compared with the top's routed netlist. The ECO's hold swaps could not
reach the flow's last hold misses, whose hold buffer was already RVT; the
sign-off and flat timing pass them at +3.0 and +4.9 ps.

Trials beside run t13
---------------------

Before commit 3359a83, the partition's views of run s10's database were
written with the working tree of ``view_tables.tcl`` in the main checkout
(``make bank-abstract``, 4 min 45 s for three corners), and ``make
check-liberty`` passed on them at every corner (1,704 figures of 372 arcs,
worst +0.32 ps). The committed script differs only in how ``views.tcl`` tests
the switch, and run t13's views gave the same check result.

The flow's last hold miss was read on run t13's filled database with
``make top-script`` (extraction, both corners), which gave the path above
through ``hold19344``.

After the release runs, ``view_tables.tcl`` was tried on run t13's top at
the slow corner, in a scratch variant of the top's results (``make top-script``
on cores 0 to 3). It stopped after about seven minutes::

    Error: views.tcl, 49 view_tables: no setup path from ring_rst_n (rise)

The writer gives ``ring_rst_n`` a setup arc taken from its recovery check, and
the script looks only for setup and hold checks; the liberty check has the
same gap. The top's views therefore remain the writer's, and the variant was
deleted.
