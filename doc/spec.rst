.. ============================================================================
.. spec.rst  Ilheus-KMAP specification
.. ============================================================================

=========================
Ilheus-KMAP Specification
=========================

1  Design overview
==================

Ilheus-KMAP builds the kernel map of a 3x3x3 sparse convolution for the lidar
perception accelerator. Each input voxel is expanded into up to 27 shifted keys.
Each key is hashed to one of eight banks, looked up there and, when it is not yet
in the table, inserted and given the next dense output slot. Every key leaves the
block as a kernel-map pair (input index, output slot, offset), and every new key
also leaves on the coordinate stream with its slot. The sparse-convolution engine
next to the block consumes both streams.

The block is implemented in ASAP7 at 800 MHz with OpenROAD-flow-scripts as two
levels. The top ``kmap`` holds the offset expansion, hashing, the bank crossbar,
the slot allocator, the output streams and the register ring. The partition
``kmap_bank`` holds one hash bank with four SRAMs. It is hardened once and placed
eight times, as ``u_bank0`` to ``u_bank7``.

What is visible at the ports and registers, with the outcome of every case where
requests meet, is given in the Ilheus-KMAP Interface. This document gives the
structure, sizes, floorplan, clocking and budgets behind it.

The targets of the block are listed below.

====================================  ==============================================================
Item                                  Target
====================================  ==============================================================
Core clock ``clk``                    800 MHz (1.25 ns) at SS, 0.63 V, 100 C, with 5% OCV
Clock uncertainty                     30 ps setup, 8 ps hold at SS and FF
Ring clock ``ring_clk``               50 MHz, asynchronous to ``clk``
Modes                                 ``func``, and ``shift`` with both clocks at 100 MHz
Peak rate                             one voxel per 4 cycles (200 M voxels/s)
Sustained rate                        one voxel per 5 cycles or better on the workload (160 M voxels/s)
First-probe latency                   at most 16 cycles, input port to output port
Instances                             about 22,000 per partition, about 16,000 of the top's own
SLVT share                            at most 32% of the instances at each level
Partition starting utilization        53%
Plain channels between partitions     at most 12 um
Static IR drop                        2% per rail, 0.5% in the partition and 1.5% at the top
Pre-route RC                          per-layer R and C within 5% of extraction on the routed design
Stage setup margins                   cover the 95th percentile of slack lost to sign-off, 1,000 worst endpoints
====================================  ==============================================================

2  Names and parameters
=======================

The names below are fixed because the sign-off limits and the flow use them.

=========================================  ====================================================
Item                                       Name
=========================================  ====================================================
Top level, module and sign-off set         ``kmap``
Partition, module and sign-off set         ``kmap_bank``, instances ``u_bank0`` to ``u_bank7``
Core clock port and SDC clock              ``clk``, 1.25 ns
Ring clock port and SDC clock              ``ring_clk``, 20 ns, asynchronous to ``clk``
Resets, active low                         ``rst_n`` (core domain), ``ring_rst_n`` (ring domain)
Modes                                      ``func``, ``shift`` (``scan_en`` = 1, both clocks at 10 ns)
Top port prefixes                          ``vox_``, ``pair_``, ``coord_``, ``ring_in_``, ``ring_out_``, ``scan_``
Partition port prefixes                    ``req_``, ``res_``, ``slot_``, ``cfg_``, ``sts_``, ``scan_``
SRAM macro                                 ``fakeram_256x64``, four per bank, 32 in all
Bench figures                              ``sustained_cycles_per_voxel``, ``peak_cycles_per_voxel``,
                                           ``first_probe_latency_cycles``
=========================================  ====================================================

The sizing parameters and constants are shown below. None is overridden at
instantiation.

====================  =========  ==============================================================
Name                  Value      Meaning
====================  =========  ==============================================================
``INFLIGHT_ENTRIES``  12         in-flight entries per bank (12 to 24 accepted, section 5.7)
``REQUEST_DEPTH``     8          bank request FIFO entries, and request credits per bank
``RESULT_CREDITS``    8          entries of each lane result FIFO, and result credits per bank
``COORD_CREDITS``     4          coordinate credits per bank (the FIFO has 4 more, section 5.3)
``RETRY_DEPTH``       8          retry queue entries per bank
``SCAN_CHAINS``       44         top scan chains (section 10)
====================  =========  ==============================================================

3  Units and pipeline
=====================

3.1  Top units
--------------

The top's own units are listed below with their place in the floorplan
(section 6).

====================  ==================================================  =====================
Unit                  Function                                            Place
====================  ==================================================  =====================
``kmap_voxel_in``     input register and a queue of 12 voxels behind it,  east spine, then one
                      paced to one voxel per 4 cycles, holding            transfer stage
                      ``vox_ready`` low in reset, drain, apply and sweep
``kmap_expand``       eight lane engines with mask and clipping           spine centre
``kmap_hash``         one seeded non-linear mixer per lane                spine centre
``kmap_voxel_table``  8 voxels (coordinate and input index) by tag,       spine centre
                      read back at the crossbar output to rebuild keys
``kmap_xbar``         per-lane key FIFOs of 18 entries (tag, offset,      spine centre
                      bank, home index) with a four-entry window, 8x8
                      crossbar with two matching rounds, request credits
``kmap_slot_alloc``   slot counter loop, in-order slot returns to banks   spine centre
``kmap_pair_out``     lane result FIFOs of 8 entries fed by their own     spine and north strip
                      bank, slots of new keys filled in order, result
                      credits, two-entry output stages
``kmap_coord_out``    one coordinate FIFO of 8 entries per bank with      spine centre and
                      credits, round-robin collector, two-entry output    north strip
                      stage
``kmap_ctrl``         drain detection, apply, sweep sequencing, reset     spine centre
                      release
``kmap_ring``         ring node (``ring_clk``)                            west strip
``kmap_regs``         ring registers (``ring_clk``)                       west strip
``kmap_cdc``          configuration transfer between the domains          west strip
``kmap_counters``     event counters behind a clock gate, and their       spine, west strip
                      snapshot transfer
``kmap_sync``         two-flop synchronizer                               where used
``kmap_reset_sync``   reset synchronizer with port gating flop            west strip
``kmap_clock_gate``   ICG with test enable                                where used
``kmap_sram``         ``fakeram_256x64`` wrapper                          in the banks
====================  ==================================================  =====================

Lane engine l takes the offsets o with (o + r) mod 8 = l in increasing order, one
per cycle. The rotation r starts at 0 after reset and advances by 3 (27 mod 8) for
every accepted voxel, so the lanes that carry four offsets change from voxel to
voxel. A voxel occupies the lane engines for exactly 4 cycles, because a masked or
clipped offset still uses its slot.

Every entry of the top's register storage is loaded through its own
``kmap_clock_gate``, whose enable is the entry's load condition, because the
library has no flip-flop with an enable. This covers the lane key FIFOs, the voxel
table, the lane result FIFOs, the coordinate FIFOs, the collector's hold register,
the output stages and the snapshot hold register. The test enable of every gate is
``scan_en``, so the chains shift through the gated flops.

The event counters run on a gated clock. The gate's enable is any counter event or
a local flop that holds the core reset. The gated clock thus runs through reset for
the synchronous clear, and the reset tree stays out of the enable.

A core reset leaves the counter snapshot handshake alone. The core's acknowledge
and its synchronizer of the ring's request have no core reset, and the hold register
is loaded only while the request is high, the acknowledge is low and the core is out
of reset. The acknowledge then stays high until the request falls, so the hold word
never changes while the ring side may copy it. After a core reset in the middle of
a snapshot, the ring side therefore copies one of two coherent sets: the set
captured before the reset, or, if the reset came first, a set captured in the first
cycle after the reset ends. ``snapshot_busy`` stays high until the copy is made.
Both resets are asserted together at power-up, because the acknowledge leaves its
unknown start only once the ring reset has cleared the request.

3.2  Partition units
--------------------

The units of ``kmap_bank`` are listed below.

====================  ==========================================================================
Unit                  Function
====================  ==========================================================================
``kmap_bank_input``   request FIFO of 8 entries, freed entries returned as credits, dispatching
                      either of the first two entries, whichever finds its home SRAM free
``kmap_inflight``     ``INFLIGHT_ENTRIES`` entries holding key, input index, offset, start and
                      current index, and state (probing, awaiting coordinate credit, awaiting
                      slot, awaiting write, waiting on entry j, result ready)
``kmap_probe``        one scheduler per SRAM (write first, then retry, then new request), read,
                      compare with bypass, decision
``kmap_retry``        8-entry queue of probes that continue at index + 1
``kmap_bank_result``  insert check with the refusals, credits, live count, result register and
                      refusal pulses
``kmap_bank_slot``    slot returns in order, and the table write of each accepted insert
``kmap_sweep``        writes an invalid word to all 256 rows of the four SRAMs in parallel
``kmap_sram`` x4      SRAM k holds the indices i with i mod 4 = k, at row i / 4
====================  ==========================================================================

3.3  Bank operation
-------------------

