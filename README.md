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

![Placed top level](runs/kmap.png)

The picture is the final GDS of the top level after its post-route ECO, run kmap-t5 (RTL of commit f4f5dd1, flow of commit 8c27082, records runs/kmap-t5.rst and runs/kmap-e1.rst), with 55 router violations left: eight partitions in two mirrored rows around the spine that holds the top's logic, with the stream pins along the north edge. The routed partition is in runs/kmap_bank.png.

**Status.** The partition `kmap_bank` is signed off: `SIGNOFF PASS` on its
routed full-size GDS, rebuilt in a clean build folder as run s3 (flow of
commit 8c27082, partition RTL d37515a, runs/kmap_bank-rebuild-s3.rst), with
the figures of the earlier run s2 at every stage. The top `kmap` is not
signed off. Its one full sign-off run, on run kmap-t3 before the ECO, gave
`SIGNOFF FAIL` (runs/kmap-signoff.rst): setup -106.3 ps at SS, hold -11.9 ps
at SS and -1.5 ps at FF, 55 router violations that show as 22 DRC markers and
2 LVS shorts, static drop 14.6% against 1.5%, and 69,724 cells against 48,000.
The threshold-swap ECO then took setup to +4.2 ps at SS (run kmap-e1). Run
kmap-t5 rebuilt the top in a clean build folder from the committed files and
gave the figures of runs kmap-t3 and kmap-e1 at every stage. The sign-off's
timing groups on it pass setup, clocks and constraints in every mode and
corner, and fail hold by 23.7 ps at SS on one scan-input path and slew on 94
pins (runs/kmap-signoff.rst). The own checks on its final netlist pass scan
shift, reset and SLVT share and fail flat timing (scan input ports) and both
correlation items (runs/kmap-t5.rst). The RTL is frozen at commit fd0c595,
with one later change for a report (scan ports widened to 43 bits, commit
f4f5dd1). Every miss stands in `signoff/pending` with its figure.

## Targets and results

The targets are the specification's (signoff/kmap.limits.toml,
signoff/kmap_bank.limits.toml and the requirements). Each figure names the
run and commit that made it. "Partition sign-off" is the run
`signoff run signoff/kmap_bank.toml` on partition run s3 (flow of commit
8c27082, SIGNOFF PASS, 29 checks, runs/kmap_bank-rebuild-s3.rst), whose
figures equal those of run s2. "Top sign-off" is the full run on run kmap-t3
before the ECO (SIGNOFF FAIL, runs/kmap-signoff.rst). Run kmap-t5 is the top
rebuilt from the committed files, with the figures of runs kmap-t3 and
kmap-e1 at every stage (runs/kmap-t5.rst).

