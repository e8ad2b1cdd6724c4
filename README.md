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

The picture is the final GDS of the top level of run t16 (RTL of commit
e81cf63, `make signoff` of commit 3db0624, record runs/kmap-t15.rst): eight
partitions in two mirrored rows around the spine that holds the top's logic,
with the stream pins along the north edge. The routed partition of run s7 (the
same database as runs s8, s10, s11 and s14) is in runs/kmap_bank.png, and the
drop maps of run t7's rails in runs/kmap-drop-vdd.png and
runs/kmap-drop-vss.png.

**Status.** The RTL of commit 42abcf1 is not yet signed off at the top.
It adds a queue of 12 voxels to the voxel input, so that every 16-voxel 4 x 4
patch into an idle block runs at the peak of 4.0 cycles per voxel (design
review DR-49), and both levels now time `scan_en` in shift mode (DR-50).
`make signoff SIGNOFF_ARGS=--record` of commit 42f2867, in a clean clone
beside the locked limits from an empty build cache on 2026-12-25 (run t19,
record runs/kmap-t19.rst), gave `SIGNOFF PASS kmap_bank: 28 passed` on
partition run s17 (runs/excerpts/kmap_bank-signoff-t19.txt). The top's run t19
routed with 0 overflow and 0 router violations, and its ECO left one endpoint
11.9 ps short of setup in the flow's view (`u_bank6/scan_in[2]`, the port path
that was also the worst of runs t16 and t18) and 9 pins over the slew limit.
The run ended in its ECO route, so the top has no sign-off verdict on this
RTL.
The last top signed off is run t18 (`make signoff` of commit b63800f,
`SIGNOFF PASS kmap: 30 passed`, RTL of commit e81cf63 before the queue,
runs/excerpts/kmap-signoff-t18.txt). The commits after 42f2867 add to the
peak run a 4 x 8 patch with both output streams held and change only
documents and run records.

## Targets and results

The targets are the specification's (signoff/kmap.limits.toml,
signoff/kmap_bank.limits.toml and the requirements). "Partition sign-off" is
the partition's sign-off in `make signoff` of commit 42f2867 on run s17
(SIGNOFF PASS, 28 checks with `record` written,
runs/excerpts/kmap_bank-signoff-t19.txt), whose layout figures are those of
run s7 (runs/kmap_bank-s7.rst). "CI" is `.ci/run` on the commit named. "Top
sign-off" rows name their run: run t18 is the last top signed off, on the RTL
before the voxel queue (runs/kmap-t17.rst, runs/excerpts/kmap-signoff-t18.txt),
with the figures of run t16; run t19 is the current RTL's top. Rows marked t7
are from run t7 (runs/kmap-t7.rst) and have not been measured again. The own
checks' rows are from run t16's `make signoff` (commit 3db0624), since the own
checks of runs t18 and t19 have no result.

