.. ============================================================================
.. interface.rst  Ilheus-KMAP ports, protocols and registers
.. ============================================================================

=====================
Ilheus-KMAP Interface
=====================

1  Overview
===========

Ilheus-KMAP takes a stream of voxels and returns two streams to the
sparse-convolution engine. Pairs (input index, output slot, offset) leave on eight
lanes, and each new output coordinate leaves once with its slot. The stream ports
are synchronous to ``clk`` (800 MHz). A register ring on ``ring_clk`` (50 MHz,
asynchronous to ``clk``) sets the configuration and reads counters. This document
gives everything that is visible at the ports and registers of ``kmap``, and the
ports and protocol of the partition ``kmap_bank``. The structure behind them is
given in the Ilheus-KMAP Specification.

2  Ports
========

The ports of ``kmap`` are listed below in the order of the module header. A lane
field of width W holds lane l at bits [W*l+W-1 : W*l].

====================  =====  =====  ============  ===================================================
Port                  Dir    Width  Clock         Meaning
====================  =====  =====  ============  ===================================================
``clk``               in     1                    core clock, 1.25 ns
``ring_clk``          in     1                    ring clock, 20 ns
``rst_n``             in     1      async         core reset, active low
``ring_rst_n``        in     1      async         ring reset, active low
``vox_valid``         in     1      ``clk``       a voxel is presented
``vox_ready``         out    1      ``clk``       the block takes a voxel
``vox_coord``         in     30     ``clk``       {z[5:0], y[11:0], x[11:0]}
``vox_index``         in     17     ``clk``       input index, returned in the pairs
``pair_valid``        out    8      ``clk``       one per lane
``pair_ready``        in     1      ``clk``       shared by all lanes
``pair_in_index``     out    136    ``clk``       8 x 17, input index of the voxel
``pair_out_slot``     out    136    ``clk``       8 x 17, output slot of the key
``pair_offset``       out    40     ``clk``       8 x 5, offset number 0 to 26
``coord_valid``       out    1      ``clk``       a new output is presented
``coord_ready``       in     1      ``clk``       the engine takes it
``coord_key``         out    30     ``clk``       key {z, y, x} of the new output
``coord_slot``        out    17     ``clk``       its output slot
``ring_in_valid``     in     1      ``ring_clk``  packet from upstream
``ring_in_write``     in     1      ``ring_clk``  1 write, 0 read
``ring_in_addr``      in     12     ``ring_clk``  register address
``ring_in_data``      in     32     ``ring_clk``  write data
``ring_out_valid``    out    1      ``ring_clk``  packet to downstream
``ring_out_write``    out    1      ``ring_clk``  as received
``ring_out_addr``     out    12     ``ring_clk``  as received
``ring_out_data``     out    32     ``ring_clk``  as received, or read data
``scan_en``           in     1      static        1 in ``shift``, 0 in ``func``
``scan_in``           in     44     see below     chain inputs
``scan_out``          out    44     see below     chain outputs
====================  =====  =====  ============  ===================================================

Scan bit 4b + k is chain k of bank b, bits 32 to 42 are the top's core-domain
chains, and bit 43 is the ring-domain chain. Chains are used only in ``shift``.

3  Streams
==========

3.1  Transfers
--------------

A transfer happens at a rising edge of ``clk`` at which valid and ready are both
high. The rules below hold at all three streams.

- Once the block raises ``pair_valid[l]`` or ``coord_valid``, it holds that valid
  and the fields behind it unchanged until the transfer. Valid and data hold while
  valid is high and ready is low, however long.
- The block's valid outputs do not depend on ready in the same cycle, and
  ``vox_ready`` does not depend on ``vox_valid`` in the same cycle. All of them are
  driven from registers, with no path from an input port.
- ``pair_ready`` and ``coord_ready`` act in the cycle in which they are presented,
  because they drive the output stages' load enables directly. The engine may change
  them in any cycle, single-cycle drops included, and no item is lost or repeated.
- The block places no hold rule on the voxel input. An item that has not been
  transferred may change or be withdrawn.
- ``vox_ready`` may be high while ``vox_valid`` is low.

3.2  Voxel stream
-----------------

Each transfer delivers one voxel, whose 27 offsets are expanded as in section 4.
The block accepts at most one voxel per 4 cycles, so ``vox_ready`` is low for at
least the 3 cycles after each transfer. ``vox_ready`` is also low during a reset
and the sweep and configuration load that follow it, during the drain and sweep of
an apply, and while the block is back-pressured.

