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

The picture is the final GDS of the top level of run t13 (RTL of commit
e81cf63, `make signoff` of commit 3359a83, record runs/kmap-t13.rst): eight
partitions in two mirrored rows around the spine that holds the top's logic,
with the stream pins along the north edge. The routed partition of run s7 (the
same database as runs s8, s10 and s11) is in runs/kmap_bank.png, and the drop
maps of run t7's rails in runs/kmap-drop-vdd.png and runs/kmap-drop-vss.png.

**Status.** Both levels are signed off. `make signoff SIGNOFF_ARGS=--record`
of commit 3359a83, run in a clean clone, gave `SIGNOFF PASS kmap_bank: 27
passed` on partition run s11 (`record` not applicable, since the run recorded
its figures; runs/excerpts/kmap_bank-signoff-t13.txt) and `SIGNOFF PASS kmap:
28 passed` on top run t13 (runs/excerpts/kmap-signoff-t13.txt). Run s11 is the
database of run s10 with new views: the partition's Liberty tables are now
measured on the routed block after the view writer, with the derates in the
input constraints, an early clock-to-output arc beside each late one and the
partition's own wire in the output transitions (`flow/common/view_tables.tcl`,
finding DR-44). The top was rebuilt from synthesis on these views in the same
run. Its own checks (runs/excerpts/kmap-own-checks-t13.txt) pass flat timing
through both levels in both modes and corners, scan shift, four-state reset,
SLVT share, the final floorplan check (with the chain tracer fixed after run
t12), RC correlation at both levels, margin correlation at the partition, and
the liberty check, whose partition views now agree with the routed netlist at
every corner. Margin correlation fails at the top's clock-tree stage, where
113.5 ps of setup slack was lost to sign-off against a margin of 110 ps
(`signoff/pending`). The hand-off and the pin check pass. The RTL is frozen at commit e81cf63.

