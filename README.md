<!-- ========================================================================
     README.md  Ilheus-KMAP kernel-map builder, status and use
     ======================================================================== -->

# Ilheus-KMAP

Ilheus-KMAP builds the kernel map of a 3x3x3 sparse convolution for a lidar
perception accelerator. Every input voxel is expanded into up to 27 shifted
keys, each key is hashed into one of eight banks and looked up or inserted in
an open-addressing table there, and every key leaves the block as a
kernel-map pair (input index, output slot, offset). New keys also leave on a
coordinate stream with their slot. The block is implemented in ASAP7 at
800 MHz with OpenROAD-flow-scripts as two levels: the top `kmap` and the hash
bank partition `kmap_bank`, hardened once and placed eight times with four
256x64 SRAMs each (32 in all).

![Routed top level](runs/kmap.png)

The picture is the final GDS of the top level of run t11 (RTL of commit
e81cf63, `make signoff` of commit fc4e2a0, record runs/kmap-t10.rst): eight
partitions in two mirrored rows around the spine that holds the top's logic,
with the stream pins along the north edge. The routed partition of run s7 (the
same database as runs s8 and s10) is in runs/kmap_bank.png, and the drop maps
of run t7's rails in runs/kmap-drop-vdd.png and runs/kmap-drop-vss.png.

**Status.** The partition `kmap_bank` is signed off: rebuilt from RTL on a
replaced machine as run s10 (the same database as runs s7 and s8), its
sign-off gave `SIGNOFF PASS kmap_bank: 28 passed`
(runs/excerpts/kmap_bank-signoff-s10.txt). The top `kmap` is not signed off.
Run t10 (runs/kmap-t10.rst) found the causes of run t9's misses: every slew
miss on one net of 74 loads, the hold miss on paths whose data cells were RVT
already, and the router's shorts left by an ECO route of too few rounds. Run
t11 carries a fix for each (fanout limit of 32 at placement, register swaps
for hold in the ECO, an ECO route of the violating nets alone for five
rounds). Its ECO took the router's 5 violations to 0. The top's sign-off in
`make signoff SIGNOFF_ARGS=--record` of commit fc4e2a0 (pending of commit
266dee1) gave `SIGNOFF OPEN kmap (not signed off): 27 passed; open:
electrical` (runs/excerpts/kmap-signoff-t11.txt): setup and hold are met in
both modes at every corner (worst setup +18.3 ps at SS, worst hold +2.7 ps at
FF), routing, DRC and LVS are clean, the drop is 1.42%, and the one open item
is slew at SS on 9 pins, worst 398.4 ps against 320 ps, on nets that
registers drive straight through long wire (`signoff/pending`). The run wrote
its figures to runs/signoff.csv. Its own checks (runs/excerpts/kmap-own-checks-t11.txt)
pass flat timing through both levels in both modes and corners, scan shift,
four-state reset, SLVT share, floorplan and margin correlation at both
levels, and fail RC correlation at the top (C of M5 +14.1%) and the liberty
check on the partition's views; the hand-off and the pin check pass. The RTL is frozen at commit e81cf63.

## Targets and results

The targets are the specification's (signoff/kmap.limits.toml,
signoff/kmap_bank.limits.toml and the requirements). "Partition sign-off" is
the partition's sign-off in `make signoff` of commit 49195f9 on run s8 (SIGNOFF
PASS, 28 checks, runs/excerpts/kmap_bank-signoff-s8.txt); runs s8 and s10 are
the same database as run s7, whose figures runs/kmap_bank-s7.rst gives, and run
s10's sign-off gave the same figures. "Top sign-off"
is the top's sign-off in `make signoff SIGNOFF_ARGS=--record` of commit
fc4e2a0 (pending of commit 266dee1) on run t11 (runs/kmap-t10.rst,
runs/excerpts/kmap-signoff-t11.txt): `SIGNOFF OPEN kmap: 27 passed; open:
electrical`. Rows marked t7 are from run t7 (runs/kmap-t7.rst) and have not
been measured again. The own checks' rows are from that run unless they name another.

