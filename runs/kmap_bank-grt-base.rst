kmap_bank global route, base variant
====================================

The hash bank partition (INFLIGHT_ENTRIES 12, 105 x 113.1 um, 53% starting
utilization) was taken from the clock tree through global routing with
``make bank-grt``, which rebuilt the partition from synthesis because the flow
settings had changed. Synthesis, placement and the clock tree gave the same
figures as the run before them: setup +1.2 ps after placement, and +30.2 ps
setup and +9.7 ps hold after the tree with its repair at both corners.

Global routing on M2 to M6 left no overflow on any layer. The busiest layers
are M3 (39.7%) and M2 (36.3%), and M5 and M6 carry little besides the ports
and the clock trunk, so the congestion map gives no reason to change the
layer adjustments. The routed wires cost 31.7 ps of setup against the
placement estimate, which took the worst path from +30.2 ps to -1.5 ps before
repair. That is about the 30 ps setup margin that the tree stage carries, so
the margin table is kept.

Repair at global route (both corners, 15 ps setup and 10 ps hold margin)
resized four cells and added three buffers for setup, and 66 hold buffers.
The hold endpoints that its log lists are SRAM data inputs (``wd_in``), scan
inputs (``SI``) and input FIFO entries. The
worst setup endpoint is now an SRAM address pin. Timing was met with margin
and nothing overflowed, so detailed routing was started on this database.

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   M2              231213         83922           36.30%             0 /  0 /  0
   M3              310119        123096           39.69%             0 /  0 /  0
   Total          1229294        297640           24.21%             0 /  0 /  0
   [INFO RSZ-0094] Found 48 endpoints with setup violations.
          0* |  ... |   -1.496 |       -1.5 |       -1.6 |     48 | u_inflight.state\[1\]\[3\]$_SDFF_PN0_/D
       final |  ... |   17.913 |        0.0 |        0.0 |      0 | g_lane\[1\].u_sram.u_macro/addr_in[7]
   [INFO RSZ-0032] Inserted 66 hold buffers.
   worst slack max 17.9
   worst slack min 10.0

The figures before and after the global route stage are given in the table
below (slow corner for setup, both corners for hold).

===============  ==========  ========================  ======================
Figure           After tree  Global route, unrepaired  Global route, repaired
===============  ==========  ========================  ======================
Setup WNS (ps)   +30.2       -1.5                      +17.9
Setup TNS (ps)   0           -1.5                      0
Hold WNS (ps)    +9.7        +2.6                      +10.0
Overflow         n/a         0                         0
Cell area (um2)  6187        not reported              6192
Logic instances  23842       23843                     23912
SLVT share       8.3%        8.3%                      8.3%
===============  ==========  ========================  ======================

Not checked here: global routing slack rests on the partition's own per-layer
RC, whose correlation against extraction is judged only on the routed
database. The SRAM timing uses the kit's typical-only fakeram view with the
derates of the constraints, so the SRAM path figures are estimates. The
excerpt is in ``runs/excerpts/kmap_bank-grt-base.txt``.
