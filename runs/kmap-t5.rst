.. ============================================================================
.. kmap-t5.rst  Top rebuilt in a clean build folder, run t5
.. ============================================================================

kmap rebuild t5
===============

The build machine was replaced and its build folder was lost, so the top was
built again from the committed files, on the partition views of run s3, with
the flow of commit 8c27082 and the RTL of commit f4f5dd1. Every stage ran at
12 threads on cores 0 to 11 (``make top-synth`` to ``make top-views`` with
``TOP_CPUS=0-11``), from 15:08 to 17:43 for the stages up to the final one.
The stage keys are those of runs kmap-t3 and kmap-e1, which ran at 5 to 14
threads.

Every stage gave the figures of the earlier runs (SS setup and hold at the
flow's corner, in ps):

==============  =========================  =========================  ============
Stage           Runs kmap-t1, t3, e1       Run kmap-t5                Time (t5)
==============  =========================  =========================  ============
synthesis       76,287 cells               76,287 cells               4 min
placement       +3.3 (TNS 0), -1.1         +3.3 (TNS 0), -1.1         11 min
clock tree      +30.5, +10.0, 700 buffers  +30.5, +10.0, 700 buffers  10 min
global route    +15.3, +10.0, 0 overflow   +15.3, +10.0, 0 overflow   44 min
detailed route  55 violations              55 violations              68 min
ECO             1,229 swaps, +4.2, -1.8    1,229 swaps, +4.2, -1.8    4 min
final           +4.2 (SS), -1.8 (FF)       +4.2 (SS), -1.8 (FF)       12 min
==============  =========================  =========================  ============

The detailed route left 30,549, 5,668, 4,664, 312, 76, 55 and 55 violations
after rounds 0 to 6, as in run kmap-t3, and peaked at 23.7 GB. Its report
lists 35 shorts, 14 metal spacing, 3 end-of-line keep-out and 3 recheck
markers; check_antennas found no violation. The final report:

.. code-block:: text

   [INFO FLW-0981] final: worst max slack at corner slow 4.2 ps, endpoint u_xbar.g_bank[0].key_register[11]$_DFF_P_/D
   [INFO FLW-0981] final: worst min slack at corner slow 0.3 ps, endpoint u_xbar.g_lane[6].payload[0][6]$_DFFE_PP_/SI
   [INFO FLW-0981] final: worst max slack at corner fast 198.2 ps, endpoint u_pair_out.g_lane[7].main_data[3]$_DFFE_PP_/D
   [INFO FLW-0981] final: worst min slack at corner fast -1.8 ps, endpoint u_pair_out.g_lane[2].g_entry[5].data[32]$_DFFE_PP_/SI
   [INFO FLW-0922] report: 79197 logic instances, 9.1% SLVT
   [INFO FLW-0982] final: mean register arrival of clk at slow 671.8 ps, of ring_clk 143.5 ps
   [INFO FLW-0982] final: mean register arrival of clk at fast 409.9 ps, of ring_clk 81.2 ps
   Design area 106230 um^2 71% utilization.

Own checks
----------

A sign-off run of the parasitics group alone
(``signoff run signoff/kmap.toml --only parasitics -j 3``, 17:43 to 18:05)
wrote the sign-off's netlist and SPEF of the top by 17:44; the SPEF is the
flow's 6_final.spef byte for byte, the date line aside, as at the partition.
The own checks ran on them from 17:56, while that run went on timing its
annotation, and on the sign-off outputs of partition run s3, each
on its own core with the commands that the Makefile's check targets give
(flat timing with its four mode and corner runs side by side):

.. code-block:: text

   slvt_share: PASS, 9.1% SLVT against at most 32%
   scan_shift_sim: PASS, 43 chains of 455 to 1075 flops
   reset_xcheck: PASS, no control output was X
   rc_correlation: FAIL, pre-route RC is more than 5% from extraction on M2 M3 M5
   margin_correlation: FAIL, the margin carried at place cts grt does not cover the slack lost to sign-off
   func mode, slow corner: setup -12.1 ps, hold -4.7 ps
   func mode, fast corner: setup 196.1 ps, hold -1.8 ps
   shift mode, slow corner: setup 238.9 ps, hold -4.7 ps
   shift mode, fast corner: setup 583.1 ps, hold -1.8 ps
   flat_timing: FAIL, negative slack across the hierarchy (func mode, slow corner)

The scan shift simulation (Icarus, 17:56 to 18:13) shifted a flush and a
pattern through all 43 chains, 35,601 flops with the partitions' own. The
four-state reset run covers 2,000 cycles of clk after release. The RC
correlation of the top puts C of M3 28.7% and of M5 27.8% above the
extracted values, and C of M2 6.8% above (78,865 nets fitted). The margin
correlation of the top, over its 1,000 worst sign-off endpoints (4.2 to
110.6 ps), finds the margins short at every stage: 50 ps at placement against
141.0 ps lost at the 95th percentile, 30 ps at the clock tree against 87.9 ps
and 15 ps at global route against 31.1 ps.

Flat timing links both levels' final netlists with each partition's SPEF read
under its instance path (8 instances, every loaded net annotated). The
register-to-register paths meet at both levels, the worst at the top being
u_xbar.g_bank[0].key_register[11] (+4.2 ps, as in the flow). Every miss is a
path from a scan input port. The SDC's port reference (``at_mean_arrival``)
takes the mean over both levels' registers in the flat view and lands on
u_bank0/u_inflight.in_index[0][11], whose clock arrives at 736.1 ps at SS
against a mean of 690.4 ps for the top's own registers, so the ports launch
later than in the top's own timing. The setup miss runs from scan_in[25]
through six buffers of the top and two hold buffers of the partition to the
first flop of a chain in u_bank6:

.. code-block:: text

   Startpoint: scan_in[25] (input port clocked by clk)
   Endpoint: u_bank6/u_input.entry[0][41]$_DFFE_PP_
        1   24.86   77.22   68.52 1700.53 v place14866/Y (BUFx3_ASAP7_75t_SL)
        1    2.79   25.65   93.75 1794.28 v u_bank6/hold4359/Y (BUFx2_ASAP7_75t_R)
        1    6.16   40.57   50.48 1844.76 v u_bank6/hold4243/Y (BUFx2_ASAP7_75t_R)
                                   -12.07   slack (VIOLATED)

The hold miss at SS runs from scan_in[34] through one buffer to
u_xbar.g_lane[6].payload[0][6]/SI (-4.70 ps), the endpoint on which the
sign-off of run kmap-t3 found -11.9 ps. The FF miss ends at
u_pair_out.g_lane[2].g_entry[5].data[32]/SI (-1.80 ps), the flow's own worst
hold; its start was not read.

Hand-off views
--------------

``make handoff`` then copied the GDS, LEF, Liberty per corner, netlist, SPEF
per corner and SDCs of partition run s3 and top run kmap-t5 into
build/handoff, twelve files for each level, with no file missing.
