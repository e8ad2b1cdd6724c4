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

The picture is the placed top level of run kmap col (RTL of commit 8e00278, record runs/kmap-col-grt.rst): eight partitions in two mirrored rows around the spine that holds the top's logic, with the stream pins along the north edge.

**Status: not signed off.** Neither level has a `SIGNOFF PASS`. The
partition has been routed at full size to GDS and judged once in full
(SIGNOFF FAIL, layout and decks clean, final netlist wrong through a scan
stitching fault whose fix is not yet in the flow). The top has been placed and
globally routed on the partition's views, not routed in detail. What is
closed and what is open is listed below, and every miss stands in
`signoff/pending`.

## Targets and results

The targets are the specification's (signoff/kmap.limits.toml,
signoff/kmap_bank.limits.toml and the requirements). Each figure names the
run and commit that made it.

| target | limit | measured | run and commit |
|---|---|---|---|
| Sustained rate, workload at 50% load | at most 5.0 cycles per voxel | 4.406 | bench `+test=workload`, CI run of commit d57ade7 |
| Peak rate, 16-voxel burst | at most 4.0 cycles per voxel | 4.000 | bench `+test=peak`, same run |
| First-probe latency, every offset and bank | at most 16 cycles | 16 | bench `+test=latency`, same run |
| Bench on RTL | every run passes | 11 of 11 | sign-off `--only lock,design,bench,mutants`, same run |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | same run |
| Partition setup at 800 MHz, SS | slack at least 0 | +14.5 ps (extracted) | partition sign-off run, RTL d37515a, flow as in 7aa6cb9 (runs/kmap_bank-signoff-base.rst) |
| Partition hold, SS and FF | slack at least 0 | -7.55 ps at FF, 7 SRAM data pins | same run |
| Partition routing, DRC, LVS | no violation | 0 router violations, DRC and LVS pass | same run |
| Partition final netlist simulation | every run passes | 2 of 11 (scan_out tie left by the scan stitching, open) | same run |
| Partition starting utilization | 53% | 52.5% of the core at placement | `check_floorplan`, CI run of commit d57ade7 |
| Partition size | about 22,000 instances | 23,900 cells at synthesis, INFLIGHT_ENTRIES 12 | runs/kmap_bank-synth-inflight.rst |
| Top size | 32,000 cells (48,000 at synthesis) | 89,065 cells besides the partitions | run kmap col, RTL 8e00278 (runs/kmap-col-grt.rst) |
| Top setup at 800 MHz, SS | slack at least 0 | placed +17.6 ps on functional paths, -175.3 ps on `scan_en` to the partitions; -227.5 ps after global route | same run |
| Spine global route (DR-5) | no overflow | 0 overflow, worst cut 94.5% of free tracks | same run |
| Channels between partitions | at most 12 um | 11.976 um | top floorplan, runs/kmap-floorplan-resize.rst |
| SLVT share | at most 32% per level | partition 8.3% (final netlist), top 9.1% (placed) | `slvt_share` on the partition sign-off netlist; run kmap col |
| Static IR drop | 0.5% partition, 1.5% top | not judged; the flow's own analysis gives 0.61% on the partition's VDD | partition final run |
| RC correlation | within 5% per layer | not judged; the script's fit on the routed partition is implausible | signoff/pending |
| Margin correlation | covers the 95th percentile of slack lost | not run | signoff/pending |

## Closed and open

Closed:
- Specification, interface, design review (DR-1 to DR-21) and integration notes in doc/.
- Reference, cycle and Murphi models (model/); the cycle model gives 4.44 cycles per voxel at 12 in-flight entries (`python3 model/kmap_cycle.py`).
- Full RTL of both levels, and a self-checking bench whose eleven runs pass on it.
- The partition through synthesis, floorplan, placement, clock tree, global and detailed routing, fill and final, with its views.
- The top floorplan (548.64 x 274.32 um, 2:1), pin order, power grid and a global route without overflow.
- CI (`make ci`): sign-off of lock, design, bench and mutants, the partition through placement with its gate checks, early sign-off of both levels, and the floorplan and scan checks. Its run on commit d57ade7, in a fresh clone with an empty HOME, passed all 12 steps in 1,751 s, over the 20 minutes aimed at: the bench with mutants takes 507 s and the partition's placement 482 s.

Open (each in `signoff/pending`):
- The top's size: 89,065 cells against the specification's 32,000. The FIFO depths that the peak rate needed hold most of its flops.
- The partition's rebuild with the scan stitching fix, its SRAM clock buffers for the FF hold misses, and a stronger grid for the drop.
- The top's clock tree, repair, scan stitching, detailed route and sign-off; flat timing across the levels; both correlation items.
- Coverage in CI and RTL freeze are not declared yet.
- The workload's whole-frame ratio of new outputs per voxel is 5.75, above 5, so the sustained target is met only on the tile window that the specification defines (design review DR-18).

## Use

The project needs these tools, all installed on the build machine: the
`signoff` command (the project's sign-off; only `SIGNOFF PASS` is signed off),
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`, asap7 platform), Yosys with
`read_slang`, Verilator 5, Icarus Verilog, KLayout and Python 3 with NumPy.
`make model` also needs the Debian package `rumur`.

| command | what it does |
|---|---|
| `make ci` | the test command of every landing (what `.ci/run` calls): sign-off of lock, design, bench and mutants; the partition through global placement with its gate checks; early sign-off of both levels; the floorplan and scan checks |
| `make check-faults` | shows each of the project's own checks failing on a bad input |
| `make model` | the Murphi models of the bank pipeline and the message protocol (outside CI) |
| `make cases` | regenerates tests/cases from the Python models |
| `make -f flow/bank.mk bank-place` (and `bank-cts`, `bank-route`, `bank-final`, `bank-abstract`) | the partition flow by stage |
| `make -f flow/top.mk top-place` (and `top-grt`) | the top flow by stage, on the partition's views |
| `make signoff` | both levels to GDS, the sign-off command and the own checks (hours; outside CI) |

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
