.. ============================================================================
.. kmap-t4.rst  Top runs t2 to t4: designed clock trunk, global route
.. ============================================================================

kmap runs t2, t3 and t4
=======================

Runs t2, t3 and t4 restart the top from the placed database of run kmap-t1
(RTL of commit f4f5dd1, partition views of run s2, placement of flow commit
cffa2a1; the place stage's key is unchanged) and build the clock tree with the
designed trunk of ``flow/kmap/trunk.tcl`` (specification section 7.1). Each
variant's folder under ``build/flow_top`` started as a copy of run t1's folder
without its clock-tree databases. The clock tree ran at 8 threads (t2 and t4,
cores 0 to 7) or 7 (t3, cores 8 to 14).

Clock trunk
-----------

The registers of ``clk`` are grouped into fifteen zones, each with a tap buffer
at its registers' centre:

=========================================  ======  ==================
Zone                                       Sinks   Tap at (um)
=========================================  ======  ==================
spine0a / spine0b                          1,241 / 1,063   (79.0, 133.1) / (129.3, 132.5)
spine1a / spine1b                          406 / 1,029     (202.7, 133.4) / (247.9, 132.6)
spine2a / spine2b                          864 / 1,316     (316.1, 133.6) / (369.0, 133.1)
spine3a / spine3b                          1,408 / 1,142   (427.1, 132.8) / (478.5, 134.1)
west / east                                821 / 322       (32.8, 165.3) / (508.5, 158.1)
north0 / north1 / north2 / north3          82 / 358 / 177 / 179   (98.5, 270.4) / (232.3, 270.8) / (315.9, 270.5) / (435.4, 270.0)
counters' clock gate                       1 (341 behind it)   (32.7, 209.9)
=========================================  ======  ==================

The trunk is a binary tree over the eleven taps of the spine and the strips,
with 46 buffers (BUFx12, one every 60 um), from the west port at y = 132.6 um to
its root at x = 285 um. The tree builder then built a tree under each tap
(``-clk_nets``), and the taps were padded with BUFx4 buffers (24.1 ps each at
SS) in three rounds.

The three runs differ as follows:

- t2 hung the north taps on branches two levels above the spine taps. Their
  wires up the channels and along the north strip made them the latest zones
  (738.8 ps), and padding everything else to them gave zone means of 739.3 to
  762.4 ps at SS (150 pads in the first round, with the pad's delay guessed at
  12 ps).
- t3 hung the north taps on the root. The north zones then came 50 to 150 ps
  early, the west strip was the latest zone (665.0 ps), and 43 pads brought the
  zone means to 661.9 to 682.3 ps.
- t4 is t3 with the partitions' clock pins on buffers of the trunk's size,
  moved once from the measured pin arrival, and global route with a reserve of
  15% in place of 25% on M4 and M6. The pins came no closer to their target, so
  both changes were taken out again (commit after 077a280), and run t3 went on.

Figures after the clock tree and its repair (flow hold at the slow and fast
corners, ``worst slack min``), in ps:

====  ===============  =====================  ======  ======  ============  ====================
Run   Mean clk, SS/FF  Zone means, SS         Setup   Hold    Hold buffers  Partition clk pins, SS
====  ===============  =====================  ======  ======  ============  ====================
t1    598.7 / 397.8    318 to 801 (registers) +17.3   +9.6    6,383         434 to 509
t2    751.6 / 456.2    739.3 to 762.4         +30.0   +7.0    840           622 to 669 (target 592)
t3    673.4 / 410.6    661.9 to 682.3         +30.5   +10.0   700           528 to 553 (target 515)
t4    674.2 / 411.2    661.9 to 682.3         +33.4   +10.0   724           505 to 570 (target 518)
====  ===============  =====================  ======  ======  ============  ====================

The trunk cut the hold buffers from 6,383 to 700. The partitions' clock pins
arrive 13 to 38 ps after their target in run t3, because the twin of the chosen
driver also drives the wire to the pin, and up to 52 ps after it in run t4,
where the correction moved u_bank3's buffer beside a driver 115 um away and the
arrivals were measured before detailed placement and repair. The pins' target is the partition view's
insertion (156.2 ps at SS), not the partition's mean register arrival of its
sign-off (170.6 ps).
