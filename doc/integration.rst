.. ============================================================================
.. integration.rst  Ilheus-KMAP notes for chip integration
.. ============================================================================

=============================
Ilheus-KMAP Integration Notes
=============================

1  Block
========

Ilheus-KMAP is delivered as the hardened top ``kmap``, 548.64 x 274.32 um (2:1),
which contains eight placements of the hardened partition ``kmap_bank``
(105 x 113.13 um) in two rows of four around a spine, as derived in the
Ilheus-KMAP Specification, section 6.1. The chip instantiates ``kmap`` once, next
to the sparse-convolution engine, with its north edge facing the engine. Ports,
protocols and registers are defined in the Ilheus-KMAP Interface, and floorplan,
clocking and budgets in the Ilheus-KMAP Specification.

Both levels are signed off: the partition as runs s7, s8, s10, s11, s14 and
s16 (the same figures; runs s14 and s16 rebuilt it from RTL), and the top as
runs t16 and t18 (the same figures; run t18 rebuilt it from RTL), in ``make
signoff`` of commits 3db0624 and b63800f (``SIGNOFF PASS`` at each level, as
the README gives). Figures of the top in this document are those of the run
each names (runs kmap-t5 and t7 where none is named); those of run t16 are also
those of run t18, and those of other runs have not been measured again.

2  Views
========

``make handoff`` collects the views below for both levels from the routed
databases and the sign-off's extraction. The views handed off now are those of
partition run s16 and top run t18, from ``make signoff`` of commit b63800f,
with the top's Liberty views measured by ``top-tables`` of commit 4c95a93 on
run t18's databases. The kit has one set of RC rules, so the three SPEF files
of a level are the same extraction.

=================  =================================================================
View               Content
=================  =================================================================
GDS                layout of ``kmap`` and of ``kmap_bank``
LEF                abstract with pins, obstructions and supply pins
Liberty            timing model per corner (SS, TT, FF)
Netlist            final Verilog netlist with scan
SPEF               extracted parasitics per corner
SDC                constraints per mode (``func``, ``shift``)
=================  =================================================================

The Liberty views are written one corner per session, from an SDC without port
driving cells, so that no arc carries the driver's delay, and with the
constraints read ahead of the SPEF. Drawn metal covers every pin shape of both
GDS files, as the LEF states.

On the views of partition run s10, ``make check-liberty`` found three faults
of the view writer against the routed netlist. It leaves the on-chip variation
derates out of the input setup and hold constraints, which then read 8 to 27 ps better than the netlist, because a top
derates only a block's delay arcs. It writes clock to output from the late path
alone, although a top reads the same table for hold, and an output fed by two
paths has an early path up to 31.5 ps shorter at SS. Its output transitions
leave out the partition's own wire to the pin and read up to 44.8 ps low. The
partition's tables are therefore measured again on the routed block, in the
same session and at the writer's index points (``flow/common/view_tables.tcl``).
The constraints are timed with the SDC's derates, and clock to output and the
output transitions without them, since the top applies its own. Each clocked
output has two arcs, one late and one early, under the complementary conditions
``clk`` and ``!clk``, because OpenSTA keeps only the first of two unconditional
arcs between the same pins. No mode holds ``clk`` constant, so a top reads both,
the later for setup and the earlier for hold. ``make check-liberty`` compares
each table at its first and middle index points with the routed netlist at each
corner.

The top's writer has the same three faults at ``kmap``'s edge, and more of its
own, because it times the partitions through their views: its clock tree arcs
end at the partitions' clock pins, and it gives the hold arcs of crossings whose
hold check the SDC cuts. The top's tables are therefore measured again after the
writer, one corner to a session, on the routed top with the partitions' routed
netlists and SPEF linked in under each instance (``flow/kmap/view_tables.tcl``,
stage ``top-tables``). The constraints, clock to output and output transitions
are measured as for the partition. The clock tree arcs give the earliest and
latest clock edge at any register of the block, the partitions' registers
included, and each input pin's capacitance is that of its whole net, the
partitions' segments included, without the SDC's 5 fF load on the port, which
stands for the driver's side. The writer's views stay beside the measured ones
in the flow's results as ``kmap_slow_writer.lib`` and so on, and are not handed
off. ``make check-liberty`` compares the top's views with the same flat timing
at each corner, as it does the partition's.

