.. ============================================================================
.. kmap-t22.rst  Run t22: the top from run t21's routed database, signed off
.. ============================================================================

kmap run t22
============

Run t22 goes on from run t21, the top built from its tree stage with the
clock gates placed at their registers before the tree (commit 2db3af7). It
ran on the project's machine of 2026-12-25 (15 cores), in a clean clone whose
build folder is a copy of run t21's, whose stages through detailed route have
the same keys. Its partition run is s20, on the database of runs s7 and s17
to s19.

It started as ``make signoff SIGNOFF_ARGS=--record`` of commit 3cefbe8, the
flow of run t21, and was started again on commits 95db8c0 and 344db3e, each
time stopped in the top's ECO to mend the ECO on what it had shown (below).
The third start was stopped in the top's final stage, once its partition
sign-off, run s20, had ended. The top's flow and sign-off were then run by
hand with the targets and settings that ``make signoff`` uses: ``make
top-views TOP_CPUS=0-9`` on commit d28e22e, then, on commit 1c7f4f5, which
changes only the pending list, ``make signoff-top THREADS=15
SIGNOFF_ARGS=--record`` with ``make top-tables TOP_CPUS=12-14`` beside it.
The own checks were run by hand after it.

The build folder's generated setup (``build/tech/asap7.mk``) names its
run-time files by the absolute path of the folder that generated it, so this
copy read its layer RC from ``/var/cache/kmap-release/tech``, a file equal to
its own. A copied build folder so depends on the folder it came from; a build
from an empty folder does not.

ECO hold
--------

Run t21's ECO left hold at -3.9 ps at FF in the flow's SDC, at
``u_slot_alloc.g_flag[6].g_far.transfer_key[19]``, a path from ``u_bank6``
whose delays the flow's SDC takes 10% early. With the partitions at the
sign-off's 5%, a script on run t21's swapped database read that path at
+3.0 ps, and the worst at FF elsewhere:

.. code-block:: text

   -0.39 u_xbar.g_lane[6].g_entry[7].payload_register[1]$_DFF_P_/D <- u_xbar.g_lane[6].g_entry[8].payload_register[1]$_DFF_P_
         | SDFHx1_L, BUFx2_R, NAND2x1_R, BUFx2_R, OA21x2_R | setup min launch 84.7 capture 132.1
    0.64 u_xbar.g_lane[6].g_entry[7].payload_register[4]$_DFF_P_/D <- u_xbar.g_lane[6].g_entry[8].payload_register[4]$_DFF_P_
         | SDFHx1_L, BUFx2_R, NAND2x1_R, BUFx2_R, OA21x2_R | setup min launch 55.9 capture 79.5

Every data cell of those hops is RVT already, and the launching register is
LVT, but the ECO slows a register only with 100 ps of setup slack at each of
its pins. The kit's SDFHx1 made RVT adds 20 to 25 ps of clock to QN and 11 ps
of setup time at SS, and 6.5 ps of clock to QN at FF, at the tables'
smallest loads. Commit 95db8c0 gives registers a guard of their own, 50 ps.
Its ECO then ended at -11.1 ps of setup at SS
(``u_expand.g_lane[0].select[0]``, two endpoints), since the last hold pass
comes after the setup swaps and a register's cost at its real load exceeded
the tables' figure. Commit 344db3e checks every register swapped in a pass
once the pass's swaps are made, and puts it back, for good, if a pin has less
than the 15 ps setup margin left. Six registers went back:

.. code-block:: text

   [INFO FLW-0967] eco: 7830 cells slowed to RVT for hold, 7533 of them registers
   [INFO FLW-0977] eco: 6 registers put back to their threshold after a hold swap, for setup
   [INFO FLW-0964] eco: 8181 threshold swaps and 0 drivers sized in place, no instance moved
   [INFO FLW-0961] eco swapped: worst max slack at corner slow 8.4 ps, endpoint u_bank6/scan_in[2]
   [INFO FLW-0961] eco swapped: worst min slack at corner fast -3.9 ps, endpoint u_slot_alloc.g_flag[6].g_far.transfer_key[19]$_DFF_P_/D

On the same script, at the sign-off's partition derate, the hop into
``payload_register[1]`` left the list of paths under 6 ps, and the worst was
the hop into ``payload_register[4]`` at +0.62 ps, whose launching register
is still LVT. That script was run by hand and is not part of the flow.

ECO route
---------

Run t21's detailed route ended with one violation, a short of net
``_034937_`` to VSS on M3 at (192.17, 127.96) um. The ECO route of that net
alone ended its rounds at 5, 2, 1, 1 and 1 violations, the last a short of
``_034937_`` to ``_037444_`` on M2, and was rejected, which would have sent
the short to sign-off. Commit d28e22e starts the ECO route again when it
leaves as many violations as it found on nets that it had not routed
(``FLW-0978``), with those nets:

.. code-block:: text

   [ERROR FLW-0978] eco: the ECO route left 1 violations, 1 before, on 1 nets it had not routed: _037444_
   top-eco: attempt 1 moved its violations onto nets that it had not routed; they are routed with the others

The second attempt routed the two nets and ended its rounds at 10, 1, 1 and
0 violations. The ECO took 10 minutes for its swaps and 22 minutes for each
route attempt.

Final stage and sign-off
------------------------

The final stage read the flow's SDC unchanged from the ECO: setup +8.4 ps at
SS (``u_bank6/scan_in[2]``) and hold -3.9 ps at FF with the partitions' delays
taken 10% early, 91,983 logic instances and 9.0% SLVT. The top's flow from
the ECO to its views took about 4,900 s (19:45 to 21:07).

The partition's sign-off, run s20 beside the top's ECO on cores 10 to 14,
gave ``SIGNOFF PASS kmap_bank: 28 passed`` with run s7's figures
(runs/excerpts/kmap_bank-signoff-s20.txt); its bench's eleven runs took 46 s.
The top's sign-off started at 21:07 and ended at 22:16 without a verdict.
At about 22:04 the kernel's out-of-memory killer stopped a python3 process
of 21 GB, while the own checks' flat timing (two ``sta`` sessions of the
whole design) and the top's three view-table sessions ran beside the
sign-off on the machine's 47 GB. Thirteen checks had passed: lock, size,
design, structure, equiv, bench (15 of 15 items; the eleven runs took 47 s),
coverage, crossings, rtl, gatesim, mutants, placement and power
(runs/excerpts/kmap-signoff-t22-stopped.txt). No further whole run could end
within the session. The timing checks alone were then run on the same
database, with nothing beside them (``signoff run signoff/kmap.toml -j 15
--out build/signoff/kmap.timing --only
corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions``),
which gives a partial verdict and is not a sign-off.

The timing run's lines (runs/excerpts/kmap-timing-t22.txt):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1989 s
   PASS  parasitics   3 of 3 items passed, 1989 s
   PASS  slack        36 of 36 items passed, 1991 s
   PASS  corners      11 of 11 items passed, 1992 s

Its clocks, sdc, constrained and exceptions checks had not ended when the
work landed, so the run has no verdict line. Its slack reports, read by hand:
setup +5.4 ps at SS (``scan_in[26]`` into ``u_bank6``), +151.4 ps at TT and
+218.6 ps at FF; hold +18.2, +5.9 and +0.6 ps, the last from
``u_xbar.g_lane[6].g_entry[8].payload_register[4]`` to entry 7, as the
script on the flow's extraction had read (+0.62 ps); shift setup +172.7 ps at
SS and +574.4 ps at FF. No pin is over the slew limit at any corner (worst
279.8 ps at SS, ``place11096/A``), so run t20's electrical miss is gone.

The top of run t22 is therefore not signed off. Its routing, DRC, LVS,
drop, grid, macros and record checks were not run to an end.

Own checks
----------

The own checks were run by hand, each check's ``make`` target in the same
clone with ``CHECK_WORK=build/checks-t22`` on cores 10 and 11, on the
netlists and parasitics that the stopped sign-off had written (both levels'
``layout/final.v`` and the top's SS, TT and FF SPEF, complete at 21:11), and
partition run s20's:

=========================  ===========================================================
Check                      Result
=========================  ===========================================================
``scan_shift_sim``         PASS, partition 4 chains of 762 to 763 flops, top 44 chains
                           of 455 to 1,192 flops
``reset_xcheck``           PASS at both levels
``slvt_share``             PASS, partition 8.6%, top 9.0%
``check_floorplan``        PASS at both levels (final databases)
``flat_timing``            **FAIL**: func SS setup -4.5 ps at
                           ``u_bank6/u_inflight.in_index[2][59]/SI``, the first flop
                           of chain 2 inside ``u_bank6``, fed from ``scan_in[26]``;
                           func SS hold +25.3 ps; func FF setup +217.1 ps and hold
                           +0.6 ps; shift SS +172.7 and +25.3 ps; shift FF +574.4
                           and +0.6 ps
``rc_correlation``         partition PASS (every layer within 5%); the top's was
                           stopped, with the rest, to leave the timing run the memory
``margin_correlation``     not run
``liberty_vs_flat``        not run
=========================  ===========================================================

The flat-timing miss is on the same path as run t20's +0.5 ps: the flow's
SDC reads +8.4 ps at the partition pin ``u_bank6/scan_in[2]``, and flat
timing carries it on to the first flop inside the partition, whose clock
arrives earliest of the eight (mean 725.6 ps at SS, the others 750.2 to
779.3 ps). Why the two differ by 12.9 ps was not traced. The miss stands in
the pending list.
