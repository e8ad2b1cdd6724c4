.. ============================================================================
.. kmap_bank-signoff-s2.rst  Partition rebuild s2 and its sign-off pass
.. ============================================================================

kmap_bank rebuild s2 and sign-off
=================================

The partition was rebuilt from synthesis as variant s2 with the flow of commit
4a4f333 on the partition RTL of commit d37515a, at 6 threads, and its results
were then moved into the base variant's folders, whose stage keys they match.
Three faults of run base were fixed before it (run record "kmap_bank sign-off,
base variant"):

- The stitching removes the RTL's tie and the port's original net once the
  chain drives ``scan_out``, and buffers a port that has no buffer.
- Each SRAM clock pin is driven by a twin of the nearest leaf buffer, fed from
  the same net, in place of a tap on that leaf net.
- Repair aims 10% under the slew limit (``SLEW_MARGIN``), and the M5 straps of
  the core grid stand 2.7 um apart instead of 5.4 um.

The flow's figures by stage are given below (SS setup, hold at the flow's
corner, in ps).

==================  ==============  ========  ==============================================
Stage               Setup           Hold      Other
==================  ==============  ========  ==============================================
placement           -2.7 (TNS -3)   +0.9      22,829 cells, 53% utilization, 4 chains of 762/763
clock tree          +30.3           +9.0      SRAM clocks on twin leaf buffers
global route        +15.6           +10.0     0 overflow, flow's drop 0.22% before routing
detailed route      n/a             n/a       0 violations after 4 iterations (56 minutes)
final               +14.2 SS        +4.3 FF   flow's drop 0.39% (VDD), 0.38% (VSS)
==================  ==============  ========  ==============================================

The whole run took about 75 minutes, 56 of them in detailed routing. The run
was judged with
``signoff run signoff/kmap_bank.toml --record -j 6 --out build/signoff/kmap_bank``,
which wrote the partition's rows of runs/signoff.csv. Its last line:

.. code-block:: text

   SIGNOFF PASS kmap_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The main figures of that run are given below.

====================================  =========================================
Figure                                Value
====================================  =========================================
setup, func, SS / TT / FF             +14.2 / +178.5 / +231.1 ps
hold, func, SS / TT / FF              +29.4 / +15.9 / +6.7 ps
setup, shift, SS                      +3,904 ps
clock arrival (mean), SS / TT / FF    170.6 / 125.1 / 99.8 ps
skew, registers / port registers      20.6 / 11.3 ps (SS)
clock slew at TT                      16.1 ps (at most 60)
worst data slew at SS                 284.3 ps on an SE pin (at most 320)
power on the workload, TT             28.9 mW, 21.2 mW of it in the four SRAMs
static drop                           0.19% (1.32 mV at an SRAM), at most 0.5%
DRC                                   0 violations, 19,265 stock markers
routing                               0 violations, 0 opens, 176,720 um of wire
utilization                           54.2% of the core, 3,320 um2 of cells
coverage                              99.60% lines, 98.65% branches
mutants                               93.3% (28 of 30), control 90% (18 of 20)
====================================  =========================================

The SRAM power uses the configuration's 3.0 mW per macro, and SRAM timing
rests on the kit's fakeram model, whose timing view is typical only, so the
SRAM paths are estimates. The hold margin at FF (+6.7 ps, from ``scan_in[0]``
to an SI pin) is thin against the 4 to 6 ps that flat timing can add inside a
partition at the top. The twin buffers clock the SRAMs about 48 ps after the
registers at SS, because each drives the SRAM pin's 25 fF on its own.