One view per corner serves both modes. The tables are measured with the flow's
SDC (``constraints/kmap.sdc``), which leaves ``scan_en`` free, so that the
functional paths into a scan flop's data pin and the shift paths into its scan
input are both timed, and each arc is the worse of the two. A chip times the
view with its own mode's constraints. Two arcs follow from the SDC's exceptions
rather than from a register's own check:

- ``scan_en`` has setup and hold arcs to both clocks that are the registers'
  own checks. The flow's bound on it (6 ns from the port) is the flow's only,
  and the view does not carry it.
- ``rst_n`` and ``ring_rst_n`` have a recovery arc to their own clock and no
  removal arc, because the SDC times their release by a bound of 1.25 ns from
  the port to the synchronizers, without clock latency, and cuts the hold
  check. The recovery arc carries that bound against the next edge of the
  port's clock: for ``rst_n`` on the 1.25 ns ``clk`` it is the path's delay
  and the flop's recovery time, and for ``ring_rst_n`` on the 20 ns
  ``ring_clk`` it is 18.75 ns more, so that the release reaches the port
  within 1.25 ns of the ring clock edge that launched it, less the path. The
  engine may assert either reset at any time. It should release ``rst_n`` from
  a register on ``clk`` and ``ring_rst_n`` from a register on ``ring_clk``, so
  that the chip's timing of the arc holds the release to the bound; a release
  from another clock or from a pad needs a bound of its own in the chip's SDC.
  The synchronizers turn a release that misses the bound into one cycle's
  delay of the release, not into a metastable reset.

3  Pins
=======

The block has 604 signal pins, 419 on the north edge on M5 and 185 on the west
edge on M4. Each pin is a rectangle at the edge, 0.024 um wide and 0.48 um deep.
Positions are pin centres in micrometres from the block's lower-left corner, and
"first" is a field's least significant bit. The tables are generated by
``scripts/pin_table.py`` from the routed top database, here that of run t18
(the same pins as run t7).
They are generated again from each routed run, because the pin plan changes with
finding DR-25 of the Ilheus-KMAP Design Review.

3.1  North edge
---------------

The north pins are listed below from west to east, which is the engine's order.
Each field runs LSB first, 12 M5 tracks (0.576 um) apart, and lane l of a pair
field holds bits [W*l+W-1 : W*l] of a field of width W per lane. Lanes 2c and
2c + 1 sit over column c. Lanes 6 and 7, ``pair_ready``, the coordinate stream
and the voxel input run together from the west edge of column 3. The engine's
pins should be placed in the same order, so that the 419 signals route straight
across.

.. include:: integration_pins.rst
   :start-after: .. north-edge-start
   :end-before: .. north-edge-end

3.2  West edge
--------------

The west pins are listed below from south to north, 20 M4 tracks (0.96 um) apart
within each group. The scan ports sit south of the spine, the resets and clocks
at the spine's height, and the ring ports north of it.

.. include:: integration_pins.rst
   :start-after: .. west-edge-start
   :end-before: .. west-edge-end

4  Clocks
=========

``clk`` runs at 800 MHz and ``ring_clk`` at 50 MHz, asynchronous to each other,
and both run at 100 MHz in scan shift. Both enter on the west edge at the spine's
height. ``clk`` drives a balanced trunk to fifteen zone taps, and the
partitions' clock pins hang on it where the trunk leads the top's registers by
the partition's insertion delay (the Ilheus-KMAP Specification, section 7.1).
``ring_clk`` drives a small tree in the west strip. The clock figures are shown
below.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Figure
     - Value
     - Run
   * - Mean port register arrival, SS
     - ``clk`` 690.3 ps, ``ring_clk`` 146.9 ps
     - sign-off of run t16
   * - Mean port register arrival, FF
     - ``clk`` 415.8 ps, ``ring_clk`` 83.1 ps
     - sign-off of run t16
   * - Port register skew of ``clk``, SS
     - 32.7 ps over 452 registers (at most 62.5 ps)
     - sign-off of run t16
   * - Clock slew, TT
     - 30.3 ps (at most 60 ps)
     - sign-off of run t16
   * - Partition mean port register arrival
     - 173.7 ps (SS)
     - sign-off of partition run s14
   * - Partition port register skew, SS
     - 15.5 ps over 987 registers
     - sign-off of partition run s14