| target | limit | measured | run and commit |
|---|---|---|---|
| Sustained rate, workload at 50% load | at most 5.0 cycles per voxel (4.5 planned) | 4.450 | bench `+test=workload`, partition sign-off |
| Peak rate, 16-voxel burst | at most 4.0 cycles per voxel | 4.000 with the bench's seed; 4.07 to 4.67 with seeds 3, 4, 5 and 10, a miss | bench `+test=peak`, same run; the other seeds from a run of the bench outside sign-off on the RTL of f4f5dd1, whose log was not kept |
| First-probe latency, every offset and bank | at most 16 cycles | 16 | bench `+test=latency`, same run |
| Bench on RTL | every run passes | 11 of 11 runs, 15 of 15 items | CI on commit 0a3dfd5 |
| Coverage, lines and branches | at least 90% | top 100% and 100%; partition 100% and 100% | CI on commits f3ad632 and 0a3dfd5; partition sign-off |
| Mutants | 85% of 30, 70% of 20 in control | top 29 of 30, 20 of 20; partition 30 of 30, 18 of 20 | CI on commit 0a3dfd5; partition sign-off (bench of commit 1d780dc) |
| Partition setup at 800 MHz | slack at least 0, every mode and corner | +14.2 ps (func, SS), +3,904 ps (shift, SS) | partition sign-off |
| Partition hold | slack at least 0 | +6.7 ps (FF), +15.9 ps (TT), +29.4 ps (SS) | same run |
| Partition clock | slew at most 60 ps, port skew at most 62.5 ps | 16.1 ps (TT); port skew 11.3 ps, insertion 170.6 ps (SS) | same run |
| Partition routing, DRC, LVS | no violation | 0 router violations, 0 DRC violations, LVS clean | same run |
| Partition static drop | at most 0.5% | 0.19% (1.32 mV, at an SRAM) | same run |
| Partition power on the workload | reported | 28.9 mW at TT, 21.2 mW of it in the SRAMs (estimate: fakeram power is the configured 3 mW a macro) | same run |
| Partition final netlist simulation | every run passes | 11 of 11 from three random starts and all ones | same run |
| Partition starting utilization | 53% | 52.5% at placement (54.2% of the core at the end) | `check_floorplan`; same run |
| Partition size | about 22,000 instances | 23,900 cells at synthesis, INFLIGHT_ENTRIES 12 | runs/kmap_bank-synth-inflight.rst |
| Top size | 32,000 cells (48,000 at synthesis) | 69,724 cells besides the partitions, buffers and ties aside (76,287 in all) | top sign-off |
| Top setup at 800 MHz | slack at least 0, every mode and corner | after the ECO +4.2 ps (func, SS), +151.5 ps (TT), +215.2 ps (FF), +285.1 ps (shift, SS); before it -106.3 ps (105 endpoints); flat across both levels -12.1 ps (a scan input to a partition's first scan flop) | timing groups of run kmap-t5; top sign-off; `flat_timing` on run kmap-t5 |
| Top hold | slack at least 0 | after the ECO -23.7 ps (SS), -11.3 ps (TT), -5.9 ps (FF) in both modes, all on the path from scan_in[34]; before it -11.9 ps (SS) and -1.5 ps (FF); flat -4.7 ps (SS) and -1.8 ps (FF), all at scan-input (SI) pins | same runs |
| Top clock tree | slew at most 60 ps, port skew at most 62.5 ps | 35.0 ps (TT); port skew 46.9 ps (SS) over 452 port registers, mean arrival 671.8 ps; partitions' registers 710.7 to 732.3 ps (SS) in flat timing | timing groups of run kmap-t5; `flat_timing` |
| Top routing, DRC, LVS | no violation | 55 router violations after six rounds (35 shorts, most on M3 beside the supply stacks in the spine); 22 DRC markers of M5 at the north edge; 2 LVS shorts | top sign-off; run kmap-t5 gave the same 55 |
| Top static drop | at most 1.5% | 14.6% on VDD, 8.1% on VSS | `--only ir` on runs kmap-t3 (configuration of commit 735d44a) and kmap-t5 |
| Top power on the workload | reported | 262.5 mW at TT (estimate: each partition counts with its own run's 28.9 mW) | `--only power` on runs kmap-t3 and kmap-t5 |
| Spine global route (DR-5) | no overflow | 0 overflow after the clock tree, in 28 of 30 extra rounds | run kmap-t3 (runs/kmap-t4.rst); run kmap-t5 |
| Channels between partitions | at most 12 um | 11.98 um | `check_floorplan` on run kmap-t1 |
| SLVT share | at most 32% per level | partition 8.3%, top 9.1% (final netlists) | `slvt_share` on the sign-off netlists of runs s3 and kmap-t5 |
| Scan | chains of at most 1,200 flops, every chain shifts | partition 4 chains of 762 to 763, `scan_shift_sim` PASS; top 43 chains of 455 to 1,075 flops (35,601 scan flops, the partitions' included), `scan_shift_sim` PASS | sign-off netlists of runs s3 and kmap-t5 |
| Four-state reset | no control output unknown | PASS at both levels | `reset_xcheck` on the sign-off netlists of runs s3 and kmap-t5 |
| RC correlation | within 5% per layer | FAIL at both levels: partition C +24.8% on M5, +42.8% on M6; top C +28.7% on M3, +27.8% on M5 | `check-rc` on runs s3 and kmap-t5 |
| Margin correlation | margin covers the 95th percentile of slack lost | FAIL: partition at the clock tree (30 ps against 38.2 ps); top at every stage (50 against 141.0, 30 against 87.9, 15 against 31.1) | `check-margins` on runs s3 and kmap-t5 |
| Flat timing | both levels, both corners and modes | FAIL: func SS setup -12.1 ps, hold -4.7 ps (SS) and -1.8 ps (FF); shift setup +238.9 ps (SS), +583.1 ps (FF) | `flat_timing` on run kmap-t5 with partition run s3 |

## Closed and open

Closed:
- Specification, interface, design review (DR-1 to DR-23, each with the run that covers it and its result) and integration notes in doc/.
- Reference, cycle and Murphi models (model/); `make model` passes both Murphi models (224,085 and 4,837,096 states).
- Full RTL of both levels, frozen at fd0c595, and a self-checking bench whose eleven runs pass on it, with 100% of lines and branches covered at both levels in CI.
- The partition from RTL to GDS and its views, signed off (`SIGNOFF PASS`, run s3), with the own checks that apply to it: scan shift, four-state reset, SLVT share and utilization pass; both correlation items fail and are listed.
- The top from RTL to GDS and its views at full size as make targets (flow/top.mk): scan swap and stitching, a designed clock trunk with the partitions' clock pins joined by their insertion delay, global route with zero overflow, detailed routing, a threshold-swap ECO on the routed database, fill, final report and views. Run kmap-t5 rebuilt it in a clean build folder with the figures of the earlier runs.
- One full sign-off run of the top (run kmap-t3, `SIGNOFF FAIL`, every failing item in `signoff/pending`), and the own checks on the top's final netlist of run kmap-t5: scan shift and four-state reset pass, SLVT share 9.1% passes, and flat timing, RC and margin correlation fail and are listed.
- CI (`make ci`) in three lanes: sign-off of lock, design, bench, coverage and mutants; partition coverage; the partition through placement with its gate checks; early sign-off of both levels; the floorplan and scan checks; each own check failing on a bad input. `.ci/run` in a fresh clone with an empty HOME passed 13 of 13 steps on commit 0a3dfd5 (`make ci` in 1,060 s, beside the top's detailed route on 12 of the 15 cores) on commit 64d0639 (`make ci` in 987 s, beside the top's sign-off timing run on 4 cores) and on commit 4303296 (`make ci` in 899 s on an otherwise idle machine); the commit after it changes only this README.

Open (each in `signoff/pending`):
- The top's size: 69,724 cells against 48,000 at synthesis. FIFO storage held by the result credits and the peak rate remains; clock gates per FIFO entry and 6 result credits are proposed in design review DR-22.
- The top's 55 router violations (shorts of signal wires to the supply on M3 beside the grid's stacked vias in the spine, and M5 spacing at the north edge pins), which show as 22 DRC markers and 2 LVS shorts. The ECO route of their nets needs about 20 GB and is off.
- The top's timing after the ECO: hold -23.7 ps (SS) on the path from scan_in[34] through one buffer, which the sign-off launches from a reference register 110 ps earlier than the capture and which needs a delay cell; flat timing fails on paths from the scan input ports (setup -12.1 ps, hold -4.7 ps); 94 pins over the slew limit on the nets to crossbar lane 5 in the north strip; `scan_in[42]` meets logic with no buffer. On the ECO's database the sign-off's timing, logic and layout groups have run (equivalence passes), but not the bench, coverage, mutants, gate-level simulation, RTL match, DRC or LVS; the full run started on it ended with the build machine.
- The top's static drop, 14.6% on VDD against 1.5%: its grid is too sparse for the partitions' current. The flow's grid script assumes bumps at 40 um, the sign-off configuration the specification's 60 um.
- The snapshot crossing from the core counters to the ring side is not safe against a core reset (design review DR-23), and its 179 crossings are unlisted.
- RC correlation (the generated estimate's C on the sparse layers) and margin correlation (every stage at the top, the clock tree at the partition); both need a change of the technology setup and a rebuild of both levels.
- The peak rate meets 4.0 cycles per voxel only at the bench's seed; other seeds place the third burst where the block takes 4.07 to 4.67.
- The workload's whole-frame ratio of new outputs per voxel is 5.75, above 5, so the sustained target is met only on the tile window that the specification defines (design review DR-18).
- Known weak spots: the partition's hold at FF is +6.7 ps, against the 4 to 6 ps that flat timing may take inside a partition at the top; the SRAM clock twins arrive about 48 ps after the partition's registers at SS.
- Mutant survivors: `kmap_coord_out.v:93` (a coordinate credit one cycle late) and `kmap_probe.v:93` (a continuing probe sent through the retry queue) change only timing that the specification does not fix; `kmap_probe.v:128` (the reset of one probe-valid register) is equivalent at chip level, because the register is loaded from reset registers on the second reset edge.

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