3.3  Pair stream
----------------

Each pair lane carries the pairs of one bank. Pair lane l carries exactly the pairs
whose key is hashed to bank l (section 4.3). A pair carries the ``vox_index`` of
its voxel, the slot of its key and the offset number. The order of pairs is free,
within a lane and across lanes, and the pairs of one voxel may leave in any order
and over any number of cycles. ``pair_ready`` is shared, so a transfer happens on
every lane whose ``pair_valid`` is high at an edge with ``pair_ready`` high.

3.4  Coordinate stream
----------------------

Each new output leaves exactly once on the coordinate stream, as its key and its
slot. The order of coordinates is free, and so is the order of a slot's coordinate
and its pairs.

3.5  Rules for the engine
-------------------------

The sparse-convolution engine must not let ``coord_ready`` wait on ``pair_valid``
or on any pair transfer, because the pairs of new keys can wait behind their
coordinates. It may hold ``pair_ready`` low until the coordinate of a slot has
arrived, because a slot's coordinate enters its FIFO before the slot's first pair
can leave its lane FIFO. The engine must present ``pair_ready`` and
``coord_ready`` within the input delay of the Ilheus-KMAP Specification,
section 12.2.

4  Kernel map
=============

4.1  Keys and offsets
---------------------

Offset number o stands for the shift (dx, dy, dz), each in {-1, 0, 1}, with
o = (dx + 1) + 3 (dy + 1) + 9 (dz + 1). Offset 0 is (-1, -1, -1), offset 13 is the
voxel itself and offset 26 is (1, 1, 1). The key of offset o of voxel (x, y, z) is
{z + dz, y + dy, x + dx}, packed as ``vox_coord`` is.

4.2  Clipping and mask
----------------------

An offset is dropped when its key has a field outside its range (x and y in 0 to
4095, z in 0 to 63), or when its bit in MASK is 0. A dropped offset gives no
request, no pair and no count. A voxel at a corner of the coordinate space thus
gives 8 pairs with the full mask.

4.3  Hash
---------

Each key is hashed with the applied seed to a bank and a bank-local home index as
follows, with all values 32 bits wide and rotl32 a left rotation:

1. x = {2'b00, key} XOR seed.
2. Two rounds of: x = S(x), applying the 4-bit S-box below to each of the eight
   nibbles, then x = x XOR rotl32(x, 7) XOR rotl32(x, 19).
3. bank = x[2:0], index = x[12:3].

The S-box (the PRESENT cipher's) is shown below.

=======  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==
n        0   1   2   3   4   5   6   7   8   9   A   B   C   D   E   F
S(n)     C   5   6   B   9   0   A   D   3   E   F   8   4   7   1   2
=======  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==

A few vectors follow from the definition. ``python3 model/kmap_hash.py`` writes
more to tests/cases/hash_vectors.hex.

============  ============  ======  ============
Key           Seed          Bank    Index
============  ============  ======  ============
0000_0000     9E37_79B9     7       0x08F
3FFF_FFFF     9E37_79B9     3       0x0C8
0A0C_8064     9E37_79B9     3       0x347
0A0C_9065     9E37_79B9     4       0x351
0000_0000     0000_0000     4       0x088
============  ============  ======  ============

4.4  Slots and tiles
--------------------

A key is new when no live entry holds it, and a new key that is not refused takes
the next output slot. Slots are dense and unique. They run 0, 1, 2 and on from a
core reset or an apply with the frame-start bit, and no slot is given twice before
the counter is cleared again. Every pair of one key carries that key's slot. When
several new keys take slots in one cycle they take them in bank order, but which
new key gets which slot is free.

Every apply starts a new tile. After it no key inserted before it is found, either
because the epoch is new or because the table was swept. Within one tile a key has
one slot.

5  Performance
==============

5.1  Peak rate
--------------

The peak rate is the input port's acceptance rate. It is measured on 16 voxels of
a 4 x 4 patch of one plane, (x0 + i mod 4, y0 + i div 4, z0) for i = 0 to 15, sent
in that order into an idle block with ``pair_ready`` and ``coord_ready`` held high.
An idle block has been swept, holds no work, and has no apply pending. The figure
``peak_cycles_per_voxel`` is (edge accepting voxel 16 - edge accepting voxel 1) / 15
and must be at most 4.0.

5.2  Long-burst rate
--------------------

A long burst with random banks runs slower than the peak, because each lane engine
adds at most one key per cycle and the banks conflict. The long-burst rate is the
cycle model's acceptance rate when the workload's measured window is sent a second
time after the whole workload, so that every key hits at 60% load, with both readys
high. It is planned at 4.5 cycles per voxel or better, and
``python3 model/kmap_cycle.py`` reports it. It is not a testbench figure.

5.3  Sustained rate
-------------------

The sustained rate is measured on the workload defined in the Ilheus-KMAP
Specification, section 5.5, streamed from a swept table with the reset
configuration and both readys high. The workload's first part preloads the table to
40% load, and the measured window follows, up to 60% load. The figure
``sustained_cycles_per_voxel`` is (edge accepting the window's last voxel - edge
accepting its first voxel) / (voxels in the window - 1), and it must be at most
5.0. The limit applies to this workload, whose window has at most 4.5 new outputs
per voxel. Other tiles can run slower.

5.4  Latency
------------

The latency of a pair is the number of cycles from the ``clk`` edge that accepts
its voxel to the first ``clk`` edge at which the pair is presented with its lane's
``pair_valid`` high. The first-probe latency is measured with one offset enabled in
MASK, one voxel sent into an idle block whose table holds no live entry, and both
readys high, so that the insert resolves on its first probe without contention.
Over every offset and every bank, the largest such latency is
``first_probe_latency_cycles`` and must be at most 16.

6  Register ring
================

6.1  Packets
------------

The ring is a store-and-forward ring with no back-pressure. The block's window is
0x100 to 0x13F (``ring_in_addr[11:6]`` = 6'b000100). The node samples the ring
inputs at every ``ring_clk`` edge, and a packet sampled at edge E is handled as
shown below. Its result is presented on the ring outputs from edge E to edge E + 1.

====================================  ============================================================
Packet sampled at E                   Ring outputs after E
====================================  ============================================================
``ring_in_valid`` = 0                 ``ring_out_valid`` = 0
outside the window                    forwarded unchanged
write inside the window               consumed, with ``ring_out_valid`` = 0. A writable register
                                      takes the data at E, and other addresses ignore it
read inside the window                forwarded with ``ring_out_data`` = the register's value,
                                      ``ring_out_write`` = 0 and the address unchanged
====================================  ============================================================

A read sampled at E + 1 returns the value written at E. Unused addresses and unused
bits read 0. When ``ring_out_valid`` is 0 the other ring outputs carry no meaning.

6.2  Register map
-----------------

The registers are listed below. Counters are 32 bits and wrap. Ring-domain
registers take the reset value given at a ring reset, and the counter snapshots
read 0 after it.

=======  =====================  ========  ==============  =============================================
Addr     Name                   Access    Reset           Content
=======  =====================  ========  ==============  =============================================
0x100    ID                     RO        0x4B4D_4150     constant
0x101    CONTROL                WO        reads 0         [0] apply, [1] frame start (with apply),
                                                          [2] snapshot
0x102    STATUS                 RO        0               [0] apply busy, [1] snapshot busy
0x104    EPOCH                  RW        0               [3:0] staging epoch
0x105    MASK                   RW        0x7FF_FFFF      [26:0] staging offset mask, bit o for offset o
0x106    SEED                   RW        0x9E37_79B9     [31:0] staging hash seed
0x107    LOAD_LIMIT             RW        896             [9:0] staging live entries per bank
0x10C    APPLIED_EPOCH          RO        0               applied copy of EPOCH
0x10D    APPLIED_MASK           RO        0x7FF_FFFF      applied copy of MASK
0x10E    APPLIED_SEED           RO        0x9E37_79B9     applied copy of SEED
0x10F    APPLIED_LOAD_LIMIT     RO        896             applied copy of LOAD_LIMIT
0x110    VOXELS                 RO        0               snapshot, voxels accepted
0x111    PAIRS                  RO        0               snapshot, pairs transferred, each lane counted
0x112    COORDS                 RO        0               snapshot, coordinates transferred
0x113    REFUSED_LOAD           RO        0               snapshot, inserts refused at the load limit
0x114    REFUSED_SLOTS          RO        0               snapshot, inserts refused, slots exhausted
0x115    SLOT_COUNT             RO        0               snapshot, [16:0] slot counter
0x116    STICKY                 RO        0               snapshot, [0] load-limit refusal seen,
                                                          [1] slot refusal seen
=======  =====================  ========  ==============  =============================================

The core's counters and sticky bits are cleared by a core reset. The sticky bits
and the slot counter are also cleared by an apply with frame start. A refused insert
counts once, in REFUSED_LOAD when the bank is at its load limit and otherwise in
REFUSED_SLOTS. Requests that waited on a refused insert are refused with it and are
not counted again. REFUSED_LOAD and REFUSED_SLOTS can rise after the last transfer
at the ports. A snapshot commanded after an apply has completed counts every
refusal of the voxels accepted before the apply.

6.3  Apply
----------

Software applies a configuration as follows:

1. Write EPOCH, MASK, SEED and LOAD_LIMIT as needed.
2. Read STATUS until bit 0 is 0.
3. Write CONTROL with bit 0 set, and bit 1 set to start a new frame.
4. Read STATUS until bit 0 is 0. APPLIED_* then show the new values.

STATUS bit 0 reads 1 from the ring cycle after an accepted command until the apply
has completed or been abandoned. A CONTROL write with bit 0 while STATUS bit 0 is 1
is ignored, and bit 1 has no effect without bit 0. After an accepted
apply command, the block lowers ``vox_ready``, lets every accepted voxel finish and
every pair and coordinate leave, and then takes the configuration that the staging
registers held at the command. Every voxel accepted before that point is processed
wholly under the old configuration, and every voxel accepted after it under the new
one, with an empty table (section 4.4). Applying an epoch that was used since the
last sweep, the current one included, sweeps the table first, which holds
``vox_ready`` low for 256 more cycles.

6.4  Counter snapshot
---------------------

A CONTROL write with bit 2 copies all core counters, the slot counter and the sticky
bits into the snapshot registers as one coherent set, taken at one ``clk`` edge.
PAIRS and COORDS count a transfer one cycle later than VOXELS counts its voxel.
STATUS bit 1 reads 1 from the ring cycle after an accepted command until the copy
is readable. A snapshot command while STATUS bit 1 is 1 is ignored.

7  Outcomes where requests meet
===============================

The outcome of each case in which requests meet on one key, address or resource is
listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - The same key from two voxels, on one lane or on two lanes
     - The key gets one slot. Each request gives one pair with that slot, and the
       key leaves once on the coordinate stream. Which request made the insert is
       not visible. This holds when the second request arrives while the first is
       still probing or waiting for its slot.
   * - Two keys with one home index or on one probe chain
     - Each key is inserted once, at its own position, with its own slot. Later
       requests find each. Which key takes the lower slot is free.
   * - Several lanes asking one bank in one cycle
     - The requests are served in a free order. Only timing changes.
   * - Several probes finishing in one bank in one cycle
     - All results leave, oldest first. Only timing changes.
   * - New keys in several banks in one cycle
     - They take consecutive slots in bank order. Only density and uniqueness are
       visible.
   * - A slot's pair and its coordinate
     - Either may leave first.
   * - Apply during traffic
     - The block drains before the apply takes effect (section 6.3). No voxel is
       processed partly under each configuration.
   * - Outputs held during an apply
     - The drain waits as long as the outputs are held. ``vox_ready`` stays low and
       the ring is served as usual.
   * - A staging write during an apply
     - It changes the staging register only. The apply uses the values held at its
       command, and the write takes effect at the next apply.
   * - Apply or snapshot command while busy
     - Ignored.
   * - A bank at its load limit
     - Every further insert decision in that bank is refused until a sweep, an
       epoch change or a core reset. A refused request gives no pair and no
       coordinate, and requests waiting on the same key are refused with it. The
       bank never holds more live entries than the load limit. Which keys are
       refused when several decide in one cycle is free. Hits in that bank go on,
       and every key inserted earlier is still found.
   * - Slot counter above 2^17 - 8 x ``INFLIGHT_ENTRIES`` (130,976)
     - Inserts are refused in every bank, as at the load limit, from a few cycles
       later until the counter is cleared. No slot is given twice and no slot
       reaches 2^17. Refusals for slots never happen while the counter is at or
       below 130,976.
   * - Load limit and slot exhaustion together
     - The refusal counts as a load-limit refusal.
   * - Sweep
     - It runs only with ``vox_ready`` low and no work in the block, after a core
       reset or before an apply that reuses an epoch. Afterwards no key is found.
   * - Ring write to a read-only or unused address in the window
     - Consumed with no effect.
   * - Ring read of CONTROL or an unused address in the window
     - Answered with 0.
   * - Either reset
     - As given in section 8.

8  Resets
=========

8.1  Assertion
--------------

Either reset may be asserted at any time, independently of the other. Its clock
must keep running. Let E1 be the first rising edge of the domain's clock after the
assertion. The domain's outputs keep their values until E1, so a transfer at E1
completes normally on both sides, even when the reset is asserted in mid-cycle.
From just after E1 until the domain leaves reset, the domain's valid and ready
outputs are 0 (``vox_ready``, ``pair_valid`` and ``coord_valid`` for the core,
``ring_out_valid`` for the ring), and no port accepts a transfer while the logic
behind it is in reset. These outputs are known (never X) from E1 on.

8.2  Core reset alone
---------------------

A core reset discards all work in the block. Pairs and coordinates transferred up
to E1 stand, and none leaves afterwards for voxels accepted up to E1. The slot
counter, the core's counters, the sticky bits and the used-epoch mask are cleared.

The ring domain is not affected. It forwards and answers packets, and its
registers, including the snapshots, keep their values. Writes and commands sent
during the core reset take effect. A pending apply or snapshot completes after the
core leaves reset.

After the release, the block sweeps the table and loads a configuration from the
ring side. It takes the shadow of a pending apply, completing that apply, and
otherwise the applied copy. ``vox_ready`` then rises, within 400 ``clk`` cycles
plus 8 ``ring_clk`` cycles of the release when the ring domain is out of reset,
and of the ring's release when the ring domain is in reset at the core's release.
The first voxel is processed with that configuration, an empty table and slots
from 0.

8.3  Ring reset alone
---------------------

A ring reset returns every ring register to its reset value (section 6.2). Packets
sampled at E1 and later are lost, neither consumed, forwarded nor answered, until
the ring port opens again. The core keeps its applied configuration and its
traffic, and the streams are not affected.

A pending apply is cancelled. If the core has not yet taken the shadow, the apply
is abandoned, the core keeps its previous configuration and tile, and ``vox_ready``
rises again. If the core took the shadow in the few cycles before the cancellation
reached it, the apply completes with the shadow's values. The core never applies
reset values or a mixture of the two. An apply whose drain is held (for example by
``pair_ready`` low) from before the assertion until at least two ring cycles after
it is always abandoned. A pending snapshot is abandoned.

After a ring reset, APPLIED_* read the reset values while the core may run with
another configuration. Software must apply again before a later core reset can
restore its configuration.

Let R1 be the first ``ring_clk`` edge after ``ring_rst_n`` rises. Packets sampled at
R1, R2 and R3 are lost. A packet sampled at R4 is either lost or handled normally,
never in part, depending on where the release falls. Every packet from R5 on is
handled. The ring master therefore must send nothing at R1 to R4, the quiet window
of 4 ring cycles.

8.4  Both resets
----------------

The outcome of the two resets in sequence or overlapping is listed below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Sequence
     - Outcome
   * - Ring reset, then core reset
     - The core loads the reset values after its sweep.
   * - Core reset, then ring reset before the core has loaded its configuration
     - The core waits for the ring to leave reset and loads the reset values.
   * - Core reset, then ring reset after the core has loaded its configuration
     - The core keeps what it loaded, and APPLIED_* read the reset values.
   * - Both at once, in either release order
     - The core loads the reset values once the ring has left reset.

8.5  First access after reset
-----------------------------

A voxel offered in the first cycle in which ``vox_ready`` is high after a core
reset is accepted and processed normally. A packet sampled at R5 after a ring reset
is handled normally, so a write takes effect and a read returns the reset value.

9  Partition kmap_bank
======================

9.1  Ports
----------

The ports of ``kmap_bank`` are listed below in the order of the module header. All
are synchronous to ``clk``. The partition's port budgets are given in the
Ilheus-KMAP Specification, section 12.3.

======================  =====  =====  ================================================================
Port                    Dir    Width  Meaning
======================  =====  =====  ================================================================
``clk``                 in     1      core clock
``rst_n``               in     1      synchronous reset, active low, from the top's reset pipeline
``req_valid``           in     1      a request, sent only with a request credit
``req_key``             in     30     key {z, y, x}
``req_index``           in     10     home index (SRAM index[1:0], row index[9:2])
``req_in_index``        in     17     input index of the voxel
``req_offset``          in     5      offset number 0 to 26
``req_credit``          out    1      pulse, one request FIFO entry freed
``res_valid``           out    1      a result, sent only with a result credit
``res_new``             out    1      first insert of ``res_key``, which takes its slot now
``res_key``             out    30     the key, meaningful with ``res_new``
``res_in_index``        out    17     input index
``res_offset``          out    5      offset number
``res_slot``            out    17     the slot, meaningful when ``res_new`` = 0
``res_credit``          in     1      pulse, one lane result FIFO entry freed at the top
``slot_valid``          in     1      slot return, in the order of the ``res_new`` results
``slot_value``          in     17     the slot of that first insert
``slot_credit``         in     1      pulse, one coordinate FIFO entry freed at the top
``slot_exhausted``      in     1      refuse every insert decision while 1
``cfg_epoch``           in     4      applied epoch
``cfg_load_limit``      in     10     applied load limit, live entries (0 to 1023)
``cfg_sweep``           in     1      pulse, start a sweep
``sts_idle``            out    1      no request, entry, pending write or sweep in the bank
``sts_sweeping``        out    1      sweep in progress
``sts_refused_load``    out    1      pulse per insert refused at the load limit
``sts_refused_slots``   out    1      pulse per insert refused for slot exhaustion
``scan_en``             in     1      scan enable
``scan_in``             in     4      chain inputs
``scan_out``            out    4      chain outputs, tied to 0 in the RTL
======================  =====  =====  ================================================================

9.2  Credits
------------

Each credit pulse is one cycle long and returns one credit, and a pulse signal
carries at most one credit per cycle. After ``rst_n`` the top holds 8 request
credits for the bank, and the bank holds 8 result credits and 4 coordinate credits.
The credits are used and returned as shown below.

=============  =====================================================  =========================
Credit         Used by                                                Returned by
=============  =====================================================  =========================
Request        each ``req_valid``                                     ``req_credit``
Result         each ``res_valid``                                     ``res_credit``
Coordinate     each insert decision, which later leaves with          ``slot_credit``
               ``res_new``
=============  =====================================================  =========================

The bank has no ready. It takes every request sent with a credit, and the top takes
every result and every slot return.

9.3  Requests and results
-------------------------

Each request gives at most one result. A hit gives ``res_new`` = 0 with the slot
found in the table. An accepted insert gives ``res_new`` = 1, with ``res_key``
carrying the key for the coordinate stream. A request for a key that another entry
is probing or inserting gives ``res_new`` = 0 with that entry's slot, once the slot
is known. A refused request gives no result. Results may leave in any order.

Every ``res_*`` output is driven from a flop. A request that hits or inserts on its
first probe without contention gives its result 3 cycles after ``req_valid``.
``res_credit``, ``slot_valid``, ``slot_value``, ``slot_credit``, ``slot_exhausted``
and ``cfg_epoch`` are registered on entry.

The top returns one ``slot_valid`` with ``slot_value`` for each ``res_new`` result,
in the order of those results. A slot return can arrive in any cycle from the
second after its result onward, and the bank must not assume a fixed delay,
because the near and far columns differ. The bank writes the word after the slot
returns. ``res_credit`` and ``slot_credit`` may return in any cycle after the
result that used them.

9.4  Refusal and live count
---------------------------

The bank counts its live entries. The count is cleared by ``rst_n``, by a sweep and
by a change of ``cfg_epoch``, and it rises with each accepted insert decision. An
insert decision is refused when the count has reached ``cfg_load_limit`` or while
``slot_exhausted`` is 1. The load limit takes precedence when both hold. Decisions
made in one cycle are counted in SRAM order, so the count never passes the limit.
A refused insert claims no position. Each refused insert decision gives exactly one
pulse of one cycle on ``sts_refused_load`` or ``sts_refused_slots``. When several
are refused in one cycle, the pulses follow on consecutive cycles. A request that
waited on a refused insert is refused with it and gives no pulse.

9.5  Configuration, sweep and status
------------------------------------

``cfg_epoch`` and ``cfg_load_limit`` change only while ``sts_idle`` is 1 and
``req_valid`` has been 0 for the last two cycles. ``cfg_sweep`` is pulsed only in
the same condition. The sweep writes an invalid word to every row of the four
SRAMs, with ``sts_sweeping`` high from the cycle after the pulse for 256 cycles and
``sts_idle`` low meanwhile. The top sends no request until ``sts_sweeping`` has
fallen.

9.6  Reset
----------

``rst_n`` reaches every bank through the same number of pipeline stages, so all
banks leave reset in the same cycle as the top's logic behind them. It clears the
request FIFO, the in-flight entries, the retry queue, the credits (to their
initial values) and the live count. The table contents are not cleared. The top
sweeps after every core reset, before it sends a request. During reset
``req_credit``, ``res_valid`` and the refusal pulses are 0, and ``sts_idle`` rises
at the first ``clk`` edge at which ``rst_n`` is 1.
