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

The picture is the final GDS of the top level of run t12 (RTL of commit
e81cf63, `make signoff` of commit f68ce78, record runs/kmap-t12.rst): eight
partitions in two mirrored rows around the spine that holds the top's logic,
with the stream pins along the north edge. The routed partition of run s7 (the
same database as runs s8 and s10) is in runs/kmap_bank.png, and the drop maps
of run t7's rails in runs/kmap-drop-vdd.png and runs/kmap-drop-vss.png.

**Status.** Both levels are signed off. `make signoff SIGNOFF_ARGS=--record`
of commit f68ce78, run in a clean clone, gave the verdicts below. The top was
rebuilt from synthesis: `make top-route` at commit 648dd7f, whose stage keys
are the same, built it up to detailed routing in that clone just before. The
partition's flow was cached from run s10. The pending list of commit 0de6f5a,
which only drops the top's slew row, was pulled in before the top's sign-off
started. The verdicts were
`SIGNOFF PASS kmap_bank: 27 passed` on partition run s10 (`record` not
applicable, since the run recorded its figures;
runs/excerpts/kmap_bank-signoff-t12.txt) and `SIGNOFF PASS kmap: 28 passed` on
top run t12 (runs/excerpts/kmap-signoff-t12.txt). Run t12 cured run t11's one
open item, slew at SS on 9 pins, at its causes: placement's repair runs again
on the nets that legalization stretched, and the ECO makes registers SLVT for
slew where hold allows and keeps the drivers of nets near the slew limit out
of its hold swaps. No pin was over the limit after routing, and detailed
routing ended with 0 violations. Its own checks (runs/excerpts/kmap-own-checks-t12.txt) pass
flat timing through both levels in both modes and corners, scan shift,
four-state reset, SLVT share, RC correlation and margin correlation at both
levels; the liberty check fails on the partition's views (`signoff/pending`),
and the final floorplan check failed in that step on the top's scan chains,
because its chain tracer looked through at most four buffers. With twelve
(commit 19ebfa0) it passes on the same databases; no whole `make signoff` has
run with that fix yet. The hand-off and the pin check pass. The RTL is frozen
at commit e81cf63.

## Targets and results

The targets are the specification's (signoff/kmap.limits.toml,
signoff/kmap_bank.limits.toml and the requirements). "Partition sign-off" is
the partition's sign-off in `make signoff` of commit f68ce78 on run s10 (SIGNOFF
PASS, 27 checks with `record` not applicable,
runs/excerpts/kmap_bank-signoff-t12.txt); runs s8 and s10 are the same
database as run s7, whose figures runs/kmap_bank-s7.rst gives, and every
sign-off of it gave the same figures. "Top sign-off" is the top's sign-off in
that `make signoff` on run t12 (runs/kmap-t12.rst,
runs/excerpts/kmap-signoff-t12.txt): `SIGNOFF PASS kmap: 28 passed`. Rows
marked t7 are from run t7 (runs/kmap-t7.rst) and have not been measured again.
The own checks' rows are from the step `own-checks` of that `make signoff`
unless they name another run.