| target | limit | measured | run and commit |
|---|---|---|---|
| Sustained rate, workload at 50% load | at most 5.0 cycles per voxel (4.5 planned) | 4.400 | bench `+test=workload`, partition sign-off |
| Peak rate, twelve 16-voxel bursts P0 to P11 | at most 4.0 cycles per voxel in each | 4.000 in every burst | bench `+test=peak`, same run |
| First-probe latency, every offset and bank | at most 16 cycles | 16 | bench `+test=latency`, same run |
| Bench on RTL | every run passes | 11 of 11 runs, 14 of 14 items | partition sign-off; CI on commit 54d3f57 |
| Coverage, lines and branches | at least 90% | top 100% (1,131 lines) and 100% (387 branches); partition 100% and 100% | `signoff --only bench,coverage,mutants` on the RTL of commit 52d50e7 (the scan ports widened after it); partition sign-off; CI on commit eca58d3 |
| Mutants | 85% of 30, 70% of 20 in control | top 30 of 30, 20 of 20; partition 30 of 30, 19 of 20 (one kept as equivalent, with its reason) | same runs |
| Partition setup at 800 MHz | slack at least 0, every mode and corner | +16.4 ps (func, SS), +170.7 ps (TT), +238.8 ps (FF), +3,883 ps (shift, SS) | partition sign-off (figures of run s7) |
| Partition hold | slack at least 0 | +28.1 ps (SS), +17.9 ps (TT), +7.5 ps (FF) | same run |
| Partition clock | slew at most 60 ps, port skew at most 62.5 ps | 14.7 ps; port skew 15.5 ps (SS) | same run |
| Partition slew | at most 320 ps | 306.5 ps (SS) | same run |
| Partition routing, DRC, LVS | no violation | 0 router violations, 0 DRC violations, LVS clean | same run |
| Partition static drop | at most 0.5% | 0.237% | same run |
| Partition power on the workload | reported | 29.06 mW at TT (estimate: each SRAM is the configured 3 mW) | same run |
| Partition final netlist simulation | every run passes | 11 of 11 from three random starts and all ones | same run |
| Partition starting utilization | 53% | 52.5% | `check_floorplan` on run s6 |
| Partition size | about 22,000 instances | 23,900 cells at synthesis, 21,393 at sign-off | partition sign-off |
| Top size | 48,000 cells planned, at most 72,000 | 61,716 cells besides the partitions, buffers and ties aside (66,552 at synthesis) | top sign-off (run t11) |
| Top setup at 800 MHz | slack at least 0, every mode and corner | +18.3 ps (func, SS), +148.0 ps (TT), +210.0 ps (FF); shift +171.3, +419.5, +563.0 ps; flat across both levels +16.4 ps (SS), +209.4 ps (FF) | top sign-off (run t11); `flat_timing` (run t11) |
| Top hold | slack at least 0 | +29.1 ps (SS), +14.7 ps (TT), +2.7 ps (FF), the same in both modes; flat +29.1 ps (SS), +2.7 ps (FF) | same runs |
| Top clock tree | slew at most 60 ps, port skew at most 62.5 ps | 32.0 ps; port skew 34.1 ps; mean register arrival 684.9 ps (SS) in the final report | top sign-off (run t11) |
| Top slew | at most 320 ps | 398.4 ps at SS, 9 pins over, a miss (open in `signoff/pending`); TT and FF within the limit | top sign-off (run t11) |
| Top routing, DRC, LVS | no violation | 0 router violations after the ECO route (5 before), 0 DRC violations, LVS clean | top sign-off (run t11) |
| Top static drop | at most 1.5% | 1.42% (9.93 mV), the ir group's figure (estimate: SRAMs at 3 mW) | top sign-off (run t11) |
| Top power on the workload | reported | 254.5 mW at TT (estimate: each partition counts with its own run's 29.06 mW) | top sign-off (run t11) |
| Spine global route (DR-5) | no overflow | 0 overflow after 14 rounds | run t7 (flow of commit c75e13a) |
| Channels between partitions | at most 12 um | 11.98 um | `check_floorplan` on run t7 |
| SLVT share | at most 32% per level | partition 8.6%, top 10.0% | `slvt_share` on the sign-off netlists of runs s10 and t11 (make signoff of commit fc4e2a0) |
| Scan | chains of at most 1,200 flops, every chain shifts | partition 4 chains of 762 to 763, top 44 chains of 455 to 1,140 flops, `scan_shift_sim` PASS at both levels | sign-off netlists of runs s10 and t11 |
| Four-state reset | no control output unknown | PASS at both levels | `reset_xcheck` on the sign-off netlists of runs s10 and t11 |
| RC correlation | within 5% per layer | partition PASS, every layer within 1.7%; top FAIL, C of M5 +14.1% (6.5% of the wire), every other layer within 3.3% | `rc_correlation` on runs s10 and t11 |
| Margin correlation | margin covers the 95th percentile of slack lost | partition PASS (55, 50, 15 ps against 33.4, 28.7, 3.8); top PASS (180, 110, 80 ps against 127.3, 100.6, 51.8) | `margin_correlation` on runs s10 and t11 |
| Flat timing | both levels, both corners and modes | PASS: func SS setup +16.4 ps and hold +29.1 ps; func FF setup +209.4 ps and hold +2.7 ps; shift SS +171.3 ps and +29.1 ps; shift FF +563.0 ps and +3.9 ps | `flat_timing` on run t11 with partition run s10 |

## Closed and open

Closed:
- Specification, interface, design review (DR-1 to DR-42, each with the run that covers it and its result) and integration notes in doc/.
- Reference, cycle and Murphi models (model/); the cycle model gives the RTL's 4.000 on every peak burst.
- Full RTL of both levels, frozen at e81cf63: a clock gate per storage entry (365 gates), key FIFOs of 18 and coordinate FIFOs of 8 entries, the snapshot handshake out of the core reset, and 44 scan ports. The self-checking bench passes its eleven runs on it, with 100% of lines and branches covered at both levels.
- The partition from RTL to GDS and views, signed off: `SIGNOFF PASS` in `make signoff` of commit 49195f9 (run s8), on run s10 (rebuilt from RTL on a replaced machine) and with `--release` on run s7.
- The top from RTL to GDS and views at full size (run t11, by `make signoff` of commit fc4e2a0 from a clean clone): setup and hold met in both modes at every corner, 0 router violations, DRC and LVS clean, drop 1.42%, gate-level simulation and RTL match of the ECO's netlist passing, flat timing through both levels passing; 27 of its 28 sign-off groups pass, slew at SS stays open.
- CI (`make ci`) in three lanes, with `make check-rst` parsing every document; `.ci/run` in a fresh clone with an empty HOME passed 14 of 14 steps on commit 8e867e7 (828 s on an idle machine), on commit 54d3f57 (1,392 s on 5 cores beside the top's detailed route) on commit eca58d3 (749 s, beside a global-route trial at low priority) and on commit 07f2e9a (750 s, idle machine) and on commit b153c09 (1,260 s beside the partition's flow). CI passed 14 of 14 on commit 6934da1 (762 s), on commit 5f64fe7 (1,363 s on 5 cores beside the top's flow), on commit b6c8121 (2,099 s at low priority beside the top's sign-off) and on commit 43650bb (686 s, idle machine); the commits after it change only the integration notes, the run records, the pending list and this README, and `make check-rst` and `signoff validate` pass on them.

Open (the misses of a sign-off stand in `signoff/pending` with their figures):
- The top is not signed off: its sign-off of run t11 is OPEN on slew alone (next item); every other group passes, where run t9 failed slack, LVS and routing.
- The top's slew: 9 pins over the limit at SS in run t11's sign-off (TT and FF pass), worst 398.4 ps against 320 ps, on nets driven straight by SDFHx1 registers through long routed wire; the ECO's slew swaps leave registers alone, and its hold swaps made two of them RVT.
- The router's violations beside the spine's supply stacks recur at the same row edge (y = 147.40 um) in runs t9 to t11; the ECO route clears them, the stacks themselves are unchanged.
- RC correlation at the top fails on M5 (C +14.1% against run t7's fit, 6.5% of the wire), and the liberty check fails on the partition's views (see `signoff/pending`); flat timing is the check of record across the partition's edge and passes.
- The testbench's eleven runs took 41 to 43 s of simulation on a loaded machine, over the specification's 40 s.
- The output stage of two entries stands twice in the RTL (kmap_coord_out and kmap_pair_out) rather than as one module; the RTL is frozen.
- The workload's whole-frame ratio of new outputs per voxel is 5.75, above 5, so the sustained target is met only on the tile window that the specification defines (design review DR-18).

## Release 1.0

Release 1.0 is not tagged, since the top is not signed off. `signoff run
--release` on partition run s7 gave `SIGNOFF PASS kmap_bank: 29 passed`
(runs/excerpts/kmap_bank-signoff-s7.txt), and the partition's sign-off in
`make signoff` of commits 49195f9 (run s8) and fc4e2a0 (run s10) gave `SIGNOFF
PASS`; the top's gave `SIGNOFF OPEN` on slew alone (run t11). To rebuild this
state, run `make signoff` from a clean checkout; `make signoff
SIGNOFF_ARGS=--record` also writes runs/signoff.csv.

## Use

The project needs these tools, all installed on the build machine: the
`signoff` command (the project's sign-off; only `SIGNOFF PASS` is signed off),
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`, asap7 platform), Yosys with
`read_slang`, Verilator 5, Icarus Verilog, KLayout and Python 3 with NumPy.
`make model` also needs the Debian package `rumur`.

| command | what it does |
|---|---|
| `make ci` | the test command of every landing (what `.ci/run` calls), in three lanes side by side: sign-off of lock, design, bench, coverage and mutants, and the partition's coverage; the partition through global placement with its gate checks; early sign-off of both levels; the floorplan and scan checks; each own check failing on a bad input |
| `make check-faults` | shows each of the project's own checks failing on a bad input |
| `make model` | the Murphi models of the bank pipeline and the message protocol (outside CI) |
| `make cases` | regenerates tests/cases from the Python models |
| `make bank-place` (and `bank-cts`, `bank-grt`, `bank-route`, `bank-final`, `bank-abstract`) | the partition flow by stage |
| `make top-place` (and `top-cts`, `top-grt`, `top-route`, `top-eco`, `top-final`, `top-views`, `top-picture`) | the top flow by stage, on the partition's views |
| `make signoff` | both levels to GDS, the sign-off command on each and the own checks (hours; outside CI) |
| `make checks` | the own checks on the sign-off runs of both levels |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC of both levels into build/handoff |
| `make drop-maps` | pictures of the top's drop per rail, from its sign-off's drop analysis, into runs/ |

`build/` holds every result and is never committed; make rebuilds it from
the committed files. A stage is redone when the content of its inputs
changes.

## Repository

| folder | contents |
|---|---|
| rtl/ | Verilog of the top and the partition, one module per file |
| tb/ | the self-checking top-level testbench and the SRAM simulation model |
| model/ | reference model, cycle model, workload generator, Murphi models |
| tests/cases/ | generated workload, hash vectors and bad inputs of the own checks |
| constraints/ | SDC of both levels by mode |
| flow/ | technology setup generator, ORFS configurations and hooks of both levels |
| scripts/ | the project's own checks |
| signoff/ | sign-off configurations, locked limits and the pending list |
| doc/ | specification, interface, design review and integration notes |
| runs/ | run table, run records, report excerpts and layout pictures |
