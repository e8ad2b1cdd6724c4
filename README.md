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

The picture is the final GDS of the top level of run t22 (RTL of commit
42abcf1, the flow of commits 2db3af7 to d28e22e, record runs/kmap-t22.rst),
drawn by `make top-picture`: eight partitions in two mirrored rows around the
spine that holds the top's logic, with the stream pins along the north edge.
The routed partition of run s7 (the same database as runs s8, s10, s11, s14
and s17 to s20) is in runs/kmap_bank.png, and the drop maps of run t7's rails
in runs/kmap-drop-vdd.png and runs/kmap-drop-vss.png.

**Status.** The RTL of commit 42abcf1 is signed off at the partition and not
at the top. It adds a queue of 12 voxels to the voxel input, so that every
16-voxel 4 x 4 patch into an idle block runs at the peak of 4.0 cycles per
voxel (design review DR-49), and both levels time `scan_en` in shift mode
(DR-50). Run t22 (record runs/kmap-t22.rst) built the top again from its tree
stage, with every clock gate placed at its registers before the tree is built
(commit 2db3af7, DR-51), and with the post-route ECO of commits 344db3e and
d28e22e. Its partition sign-off gave `SIGNOFF PASS kmap_bank: 28 passed` (run
s20, runs/excerpts/kmap_bank-signoff-s20.txt). Its top sign-off ended without
a verdict: a python3 process of 21 GB was stopped by the kernel's
out-of-memory killer while the own checks ran beside it, after 13 checks had
passed (runs/excerpts/kmap-signoff-t22-stopped.txt). The timing checks alone,
run again on the same database, gave electrical, slack, corners and parasitics PASS (setup +5.4 ps at SS from `scan_in[26]` into `u_bank6`, hold +0.6 ps at FF, worst slew 279.8 ps against 320 ps), while its clocks, sdc, constrained and exceptions checks had not ended when the work landed, so it has no verdict line (runs/excerpts/kmap-timing-t22.txt);
those are partial results, not a sign-off. The last whole top sign-off on
this RTL is run t20's `SIGNOFF OPEN kmap: 28 passed; open: electrical`
(commit c2541ba, runs/excerpts/kmap-signoff-t20.txt), on two clock pins over
the slew limit that the tree stage of commit 2db3af7 removes. The own check
of flat timing fails on run t22 by 4.5 ps at SS (`signoff/pending`). The last
top signed off is run t18 (`make signoff` of commit b63800f, `SIGNOFF PASS
kmap: 30 passed`, RTL of commit e81cf63 before the queue,
runs/excerpts/kmap-signoff-t18.txt).

## Targets and results

The targets are the specification's (signoff/kmap.limits.toml,
signoff/kmap_bank.limits.toml and the requirements). "Partition sign-off" is
the partition's sign-off of run t22 (run s20, `make signoff` of commit
344db3e, SIGNOFF PASS, 28 checks), whose layout figures are those of run s7
(runs/kmap_bank-s7.rst). "Top sign-off" is the top's sign-off of run t20
(`make signoff` of commit c2541ba, SIGNOFF OPEN on electrical only,
runs/excerpts/kmap-signoff-t20.txt), the last whole one on the current RTL,
except where a row names run t22, whose sign-off was stopped and whose
timing checks were run alone (runs/kmap-t22.rst). "CI" is `.ci/run` on the
commit named. Rows marked t7 are from run t7 (runs/kmap-t7.rst) and have not
been measured again. The own checks' rows are from `make` of each check by
hand on run t22's sign-off netlists and parasitics where they say so, and
otherwise from run t20's (runs/kmap-t20.rst) or run t16's (commit 3db0624).

