.. ============================================================================
.. kmap-t15.rst  Top runs t14, t15 and t16: the tree's margin and a hold ECO
.. ============================================================================

kmap runs t14, t15 and t16
==========================

Run t14 rebuilds the top from synthesis with a larger setup margin at the
clock tree, in ``make signoff SIGNOFF_ARGS=--record`` of commit abbda06, run in
the clean clone (``/var/cache/kmap-clean``, ``build`` linked to the cache).
Its sign-off failed on one hold endpoint by 0.24 ps. Run t15 is run t14's
database from the router on, with a post-route ECO that also slows a
partition's own clock feed (commit 91ee784), in ``make signoff
SIGNOFF_ARGS=--record`` of that commit. The RTL is frozen at commit e81cf63,
and the partition's database and views are those of runs s10 and s11 in
both runs; its sign-offs in them are named s12 and s13. The machine stopped
during run t15's sign-off. Run t16 is the same flow from an empty cache on
the replaced machine, with the partition rebuilt from RTL as run s14; both
levels signed off.

Cause
-----

On run t13 the margin check failed at the top's clock-tree stage: the 1,000
worst sign-off endpoints lost 113.5 ps of setup slack at the 95th percentile
from the tree to sign-off, against the 110 ps that the stage carried (98.4 ps
on run t12). The margin table (``flow/tech/settings.tcl``) now gives the
top's tree 125 ps: 113.5 ps rounded up to 5 ps, and 10 ps more for the
15.1 ps by which the loss moved between runs t12 and t13, which differ only in
the partition's timing views. The partition keys on its own share of the
setup, so only the top was built again. The comment on the partitions' 10%
early derate in ``flow/kmap/post_cts.tcl`` was rewritten for the measured
views; the derate is unchanged.

Run t14
-------

The top was built from synthesis on 10 threads (``TOP_CPUS=0-9``) in 5,007 s,
with the partition's sign-off (run s12) beside it on cores 10 to 14. Up to
placement its inputs are those of run t13, and placement gave the same
figures. The flow's figures at the slow corner (setup) and over all corners
(hold), in ps:

=============  ==========  =========  ==========  ==========================================
Stage          Setup WNS   Hold       Instances   Note
=============  ==========  =========  ==========  ==========================================
placement      -204.9      -14.8      71,406
clock tree     +40.4       +3.9       88,894      6,752 hold buffers; setup repair stopped at
                                                  ``scan_out[42]``, a port path
global route   +5.6        -1.7       88,894      0 overflow, 16.19% of the resource used
detailed       n/a         n/a        88,894      0 violations after seven rounds (24,605,
route                                             3,997, 2,807, 46, 11, 11, 0; 20:17,
                                                  13.5 GB)
ECO            +16.0       -7.3 (FF)  88,894      292 cells made SLVT for setup, 7,188 made
                                                  RVT for hold; 0 pins over the slew limit
=============  ==========  =========  ==========  ==========================================

The ECO's last lines::

    [INFO FLW-0961] eco swapped: worst max slack at corner slow 16.0 ps, endpoint scan_out[42]
    [INFO FLW-0961] eco swapped: worst min slack at corner fast -7.3 ps, endpoint u_slot_alloc.g_flag[1].g_far.transfer_key[29]$_DFF_P_/D

``signoff run signoff/kmap.toml -j 15 --record`` ran from 13:18 to 14:14
(3,404 s) and gave ``SIGNOFF FAIL kmap (not signed off): 27 passed; failed:
slack`` (runs/excerpts/kmap-signoff-t14.txt)::

    fail hold/func/FF: -0.000236 ns (at least 0), u_bank1/res_key[29] to u_slot_alloc.g_flag[1].g_far.transfer_key[29]$_DFF_P_/D; 1 of 27170 endpoints miss, by 0.000236 ns in all

The same endpoint failed in shift mode. Every other check passed: setup
+14.4 / +158.7 / +237.1 ps (func, SS / TT / FF), hold +18.7 / +6.8 ps at SS
and TT, slew 315.4 ps at SS with 0 pins over, drop 1.42% (9.94 mV) on VDD
and 1.27% on VSS, 0 router violations, DRC and LVS clean, 254.4 mW
(estimate). The partition's sign-off gave ``SIGNOFF PASS kmap_bank: 27
passed`` with the figures of run s10 (runs/excerpts/kmap_bank-signoff-t14.txt),
and its ``--release`` run on cores 10 to 14 beside the top's flow (12:22 to
12:37) gave ``SIGNOFF PASS kmap_bank: 28 passed``
(runs/excerpts/kmap_bank-release-t14.txt).

The own checks of run t14 (2,415 s, runs/excerpts/kmap-own-checks-t14.txt)
all passed. The margin check now covers every stage at both levels::

    stage       margin   p95 loss  endpoints  verdict
    place     180.0 ps   111.3 ps       1000  covered
    cts       125.0 ps   105.1 ps       1000  covered
    grt        80.0 ps    58.9 ps       1000  covered
    margin_correlation: PASS, every stage margin covers the slack lost to sign-off

