.. ============================================================================
.. kmap_bank-s7.rst  Partition run s7 and its sign-off
.. ============================================================================

kmap_bank run s7
================

Run s7 rebuilt the partition from RTL with a fanout limit of 32 for placement's
repair, in place of run s6's slew margin alone. Run s6 had failed only on slew:
10 scan-enable pins at 328.0 ps against 320 ps, on one net of 59 loads. The RTL
is that of run s6. The flow ran on six threads (``make bank-abstract
BANK_CPUS=0-5``). The final stage was run again to draw metal under the pin
shapes of the GDS, and the whole partition was rebuilt once more after its
stage keys were cut loose from the top's settings. That rebuild gave the same
routed netlist and DEF, byte for byte, so the sign-off below stands for it. The
views were then written again with the constraints read ahead of the SPEF. The
top's run t8 is built on these views.

Fanout limit
------------

``flow/kmap_bank/pre_resize.tcl`` sets ``set_max_fanout 32`` on the design ahead
of placement's repair. The limit lives in the flow alone, so the sign-off and
the views read the constraints without it. Placement's repair found 173 nets
over the limit and inserted 331 buffers in 177 nets.

Stages
------

The figures are the flow's own, SS setup and hold at the flow's slow corner, in
ps.

=============  ==============  ============  =========================
Stage          Setup WNS       Hold          Note
=============  ==============  ============  =========================
placement      -180.8          +5.9          margin 55 ps
clock tree     +23.7           +15.6         margin 50 ps
global route   +15.7           +16.0         0 overflow
final          +16.4           +26.1         0 router violations
=============  ==============  ============  =========================

Sign-off
--------

``signoff run signoff/kmap_bank.toml -j 3`` passed every check but the record,
whose figures were those of run s6::

    PASS  electrical   13 of 13 items passed, 448 s
    FAIL  record       15 of 17 items passed, 0 s
            fail cell_area_um2: 3421.1, recorded as 3320.5 (within 66.4)
            fail wire_length_um: 1.8103e+05, recorded as 1.7672e+05 (within 3.53e+03)
    SIGNOFF FAIL kmap_bank (not signed off): 28 passed; failed: record

``signoff run signoff/kmap_bank.toml --only placement,routing --record`` then
wrote the two figures to runs/signoff.csv, and ``signoff run
signoff/kmap_bank.toml --release -j 3`` on the same run gave ``SIGNOFF PASS
kmap_bank: 29 passed`` (excerpts in runs/excerpts/kmap_bank-signoff-s7.txt). The
figures against run s6 are shown below.

=====================================  ================  ================
Figure                                 Run s6            Run s7
=====================================  ================  ================
Setup func SS / TT / FF (ps)           +2.3 / +174.1 /   +16.4 / +170.7 /
                                       +226.8            +238.8
Hold SS / TT / FF (ps)                 +29.9 / +20.4 /   +28.1 / +17.9 /
                                       +10.0             +7.5
Worst slew, SS (ps)                    328.0 (FF), a     306.5
                                       miss
Router violations, DRC, LVS            0, 0, clean       0, 0, clean
Power on the workload, TT (mW)         28.95             29.06
Static drop                            0.189%            0.237%
Port skew SS (ps)                      11.3              15.5
Cells at sign-off                      21,393            21,393
Cell area (um2)                        3,320.5           3,421.1
Wire length (um)                       176,720           181,025
=====================================  ================  ================

Power and drop are estimates, since each SRAM is taken at 3 mW on its
typical-only model. The worst hold at FF, +7.5 ps, is on an SRAM write-data
pin, ``g_lane[0].u_sram.u_macro/wd_in[27]``, and the worst slew, 306.5 ps at
SS, on ``_34247_/B2``, 13.5 ps inside the limit.

Own checks
----------

``make check-liberty`` compares each corner's view with the routed netlist and
the sign-off SPEF, at the middle of each table, within 5% or 1 ps. It fails at
every corner, on three kinds of figure that the view writer leaves out:

- Setup and hold constraints at the inputs are written without the on-chip
  variation derates of the constraints, and read 10 to 27 ps better than the
  netlist (all 420 constraint figures of each corner).
- Clock to output is one table from the late path. The early path is up to
  31.5 ps shorter at SS (107 of 320 figures over the bar).
- Output transition is the driver's slew alone, without the partition's own
  wire to the pin, and reads up to 44.8 ps low at SS.

With the constraints read ahead of the SPEF, late clock to output now agrees at
every output (0 of 320 over, against 38 at SS for the views of run s6). The
top's flow takes the partitions' delays 10% early for its hold repair to cover
the early path, and flat timing through both levels is the check of record for
paths across the partition's edge. ``check_pins.py`` passes on this run's LEF
and GDS: 188 pins, 228 rectangles and 188 labels agree.