| target | limit | measured | run and commit |
|---|---|---|---|
| Sustained rate, workload at 50% load | at most 5.0 cycles per voxel (4.5 planned) | 4.398 | bench `+test=workload`, both levels' sign-off of runs t20 (commit c2541ba) and t22 (the top's stopped run included) and CI |
| Peak rate, every 16-voxel 4 x 4 patch into an idle block | at most 4.0 cycles per voxel in each burst | 4.000 in each of 32 bursts (P0 to P15 and 16 random origins, seed 1; seeds 1 to 3 run by hand); the worst burst is 4.000; 4.000 over the first 17 voxels of a 4 x 8 patch with both output streams held | bench `+test=peak` on commit 29fa896 by hand and in CI, and in both levels' sign-off of run t20 |
| First-probe latency, every offset and bank | at most 16 cycles | 16 | bench `+test=latency`, same runs |
| Bench on RTL | every run passes, all eleven within 40 s | 11 of 11 runs, 15 of 15 items; **40 s not met**: 47 s of simulation in run t22's top sign-off, 46 s in the partition's (60 s and 58 s in run t20's, beside the top's flow) | both levels' sign-off of runs t20 and t22; CI on commit d28e22e |
| Coverage, lines and branches | at least 90% | top 100% (1,131 lines) and 100% (387 branches); partition 100% and 100% | `signoff --only bench,coverage,mutants` on the RTL of commit 52d50e7 (the scan ports widened after it); top and partition sign-off; CI on commit 648dd7f |
| Mutants | 85% of 30, 70% of 20 in control | top 30 of 30, 20 of 20; partition 30 of 30, 19 of 20 (survivor 104, see below) | both levels' sign-off of run t20, and the partition's of run t22 (run s20) with the same figures; `signoff --only mutants` on commit d64c8ff (runs/excerpts/kmap_bank-mutants-d64c8ff.txt) |
| Partition setup at 800 MHz | slack at least 0, every mode and corner | +16.4 ps (func, SS), +170.7 ps (TT), +238.8 ps (FF); shift +3,873.6 ps (SS), +4,052.2 ps (FF), now on paths from `scan_en` | partition sign-off (run s20, commit 344db3e, as runs s17 to s19; runs/excerpts/kmap_bank-scan-en-t19.txt) |
| Partition hold | slack at least 0 | +28.1 ps (SS), +17.9 ps (TT), +7.5 ps (FF); from `scan_en` +77.1 ps (SS), +34.3 ps (FF) | same run |
| Partition clock | slew at most 60 ps, port skew at most 62.5 ps | 14.7 ps; port skew 15.5 ps (SS) | same run |
| Partition slew | at most 320 ps | 306.5 ps (SS) | same run |
| Partition routing, DRC, LVS | no violation | 0 router violations, 0 DRC violations, LVS clean | same run |
| Partition static drop | at most 0.5% | 0.237% | same run |
| Partition power on the workload | reported | 29.06 mW at TT (estimate: each SRAM is the configured 3 mW) | same run |
| Partition final netlist simulation | every run passes | 11 of 11 from three random starts and all ones | same run |
| Partition starting utilization | 53% | 52.5% | `check_floorplan` on run s6 |
| Partition size | about 22,000 instances | 23,900 cells at synthesis, 21,393 at sign-off | partition sign-off |
| Top size | 48,000 cells planned, at most 72,000 | 63,402 cells besides the partitions, buffers and ties aside (68,488 at synthesis); 92,205 placed | top sign-off (run t20) |
| Top setup at 800 MHz | slack at least 0, every mode and corner | run t22: +5.4 ps (func SS, `scan_in[26]` into `u_bank6`), +151.4 ps (TT), +218.6 ps (FF); shift +172.7 ps (SS, to `ring_out_data[16]`) and +574.4 ps (FF), from its slack check's reports; run t20: +5.7 ps (func, SS, `scan_in[26]` into `u_bank6`), +157.1 ps (TT), +220.4 ps (FF), output paths +18.9, +166.3, +243.7 ps; shift +426.8 ps (SS) and +804.2 ps (FF), output paths +154.5 ps (SS); from `scan_en` in shift +4,359.6 ps (SS), +5,044.7 ps (FF) in run t19 | timing checks of run t22 run alone; top sign-off (run t20; for `scan_en`, run t19's, runs/excerpts/kmap-scan-en-t19.txt) |
| Top hold | slack at least 0 | run t22: +18.2 ps (SS), +5.9 ps (TT), +0.6 ps (FF, from `u_xbar.g_lane[6].g_entry[8].payload_register[4]` to entry 7), the same in both modes; run t20: +17.8 ps (SS), +8.7 ps (TT), +1.6 ps (FF), the same in both modes; from `scan_en` +111.2 ps (SS), +39.5 ps (FF) in run t19 | same runs |
| Top clock tree | slew at most 60 ps, port skew at most 62.5 ps | run t22: its clocks check had not ended when the work landed; run t20: 37.4 ps (TT); port skew 26.8 ps (SS); mean register arrival 711.6 ps (SS) | timing checks of run t22 run alone; top sign-off (run t20) |
| Top slew and capacitance | slew at most 320 ps, capacitance within each pin's limit | run t22: PASS at every corner: 0 pins over, worst slew 279.8 ps (SS, `place11096/A`), capacitance within every limit (worst 16.4 of 23.04 fF at SS); run t20: **not met**, 2 pins over at every corner, the clock pins of the gates of `u_pair_out` lane 0 entries 2 and 3, worst 321.6 ps (SS) and 325.1 ps (FF) | timing checks of run t22 run alone; top sign-off (run t20) |
| Top routing, DRC, LVS | no violation | 0 router violations (the ECO route of 7 nets clean), 0 DRC violations, LVS clean (the kit has no LVS deck: metal traced to the cells' pins) | top sign-off (run t20) |
| Top static drop | at most 1.5% | 1.42% on VDD (9.92 mV), 1.27% on VSS (8.91 mV) (estimate: SRAMs at 3 mW) | top sign-off (run t20) |
| Top power on the workload | reported | 255.0 mW at TT (estimate: each partition counts with its own run's 29.06 mW) | top sign-off (run t20) |
| Spine global route (DR-5) | no overflow | 0 overflow (16.11% of the resource used) | run t21's global route, which run t22 reuses (run t19: 16.15%) |
| Top flow on the current RTL | setup and hold met, no router violation | run t22: tree +15.8 / +7.1 ps; global route +9.2 / -3.0 ps (SS); 0 router violations after the ECO route; ECO and final stage setup +8.4 ps at SS, hold -3.9 ps at FF in the flow's SDC with the partitions' delays taken 10% early (+0.62 ps worst at the sign-off's 5%, by a script by hand) | runs t21 and t22 (commits 2db3af7 to d28e22e), runs/kmap-t20.rst and runs/kmap-t22.rst |
| Channels between partitions | at most 12 um | 11.98 um | `check_floorplan` on run t20 (as on runs t7, t13 and t16) |
| SLVT share | at most 32% per level | partition 8.6%, top 9.0% | `slvt_share` on the sign-off netlists of runs s20 and t22 |
| Scan | chains of at most 1,200 flops, every chain shifts | partition 4 chains of 762 to 763, top 44 chains of 455 to 1,192 flops, `scan_shift_sim` PASS at both levels | sign-off netlists of runs s20 and t22 (`make check-scan` by hand) |
| Four-state reset | no control output unknown | PASS at both levels | `reset_xcheck` on the sign-off netlists of runs s20 and t22 |
| RC correlation | within 5% per layer | PASS at both levels: partition every layer within 1.7%, top every layer within 2.8% (C of M2 -2.8%); partition PASS again on run s20, the top's not run to an end on run t22 | `rc_correlation` on runs s19 and t20 |
| Margin correlation | margin covers the 95th percentile of slack lost | PASS at both levels: partition 55, 50, 15 ps against 30.3, 29.1, 3.8; top 180, 125, 80 ps against 117.3, 81.7, 60.8 | `margin_correlation` on runs s19 and t20 |
| Flat timing | both levels, both corners and modes | **not met on run t22**: func SS setup -4.5 ps (scan input of chain 2 to its first flop in `u_bank6`) and hold +25.3 ps; func FF setup +217.1 ps and hold +0.6 ps; shift SS +172.7 ps and +25.3 ps; shift FF +574.4 ps and +0.6 ps (in `signoff/pending`); run t20 PASS (func SS setup +0.5 ps) | `flat_timing` on run t22 with partition run s20, and on run t20 with run s19 |
| Partition Liberty against its routed netlist | within 5% or 1 ps | PASS at SS, TT and FF: 1,704 figures of 372 arcs, worst +0.32 ps (SS) | `liberty_vs_flat` on the views of runs s14, s18 and s19 |

## Closed and open

Closed:
- Specification, interface, design review (DR-1 to DR-51, each with the run that covers it and its result) and integration notes in doc/.
- Reference, cycle and Murphi models (model/); the cycle model follows the voxel queue, gives the RTL's 4.000 on bursts P0 to P15 with each burst's deepest queue, and searches random origins for the deepest (`--queue-search`), which found P14 and P15.
- Full RTL of both levels, frozen at 42abcf1: a queue of 12 voxels behind the voxel input register (DR-49), a clock gate per storage entry, key FIFOs of 18 and coordinate FIFOs of 8 entries, the snapshot handshake out of the core reset, and 44 scan ports. The self-checking bench passes its eleven runs on it, with 100% of lines and branches covered at both levels, and `+test=peak` checks every burst it sends, random origins included, and the two bursts that fill the queue deepest (CI on commit 168bb27, 2,695 s beside the top's sign-off: top mutants 30 of 30 and 20 of 20).
- The partition from RTL to GDS and views, signed off: `SIGNOFF PASS` in `make signoff` of commits 49195f9 (run s8), fc4e2a0 and f68ce78 (run s10, rebuilt from RTL on a replaced machine), 3359a83 (run s11, the same database with measured views) and 3db0624 (run s14, rebuilt from RTL on a replaced machine with the same figures), and with `--release` on runs s7, s10, s11 and s14 (28 passed); on run s16 in `make signoff` of b63800f (29 passed, `lock` and `record` compared) on runs s17 and s18 in `make signoff` of 42f2867 (28 passed, `record` written), whose shift mode times `scan_en` (DR-50), on run s19 in `make signoff` of c2541ba (28 passed, `record` written), and on run s20 in `make signoff` of 344db3e (28 passed, `record` written).
- The partition's Liberty views agree with its routed netlist at SS, TT and FF (`make check-liberty`, worst +0.32 ps), because their tables are measured on the routed block after the view writer, with early clock-to-output arcs (DR-44).
- The top on the RTL before the voxel queue (commit e81cf63), from RTL to GDS and views at full size, signed off on those views: `SIGNOFF PASS kmap: 30 passed` on run t18 in `make signoff` of commit b63800f with `lock` and `record` compared, and `SIGNOFF PASS kmap: 28 passed` on run t16 in `make signoff` of commit 3db0624 from a clean clone and an empty cache (as on run t13 at commit 3359a83). Setup and hold are met in both modes at every corner, slew and capacitance within their limits, 0 router violations with no ECO route, DRC and LVS clean, drop 1.42%, and gate-level simulation and the RTL match of the ECO's netlist pass. `signoff run --release` gave `SIGNOFF PASS kmap: 29 passed` on the same database (runs/excerpts/kmap-release-t16.txt).
- The top's post-route ECO sizes the driver of a net still over the slew limit, or itself over its load limit, in the free sites beside it and routes its nets again, and an ECO route that stops on a pin without an access point (`DRT-1231`) routes that pin's net too and starts again (commit c2541ba). On run t20 it cleared run t19's enable and load misses, and its ECO route was clean in its second attempt. A register is slowed to RVT for hold with 50 ps of setup slack at each pin, and put back once its pass's swaps are made if any pin is left under the 15 ps setup margin (commits 95db8c0 and 344db3e); an ECO route that moves a violation onto nets it did not route starts again with those nets (`FLW-0978`, commit d28e22e). On run t22 that took the worst hold at FF at the sign-off's derates from -0.4 to +0.6 ps, with setup +8.4 ps at SS, and its ECO route, clean in its second attempt, removed run t21's short to VSS.
- CI (`make ci`) in three lanes, with `make check-rst` parsing every document; `.ci/run` in a fresh clone with an empty HOME passed 14 of 14 steps on commit 8e867e7 (828 s on an idle machine), on commits 54d3f57, eca58d3, 07f2e9a and b153c09, on commits 6934da1 (762 s), 5f64fe7, b6c8121 and 43650bb (686 s, idle machine), on commit 648dd7f (1,382 s on 5 cores beside the top's flow of run t12), on commits bed685a (700 s) and 59dcf35 (711 s, idle machine), and on commit a270ace (662 s on 5 cores beside the top's release run) on commit 862ed96, the tag v1.1 (748 s, idle machine), on commit 1bcc384 (718 s, idle machine), on commit 3db0624 (979 s, beside the partition's flow on 4 cores), on commit e5edc8d (771 s, idle machine), on commits b63800f and 21da453, on commit 7a29bea (2,071 s beside the partition's flow), the RTL, testbench and constraints of run t19, on commit 2e3aafc (2,450 s on cores 10 to 14 beside the top's flow), on commit 168bb27 (2,695 s beside the top's sign-off), with bursts P14 and P15 in the peak run, on commit d64c8ff (1,347 s beside the own checks), with the partition checks of commit 29fa896, on commit 6fd3509 (1,685 s beside the own checks), on commit 2db3af7 (1,568 s beside the top's flow and the own checks of run t20), and on commit d28e22e, the flow of run t22 (1,991 s on cores 10 to 14 beside the top's flow); the commits after d28e22e change only the pending list, this README, run records and excerpts.

Open (`signoff/pending` holds the top's electrical miss; the other open items and known weaknesses follow):
- The top is not signed off on the current RTL (commit 42abcf1). Run t22's top sign-off ended without a verdict when the kernel's out-of-memory killer stopped a 21 GB python3 process at about 22:04, with the own checks' flat timing and the top's view tables running beside it on the machine's 47 GB; 13 checks had passed. The timing checks alone gave electrical, slack, corners and parasitics PASS (setup +5.4 ps at SS from `scan_in[26]` into `u_bank6`, hold +0.6 ps at FF, worst slew 279.8 ps against 320 ps), while its clocks, sdc, constrained and exceptions checks had not ended when the work landed, so it has no verdict line on the same database; routing, DRC, LVS, drop, grid, macros and the record were not run to an end. The next step is `make signoff` of the current commit with nothing beside it, on a build folder that holds run t22's stages (about 3.5 hours from the final stage's outputs: the partition's sign-off beside the top's view tables, then the top's sign-off), and the own checks after it, one at a time where they load the whole design. Run t20's electrical miss (the clock pins of the gates of `u_pair_out` lane 0 entries 2 and 3, 321.6 ps at SS and 325.1 ps at FF) came from the tree builder moving those gates after the tree above them was built; commit 2db3af7 places them first (DR-51).
- Own check flat timing fails on run t22: func SS setup -4.5 ps from `scan_in[26]` to the first flop of chain 2 inside `u_bank6` (`u_inflight.in_index[2][59]`), where the flow's SDC reads +8.4 ps at the partition pin; the 12.9 ps between the two was not traced (in `signoff/pending`).
- One partition mutant survives on commit d64c8ff, survivor 104 (control draw). Survivors 26 and 94 of runs s17 and s18 are caught there by the limits and hazards runs (commit 29fa896). Survivor 104 (`kmap_sweep.v` line 15, the row counter's reset value) changes no output: the row addresses an SRAM only while the sweep is active, and the sweep's start loads it with 0 (all eleven runs at seed 1 gave the same output with and without it). With `take_second` stuck at 0 in bank 0 the workload still ran at 4.600 cycles per voxel, inside the 5.0 limit, so the sustained run alone would not see that fault.
- Thin margins on run t22: hold +0.6 ps at FF in flat timing, and +0.62 ps from `u_xbar.g_lane[6].g_entry[8].payload_register[4]` to entry 7 in the flow's extraction at the sign-off's derates (its launching register stays LVT: it was put back for setup); setup +8.4 ps at SS at `u_bank6/scan_in[2]` in the flow's SDC. On run t20: hold +1.6 ps at FF, setup +5.7 ps at SS from `scan_in[26]` into `u_bank6`'s scan input, output setup +18.9 ps at SS to `scan_out[42]`.
- Run t22's own checks were run by hand on the netlists and parasitics of its stopped sign-off: scan shift, four-state reset, SLVT share and the final floorplan check PASS; flat timing FAIL (above); RC correlation PASS at the partition, the top's stopped; margin correlation and the Liberty comparison not run. On run t20 every own check passed, the comparison of the top's Liberty views at FF aside, which had no result. `make handoff` and `make check-pins` passed on run t20 and were not run on run t22. The partition's input capacitances in its views are the writer's and are not compared.
- A build folder copied from another holds generated settings (`build/tech/asap7.mk`) that name run-time files by the absolute path of the folder that generated them, so run t22's copy read its layer RC from the folder it came from (equal content). A build from an empty folder is not affected.
- `flow/kmap/eco_route.tcl` reads the access pins and the moved-violation nets with two loops of the same shape; they were left as they are, since merging them changes the ECO's stage key after run t22.
- The top's tree still takes the partitions' delays 10% early for its hold repair (`flow/kmap/post_cts.tcl`), a margin set when each partition output had only its late arc. It now stands as margin on top of the measured early arcs, as its comment says; it has not been tried without it.
- The testbench's eleven runs take 60 s of simulation in run t20's top sign-off (58 s in the partition's), over the plan's 40 s. Most of it is the design's own evaluation, at 6,000 to 7,700 clock cycles a second, and two runs have fixed floors: `slots` must stream more than 131,072 coordinates at one a cycle to pass 2^17 slots (142,515 cycles, about 20 s), and `resets` makes 93 core releases, each with its 316-cycle sweep (67,459 cycles). A trial that shortened the bench's fixed waits and drains, with every run's content kept, reached 44 to 48 s and was not committed, so the 40 s target cannot be met without removing content that the specification's testbench section requires. The limit stands as it is.
- The output stage of two entries stands twice in the RTL (kmap_coord_out and kmap_pair_out) rather than as one module, and the voxel queue's entries have the same form as the lane key FIFOs' entries in kmap_xbar; the RTL is frozen.
- The workload's whole-frame ratio of new outputs per voxel is 5.75, above 5, so the sustained target is met only on the workload's window (design review DR-18), and other tiles can run slower.
- The router's shorts beside the spine's supply stacks (runs t8 to t11, at the row edge y = 147.40 um) did not occur in runs t12 to t20, but the stacks are unchanged, so they can return; the ECO route is kept for them.
- The flow's final report prints a drop of 25.12% on VDD for run t20 (25.14% for run t19) from its own analysis of the grid, which the sign-off's drop (1.42%, with the bumps of signoff/kmap_bumps.toml) does not share; the report's figure is not used and its sources were not examined.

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
| t20, commit c2541ba | the same machine | not run (run s7's database; its sign-off took 3,167 s beside the top's flow) | about 3,550 s for the ECO with two route attempts, then 2,041 s for the final stage and views | 8,857 s | by hand, see runs/kmap-t20.rst | not comparable (run t19's stages reused) |
| t22, commits 344db3e to 1c7f4f5 | the same machine | not run (run s7's database; its sign-off took about 1,620 s beside the top's ECO) | about 4,900 s from the ECO (two route attempts) to the views | stopped at 4,140 s (out of memory) | by hand, see runs/kmap-t22.rst | not comparable (run t21's stages reused) |

Open items in `signoff/pending`: run t22's flat-timing miss (an own check). The open items that are not sign-off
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
