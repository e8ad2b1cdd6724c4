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

The picture is the final GDS of the top level of run t19 (RTL of commit
42abcf1, `make signoff` of commit 42f2867, record runs/kmap-t19.rst): eight
partitions in two mirrored rows around the spine that holds the top's logic,
with the stream pins along the north edge. The routed partition of run s7 (the
same database as runs s8, s10, s11, s14, s17 and s18) is in runs/kmap_bank.png,
and the drop maps of run t7's rails in runs/kmap-drop-vdd.png and
runs/kmap-drop-vss.png.

**Status.** The RTL of commit 42abcf1 is signed off at the partition and not
at the top. It adds a queue of 12 voxels to the voxel input, so that every
16-voxel 4 x 4 patch into an idle block runs at the peak of 4.0 cycles per
voxel (design review DR-49), and both levels time `scan_en` in shift mode
(DR-50). `make signoff SIGNOFF_ARGS=--record` of commit 42f2867, in a clean
clone beside the locked limits from an empty build cache (run t19, record
runs/kmap-t19.rst), gave `SIGNOFF PASS kmap_bank: 28 passed` (partition runs
s17 and s18, runs/excerpts/kmap_bank-signoff-s18.txt) and `SIGNOFF FAIL kmap:
28 passed; failed: electrical` (runs/excerpts/kmap-signoff-t19.txt). The top
meets setup and hold in both modes at every corner, and its `scan_en` paths
are timed in shift mode (runs/excerpts/kmap-scan-en-t19.txt), but 9 pins are
over the slew limit at SS and one output over its load limit, on the enables
and clock of two clock gates of `u_pair_out` lane 0 that the clock tree stage
left at the north edge, 127 um from their drivers. The miss stands in
`signoff/pending`. An in-place sizing ECO that clears it on the extracted
parasitics failed in its ECO route and was not committed. The last top signed
off is run t18 (`make signoff` of commit b63800f, `SIGNOFF PASS kmap: 30
passed`, RTL of commit e81cf63 before the queue,
runs/excerpts/kmap-signoff-t18.txt). Commits after 42f2867 add bench checks
(bursts P14 and P15, two partition scenarios), fix the stage keys' paths and
change documents and run records. None of them changes the RTL, the
constraints or a step of the flow, but the key fix (commit f8a358a) gives the
top's stages new keys, so a run of a later commit builds the top again.

## Targets and results

The targets are the specification's (signoff/kmap.limits.toml,
signoff/kmap_bank.limits.toml and the requirements). "Partition sign-off" is
the partition's sign-off in `make signoff` of commit 42f2867 (runs s17 and
s18, SIGNOFF PASS, 28 checks), whose layout figures are those of run s7
(runs/kmap_bank-s7.rst). "Top sign-off" is the top's sign-off of run t19 in
the same `make signoff` (SIGNOFF FAIL on electrical only,
runs/excerpts/kmap-signoff-t19.txt), on the current RTL. "CI" is `.ci/run` on
the commit named. Rows marked t7 are from run t7 (runs/kmap-t7.rst) and have
not been measured again. The own checks' rows are from run t19's `make
signoff` where they say so, and otherwise from run t16's (commit 3db0624).