Flat timing through both levels read func SS setup +9.9 ps and hold +28.5 ps,
func FF setup +238.1 ps and hold +4.2 ps, so flat timing's worst hold at FF
lies 4.4 ps above the sign-off's on the partition's views.

The failing path
----------------

From the sign-off's hold report at FF, func mode: ``u_bank1``'s clock pin is
reached at 300.1 ps through ``clk_pad_8218337``, ``clk_pad_8318338`` and
``u_bank1_clock`` (three LVT BUFx4), the partition's early arc gives
``res_key[29]`` at 435.2 ps, and the RVT hold buffer ``hold19357`` brings it
to the register's D pin at 448.0 ps. The capturing register, already an RVT
SDFHx1, is clocked at 461.0 ps through the long branch of the spine's tap
``clk_tap_spine0b``, and needs 448.3 ps. Every data cell and the capturing
register were RVT already, so the ECO's hold swaps had nothing left to slow,
and the launching register is inside the partition. The next four endpoints,
``transfer_key[23]``, ``[10]``, ``[25]`` and ``[6]``, come from ``u_bank1`` too,
at +1.3 to +4.2 ps.

A probe on run t14's filled database (``make top-script`` on core 14, the
sign-off's SPEF per corner, the partitions' early derate set to the
sign-off's 0.95) read each partition's worst slacks, in ps:

=========  ===============  ================  ================  ================
Partition  Hold into (FF)   Hold out (FF)     Setup into (SS)   Setup out (SS)
=========  ===============  ================  ================  ================
u_bank1    53.7             -0.2              114.8             243.5
others     32.7 to 64.2     14.0 to 50.2      17.1 to 133.1     27.5 to 206.6
=========  ===============  ================  ================  ================

``u_bank1`` has room on every side but its outputs' hold, so its clock can
come later. With its three feed buffers made RVT, the probe read the path at
+7.6 ps, hold into the partition at 44.8 ps, setup out at 215.1 ps and setup
into it at 140.1 ps. Two of those buffers also drive another branch of the
tree (``clk_pad_8318338`` drives ``clk_pad_11318368`` as well), so the ECO
(commit 91ee784) makes only the buffers that drive the partition's clock
alone RVT, here ``u_bank1_clock``. It does so only for a partition that
launches a hold miss left after the other swaps, and keeps the change only if
the partition's inputs keep the ECO's hold margin (25 ps) at every corner and
its outputs the ECO's setup guard (100 ps) at the slow corner.

Run t15
-------

``make signoff SIGNOFF_ARGS=--record`` of commit 91ee784 started at 14:58 on
2026-12-20 in the clean clone. Its stages up to the router were those of run
t14 and came from the cache. The ECO's new stage gave::

    1 buffers of u_bank1's clock feed made RVT; inputs' hold 49.9, outputs' setup 231.6

and the flow's final figures were setup +16.0 ps at SS and hold -4.0 ps at FF
on the flow's SDC (run t14: -7.3 ps). The partition's sign-off (run s13) gave
``SIGNOFF PASS kmap_bank: 27 passed`` at 15:13, and its ``--release`` run had
started beside it when the machine was shut down, at about 15:36, during the
top's sign-off. Neither the top's verdict nor the own checks were written,
and the run's logs were lost with the machine's build cache. The lines above
were read from the run's log before the stop.

Run t16
-------

Run t16 is ``make signoff SIGNOFF_ARGS=--record`` of commit 3db0624 (the flow,
constraints and sign-off configuration of commit 91ee784) on the replaced
machine, from an empty build cache, in the clean clone. It started at 15:30 on
2026-12-23 and rebuilt the partition from RTL (run s14) and the top from
synthesis on its views.

The partition's flow (``bank-final bank-abstract`` on 4 threads) took 3,451
s, views included, and gave run s7's figures again: wire length 181,025 um,
setup +16.4 ps and hold +7.5 ps at sign-off. Its sign-off beside the top's
flow on cores 10 to 14 gave ``SIGNOFF PASS kmap_bank: 27 passed``
(runs/excerpts/kmap_bank-signoff-t16.txt), and its ``--release`` run after it
on the same cores (16:56 to 17:11) ``SIGNOFF PASS kmap_bank: 28 passed``
(runs/excerpts/kmap_bank-release-t16.txt).