| target | limit | measured | run and commit |
|---|---|---|---|
| Sustained rate, workload at 50% load | at most 5.0 cycles per voxel (4.5 planned) | 4.400 | bench `+test=workload`, top sign-off |
| Peak rate, twelve 16-voxel bursts P0 to P11 | at most 4.0 cycles per voxel in each | 4.000 in every burst | bench `+test=peak`, same run |
| First-probe latency, every offset and bank | at most 16 cycles | 16 | bench `+test=latency`, same run |
| Bench on RTL | every run passes | 11 of 11 runs, 15 of 15 items | top sign-off; CI on commit 648dd7f |
| Coverage, lines and branches | at least 90% | top 100% (1,131 lines) and 100% (387 branches); partition 100% and 100% | `signoff --only bench,coverage,mutants` on the RTL of commit 52d50e7 (the scan ports widened after it); top and partition sign-off; CI on commit 648dd7f |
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
| Top size | 48,000 cells planned, at most 72,000 | 61,716 cells besides the partitions, buffers and ties aside (66,552 at synthesis); 88,711 placed | top sign-off (run t12) |
| Top setup at 800 MHz | slack at least 0, every mode and corner | +9.2 ps (func, SS), +137.7 ps (TT), +203.0 ps (FF); shift +173.4, +421.4, +564.4 ps; flat across both levels +3.2 ps (SS), +201.5 ps (FF) | top sign-off (run t12); `flat_timing` (run t12) |
| Top hold | slack at least 0 | +31.4 ps (SS), +16.8 ps (TT), +8.3 ps (FF), the same in both modes; flat +31.0 ps (SS), +7.5 ps (FF) | same runs |
| Top clock tree | slew at most 60 ps, port skew at most 62.5 ps | 32.0 ps; port skew 42.8 ps; mean register arrival 694.3 ps (SS) | top sign-off (run t12) |
| Top slew and capacitance | slew at most 320 ps | 0 pins over; worst 314.5 ps at SS, 227.4 ps at TT, 188.2 ps at FF; capacitance worst 18.6 fF against 23.04 fF | top sign-off (run t12) |
| Top routing, DRC, LVS | no violation | 0 router violations (no ECO route needed), 0 DRC violations, LVS clean | top sign-off (run t12) |
| Top static drop | at most 1.5% | 1.42% on VDD (9.93 mV), 1.27% on VSS (8.91 mV) (estimate: SRAMs at 3 mW) | top sign-off (run t12) |
| Top power on the workload | reported | 254.5 mW at TT (estimate: each partition counts with its own run's 29.06 mW) | top sign-off (run t12) |
| Spine global route (DR-5) | no overflow | 0 overflow (16.2% of the resource used) | run t12's global route |
| Channels between partitions | at most 12 um | 11.98 um | `check_floorplan` on run t12 (as on run t7) |
| SLVT share | at most 32% per level | partition 8.6%, top 10.1% | `slvt_share` on the sign-off netlists of runs s10 and t12 |
| Scan | chains of at most 1,200 flops, every chain shifts | partition 4 chains of 762 to 763, top 44 chains of 455 to 1,140 flops, `scan_shift_sim` PASS at both levels; `check_floorplan` finds every scan flop of the top on its 44 chains (after the tracer's fix, on the same database) | sign-off netlists of runs s10 and t12 |
| Four-state reset | no control output unknown | PASS at both levels | `reset_xcheck` on the sign-off netlists of runs s10 and t12 |
| RC correlation | within 5% per layer | PASS at both levels: partition every layer within 1.7%, top every layer within 4.4% (C of M2 -4.4%, of M5 -2.3% with run t11's fit) | `rc_correlation` on runs s10 and t12 |
| Margin correlation | margin covers the 95th percentile of slack lost | partition PASS (55, 50, 15 ps against 33.4, 28.7, 3.8); top PASS (180, 110, 80 ps against 134.2, 98.4, 54.9) | `margin_correlation` on runs s10 and t12 |
| Flat timing | both levels, both corners and modes | PASS: func SS setup +3.2 ps and hold +31.0 ps; func FF setup +201.5 ps and hold +7.5 ps; shift SS +173.4 ps and +31.0 ps; shift FF +564.4 ps and +7.5 ps | `flat_timing` on run t12 with partition run s10 |

## Closed and open

Closed:
- Specification, interface, design review (DR-1 to DR-43, each with the run that covers it and its result) and integration notes in doc/.
- Reference, cycle and Murphi models (model/); the cycle model gives the RTL's 4.000 on every peak burst.
- Full RTL of both levels, frozen at e81cf63: a clock gate per storage entry (365 gates), key FIFOs of 18 and coordinate FIFOs of 8 entries, the snapshot handshake out of the core reset, and 44 scan ports. The self-checking bench passes its eleven runs on it, with 100% of lines and branches covered at both levels.
- The partition from RTL to GDS and views, signed off: `SIGNOFF PASS` in `make signoff` of commits 49195f9 (run s8), fc4e2a0 and f68ce78 (run s10, rebuilt from RTL on a replaced machine) and with `--release` on runs s7 and s10 (`make release`, 28 passed).
- The top from RTL to GDS and views at full size, signed off: `SIGNOFF PASS kmap: 28 passed` on run t12 in `make signoff` of commit f68ce78 from a clean clone. Setup and hold are met in both modes at every corner, slew and capacitance within their limits, 0 router violations with no ECO route, DRC and LVS clean, drop 1.42%, and gate-level simulation and the RTL match of the ECO's netlist pass. `make release` gave `SIGNOFF PASS kmap: 29 passed` on the same database.
- CI (`make ci`) in three lanes, with `make check-rst` parsing every document; `.ci/run` in a fresh clone with an empty HOME passed 14 of 14 steps on commit 8e867e7 (828 s on an idle machine), on commits 54d3f57, eca58d3, 07f2e9a and b153c09, on commits 6934da1 (762 s), 5f64fe7, b6c8121 and 43650bb (686 s, idle machine), on commit 648dd7f (1,382 s on 5 cores beside the top's flow of run t12), on commit bed685a (700 s, idle machine) and on commit 59dcf35 (711 s, idle machine); the commits after 59dcf35 change only this README.

Open (the misses of a sign-off stand in `signoff/pending` with their figures):
- The liberty check fails on the partition's views (738, 655 and 635 of 1,384 figures off at SS, TT and FF, in `signoff/pending`): the view writer leaves the on-chip variation derates out of the input constraints, writes clock to output from the late path alone and leaves the partition's own wire out of output transitions. Flat timing through both levels is the check of record across the partition's edge and passes.
- The own checks' step of run t12's `make signoff` failed `check-floorplan-final`: the chain tracer lost one chain and 224 flops of the top because it looked through at most four buffers. With twelve it passes on the same databases (runs/excerpts/kmap-own-checks-t12.txt), and the final netlist shifts all 44 chains; no whole `make signoff` has run with the fixed tracer yet.
- The testbench's eleven runs took 41 to 43 s of simulation on a loaded machine, over the specification's 40 s.
- The output stage of two entries stands twice in the RTL (kmap_coord_out and kmap_pair_out) rather than as one module; the RTL is frozen.
- The workload's whole-frame ratio of new outputs per voxel is 5.75, above 5, so the sustained target is met only on the tile window that the specification defines (design review DR-18).
- Thin margins on run t12: setup +9.2 ps at SS (the port path from `pair_ready` to pair lane 1's skid register; +3.2 ps in flat timing), hold +8.3 ps at FF, and the worst slew 314.5 ps against 320 ps at SS on a net that a register drives along the spine's rows. A later change of the top's placement or tree can break them.
- The router's shorts beside the spine's supply stacks (runs t8 to t11, at the row edge y = 147.40 um) did not occur in run t12, but the stacks are unchanged, so they can return; the ECO route is kept for them.

## Release 1.0

Release 1.0 is the annotated tag `v1.0`. It holds the RTL frozen at commit
e81cf63 and the flow, constraints and sign-off configuration of commit
f68ce78, whose `make signoff SIGNOFF_ARGS=--record` (run t12, on partition run
s10) gave `SIGNOFF PASS` at both levels. The commits from f68ce78 to the tag
change the pending list, runs/signoff.csv (as run t12 recorded it), the run
table and records, the documents, this README, the layout picture and the
floorplan check's chain tracer; no RTL,
constraint, flow or sign-off configuration file. `make release` (`signoff run
--release` on both levels) on the databases of that run, in the clean clone at
commit 19ebfa0, gave `SIGNOFF PASS kmap_bank: 28 passed`
(runs/excerpts/kmap_bank-release-t12.txt) and `SIGNOFF PASS kmap: 29 passed`
(runs/excerpts/kmap-release-t12.txt).

It contains, from `make handoff`: GDS, LEF, Liberty per corner (SS, TT, FF),
netlist, SPEF per corner and SDC per mode (func, shift) of both levels, in
build/handoff, which are built and never committed. To rebuild it, run `make
signoff` and then `make release` from a clean checkout. Run t12's `make
signoff` took 6,998 s, with the partition's flow cached and the top's flow
built to detailed routing before it (about 70 minutes on 10 threads, from
synthesis). From an empty
cache, the partition's flow adds about 78 minutes on 4 threads.

Open items in `signoff/pending`: the liberty check on the partition's views
(own check). The other open items are listed under "Closed and open".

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
| `make release` | `signoff run --release` on both levels, on the databases that `make signoff` built, into build/signoff/release (about an hour) |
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