| target | limit | measured | run and commit |
|---|---|---|---|
| Sustained rate, workload at 50% load | at most 5.0 cycles per voxel (4.5 planned) | 4.398 | bench `+test=workload`, partition sign-off (run s17, commit 42f2867) and CI |
| Peak rate, every 16-voxel 4 x 4 patch into an idle block | at most 4.0 cycles per voxel in each burst | 4.000 in each of 32 bursts (P0 to P15 and 16 random origins, seed 1; seeds 1 to 3 run by hand); the worst burst is 4.000; 4.000 over the first 17 voxels of a 4 x 8 patch with both output streams held | bench `+test=peak` on commit 29fa896 by hand and in CI; 4.000 in 30 bursts (P0 to P13) in both levels' sign-off of run t19 |
| First-probe latency, every offset and bank | at most 16 cycles | 16 | bench `+test=latency`, same runs |
| Bench on RTL | every run passes | 11 of 11 runs, 15 of 15 items; 65 s of simulation in CI on commit d64c8ff | CI on commits 168bb27 and d64c8ff; both levels' sign-off of run t19 (commit 20e0476's bench) |
| Coverage, lines and branches | at least 90% | top 100% (1,131 lines) and 100% (387 branches); partition 100% and 100% | `signoff --only bench,coverage,mutants` on the RTL of commit 52d50e7 (the scan ports widened after it); top and partition sign-off; CI on commit 648dd7f |
| Mutants | 85% of 30, 70% of 20 in control | top 30 of 30, 20 of 20 (CI on commit 168bb27; 29 of 30 in run t19's sign-off, before bursts P14 and P15); partition 30 of 30, 19 of 20 (`signoff --only mutants` on commit d64c8ff, runs/excerpts/kmap_bank-mutants-d64c8ff.txt; 29 of 30 and 18 of 20 in runs s17 and s18, before the checks of commit 29fa896) | same runs |
| Partition setup at 800 MHz | slack at least 0, every mode and corner | +16.4 ps (func, SS), +170.7 ps (TT), +238.8 ps (FF); shift +3,873.6 ps (SS), +4,052.2 ps (FF), now on paths from `scan_en` | partition sign-off (run s17, commit 42f2867; runs/excerpts/kmap_bank-scan-en-t19.txt) |
| Partition hold | slack at least 0 | +28.1 ps (SS), +17.9 ps (TT), +7.5 ps (FF); from `scan_en` +77.1 ps (SS), +34.3 ps (FF) | same run |
| Partition clock | slew at most 60 ps, port skew at most 62.5 ps | 14.7 ps; port skew 15.5 ps (SS) | same run |
| Partition slew | at most 320 ps | 306.5 ps (SS) | same run |
| Partition routing, DRC, LVS | no violation | 0 router violations, 0 DRC violations, LVS clean | same run |
| Partition static drop | at most 0.5% | 0.237% | same run |
| Partition power on the workload | reported | 29.06 mW at TT (estimate: each SRAM is the configured 3 mW) | same run |
| Partition final netlist simulation | every run passes | 11 of 11 from three random starts and all ones | same run |
| Partition starting utilization | 53% | 52.5% | `check_floorplan` on run s6 |
| Partition size | about 22,000 instances | 23,900 cells at synthesis, 21,393 at sign-off | partition sign-off |
| Top size | 48,000 cells planned, at most 72,000 | 63,402 cells besides the partitions, buffers and ties aside (68,488 at synthesis); 92,205 placed | top sign-off (run t19) |
| Top setup at 800 MHz | slack at least 0, every mode and corner | +8.6 ps (func, SS, `scan_in[26]` into `u_bank6`), +157.1 ps (TT), +219.4 ps (FF), output paths +16.0, +166.3, +244.6 ps; shift +426.8 ps (SS) and +804.2 ps (FF), output paths +154.5 ps (SS); from `scan_en` in shift +4,359.6 ps (SS), +5,044.7 ps (FF) | top sign-off (run t19; runs/excerpts/kmap-scan-en-t19.txt) |
| Top hold | slack at least 0 | +16.3 ps (SS), +8.7 ps (TT), +1.6 ps (FF), the same in both modes; from `scan_en` +111.2 ps (SS), +39.5 ps (FF) | same run |
| Top clock tree | slew at most 60 ps, port skew at most 62.5 ps | 37.4 ps (TT); port skew 26.7 ps (SS); mean register arrival 711.7 ps (SS) | top sign-off (run t19) |
| Top slew and capacitance | slew at most 320 ps, capacitance within each pin's limit | **not met**: 9 pins over at SS, worst 598.7 ps at `u_pair_out.g_lane[0].g_entry[2].u_entry_gate.u_icg/ENA`, 6 at TT, 3 at FF; `_061584_/Y` at 47.04 fF against 46.08 fF (in `signoff/pending`) | top sign-off (run t19) |
| Top routing, DRC, LVS | no violation | 0 router violations (no ECO route needed), 0 DRC violations, LVS clean (the kit has no LVS deck: metal traced to the cells' pins) | top sign-off (run t19) |
| Top static drop | at most 1.5% | 1.42% on VDD (9.92 mV), 1.27% on VSS (8.91 mV) (estimate: SRAMs at 3 mW) | top sign-off (run t19) |
| Top power on the workload | reported | 255.0 mW at TT (estimate: each partition counts with its own run's 29.06 mW) | top sign-off (run t19) |
| Spine global route (DR-5) | no overflow | 0 overflow (16.15% of the resource used) | run t19's global route (run t16: 16.19%) |
| Top flow on the current RTL | setup and hold met, no router violation | placement -269.0 ps; tree +12.3 / +6.1 ps; global route +9.8 / +0.6 ps; 0 router violations; ECO -11.9 ps (one endpoint) and +1.6 ps hold at FF in the flow's SDC, where the sign-off reads +8.6 ps | run t19 (commit 42f2867), runs/kmap-t19.rst |
| Channels between partitions | at most 12 um | 11.98 um | `check_floorplan` on run t16 (as on runs t7 and t13) |
| SLVT share | at most 32% per level | partition 8.6%, top 9.9% | `slvt_share` on the sign-off netlists of runs s14 and t16 |
| Scan | chains of at most 1,200 flops, every chain shifts | partition 4 chains of 762 to 763, top 44 chains of 455 to 1,192 flops, `scan_shift_sim` PASS at both levels | sign-off netlists of runs s18 and t19 (`make signoff` of commit 42f2867) |
| Four-state reset | no control output unknown | PASS at both levels | `reset_xcheck` on the sign-off netlists of runs s18 and t19 |
| RC correlation | within 5% per layer | PASS at both levels: partition every layer within 1.7%, top every layer within 2.7% (C of M2 -2.7%) | `rc_correlation` on runs s14 and t16 |
| Margin correlation | margin covers the 95th percentile of slack lost | PASS at both levels: partition 55, 50, 15 ps against 33.4, 28.7, 3.8; top 180, 125, 80 ps against 111.3, 105.1, 58.9 | `margin_correlation` on runs s14 and t16 |
| Flat timing | both levels, both corners and modes | PASS: func SS setup +0.4 ps (scan input of chain 2 to its first flop in `u_bank6`) and hold +16.3 ps; func FF setup +220.1 ps and hold +1.6 ps; shift SS +154.5 ps and +16.3 ps; shift FF +566.3 ps and +1.6 ps | `flat_timing` on run t19 with partition run s18 |
| Partition Liberty against its routed netlist | within 5% or 1 ps | PASS at SS, TT and FF: 1,704 figures of 372 arcs, worst +0.32 ps (SS) | `liberty_vs_flat` on the views of runs s14 and s18 |

## Closed and open

Closed:
- Specification, interface, design review (DR-1 to DR-51, each with the run that covers it and its result) and integration notes in doc/.
- Reference, cycle and Murphi models (model/); the cycle model follows the voxel queue, gives the RTL's 4.000 on bursts P0 to P15 with each burst's deepest queue, and searches random origins for the deepest (`--queue-search`), which found P14 and P15.
- Full RTL of both levels, frozen at 42abcf1: a queue of 12 voxels behind the voxel input register (DR-49), a clock gate per storage entry, key FIFOs of 18 and coordinate FIFOs of 8 entries, the snapshot handshake out of the core reset, and 44 scan ports. The self-checking bench passes its eleven runs on it, with 100% of lines and branches covered at both levels, and `+test=peak` checks every burst it sends, random origins included, and the two bursts that fill the queue deepest (CI on commit 168bb27, 2,695 s beside the top's sign-off: top mutants 30 of 30 and 20 of 20).
- The partition from RTL to GDS and views, signed off: `SIGNOFF PASS` in `make signoff` of commits 49195f9 (run s8), fc4e2a0 and f68ce78 (run s10, rebuilt from RTL on a replaced machine), 3359a83 (run s11, the same database with measured views) and 3db0624 (run s14, rebuilt from RTL on a replaced machine with the same figures), and with `--release` on runs s7, s10, s11 and s14 (28 passed); on run s16 in `make signoff` of b63800f (29 passed, `lock` and `record` compared) and on runs s17 and s18 in `make signoff` of 42f2867 (28 passed, `record` written), whose shift mode times `scan_en` (DR-50).
- The partition's Liberty views agree with its routed netlist at SS, TT and FF (`make check-liberty`, worst +0.32 ps), because their tables are measured on the routed block after the view writer, with early clock-to-output arcs (DR-44).
- The top on the RTL before the voxel queue (commit e81cf63), from RTL to GDS and views at full size, signed off on those views: `SIGNOFF PASS kmap: 30 passed` on run t18 in `make signoff` of commit b63800f with `lock` and `record` compared, and `SIGNOFF PASS kmap: 28 passed` on run t16 in `make signoff` of commit 3db0624 from a clean clone and an empty cache (as on run t13 at commit 3359a83). Setup and hold are met in both modes at every corner, slew and capacitance within their limits, 0 router violations with no ECO route, DRC and LVS clean, drop 1.42%, and gate-level simulation and the RTL match of the ECO's netlist pass. `signoff run --release` gave `SIGNOFF PASS kmap: 29 passed` on the same database (runs/excerpts/kmap-release-t16.txt).
- CI (`make ci`) in three lanes, with `make check-rst` parsing every document; `.ci/run` in a fresh clone with an empty HOME passed 14 of 14 steps on commit 8e867e7 (828 s on an idle machine), on commits 54d3f57, eca58d3, 07f2e9a and b153c09, on commits 6934da1 (762 s), 5f64fe7, b6c8121 and 43650bb (686 s, idle machine), on commit 648dd7f (1,382 s on 5 cores beside the top's flow of run t12), on commits bed685a (700 s) and 59dcf35 (711 s, idle machine), and on commit a270ace (662 s on 5 cores beside the top's release run) on commit 862ed96, the tag v1.1 (748 s, idle machine), on commit 1bcc384 (718 s, idle machine), on commit 3db0624 (979 s, beside the partition's flow on 4 cores), on commit e5edc8d (771 s, idle machine), on commits b63800f and 21da453, on commit 7a29bea (2,071 s beside the partition's flow), the RTL, testbench and constraints of run t19, on commit 2e3aafc (2,450 s on cores 10 to 14 beside the top's flow), on commit 168bb27 (2,695 s beside the top's sign-off), with bursts P14 and P15 in the peak run, on commit d64c8ff (1,347 s beside the own checks), with the partition checks of commit 29fa896, and on commit 6fd3509 (1,685 s beside the own checks); the commits after 6fd3509 change only this README, run records and excerpts.

Open (`signoff/pending` holds the top's electrical miss; the other open items and known weaknesses follow):
- The top is not signed off on the current RTL (commit 42abcf1): run t19's sign-off failed on electrical alone. Its clock tree stage left the clock gates of `u_pair_out` lane 0 entries 2 and 3 at the north edge beside their registers, 127 um from the INVx1 cells that drive their enables and 180 um from their clock buffer, so their enables reach 598.7 and 479.3 ps at SS and their clock pins 330.8 ps against 320 ps, and one INVx1 output carries 47.04 fF against 46.08 fF. The global route stage runs no repair and the ECO swaps only thresholds. Sizing the three drivers in place clears both limits on the extracted parasitics (298, 275 and 313 ps), but the trial's ECO route of their nets stopped on `DRT-1231` with 40 violations, since other nets' wires cross the free sites, and it was not committed (runs/kmap-t19.rst). Which step of the tree stage moved the gates is not known. The next layout run has to keep those gates near their drivers or repair the nets before routing; no such run has been made.
- One partition mutant survives on commit d64c8ff, survivor 104 (control draw). Survivors 26 and 94 of runs s17 and s18 are caught there by the limits and hazards runs (commit 29fa896). Survivor 104 (`kmap_sweep.v` line 15, the row counter's reset value) changes no output: the row addresses an SRAM only while the sweep is active, and the sweep's start loads it with 0 (all eleven runs at seed 1 gave the same output with and without it). With `take_second` stuck at 0 in bank 0 the workload still ran at 4.600 cycles per voxel, inside the 5.0 limit, so the sustained run alone would not see that fault.
- Thin margins on run t19: hold +1.6 ps at FF from `u_xbar.g_lane[5].g_entry[9].payload_register[2]` into a scan input of `u_slot_alloc`, setup +8.6 ps at SS from `scan_in[26]` into `u_bank6`'s scan input (the flow's ECO reads it 20.5 ps worse, and flat timing +0.4 ps on to the first flop of that chain inside `u_bank6`), and output setup +16.0 ps at SS to `scan_out[42]`.
- Run t19's own checks passed as far as they had run when this README was written (scan shift, four-state reset, flat timing, the partition's Liberty views, and the top's at SS: 8,067 figures of 1,208 arcs, worst +0.07 ps); the top's Liberty check at TT and FF, `slvt_share`, the final floorplan check, the RC and margin correlations, the hand-off and the pin check of run t19 have no result (runs/kmap-t19.rst), so those rows are run t16's. The partition's input capacitances in its views are the writer's and are not compared.
- The top's tree still takes the partitions' delays 10% early for its hold repair (`flow/kmap/post_cts.tcl`), a margin set when each partition output had only its late arc. It now stands as margin on top of the measured early arcs, as its comment says; it has not been tried without it.
- The testbench's eleven runs took 65 s of simulation in CI on commit d64c8ff, over the specification's 40 s, because the peak run now sends 33 bursts, each after its own core reset.
- The output stage of two entries stands twice in the RTL (kmap_coord_out and kmap_pair_out) rather than as one module, and the voxel queue's entries have the same form as the lane key FIFOs' entries in kmap_xbar; the RTL is frozen.
- The workload's whole-frame ratio of new outputs per voxel is 5.75, above 5, so the sustained target is met only on the workload's window (design review DR-18), and other tiles can run slower.
- The router's shorts beside the spine's supply stacks (runs t8 to t11, at the row edge y = 147.40 um) did not occur in runs t12 to t19, but the stacks are unchanged, so they can return; the ECO route is kept for them.
- The flow's final report prints a drop of 25.14% on VDD for run t19 from its own analysis of the grid, which the sign-off's drop (1.42%, with the bumps of signoff/kmap_bumps.toml) does not share; the report's figure is not used and its sources were not examined.

## Releases

The releases are listed below. Each is the commit named, whose `make signoff`
run, cited beside it, gave the verdicts shown; the commits between the run's
commit and the release's change only the run records, excerpts, documents,
this README and the layout picture. A clone of this repository holds no tags,
so the annotated tags are made from this table, with the commands after it; no
tag beyond those is claimed.

| version | commit | `make signoff` run it cites | verdicts |
|---|---|---|---|
| 1.0 | 072355f | commit f68ce78: top run t12 on partition run s10 | `SIGNOFF PASS` at both levels (kmap_bank 27, kmap 28 passed), and with `--release` (28 and 29 passed); the partition's views as the writer gave them fail the liberty check |
| 1.1 | 862ed96 | commit 3359a83: top run t13 on partition run s11 | `SIGNOFF PASS` at both levels (27 and 28 passed), and with `--release` (28 and 29 passed; runs/excerpts/kmap_bank-release-t13.txt, runs/excerpts/kmap-release-t13.txt); own checks: margin correlation failed at the top's tree stage (113.5 ps lost against 110 ps carried) |
| 1.2 | 6fac2db | commit 3db0624, from an empty cache: top run t16 on partition run s14 | `SIGNOFF PASS` at both levels (27 and 28 passed, `record` not applicable), and with `--release` (28 and 29 passed; runs/excerpts/kmap_bank-release-t16.txt, runs/excerpts/kmap-release-t16.txt); own checks all passed |

```
git tag -a v1.0 072355f -m "Ilheus-KMAP 1.0: top run t12 on partition run s10, make signoff of f68ce78"
git tag -a v1.1 862ed96 -m "Ilheus-KMAP 1.1: top run t13 on partition run s11, make signoff of 3359a83"
git tag -a v1.2 6fac2db -m "Ilheus-KMAP 1.2: top run t16 on partition run s14, make signoff of 3db0624"
```

Each release contains, from `make handoff`: GDS, LEF, Liberty per corner (SS,
TT, FF), netlist, SPEF per corner and SDC per mode (func, shift) of both
levels, in build/handoff, which are built and never committed. To rebuild it,
run `make signoff` and then `make release` from a clean checkout. The run
times below are those of the machine that ran each run:

| run | machine | partition's flow (4 threads) | top's flow (10 threads) | top's sign-off | own checks | whole `make signoff` |
|---|---|---|---|---|---|---|
| t16, commit 3db0624 | the project's machine of 2026-12-23 (15 cores) | 3,451 s | 5,513 s | 4,497 s | 3,221 s | 16,700 s |
| t17, commit 6fac2db | another machine of the same kind | 5,991 s | 10,872 s | not reported | not reported | not reported |
| t18, commit b63800f | the project's machine of 2026-12-24 (15 cores) | 4,160 s | 6,036 s | 4,266 s | no result (machine replaced) | no result |
| t19, commit 42f2867 | the project's machine of 2026-12-25 (15 cores) | about 9,000 s, beside two CI runs | about 10,900 s to the final report, then 2,266 s again for the final stage, views and tables after the session stopped | 8,909 s, beside CI | see runs/kmap-t19.rst | not comparable (resumed) |

Open items in `signoff/pending`: the top's electrical miss of run t19. The open items that are not sign-off
misses are listed under "Closed and open".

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
