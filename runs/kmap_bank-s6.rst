.. ============================================================================
.. kmap_bank-s6.rst  Partition run s6 and its sign-off
.. ============================================================================

kmap_bank run s6
================

Run s6 rebuilt the partition from RTL on a new build machine with the flow of
commit 0810b4d: slew repair 20% under the limit, each layer's RC as the mean of
the fits of runs s3 and s5, and setup margins of 55 ps at placement, 50 ps after
the tree and 15 ps at global route. The partition's RTL is that of run s3. It
ran on six threads (``make bank-abstract BANK_CPUS=0-5``) from 22:51 to 23:23,
and ``make signoff-bank THREADS=3`` followed in 25 minutes. The top's run t7 is
built on its views.

Stages
------

The figures are the flow's own, SS setup and hold at the flow's corner, in ps.

=============  ==============  ============  =========================
Stage          Setup WNS       Hold          Note
=============  ==============  ============  =========================
placement      -1.2            +5.9          margin 55 ps
clock tree     +53.0           +15.3         margin 50 ps
global route   +16.7           +16.1         0 overflow
final          +2.3            +10.0         0 router violations
=============  ==============  ============  =========================

Sign-off
--------

``signoff run signoff/kmap_bank.toml`` gave SIGNOFF FAIL with 28 checks
passed and one failed::

    FAIL  electrical   9 of 13 items passed, 642 s
        fail slew/func/FF: 10 pins over; worst u_retry.slot_start[0][39]$_DFFE_PP_/SE 0.328 ns (at most 0.32)
    SIGNOFF FAIL kmap_bank (not signed off): 28 passed; failed: electrical

The figures against run s5 are shown below.

=====================================  ================  ================
Figure                                 Run s5            Run s6
=====================================  ================  ================
Setup func SS / TT / FF (ps)           +16.8 / +156.8 /  +2.3 / +174.1 /
                                       +208.1            +226.8
Hold SS / TT / FF (ps)                 +22.6 / +12.3 /   +29.9 / +20.4 /
                                       +4.0              +10.0
Slew over the limit (pins, worst)      26, 342.1 ps      10, 328.0 ps
Router violations, DRC, LVS            0, 0, clean       0, 0, clean
Power on the workload, TT (mW)         28.98             28.95
Static drop VDD / VSS                  0.188% / 0.186%   0.189% / 0.186%
Port skew SS (ps)                      10.3              11.3
Cells (buffers and ties aside)         n/a               21,393
=====================================  ================  ================

``signoff run signoff/kmap_bank.toml --release -j 3`` on the same run gave the
same verdict, SIGNOFF FAIL with 28 passed and electrical failed
(runs/excerpts/kmap_bank-signoff-s6.txt).

Power and drop are estimates, since each SRAM is taken at 3 mW on its
typical-only model. The bench, coverage, mutants and gate-level simulation now
pass on the frozen RTL, and mutants keep one survivor, ``kmap_probe.v:128``,
with its reasoning in the sign-off configuration.

Hold at FF rose from +4.0 to +10.0 ps, and its worst path moved from a scan input
to an SRAM write-data pin. Setup at SS fell to +2.3 ps on the path from
``u_result.coord_credits[2]`` to the retry queue, whose capture clock arrives
27 ps before the launch clock. It met with 14 ps lost after global route, inside
that stage's 15 ps margin.

Slew on the scan enable
-----------------------

Every pin over the limit is a scan-enable (SE) pin of ``u_retry.slot_start`` or
of the probe registers, on net ``net4079``. A BUFx10 from placement's repair
drives its 59 loads and 85.6 fF. The driver's own output slew is 17.6 ps at FF,
so the slew at the far pins comes from the wire's resistance, which the
estimate at global route put under the repair's target of 256 ps. Twenty per
cent of margin, up from ten, took the worst pin from 342.1 to 328.0 ps and the
count from 26 to 10. A split of the net by fanout, or repair on the extracted
parasitics after routing, is the next step. Either changes the partition's
views, and with them every stage of the top, so it was not done in this run.

Own checks
----------

==================  =========  ==============================================
Check               Verdict    Figures
==================  =========  ==============================================
scan shift          PASS       4 chains of 762 to 763 flops, 3,050 scan flops
reset (Icarus)      PASS       no control output X
SLVT share          PASS       8.2% against at most 32%
RC correlation      PASS       every layer within 1.5% (M2 to M6)
margin correlation  PASS       place 55 ps against 41.3 ps lost, clock tree
                               50 against 41.5, global route 15 against 8.1
==================  =========  ==============================================

Both correlation items hold on this run, the first time at either level. Flat
timing needs the top and runs with the top's sign-off.
