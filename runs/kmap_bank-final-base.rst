kmap_bank detailed route and final, base variant
================================================

The globally routed hash bank (see the global route record of the same
variant) was routed in detail, filled and reported with ``make bank-route``
and ``make bank-final`` on four pinned threads. Before the router, 847 decap
cells went into the VDD drop hot spots of the slow corner. Detailed routing
converged in five passes (10,605, 1,913, 1,572, 24, then 0 violations) and
took 68 minutes. M2 end-of-line keep-out was the largest class in every pass.
No antenna was found, because the ASAP7 technology LEF has no antenna rules,
so check_antennas has nothing to check against.

The first fill used the platform's filler list, to which the platform appends
the decap cells of the R and SL flavours, so decap would have been placed
after routing. The fill was redone with plain fillers of each flavour, which
``flow/bank.mk`` now passes on the command line. A list of L fillers alone
stops with ``DPL-0050 No fillers found for RVTN``, since a filler must match
the implant of its neighbours.

Extraction with the kit's rules, read at each corner, gives +14.5 ps of setup
at the slow corner and no setup miss, but seven hold misses at the fast
corner, all on SRAM write data (``wd_in``) from ``u_slot.write_data``, the
worst at -7.6 ps. Global routing had left 10 ps of hold margin there. The
cause is the SRAM clock. Each SRAM clock pin is joined after the tree to the
leaf net of the nearest register, and that leaf buffer lies about 13 um from
the pin, so the SRAM clock arrives 31.8 ps after the leaf buffer and about
50 ps after the launching register at the fast corner (144.0 against 93.7 ps).
With the SRAM's 50 ps hold time, the data must then take about 100 ps from
clock to pin.

.. code-block:: text

   [INFO FLW-0981] final: worst max slack at corner slow 14.5 ps, endpoint u_inflight.state[1][3]$_SDFF_PN0_/D
   [INFO FLW-0981] final: worst min slack at corner fast -7.6 ps, endpoint g_lane[3].u_sram.u_macro/wd_in[26]
     21.7   93.3 ^ clkbuf_leaf_55_clk/Y (BUFx8_ASAP7_75t_L)
     22.9  112.1 ^ clkbuf_leaf_161_clk/Y (BUFx8_ASAP7_75t_L)
     31.8  144.0 ^ g_lane[3].u_sram.u_macro/clk (fakeram_256x64)
     50.0  198.7   library hold time
   Percentage drop  : 0.61 %

The fix for the next run is to drive each SRAM clock pin from its own buffer
placed at the pin and fed from the parent net of the nearest leaf buffer, so
that the SRAM is clocked with its registers and not 50 ps behind them, and to
give the SRAM data inputs their hold repair with extracted parasitics. Both
need the clock tree stage and the routing again (about 90 minutes), so this
database was kept for views and sign-off.

The figures of the stages are given in the table below. Hold is the worse of
the two corners.

====================  ============  ==============  ================
Figure                Global route  Detailed route  Final, extracted
====================  ============  ==============  ================
Setup WNS, slow (ps)  +17.9         not timed       +14.5
Setup TNS (ps)        0             not timed       0
Hold WNS (ps)         +10.0         not timed       -7.6 (fast)
Hold TNS, fast (ps)   0             not timed       -14.8
Router violations     n/a           0               0
Overflow              0             n/a             n/a
Cell area (um2)       6192          6192            6192
Utilization           54%           54%             54%
SLVT share            8.3%          8.3%            8.3%
====================  ============  ==============  ================

The register insertion delay read from the extracted database is 170.9 ps at
the slow corner and 100.4 ps at the fast corner (mean arrival, as the
constraints take it). The SRAM clock pins arrive at up to 224 ps (slow).
The flow's own drop analysis at the slow corner, with its default activity,
gives 0.61% on VDD and 0.57% on VSS, above the partition's 0.5%, so the grid
is expected to fail the sign-off drop check. Not checked in this run: the
timing of the SRAMs rests on the kit's typical-only fakeram view with the
derates of the constraints, so the SRAM path figures are estimates. The
excerpts are in ``runs/excerpts/kmap_bank-route-base.txt`` and
``runs/excerpts/kmap_bank-final-base.txt``.
