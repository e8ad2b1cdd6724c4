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
one endpoint short in the flow's view, the scan input of chain 2 into
``u_bank6``. With no router violation the ECO route had nothing to route
(``eco: no signal net to route again``), and the swapped database was filled.
The previous session stopped in the final report, after the GDS, and the
stage stamps kept everything up to the ECO.

Resumed sign-off
----------------

The same ``make signoff SIGNOFF_ARGS=--record BANK_CPUS=0-3`` was started again
in the same clone after ``git pull`` to commit 20e0476 (documents and the
testbench only), so every stage key was unchanged. The partition's stages and
the top's stages through the ECO were reused, and the top's final stage, views
and tables ran again (2,266 s). The partition's sign-off, run s18 on cores 10
to 14, gave ``SIGNOFF PASS kmap_bank: 28 passed`` again
(runs/excerpts/kmap_bank-signoff-s18.txt). The top's sign-off, on 15 threads
beside a CI run and the own analyses below, took 8,909 s and gave:

.. code-block:: text

   FAIL  electrical   1 of 13 items passed, 5796 s
           fail slew/func/SS: 9 pins over; worst u_pair_out.g_lane[0].g_entry[2].u_entry_gate.u_icg/ENA 0.5987 ns (at most 0.32), _061585_/B 0.5244 ns (at most 0.32)
           fail capacitance/func/SS: 1 pins over; worst _061584_/Y 47.04 fF (at most 46.08)
   SIGNOFF FAIL kmap (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passed (runs/excerpts/kmap-signoff-t19.txt). The figures
against run t16's, on the RTL before the queue:

=========================  ========================  ========================
Figure                     Run t16                   Run t19
=========================  ========================  ========================
Setup, func SS             +14.4 ps (scan input)     +8.6 ps (``scan_in[26]``
                                                     to ``u_bank6/scan_in[2]``)
Setup, func FF             +250.5 ps                 +219.4 ps
Output setup, func SS      +18.7 ps                  +16.0 ps (``scan_out[42]``)
Hold, SS / TT / FF         +27.5 / +12.8 / +3.1 ps   +16.3 / +8.7 / +1.6 ps
Shift setup, SS / FF       +298.6 / +767.7 ps        +426.8 / +804.2 ps
Clock slew, port skew      30.3 ps, 32.7 ps          37.4 ps, 26.7 ps (SS)
Drop VDD / VSS             1.42% / 1.27%             1.42% / 1.27%
Power at TT (estimate)     254.4 mW                  255.0 mW
Cells, synthesis / own     66,552 / 61,716           68,488 / 63,402
Timed endpoints            55,268                    71,557
=========================  ========================  ========================

The sign-off's reference register for the ports read 20.5 ps better than the
flow's ECO (-11.9 ps) on the scan input into ``u_bank6``, as in runs t14
and t16. In shift mode
``scan_en`` is now timed to 13,949 endpoints, the top's scan enables, the
clock gates' test enables and the eight partitions' ``scan_en`` pins, with
setup +4,359.6 ps and hold +111.2 ps at SS and +39.5 ps at FF
(runs/excerpts/kmap-scan-en-t19.txt). The hold of +1.6 ps at FF, from a
crossbar payload register into a scan input of ``u_slot_alloc``, is thinner
than run t16's +3.1 ps. The sign-off's mutants caught 29 of 30 and 20 of 20
in control, leaving survivor 19 of the voxel queue, which the peak run of
commit 168bb27 catches (CI on that commit: 30 of 30 and 20 of 20).

Slew and load miss
------------------

The nine pins are on three nets. Two are the enables of the clock gates of
``u_pair_out`` lane 0 entries 2 and 3, driven by INVx1 cells at the spine
(``_061584_`` at (85.2, 143.4) um and ``_061691_``), and the third is their
clock net, from ``clkbuf_3_7_0_clk_tap_spine0a_gates_net`` (BUFx12 at (59.9,
150.7) um). After placement both gates stood at (96.7, 148.8) um beside their
drivers. After the clock tree stage they stood at (119.9, 270.3) um, at the
north edge beside the two clock buffers of their gated nets, among their
registers. Their enable nets then ran 127 um from an INVx1 (524 ps at its
output at SS) and their clock pins 180 um from the buffer (331 ps). The global
route stage runs no repair (``SKIP_INCREMENTAL_REPAIR=1``) and the ECO swaps
only thresholds: the two inverters were already SLVT, and the clock buffer is
a tree cell. Which step of the tree stage moved the gates was not found in its
log.

On run t19's extracted parasitics, INVx5 and INVx3 in place of the two
inverters give 298 and 275 ps at the enables, and a BUFx24 in place of the
clock buffer 313 ps at the clock pins, and each fits in the free sites beside
its cell. An ECO that sizes them in place was tried in a second clone (the flow of commit
f8a358a with the sizing added, run t19's database through detailed route): the sizing reached 0 pins over either limit, but its ECO route of the
six nets of the three cells stopped at its first round with
``[ERROR DRT-1231] Pin u_xbar.g_lane\[6\].g_entry\[2\].payload_register\[13\]$_DFF_P_/SE
does not have access point`` and 40 violations at half of the round. The
free sites beside a cell carry other nets' wires, which the wider cells' pins
meet, and those nets were not routed again. The trial was not committed. The
next layout run has to keep the gates near their enable drivers or repair
these nets before routing.

Also found
----------

The top's placement key held the absolute path of ``PRE_RESIZE_TCL``, so the
second clone's stage keys differed from run t19's from placement on, although
the content was the same. The key now takes paths from the project's root
(commit f8a358a), so its top keys differ from run t19's, whose stages a new
clone therefore builds again. The trial clone reused run t19's stages through
detailed route under the new keys by copying their stamps.

Own checks
----------

The own checks ran after the top's sign-off (runs/excerpts/kmap-own-checks-t19.txt).
Those that had finished when this record was written passed:

=======================  ===========================================================
Check                    Result
=======================  ===========================================================
``scan_shift_sim``       PASS, partition 4 chains of 762 to 763 flops, top 44 chains
                         of 455 to 1,192 flops
``reset_xcheck``         PASS at both levels
``flat_timing``          PASS, func SS setup +0.4 ps and hold +16.3 ps, func FF
                         +220.1 and +1.6 ps, shift SS +154.5 and +16.3 ps, shift FF
                         +566.3 and +1.6 ps
``liberty_vs_flat``      partition PASS at SS, TT and FF (worst +0.32 ps); top PASS at
                         SS (8,067 figures of 1,208 arcs, worst +0.07 ps), TT and FF
                         still being compared
=======================  ===========================================================

The worst flat setup path is the scan input of chain 2 carried on to its first
flop inside ``u_bank6`` (``u_inflight.in_index[2][59]``). The top's liberty
check at TT and FF, ``slvt_share``, the final floorplan check, the RC and margin
correlations, the hand-off and the pin check had no result when the session's
work was landed.