Jitter and the chip tree's skew at the clock pins must stay within the 30 ps
setup and 8 ps hold uncertainty that the budgets assume. The Liberty view gives
the block's insertion delay, and the engine's port registers must be balanced to
the block's mean register arrival, because the port budgets count from it
(section 5). In flat timing of run kmap-t5 with partition run s3, the partitions'
registers arrive at 710.7 to 732.3 ps at SS, against a mean of 690.4 ps for
the top's own.

5  Port budgets
===============

Every external delay of the SDC counts from the clock at a reference register of
the block, the register of that clock whose arrival is nearest the mean of all
of them. The internal budget is the cycle less the external delay and 30 ps of
setup uncertainty, divided by 1.05 for the derate, as derived in the Ilheus-KMAP
Specification, section 12.2. The top's budgets in ``func`` are shown below. Every
minimum delay is 0.

.. list-table::
   :header-rows: 1
   :widths: 30 12 10 10 38

   * - Ports
     - Clock
     - External
     - Cycle
     - Internal budget
   * - ``vox_*`` inputs, ``pair_ready``, ``coord_ready``
     - ``clk``
     - 625 ps
     - 1.25 ns
     - about 550 ps, pin to register
   * - ``pair_*`` and ``coord_*`` outputs, ``vox_ready``
     - ``clk``
     - 440 ps
     - 1.25 ns
     - about 740 ps, clock to pin
   * - ``ring_in_*``
     - ``ring_clk``
     - 9 ns
     - 20 ns
     - about 10.4 ns, pin to register
   * - ``ring_out_*``
     - ``ring_clk``
     - 9 ns
     - 20 ns
     - about 10.4 ns, clock to pin
   * - ``scan_in`` and ``scan_out``, bits 0 to 42
     - ``clk``
     - 0.5 ns
     - 1.25 ns
     - no data outside test
   * - ``scan_in[43]``, ``scan_out[43]``
     - ``ring_clk``
     - 0.5 ns
     - 20 ns
     - no data outside test

In ``shift`` the stream and ring ports keep these external delays, and the scan
ports get 4.0 ns of the 10 ns shift clock. The partition's ports all face
registers in the spine and give 56% of the cycle to the top: 700 ps of external
delay in ``func`` and 5.6 ns in ``shift``, from the partition's own reference
register, with minimum delays of 0 (the Ilheus-KMAP Specification, section 12.3).
Hold at the partition's ports therefore rests on its insertion delay (section 4)
matching the point of the top's tree that drives its clock pin.

In run t7 one port path missed (finding DR-29 of the Ilheus-KMAP Design Review):
the sign-off found setup -10.5 ps at SS from ``pair_ready`` to the skid register of
pair lane 5. In run t16 no port path misses. The tightest port paths are setup +14.4 ps
at SS from ``scan_in[25]`` into a partition's scan input, output setup +18.7
ps at SS to ``scan_out[42]``, and +250.5 ps at FF from ``pair_ready`` to
``u_pair_out.g_lane[4].sent_pulse``.

6  Resets
=========

``rst_n`` and ``ring_rst_n`` are active low and asynchronous. Either may be
asserted at any time, in any order, and each is synchronized inside the block. Each
must be held for at least two cycles of its clock, with that clock running, and
both must be high during scan shift. What a reset of one domain alone does at the
ports is shown below, from the first edge E1 of the domain's clock after the
assertion, as defined in the Ilheus-KMAP Interface, section 8.

.. list-table::
   :header-rows: 1
   :widths: 14 30 26 30

   * - Reset
     - At the ports from E1
     - Other domain
     - After release
   * - ``rst_n`` alone
     - ``vox_ready``, ``pair_valid`` and ``coord_valid`` are 0. A transfer at E1
       completes, and no pair or coordinate leaves afterwards for the voxels
       accepted up to E1.
     - The ring forwards and answers packets, and writes and commands take
       effect.
     - The block sweeps its table and loads its configuration, and
       ``vox_ready`` rises within 400 ``clk`` cycles and 8 ``ring_clk`` cycles.
       Slots start from 0, and the counters and sticky bits are cleared.
   * - ``ring_rst_n`` alone
     - ``ring_out_valid`` is 0, and packets sampled from E1 on are lost.
     - The streams run on. A pending apply is abandoned unless the core has
       already taken its shadow, and a pending snapshot is abandoned.
     - The ring registers hold their reset values. Packets at the first four
       ``ring_clk`` edges after release may be lost, so the ring master sends
       nothing then.

