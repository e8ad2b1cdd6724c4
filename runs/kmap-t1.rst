.. ============================================================================
.. kmap-t1.rst  Top run t1 on the reduced RTL, to clock tree
.. ============================================================================

kmap run t1
===========

Run t1 took the top from synthesis through placement and the clock tree on
the RTL of commit f4f5dd1 (storage cuts of fd0c595, scan ports widened to 43
bits) and the flow of commit cffa2a1, with the views of partition run s2. It
ran at 5 threads to placement and 6 from the clock tree on.

The first attempt stopped in global placement on the chain plan of seven
core-domain chains:

.. code-block:: text

   [ERROR FLW-0994] scan: 10746 flops on clk exceed 7 chains of 1200

The scan ports were then widened to ten core-domain chains and the ring chain
at bit 42 (commit f4f5dd1), and the run was started again from synthesis.

Figures by stage are given below (SS setup and flow hold, in ps).

================  ============  =======  ====================================================
Stage             Setup         Hold     Other
================  ============  =======  ====================================================
synthesis         n/a           n/a      76,287 cells, 11,201 scan flops, 6 plain (resets)
placement         +3.3 (TNS 0)  -1.1     75,260 cells; 70% of the flow's area measure
scan chains       n/a           n/a      10 on clk of 1,074 to 1,075 flops, 455 on ring_clk
clock tree        +17.3         +9.6     6,383 hold buffers, 84,170 cells
================  ============  =======  ====================================================

Placement by zone (cells whose centre lies in the zone) is given below.

=======  ======  ==============  ==============  ===========
Zone     Cells   Cell area um2   Zone area um2   Utilization
=======  ======  ==============  ==============  ===========
west     11,663  1,621.2         12,719.7        12.7%
east     2,142   284.9           12,713.1        2.2%
spine    57,381  7,755.3         18,218.9        42.6%
north    4,003   565.1           3,693.0         15.3%
channel  71      12.4            8,129.1         0.2%
=======  ======  ==============  ==============  ===========

The clock tree is the open problem of this run. The mean register arrival of
``clk`` is 598.7 ps at SS and 397.8 ps at FF, and the partitions' clock pins
were joined to twins of tree drivers that lead that mean by the partition's
own insertion (156.2 ps from its view), at 434 to 509 ps. Register arrivals,
however, span 318.4 ps (``u_counters.hold[36]``, behind the counters' clock
gate) to 800.7 ps (``u_cdc.u_sync_snapshot_request.meta``, in the west strip),
482 ps in all:

.. code-block:: text

   Clock clk
     318.4         network latency u_counters.hold[36]$_DFFE_PP_/CLK
             800.7 network latency u_cdc.u_sync_snapshot_request.meta$_SDFF_PN0_/CLK
   ---------------
     318.4   800.7 latency
             482.2 skew

Hold repair therefore found 3,938 violating endpoints and inserted 6,383
buffers, and stopped at -196.4 ps on the scan input of that west-strip flop,
whose port budget is taken at the mean arrival. Sign-off's port-register skew
bar is 62.5 ps, so this tree would fail it. On the earlier 89,000-cell netlist
the north strip's output stages came 100 to 170 ps after the mean, because
their leaf wires cross the north row of partitions. The next step is a tree
of designed trunks: one along the spine, one along the north strip fed
through a channel, and one for the west strip, each balanced to the mean,
with the clock-gated branch of the counters built on its own.

The run time was 5 minutes for synthesis, 17 minutes for placement (10.7 of
them in global placement) and 21 minutes for the clock tree with its repair.

Global route was then started on the clock tree's database at 6 threads. Pin
access took 455 s, and the router's 30 rounds of rip-up left horizontal
overflow of one or two tracks in 44 global cells, 43 of them in a band at x = 164
to 190 um across the spine (y = 113 to 155 um), just east of the channel between
columns 0 and 1. Their nets are crossbar grant signals (``winner_column``),
requests to the banks, hold buffers and clock leaves. The router then took the
non-default rules off the clock nets (GRT-0273) and began 30 more rounds, and
the run was stopped there, after about 30 minutes, with no global route saved. The
spine cut that the earlier netlist passed at 94.5% (run kmap col) is thus just
over its capacity once the tree and its 6,383 hold buffers are in, and most of
those buffers come from the tree's skew. A tree with designed trunks, and a
spine of a few more rows, are the next steps.

Three scratch sessions then built the tree alone on the placed database of the
run, at SS, with no repair and the partitions' clock pins lifted, to find where
the spread comes from. These sessions are not part of the flow. The settings and
the register arrivals of ``clk`` (ps) are given below.

==============================================================  ============  ============  ====
Tree builder settings                                           min to max    5% to 95%     mean
==============================================================  ============  ============  ====
as in the flow                                                  575 to 806    585 to 727    637
the same with ``-balance_levels``                               575 to 806    585 to 727    637
``-sink_clustering_size 20 -sink_clustering_max_diameter 40``   549 to 735    558 to 695    614
==============================================================  ============  ============  ====

With the clustering settings, spine registers arrive at 553 to 576 ps between
x = 200 and 350 um, and later towards both ends (a mean of 640 ps at x = 50 to
100 um and 632 ps at x = 450 to 500 um). The west strip averages 662 ps, the
north strip 650 ps and the east strip 685 ps. The builder centres its tree on
the middle of the spine, so the strips at the ends and the north edge come 60
to 120 ps late, and no setting of its own closes that. This supports the
designed trunks of the specification's section 7.1.