The top's flow took 5,513 s on 10 threads. Placement, the clock tree and
global route gave run t14's figures. The detailed router's rounds as read
from run t16's log were 17,062, 3,279, 2,397, 46, 11, 11 and 0 violations
(21:24, 13.5 GB at peak). Those are the router's ``Completing 100% with``
lines, while run t14's rounds above are the ``Number of violations`` lines
that follow them in each round. This record first said that the rounds
differed from run t14's. They did not: run t18 on the same inputs gives the
same ``Completing 100% with`` lines as run t16 and, after them, run t14's
``Number of violations`` lines (design review DR-48, run record "kmap runs
t17 and t18"). Run t16's log itself was lost with that machine. The router
ended at 0 violations, and the ECO's figures after its swaps are
those that run t15 printed, in ps:

=============  ==========  =========  ==========  ==========================================
Stage          Setup WNS   Hold       Instances   Note
=============  ==========  =========  ==========  ==========================================
placement      -204.9      -14.8      71,406
clock tree     +40.4       +3.9       88,894      6,752 hold buffers
global route   +5.6        -1.7       88,894      0 overflow, 16.19% of the resource used
detailed       n/a         n/a        88,894      0 violations after seven rounds
route
ECO            +16.0       -4.0 (FF)  88,894      292 cells made SLVT for setup, 7,188 made
                                                  RVT for hold, 1 clock-feed buffer made RVT;
                                                  0 pins over the slew limit
=============  ==========  =========  ==========  ==========================================

The ECO's lines for the partition's clock feed and its result::

    [INFO FLW-0975] eco: 1 buffers of u_bank1's clock feed made RVT for hold; inputs' hold 49.9 ps, outputs' setup 231.6 ps
    [INFO FLW-0961] eco swapped: worst max slack at corner slow 16.0 ps, endpoint scan_out[42]
    [INFO FLW-0961] eco swapped: worst min slack at corner fast -4.0 ps, endpoint u_slot_alloc.g_flag[1].g_far.transfer_key[29]$_DFF_P_/D

The flow's -4.0 ps is read on the flow's SDC with the partitions' early
derate of 10%; the sign-off reads the partition's measured early arcs.

``signoff run signoff/kmap.toml -j 15 --record`` ran from 17:59 to 19:14
(4,497 s) and gave ``SIGNOFF PASS kmap: 28 passed``
(runs/excerpts/kmap-signoff-t16.txt). Its figures, in ps unless named:

======================  ================================================================
Check                   Result
======================  ================================================================
setup, func             +14.4 (SS, ``scan_in[25]`` to ``u_bank6/scan_in[1]``), +171.0
                        (TT), +250.5 (FF); output setup +18.7, +158.7, +237.1
                        (``scan_out[42]``)
setup, shift            +298.6 (SS), +767.7 (FF); output setup +169.9 (SS)
hold, both modes        +27.5 (SS), +12.8 (TT), +3.1 (FF, ``u_bank1/res_key[29]`` to
                        ``u_slot_alloc.g_flag[1].g_far.transfer_key[29]``, the path
                        that failed in run t14); output hold +31.6 (FF)
clock                   slew 30.3 (TT); port skew of ``clk`` 32.7 at SS over 452
                        registers, mean arrival 690.3 (SS), 415.8 (FF)
slew and capacitance    0 pins over; worst slew 315.4 at SS, capacitance 19.3 fF
routing, DRC, LVS       0 violations, 0 opens, 0 shorts; DRC 258 rules, clean; LVS 7
                        of 7 (metal traced to the cells' pins, as the kit has no LVS
                        deck); wire length 778,319 um
drop                    1.42% (9.94 mV) on VDD, 1.27% (8.90 mV) on VSS (estimate)
power                   254.4 mW at TT on the workload (estimate)
size                    61,716 cells, buffers and ties aside; 88,894 placed
======================  ================================================================

The own checks (3,221 s, beside the top's ``--release`` run on cores 0 to 9;
runs/excerpts/kmap-own-checks-t16.txt) all passed: scan shift at both levels
(4 chains of 762 to 763 flops, 44 chains of 455 to 1,140 flops), four-state
reset at both levels, the liberty check at SS, TT and FF (1,704 figures of
372 arcs, worst +0.32 ps), SLVT share 8.6% and 9.9%, the final floorplan
check, RC correlation (the top's layers within 2.7%, C of M2) and margin
correlation at both levels::

    stage       margin   p95 loss  endpoints  verdict
    place     180.0 ps   111.3 ps       1000  covered
    cts       125.0 ps   105.1 ps       1000  covered
    grt        80.0 ps    58.9 ps       1000  covered
    margin_correlation: PASS, every stage margin covers the slack lost to sign-off

Flat timing through both levels read func SS setup +9.9 ps and hold +28.5 ps,
func FF setup +238.1 ps and hold +7.5 ps, shift SS +169.9 ps and +28.5 ps,
shift FF +569.2 ps and +7.5 ps. The margin check's own list of the 1,000
worst endpoints at the top starts at -0.7 ps of setup, below the sign-off's
+14.4 ps, as in run t14; it times the sign-off stage in its own OpenROAD
session at the slow corner, and the difference has not been traced. The hand-off wrote every
view of both levels, and the pin check passed (606 pins of ``kmap`` and 419
north pins in 41 fields in the engine's order). ``make signoff`` took 16,700
s from an empty cache: 3,451 s for the partition, 5,513 s for the top's
flow, 4,497 s for the top's sign-off and 3,221 s for the own checks, with
``failed: nothing``.

``make release-level RELEASE_LEVEL=kmap THREADS=10`` in the clean clone at
commit 3db0624, on cores 0 to 9 beside the own checks (19:15 to 20:27), gave
``SIGNOFF PASS kmap: 29 passed`` on run t16's database, its ``record`` check
comparing the 18 figures that the run had recorded
(runs/excerpts/kmap-release-t16.txt).
