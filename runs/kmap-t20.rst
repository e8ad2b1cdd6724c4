.. ============================================================================
.. kmap-t20.rst  Run t20: slew ECO on run t19's routed top
.. ============================================================================

kmap run t20
============

Run t20 is ``make signoff SIGNOFF_ARGS=--record`` of commit c2541ba on the
project's machine of 2026-12-25 (15 cores), in a clean clone beside the
locked limits. Its build folder is a copy of run t19's. Commit c2541ba
changes only the top's ECO stage (``flow/kmap/eco.tcl``,
``flow/kmap/eco_route.tcl`` and the stage's recipe in ``flow/top.mk``), so
every stage before it has run t19's inputs. Their stamps under the keys of
commit f8a358a, which name paths from the project's root, were made by hand
from run t19's, and the run built the top again from the ECO on. Its
partition run is s19, on the database of runs s7, s17 and s18.

Cause of run t19's miss
-----------------------

Run t19's sign-off failed on electrical alone, at the clock gates of
``u_pair_out`` lane 0 entries 2 and 3 (design review DR-51). The tree builder
roots each gated net at the centre of its registers' clock pins and moves the
clock gate there. In run t19 it moved 182 of the 377 gates more than 10 um,
and these two 145 um, from the spine beside the INVx1 cells that drive their
enables to the north edge. The tap above them had been grouped and its tree
built where they stood, so their clock pins hung 180 um from
``clkbuf_3_7_0_clk_tap_spine0a_gates_net``. The move is the tree builder's and
is not written to its log. It was found by comparing the gates' places in
``3_place.odb`` and ``4_cts.odb``.

ECO
---

The ECO's threshold swaps are run t19's (8,317, no instance moved). A driver
whose net is still over the slew limit, or that is itself over its load
limit, is then sized up in the free sites to its right, until every pin of its
net is under 95% of the slew limit or no wider cell fits:

============================================  ==========  ==========  ============================
Driver                                        Before      After       Pins left over 95%
============================================  ==========  ==========  ============================
``_061584_`` (enable of entry 2)              INVx1 SL    INVx5 SL    0
``_061691_`` (enable of entry 3)              INVx1 SL    INVx3 SL    0
``clkbuf_3_7_0_clk_tap_spine0a_gates_net``    BUFx12 L    BUFx24 SL   2 (the gates' clock pins)
============================================  ==========  ==========  ============================

On the flow's extraction no pin was left over either limit. The ECO route of
the six nets of the three cells stopped 70% into its first round, as in the
trial beside run t19::

   [ERROR DRT-1231] Pin u_xbar.g_lane\[6\].g_entry\[2\].payload_register\[13\]$_DFF_P_/SE does not have access point

That register stands at (239.2, 144.2) um, far from every sized cell, on a
net that the ECO had not touched. The stage's recipe now lists such pins, and
the next attempt routes their nets with the others. The second attempt, with
seven nets, ended its rounds at 94, 4 and 0 violations in 18 minutes. The
final stage read the flow's slack unchanged from run t19: setup -11.9 ps at
``u_bank6/scan_in[2]`` in the flow's SDC, hold +1.6 ps at FF.

Sign-off
--------

The partition's sign-off, run s19 beside the top's flow on cores 10 to 14,
gave ``SIGNOFF PASS kmap_bank: 28 passed`` in 3,167 s with run s7's figures
(runs/excerpts/kmap_bank-signoff-s19.txt). The top's final stage and views
took 2,041 s. The top's sign-off gave:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 6342 s
           fail slew/func/SS: 2 pins over; worst u_pair_out.g_lane[0].g_entry[3].u_entry_gate.u_icg/CLK 0.3216 ns (at most 0.32), u_pair_out.g_lane[0].g_entry[2].u_entry_gate.u_icg/CLK 0.3214 ns (at most 0.32)
           fail slew/func/FF: 2 pins over; worst u_pair_out.g_lane[0].g_entry[3].u_entry_gate.u_icg/CLK 0.3251 ns (at most 0.32), u_pair_out.g_lane[0].g_entry[2].u_entry_gate.u_icg/CLK 0.3248 ns (at most 0.32)

The enables and the inverters' load are within their limits now. The two
clock pins are 1.6 ps over at SS, 1.2 ps at TT and 5.1 ps at FF, on the same
180 um wire, where the flow's extraction had read 313 ps. The wire sets that
slew: twice the driver took it only from 330.8 to 321.6 ps at SS, and the
fast corner, with a faster driver on the same wire, reads the worst. The miss needs a buffer beside the gates
or the gates' clock built where they stand.

Every other check passed, and the verdict was ``SIGNOFF OPEN kmap (not
signed off): 28 passed; open: electrical``, because the miss stands in the
pending list (runs/excerpts/kmap-signoff-t20.txt). The figures against run
t19's:

=========================  ========================  ========================
Figure                     Run t19                   Run t20
=========================  ========================  ========================
Pins over the slew limit   9 at SS, 6 at TT, 3 at    2 at every corner
                           FF
Pins over a load limit     1 (47.04 fF at            0
                           ``_061584_/Y``)
Setup, func SS             +8.6 ps                   +5.7 ps (the same path,
                                                     ``scan_in[26]`` to
                                                     ``u_bank6/scan_in[2]``)
Setup, func FF             +219.4 ps                 +220.4 ps
Output setup, func SS      +16.0 ps                  +18.9 ps (``scan_out[42]``)
Hold, SS / TT / FF         +16.3 / +8.7 / +1.6 ps    +17.8 / +8.7 / +1.6 ps
Shift setup, SS / FF       +426.8 / +804.2 ps        +426.8 / +804.2 ps
Clock slew, port skew      37.4 ps, 26.7 ps (SS)     37.4 ps, 26.8 ps (SS)
Drop VDD / VSS             1.42% / 1.27%             1.42% / 1.27%
Power at TT (estimate)     255.0 mW                  255.0 mW
Mutants                    29 of 30, 20 of 20        30 of 30, 20 of 20
=========================  ========================  ========================

The worst setup path at SS has the same end points as in run t19, and why it
lost 2.9 ps was not traced. The bench's eleven runs took 60 s of simulation at
the top and 58 s at the partition.

Tree stage with the gates placed first
--------------------------------------

Commit 2db3af7 puts every clock gate at the centre of its registers before
the taps are grouped, so that the taps and their trees are built where the
gates end up, and runs the placement's repair after the tree on the enable
and scan-enable nets that the move stretches. Its tree stage ran on run
t19's placement (the same key) and gave, with the placement's parasitics:

=====================================  ====================  ====================
Figure at the tree stage               Run t19               Commit 2db3af7
=====================================  ====================  ====================
Enables of entries 2 and 3 (SS)        543.5 / 531.6 ps      61.5 / 62.9 ps
Clock pins of those gates              232.2 ps              34.7 ps
Pins over the slew limit               7                     0
Setup / hold (flow's SDC)              +12.3 / +6.1 ps       +15.8 / +7.1 ps
Hold buffers                           7,166                 6,942
Repair after the tree                  none                  274 buffers in 252 nets
=====================================  ====================  ====================

The same run, t21, went on from that tree stage on cores 0 to 9. Its global
route had no overflow (16.11% of the resource used, run t19 16.15%), with
setup +9.2 ps and hold -3.0 ps at SS in the flow's SDC (run t19 +9.8 and
+0.6 ps). Its detailed route ended its rounds at 25,427, 4,153, 2,780, 106,
12, 1 and 1 violations (57 minutes). Before its swaps the ECO read -44.0 ps
of setup at ``u_voxel_in.g_entry[1].payload[28]`` and no pin over the slew
limit, so it sized no driver. After its 7,779 swaps the flow's SDC read setup
+8.4 ps at ``u_bank6/scan_in[2]`` and hold -3.9 ps at FF at
``u_slot_alloc.g_flag[6].g_far.transfer_key[19]``, with the partitions'
delays taken 10% early. Its ECO route of the one violation was running when
this record was written, and the run has no final stage or sign-off yet.

Own checks
----------

The own checks (runs/excerpts/kmap-own-checks-t20.txt) were run by hand, each check's ``make`` target in the same
clone with ``CHECK_WORK=build/checks-t20``, on run t20's sign-off outputs
(partition run s19), beside the sign-off and CI. A first start of them was
stopped with a CI run, and ``make signoff``'s own step was stopped once the
top's sign-off had ended, to leave them the cores; neither gave a result.
Those that had finished when this record was written:

=========================  ===========================================================
Check                      Result
=========================  ===========================================================
``scan_shift_sim``         PASS, partition 4 chains of 762 to 763 flops, top 44 chains
                           of 455 to 1,192 flops
``reset_xcheck``           PASS at both levels
``flat_timing``            PASS, func SS setup +0.5 ps and hold +17.8 ps, func FF
                           +220.1 and +1.6 ps, shift SS +154.5 and +17.8 ps, shift FF
                           +566.3 and +1.6 ps
``liberty_vs_flat``        partition PASS at SS, TT and FF (worst +0.32 ps); top PASS
                           at SS (8,067 figures of 1,208 arcs, worst +0.07 ps) and TT
                           (worst +0.13 ps), FF still being compared
``slvt_share``             PASS, partition 8.6%, top 8.7%
``check_floorplan``        PASS at both levels, channels 11.98 um, 44 chains holding
                           all 13,564 scan flops of the top
``rc_correlation``         PASS, partition every layer within 1.7%, top within 2.8%
                           (C of M2 -2.8%)
``margin_correlation``     PASS, partition 55, 50 and 15 ps against 30.3, 29.1 and
                           3.8 ps lost, top 180, 125 and 80 ps against 117.3, 81.7
                           and 60.8 ps
=========================  ===========================================================

The worst flat setup path is again the scan input of chain 2 carried on to
its first flop inside ``u_bank6`` (``u_inflight.in_index[2][59]``).
``make handoff`` then collected both levels' views, and ``make check-pins``
passed at both levels: 188 pins of the partition, and 606 pins of the top
with its 419 north pins in the order of the pin table.