**Since run t13.** Commit abbda06 raises the top's setup margin at the
clock tree from 110 to 125 ps, for the margin miss above. Its `make signoff`
(run t14, runs/kmap-t15.rst) passed every own check, margin correlation
included (125 ps carried against 105.1 ps lost at the tree), but the top's
sign-off failed: `SIGNOFF FAIL kmap (not signed off): 27 passed; failed:
slack`, hold -0.24 ps at FF on one endpoint, from `u_bank1/res_key[29]`
(runs/excerpts/kmap-signoff-t14.txt). Commit 91ee784 lets the post-route ECO
make a partition's own clock feed RVT for such a miss. Run t15, its `make
signoff` from run t14's routed database, had not finished when this was
committed; until it has, the figures below are those of run t13 and commit
3359a83.

## Targets and results

The targets are the specification's (signoff/kmap.limits.toml,
signoff/kmap_bank.limits.toml and the requirements). "Partition sign-off" is
the partition's sign-off in `make signoff` of commit 3359a83 on run s11 (SIGNOFF
PASS, 27 checks with `record` not applicable,
runs/excerpts/kmap_bank-signoff-t13.txt); runs s8, s10 and s11 are the same
database as run s7, whose figures runs/kmap_bank-s7.rst gives, and every
sign-off of it gave the same figures. "Top sign-off" is the top's sign-off in
that `make signoff` on run t13 (runs/kmap-t13.rst,
runs/excerpts/kmap-signoff-t13.txt): `SIGNOFF PASS kmap: 28 passed`. Rows
marked t7 are from run t7 (runs/kmap-t7.rst) and have not been measured again.
The own checks' rows are from the step `own-checks` of that `make signoff`
unless they name another run.

| target | limit | measured | run and commit |
|---|---|---|---|
| Sustained rate, workload at 50% load | at most 5.0 cycles per voxel (4.5 planned) | 4.400 | bench `+test=workload`, top sign-off |
| Peak rate, twelve 16-voxel bursts P0 to P11 | at most 4.0 cycles per voxel in each | 4.000 in every burst | bench `+test=peak`, same run |
| First-probe latency, every offset and bank | at most 16 cycles | 16 | bench `+test=latency`, same run |
| Bench on RTL | every run passes | 11 of 11 runs, 15 of 15 items | top sign-off; CI on commit 862ed96 |
| Coverage, lines and branches | at least 90% | top 100% (1,131 lines) and 100% (387 branches); partition 100% and 100% | `signoff --only bench,coverage,mutants` on the RTL of commit 52d50e7 (the scan ports widened after it); top and partition sign-off; CI on commit 648dd7f |
| Mutants | 85% of 30, 70% of 20 in control | top 30 of 30, 20 of 20; partition 30 of 30, 19 of 20 (one kept as equivalent, with its reason) | same runs |
| Partition setup at 800 MHz | slack at least 0, every mode and corner | +16.4 ps (func, SS), +170.7 ps (TT), +238.8 ps (FF), +3,883 ps (shift, SS) | partition sign-off (run s11, commit 3359a83; the same figures as run s7) |
| Partition hold | slack at least 0 | +28.1 ps (SS), +17.9 ps (TT), +7.5 ps (FF) | same run |
| Partition clock | slew at most 60 ps, port skew at most 62.5 ps | 14.7 ps; port skew 15.5 ps (SS) | same run |
| Partition slew | at most 320 ps | 306.5 ps (SS) | same run |
| Partition routing, DRC, LVS | no violation | 0 router violations, 0 DRC violations, LVS clean | same run |
| Partition static drop | at most 0.5% | 0.237% | same run |
| Partition power on the workload | reported | 29.06 mW at TT (estimate: each SRAM is the configured 3 mW) | same run |
| Partition final netlist simulation | every run passes | 11 of 11 from three random starts and all ones | same run |
| Partition starting utilization | 53% | 52.5% | `check_floorplan` on run s6 |
| Partition size | about 22,000 instances | 23,900 cells at synthesis, 21,393 at sign-off | partition sign-off |
| Top size | 48,000 cells planned, at most 72,000 | 61,716 cells besides the partitions, buffers and ties aside (66,552 at synthesis); 88,884 placed | top sign-off (run t13) |
| Top setup at 800 MHz | slack at least 0, every mode and corner | +10.6 ps (func, SS), +168.4 ps (TT), +244.0 ps (FF); shift +178.7, +439.8, +568.2 ps; flat across both levels +8.8 ps (SS), +244.4 ps (FF) | top sign-off (run t13); `flat_timing` (run t13) |
| Top hold | slack at least 0 | +24.5 ps (SS), +11.1 ps (TT), +3.0 ps (FF), the same in both modes; flat +27.3 ps (SS), +4.9 ps (FF) | same runs |
| Top clock tree | slew at most 60 ps, port skew at most 62.5 ps | 31.8 ps; port skew 33.7 ps; mean register arrival 690.2 ps (SS) | top sign-off (run t13) |
| Top slew and capacitance | slew at most 320 ps | 0 pins over; worst 307.7 ps at SS, 237.1 ps at TT and at FF (the same pin, as the sign-off reports it); capacitance worst 19.2 fF against 23.04 fF | top sign-off (run t13) |
| Top routing, DRC, LVS | no violation | 0 router violations (no ECO route needed), 0 DRC violations, LVS clean | top sign-off (run t13) |
| Top static drop | at most 1.5% | 1.42% on VDD (9.94 mV), 1.27% on VSS (8.90 mV) (estimate: SRAMs at 3 mW) | top sign-off (run t13) |
| Top power on the workload | reported | 254.4 mW at TT (estimate: each partition counts with its own run's 29.06 mW) | top sign-off (run t13) |
| Spine global route (DR-5) | no overflow | 0 overflow (16.2% of the resource used) | run t13's global route |
| Channels between partitions | at most 12 um | 11.98 um | `check_floorplan` on run t13 (as on run t7) |
| SLVT share | at most 32% per level | partition 8.6%, top 10.2% | `slvt_share` on the sign-off netlists of runs s11 and t13 |
| Scan | chains of at most 1,200 flops, every chain shifts | partition 4 chains of 762 to 763, top 44 chains of 455 to 1,140 flops, `scan_shift_sim` PASS at both levels; `check_floorplan` finds all 3,050 and 12,985 scan flops on their chains | sign-off netlists of runs s11 and t13 |
| Four-state reset | no control output unknown | PASS at both levels | `reset_xcheck` on the sign-off netlists of runs s11 and t13 |
| RC correlation | within 5% per layer | PASS at both levels: partition every layer within 1.7%, top every layer within 3.5% (C of M2 -3.5%) | `rc_correlation` on runs s11 and t13 |
| Margin correlation | margin covers the 95th percentile of slack lost | partition PASS (55, 50, 15 ps against 33.4, 28.7, 3.8); top FAIL at the tree (180, 110, 80 ps against 111.4, 113.5, 50.4), in `signoff/pending` | `margin_correlation` on runs s11 and t13 |
| Flat timing | both levels, both corners and modes | PASS: func SS setup +8.8 ps and hold +27.3 ps; func FF setup +244.4 ps and hold +4.9 ps; shift SS +178.7 ps and +28.9 ps; shift FF +568.2 ps and +4.9 ps | `flat_timing` on run t13 with partition run s11 |
| Partition Liberty against its routed netlist | within 5% or 1 ps | PASS at SS, TT and FF: 1,704 figures of 372 arcs, worst +0.32 ps (SS) | `liberty_vs_flat` on run s11's views |

## Closed and open

Closed:
- Specification, interface, design review (DR-1 to DR-44, each with the run that covers it and its result) and integration notes in doc/.
- Reference, cycle and Murphi models (model/); the cycle model gives the RTL's 4.000 on every peak burst.
- Full RTL of both levels, frozen at e81cf63: a clock gate per storage entry (365 gates), key FIFOs of 18 and coordinate FIFOs of 8 entries, the snapshot handshake out of the core reset, and 44 scan ports. The self-checking bench passes its eleven runs on it, with 100% of lines and branches covered at both levels.
- The partition from RTL to GDS and views, signed off: `SIGNOFF PASS` in `make signoff` of commits 49195f9 (run s8), fc4e2a0 and f68ce78 (run s10, rebuilt from RTL on a replaced machine) and 3359a83 (run s11, the same database with measured views), and with `--release` on runs s7, s10 and s11 (28 passed).
- The partition's Liberty views agree with its routed netlist at SS, TT and FF (`make check-liberty`, worst +0.32 ps), because their tables are measured on the routed block after the view writer, with early clock-to-output arcs (DR-44).
- The top from RTL to GDS and views at full size, signed off on those views: `SIGNOFF PASS kmap: 28 passed` on run t13 in `make signoff` of commit 3359a83 from a clean clone. Setup and hold are met in both modes at every corner, slew and capacitance within their limits, 0 router violations with no ECO route, DRC and LVS clean, drop 1.42%, and gate-level simulation and the RTL match of the ECO's netlist pass. `signoff run --release` gave `SIGNOFF PASS kmap: 29 passed` on the same database.
- CI (`make ci`) in three lanes, with `make check-rst` parsing every document; `.ci/run` in a fresh clone with an empty HOME passed 14 of 14 steps on commit 8e867e7 (828 s on an idle machine), on commits 54d3f57, eca58d3, 07f2e9a and b153c09, on commits 6934da1 (762 s), 5f64fe7, b6c8121 and 43650bb (686 s, idle machine), on commit 648dd7f (1,382 s on 5 cores beside the top's flow of run t12), on commits bed685a (700 s) and 59dcf35 (711 s, idle machine), and on commit a270ace (662 s on 5 cores beside the top's release run) on commit 862ed96, the tag v1.1 (748 s, idle machine), and on commit 1bcc384 (718 s, idle machine); the commits after 862ed96 change only this README and the run table and record of run t13, and the commit after 1bcc384 only this README.

Open (the misses of a sign-off stand in `signoff/pending` with their figures):
- Margin correlation fails at the top's clock-tree stage on run t13: 113.5 ps of setup slack lost to sign-off at the 95th percentile, against the 110 ps that the stage carries (98.4 ps lost on run t12). A larger margin changes the top from the tree on, and no run has been made with one.
- Thin margins on run t13: hold +3.0 ps at FF (+4.9 ps in flat timing) from the partition output `u_bank1/res_key[29]` through one hold buffer to `u_slot_alloc.g_flag[1].g_far.transfer_key[29]`, a path that the partition's early arcs brought out; setup +10.6 ps at SS (+8.8 ps flat) from `scan_in[27]` into a partition's scan input; and the worst slew 307.7 ps against 320 ps at SS. A later change of the top's placement or tree can break them.
- The top's own Liberty views (`kmap_slow.lib` and the others) are the view writer's, without measured tables: their input constraints leave out the derates, their clock to output is the late path alone and their output transitions leave out the top's wire. Timing across `kmap`'s edge should be signed off flat. A probe of `view_tables.tcl` on run t13's top (slow corner, in a scratch variant) stopped at `ring_rst_n`, whose setup arc the writer takes from a recovery check, which the script does not look for.
- The top's tree still takes the partitions' delays 10% early for its hold repair (`flow/kmap/post_cts.tcl`), a margin set when each partition output had only its late arc. With the early arcs it now adds to them, and its comment still describes the old views.
- The testbench's eleven runs took 41 to 43 s of simulation on a loaded machine, over the specification's 40 s.
- The output stage of two entries stands twice in the RTL (kmap_coord_out and kmap_pair_out) rather than as one module; the RTL is frozen.
- The workload's whole-frame ratio of new outputs per voxel is 5.75, above 5, so the sustained target is met only on the tile window that the specification defines (design review DR-18).
- The router's shorts beside the spine's supply stacks (runs t8 to t11, at the row edge y = 147.40 um) did not occur in runs t12 and t13, but the stacks are unchanged, so they can return; the ECO route is kept for them.

## Releases

Release 1.1 is the annotated tag `v1.1`. It holds the RTL frozen at commit
e81cf63 and the flow, constraints and sign-off configuration of commit
3359a83, whose `make signoff SIGNOFF_ARGS=--record` (run t13, on partition run
s11) gave `SIGNOFF PASS` at both levels. The commits from 3359a83 to the tag
change the liberty check's bad-input cases (tests/cases/checks and their lines
in the Makefile's `check-faults`), the pending list,
runs/signoff.csv (as run t13 recorded it), the run table and records, the
documents, the pin tables, this README and the layout picture; no RTL,
constraint, flow or sign-off configuration file. `signoff run --release` on
the databases of that run, in the clean clone at commit 3359a83 (`make
release-level` for each level, the partition's beside the top's flow), gave
`SIGNOFF PASS kmap_bank: 28 passed` (runs/excerpts/kmap_bank-release-t13.txt)
and `SIGNOFF PASS kmap: 29 passed` (runs/excerpts/kmap-release-t13.txt).

Release 1.0, the annotated tag `v1.0` on commit 072355f, is the same RTL with
the partition views as the view writer gave them, top run t12 on partition run
s10 (`SIGNOFF PASS` at both levels, and with `--release`). Its partition views
fail the liberty check.

Each release contains, from `make handoff`: GDS, LEF, Liberty per corner (SS,
TT, FF), netlist, SPEF per corner and SDC per mode (func, shift) of both
levels, in build/handoff, which are built and never committed. To rebuild it,
run `make signoff` and then `make release` from a clean checkout. Run t13's
`make signoff` took 12,131 s from the partition's routed database: 295 s for
the partition's views, 5,634 s for the top's flow from synthesis on 10
threads, 3,739 s for the top's sign-off and 2,448 s for the own checks. From
an empty cache, the partition's flow adds about 78 minutes on 4 threads.

Open items in `signoff/pending`: margin correlation at the top's clock-tree
stage (own check). The other open items are listed under "Closed and open".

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
