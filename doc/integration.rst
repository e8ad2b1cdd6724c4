.. ============================================================================
.. integration.rst  Ilheus-KMAP notes for chip integration
.. ============================================================================

=============================
Ilheus-KMAP Integration Notes
=============================

1  Block
========

Ilheus-KMAP is delivered as the hardened top ``kmap``, which contains eight
placements of the hardened partition ``kmap_bank``. Its outline is 2:1, about
548 x 274 um, as derived in the Ilheus-KMAP Specification, section 6.1. The chip
instantiates ``kmap`` once, next to the sparse-convolution engine, with its north
edge facing the engine. Ports, protocols and registers are given in the Ilheus-KMAP Interface, and
floorplan, clocking and budgets in the Ilheus-KMAP Specification.

2  Views
========

``make handoff`` builds the views below for both levels from the routed databases.
The Liberty views are written from an SDC without port driving cells, one corner
per session, so that no arc carries the driver's delay.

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

The SRAM has a typical view only. Timing through it at SS and FF therefore rests
on a 10% derate and is an estimate.

3  Pins
=======

Every stream port is on the north edge, on M5, in the engine's order from west to
east: pair lanes 0 to 7 (in_index, out_slot, offset, valid for each lane),
``pair_ready``, the coordinate stream, then the voxel input, each field LSB first.
Lanes 2c and 2c + 1 sit over column c, and the rest follow lane 7 over the east
column. Clocks, resets, ring and scan ports are on the west edge, on M4. The LEF
gives every pin's place. The engine's pins should be placed in the same order, so
that the 419 north signals route straight across.

4  Clocks
=========

``clk`` runs at 800 MHz and ``ring_clk`` at 50 MHz, asynchronous to each other. Both
run at 100 MHz in scan shift. Both clocks enter at the west edge at the spine's
height. Jitter and the chip tree's skew at the pin must stay within the 30 ps setup
and 8 ps hold uncertainty that the block's budgets assume. The Liberty view gives
the block's insertion delay for balancing. The block's port budgets count from the
mean clock arrival at its port registers, so the engine's port registers must be
balanced to the same arrival.

5  Resets and ring
==================

``rst_n`` and ``ring_rst_n`` are active low and asynchronous. They may be asserted at
any time and in any order, and each is synchronized inside the block. Each must be
held for at least two cycles of its clock, with that clock running. Both must be
high during scan shift. A core reset holds ``vox_ready`` low until the block has
swept its table and loaded its configuration, within the time given in the
Ilheus-KMAP Interface, section 8.2.

The ring has no back-pressure. After ``ring_rst_n`` is released, the ring master
must send nothing for 4 ring cycles, as given in the Ilheus-KMAP Interface,
section 8.3. A ring reset returns the configuration registers to their reset
values, so software must apply the configuration again afterwards for a later core
reset to restore it. The ring window is 0x100 to 0x13F.

6  Scan
=======

The block has 43 scan chains, each of at most 1,200 flops, shifted with ``scan_en``
high and both clocks at 10 ns. Chains 0 to 31 are the banks' (bank b, chain k at bit
4b + k), chains 32 to 41 are the top's core-domain chains, and chain 42 runs on
``ring_clk``.

Capture runs in ``func`` with ``scan_en`` low. The reset synchronizers and the SRAMs
are not scanned. Outside test, the chip must hold ``scan_en`` and ``scan_in`` at 0,
and it must not use ``scan_out``.

7  Power
========

The block is fed at bump sites on M9, spaced 60 um in both directions with VDD and
VSS alternating. M8 and M9 carry power only, as meshes over the whole outline, and
signals stay on M1 to M7. The static IR-drop limit of 2% per rail is shared, 0.5%
inside each partition and 1.5% at the top, with each SRAM taken at 3 mW. A chip
grid that feeds the block elsewhere than at the bump sites must keep the top's
share. The power of the workload run is in the sign-off report of each level.

8  Obligations of the engine
============================

The sparse-convolution engine must:

- never let ``coord_ready`` wait on ``pair_valid`` or on a pair transfer, because
  pairs can wait behind their coordinates,
- present ``pair_ready`` and ``coord_ready`` from a register or shallow logic, because
  they drive the output stages' load enables directly and must arrive within the
  625 ps input delay,
- present the voxel input within the same 625 ps, and take the pair and coordinate
  outputs with 440 ps of setup and wire on its side,
- accept pairs and coordinates in any order, including a slot's pairs before its
  coordinate.

9  Constraints by mode
======================

The constraints of each mode are summarized below. All budgets count from the mean
clock arrival at the port registers, with 5% derate early and late.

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
     - 1 by case analysis
   * - Voxel inputs, ``pair_ready``, ``coord_ready``
     - 625 ps input delay on ``clk``
     - 4.0 ns input delay on ``clk``
   * - Pair and coordinate outputs, ``vox_ready``
     - 440 ps output delay on ``clk``
     - 4.0 ns output delay on ``clk``
   * - Ring ports
     - 9 ns input and output delay on ``ring_clk``
     - 4.0 ns on ``ring_clk``
   * - ``scan_in``, ``scan_out``
     - ``scan_in`` 0 by case analysis, false path to ``scan_out``, both with the
       reason that scan ports carry no data in function
     - 4.0 ns on the chain's clock
   * - ``rst_n``, ``ring_rst_n``
     - asynchronous, at most 1.25 ns to the synchronizer, hold cut
     - held high
   * - Crossings between the clocks
     - at most 1.25 ns without clock latency, hold cut
     - as in ``func``
   * - Every port
     - driven by ``BUFx4_ASAP7_75t_R``, loaded with 5 fF
     - as in ``func``
