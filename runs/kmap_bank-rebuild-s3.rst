.. ============================================================================
.. kmap_bank-rebuild-s3.rst  Partition rebuilt in a clean build folder, run s3
.. ============================================================================

kmap_bank rebuild s3 and sign-off
=================================

The build machine was replaced and its build folder was lost, so the partition
was built again from the committed files (``make bank-abstract`` in an empty
build folder, flow of commit 8c27082, partition RTL of commit d37515a), at 14
threads on cores 0 to 13. The first try stopped in synthesis:

.. code-block:: text

   [ERROR FLW-0902] scan: flops left without a scan twin: {_39359_ (DFFHQx4_ASAP7_75t_L)} ...

In a clean checkout the technology settings are written by the same make call
that builds the flow, and make had read the missing file as empty, so the flow
ran with no dont-use cells and synthesis mapped all 3,050 flops to DFFHQx4,
which has no scan twin. The rule that writes the settings now has a recipe, so
make reads them again once they are written (commit 8c27082). CI had not seen
it, because its first make call writes the settings before the lanes start.

The second try ran from 14:32 to 15:08 (36 minutes, 19 of them in detailed
routing). Every stage gave the figures of run s2, which ran at 6 threads
(SS setup and hold at the flow's corner, in ps):

==============  ===================  ===================  ============================================
Stage           Run s2               Run s3               Other (run s3)
==============  ===================  ===================  ============================================
placement       -2.7 (TNS -3), +0.9  -2.7 (TNS -3), +0.9  22,829 cells, 8.5% SLVT, 4 chains of 762/763
clock tree      +30.3, +9.0          +30.3, +9.0          4 SRAM clock pins on twin leaf buffers
global route    +15.6, +10.0         +15.6, +10.0         8.3% SLVT
detailed route  0 violations         0 violations         18 min 51 s at 14 threads
final           +14.2, +4.3 (FF)     +14.2, +4.3 (FF)     6,187 um2, 54% utilization
==============  ===================  ===================  ============================================

Sign-off
--------

``make signoff-bank THREADS=2`` ran beside the top's flow on cores 12 and 13,
from 15:08 to 16:02. Its last lines (excerpt in
runs/excerpts/kmap_bank-signoff-s3.txt):

.. code-block:: text

   figures: bench_sustained_cycles_per_voxel=4.45 bench_peak_cycles_per_voxel=4 bench_first_probe_latency_cycles=16 synth_cells=23900 die_area_um2=11879 core_area_um2=11409 cell_area_um2=3320.5 wire_length_um=1.7672e+05 power_mw=28.9 period_ns=1.25 setup_slack_ns=0.014234 hold_slack_ns=0.006742 timed_endpoints=12856 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS kmap_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures equal those of run s2, and the record check compared them with
runs/signoff.csv (17 of 17 items). The mutant check ran on the bench with the
limits run's two added cases. The sign-off's netlist (layout/final.v) and its
SPEF for each corner equal the flow's 6_final.v and 6_final.spef byte for byte,
the SPEF's date line aside, since both come from the same database and the
same extraction rules; the SS and FF SPEFs are the same file, as the
sign-off's corner check notes.

Own checks
----------

The project's own checks then ran on the sign-off's netlist and SPEF of run s3
(cores 12 and 13; ``scripts/slvt_share.py``, ``scan_shift_sim.py`` and
``reset_xcheck.py`` as the Makefile calls them for the partition, then
``make check-rc`` and ``make check-margins``, whose top halves failed for want
of the top's sign-off run). Their verdicts:

.. code-block:: text

   slvt_share: PASS, 8.3% SLVT against at most 32%
   scan_shift_sim: PASS, 4 chains of 762 to 763 flops
   reset_xcheck: PASS, no control output was X
   rc_correlation: FAIL, pre-route RC is more than 5% from extraction on M2 M3 M5 M6
   margin_correlation: FAIL, the margin carried at cts does not cover the slack lost to sign-off

The two correlation misses have the figures of run s2: C of M5 +24.8% and of
M6 +42.8% against extraction, and a 30 ps margin at the clock tree against
38.2 ps lost at the 95th percentile.
