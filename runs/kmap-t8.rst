.. ============================================================================
.. kmap-t8.rst  Top run t8, its trials and its sign-off
.. ============================================================================

kmap run t8
===========

Run t8 rebuilt the top from RTL on the views of partition run s7, with the fixes
for the misses of run t7. The RTL is the frozen one of commit e81cf63. The flow
is that of commit 817174a. It ran on ten threads (``make top-synth`` to
``make top-views`` with ``TOP_CPUS=0-9``), from 06:15 to the end of global route
at 07:01, and on from there. Two trials on the views of partition run s6, t8a
and t8b, were stopped at the clock tree.

Changes against run t7
----------------------

The fixes, each at the cause found in run t7, are shown below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Miss of run t7
     - Change
   * - Hold at FF -14.0 ps, scan hops into gated registers
     - Scan hops into another clock gate are padded to 35 ps after the tree's
       hold repair, with up to three of the kit's HB hold cells. Hold repair
       stops at 4,000 rounds. The partitions' delays are taken 10% early for
       the hold repair.
   * - ECO hold swaps made hold worse (-9.1 to -14.7 ps at FF)
     - The swaps go to RVT, the slowest flavour, in place of LVT.
   * - Setup -10.5 ps on one port path at sign-off, +0.6 ps in the flow
     - The ECO swaps cells to SLVT on paths within 15 ps of a miss.
   * - Slew on 280 pins, 81 of 83 nets 100 to 150 um long
     - Repeaters at most 80 um apart in place of 150 um.
   * - RC and margin correlation
     - The top's layer RC is the fit of run t7. The setup margins are 180, 110
       and 80 ps, run t7's losses rounded up.
   * - Pins drawn only at their access points in the GDS
     - Metal is drawn under each pin shape (``flow/common/pin_metal.py``).

Trials t8a and t8b
------------------

Trial t8a carried a hold margin of 30 ps on every endpoint. Its hold repair
after the tree found 14,990 endpoints under the margin, took the worst from
-57.6 to -35.1 ps in 1,000 rounds, and then added buffers without effect: after
10,000 buffers the total negative slack stood at -1.95 ns, against -1.97 ns at
2,000. It was stopped. Trial t8b went back to 10 ps and stalled the same way, at
-27.7 ps and -1.89 ns after about 2,300 buffers. Run t7 had converged at 10 ps
with 7,711 buffers. The worst endpoint in both trials was a scan input into a
register behind another clock gate (``u_pair_out.g_lane[1].skid_data[16]``), which
the padding after the repair now covers.

Stages
------

The figures are the flow's own at the slow corner, in ps.

=============  ==============  ============  ==========  ===================================
Stage          Setup WNS       Hold          Instances   Note
=============  ==============  ============  ==========  ===================================
synthesis                                    66,560      cells, as in run t7
placement      -93.5           -8.8          69,378      2,568 repeaters in 2,258 nets
clock tree     +20.9           +9.3          86,650      6,586 hold buffers, 7,729 HB cells
                                                         on 7,617 scan hops
global route   +2.0            -3.7          86,650      0 overflow, repair skipped
=============  ==============  ============  ==========  ===================================

The mean register arrival of ``clk`` after the tree is 697.2 ps at SS and
424.3 ps at FF, and the partitions' clock pins arrive at 556.3 to 575.8 ps at
SS. Global route used 16.0% of the routing resource, and the spine's worst cut
still asks for 160.8% of its free horizontal tracks.

Run t9: the same flow through ECO and final, in make signoff
------------------------------------------------------------

The machine was replaced while run t8's ECO route ran, and its results were
lost. ``make signoff`` in a clean clone of commit 49195f9 then rebuilt both
levels: partition run s8 from 08:15 to 09:40 (its databases and views equal
those of run s7: the same slack at every corner), and the top as run t9 on ten
threads from 11:17 to 14:19 (10,941 s), with the partition's sign-off beside
it. Run t9 has the flow of run t8, so its stages up to the ECO repeat those
above. Detailed routing took 47 minutes and 12.7 GB and left 3 violations after
its seven rounds. The ECO read the router's database on extracted parasitics::

    [INFO FLW-0961] eco before: worst max slack at corner slow -52.2 ps
    [INFO FLW-0961] eco before: worst min slack at corner fast -6.9 ps
    [INFO FLW-0954] eco: 205 cells made SLVT for setup
    [INFO FLW-0967] eco: 473 cells slowed to RVT for hold
    [INFO FLW-0961] eco swapped: worst max slack at corner slow 3.0 ps
    [INFO FLW-0961] eco swapped: worst min slack at corner fast -6.9 ps
    [INFO FLW-0965] eco: 3 router violations, 3 signal nets in them to route again
    [INFO FLW-0955] eco: 1 router violations after the ECO route, 3 before

The violation left is a short of net ``_017982_`` to VSS on M3 at (221.36,
147.40) um, beside a supply via stack in the spine. The hold miss at FF is at
``u_xbar.g_lane[5].g_entry[12].payload_register[4]/D``, which no hold swap
reached. The final report gave setup +3.0 ps at SS and +188.6 ps at FF, hold
+15.2 ps at SS and -6.9 ps at FF, a design area of 107,268 um2 (71%), mean
register arrival of ``clk`` 694.8 ps at SS and 420.8 ps at FF, and partition
clock pins at 556.2 to 589.3 ps at SS.

Sign-off of run t9
------------------

``signoff run signoff/kmap.toml -j 15`` started at 14:19. The groups that had
ended at 15:45 are shown below (build/signoff/kmap.log of that run); the rest
had not ended when this record was written.

==============  =======  ==============================================
Group           Verdict  Figures
==============  =======  ==============================================
size            PASS
design          PASS
structure       PASS
bench           PASS     15 of 15 items
equiv           PASS
coverage        PASS
gatesim         PASS     22 of 22 items, on the ECO's netlist
mutants         PASS
placement       PASS
rtl             PASS     the ECO's netlist against the RTL
crossings       PASS     10 of 10 items
lvs             FAIL     1 short: VSS to ``_017982_`` (the router's)
grid            PASS
drc             PASS     3 of 3 items
power           PASS
electrical      FAIL     slew on 95 pins at SS, 61 at TT, 76 at FF, worst
                         373.0 ps at FF on ``_066872_/A1`` (at most 320)
parasitics      PASS
slack           FAIL     hold at FF -6.9 ps on 24 of 27,170 endpoints, both
                         modes; setup passes at every corner and mode
corners         PASS
macros          PASS
==============  =======  ==============================================

The run's pending list was that of commit 49195f9, which did not yet name the
short, so LVS counts as failed rather than open.
