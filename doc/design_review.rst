.. ============================================================================
.. design_review.rst  Faults found in the plan and their cover
.. ============================================================================

=========================
Ilheus-KMAP Design Review
=========================

1  Review
=========

The plan was reviewed against the requirements before any design work. The review
worked concrete cases through it (area and pins against the floorplan, budgets
across the boundaries and corners, the clock and power plans, and the design's own
hazards), recomputed its budgets, and kept only faults that a failing case shows.
The plan was fixed before the specification was written. Findings DR-19 to DR-23
were found later on the fixed plan. Findings DR-24 to DR-33 were found by a
review of the same kind on the first full pass of both levels through the flow
and sign-off (partition run s3, top runs kmap-t3 to kmap-t5). Any later change to
the architecture gets the same review, and its findings are added here.

2  Findings
===========

Each finding is listed below with its failing case, its severity, the fix or the
reason for none, and the run that covers it with its result. Runs named
``+test=NAME`` are testbench runs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by, result
   * - DR-1
     - With ``pair_ready`` registered before use, ready 1, 0, 1 in three cycles loses
       the pair shown in the second cycle and repeats the one in the third. A safe
       registered ready halves the rate to 0.5 per lane, below the 0.675 needed. The
       same holds for ``coord_ready``.
     - serious
     - Output stages under the pins load straight from the ready pins, and a
       registered copy pops the FIFOs behind.
     - ``+test=stalls``: passes (bench on commit 1f00435)
   * - DR-2
     - The peak of 0.84 keys per lane and cycle exceeds the saturation of a two-entry
       window. Modelled end to end, the plan ran at 5.2 to 5.5 cycles per voxel
       sustained.
     - serious
     - Four-entry window, two matching rounds, dispatch from either of the bank
       FIFO's first two entries, eight request credits. Peak is defined at the input
       port over a 16-voxel burst, and the long-burst rate is stated.
     - ``+test=peak``: 4.000 (limit 4.0), ``+test=workload``: 4.450 (bench on commit
       1f00435). ``python3 model/kmap_cycle.py``: 4.36
   * - DR-3
     - The latency table left out that the last offset is hashed 3 cycles after the
       first, and the far columns' stages. Offset 26 in bank 0 reached cycle 18.
     - serious
     - Expansion and hash moved to the spine centre, empty FIFOs bypassed, table
       derived for the worst case (13 cycles). The RTL measures 15.
     - ``+test=latency``: worst 16 cycles, the limit (bench on commit 1f00435)
   * - DR-4
     - A coordinate stream of one per cycle caps the rate when a scene gives more
       than 5 new outputs per voxel (a wall at 45 degrees gives 5).
     - serious
     - The workload's new outputs per voxel are reported and bounded at 4.5.
     - ``python3 model/workload.py``: 3.17 in the tile window, under 4.5.
       ``+test=workload`` passes (bench on commit 1f00435)
   * - DR-5
     - With expansion and hash at the east end, the cut east of the crossbar carries
       about 990 signals against about 490 tracks in a 27 um spine.
     - serious
     - Expansion, hash, crossbar, allocator and coordinate FIFOs at the centre. The
       worst cut is about 560 signals. The spine is about 40 um, and the outline is
       2:1 around two rows of partitions.
     - top global route: 0 overflow, worst spine cut 94.5% on the placed netlist
       (run kmap-col-grt, RTL 8e00278). After the clock tree of run kmap-t1, 44
       global cells stay one or two tracks over across the spine at x = 164 to
       190 um (run stopped). With the designed clock trunk and its 700 hold
       buffers (run kmap-t3), global route ends with 0 overflow, with and
       without layer resistance weighed; detailed routing
       then left 55 violations after six rounds: open until the top is routed
       clean
   * - DR-6
     - With ``pair_ready`` low for 2,000 cycles during an apply, a ring reset makes
       the core apply reset values mid-tile, and a ring write is applied to the
       current tile, possibly torn.
     - serious
     - Staging registers, an apply shadow frozen until acknowledge, an apply request
       level that a ring reset clears, abandon when the level falls first.
     - ``+test=apply``: passes (bench on commit 1f00435). Murphi message model:
       passes, 4,837,096 states (``make model``)
   * - DR-7
     - At a tile start up to 6.75 new keys per cycle enter coordinate FIFOs drained
       at one per cycle. Depth-8 FIFOs overflow within three voxels, and a key gets a
       slot and pairs but no coordinate.
     - serious
     - Per-bank coordinate credits, with inserts decided only holding one.
       ``coord_ready`` must not wait on ``pair_valid``.
     - ``+test=tilestart``: passes (bench on commit 1f00435). Murphi message model:
       passes
   * - DR-8
     - At about 3 new outputs per voxel the 2^17 slots last about 43,700 voxels, and
       the next new key takes slot 0 again.
     - serious
     - Registered slots-exhausted flag at 2^17 - 8 x ``INFLIGHT_ENTRIES``, refusal
       in every bank, sticky status.
     - ``+test=slots``: passes (bench on commit 1f00435)
   * - DR-9
     - The platform's dont-use list bars ``SDF*`` and ``ICG*``, and the generated
       setup may only tighten it.
     - raised as serious, answered
     - The list stays. Flops are swapped to ``SDFH`` after synthesis, and the clock
       gate wrapper instantiates an ``ICG`` of fixed drive.
     - CI chain check on the placed partition: 4 chains, 3,050 flops. Scan shift
       simulation: passes on the final netlists of partition run s3 (4 chains)
       and top run kmap-t5 (43 chains, 35,601 flops)
   * - DR-10
     - The ring has no ready, so a packet sent while the node is still in reset
       after release is neither consumed nor forwarded.
     - minor
     - A quiet window of 4 ring cycles after release is specified.
     - ``+test=ring``: passes (bench on commit 1f00435)
   * - DR-11
     - Several SRAMs deciding inserts in one cycle against one count pass the load
       limit by up to 3.
     - minor
     - Same-cycle decisions are counted in SRAM order.
     - ``+test=limits``, with four insert decisions in one bank in one cycle and
       room for 0 to 5 keys: passes (CI on commit 0a3dfd5)
   * - DR-12
     - ``INFLIGHT_ENTRIES`` moves about 200 instances per entry, so it could be set to
       reach a count. Synthesis later showed about 1,150 cells per entry.
     - raised as serious, answered
     - The requirements make it the sizing parameter within 12 to 24. The setting,
       its count and the rate at it are recorded, and the rate at 16 as well.
     - run record "Partition synthesis: setting INFLIGHT_ENTRIES" (23,900 cells at
       12). ``+test=workload``: 4.450 (bench on commit 1f00435). ``python3
       model/kmap_cycle.py``: 4.36 at 12, 4.32 at 16
   * - DR-13
     - SRAM accesses were given as 0.9 per bank and cycle.
     - minor
     - Corrected to about 1.2, 29% of the four available.
     - ``python3 model/kmap_cycle.py``: 1.2 accesses per bank and cycle
   * - DR-14
     - Voxel (101,200,10) asks for key (101,201,10) 5 cycles after voxel
       (100,200,10) started inserting it. With no waiting state, the second request
       inserts the key again with a second slot.
     - serious
     - The second request takes its own entry in a waiting state and is woken with
       the owner's slot.
     - ``+test=hazards``: passes (bench on commit 1f00435). Murphi bank model:
       passes, 224,085 states (``make model``)
   * - DR-15
     - Behind a stalled bank head, one key arrives from two voxels on consecutive
       cycles. A same-key check ahead of the FIFO passes both, and the key is
       inserted twice.
     - serious
     - The check and the allocation happen together at dispatch, a third
       single-cycle loop with a stated visibility rule.
     - ``+test=hazards``: passes (bench on commit 1f00435). Murphi bank model: passes
   * - DR-16
     - Up to four probes finish in one cycle with one result port, 7.7% of cycles at
       the sustained rate.
     - medium
     - Finished entries hold their result, and the oldest leaves each cycle.
     - ``+test=hazards``: passes (bench on commit 1f00435)
   * - DR-17
     - A bank hardened once but placed near and far picks up the wrong slot if it
       counts a fixed return delay.
     - medium
     - Slots return with a valid, in the order of the bank's first inserts.
     - ``+test=hazards``: passes (bench on commit 1f00435)
   * - DR-18
     - A 64-beam scan gives 7 to 10 new outputs per voxel over a frame, which caps
       the rate near 8 cycles per voxel.
     - serious, in the requirements
     - The coordinate stream stays as required. The workload is defined by its scan
       model and tile, never tuned to pass, and a ratio above 5 stays a listed miss.
     - ``python3 model/workload.py``: 5.75 over a whole frame, a listed miss.
       ``+test=workload``: 4.450 on the tile window (bench on commit 1f00435)
   * - DR-19
     - A reset asserted in mid-cycle reaches ``vox_ready``, ``pair_valid``,
       ``coord_valid`` and ``ring_out_valid`` at once, so a transfer can be half
       seen.
     - serious
     - The synchronizer output is registered again on the domain clock, and the
       ports are gated by that flop.
     - ``+test=resets``: passes (bench on commit 1f00435)
   * - DR-20
     - A ring reset changes the apply shadow while the core can still be taking it,
       so the core can apply a mixture.
     - serious
     - The request level is cleared first, and the shadow is reset two ring cycles
       later.
     - ``+test=apply``: passes (bench on commit 1f00435). Murphi message model:
       passes
   * - DR-21
     - After a ring reset and then a core reset, the ring side cannot supply the
       configuration last applied.
     - medium
     - Settled by a separate applied copy, updated only on acknowledge, which a ring
       reset returns to reset values. The core reset then loads the reset values,
       and software must apply again.
     - ``+test=resets``: passes (bench on commit 1f00435)
   * - DR-22
     - The top's own logic synthesised to 89,073 cells, against 32,000 planned and
       a bar of 48,000 at synthesis. Register FIFOs cost about five cells a bit,
       because the library has no flop with an enable, and the voxel table's eight
       read ports cost 10.6k cells at 16 entries.
     - serious
     - Voxel table of 8 entries, coordinate FIFOs of 6 (4 credits and 2 more),
       request and slot registers loaded every cycle: 76,284 cells. Five-entry
       coordinate FIFOs or ten-entry key FIFOs broke the peak of 4.0, and the lane
       result FIFOs are held at the 8 result credits. Clock gates per FIFO entry
       (estimated 10k to 12k cells fewer) and 6 result credits (about 3k) remain
       proposals. The size stays a listed miss.
     - top synthesis: 76,284 cells (run kmap-t1). ``+test=peak``: 4.000,
       ``+test=workload``: 4.450 (bench on commit 1f00435)
   * - DR-23
     - A core reset during a counter snapshot can give the ring side a mixed set.
       The ring side copies the core's hold register once it sees the synchronised
       acknowledge. A core reset clears the acknowledge, and the core captures its
       counters again about 8 cycles after release, while the ring side can still
       copy on the acknowledge from before the reset. The copy can then meet a
       changing word, which breaks the promise of one coherent set.
     - medium
     - Fixed in the RTL. The core's acknowledge and its synchroniser of the
       ring's request have no core reset, and the hold register is loaded behind
       its own clock gate only while the request is high, the acknowledge low and
       no core reset is seen, so the word is still whenever the ring side may copy
       it. The crossing is listed as qualified in the sign-off configuration, with
       that reason.
     - The snapshot step of ``+test=resets`` (core reset 12, 30 or 44 cycles into
       a snapshot, release moved over 31 cycles): passes on the frozen RTL and
       failed on the RTL of commit 8bc6948 (bench of ``signoff run --only
       bench``). Sign-off crossings have not run on a routed top with the fix.
   * - DR-24
     - The top's static drop is 14.6% on VDD (103 mV at ``u_bank2``) and 8.1% on
       VSS (57 mV at ``u_bank7``) against its 1.5% share. The grid script draws the
       M8 and M9 straps for bumps on a 40 um grid, while the sign-off configuration
       feeds the specification's 60 um sites. Half of the sites of each rail
       therefore sit on an M8 strap of the other rail (VDD at y = 99.2 and
       219.2 um, VSS at y = 39.2 and 159.2 um), and the M7 straps over the
       partitions are too sparse for their current.
     - serious
     - One bump plan, the specification's 60 um sites, from which the grid
       script draws the M8 and M9 straps, with every bump a 20 um pad on its own
       rail's straps and the feed points generated from it (``make
       bump-sources``). M7 straps run in pairs, twenty to a column, and M8 is
       shared by region.
     - Sign-off drop check on run t7: VDD 1.41% (9.88 mV), VSS 1.27% (8.87 mV),
       a pass, against 14.65% and 8.15% on run kmap-t5 (run record "kmap run
       t7", drop maps in runs/). Estimates, since each SRAM is taken at 3 mW.
   * - DR-25
     - Detailed routing of the top leaves 55 violations after six rounds: 32 shorts
       and 9 spacing violations on M3 beside the supply via stacks in the spine,
       8 on M5 at the north edge pins and 3 end-of-line markers on M2. Sign-off
       shows them as 22 DRC markers of M5 spacing and 2 LVS shorts of a supply to
       signal nets. The ECO route of their nets needs about 20 GB and is off.
     - serious
     - The rail stacks keep two cut columns on track, north pins stay off the
       stacks' pads, global route keeps 15% of M4 and M6, and the clock tree has
       no double-spacing rule.
     - Detailed route of run t7: 0 violations after seven rounds, no ECO route.
       Sign-off of run t7: routing and LVS pass; DRC as given in the run record.
       The spine still needs 1.3 to 1.6 times the M4 and M6 tracks that the
       stacks leave between x = 170 and 280 um (spine-cut report).
   * - DR-26
     - DR-22 continued. The top's own logic is 69,724 cells against 48,000 at
       sign-off. Every stored bit of a register FIFO and of the voxel table
       carries a hold multiplexer, because the library has no flop with an
       enable.
     - serious
     - A clock gate per FIFO and table entry, through ``kmap_clock_gate``,
       replaces the hold multiplexers, and the FIFO depths are derived again from
       the credit loops and the peak bursts (Ilheus-KMAP Specification, sections
       5.2 and 5.3).
     - Top synthesis: 60,239 cells at the earlier depths (run t6) and 66,559 at
       the frozen ones (run t7), against 76,279 before, with 365 clock gates.
       Sign-off's size check on run t7 is given in its run record.
   * - DR-27
     - The peak rate rests on one seed. The bench's peak run gives 4.000 cycles
       per voxel at its own seed, and 4.07 to 4.67 at seeds 3, 4, 5 and 10 (a
       bench run outside sign-off on the RTL of commit f4f5dd1, whose log was not
       kept).
     - serious
     - Twelve bursts P0 to P11 are named in the Ilheus-KMAP Specification,
       section 5.1, and ``+test=peak`` runs them all, each after a core reset,
       and prints the worst. At the earlier depths six of them ran slower than
       4.0 (worst P9 at 4.733). Lane key FIFOs of 18 entries and coordinate FIFOs
       of 8 give 4.000 on every burst, and the cycle model agrees burst by burst.
     - ``+test=peak`` on the frozen RTL: 4.000 in each of P0 to P11 (bench of
       ``signoff run --only bench``). ``python3 model/kmap_cycle.py``: 4.000 in
       each.
   * - DR-28
     - Both correlation items fail. The pre-route C is above extraction on the
       partition's M5 (+24.8%) and M6 (+42.8%) and on the top's M3 (+28.7%) and
       M5 (+27.8%). The stage margins do not cover the slack lost to sign-off at
       the 95th percentile: the top carries 50 ps at placement against 141.0 ps,
       and the partition 30 ps at the clock tree against 38.2 ps.
     - serious
     - Per-layer R and C are taken from the fit to each level's routed
       extraction (the partition's as the mean of runs s3 and s5), the slack lost
       between each stage and sign-off is broken down by cause, and the margins
       are set after that (partition 55, 50 and 15 ps; top 145, 90 and 50 ps).
     - Partition run s6: RC within 1.5% on every layer and every stage margin
       covered (41.3, 41.5 and 8.1 ps lost), both pass. The top's figures are in
       its run record.
   * - DR-29
     - After the ECO, sign-off finds hold -23.7 ps at SS on the path from
       ``scan_in[34]`` through one buffer. Flat timing of both levels misses on
       paths from scan inputs into the partitions' first chain flops (setup
       -12.1 ps, hold -4.7 ps at SS). ``scan_in[42]`` meets logic with no buffer,
       and 94 pins on the nets to crossbar lane 5 in the north strip are over the
       slew limit (worst 524.7 ps against 320 ps at SS).
     - medium
     - A buffer on every scan port (FLW-0907), scan paths timed from the top's
       own port register in flat timing, 30 ps more hold on scan inputs in the
       flow, and 150 um repeaters with a 20% slew margin at placement.
     - Sign-off of run t7: every port has a buffer, and no scan port misses. The
       flow's repair after global route was skipped (GRT-0183), and slew misses
       on 280 pins at SS (worst 542.9 ps), a miss. Flat timing is given in the
       run record.
   * - DR-30
     - The partition holds only +6.7 ps at FF, while flat timing at the top takes
       4 to 6 ps more inside a partition. The SRAM clock pins, on twins of the
       leaf buffers, arrive about 48 ps after the partition's registers at SS.
     - medium
     - In progress. A hold margin in the partition's flow, and the SRAM clock pins
       balanced into the register tree. The partition's timing views are written
       one corner per session from an SDC without ``set_driving_cell``, as the
       flow already does.
     - Sign-off of partition run s6 (16 ps hold margin in the flow): hold
       +10.0 ps at FF, +20.4 ps at TT, +29.9 ps at SS, and port skew 11.3 ps. The
       SRAM clock pins hang on the root buffer's twin (run s5 on). Flat timing
       with the top is given in the top's run record.
   * - DR-31
     - The threshold-swap ECO changes the routed top after its last full sign-off
       (run kmap-t3). On the ECO's database (run kmap-t5) sign-off has run its
       timing, logic and layout groups, but not the bench, coverage, mutants,
       gate-level simulation, RTL match, DRC or LVS.
     - medium
     - In progress. The final full sign-off covers the database after every ECO
       stage.
     - Run t7's sign-off read the database after its ECO (6,459 swaps), in three
       runs: equivalence, structure, routing, LVS and timing ran on it. The
       bench, coverage and mutants ran in CI on the RTL, and gate-level
       simulation and the RTL match of that netlist were not run.
   * - DR-32
     - Mutants survive the bench: ``kmap_coord_out.v:93`` returns a coordinate
       credit one cycle late, and ``kmap_probe.v:93`` sends a continuing probe
       through the retry queue. Both change only timing that the specification
       does not fix. ``kmap_probe.v:128`` is claimed equivalent without a written
       reason or a test.
     - medium
     - The coordinate credit loop (9 cycles near, 11 far) and the continue loop
       (2 cycles a continue) are stated in the Ilheus-KMAP Specification, section
       5.3, and ``+test=tilestart`` and ``+test=hazards`` check them at the ports
       of every bank. For ``kmap_probe.v:128`` the reasoning, that the register's
       inputs are 0 from the first edge in reset and the reset lasts at least two
       edges, stands under ``[[mutants.keep]]`` in the partition's sign-off
       configuration.
     - Mutants of ``signoff run --only bench,coverage,mutants`` on the frozen
       RTL: top 30 of 30 and 20 of 20 in control; partition 30 of 30 and 19 of
       20, the survivor ``kmap_probe.v:128``. ``kmap_probe.v:93`` was drawn and
       caught by ``+test=hazards``. ``kmap_coord_out.v:93`` was not drawn in that
       run. Made by hand (``in_valid[b]`` at 0 in the credit), it passed every
       run until ``+test=tilestart`` checked each bank's coordinate rate at the
       ports (4 in 5 cycles near, 6 far), which it now fails in every bank.
   * - DR-33
     - Row DR-23 of this table started at the end of the last cell of DR-21, so
       one row held 9 cells against 5 in the header and docutils dropped the
       whole table with an error. Nothing in CI parsed the documents.
     - minor
     - The row is split. ``make check-rst`` parses every reStructuredText document
       of the repository with docutils and fails on any warning or error, and CI
       runs it.
     - ``make check-rst``: fails on a copy with the joined row, passes on the
       working tree. It also found three malformed tables in run records, now
       fixed. Not yet run by CI on a landing.
   * - DR-34
     - The post-route ECO's hold swaps made cells faster. They swapped RVT and
       SLVT cells to LVT as the slower flavour, but LVT is faster than RVT in
       the kit (BUFx2 at FF: 12.8 ps RVT, 11.0 ps LVT, 9.9 ps SLVT). On run
       kmap-t7 the 6,277 hold swaps took the worst hold at FF from -9.1 to
       -14.7 ps.
     - serious
     - Hold swaps now take LVT and SLVT cells to RVT, the slowest flavour.
     - Top run t8 (run record "kmap run t8").
   * - DR-35
     - In both levels' GDS the drawn metal covers only the router's access point
       of each signal pin (0.03 to 0.05 um of a pin 0.38 to 0.48 um deep), and
       the full pin shape is on the pin purpose alone. Inside the top's GDS the
       top's wire and the partition's wire met only through those shapes.
     - serious
     - ``flow/common/pin_metal.py`` draws the metal under each pin shape of the
       level's own cell after the GDS is written, in the final stage of both
       levels. ``make check-pins`` compares each level's LEF pins with its GDS
       and the top's north edge with its pin table and the engine's order.
     - ``check_pins.py`` failed on the GDS of runs s6 and t7 (186 and 604 pins
       without drawn metal) and passes on partition run s7 (188 pins). Its
       bad-input cases run in ``make check-faults``.
   * - DR-36
     - The partition's views were written with the SPEF read ahead of the
       constraints, so the port loads were timed wrongly and clock to output
       read 12 to 17 ps late at SS. The view writer also leaves out the
       on-chip variation derates of the input constraints (10 to 27 ps
       optimistic), writes clock to output from the late path alone (the early
       path up to 31.5 ps shorter at SS) and gives the output transition
       without the partition's own wire.
     - medium
     - The views read the constraints first. The top's flow takes the
       partitions' delays 10% early for its hold repair. The other three
       figures stay as the view writer gives them, and flat timing through both
       levels is the check of record for paths across the partition's edge.
     - ``make check-liberty`` on partition run s7: late clock to output within
       the bar at every output; FAIL on the constraints, early clock to output
       and output transition, a listed miss.
   * - DR-37
     - The partition's scan enable broke the slew limit on the far pins of one
       net of 59 loads, 328.0 ps against 320 ps (run s6), after a slew margin of
       10% and then 20%.
     - medium
     - Placement's repair splits nets of more than 32 loads (flow only).
     - Partition run s7: worst slew 306.5 ps at SS, electrical 13 of 13 items.
   * - DR-38
     - At the top, hold repair after the tree stalled with a margin of 30 ps
       (run kmap-t8a) and with 10 ps once the layer RC and setup margins of run
       t7 were in (run kmap-t8b): the total negative slack stayed at -1.9 ns
       after about 2,300 buffers, the worst on a scan hop into another clock
       gate. Those hops lost 23.9 ps of hold between the tree and sign-off in
       run t7.
     - serious
     - Hold repair stops at 4,000 rounds. Every scan hop that it leaves under
       its margin gets up to three of the kit's HB hold cells, to 35 ps on
       hops into another clock gate and 10 ps on the others.
     - Top run t8 (run record "kmap run t8").
   * - DR-39
     - The top's slew broke the limit on 280 pins at SS (run t7, worst
       542.9 ps), on 83 nets, 81 of them 100 to 150 um long and driven by
       repeaters that placement had sized for its estimate, because the repair
       after global route was skipped for GRT-0183.
     - serious
     - Placement's repair puts repeaters at most 80 um apart in place of
       150 um.
     - Top run t8 (run record "kmap run t8").
   * - DR-40
     - At the top, hold at FF missed by 6.9 ps after routing on 24 endpoints
       in crossbar lane 5 (run t9), paths from one payload entry to the next
       through two cells that were RVT already, so the ECO's swaps, which
       slow data cells only, could not reach them. The launch and capture
       clocks come through different taps of the trunk, 49 ps apart at FF.
     - serious
     - A hold path whose data cells cannot be slowed makes its launching
       register, else its capturing one, RVT where every pin of it keeps the
       setup guard. On the clock tree's database of run t10, the two swaps
       took the hop from +13.0 to +22.6 ps at FF.
     - Top run t10's ECO: worst hold at FF from -0.8 to +0.4 ps in the
       flow's timing. Run t11's sign-off: hold +2.7 ps at FF, +14.7 ps at TT
       and +29.1 ps at SS in both modes, slack 36 of 36 items (run record
       "kmap runs s10, t10 and t11").
   * - DR-41
     - At the top, the slew limit broke on pins of one net of 74 loads (run
       t10: 64 pins up to 354 ps against 320 ps), a BUFx10 from placement's
       repair with 21.9 fF of wire, which the estimates had kept inside the
       repair's target. Run t9's 95 pins over at SS were of the same kind. The
       top had no fanout limit; the partition had cured the same fault with
       one (DR-37).
     - serious
     - Placement's repair splits nets of more than 32 loads at the top too
       (flow only), and aims 35% under the slew limit in place of 20%.
     - Run t11's sign-off: slew within the limit at TT and FF; at SS 9 pins
       over, worst 398.4 ps, on five nets, four driven straight by an SDFHx1
       register through 19 to 24 fF of wire. The ECO's slew swaps left
       registers alone, and its hold swaps made two of them RVT: answered by
       DR-43, and run t12's sign-off has no pin over the limit.
   * - DR-42
     - The top's router left 1 to 3 violations on M3 beside the spine's
       supply stacks (runs t8 to t10), one of them a short at the same place
       in runs t9 and t10: a pin of an AOI22x1 under a VSS stack at a row's
       edge. Run t9's ECO route of the violating nets alone, in three rounds,
       left that short.
     - serious
     - The ECO route takes the violating nets alone for up to five rounds.
       A trial on run t10's router database took its 3 violations to 0 in
       five rounds, where rerouting the 663 nets within 2 um of the markers
       with them ended with 8. The stacks themselves are unchanged.
     - Run t10's trial (run record "kmap runs s10, t10 and t11"). Run t11:
       the ECO route took the router's 5 violations to 0 in three rounds;
       sign-off routing 6 of 6, DRC 3 of 3 and LVS 7 of 7 items pass. The
       short recurs at the same row edge (y = 147.40 um) in runs t9 to t11,
       so the stacks stay the cause.
   * - DR-43
     - At the top, slew stayed over the limit at SS on 9 pins after the ECO
       (run t11, worst 398.4 ps against 320 ps), on five nets: four driven
       straight by an SDFHx1 register's QN through 19 to 24 fF of routed wire
       along the spine's rows, two of those registers made RVT by the ECO's
       hold swaps, and one BUFx2, already SLVT, whose net detailed placement
       had stretched from 44 to 108 um after the placement's repair.
     - serious
     - Placement's repair runs again after detailed placement, on the nets
       that legalization stretched. The ECO's slew swaps make registers SLVT
       too where hold allows, and its hold swaps keep the drivers of nets
       above 80% of the slew limit.
     - ECO trial on run t11's router database: 1 pin left over the limit
       where run t11 left 9, hold and setup unchanged (run record "kmap run
       t12"). Run t12's sign-off: slew and capacitance within their limits
       at every corner (worst slew 314.5 ps at SS), no pin over the limit
       after routing, and ``SIGNOFF PASS kmap: 28 passed`` in ``make
       signoff`` of commit f68ce78 (run record "kmap run t12").
   * - DR-44
     - The partition's Liberty views disagreed with its routed netlist at
       every corner (``make check-liberty`` on run s10: 738, 655 and 635 of
       1,384 figures off at SS, TT and FF). The input constraints lacked the
       derates (setup up to 27.0 ps and hold up to 14.8 ps optimistic at SS),
       clock to output was the late path alone (the early path of
       ``res_slot[16]`` 31.5 ps shorter at SS), and output transitions lacked
       the partition's wire (44.8 ps low at SS). A top timed with these views
       reads hold at the partition's edge too well.
     - serious
     - The views' tables are measured again on the routed block after the
       writer, in the same one-corner session (``view_tables.tcl``):
       constraints with the SDC's derates, clock to output and transitions
       without them, and an early arc beside each clocked output's late arc,
       under complementary conditions on ``clk``. The liberty check reads
       parallel arcs as a top does and compares early transitions too.
     - ``make check-liberty`` on run s10's database with the new views: PASS
       at SS, TT and FF, 1,704 figures of 372 arcs, worst +0.32 ps; the
       writer's views fail the same check. Cases ``liberty_measured``,
       ``liberty_writer_wire`` and ``liberty_early_late`` in ``make
       check-faults``.
   * - DR-45
     - At the top, the clock-tree stage's setup margin of 110 ps fell short
       of the 113.5 ps of slack lost from the tree to sign-off at the 95th
       percentile (run t13). With 125 ps (run t14), the sign-off then failed
       on one hold endpoint by 0.24 ps at FF: ``u_bank1/res_key[29]`` through
       one RVT hold buffer into an RVT register in ``u_slot_alloc``. The
       path is launched inside the partition, so the ECO's threshold swaps of
       data cells and registers had nothing left to slow.
     - serious
     - The top's tree margin is 125 ps. For a hold miss left after its other
       swaps and launched by a partition, the post-route ECO makes the
       buffers that drive only that partition's clock pin RVT, and keeps the
       change only if the partition's inputs keep 25 ps of hold at every
       corner and its outputs 100 ps of setup at SS.
     - Run t14 (``make signoff`` of commit abbda06): the margin check
       covers every stage (125 ps carried against 105.1 ps lost at the
       tree). Run t16 (``make signoff`` of commit 3db0624, the ECO of commit
       91ee784, rebuilt from RTL): one feed buffer of ``u_bank1`` made RVT,
       hold +3.1 ps at FF on the path that failed, and ``SIGNOFF PASS kmap:
       28 passed`` (run record "kmap runs t14, t15 and t16").
   * - DR-46
     - The top's Liberty views were the view writer's (runs t12 to t16). They
       carry the three faults of DR-44 at ``kmap``'s edge, and the writer,
       which times the partitions through their views, ends the clock tree
       arcs at the partitions' clock pins and gives hold arcs to crossings
       whose hold check the SDC cuts, and setup arcs to the resets, which the
       SDC bounds instead. A chip that times the engine's side of the edge
       from these views reads it optimistically. On the top case of ``make
       check-faults`` (two flat blocks, a reset bound and a second clock) the
       writer's view has a hold arc that no path of the netlist matches and
       output transitions up to 29.4 ps short.
     - serious
     - A stage after the writer (``top-tables``,
       ``flow/kmap/view_tables.tcl``) measures the top's tables again, one
       corner to a session, on the routed top with the partitions' routed
       netlists and SPEF linked in under each instance: constraints with the
       SDC's derates, clock to output early and late and output transitions
       without them, the clock tree arcs over every register of the block,
       input capacitance over the whole net less the SDC's port load, reset
       arcs as recovery arcs that
       carry the SDC's bound, and no hold arc where the SDC cuts it. ``make
       check-liberty`` holds the top's views to the same flat timing at every
       corner, with the partition's bar.
     - Run t18's routed top at SS, with its sign-off's netlists and SPEF: the
       writer's view fails ``liberty_vs_flat`` (every one of 568 constraints
       off, hold up to 59.1 ps and the setup of ``ring_rst_n`` by 18.9 ns,
       early clock to output up to 534.5 ps late, output transitions up to
       307.7 ps short, the early clock tree 160.8 ps off, and hold arcs of
       ``scan_en`` to ``ring_clk`` that no path matches). The views that
       ``top-tables`` of commit 4c95a93 measured on run t18's databases pass
       it at SS, TT and FF: 8,065 figures of 1,207 arcs each, worst +0.29 ps
       (SS, output transition of ``scan_out[28]``), +0.10 ps (TT) and
       +0.10 ps (FF) (run record "kmap runs t17 and t18"). Cases
       ``liberty_top_measured`` (pass), ``liberty_top_writer``,
       ``liberty_top_port_load``, ``liberty_top_unlinked``,
       ``tables_top_partial`` and ``tables_top_no_block`` (fail) in ``make
       check-faults``.
   * - DR-47
     - The margin check's timing of the sign-off stage at the top
       (``scripts/endpoint_slacks.tcl``) started its 1,000 worst endpoints at
       -0.7 ps of setup, where the sign-off read +14.4 ps (runs t14 and t16).
       It read the SDC before the SPEF, so the SDC's port reference
       (``at_mean_arrival``) was the register nearest the mean arrival on
       unloaded wires, while the sign-off reads the extracted parasitics
       first. The port budgets then counted from another register, and the
       worst endpoint is a port path (``scan_in[25]``).
     - minor
     - The sign-off stage reads the SPEF, then the SDC, then the SPEF again,
       since a load set after the parasitics is timed wrongly until they are
       read again.
     - Run t18's routed top with its sign-off's SS SPEF, the old and the new
       script side by side: the old one's worst endpoint was ``scan_out[42]``
       at -0.7 ps, the new one reads it at +18.7 ps and its worst,
       ``u_bank6/scan_in[1]``, at +14.4 ps, which are the sign-off's output
       setup and setup slack. 623 endpoints moved, by up to 19.4 ps
       (``coord_key[10]``): the ports and the registers that inputs reach,
       since only the port reference changed (run record "kmap runs t17 and
       t18").
   * - DR-48
     - The run record of runs t14 to t16 and the README said that run t16's
       detailed router took other rounds than run t14's on the same inputs,
       so the router was not bound to repeat across machines. Run t16's
       rounds in the record (17,062, 3,279, 2,397, ...) were the router's
       ``Completing 100% with`` lines, and run t14's the ``Number of
       violations`` lines after them. A ``make signoff`` of commit 6fac2db
       on another machine of the same kind repeated run t14's rounds
       (24,605, 3,997, 2,807 and 46 violations, then 0), with run t16's
       figures at every stage.
     - minor
     - The record and the README give the ``Number of violations`` line of
       each round, and the statement is withdrawn.
     -
   * - DR-49
     - A 16-voxel burst into an idle block at (3923, 4009, 27) sends 95 of
       its 432 requests to bank 0 and 84 to bank 7. The crossbar gives a bank
       one request a cycle, so those requests back up in the lane key FIFOs,
       the voxel table's 8 tags run out, then the key FIFOs fill and the input
       register holds ``vox_ready`` low. The burst took 6.000 cycles per voxel
       against the limit of 4.0, (1345, 873, 1) took 5.733, and random
       origins up to 5.000. The twelve bursts that set the depths all ran at
       4.000.
     - major
     - ``kmap_voxel_in`` holds a queue of 12 voxels behind its input
       register. A voxel that the lane engines do not take at once moves into
       it. They take the first 5 voxels of a burst into an idle block whatever
       the banks do, so at most 10 wait, and ``vox_ready`` follows only the
       pacing through any 16-voxel burst, whatever the hash does with its
       keys. The uncontended path still loads the lane engines from the input
       register, so the latency is unchanged.
     - ``+test=peak``: bursts P0 to P15, with (3923, 4009, 27) and
       (1345, 873, 1), the two bursts that fill the queue deepest in the
       cycle model, (3885, 1936, 31) and (862, 3842, 22), and 16 random
       origins from the run's seed, every one at 4.000 at seeds 1 to 8 (P14
       and P15 at seeds 1 to 3). The same run fails on the RTL before the
       queue at seeds 1 to 3, and with the queue's room check stopped at 4
       entries P14 and P15 run at 5.200 and 4.867. ``+test=latency`` gives
       16 cycles and ``+test=workload`` 4.398 cycles per voxel.
   * - DR-50
     - Both levels' SDCs held ``scan_en`` by case analysis in both sign-off
       modes, at 0 in function and at 1 in shift, so no path from it was timed
       for setup or hold at sign-off. It reaches about 37,000 scan flops and
       365 clock-gate test enables, and a late or early change at the switch
       between shift and capture would have been seen only on the tester.
     - major
     - Shift mode leaves ``scan_en`` free at both levels, so its paths are
       timed at the shift period with the scan port budget. At the top the
       crossings' setup bound and hold exception from ``clk`` start at its
       registers, so ``scan_en`` is timed to the flops of chain 43 on
       ``ring_clk`` like any input, setup and hold. Function still holds it at
       0.
     - The shift mode's timing reports of both levels' sign-off show the paths
       from ``scan_en``, setup and hold, at SS and FF: at the top 13,949
       endpoints, setup +4,359.6 ps at SS and hold +39.5 ps at FF (run record
       "kmap run t19").
   * - DR-51
     - In run t19 the clock tree stage left the clock gates of ``u_pair_out``
       lane 0 entries 2 and 3 at the north edge beside their registers, 127 um
       from the INVx1 cells at the spine that drive their enables and 180 um
       from their clock buffer. The tree builder roots each gated net at the
       centre of its registers and moves the gate there, after the taps above
       it have been built where the gate stood: it moved 182 of the 377 gates
       more than 10 um. The two enables reached 598.7 ps at SS and the clock
       pins 330.8 ps against the 320 ps limit, and one INVx1 output 47.04 fF
       against 46.08 fF. No stage after the tree sized or buffered those nets.
     - major
     - Open. The post-route ECO sizes the driver of a net still over the
       slew limit, or itself over its load limit, in the free sites beside it
       and routes its nets again: INVx5, INVx3 and BUFx24 here. Its ECO route
       stopped on a pin without an access point, on a net that the ECO had
       not touched (``DRT-1231``), so it now routes that pin's net too and
       starts again. That cleared the enables and the load, but the 180 um
       wire still sets the gates' clock pins' slew. The tree stage now puts
       every gate at the centre of its registers before the taps are grouped,
       and repairs the nets that the move stretches after the tree (commit
       2db3af7). On run t19's placement that left no pin over the slew limit
       at the tree stage (enables 62 ps and clock pins 35 ps there, against
       543 and 232 ps in run t19). Run t22 is the top built from that tree
       stage.
     - Top sign-off of run t20, the ECO on run t19's routed database: the
       electrical check is open on the two clock pins alone, at 321.6 ps at
       SS and 325.1 ps at FF (run record "kmap run t20"). Run t22: its ECO
       found no pin over the slew limit (the worst 279.8 ps on the flow's
       extraction), and its timing checks, run alone after its whole
       sign-off was stopped, gave electrical PASS at every corner (no pin over, worst slew 279.8 ps at SS) and slack PASS (run record "kmap run t22").
