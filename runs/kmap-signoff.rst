.. ============================================================================
.. kmap-signoff.rst  Sign-off runs of the top
.. ============================================================================

kmap sign-off runs
==================

Two full runs of ``signoff run signoff/kmap.toml`` were started on the routed
top, both at ``-j 6`` on this 15-core machine: one on run t3 as the final stage
left it, and one on the same database after the ECO of run e1, which the
machine's shutdown stopped. Each ran from a clone of the repository at the
commit named, with the partition views of partition run s2. The timing groups
were then run on the rebuilt top of run kmap-t5, whose database equals that of
run e1. None is signed off.

Run t3 (before the ECO)
-----------------------

Configuration of commit 273a25e, database of run t3 (variant ``base`` of that
time), 11:05 to 13:30 (8,701 s). The verdict:

.. code-block:: text

   SIGNOFF FAIL kmap (not signed off): 6 passed; failed: gatesim, equiv, rtl, structure, placement, macros, grid, antenna, corners, parasitics, clocks, sdc, constrained, exceptions, levels, record; open: size, crossings, routing, power, ir, drc, lvs, slack, electrical; not applicable: frozen, rebuilt, faults

Sixteen of the failed groups failed only on their pending rows, which named
misses that no longer exist ("nothing fails under the pending row: remove the
row"); their items passed. The real misses:

.. code-block:: text

   OPEN  size         fail cells: 69724 cells (at most 48000), buffers and ties aside; 32000 planned
   OPEN  crossings    fail unlisted/func: 503 crossings with no [[crossing]] entry
   OPEN  routing      rules/Short/M3: 32, rules/Metal_Spacing/M3: 9, rules/Metal_Spacing/M5: 5, rules/Short/M5: 3, rules/Lef58EolKeepOut/M2: 3
   OPEN  routing      fail shorts: 34 shorts: VSS to _047148_ on M3 at 99.405 134.460 um, ...
   OPEN  power        error run: power.macro_mw: fakeram_256x64 must be a macro of the layout, with a power above zero
   OPEN  drc          fail rule/M5.S.2: 18 of 'Min. vertical spacing between M5 : 40nm' at (229.36, 273.81) in kmap, ...
   OPEN  drc          note: the deck ran on 308 of the die's 1540 windows; --seed draws others
   OPEN  lvs          fail shorts: 2 shorts: VSS to _012862_ to _019644_ to _030258_, VDD to _000244_ to _008353_ to _018971_
   OPEN  slack        fail setup/func/SS: -0.10634 ns (at least 0), u_expand.z_same[0]$_DFFE_PP_/QN to u_xbar.g_lane[5].payload[1][31]$_DFFE_PP_/D; 105 of 23239 endpoints miss, by 3.645 ns in all
   OPEN  slack        fail hold/func/SS: -0.01187 ns (at least 0), scan_in[34] to u_xbar.g_lane[6].payload[0][6]$_DFFE_PP_/SI; 1 of 23239 endpoints miss
   OPEN  slack        fail hold/func/FF: -0.001503 ns (at least 0), scan_in[34] to u_xbar.g_lane[6].payload[0][6]$_DFFE_PP_/SI; 2 of 23239 endpoints miss
   OPEN  electrical   fail slew/func/SS: 94 pins over; worst place10742/A 0.54 ns (at most 0.32), place10743/A 0.5373 ns (at most 0.32)
   OPEN  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[42]

Passed: lock, design, bench (15 of 15), coverage, mutants and goals. The
routing, DRC and LVS misses are the 55 router violations of run t3: shorts of
signal wires to the supply on M3 in the spine, beside the grid's stacked vias
from M2 to M7, and M5 spacing at the stream pins on the north edge
(y = 273.8 um). The sign-off's hold miss at SS (-11.9 ps) is one the flow did
not see (+12.2 ps), because the sign-off measures the port budgets from its own
reference register, whose clock arrives 110 ps before that of the capturing
register. The slew misses are on the buffered nets from the spine to crossbar
lane 5's payload registers in the north strip.

The crossing and power misses were misconfiguration (entries that named no
register of the final netlist, and an SRAM power for macros that the top does
not place), corrected in commit 735d44a. Runs of only those groups on the same
database then gave:

.. code-block:: text

   OPEN  crossings    8 of 9 items passed; 179 crossings with no [[crossing]] entry: u_counters.hold[9] (clk) to u_cdc.snapshot[9] (ring_clk)
   power              power_mw 262.51 (each kmap_bank counts with the 28.9 mW of its own run)
   OPEN  ir           drop/VDD: 14.647 % (at most 1.5), 103 mV at u_bank2; drop/VSS: 8.1474 % (at most 1.5), 57 mV at u_bank7

The snapshot crossing is left unlisted because it is not safe (design review
DR-23). The power is an estimate, as the partitions' SRAMs are counted at the
configured 3 mW each.

Run e1 (after the ECO)
----------------------

A second full run, on the database of run e1 with the configuration of commit
4660fa4 (``-D results=`` naming the variant ``eco``), started at 12:52. It had
finished its power and drop checks when the build machine was shut down, 3,835 s
into the run, and it left no verdict. Its build folder went with the machine,
so its figures are not given here, and the ECO's database has not been judged
by sign-off.

Run kmap-t5 (after the ECO), timing groups
------------------------------------------

The rebuilt top of run kmap-t5, whose database equals that of run e1, was
judged by the timing groups alone
(``signoff run signoff/kmap.toml --only corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions -j 4``,
17:56 to 18:34, configuration of commit 0a3dfd5; excerpt in
runs/excerpts/kmap-signoff-t5-timing.txt). Its verdict and figures:

.. code-block:: text

   figures: period_ns=1.25 setup_slack_ns=0.004159 hold_slack_ns=-0.023741 timed_endpoints=47402 exceptions=8 excepted_endpoints=1160 max_delays_ns=1.25
   SIGNOFF PARTIAL kmap (not signed off): 6 passed; open: slack, electrical; not run: lock, design, bench, ...

Setup now meets in every mode and corner, and the clocks, constraints,
exceptions, corners and parasitics pass. The worst slack of each mode and
corner, in ps:

======  ========================  ====================
Mode    Setup SS, TT, FF          Hold SS, TT, FF
======  ========================  ====================
func    +4.2, +151.5, +215.2      -23.7, -11.3, -5.9
shift   +285.1, +575.6, +738.9    -23.7, -11.3, -5.9
======  ========================  ====================

Every hold miss is the one path from scan_in[34] through one buffer to
u_xbar.g_lane[6].payload[0][6]/SI (6 endpoints miss at FF, by 10.6 ps in
all). The sign-off launches the port from its reference register
u_coord_out.g_bank[0].u_fifo.storage[3][39], whose early clock arrives at
630.0 ps at SS, while the capturing register's arrives at 739.6 ps:

.. code-block:: text

                              0.0000    0.6300 v input external delay
     1   16.6361    0.0609    0.0357    0.6657 v scan_in[34] (in)
     1   23.3403    0.0195    0.0371    0.7027 v wire15520/Y (BUFx16f_ASAP7_75t_L)
                    0.0891    0.0260    0.7287 v u_xbar.g_lane[6].payload[0][6]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
                                       -0.0237   slack (VIOLATED)

The path needs a delay cell, which a threshold swap cannot give, and the
flow's hold repair did not see the miss because the flow's SDC froze another
reference register after the tree. The electrical misses are those of run
kmap-t3: 94 pins over the slew limit at SS (worst place10742/A, 524.7 ps
against 320 ps) and scan_in[42] without a buffer. The port skew of clk is
46.9 ps at SS (limit 62.5 ps) over 452 port registers, and the clock slew
35.0 ps at TT.

Run kmap-t5 (after the ECO), logic and layout groups
----------------------------------------------------

The logic and layout groups that need no simulation of the bench or a deck
then ran on the same database
(``signoff run signoff/kmap.toml --only equiv,structure,size,crossings,routing,placement,grid,macros,antenna,power,ir -j 10``,
from 18:39, configuration of commit a4cadfc):

.. code-block:: text

   OPEN  size         1 of 2 items passed, 52 s
           fail cells: 69724 cells (at most 48000), buffers and ties aside; 32000 planned
   PASS  structure    6 of 6 items passed, 75 s
   PASS  equiv        6 of 6 items passed, 78 s
   N/A   antenna      the kit has no antenna rules
   PASS  grid         7 of 7 items passed, 463 s
   OPEN  crossings    8 of 9 items passed, 560 s
           fail unlisted/func: 179 crossings with no [[crossing]] entry: u_counters.hold[9] (clk) to u_cdc.snapshot[9] (ring_clk). ...
   PASS  placement    4 of 4 items passed, 569 s
   PASS  macros       7 of 7 items passed, 678 s
   PASS  power        4 of 4 items passed, 824 s
   OPEN  ir           0 of 2 items passed, 1400 s
           fail drop/VDD: 14.649 % (at most 1.5), 103 mV at u_bank2 (215.832, 209.067)
           fail drop/VSS: 8.1474 % (at most 1.5), 57 mV at u_bank7 (449.784, 57.537)
   OPEN  routing      4 of 10 items passed, 2445 s
           fail rules/Short/M3: 32 in .../routing/violations.txt: VDD and _000244_ at 169.749 123.390 um, ...
           fail shorts: 34 shorts: VSS to _047148_ on M3 at 99.405 134.460 um, ...
   figures: synth_cells=76279 die_area_um2=1.505e+05 core_area_um2=1.505e+05 cell_area_um2=10867 wire_length_um=7.8488e+05 power_mw=262.54
   SIGNOFF PARTIAL kmap (not signed off): 6 passed; open: size, crossings, routing, ir; not applicable: antenna; ...

The equivalence check proves the ECO's netlist equal to the synthesised one
(with scan_en at 0), so the 1,229 threshold swaps changed no function. The
crossing, size, drop and routing misses are those of run kmap-t3 (the
routing items list the same 32 M3 shorts, 9 M3 and 5 M5 spacing, 3 M5 shorts
and 3 M2 end-of-line markers), and the power on the workload, 262.54 mW at TT,
is within 0.1% of its 262.51 mW (an estimate, each partition counting with
its own run's 28.9 mW). The run ended after 2,445 s. Bench, coverage,
mutants, gate-level simulation, the RTL match, DRC and LVS were not run on
the ECO's database.
