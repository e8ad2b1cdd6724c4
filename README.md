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

The picture is the final GDS of the top level, run kmap-t3 (RTL of commit f4f5dd1, flow of commit 461d1d5, record runs/kmap-t4.rst), routed with 55 router violations left: eight partitions in two mirrored rows around the spine that holds the top's logic, with the stream pins along the north edge. The routed partition of run s2 is in runs/kmap_bank.png.

**Status.** The partition `kmap_bank` is signed off: `SIGNOFF PASS` on its
routed full-size GDS (partition run s2, flow of commit 4a4f333, partition RTL
d37515a, runs/kmap_bank-signoff-s2.rst). The top `kmap` is not signed off. Its
clock is now a designed trunk to fifteen zone taps (run kmap-t3: zone means
661.9 to 682.3 ps at SS, 700 hold buffers against 6,383 with the tree builder
alone), and its global route reaches zero overflow; routing with layer
resistance weighed took setup at global route from -1,185 ps to -64.1 ps
before repair, and after the global route stage's repair setup is +15.3 ps and hold +10.0 ps with zero overflow (runs/kmap-t4.rst). Detailed routing of run kmap-t3 ended after six rounds with 55 router violations (35 shorts, most on M3) and no antenna violation; the final stage then gave setup -106.3 ps at SS (crossbar lane 5 in the north strip) and hold -0.4 ps at FF from the flow's own extraction. The top has no ECO and no sign-off run yet. Its size misses the specification. The RTL
is frozen at commit fd0c595, with one later change for a report (scan ports
widened to 43 bits, commit f4f5dd1). Every miss stands in `signoff/pending`
with its figure.

## Targets and results

The targets are the specification's (signoff/kmap.limits.toml,
signoff/kmap_bank.limits.toml and the requirements). Each figure names the
run and commit that made it. "Partition sign-off" is the run
`signoff run signoff/kmap_bank.toml` on partition run s2 (commit f4f5dd1's
tree, SIGNOFF PASS, 29 checks).

| target | limit | measured | run and commit |
|---|---|---|---|
| Sustained rate, workload at 50% load | at most 5.0 cycles per voxel (4.5 planned) | 4.450 | bench `+test=workload`, partition sign-off |
| Peak rate, 16-voxel burst | at most 4.0 cycles per voxel | 4.000 | bench `+test=peak`, same run |
| First-probe latency, every offset and bank | at most 16 cycles | 16 | bench `+test=latency`, same run |
| Bench on RTL | every run passes | 11 of 11 runs, 15 of 15 items | same run; `--only bench` on commit f4f5dd1 |
| Coverage, lines and branches | at least 90% | top 99.83% and 99.51%; partition 99.60% and 98.65% | sign-off `--only coverage` on the RTL of fd0c595; partition sign-off |
| Mutants | 85% of 30, 70% of 20 in control | top 29 of 30, 19 of 20; partition 28 of 30, 18 of 20 | sign-off `--only mutants`, RTL fd0c595 |
| Partition setup at 800 MHz | slack at least 0, every mode and corner | +14.2 ps (func, SS), +3,904 ps (shift, SS) | partition sign-off |
| Partition hold | slack at least 0 | +6.7 ps (FF), +15.9 ps (TT), +29.4 ps (SS) | same run |
| Partition clock | slew at most 60 ps, port skew at most 62.5 ps | 16.1 ps (TT); port skew 11.3 ps, insertion 170.6 ps (SS) | same run |
| Partition routing, DRC, LVS | no violation | 0 router violations, 0 DRC violations, LVS clean | same run |
| Partition static drop | at most 0.5% | 0.19% (1.32 mV, at an SRAM) | same run |
| Partition power on the workload | reported | 28.9 mW at TT, 21.2 mW of it in the SRAMs (estimate: fakeram power is the configured 3 mW a macro) | same run |
| Partition final netlist simulation | every run passes | 11 of 11 from three random starts and all ones | same run |
| Partition starting utilization | 53% | 52.5% at placement (54.2% of the core at the end) | `check_floorplan`; same run |
| Partition size | about 22,000 instances | 23,900 cells at synthesis, INFLIGHT_ENTRIES 12 | runs/kmap_bank-synth-inflight.rst |
| Top size | 32,000 cells (48,000 at synthesis) | 76,287 cells besides the partitions | run kmap-t1 (runs/kmap-t1.rst) |
| Top setup at 800 MHz, SS | slack at least 0 | placed +3.3 ps; +30.5 ps after the clock tree; at global route -64.1 ps before repair, +15.3 ps after it | runs kmap-t1 (placement) and kmap-t3 (runs/kmap-t4.rst) |
| Top hold | slack at least 0 | -1.1 ps placed; +10.0 ps after 700 hold buffers; +10.0 ps after global route and its repair (44 more hold buffers) | same runs |
| Top clock tree | port skew at most 62.5 ps | zone means 661.9 to 682.3 ps at SS after the trunk (tree builder alone: registers 318 to 801 ps) | run kmap-t3; run kmap-t1 |
| Spine global route (DR-5) | no overflow | 0 overflow after the clock tree, in 28 of 30 extra rounds | run kmap-t3 (runs/kmap-t4.rst) |
| Channels between partitions | at most 12 um | 11.98 um | `check_floorplan` on run kmap-t1 |
| SLVT share | at most 32% per level | partition 8.3% (final netlist); top 8.2% after its clock tree | `slvt_share` on the partition sign-off netlist; run kmap-t1 |
| Scan | chains of at most 1,200 flops, every chain shifts | partition 4 chains of 762 to 763, `scan_shift_sim` PASS on the final netlist; top 10 chains of 1,074 to 1,075 and 455 on ring_clk, not simulated | partition sign-off netlist; run kmap-t1 |
| Four-state reset | no control output unknown | partition final netlist PASS; top not run | `reset_xcheck` on the partition sign-off netlist |
| RC correlation | within 5% per layer | FAIL: C +24.8% on M5, +42.8% on M6, -10.4% on M2; R -5.1% on M2 | `check-rc` on the partition sign-off run |
| Margin correlation | margin covers the 95th percentile of slack lost | FAIL at the clock tree: 30 ps against 38.2 ps (place 50 against 37.5, global route 15 against 0.9) | `check-margins` on partition run s2 |
| Flat timing | both levels, both corners and modes | not run: the top is not routed | signoff/pending |