A table word is {12'b0, valid, epoch[3:0], key[29:0], slot[16:0]}. A word is live
when valid is set and its epoch equals the applied epoch. Probing is linear from
the home index (i, i + 1, i + 2 and so on, modulo 1,024), so consecutive probes of
one key move to the next SRAM.

A probe that reads a live word with its key is a hit and finishes with the word's
slot. A probe that reads a word that is not live, at an index that no in-flight
insert has claimed, decides an insert there. Any other probe continues at
index + 1 through the retry queue. An insert is decided only while the bank holds
a free coordinate credit, and the decision takes it. A probe that finds a free
position without a credit waits in its entry and reads that index again when a
credit returns. The refusal checks (section 9.3) are made with the insert decision,
so a refused insert claims nothing. An accepted insert claims its index, waits for
a result credit, leaves on the result port as a first insert, receives its slot in
order, and is then written. A claimed index is never released, because a later
probe may already have passed it.

Every output of the result port is driven from a flop, and the inputs from the top
other than the requests are registered on entry (the Ilheus-KMAP Interface,
section 9.3). A fresh result leaves directly only when it comes from the first
active SRAM and no result is held. Results of the other SRAMs are held, and held
results leave oldest first.

The hazard rules of the bank are these:

- The same-key check and the entry allocation are made together at dispatch, so
  two requests for one key can never both pass.
- A second request for a key whose probe or insert is in flight takes its own
  entry in the waiting state, holding its input index, offset and the owner's entry
  number. The owner's hit or slot return wakes it with the owner's slot, and a
  refusal of the owner refuses it too, without a refusal pulse of its own.
- A probe of an index that an earlier insert has claimed but not yet written sees
  the claim and continues.
- An entry never retires in a cycle in which a check matches it.
- A request is dispatched only while the retry queue has room for every probe in
  flight that may still continue, so a continuing probe never finds it full.
- Up to four probes can finish in one cycle. Finished entries hold their result,
  and the oldest one leaves on the result port in each cycle that a credit allows.

3.4  Latency
------------

The latency of an uncontended first-probe insert is shown below for the worst
case, the last offset of a voxel (issued 3 cycles after the first) in a bank of a
far column. Cycle n is the cycle in which the item sits in the register named.
Empty FIFOs are bypassed. The latency is defined in the Ilheus-KMAP Interface,
section 5.4, where the limit of 16 cycles is given. The table below is the planned
derivation of 13 cycles.

=======  ========================================================================
Cycle    Stage
=======  ========================================================================
1        voxel input register (east spine)
2        transfer to the spine centre
3 to 6   offset add, mask, clip and hash into the lane FIFO, one offset per cycle
7        arbitration and crossbar, request register
8        bank input register and in-flight check, SRAM address
9        SRAM read, compare with bypass, decision register driving the result port
10       first-insert flags registered at the allocator
11       slot allocation
12       slot and result into the lane result FIFO under the column
13       lane output stage under the pins, ``pair_valid`` high
=======  ========================================================================

The RTL takes 16 cycles in the worst case, in a bank of a far column, as measured
by the testbench run ``+test=latency`` at commit 1f00435, which meets the limit with
no cycle to spare. It took 15 before the results were kept in their column,
because a far column's first insert now waits in its lane FIFO for the slot's
extra return stage. The other two cycles that the RTL adds to the planned table
have not been traced to their stages.

4  Single-cycle loops
=====================

Three loops must close in one cycle, because a pipeline stage inside any of them
would halve its rate or let two decisions miss each other. The register-to-register
budget is 1,250 ps less 30 ps of setup uncertainty, about 15 ps of setup and 70 ps
of clock-to-output for a lightly loaded ASAP7 flip-flop at SS, with 5% late derate
on the rest, which leaves about 1.08 ns of logic and wire.

4.1  Compare loop
-----------------

The bank's compare loop starts at the SRAM read data, compares valid, epoch and the
30 key bits, and merges two bypasses: the decision made one cycle earlier on the
same SRAM row, and any in-flight insert that has claimed this index. The decision
(hit, insert here, continue) is registered and fed back to the next compare. The
SRAM has only a typical view, so its arcs carry 10% derate. The budget is shown
below.

=================================================  ==========
Item                                               ps
=================================================  ==========
Cycle                                              1,250
Setup uncertainty                                  30
Decision register setup                            15
SRAM clock to output, 218 ps with 10% derate       240
Left for route and logic, derated                  965
Same before the 5% derate                          919
Route from the SRAM pins into the channel          90
Compare and bypass merge                           750
Margin                                             79
=================================================  ==========

4.2  Dispatch loop
------------------

The dispatch loop compares the dispatched key with the keys of all in-flight
entries and allocates an entry in the same cycle, with a bypass from the previous
cycle's allocation. A claim decided in cycle d is seen by the compare bypass in
cycle d + 1 and by the in-flight match from cycle d + 2. Of the 1.08 ns, the key
compares, one per in-flight entry, take about 0.5 ns and the free-entry selection
with its bypass 0.4 ns, which leaves 0.18 ns for wires across the in-flight table.

4.3  Slot counter loop
----------------------

The slot counter adds the popcount of eight first-insert flags to its 17-bit value
in one cycle. The flags arrive registered at the allocator, and the flags of the
far columns take their own stage before that register, so only the popcount, the
add and the per-bank prefix sums lie in the loop. The popcount takes about
0.25 ns, the 17-bit add about 0.45 ns, and the prefix sums run beside the add,
which leaves about 0.38 ns of margin.

5  Throughput and sizes
=======================

5.1  Rates
----------

The rates that set the sizes are shown below. A lane and a bank each carry one
eighth of the keys on average.

=============================  ====================  ==============  ====================
Rate                           Voxels per cycle      Keys per cycle  Per lane and bank
=============================  ====================  ==============  ====================
Peak, one voxel per 4 cycles   0.25                  6.75            0.84
Sustained, one per 5 cycles    0.20                  5.4             0.675
=============================  ====================  ==============  ====================

The peak rate is the input port's acceptance rate over a 16-voxel burst into an
idle block. The lane engines add at most one key per lane per cycle and take a
voxel every 4 cycles while the tags and key FIFOs have room. A voxel that they
cannot take at once moves into the queue of ``kmap_voxel_in``. In a burst into an
idle block the lane engines take the first 5 voxels whatever the banks do, because
4 voxels put at most 16 keys into a key FIFO of 18 and use 5 of the 8 tags. At
most 10 of the 16 voxels therefore wait, and the queue holds 12, so ``vox_ready``
follows only the pacing and every 16-voxel burst takes exactly 4 cycles per voxel,
however the hash spreads its keys over the banks. A long burst with random banks runs slower than that. The long-burst rate is the
cycle model's rate for the workload's measured window fed a second time, so every
key hits at 60% load. It is planned at 4.5 cycles per voxel or better and is
reported by ``python3 model/kmap_cycle.py``, as is the sustained rate, which was
required at 4.5 cycles per voxel or better before the RTL was written.

The limit holds for every 4 x 4 patch. Each burst is a patch of plane z0 at
origin (x0, y0), sent in the order that the Ilheus-KMAP Interface, section 5.1,
gives, with the reset configuration and both readys high. The testbench run
``+test=peak`` sends the sixteen bursts listed below and 16 bursts at random
origins drawn from the run's seed, whose patches lie inside the coordinate space.
Every burst follows its own core reset, so it meets a swept table and the reset
state of the lane rotation and of every round-robin pointer. The run prints each
burst's rate, fails on any burst above 4.0 and gives the worst as
``peak_cycles_per_voxel``. It then sends a 4 x 8 patch at P12's origin with both
output streams held, whose first 17 voxels must keep the pace. ``python3
model/kmap_cycle.py`` runs the sixteen listed bursts and gives for each the
deepest voxel queue, input register included. No offset of these sixteen is
clipped, and P2 to P5 and P12 to P15 load some banks far above the mean.

P14 and P15 are the bursts that fill the voxel queue deepest: of 120,000 random
origins that ``python3 model/kmap_cycle.py --queue-search 30000 --queue-seed N``
sends at seeds 1 to 4, 5 took the queue to 6 voxels, input register included,
and none deeper. They are the only listed bursts that need more than 4 queue
entries behind the register, so they show the queue's depth at the ports. The
held patch does not: with both output streams held, the banks' buffers and the
lane engines take its voxels, and the queue stays short.

=======  ====================  ===========================================
Burst    Origin (x0, y0, z0)   Choice
=======  ====================  ===========================================
P0       (1000, 1000, 3)       the cycle model's first patch
P1       (1000, 2000, 30)      a second plane
P2       (3598, 2578, 14)      earlier random origin, seed 3
P3       (3610, 1600, 23)      earlier random origin, seed 4
P4       (3040, 904, 43)       earlier random origin, seed 5
P5       (1366, 162, 24)       earlier random origin, seed 10
P6       (2144, 1952, 3)       ground of the workload tile, first corner
P7       (2172, 1980, 3)       ground of the workload tile, far corner
P8       (2048, 2048, 3)       ground under the sensor
P9       (100, 3900, 50)       near the x = 0 edge
P10      (3900, 100, 8)        near the y = 0 edge
P11      (2500, 2500, 60)      near the top of the z range
P12      (3923, 4009, 27)      95 of 432 requests to bank 0, 84 to bank 7
P13      (1345, 873, 1)        uneven bank load, near the z = 0 edge
P14      (3885, 1936, 31)      116 of 432 requests to bank 6, voxel queue 6
P15      (862, 3842, 22)       105 of 432 requests to bank 1, voxel queue 6
=======  ====================  ===========================================

The rates obtained are shown below. The model figures come from
``python3 model/kmap_cycle.py`` on the current models, and the testbench figures
from the runs ``+test=peak`` and ``+test=workload`` of ``signoff run
signoff/kmap.toml --only bench`` on the RTL frozen in section 13.5, with
``INFLIGHT_ENTRIES`` at 12, the voxel queue of 12 entries, lane key FIFOs of 18
entries, the voxel table of 8 entries and coordinate FIFOs of 8 entries.

=======================================  ===================  ==========================
Figure                                   Cycles per voxel     Source
=======================================  ===================  ==========================
Sustained, ``INFLIGHT_ENTRIES`` 12       4.39                 cycle model
Sustained, ``INFLIGHT_ENTRIES`` 16       4.45                 cycle model
Long burst, ``INFLIGHT_ENTRIES`` 16      4.29                 cycle model
Peak, worst of P0 to P15                 4.000                cycle model
Sustained, RTL                           4.398                ``+test=workload``
Peak, RTL, worst of the 32 bursts        4.000                ``+test=peak``
=======================================  ===================  ==========================

Every burst runs at 4.000 cycles per voxel, with a gap of exactly 4 cycles between
voxels, in the RTL and in the cycle model. The key FIFO and coordinate FIFO depths
were set on bursts P0 to P11 without the queue, and the rate of each of these
bursts without the queue is shown below for the earlier depths and for the current
ones. At the current depths without the queue, P12 and P13 ran at 6.000 and 5.733
cycles per voxel in the RTL, so only the queue covers every patch.

=======  ========================  ========================  =========================
Burst    Key FIFO 12, coordinate   Key FIFO 18, coordinate   Key FIFO 18, coordinate
         FIFO 6, RTL (model)       FIFO 7, RTL               FIFO 8, RTL and model
=======  ========================  ========================  =========================
P0       4.000 (4.000)             4.000                     4.000
P1       4.000 (4.000)             4.000                     4.000
P2       4.133 (4.200)             4.000                     4.000
P3       4.133 (4.200)             4.000                     4.000
P4       4.267 (4.600)             4.000                     4.000
P5       4.400 (4.400)             4.000                     4.000
P6       4.000 (4.000)             4.000                     4.000
P7       4.000 (4.000)             4.000                     4.000
P8       4.067 (4.200)             4.000                     4.000
P9       4.733 (4.800)             4.067                     4.000
P10      4.000 (4.000)             4.133                     4.000
P11      4.400 (4.267)             4.000                     4.000
=======  ========================  ========================  =========================

With the earlier depths, only the last one to four voxels of a slow burst waited.
In the cycle model the cause is banks that run out of coordinate credits while the
burst's 108 new keys drain at one per cycle, so that a lane key FIFO behind such a
bank fills and stops the lane engines. Deeper key FIFOs hold the keys of such a
bank for longer, and the extra coordinate entries return its credits sooner
(section 5.3). The cycle model follows the RTL's input pacing, the room check over
all eight key FIFOs, the coordinate path with its hold register and early credits,
the credit and request delays and the re-read of an insert that waits for a credit.
It does not follow the crossbar's window and grant order, the order in which a
bank's held results leave or the probe scheduler's priorities cycle by cycle. For
that reason it ran slower than the RTL on five bursts at the earlier depths, and
faster on P11. With the queue both give 4.000 on every burst, the loops of
section 5.3, a first-probe latency of 16 cycles and sustained rates within 0.06
cycles per voxel of each other.

5.2  Crossbar
-------------

At 0.675 requests per lane and cycle, a plain FIFO per lane saturates an 8x8
crossbar at 0.618 under head-of-line blocking, and independent per-bank arbiters
over two-entry windows reach only about 0.65. Both are below the sustained need. A
bank that can only start its FIFO head, on that request's home SRAM, saturates on
its own at about 0.85. The crossbar therefore takes a window of the first four
entries of each lane's key FIFO and runs two matching rounds per cycle: each bank
grants one requesting lane, each lane accepts one grant, and the unmatched lanes
and banks try again. The bank dispatches either of its FIFO's first two entries.
With these, the design review's throughput model gave about 4.3 cycles per voxel
at 50% load with 3 of 27 keys new.

The matching is split across registers so that it fits in one cycle. The
eligibility of each window entry is registered, round two is arbitrated beside
round one (the lanes drop grants of banks taken in round one), and the request
credits are updated one cycle after the match. The key FIFO holds 18 entries.
With 12 entries, banks short of coordinate credits stalled six of the twelve peak
bursts of section 5.1, and with 17 entries P9 still ran at 4.133 cycles per voxel. Eighteen entries, with the coordinate FIFOs of section 5.3, give 4.000 on
every burst.

The key FIFOs carry a 3-bit voxel tag in place of the key and input index, and
the voxel table holds 8 voxels. A lane takes 3 or 4 keys of a voxel, so 18 entries
hold about five voxels, and 8 tags cover them with the voxel under expansion. A
burst that loads a few banks heavily can still wait for a tag, and its voxels then
wait in the input queue, so the port keeps its pace (section 5.1). With
16 tags the table's eight read ports cost more cells than its storage, and the
peak and sustained runs gave the same rates within 0.04 cycles per voxel.

5.3  Credits and FIFO depths
----------------------------

Every FIFO between the levels is sized from its credit round trip, which includes
one extra transfer stage each way for the far columns (banks 0, 1, 6 and 7). The
loops are shown below.

=======================  ==========================================================  ======  =========
Credit                   Loop                                                        Cycles  Depth
=======================  ==========================================================  ======  =========
Request, per bank        grant and request register, bank input, dispatch frees the  5       8
                         entry, ``req_credit`` register, column stage, counter
Result, per bank         result port, flag register, allocation, lane FIFO, pop to   7       8
                         output stage, ``res_credit`` register, column stage
Coordinate, per bank     result port, flag register, allocation, coordinate FIFO,    7       4 + 4
                         collector pop, ``slot_credit`` register, column stage
=======================  ==========================================================  ======  =========

Five request credits cover the loop at one request per cycle. The other three let
the request FIFO hold requests whose home SRAM is busy, which dispatch from the
first two entries needs. Eight result credits cover the 7-cycle loop at one result
per cycle, so a lane's result FIFO never limits its bank. The coordinate stream
carries one coordinate per cycle for all banks together, so the whole block needs
about 7 credits in flight. Four per bank give 32, and one bank alone can still use
4 in every 7 cycles. A bank decides an insert only while it holds a coordinate
credit, so a tile start of all-new keys back-pressures the banks instead of
overflowing a coordinate FIFO.

Each coordinate FIFO holds 8 entries for the bank's 4 credits. A credit is returned
when its coordinate enters the FIFO, before the entry leaves, as long as the 4 extra
entries can still take every coordinate that the bank may send with the credits it
holds. A coordinate stream that is held therefore stops a bank's inserts only when
11 of its coordinates are waiting: 8 in its FIFO and 3 in the hold register and
the output stage. The extra entries carry the 16-voxel peak
bursts. A burst into an idle block brings 108 new keys in about 64 cycles, and the
stream drains one per cycle, so about 44 coordinates are still stored when the last
voxel is taken. Spread evenly that is under 6 per bank, but the hash gives some banks
more than their share. In bursts P0 to P11 without the voxel queue (lane key
FIFOs of 18 entries), 3 extra entries gave 4.067 cycles per voxel in burst P9 and
4.133 in P10, and 4 gave 4.000 in every one of them.

Two loops that the depths rest on are checked at the ports, the coordinate credit
loop both behind a held stream and with the stream ready. Their lengths are shown
below, measured on the frozen RTL by the testbench runs named. The cycle model
gives the same for the held stream and for the continue loop.

==================  ===========================================================  ======  ======  =====================
Loop                From and to, at the ports                                    Near    Far     Run
==================  ===========================================================  ======  ======  =====================
Coordinate credit   first coordinate transfer after ``coord_ready`` rises, to    9       11      ``+test=tilestart``
                    the first pair of an insert that waited for a coordinate
                    credit of that bank
Coordinate rate     fewest cycles from a coordinate to the fourth after it,      5       6       ``+test=tilestart``
                    from one bank alone with more new keys than credits and
                    ``coord_ready`` high
Continue            cycles that n continuing probes add to the latency of a      2n      2n      ``+test=hazards``
                    hit, against a hit at the home index on the same SRAM
==================  ===========================================================  ======  ======  =====================

The coordinate loop is measured with twelve new keys of one bank behind a held
coordinate stream. Eleven are inserted (eight in the FIFO, three in the hold
register and the output stage) and one waits. After the first transfer the collector pops
the bank's FIFO and returns the credit in the next cycle (1 cycle). The credit
pulse, the bank's input register and its credit counter follow (3), the waiting
probe reads its index again and decides the insert (1), the result and flag
registers follow (2), and the slot return fills the pair in the lane FIFO and loads
the output stage (2). A far column adds its flag stage and its slot-return stage.

With the stream ready, a credit is returned as its coordinate enters the FIFO, so
the coordinate FIFO and the collector pop drop out of the 7-cycle loop in the first
table of this section. A near bank can use each credit again 5 cycles after the
insert decision that spent it, and a far bank 6 cycles after, because its flags
take one more stage. One bank alone thus sends at most 4 coordinates in any 5
cycles (6 for a far bank), which is better than the 4 in every 7 cycles that the
depths assume. The run gives each bank in turn 24 voxels whose four keys (offsets
13, 14, 16 and 17) are all new and all its own, which is one key per cycle at the
peak input rate.

A probe that continues reads the next SRAM two cycles after its own read, because
the decision register feeds the next SRAM's scheduler, which takes it ahead of a
new request. It enters the retry queue only when that SRAM has a write or an older
retry, which costs at least one more cycle, so the retry queue fills only under
contention.

The output stages hold two entries per lane and for the coordinate stream. Their
load enables come straight from the ready pins, and a registered copy of each ready
pops the FIFOs behind, which therefore see ready one cycle late. The second entry
takes the item popped in the cycle in which ready fell, so the stream runs at one
item per cycle without losing or repeating one.

5.4  In-flight entries, retry queue and SRAMs
---------------------------------------------

An entry is held from dispatch until its result leaves and, for an insert, until
its word is written. A hit holds it about 5 cycles and an insert about 14 (2.5
probes, the credit wait, the slot round trip and the write). At the sustained rate
with 3 of 27 keys new, a bank therefore holds about 0.675 x (0.89 x 5 + 0.11 x 14),
which is about 4 entries on average. The plan took 16 entries, to leave room for
waiters on keys in flight and for inserts held back by coordinate credits at a
tile start. Synthesis set 12 (section 5.7). The cycle model
(``python3 model/kmap_cycle.py``) gives 4.36 cycles per voxel on the workload
window at 12 entries, 4.32 at 16 and 4.36 at 24.

Continuing probes come at about 0.675 x (0.89 x 0.5 + 0.11 x 1.5), which is about
0.4 per bank and cycle, and each waits about one cycle, so 8 retry entries are
ample. The cycle model reports the peak occupancy.

At 50% load a hit takes about 1.5 probes and an insert about 2.5 probes and one
write. A bank thus uses about 0.675 x (0.89 x 1.5 + 0.11 x 3.5), about 1.2 accesses
per cycle, which is 29% of the four SRAMs' four. The cycle model reports the mean
and largest accesses per SRAM on the workload.

5.5  Workload and coordinate stream
-----------------------------------

The coordinate stream carries one new output per cycle, so at one voxel per 5
cycles the workload must give fewer than 5 new outputs per voxel. The workload's
window has at most 4.5 new outputs per voxel, which leaves 10% of the stream for
bursts.

The workload is one tile of a synthetic lidar frame, defined by the scan model
below. The tile is chosen to represent the engine's tiles and is never tuned to
pass the target.

=======================  ===================================================================
Parameter                Value
=======================  ===================================================================
Beams                    64, elevation +2.0 to -8.33 degrees in 32 even steps, then -8.83 to
                         -24.33 degrees in 32 even steps
Azimuth step             0.17 degrees over a full turn, 100 m range
Range noise              normal with 2 cm sigma, one draw per return, beam by beam in the
                         order above, from NumPy ``default_rng`` with seed 1
Sensor height            1.73 m above a flat ground
Scene                    a street with two facades, two cars and a pole, each a box given
                         below with x and y in m from the sensor and its height from the
                         ground
Facades                  x -40 to 60, y 7.0 to 7.5 and y -9.5 to -9.0, 8 m high
Cars                     x 8.0 to 12.5, y -3.0 to -1.2, 1.5 m high, and x 15.0 to 19.5,
                         y 2.0 to 3.8, 1.6 m high
Pole                     x 5.0 to 5.3, y 5.5 to 5.8, 4.0 m high
Voxel size               0.1 m cubic, sensor at voxel (2048, 2048), ground at z = 3
Tile extent              32 x 32 voxels in x and y, all 64 z levels
Tile grid                counted from the sensor voxel, tile (floor((x - 2048) / 32),
                         floor((y - 2048) / 32))
Tile choice              most new outputs per voxel among the tiles that reach 60% load
Order                    ascending packed coordinate {z, y, x}, input index 0, 1, 2 and on
Measured window          from the voxel after the one that brings the table to 40% load to
                         the one that brings it to 60%
=======================  ===================================================================

The generator ``python3 model/workload.py --out tests/cases`` writes the workload
and reports 3.17 new outputs per voxel in the measured window at a mean load of
50.2%, and 4.49 over the whole tile. Over a whole frame the ratio is 5.75, because
beyond a few metres the rings of a scanning lidar lie more than a voxel apart and
each ring becomes a line of voxels with up to 9 new outputs each. A whole frame
therefore cannot run at one voxel per 5 cycles through a coordinate stream of one
per cycle, which the requirements fix. The sustained target applies to this
workload, and other tiles can run slower.

5.6  Hash
---------

The hash is a seeded non-linear mixer, defined exactly in the Ilheus-KMAP
Interface, section 4.3. A linear (XOR-matrix) hash maps the 27 neighbours of every
voxel to the same bank pattern, which gives persistent bank conflicts, and it
clusters neighbouring keys in linear probing. ``python3 model/kmap_cycle.py``
reports bank balance, mean probes and the sustained rate for the chosen hash and,
for comparison, for a linear hash of the same shape.

5.7  Instance counts
--------------------

The planned sizes are shown below. The partition's cell area assumes about
0.12 um2 per instance.

==============  ===============  ===================  ======================
Level           Instances        Cell area            SRAM area
==============  ===============  ===================  ======================
``kmap_bank``   about 22,000     about 2,600 um2      4 x 702.24 um2
``kmap`` own    about 16,000     about 1,900 um2      none
==============  ===============  ===================  ======================

``INFLIGHT_ENTRIES`` sets the partition's size within 12 to 24. The partition was
synthesized by the project flow (``make -f flow/bank.mk bank-synth``) at 12 and 16
entries on the RTL of commit d37515a, as recorded in the run record "Partition
synthesis: setting INFLIGHT_ENTRIES". The counts are shown below, before the
flops are swapped to scan cells and without the SRAMs.

==================  ==========  ================  ==========
INFLIGHT_ENTRIES    Cells       Cell area (um2)   Flops
==================  ==========  ================  ==========
12                  23,900      3,011             3,050
16                  28,490      3,553             3,538
==================  ==========  ================  ==========

An entry costs about 1,150 cells, not the 200 of the plan. Twelve entries give the
count nearest 22,000, about 9% above it, so ``INFLIGHT_ENTRIES`` is 12. The
cost in rate is small (section 5.4).

The top's own logic is an open item. The top-level synthesis of the project flow
(``make top-synth``) on the RTL of commit ee06462 counted about 96,200 cells
besides the eight partitions, about 16,900 of them flops. Commit 8e00278 keeps the
results in their columns and carries voxel tags in the lane key FIFOs. The counts
of the same synthesis since then are shown below, besides the partitions.

=====================================================  ==========  ==========
RTL                                                    Cells       Flops
=====================================================  ==========  ==========
commit 8e00278                                         89,073      12,435
voxel table of 8 entries, registers without enables    79,822      11,959
the same, and coordinate FIFOs of 6 entries            76,284      11,207
a clock gate per storage entry (301 gates, run t6)     60,239      11,183
key FIFOs of 18, coordinate FIFOs of 8 (365, run t7)   66,559      12,991
=====================================================  ==========  ==========

The library has no flip-flop with an enable, so a bit of a register FIFO held by
a multiplexer costs about five cells: the flip-flop, its output inverter, the hold
multiplexer and its share of the read multiplexer. Behind a clock gate per entry
(``kmap_clock_gate``) it costs the flip-flop and its share of the read multiplexer,
and the gate is shared by the entry's bits. The gates took 16,040 cells out at the
earlier depths. The depths that the peak bursts of section 5.1 need then added
1,808 flops and 6,320 cells, which leaves the top at 66,559 cells at synthesis,
under the specification's 72,000 (48,000 of its own logic at sign-off). The
voxel queue of section 5.2 takes the frozen RTL to 68,488 cells at synthesis.
Its sign-off in run t19 counts 63,402 cells of the top's own, buffers and ties
aside, and 92,205 placed instances with the tree, hold and repair buffers,
against the plan's 16,000 (run record "kmap run t19").

6  Floorplan
============

6.1  Top outline
----------------

The banks sit in two rows of four. Bank 2c is in the north row and bank 2c + 1 in
the south row of column c (c = 0 to 3, west to east), so pair lanes 2c and 2c + 1
sit over their own column. The north row is placed R0 with its pin edge facing
south, and the south row is placed MX with its pin edge facing north, so both rows
face the spine. The south row abuts the south edge. The regions are listed below.

========================  ================================================================
Region                    Contents
========================  ================================================================
North strip               port buffers and output stages for the 419 north pins
North row                 banks 0, 2, 4, 6
Spine                     all of the top's core-domain logic
South row                 banks 1, 3, 5, 7
Channels between columns  buffers and routing only, at most 12 um wide
West strip                ring node, CDC, reset synchronizers, clock entry, scan ports
East strip                buffers on the voxel and coordinate routes
========================  ================================================================

The outline follows from the partition's. Its height is two partition rows, the
spine (about 40 um) and the north strip (about 8 um), which with partitions of
105 x 113.1 um gives about 274 um. The width is twice the height, about 548 um, so
the outline is 2:1. The four columns and three channels take about 456 um of it,
and the west and east strips share the rest. Columns start on the M5 track grid,
so the partitions' pins land on the top's tracks in both orientations. The exact
figures are those of the top's floorplan settings in the flow.

6.2  Spine height
-----------------

Expansion, hash, crossbar, allocator and coordinate FIFOs sit at the spine centre,
so only the voxel input (49 signals) runs east to the centre and the coordinate
stream (49) runs back. The worst cut is at the edge of the centre block. It
carries four banks' requests (63 each), credits (3 each), first-insert flags,
new keys (31 each) and slot returns (18 each), about 460 signals, plus the 98
stream signals, about 560 in all. The horizontal layers M4 (0.048 um pitch) and M6
(0.064 um pitch) give about 36 tracks per micrometre, of which half are planned
for use, so the cut needs about 31 um, and the spine is about 40 um. Each column's
pair data goes straight north from its banks' ports to the lane FIFOs and output
stages. Stream signals cross the north row on M7, which the partitions leave free.

A top-level global route with no overflow in the spine confirms the height. On
the 548.64 x 274.32 um outline of section 6.1, the top's global route of run t16
(``make top-grt`` in ``make signoff`` of commit 3db0624, with the top's own RTL,
its clock tree and hold buffers) ends with 0 overflow and 16.19% of the routing
resource used, and the detailed router then leaves 0 violations (run record
"kmap runs t14, t15 and t16"). Run t14 gave the same figures on the same inputs.
On the earlier 480 x 240 um outline with a 32 um spine, the same check routed the
spine without overflow with a stand-in netlist and overflowed with the top's own
RTL (49,598 after ten rounds), which is why the outline grew.

6.3  Pins
---------

All stream ports are on the north edge, on M5, in the sparse-convolution engine's
order from west to east: pair lanes 0 to 7 (each lane in_index, out_slot, offset,
valid), ``pair_ready``, the coordinate stream, then the voxel input. Each field is
placed LSB first. Lanes 2c and 2c + 1 are centred over column c. Lanes 6 and 7,
``pair_ready``, the coordinate stream and the voxel input run together from the
west edge of column 3. Pins are 12 M5 tracks (0.576 um) apart, and a pin whose
track lies within 0.33 um of an M7 strap centre moves east to the next clear
track, so that no pin meets the M5 pad of a supply via stack. The last pin then
lies at x = 511.3 um, 9.0 um east of column 3, over the east strip.

Ring, clocks, resets and scan ports are on the west edge, on M4, 20 tracks
(0.96 um) apart. The scan ports sit south of the spine, ``rst_n``, ``clk``,
``ring_clk`` and ``ring_rst_n`` sit at the spine's height, and the ring ports sit
north of it.

6.4  Partition
--------------

The partition outline follows from 53% starting utilization. The width is fixed at
105 um by the top's columns, and the flow sets the height so that the synthesized
cells and the four SRAMs of 16.72 x 42.0 um (702.24 um2 each, 2,809 um2 in all)
fill 53% of the core. At ``INFLIGHT_ENTRIES`` 12 the floorplan stage of
``make -f flow/bank.mk`` reported 6,042 um2 of cells and SRAMs, after the swap to
scan flops, and set the outline to 105 x 113.1 um. The 105 um pin edge holds the
186 signal pins with room.

The SRAMs sit along the north edge, away from the pins, in two facing pairs. In
each pair one SRAM is placed MY and the other R0, so that their pin edges face a
12 um logic channel between them. A pair is 45.4 um wide, and the two pairs leave
14 um for the halo at the outline and between the pairs. The probe logic of each
pair sits in its channel, and the in-flight table, retry queue and request FIFO
fill the 105 x 58 um area between the SRAMs and the pin edge. Pins are on M5 along
the south edge, with ``clk`` in the middle. Signals use M1 to M6 in the partition
and M1 to M7 at the top, and M8 and M9 carry power only.

7  Clocking
===========

7.1  Core clock
---------------

``clk`` enters on the west edge at the spine's height and runs as a balanced,
buffered trunk to fifteen taps. The registers are grouped into zones, and each
zone has a tap buffer at its registers' centre:

- eight zones of the spine, half a column each;
- the west strip and the east strip;
- the north strip above each column (four zones);
- the counters' clock gate, whose gated registers get their own tree.

The trunk is a binary tree over the taps of the spine and the strips, split by
position, with a repeater every 60 um. It runs from the port along the spine to
its root at the middle of the spine. The north taps hang on that root, and their
wires run up the channel nearest to their tap. The tree builder builds a tree
under each tap only. Each tap is then padded with buffers ahead of it until the
zones' mean register arrivals at SS agree. The SRAM clock pins inside a bank
hang on the bank's register tree, not on a separate macro tree: each is driven
by a twin of the nearest leaf buffer, fed from the same net.

The tree builder alone (run kmap-t1) spread the register arrivals from 318 ps
to 801 ps at SS. The trunk of run kmap-t3 brought the zones' means to 662 to
682 ps, with a mean register arrival of 673 ps at SS and 411 ps at FF.

The partition's insertion delay is fixed at the mean register arrival of its
signed-off run s2: 170.6 ps at SS, 125.1 ps at TT and 99.8 ps at FF, with 11.3 ps
of skew among its port registers at SS (run record "kmap_bank rebuild s2 and
sign-off"). Later partition runs must stay within 15 ps of these values. The
top's tree is built so that the port registers of both levels see the same mean
arrival: each partition's clock pin is driven from a point of the top's tree that
leads the top registers' mean arrival by the partition's insertion. In run kmap-t3
the pins arrived 13 to 38 ps after that point at SS, because the twin of the
chosen driver carries the wire to the pin. A flat timing
script measures the skew between the levels on the routed design.

7.2  Ring clock and shift mode
------------------------------

``ring_clk`` enters on the west edge and drives a small tree in the west strip. The
ring node, the ring registers and the ring side of the crossings are all in the
strip. In ``shift`` both clocks run at 10 ns and ``scan_en`` is 1, and the clock
gates are transparent because ``scan_en`` drives their test enable.

7.3  Crossings
--------------

Every crossing between ``clk`` and ``ring_clk`` goes through ``kmap_cdc`` and
``kmap_counters``. Request and acknowledge levels (apply, configuration reload,
counter snapshot) pass through two-flop ``kmap_sync`` synchronizers. The data that
they qualify (the apply shadow, the applied copy, the held counter values) is held
still while the request level is up and is taken only after the synchronized
level is seen. For a snapshot, the core copies its counters into a held set at one
``clk`` edge before it raises its acknowledge. Each crossing path is bounded by a
maximum delay of 1.25 ns without clock latency, the specification's limit, and its
hold check is cut.

8  Resets
=========

Each domain has one reset synchronizer in the west strip, with asynchronous
assertion and synchronous release. Its output feeds one more plain flip-flop on the
domain clock, and the ports' valid and ready outputs are gated by that flop, so
they change only after a clock edge of their domain. The logic behind a port is
reset from that flop or later, never earlier than the port closes, and it leaves
reset no later than the port opens. The core reset reaches every bank through the
same number of pipeline stages. Functional flops have synchronous resets, because
no ASAP7 scan flop has an asynchronous reset. The synchronizer flops are the only
asynchronous flops, and they stay off the scan chains.

A core reset clears the core domain and the slot counter. The table contents are
unknown after it, so a sweep runs before ``vox_ready`` rises, and the core then
loads a configuration from the ring side. It takes the shadow of a pending apply
and acknowledges it, or otherwise the ring's applied copy, through a reload request
level that the ring side answers.

A ring reset returns the ring registers, the apply shadow and the applied copy to
their reset values. It clears the apply request level at the first ``ring_clk``
edge after the assertion, and resets the shadow and applied copy two ring cycles
later by a stretched internal reset. The core therefore sees the cancellation before the data can
change. The stretched reset is released no later than the ring port opens again.

The outcome of each reset at the ports, including the ring's quiet window and the
two resets in sequence, is given in the Ilheus-KMAP Interface, section 8.

9  Configuration, sweep and limits
==================================

9.1  Apply
----------

Configuration (epoch, mask, seed, load limit) is written to staging registers and
applied only at a drained point. The apply command copies the staging registers
into an apply shadow in the ring domain, records the frame-start bit and raises an
apply request level. The shadow stays frozen, with a readable busy bit, until the
core acknowledges. The core stops ``vox_ready``, waits until every request has
resolved and every FIFO and output stage is empty, however long the outputs are
held, and then takes the shadow if it still sees the request level. It raises its
acknowledge, the ring domain copies the shadow into the applied copy and clears the
request level, and the core drops its acknowledge when it sees the level low. If
the level falls before the core takes the shadow, the apply is abandoned and the
core keeps its configuration.

The applied copy is separate from the staging registers, so a later core reset can
reload exactly what was last applied, even when software has written new staging
values since.

9.2  Sweep and epochs
---------------------

The core keeps a 16-bit mask of the epochs applied since the last sweep. When an
apply brings an epoch whose bit is set (the current epoch included), the table is
swept first and the mask becomes just that epoch. Otherwise the bit is added. A
sweep writes an invalid word to all 256 rows of the four SRAMs of every bank in
parallel, so it takes 256 cycles. Every apply therefore starts an empty table for
its epoch. An apply with the frame-start bit also clears the slot counter and the
sticky status bits. The banks see a new epoch and load limit at the drained point,
and their live counts restart at 0 when the epoch changes.

The banks report a sweep one cycle after the pulse, and their idle flags one cycle
after that. The controller therefore reopens the input only after it has seen
every bank sweeping and then every bank idle, so that an idle state from before the
pulse cannot end the sweep early.

9.3  Load limit and slot exhaustion
-----------------------------------

Each bank counts its live entries. The count rises with each accepted insert
decision, and it is cleared by a core reset, a sweep and an epoch change. An insert
decision is refused when the count has reached the load limit. Decisions made in
one cycle by several SRAMs are counted in SRAM order, so the limit is never passed.
The load limit is at most 1,023, so a probe always finds a position that is neither
live nor claimed, and it ends.

When the slot counter exceeds 2^17 - 8 x ``INFLIGHT_ENTRIES`` (130,976 at 12), the
allocator raises a registered slots-exhausted flag that stays until the counter is
cleared, and every bank refuses insert decisions while it is set. A bank decides
an insert only while it holds a free coordinate credit, and the decision takes that
credit, so at most 32 accepted inserts wait for a slot at any time. Together with
up to 8 allocations per cycle during the few cycles that the flag takes to reach
the far banks, that stays inside the margin of 96 slots. No slot is given twice
and the counter never wraps.

A refused insert claims no position and gives no pair and no coordinate. The
request that decided it gives one refusal pulse, and its waiters are refused with
it without a pulse of their own (the Ilheus-KMAP Interface, section 9.4). A
load-limit refusal is reported as such even when slots are also exhausted.

10  Scan
========

The platform's dont-use list keeps scan flops and clock gates out of synthesis and
repair, and the project keeps that list. Every functional flop is swapped to an
``SDFH`` cell by a database script after synthesis, and ``kmap_clock_gate``
instantiates an ``ICG`` cell of a fixed drive with ``scan_en`` on its test enable.
Chains are stitched after placement in placement order.

Chains stay inside one clock domain and one level, and each holds at most 1,200
flops. Each bank has four chains, and the top has eleven core-domain chains and one
ring-domain chain. The top's 44 chains map to ``scan_in`` and ``scan_out`` as shown
below.

==================  ========================================  ==========
Bits                Chain                                     Clock
==================  ========================================  ==========
4b + k              bank b (0 to 7), bank chain k (0 to 3)    ``clk``
32 to 42            top core-domain chains                    ``clk``
43                  top ring-domain chain                     ``ring_clk``
==================  ========================================  ==========

The limit of 1,200 flops allows 4,800 flops per bank and 13,200 core-domain flops
at the top. The partition's 3,050 flops at synthesis (section 5.7) fit its four
chains. The top's own logic has 12,985 scan flops at synthesis, 12,530 of them on
``clk``, so each core-domain chain holds about 1,139. Seven chains, as first
planned, would have held only 8,400, and the stitching stopped on that in run
kmap-t1. Ten chains held 12,000, and the stitching stopped on the deeper FIFOs of
commit 52d50e7 in the first start of run t7. The reset
synchronizers and the SRAMs are not on any chain. In the RTL the
top's own chain outputs are tied to 0 and the banks' chain outputs pass through,
because the chains are stitched in the layout.

11  Power grid
==============

The static IR-drop limit of 2% per rail is shared between the levels, because their
drops add. The partition takes 0.5%, measured from its M6 supply pins, and the top
takes 1.5%, measured from the bump sites. Each SRAM is taken at 3 mW, 12 mW per
bank, and the logic at the power of the workload run. At the typical corner's
0.70 V the shares are 3.5 mV and 10.5 mV. The partition gets the smaller share
because its feed lies directly above its cells, while the top carries the current
of all eight banks and the spine from the bumps.

The partition's grid has M1 and M2 rails under the cell rows with M5 and M6 straps.
M5 straps cross each SRAM's M4 supply pins, and the supply pins of the partition
are its M6 straps. The top's grid has the same rails and straps in the spine and
strips, M7 straps over the partitions and the spine that land on the partitions'
M6 pins, and M8 and M9 meshes. The top is fed at bump sites on M9 spaced 60 um in
both directions from (10.7, 39.2) um, with VDD in the even columns and VSS in the
odd ones, so that the centre line of every partition lies about 30 um from a
column of each rail. Each bump is a 20 um square pad over the M9 straps of its
own rail, which are 1.5 um wide on a 2.5 um pitch, and every bump sits on a
crossing of its rail's M8 and M9 straps. The top's sign-off configuration feeds
each pad at the seven straps under it, at its centre and 6 um to either side
(``make bump-sources``). M7 straps leave the tracks over the north row that the
stream signals need (section 6.2).

12  Timing budgets
==================

12.1  Core
----------

All budgets count from the mean clock arrival at the port registers, with 30 ps
of setup uncertainty, 8 ps of hold uncertainty and 5% derate early and late on
cells and nets (10% on the SRAM). Register to register in the core, about 1.08 ns
is left for logic and wire (section 4). The SLVT share is held at 32% or less of
the instances at each level by the technology setup, which also sets the dont-use
lists, layer limits, pre-route RC per layer and the setup margins per stage.

12.2  Top ports
---------------

The budgets of the top's ports in ``func`` are derived below. An input has the
cycle less its external delay, the uncertainty and the capture register's setup,
divided by 1.05. An output has the cycle less its external delay and the
uncertainty, divided by 1.05, with clock-to-output included.

=======================================  ==========  ===========  ===================================
Path                                     External    Cycle        Internal budget
=======================================  ==========  ===========  ===================================
voxel inputs, ``pair_ready``,            625 ps      1,250 ps     about 550 ps, pin to register
``coord_ready``
pair and coordinate outputs,             440 ps      1,250 ps     about 740 ps, clock to pin
``vox_ready``
ring inputs                              9 ns        20 ns        about 10.4 ns, pin to register
ring outputs                             9 ns        20 ns        about 10.4 ns, clock to pin
=======================================  ==========  ===========  ===================================

The voxel input register sits in the east spine, about 110 um below its pins. The
output stages sit in the north strip under their pins, and each ready pin drives
its output stages' load enables directly, within the 550 ps input budget.

The stream and ring ports keep these external delays in ``shift``. The scan
ports get 40% of the core period on the clock of their chain (``clk``, or
``ring_clk`` for chain 43): 4.0 ns of the 10 ns shift clock in ``shift``, and
0.5 ns in ``func``, where the test controller holds them still and ``scan_en`` is
held at 0 by case analysis (``constraints/kmap.sdc``). In ``shift`` ``scan_en`` is
left free with the scan budget on ``clk``, so its paths to every scan and test
enable are timed, to the flops of chain 43 on ``ring_clk`` too, because the
crossings' exceptions from ``clk`` start at its registers. The resets are
asynchronous inputs, each bounded by 1.25 ns without clock latency to its
synchronizer, with the hold check cut.

12.3  Partition ports
---------------------

The partition's own port budgets split the cycle between the levels. Every port of
``kmap_bank`` faces a register in the spine. The top gets 56% of the cycle outside
the partition, which covers the spine register's clock to output, about 250 um of
repeated route to the farthest column and a large reserve. The partition keeps the
rest, as shown below.

=======================  ================  ==================  ================================
Mode                     External delay    Left inside          Internal budget after derate
=======================  ================  ==================  ================================
``func``, inputs         700 ps            520 ps               about 480 ps, pin to register
``func``, outputs        700 ps            520 ps               about 495 ps, clock to pin
``shift``, all ports     5.6 ns            4.4 ns               about 4.2 ns
=======================  ================  ==================  ================================

Every partition input goes to a register through at most one level of capture
logic, and every output leaves a register. The minimum delays are 0, so hold at the
ports rests on the matched insertion delay (section 7.1).

13  Verification
================

13.1  Models
------------

The reference model (``python3 model/kmap_model.py``) comes before the RTL. It
takes requests one at a time in voxel and offset order and fixes only the outcomes
that the interface fixes: the set of pairs, one slot per key, each new key once on
the coordinate stream, dense slots, and the number of inserts each bank takes
before its load limit. It also runs the scenarios of the limits, epochs and resets.

The cycle model (``python3 model/kmap_cycle.py``) follows the pipeline of
section 3.4 with every FIFO, credit and window of section 5. It checks its output
against the reference model, and it reports the sustained rate at 12, 16 and 24
in-flight entries, the rate of each peak burst of section 5.1, the long-burst rate,
the two loops of section 5.3, the uncontended latency, bank balance, probes, SRAM
accesses and the peak occupancy of in-flight entries and the retry queue.

13.2  Protocol models
---------------------

The bank's hazard rules and the top-to-bank message protocol are model-checked in
Murphi before the bank RTL is written, and ``make model`` runs the models. The
message model covers requests, credits, results, slot returns, the sweep and the
apply with its cancel path, and a message that a state does not expect is an error.
The bank model follows the pipeline cycle by cycle, with the in-flight table, the
request FIFO, the retry queue and only the stalls and bypasses of section 3.3.

Both run at the smallest size at which requests collide. The bank model has three
keys, two SRAMs holding four table positions, three in-flight entries, two request
and two retry entries, one credit of each kind and a load limit of 2, over four
requests. It checks one claim per position, one live word and one owner per key, no
insert of a key already in the table, no hole in a probe chain, the load limit, one
access per SRAM per cycle, every request answered once, and freedom from deadlock.
Five rules of section 3.3 are switches in the model (refusal with the insert
decision, retry room at dispatch, no retirement on a match, the allocation bypass
and the compare bypass), so that the counterexample that each one prevents can be
shown. The models leave out data widths, the hash (home indices are chosen freely)
and the ring side apart from the cancel path. Each counterexample becomes a case in
the testbench run that covers its rule.

13.3  Testbench
---------------

The top-level testbench is self-checking and independent of the hash. Every
expected pair appears exactly once, every pair's slot belongs to its key, slots are
dense and unique, and each new key is on the coordinate stream exactly once. In
every run ``vox_ready`` must stay low for the 3 cycles after each voxel transfer.
Its runs are listed below, and all eleven together must finish within 40 seconds.

=================  ======================================================================
Run                Content
=================  ======================================================================
``workload``       sustained lidar workload at 50% load, prints
                   ``sustained_cycles_per_voxel`` and gives the activity for power
``peak``           bursts P0 to P15 of section 5.1 and 16 bursts at random origins
                   from the run's seed, each after its own core reset, prints each
                   burst's rate and the worst as ``peak_cycles_per_voxel``, and fails
                   on any burst above 4.0
``latency``        one offset at a time over every offset and every bank, prints the
                   worst as ``first_probe_latency_cycles``
``stalls``         random ready stalls, single-cycle drops and long holds, with the hold
                   rule asserted, input indices through 0x1FFFF and back to 0
``tilestart``      a tile start of all-new keys at peak rate, ``coord_ready`` held
                   low for 10,000 cycles with ``pair_ready`` high, then a second hold
                   followed by more new keys and a full drain, and the coordinate
                   credit loop and rate of every bank (section 5.3)
``hazards``        masks and clipping at both field ends, a key whose insert is in
                   flight, one key from two lanes behind a stalled bank head, several
                   probes finishing in one cycle, first inserts in every bank read back
                   by hits, clusters of keys on neighbouring home indices of each bank
                   (chosen with the hash, checked without it), and hits of one bank
                   at a time behind a stopped pair stream, where each bank must hold
                   at least its output stage, result FIFO, in-flight entries and
                   request FIFO, and banks of one column kind the same number, the
                   continue loop of every bank over 8 positions (section 5.3), and two
                   hits queued behind new keys of one SRAM, of which the second, on a
                   free SRAM, must leave first while the inserts write (section 3.2)
``limits``         load-limit overflow at 8 live keys per bank, the same voxels again,
                   a limit of 0, four insert decisions in one bank in one cycle with
                   room for 0 to 5 keys, keys with waiters refused at a limit of 64
                   on SRAMs 1 and 3, beside hits of a live key stored at the end of the
                   run, and a frame start that clears the sticky bits
``slots``          slot exhaustion with more than 2^17 new keys in one frame
``apply``          an apply held up by ``pair_ready`` with a ring write and a ring reset
                   during the drain, applies requested while a burst streams in, epoch
                   change with wrap
``resets``         each reset alone in mid-traffic with an access in the first cycle after
                   it ends, the two resets in sequence, assertion in mid-cycle, and a
                   core reset during a counter snapshot (below)
``ring``           every register, writes, forwarding, the quiet window
=================  ======================================================================

The limits run also fills every bank to its load limit with shared new keys, and
holds bank 0 behind a stopped coordinate stream before releasing it.

The snapshot step of ``+test=resets`` covers design review finding DR-23. A
snapshot command is followed by a core reset asserted 12, 30 or 44 cycles after the
ring edge that samples the command. For each assertion the release moves one cycle
at a time from 40 to 70 cycles after that edge, with the voxel input closed. Every
set read over the ring must equal the counts before the reset or the counts after
it (all 0), and it must be the same for every release. A simulation without delays
cannot show a torn set, so the step looks for its cause. When the set changes
between two neighbouring releases, the ring side's copy has fallen within one
``clk`` cycle of a capture by the core, which is the crossing that DR-23 shows
tearing.

On the frozen RTL of section 13.5 all eleven runs pass. The figures are a
first-probe latency of 16 cycles, a peak of 4.000 cycles per voxel in every burst
and a sustained rate of 4.398 cycles per voxel. On the RTL of commit 8bc6948 the
same testbench failed two runs: ``+test=peak`` gave 4.733 cycles per voxel in
burst P9, and in ``+test=resets`` the snapshot step gave, with the reset from
cycle 30 or 44, the counts after the reset for releases 40 to 55 and the counts
before it for releases 56 to 70.

Coverage is measured by the sign-off command on the same bench, and runs in CI.
On the frozen RTL (``signoff run --only bench,coverage,mutants`` at both levels)
the top reaches 100% of lines (1,131) and branches (387), and the partition,
tested where it stands as ``u_bank0``, 100% of lines (503) and branches (148). Two arms of
``kmap_ctrl`` are excluded, each with its reason in the sign-off configuration.

13.4  Own checks
----------------

Short scripts of the project cover what the sign-off command does not: a scan shift
simulation through every chain, a four-state simulation in which no control output
is unknown after reset, flat timing across the two levels, the RC and margin
correlation items, the SLVT share, and a check that holds the placed design and the
flow's settings to the floorplan and scan targets above. Two more cover the hand-off
views: each level's LEF pins against its GDS, with the top's north edge against its
pin table and the order of section 6.3, and each level's Liberty view of each
corner against its routed netlist and SPEF, within 5% or 1 ps. At the top the
partitions' routed netlists and SPEF are linked in under each instance, and the
input pin capacitance is held to 5% or 0.1 fF.

13.5  RTL freeze
----------------

The RTL of both levels was frozen at commit fd0c595. A later change to rtl/ needs
a reason from a report, a review finding or a failing test, and its commit gives
that reason. Four changes followed, and the RTL now stands frozen at the last.

* Commit f4f5dd1 widened the scan ports from 40 to 43 bits, because the top's
  stitching found 10,746 core-domain flops against 8,400 in seven chains (run
  kmap-t1).
* Commit 52d50e7 changed the top only. It loads every storage entry through its
  own clock gate (design review DR-22 and DR-26), sizes the lane key FIFOs to 18
  entries and the coordinate FIFOs to 8 for the peak bursts of section 5.1
  (DR-27), and keeps the counter snapshot handshake out of the core reset
  (DR-23). The partition's RTL is unchanged.
* The commit after it widens the scan ports from 43 to 44 bits, because the top's
  stitching found 12,530 core-domain flops against 12,000 in ten chains (first
  start of run t7, FLW-0994).
* Commit 42abcf1 adds the queue of 12 voxels to ``kmap_voxel_in``, because a
  burst at (3923, 4009, 27) took 6.000 cycles per voxel (design review DR-49). The
  partition's RTL is unchanged.

14  Flow hand-over
==================

14.1  Technology setup
----------------------

The technology setup of the flow is generated from the installed kit at build
time and is never committed. ``flow/tech/generate.tcl`` reads the kit's NLDM
libraries, its technology LEF, its extraction rules and the platform's
``setRC.tcl``, applies the choices in ``flow/tech/settings.tcl`` and writes the
files below to build/tech. ``make tech`` runs it, and so does the first stage
that needs it. It runs again when either script, the platform's ``config.mk``,
``setRC.tcl``, extraction rules or technology LEF, or the names and sizes of the
kit's libraries change. The make settings and the layer RC files say that they
are generated and by which script.

The generated files are listed below, where LEVEL is ``kmap_bank`` or ``kmap``.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - File
     - Content
     - Read by
   * - ``asap7.mk``
     - dont-use list, layer limits, clock-tree and hold buffers, threshold
       flavours, SLVT cap, path of the layer RC, setup margins per stage and
       hold margin of each level
     - both levels' flow configurations, ``make check-margins``
   * - ``dont_use_LEVEL.txt``
     - the level's dont-use cells, one to a line
     - no stage, a record
   * - ``layer_rc_LEVEL.tcl``
     - R and C per layer and R per via for estimates before extraction, and the
       R and C of unrouted wires
     - every stage of the level, ``make check-rc``, ``make check-margins``
   * - ``rc_LEVEL.txt``
     - the values written per layer beside the occupancy model's and the
       platform's own, with the source of each
     - no stage, a record

The setup only removes or tightens. The dont-use list adds to the platform's,
the buffer lists and layer limits narrow what the flow may use, the SLVT cap and
the margins add to what repair must reach, and the RC values replace only the
estimates made before extraction. The kit's libraries, LEF and extraction rules
are read and never changed. The generator stops when a dont-use pattern matches
no cell of the kit or when a listed clock-tree or hold buffer is missing from
it, so a change of kit cannot drop an entry unseen.

14.2  Cells, layers and limits
------------------------------

The settings that remove cells or set limits are shown below, with the run
records that set or confirmed them. The cell counts are those of the installed
kit, which has 633 cells over its three threshold flavours.

.. list-table::
   :header-rows: 1
   :widths: 16 17 17 32 18

   * - Setting
     - ``kmap_bank``
     - ``kmap``
     - How the flow applies it
     - Run records
   * - Dont-use cells
     - 252
     - 249
     - on the flow's command line, since the platform sets its own list
     - "kmap_bank rebuild s3 and sign-off"
   * - Clock-tree buffers
     - ``BUFx4``, ``BUFx8``, ``BUFx12`` (LVT)
     - the same
     - the tree builder's buffers. The top's trunk uses the largest and is
       padded with the smallest
     - "kmap runs t2, t3 and t4"
   * - Clock root buffer
     - ``BUFx12`` (LVT)
     - unused
     - drives each SRAM clock pin beside the leaf buffer nearest it
     - "kmap_bank rebuild s3 and sign-off"
   * - Hold buffers
     - ``BUFx2`` (RVT, LVT)
     - the same, and ``HB1xp67`` to ``HB4xp67`` (RVT) on scan hops
     - the only buffers that hold repair after the clock tree may insert. At
       the top, the scan hops that repair leaves under their margin get up to
       three HB cells, which the platform's dont-use list keeps out of repair
     - "kmap runs t2, t3 and t4", "kmap_bank global route, base variant",
       "kmap run t8"
   * - Threshold flavours
     - LVT, RVT, SLVT
     - the same
     - the kit's libraries that the level reads
     - none
   * - SLVT cap
     - 32%
     - 32%
     - after every stage that repairs, the SLVT cells with the most setup slack
       return to LVT until the share is within the cap, and the flow stops if it
       is not
     - "kmap_bank rebuild s3 and sign-off" (8.3%), "kmap post-route ECO,
       run e1" and "kmap rebuild t5" (9.1%)
   * - Signal layers
     - M2 to M6
     - M2 to M7
     - routing layers of every stage
     - none (the requirements)
   * - Clock layers
     - M4 to M6
     - M4 to M7
     - lowest clock routing layer
     - none
   * - Supply layers
     - up to M6
     - up to M9
     - layers above the signal stack carry supply only and get an R for the drop
       analysis
     - none (the requirements)
   * - Hold margin
     - 16 ps
     - 10 ps, and 35 ps on scan hops into another clock gate
     - margin of the hold repair after the clock tree and after global route.
       At the top, repair stops at 4,000 rounds and the scan hops are padded
       after it
     - "kmap_bank global route, base variant", "kmap_bank detailed route and
       final, base variant", "kmap_bank rebuild s3 and sign-off", "kmap run t7",
       "kmap run t8"

The dont-use list holds the platform's own patterns (``*x1p*_ASAP7*``,
``*xp*_ASAP7*``, ``SDF*`` and ``ICG*``), which stay in force, and ``DFFHQx4`` and
``DFFLQx4``, because they have no scan twin. The partition also bars
``DFFASRHQNx1``, because it has no asynchronous reset and such a flop there is an
RTL fault. Scan flops and clock gates enter as section 10 describes. The
partition's hold margin is 6 ps above the top's, because flat timing can take 4
to 6 ps more hold inside a partition than the partition's own timing shows. A
scan hop from a register into one behind another clock gate lost 23.9 ps of hold
between the tree and sign-off at FF in run kmap-t7, because its capture clock
runs through the gate zone's tap and the clock gate, so those hops carry 35 ps. A
margin of 30 ps on every endpoint stalled the repair (run kmap-t8a).

14.3  Pre-route RC
------------------

The per-layer R and C are used wherever no extraction exists yet: at placement,
the clock tree and global route, and in the views of a placed database. The
generator has two sources for them. The occupancy model takes R from the
extraction rules' own resistance of the layer, and C as the mean over both sides
of a minimum-width wire whose neighbouring tracks, and the layer above, are
taken with an occupancy of 0.5. Where the settings list a fit for a layer of a
level, the R and C fitted to that level's routed nets against their extraction
(section 14.5) replace the model. Vias keep the platform's resistance, because
the rules hold none. Unrouted signal wires take the model's mean of M2 to M5,
and clock wires the model's values of M5, which placement and the clock tree
estimate with. The fit is not used there, because the estimate's trees are
shorter than the routed nets, and the fitted C made both stages lose more slack
to sign-off (run record "Slack lost between stages, by cause").

The values written for the present settings are shown below, in ohm/um and
fF/um. Partition run s3 and top run kmap-t5 were built with the model's values,
and the fits to their extraction (run records "kmap_bank rebuild s3 and
sign-off" and "kmap rebuild t5") set the layers marked fit. The top's layers now
take the fit of run kmap-t7 (M7 that of run t5, since run t7 routed too little on
it), the first run whose global route keeps 15% of M4 and M6 in place of 25%:
against the fit of run t5, its C of M3 was 10.2% and of M5 13.8% above the
estimate (run record "kmap run t7"). M5 of the top takes the fit of run
kmap-t11, whose extraction read 0.1611 fF/um against run t7's 0.1838, 14.1%
apart, with every other layer within 3.3% (run record "kmap runs s10, t10 and t11",
RC correlation). The partition's
values are the mean of the fits of runs s3 and s5, because M6 C alone moved by
9% between them (run record "kmap_bank runs s4 and s5 with the calibrated
setup"). Partition run s6, built with these values, holds every layer within
1.5% of its extraction (run record "kmap_bank run s6").

=======  ============  ============  ============  ============  ===============  ======
Layer    kmap_bank R   kmap_bank C   kmap R        kmap C        Model C          Source
=======  ============  ============  ============  ============  ===============  ======
M1       31.29         0.1748        31.29         0.1748        0.1748, 0.1748   model
M2       31.26         0.1924        30.67         0.1574        0.1748, 0.1748   fit
M3       32.07         0.1757        31.54         0.1595        0.1844, 0.1844   fit
M4       18.46         0.2028        18.22         0.2062        0.2066, 0.2066   fit
M5       19.17         0.1623        19.07         0.1611        0.2026, 0.2026   fit
M6       11.91         0.1446        12.11         0.2051        0.2156, 0.2083   fit
M7                                   12.63         0.2030        0.2041 (kmap)    fit
=======  ============  ============  ============  ============  ===============  ======

The model column gives the partition's value first. The model puts too much C on
the sparse upper layers of each level, because they see fewer neighbours than an
occupancy of 0.5 gives them. M6 of the partition and M7 of the top have nothing
above them, so their model C differs between the levels.

14.4  Setup margins
-------------------

Each stage repairs setup to a margin above zero, to cover the slack that later
stages lose. The placement margin applies to the setup repair of the floorplan
stage, which is the last before placement is judged, the clock-tree margin to
the repair after the tree, and the global-route margin to the repair after
global route. The slack that the 1,000 worst sign-off endpoints lost between
each stage and sign-off was broken down by cause on partition run s3 and top
run kmap-t5 (run record "Slack lost between stages, by cause"), and measured
again on partition run s5. At the top,
placement loses mostly to the clock, 105 ps at the 95th percentile: the skew of
high-fanout control registers against the registers they feed, and the 5%
derate on the tree below the trunk, neither of which placement can see. Clock
latencies from the trunk on the partitions' clock pins did not help, because the
partitions' views already carry their insertion delay. After the tree, both
levels lose mostly to wire. The margins below are the 95th percentiles rounded
up to 5 ps, in ps. The top's margins come from run kmap-t7, the first with the
repair after global route skipped, which raised the loss after that stage from
31.1 ps (run t5) to 79.1 ps. While that repair stays skipped, no repair reads the
top's global-route margin, and the post-route ECO works to its own margins. The
partition's margins come from run s5, which lost more than run s3 once the fitted
RC and the 16 ps hold margin were in, and run s6 lost less than each (run record
"kmap_bank run s6"). The top's clock-tree margin was 110 ps from run t7 (108.8
ps lost) until run t13 lost 113.5 ps there (run t12: 98.4 ps; run record "kmap
run t13"). It is now 125 ps: 113.5 rounded up to 5 ps, and 10 ps more for the
15.1 ps by which the loss moved between runs t12 and t13, which differ only in
the partition's timing views. Runs t14 and t16, built with it, lost 105.1 ps
there (run record "kmap runs t14, t15 and t16").

==============  ===================  ====================  ==============  ====================
Stage           kmap_bank margin     Lost, kmap_bank       kmap margin     Lost, kmap
==============  ===================  ====================  ==============  ====================
placement       55                   50.4 (s5), 41.3 (s6)  180             179.0 (t7)
clock tree      50                   46.7 (s5), 41.5 (s6)  125             113.5 (t13), 105.1 (t16)
global route    15                   3.6 (s5), 8.1 (s6)    80              79.1 (t7)
==============  ===================  ====================  ==============  ====================

14.5  Recalibration by a later block
------------------------------------

A block that inherits the flow recalibrates the RC and margin tables from its
own routed runs, as follows:

1. Build the level to its final stage and run its sign-off, at least the
   parasitics group, so that the sign-off's database and SPEF per corner exist
   under build/signoff.
2. Run ``make check-rc``. ``scripts/routed_wires.tcl`` walks every routed signal
   and clock net of the sign-off's database for its length per layer and its via
   cuts, and keeps nets with a non-default rule apart. ``scripts/rc_correlation.py``
   takes each net's R and C from the typical SPEF, removes the via cuts at the
   flow's resistance per cut, and fits R and C per micrometre of each layer by
   least squares over the nets of default width. It prints the fitted values of
   every layer that carries at least 2% of the wire, and it fails when a layer's
   pre-route R or C is more than 5% from the fit.
3. Enter the fitted R and C of each layer in the level's entry of ``layer_fit``
   in the settings. The setup is generated again and every stage of the level
   is redone, because each stage keys on the setup.
4. Run ``make check-margins``. ``scripts/endpoint_slacks.tcl`` writes the setup
   slack of every endpoint at placement and the clock tree with the placement
   estimate, at global route with the global route's parasitics, and at
   sign-off with the sign-off's SS SPEF. ``scripts/margin_correlation.py`` takes
   the 1,000 worst sign-off endpoints, needs 90% of them at each stage, and
   compares each stage's margin with the 95th percentile of the slack lost
   between that stage and sign-off.
5. Enter each stage's margin at or above that loss in ``setup_margin`` in the
   settings, then build and check the level again, because a new margin changes
   the repair and therefore the loss.

The RC check also fails when more than 5% of the routed nets are missing from
the SPEF, or when the per-layer values miss the nets by a median of more than
10% (R) or 25% (C), since the fit is then no measurement. Both checks fail when
an input is missing, and ``make check-faults`` shows each failing on a bad
input.

14.6  Stages and databases
--------------------------

Each level runs the stages below, each a make target that calls
OpenROAD-flow-scripts with the level's configuration and hooks. A stage restarts
from the database that the stage before it saved, and it is redone only when the
content of its inputs changes. The databases are in
build/flow_bank/results/asap7/kmap_bank/base and
build/flow_top/results/asap7/kmap/base. The run records "kmap_bank run s7" and
"kmap runs t14, t15 and t16" give each stage's figures for the present flow. The
partition's stages key on its own share of the generated setup, so that a
change of the top's margins or layer RC leaves the partition and its views
alone.

.. list-table::
   :header-rows: 1
   :widths: 14 20 38 28

   * - Stage
     - Targets
     - Work
     - Databases
   * - synthesis
     - ``bank-synth``, ``top-synth``
     - Yosys with ``read_slang``, then every flop swapped to its ``SDFH`` twin
     - ``1_2_yosys.v``, ``1_synth.odb``
   * - floorplan
     - ``bank-floorplan``, ``top-floorplan``
     - outline, pins, partitions or SRAMs, taps and supply grid, setup repair at
       the placement margin, SLVT cap
     - ``2_1_floorplan.odb`` to ``2_4_floorplan_pdn.odb``, ``2_floorplan.odb``
   * - placement
     - ``bank-place``, ``top-place``
     - global placement (at the top with the port registers held under their
       pins), chains stitched in placement order, resizing with a fanout limit
       of 32 (at the top also with repeaters at most 80 um apart and 35% under
       the slew limit), SLVT cap, detailed placement (at the top followed by
       the same repair of the nets that legalization stretched, and detailed
       placement of its buffers)
     - ``3_1_place_gp_skip_io.odb`` to ``3_5_place_dp.odb``, ``3_place.odb``
   * - clock tree
     - ``bank-cts``, ``top-cts``
     - clock tree (at the top the designed trunk, its taps balanced and the
       partitions' clock pins joined), setup repair at the clock-tree margin,
       hold repair with the hold buffers (at the top with the partitions'
       delays taken 10% early, at most 4,000 rounds, then the scan hops padded
       with HB cells), SLVT cap
     - ``4_1_cts.odb``, ``4_cts.odb``
   * - global route
     - ``bank-grt``, ``top-grt``
     - global route (at the top with layer resistance weighed and 15% of M4 and
       M6 kept), repair at the global-route margin, SLVT cap. The top skips the
       repair, because its incremental route stopped with GRT-0183 in run t7,
       so a later block should try it again before it copies the skip
     - ``5_1_grt.odb``
   * - detailed route
     - ``bank-route``, ``top-route``
     - detailed route (at the top stopped after round 6), fill
     - ``5_2_route.odb``, ``5_3_fillcell.odb``, ``5_route.odb``
   * - ECO, top only
     - ``top-eco``
     - threshold swaps on extracted parasitics: to RVT for hold within 25 ps
       of a miss (a data cell, else the launching or capturing register; the
       drivers of nets above 80% of the slew limit are kept), to SLVT for
       setup within 15 ps and for the drivers of nets over the slew limit,
       registers too; SLVT cap; for a hold miss still launched by a
       partition, its own clock feed to RVT if its inputs keep 25 ps of hold
       and its outputs 100 ps of setup; the violations' nets routed again alone for up to five
       rounds, kept only if fewer violations remain; fill
     - ``5_4_eco_swapped.odb``, then ``5_route.odb`` in place
   * - final
     - ``bank-final``, ``top-final``
     - final report per corner, GDS with the macros merged, drawn metal under
       the level's own pin shapes
     - ``6_final.odb``, ``6_final.v``, ``6_final.spef``, ``6_final.sdc``,
       ``6_final.gds``
   * - views
     - ``bank-abstract``, ``top-views``
     - abstract LEF and Liberty per corner, one corner to a session, from the
       SDC without port drivers, read ahead of the SPEF; the partition's
       tables measured again on the routed block, with an early arc beside
       each clocked output's late arc (``flow/common/view_tables.tcl``). The
       top's writer views keep the name ``kmap_CORNER_writer.lib``
     - ``LEVEL.lef``, ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
   * - measured views, top only
     - ``top-tables``
     - the top's tables measured again, one corner to a session, on the routed
       top with the partitions' routed netlists and SPEF linked in under each
       instance (``flow/kmap/view_tables.tcl``): as for the partition, and
       also the clock tree arcs and input pin capacitances, reset arcs as
       recovery arcs that carry the SDC's bound, and no hold arc where the SDC
       cuts the hold check
     - ``kmap_slow.lib``, ``kmap_typ.lib``, ``kmap_fast.lib``
   * - early views, partition only
     - ``bank-early-views``
     - the same views from ``3_place.odb``, for the top's synthesis and
       floorplan in CI
     - the same names
