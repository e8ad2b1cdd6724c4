.. ============================================================================
.. kmap-e1.rst  Post-route ECO of the top, run e1
.. ============================================================================

kmap post-route ECO, run e1
===========================

Run e1 is the ECO stage (make top-eco, flow/kmap/eco.tcl, eco_route.tcl and
eco_fill.tcl) on the routed database of run t3, followed by the final stage.
It ran as the variant ``eco`` with the flow of commit 4660fa4 at 8 threads,
from 12:29 to 12:51, on RTL f4f5dd1 and the placement of run t1.

Trials
------

Buffering and sizing after detailed routing were tried first on a small
design of the kit, and left out:

- Rebuffering builds its trees from global routes, and a routed database
  holds them only in part, so the resizer stopped with RSZ-0074 or crashed.
- Cells that legalization moved left pins that the router could not reach
  when only the changed nets had guides, and it stopped with DRT-0206.
- The router keeps a net's wires when the net has no guide, and routes only
  the nets that have one. Once the global router has loaded the guides, the
  router takes every net's guides from it and routes the whole design again
  over its wires, so the guides are cleared from the global router first.

The stage therefore changes only thresholds. The cells of a family have the
same layout in LVT, RVT and SLVT, implant aside, so a swap moves no pin and
no wire. The swaps are chosen on the flow's extraction, each corner read on
its own, and written as a script that the routing session applies.

Result
------

The ECO's own lines:

.. code-block:: text

   [INFO FLW-0961] eco before: worst max slack at corner slow -106.3 ps, endpoint u_xbar.g_lane[5].payload[1][31]$_DFFE_PP_/D
   [INFO FLW-0961] eco before: worst min slack at corner slow 12.2 ps, endpoint u_xbar.g_lane[6].payload[0][6]$_DFFE_PP_/SI
   [INFO FLW-0961] eco before: worst min slack at corner fast -0.4 ps, endpoint u_voxel_table.coord[2][3]$_DFFE_PP_/SI
   [INFO FLW-0962] eco before: tns max -3644.6 ps, setup violators 105
   [INFO FLW-0954] eco: 323 cells made SLVT for setup
   [INFO FLW-0911] vt: 7203 of 79197 instances are SLVT (9.1%, cap 32%)
   [INFO FLW-0967] eco: 906 cells slowed to LVT for hold
   [INFO FLW-0964] eco: 1229 threshold swaps, no instance moved
   [INFO FLW-0961] eco swapped: worst max slack at corner slow 4.2 ps, endpoint u_xbar.g_bank[0].key_register[11]$_DFF_P_/D
   [INFO FLW-0961] eco swapped: worst min slack at corner slow 0.3 ps, endpoint u_xbar.g_lane[6].payload[0][6]$_DFFE_PP_/SI
   [INFO FLW-0961] eco swapped: worst min slack at corner fast -1.8 ps, endpoint u_pair_out.g_lane[2].g_entry[5].data[32]$_DFFE_PP_/SI
   [WARNING FLW-0958] eco: the ECO route is switched off (KMAP_ECO_ROUTE = 0); the swapped database is filled without the ECO route

The swaps are 244 RVT and 79 LVT cells made SLVT, and 894 RVT and 12 SLVT
cells made LVT. No clock-tree cell is among them. The ECO's TNS line after
the swaps (-781,882.8 ps with no violating endpoint) is wrong, as the timer's
running total was not brought up to date after the swaps. The final stage,
timing the swapped database afresh, reports a TNS of 0.0 ps.

The remaining hold miss at FF (-1.8 ps) ends on a scan input. Its path was
not read before the run's database was lost with the machine. The ECO's
hold passes left it, and whether they stopped for want of a cell they may
slow (RVT or SLVT, not a register, with 100 ps of setup slack) or after
their ten passes was not read.

The final stage (15.5 minutes):

.. code-block:: text

   [INFO FLW-0981] final: worst max slack at corner slow 4.2 ps, endpoint u_xbar.g_bank[0].key_register[11]$_DFF_P_/D
   [INFO FLW-0981] final: worst min slack at corner slow 0.3 ps, endpoint u_xbar.g_lane[6].payload[0][6]$_DFFE_PP_/SI
   [INFO FLW-0981] final: worst max slack at corner fast 198.2 ps, endpoint u_pair_out.g_lane[7].main_data[3]$_DFFE_PP_/D
   [INFO FLW-0981] final: worst min slack at corner fast -1.8 ps, endpoint u_pair_out.g_lane[2].g_entry[5].data[32]$_DFFE_PP_/SI
   tns max 0.0
   [INFO FLW-0922] report: 79197 logic instances, 9.1% SLVT
   [INFO FLW-0982] final: mean register arrival of clk at slow 671.8 ps, of ring_clk 143.5 ps
   Design area 106230 um^2 71% utilization.

ECO route
---------

The route of the nets in the router's 55 violations (49 signal nets) was run
once with the stage at 8 threads, beside the sign-off run of run t3. The
router grew from 3 GB after pin access to 19.5 GB within the first tenth of
its first round, and the kernel killed it. The stage now runs with the ECO
route off (KMAP_ECO_ROUTE = 0), so the 55 router violations of run t3
remain. The route needs about 20 GB free, which this machine has only when no
sign-off run of the top is running.