## Closed and open

Closed:
- Specification, interface, design review (DR-1 to DR-22, each with the run that covers it and its result) and integration notes in doc/.
- Reference, cycle and Murphi models (model/); `make model` passes both Murphi models (224,085 and 4,837,096 states).
- Full RTL of both levels, frozen at fd0c595, and a self-checking bench whose eleven runs pass on it, with coverage above 90% at both levels in CI.
- The partition from RTL to GDS and its views, signed off (`SIGNOFF PASS`), with the own checks that apply to it: scan shift, four-state reset, SLVT share and utilization pass; both correlation items fail and are listed.
- The top's flow from synthesis to views as make targets, with scan swap and stitching, the partitions' clock pins joined by their insertion delay, global and detailed routing, fill, final report and views (flow/top.mk). Run through placement and the clock tree on the current RTL.
- CI (`make ci`) in three lanes: sign-off of lock, design, bench, coverage and mutants; partition coverage; the partition through placement with its gate checks; early sign-off of both levels; the floorplan and scan checks; each own check failing on a bad input. `.ci/run` in a fresh clone with an empty HOME passed 13 of 13 steps on commit db207ea (`make ci` in 1,254 s on an otherwise idle machine) on commit f305677 (`make ci` in 1,860 s, while the top's detailed route ran beside it on 14 of the 15 cores) and on commit ef5915b (`make ci` in 1,105 s, beside the top's final stage; the commits after it change only records, the README, the pending list and the layout picture); on commit 3302df2 it took 18.9 minutes in all with the package install.

Open (each in `signoff/pending`):
- The top's size: 76,287 cells against 48,000 at synthesis. FIFO storage held by the result credits and the peak rate remains; clock gates per FIFO entry and 6 result credits are proposed in design review DR-22.
- The top's 55 router violations after detailed routing (run kmap-t3; the router's rounds on stubborn tiles need more than the machine's 47 GB at 14 threads), an ECO stage for them, the final report, views and the sign-off run of the top. The partitions' clock pins arrive 13 to 38 ps after their target at SS (run kmap-t3), and 172 payload registers of crossbar lane 5 were placed in the north strip, 140 um from their logic.
- Flat timing across both levels, and the top's scan shift, reset and SLVT checks, which need the top's final netlist.
- RC correlation (the generated estimate's C on M5 and M6) and margin correlation (the clock tree's 30 ps margin); both need a change of the technology setup and a rebuild of both levels.
- The workload's whole-frame ratio of new outputs per voxel is 5.75, above 5, so the sustained target is met only on the tile window that the specification defines (design review DR-18).
- Known weak spots: the partition's hold at FF is +6.7 ps, against the 4 to 6 ps that flat timing may take inside a partition at the top; the SRAM clock twins arrive about 48 ps after the partition's registers at SS; the partition's only uncovered arm accepts three or four inserts in one bank in one cycle.
- Mutant survivors: `kmap_coord_out.v:93` (a coordinate credit one cycle late), `kmap_inflight.v:173`, `kmap_inflight.v:247`, `kmap_bank_result.v:174`, `kmap_probe.v:93` and `:128`.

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
| `make top-place` (and `top-cts`, `top-grt`, `top-route`, `top-final`, `top-views`) | the top flow by stage, on the partition's views |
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
