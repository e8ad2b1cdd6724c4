.. ============================================================================
.. kmap-t19.rst  Run t19: voxel queue and scan_en timed in shift mode
.. ============================================================================

kmap run t19
============

Run t19 is ``make signoff SIGNOFF_ARGS=--record BANK_CPUS=0-3`` of commit
42f2867 on the project's machine of 2026-12-25 (15 cores), in a clean clone
beside the locked limits, its ``build`` linked to an empty folder under
/var/cache. Its partition is run s17. Two faults led to it.

- A 16-voxel burst at (3923, 4009, 27) took 6.000 cycles per voxel against the
  peak limit of 4.0, (1345, 873, 1) took 5.733, and random origins up to 5.000
  (design review DR-49). The burst sends 95 of its 432 requests to bank 0, the
  voxel table's 8 tags run out, the lane key FIFOs fill and the input register
  held ``vox_ready`` low. Commit 42abcf1 puts a queue of 12 voxels behind the
  input register. Commit 2877a26 made ``+test=peak`` send P0 to P13 and 16
  random origins, and it failed on the RTL before the queue at seeds 1 to 3.
- Both levels held ``scan_en`` by case analysis in both sign-off modes, so no
  path from it was timed (DR-50). Commits 95e5e6e and 7a29bea leave it free in
  shift mode. A first form of the top's change gave scan_en's paths to
  ``ring_clk`` a maximum delay of 10 ns, which the early sign-off of CI
  refused (``limits/shift: set_max_delay: 10 (at most 1.25)``, and the
  exception matched no path before the chains are stitched). The crossings'
  exceptions from ``clk`` now start at its registers instead.

The partition's RTL is unchanged, and its flow, on cores 0 to 3 before the
top's, took about 2.5 hours beside two CI runs (run t18: 4,160 s). It gave run s7's
figures again: wire length 181,025 um, 0 router violations. The voxel queue
takes the top from 12,985 to 13,564 scan flops, which puts its core-domain
chains at 1,191 and 1,192 flops of the 1,200 allowed. A queue of 16 gave 13,757
in CI's synthesis, 102 more core-domain flops than the 11 chains hold, and a
depth of 12 suffices, because the lane engines take the first 5 voxels of a
burst whatever the banks do.

Partition run s17
-----------------

The partition's sign-off beside the top's flow, on cores 10 to 14, gave
``SIGNOFF PASS kmap_bank: 28 passed`` with ``lock`` compared and ``record``
written (runs/excerpts/kmap_bank-signoff-t19.txt). Its figures are run s7's:
setup +16.4 ps and hold +7.5 ps (FF), drop 0.237%, 29.06 mW at TT (estimate).
In shift mode ``scan_en`` is now timed to all 3,050 scan enables
(runs/excerpts/kmap_bank-scan-en-t19.txt):

=======  ==================  ==================  ==========================
Corner   Setup from scan_en  Hold from scan_en   Shift mode's worst setup
=======  ==================  ==================  ==========================
SS       +3,873.6 ps         +77.1 ps            +3,873.6 ps (was +3,883)
TT       +3,991.0 ps         +51.0 ps            +3,991.0 ps
FF       +4,052.2 ps         +34.3 ps            +4,052.2 ps
=======  ==================  ==================  ==========================

Top run t19
-----------

The top's flow started at 01:20 on cores 0 to 9 (10 threads). Its stages
gave the figures below, at the slow corner in the flow's SDC for setup and at
the corner named for hold:

=============  ==========  ==========  ==========  ==========================================
Stage          Setup WNS   Hold        Instances   Note
=============  ==========  ==========  ==========  ==========================================
placement      -269.0      -14.7       n/a         worst path the read pointer fan-out of pair
                                                   lane 3, as in run t16 (-204.9)
clock tree     +12.3       +6.1        92,205      7,166 hold buffers, 8.7% SLVT
global route   +9.8        +0.6        92,205      0 overflow, 16.15% of the resource used
detailed       n/a         n/a         92,205      0 violations after the rounds below
route                                              (59:32, 13.1 GB at peak, beside CI)
ECO            -11.9       +1.6 (FF)   92,205      8,317 threshold swaps, 1 setup violator
                                                   (``u_bank6/scan_in[2]``), 9 pins over the
                                                   slew limit
=============  ==========  ==========  ==========  ==========================================

The router's ``Number of violations`` by round were 25,274, 4,097, 2,895 and
then 12, 12 and 0. Before its swaps the ECO read -66.7 ps of setup at
``u_xbar.g_lane[6].vacant[17]`` and -12.0 ps of hold at SS, and its swaps left
one endpoint short, the scan input of chain 2 into ``u_bank6``, the port path
that was also the worst of runs t16 and t18 (+14.4 ps at sign-off). The ECO
stage went on to an ECO route for the slew repairs.

Run t19 ended in its ECO route, before the top's sign-off, so the top has no
sign-off verdict, and its own checks, measured views and hand-off have no
result. The ECO's -11.9 ps is the flow's figure, which read 1.6 ps above the
sign-off's in run t16, so the sign-off is likely to miss setup on this path
too. The next run has to recover it before sign-off, by the port buffer of
``scan_in[2]`` or the placement of that chain's first flop in ``u_bank6``'s
column, and the slew repairs must be judged after the ECO route.