| target | limit | measured | run and commit |
|---|---|---|---|
| Sustained rate, workload at 50% load | at most 5.0 cycles per voxel (4.5 planned) | 4.398 | bench `+test=workload`, partition sign-off (run s17, commit 42f2867) and CI |
| Peak rate, every 16-voxel 4 x 4 patch into an idle block | at most 4.0 cycles per voxel in each burst | 4.000 in each of 30 bursts (P0 to P13 and 16 random origins, seed 1; seeds 1 to 8 run by hand); the worst burst is 4.000; 4.000 over the first 17 voxels of a 4 x 8 patch with both output streams held | bench `+test=peak`, same runs (the held patch from commit 03efd80, in CI) |
| First-probe latency, every offset and bank | at most 16 cycles | 16 | bench `+test=latency`, same runs |
| Bench on RTL | every run passes | 11 of 11 runs, 15 of 15 items | CI on commit 7a29bea; partition sign-off (run s17) |
| Coverage, lines and branches | at least 90% | top 100% (1,131 lines) and 100% (387 branches); partition 100% and 100% | `signoff --only bench,coverage,mutants` on the RTL of commit 52d50e7 (the scan ports widened after it); top and partition sign-off; CI on commit 648dd7f |
| Mutants | 85% of 30, 70% of 20 in control | top 29 of 30 (96.7%), 20 of 20 (CI on commit 7a29bea); partition 29 of 30, 18 of 20 (partition sign-off, run s17) | same runs |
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
| Top size | 48,000 cells planned, at most 72,000 | 61,716 cells besides the partitions, buffers and ties aside (66,552 at synthesis); 88,894 placed | top sign-off (run t16) |
| Top setup at 800 MHz | slack at least 0, every mode and corner | +14.4 ps (func, SS), +171.0 ps (TT), +250.5 ps (FF), output paths +18.7, +158.7, +237.1 ps; shift +298.6 ps (SS) and +767.7 ps (FF), output paths +169.9 ps (SS); flat across both levels +9.9 ps (SS), +238.1 ps (FF) | top sign-off (run t16); `flat_timing` (run t16) |
| Top hold | slack at least 0 | +27.5 ps (SS), +12.8 ps (TT), +3.1 ps (FF), the same in both modes; flat +28.5 ps (SS), +7.5 ps (FF) | same runs |
| Top clock tree | slew at most 60 ps, port skew at most 62.5 ps | 30.3 ps; port skew 32.7 ps; mean register arrival 690.3 ps (SS) | top sign-off (run t16) |
| Top slew and capacitance | slew at most 320 ps | 0 pins over; worst 315.4 ps at SS, 236.6 ps at TT, 233.6 ps at FF; capacitance worst 19.3 fF against 23.04 fF | top sign-off (run t16) |
| Top routing, DRC, LVS | no violation | 0 router violations (no ECO route needed), 0 DRC violations, LVS clean (the kit has no LVS deck: metal traced to the cells' pins) | top sign-off (run t16) |
| Top static drop | at most 1.5% | 1.42% on VDD (9.94 mV), 1.27% on VSS (8.90 mV) (estimate: SRAMs at 3 mW) | top sign-off (run t16) |
| Top power on the workload | reported | 254.4 mW at TT (estimate: each partition counts with its own run's 29.06 mW) | top sign-off (run t16) |
| Spine global route (DR-5) | no overflow | 0 overflow (16.15% of the resource used) | run t19's global route (run t16: 16.19%) |
| Top flow on the current RTL | setup and hold met, no router violation | placement -269.0 ps; tree +12.3 / +6.1 ps; global route +9.8 / +0.6 ps; 0 router violations; ECO -11.9 ps (one endpoint) and +1.6 ps hold at FF in the flow's SDC, 9 pins over the slew limit; no sign-off | run t19 (commit 42f2867), runs/kmap-t19.rst |
| Channels between partitions | at most 12 um | 11.98 um | `check_floorplan` on run t16 (as on runs t7 and t13) |
| SLVT share | at most 32% per level | partition 8.6%, top 9.9% | `slvt_share` on the sign-off netlists of runs s14 and t16 |
| Scan | chains of at most 1,200 flops, every chain shifts | partition 4 chains of 762 to 763, top 44 chains of 455 to 1,140 flops, `scan_shift_sim` PASS at both levels; `check_floorplan` finds all 3,050 and 12,985 scan flops on their chains | sign-off netlists of runs s14 and t16 |
| Four-state reset | no control output unknown | PASS at both levels | `reset_xcheck` on the sign-off netlists of runs s14 and t16 |
| RC correlation | within 5% per layer | PASS at both levels: partition every layer within 1.7%, top every layer within 2.7% (C of M2 -2.7%) | `rc_correlation` on runs s14 and t16 |
| Margin correlation | margin covers the 95th percentile of slack lost | PASS at both levels: partition 55, 50, 15 ps against 33.4, 28.7, 3.8; top 180, 125, 80 ps against 111.3, 105.1, 58.9 | `margin_correlation` on runs s14 and t16 |
| Flat timing | both levels, both corners and modes | PASS: func SS setup +9.9 ps and hold +28.5 ps; func FF setup +238.1 ps and hold +7.5 ps; shift SS +169.9 ps and +28.5 ps; shift FF +569.2 ps and +7.5 ps | `flat_timing` on run t16 with partition run s14 |
| Partition Liberty against its routed netlist | within 5% or 1 ps | PASS at SS, TT and FF: 1,704 figures of 372 arcs, worst +0.32 ps (SS) | `liberty_vs_flat` on run s14's views |

## Closed and open

Closed:
- Specification, interface, design review (DR-1 to DR-50, each with the run that covers it and its result) and integration notes in doc/.
- Reference, cycle and Murphi models (model/); the cycle model follows the voxel queue and gives the RTL's 4.000 on bursts P0 to P13.
- Full RTL of both levels, frozen at 42abcf1: a queue of 12 voxels behind the voxel input register (DR-49), a clock gate per storage entry, key FIFOs of 18 and coordinate FIFOs of 8 entries, the snapshot handshake out of the core reset, and 44 scan ports. The self-checking bench passes its eleven runs on it, with 100% of lines and branches covered at both levels, and `+test=peak` checks every burst it sends, random origins included (CI on commit 7a29bea, 2,071 s beside the partition's flow).
- The partition from RTL to GDS and views, signed off: `SIGNOFF PASS` in `make signoff` of commits 49195f9 (run s8), fc4e2a0 and f68ce78 (run s10, rebuilt from RTL on a replaced machine), 3359a83 (run s11, the same database with measured views) and 3db0624 (run s14, rebuilt from RTL on a replaced machine with the same figures), and with `--release` on runs s7, s10, s11 and s14 (28 passed); on run s16 in `make signoff` of b63800f (29 passed, `lock` and `record` compared) and on run s17 in `make signoff` of 42f2867 (28 passed, `record` written), whose shift mode times `scan_en` (DR-50).
- The partition's Liberty views agree with its routed netlist at SS, TT and FF (`make check-liberty`, worst +0.32 ps), because their tables are measured on the routed block after the view writer, with early clock-to-output arcs (DR-44).
- The top on the RTL before the voxel queue (commit e81cf63), from RTL to GDS and views at full size, signed off on those views: `SIGNOFF PASS kmap: 30 passed` on run t18 in `make signoff` of commit b63800f with `lock` and `record` compared, and `SIGNOFF PASS kmap: 28 passed` on run t16 in `make signoff` of commit 3db0624 from a clean clone and an empty cache (as on run t13 at commit 3359a83). Setup and hold are met in both modes at every corner, slew and capacitance within their limits, 0 router violations with no ECO route, DRC and LVS clean, drop 1.42%, and gate-level simulation and the RTL match of the ECO's netlist pass. `signoff run --release` gave `SIGNOFF PASS kmap: 29 passed` on the same database (runs/excerpts/kmap-release-t16.txt).
- CI (`make ci`) in three lanes, with `make check-rst` parsing every document; `.ci/run` in a fresh clone with an empty HOME passed 14 of 14 steps on commit 8e867e7 (828 s on an idle machine), on commits 54d3f57, eca58d3, 07f2e9a and b153c09, on commits 6934da1 (762 s), 5f64fe7, b6c8121 and 43650bb (686 s, idle machine), on commit 648dd7f (1,382 s on 5 cores beside the top's flow of run t12), on commits bed685a (700 s) and 59dcf35 (711 s, idle machine), and on commit a270ace (662 s on 5 cores beside the top's release run) on commit 862ed96, the tag v1.1 (748 s, idle machine), on commit 1bcc384 (718 s, idle machine), on commit 3db0624 (979 s, beside the partition's flow on 4 cores), on commit e5edc8d (771 s, idle machine), on commits b63800f and 21da453, on commit 7a29bea (2,071 s beside the partition's flow), the RTL, testbench and constraints of run t19, and on commit 2e3aafc (2,450 s on cores 10 to 14 beside the top's flow), with the held patch in the peak run; the commits after 2e3aafc change only this README and the run records.

Open (`signoff/pending` holds no sign-off miss; these are the other open items and known weaknesses):
- The top is not signed off on the current RTL (commit 42abcf1). Run t19's ECO reads -11.9 ps of setup at `u_bank6/scan_in[2]` and 9 pins over the slew limit in the flow's view, and its ECO route, sign-off, own checks, measured views and hand-off have no result (runs/kmap-t19.rst), so the top's rows of the targets table are those of runs t16 and t18, on the RTL before the voxel queue, and the top's shift-mode paths from `scan_en` are not yet measured.
- The bench's peak run leaves one mutant of the top alive: bit 3 of the voxel queue's count inverted in its room check (`rtl/kmap_voxel_in.v`, survivor 19 in CI). No run fills the queue beyond 4 entries, the held patch included, so the queue's depth is not seen at the ports. The partition's mutants left three alive in run s17 (`kmap_inflight.v` line 210, `kmap_bank_input.v` line 53, `kmap_sweep.v` line 15), against one before; they have no better test yet.
- Thin margins on run t16 and t18: hold +3.1 ps at FF (+7.5 ps in flat timing) from the partition output `u_bank1/res_key[29]` through one hold buffer to `u_slot_alloc.g_flag[1].g_far.transfer_key[29]`, setup +14.4 ps at SS from `scan_in[25]` into `u_bank6`'s scan input, and the worst slew 315.4 ps against 320 ps at SS.
- The top's measured Liberty views (commit 4c95a93) passed the liberty check on run t18's databases (worst +0.29 ps); run t19's views have not been checked. The partition's input capacitances in its views are the writer's and are not compared.
- The top's tree still takes the partitions' delays 10% early for its hold repair (`flow/kmap/post_cts.tcl`), a margin set when each partition output had only its late arc. It now stands as margin on top of the measured early arcs, as its comment says; it has not been tried without it.
- The testbench's eleven runs took 66 to 68 s of simulation (CI and run s17), over the specification's 40 s, because the peak run now sends 31 bursts, each after its own core reset.
- The output stage of two entries stands twice in the RTL (kmap_coord_out and kmap_pair_out) rather than as one module, and the voxel queue's entries have the same form as the lane key FIFOs' entries in kmap_xbar; the RTL is frozen.
- The workload's whole-frame ratio of new outputs per voxel is 5.75, above 5, so the sustained target is met only on the workload's window (design review DR-18), and other tiles can run slower.
- The router's shorts beside the spine's supply stacks (runs t8 to t11, at the row edge y = 147.40 um) did not occur in runs t12 to t18, but the stacks are unchanged, so they can return; the ECO route is kept for them.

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
| t19, commit 42f2867 | the project's machine of 2026-12-25 (15 cores) | about 9,000 s, beside two CI runs | ended in the ECO route after about 11,000 s | no result | no result | no result |

Open items in `signoff/pending`: none. The open items that are not sign-off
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
