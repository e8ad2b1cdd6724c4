.. ============================================================================
.. kmap-t17.rst  Top runs t17 and t18: rebuilds, measured top views, release 1.3
.. ============================================================================

kmap runs t17 and t18
=====================

Run t17 is a ``make signoff`` of commit 6fac2db on another machine of the same
kind, from a clean checkout and an empty cache, with the locked limits beside
it. Its log is not in this repository; the figures given for it below are
those that were reported from that machine. Run t18 is ``make signoff
BANK_CPUS=4-7`` of commit b63800f on the project's machine of 2026-12-24 (15
cores), in a clean clone beside the locked limits (``/work/release-13``, its
``build`` linked to an empty folder under /var/cache), so that its ``lock``
checks compare them. Commit b63800f adds the top's measured Liberty views
(stage ``top-tables``, design review DR-46), the liberty check at the top and
the margin check's fix (DR-47) to the flow of commit 3db0624; the RTL,
constraints, floorplan and every stage up to the writer's views are those of
runs t14 and t16. Its partition is run s16.

Run t17
-------

Run t17 rebuilt both levels from RTL and gave ``SIGNOFF PASS kmap_bank: 29
passed`` and ``SIGNOFF PASS kmap: 30 passed``, with ``lock`` and ``record``
compared at both levels. The top's setup and hold slacks, power and cell
counts were run t16's, and so were its flow figures at each stage: global
route with 0 overflow at 16.19% of the resource, and the ECO's -4.0 ps at FF
in the flow's view. Its detailed router's rounds ended at 24,605, 3,997, 2,807
and 46 violations and then fell to 0, as in run t14. The partition's flow took
5,991 s and the top's 10,872 s, about twice run t16's times.

Run t18
-------

``make signoff`` started at 05:39 on 2026-12-24. For its first 26 minutes
it shared the machine with a partition flow of the main checkout on cores 0
to 3 and a CI run, so the partition's flow, on cores 4 to 7, took 4,160 s
(run t16: 3,451 s) and gave run s7's figures again: wire length 181,025 um,
setup +16.4 ps and hold +7.5 ps at sign-off. Its sign-off beside the top's
flow, on cores 10 to 14, gave ``SIGNOFF PASS kmap_bank: 29 passed`` with
``lock`` (2 of 2) and ``record`` (17 of 17) compared
(runs/excerpts/kmap_bank-signoff-t18.txt), and ``make release-level
RELEASE_LEVEL=kmap_bank`` after it on the same cores ``SIGNOFF PASS kmap_bank:
29 passed`` (runs/excerpts/kmap_bank-release-t18.txt).

The top's flow took 6,036 s on 10 threads. Every stage gave run t16's
figures:

=============  ==========  =========  ==========  ==========================================
Stage          Setup WNS   Hold       Instances   Note
=============  ==========  =========  ==========  ==========================================
placement      -204.9      -14.8      71,406      10.5% SLVT
clock tree     +40.4       +3.9       88,894
global route   +5.6        -1.7       88,894      0 overflow, 16.19% of the resource used
detailed       n/a         n/a        88,894      0 violations after seven rounds
route                                             (22:09, 13.5 GB at peak)
ECO            +16.0       -4.0 (FF)  88,894      7,482 threshold swaps, no ECO route needed
=============  ==========  =========  ==========  ==========================================

The router's two lines of each round, from ``5_2_route.log``::

    round                        0       1      2     3    4    5    6
    Completing 100% with    17,062   3,279  2,397    46   11   11    0
    Number of violations    24,605   3,997  2,807    46   11   11    0

The first line is what the record of runs t14 to t16 gave for run t16, the
second what it gave for run t14. The router therefore took the same rounds in
runs t14, t16, t17 and t18 (design review DR-48).

The top's sign-off (``signoff run signoff/kmap.toml -j 15``, 08:29 to 09:40,
4,266 s) gave ``SIGNOFF PASS kmap: 30 passed`` with ``lock`` (2 of 2) and
``record`` (18 of 18) compared (runs/excerpts/kmap-signoff-t18.txt): setup
+14.4 ps at SS, +158.7 ps at TT and +237.1 ps at FF in ``func`` (output paths
included), +169.9, +430.6 and +569.2 ps in ``shift``, hold +27.5, +12.8 and
+3.1 ps, drop 1.42% (9.94 mV), 254.35 mW at TT (estimate), 61,716 cells of the
top's own and 88,894 placed, wire length 778,319 um: run t16's figures.

The run's ``top-tables`` took 6,222 s beside the sign-off and still counted the
SDC's 5 fF port load into each input's capacitance. Commit 4c95a93 takes it off,
and its ``top-tables`` on run t18's databases gave the views whose liberty check
passed at SS, TT and FF: 8,065 figures of 1,207 arcs, the worst +0.29 ps at SS
(``scan_out[28]``, rise transition), +0.10 ps at TT (``ring_out_data[2]``) and
+0.10 ps at FF (``ring_out_valid``). The writer's view at SS failed the same
check: clock to output early by up to 534.5 ps, transitions off by up to
307.7 ps, and a hold arc from ``scan_en`` to ``ring_clk`` that the routed top
does not time. Beside it, the margin check's sign-off stage on the SS SPEF gave
+14.4 ps at ``u_bank6/scan_in[1]``, the sign-off's figure, where the earlier
script gave -0.7 ps.

The machine was replaced while the run's own checks were running, so the own
checks, the hand-off, the pin check and the top's release run of run t18 have
no result, and their logs are lost.
