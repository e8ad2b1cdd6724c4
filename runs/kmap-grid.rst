Top grid drawn from the bump plan
=================================

Sign-off of run kmap-t3 measured a static drop of 14.65% on VDD (102.5 mV at
``u_bank2``) and 8.15% on VSS (57.0 mV at ``u_bank7``) against the top's 1.5%
share (10.5 mV at 0.70 V). The grid script drew its M8 and M9 straps for bumps
40 um apart, while the sign-off configuration fed the analysis from the
specification's sites 60 um apart, so half of each rail's sites sat on an M8
strap of the other rail, and the M7 straps over the partitions were too sparse
for their current (design review DR-24).

Estimate
--------

Each grid below was drawn by ``flow/kmap/pdn.tcl`` on a copy of the routed
database of run kmap-t5 after its supply wires were removed, and analysed with
OpenROAD's ``analyze_power_grid`` at the kit's sheet and cut resistances, every
instance at the power of sign-off's last drop analysis (262.54 mW at TT, each
partition at its own run's 28.9 mW with the SRAMs at 3 mW each), and the
partitions' pins as plain wires, so that only the bump feed points supply the
nets. The method gave the old grid's sign-off figures exactly. These figures
are estimates, not sign-off results, and rest on the typical-only SRAM model.

=====  ==========================================================  =========  =========
Grid   Change from the row above                                   VDD (mV)   VSS (mV)
=====  ==========================================================  =========  =========
old    M8 and M9 for 40 um bumps, single feed points               102.5      57.0
v6     one bump plan from (39.2, 39.2), VDD in even columns,        17.0       11.2
       M9 bands by column, M8 two tracks in three for VDD,
       M7 pairs ten to a column, one on each partition's centre
v6p    the same grid, each bump fed over its pad (seven straps,     12.8       7.9
       three rows)
D      sites from (9.2, 39.2), M8 tracks shared equally, M7 pairs   10.6       9.5
       twenty to a column
E      M8 three tracks in five for VDD                              9.4        10.5
F      pads of 16 um (five straps)                                  9.8        11.1
H      in the spine, M8 two tracks in three for VSS                 9.9        10.6
I      sites from (10.7, 39.2) with 20 um pads (seven straps)       9.8        9.6
=====  ==========================================================  =========  =========

The partitions' centre lines lie in VSS bands when the sites start at
x = 39.2 um, so VDD crossed 60 um of M8 to reach them. From x = 9.2 or 10.7 um
every centre line lies about 30 um from a column of each rail. The worst point of
VSS in grids F and H is a clock tap at the spine's east end, 118 um from the last
VSS column, which the spine's share of M8 tracks reaches. Variant I is the grid
of commit d7017c7, with the feed points of ``make bump-sources``.

Stacks from the rails to M7 keep two cut columns on track (finding DR-25), about
39 ohm a stack against 20 before, which is worth about 0.25 mV at the spine's
6 uA a stack.

Not checked: the grid's DRC, its effect on routing, and the drop with the
netlist of run kmap-t6, whose sign-off has not run. A bump is taken as a 20 um
pad over its straps, which the specification now states.