After a ring reset, APPLIED_* read the reset values while the core may run with
another configuration, so software must apply again before a later core reset
can restore it.

7  Register ring
================

The ring is a store-and-forward ring on ``ring_clk`` without back-pressure. The
block answers the window 0x100 to 0x13F (``ring_in_addr[11:6]`` = 6'b000100). It
consumes a write in the window, forwards a read in the window with the
register's value, and forwards every other packet unchanged
(the Ilheus-KMAP Interface, section 6.1). The registers are grouped below, and
their fields and reset values are given in the Ilheus-KMAP Interface,
section 6.2.

==============  ==============================================  ======  =================================
Address         Registers                                       Access  Use
==============  ==============================================  ======  =================================
0x100           ID, 0x4B4D_4150                                 RO      identification
0x101           CONTROL                                         WO      apply, frame start, snapshot
0x102           STATUS                                          RO      apply busy, snapshot busy
0x104 to 0x107  EPOCH, MASK, SEED, LOAD_LIMIT                   RW      staging configuration
0x10C to 0x10F  APPLIED_EPOCH to APPLIED_LOAD_LIMIT             RO      configuration last applied
0x110 to 0x116  VOXELS, PAIRS, COORDS, REFUSED_LOAD,            RO      counter snapshot
                REFUSED_SLOTS, SLOT_COUNT, STICKY
==============  ==============================================  ======  =================================

A configuration is applied as follows (the Ilheus-KMAP Interface, section 6.3):

1. Write EPOCH, MASK, SEED and LOAD_LIMIT as needed.
2. Read STATUS until bit 0 is 0.
3. Write CONTROL with bit 0 set, and with bit 1 set to start a new frame.
4. Read STATUS until bit 0 is 0. APPLIED_* then show the new values.

The block applies at a drained point. It holds ``vox_ready`` low until every
accepted voxel has finished and every pair and coordinate has left, however long
the engine holds its readys, and an epoch used since the last sweep adds a sweep
of 256 ``clk`` cycles. A CONTROL write with bit 2 copies the counters into the
snapshot registers, and STATUS bit 1 reads 1 until they are readable. A core
reset during a snapshot leaves the handshake alone, and the set read is either the
one captured before the reset or one captured in the first cycle after it (finding
DR-23 of the Ilheus-KMAP Design Review).

8  Scan
=======

The block has 44 scan chains, shifted with ``scan_en`` high and both clocks at
10 ns. Capture runs in ``func`` with ``scan_en`` low. The clock gates are
transparent in shift, because ``scan_en`` drives their test enable. The reset
synchronizers and the SRAMs are not scanned. The chains map to the scan ports as
shown below.

==============  ====================================  ============  ====================================
Bits            Chains                                Clock         Length
==============  ====================================  ============  ====================================
4b + k          bank b (0 to 7), chain k (0 to 3)     ``clk``       762 or 763 flops (partition run s6)
32 to 42        top core-domain chains                ``clk``       1,139 or 1,140 flops (run t7)
43              top ring-domain chain                 ``ring_clk``  455 flops (run t7)
==============  ====================================  ============  ====================================

The 44 chains hold 37,385 flops in all (run t7). Every scan input reaches its
chain through a port buffer. Outside test, the chip must hold ``scan_en`` and
``scan_in`` at 0, and it must not use ``scan_out``.

9  Power
========

The block is fed at bump sites on M9, 60 um apart in both directions, with VDD
and VSS in alternate columns. Each bump is a 20 um square pad over the M9 straps
of its own rail. These are the sites of the specification and of the sign-off's
drop analysis, as listed below.

======  =========================================  ==============================  =====
Rail    Columns, x (um)                            Rows, y (um)                    Sites
======  =========================================  ==============================  =====
VDD     10.7, 130.7, 250.7, 370.7, 490.7           39.2, 99.2, 159.2, 219.2        20
VSS     70.7, 190.7, 310.7, 430.7                  39.2, 99.2, 159.2, 219.2        16
======  =========================================  ==============================  =====

The current of each rail is shown below at the typical corner's 0.70 V. It is an
estimate, because each partition counts with the power of its own run, in which
each SRAM is taken at the configured 3 mW (section 13).

=====================================  =====================================  =======================================
Figure                                 Value                                  Run
=====================================  =====================================  =======================================
Power on the workload, TT              254.4 mW                               sign-off of run t16
Power of the eight partitions          8 x 29.06 mW = 232.4 mW                sign-off of partition run s14
Current per rail                       about 363 mA                           from the power above
Mean current per site                  about 18.2 mA (VDD), 22.7 mA (VSS)     from the power above
=====================================  =====================================  =======================================

The static drop limit of 2% per rail is shared between the levels, because
their drops add. The shares and the drops measured are shown below.

.. list-table::
   :header-rows: 1
   :widths: 24 10 12 30 24

   * - Level, measured from
     - Share
     - At 0.70 V
     - Measured
     - Run
   * - ``kmap_bank``, its M6 supply pins
     - 0.5%
     - 3.5 mV
     - 0.237% on VDD (1.66 mV), 0.217% on VSS (1.52 mV), met
     - sign-off of partition run s14
   * - ``kmap``, the bump sites
     - 1.5%
     - 10.5 mV
     - 1.42% on VDD (9.94 mV), 1.27% on VSS (8.90 mV), met
     - sign-off of run t16

The top's grid is drawn from the bump plan above (finding DR-24 of the
Ilheus-KMAP Design Review). Both drops are estimates, since each SRAM is taken at
3 mW on its typical-only model. A chip grid that feeds the block elsewhere than
at the bump sites must keep the top's share.

10  Keep-outs and routing layers
================================

The abstract obstructs the whole outline on M1 to M9, up to y = 274.347 um, which
is 27 nm past the north edge. The chip routes nothing over the block. The
engine's wires meet the north pins on M5 from the north, and the chip's wires
meet the west pins on M4 from the west.

Inside the block, signals use M2 to M7 at the top and M2 to M6 in the
partitions, with M1 for cell pins only. The top's M7 also carries supply straps
over the partitions and the spine, and M8 and M9 carry the power meshes over the
whole outline. The partitions keep a 1 um halo, and the channels between the
columns (11.976 um) hold buffers and routing only.

11  Obligations of the engine
=============================

The sparse-convolution engine must:

- never let ``coord_ready`` wait on ``pair_valid`` or on a pair transfer, because
  pairs can wait behind their coordinates,
- present ``pair_ready`` and ``coord_ready`` from a register or shallow logic,
  because they drive the output stages' load enables directly and must arrive
  within the 625 ps input delay,
- present the voxel input within the same 625 ps, and take the pair and coordinate
  outputs with 440 ps of setup and wire on its side,
- accept pairs and coordinates in any order, including a slot's pairs before its
  coordinate.

12  Constraints by mode
=======================

The constraints of each mode are summarized below. All budgets count from the
block's reference register of each clock (section 5), with 5% derate early and
late, and 10% on the SRAM.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - ``func``
     - ``shift``
   * - Clocks
     - ``clk`` 1.25 ns, ``ring_clk`` 20 ns, asynchronous
     - both 10 ns, asynchronous
   * - ``scan_en``
     - 0 by case analysis
     - free, 4.0 ns input delay on ``clk``, timed to every scan and test enable
       of both clocks
   * - Voxel inputs, ``pair_ready``, ``coord_ready``
     - 625 ps input delay on ``clk``
     - the same
   * - Pair and coordinate outputs, ``vox_ready``
     - 440 ps output delay on ``clk``
     - the same
   * - Ring ports
     - 9 ns input and output delay on ``ring_clk``
     - the same
   * - ``scan_in``, ``scan_out``
     - 0.5 ns (40% of the core period) on the chain's clock
     - 4.0 ns on the chain's clock
   * - ``rst_n``, ``ring_rst_n``
     - asynchronous, at most 1.25 ns to the synchronizer, hold cut
     - the same, and held high
   * - Crossings between the clocks
     - at most 1.25 ns without clock latency, hold cut
     - the same
   * - Every port
     - driven by ``BUFx4_ASAP7_75t_R``, loaded with 5 fF
     - the same

13  Estimates on the SRAM model
===============================

The kit's SRAM model (``fakeram_256x64``) has a typical view only, so the figures
below rest on it and are estimates:

- timing through the SRAMs at SS and FF, which takes the typical arcs with 10%
  derate, in both levels' Liberty views and in every slack of an SRAM path,
- the power of each partition (29.06 mW in the sign-off of partition run s16,
  in which each SRAM is taken at the configured 3 mW) and of the block
  (254.35 mW in the sign-off of run t18),
- the current per rail and per bump site, and the static drop of both levels,
  which rest on that power.
