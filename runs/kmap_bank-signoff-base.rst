kmap_bank sign-off, base variant
================================

The final database of the base variant (see the final record of the same
variant) was judged in full with
``signoff run signoff/kmap_bank.toml -j 4 --out build/signoff/kmap_bank``.
The verdict is SIGNOFF FAIL. Layout and decks are clean: no router or deck
marker (12,246 markers of the kind that stock blocks also show are not
judged), LVS and grid pass, and setup is met at every corner (+14.5 ps at SS).
Most failing checks fail only on their rows in the pending list, which no
longer match a failure, because a routed database now exists.

The serious failure is the final netlist. The synthesised netlist passes all
eleven bench runs, while the final one fails nine of them, and equivalence
finds ``u_slot.write_data[49]`` and ``wd_in[49]`` of all four SRAMs
different. The cause is in the scan stitching. Placement leaves a tie cell on
each ``scan_out`` port net, and the stitching detached the port from that net
without removing the tie, so the dangling net kept the name ``scan_out[3]``.
The written netlist then drives the port from the tie beside the chain's last
flop (``write_data[49]``, whose output is assigned to the port), and the
simulator merges the two. The layout itself is correct, which is why LVS
passes. The fix is for ``kmap_scan_port_sink`` to remove a tie that is left alone
on the old net and to put a buffer at the pin of a port that has none, which
also clears the port buffer miss on ``scan_out[3]``. Its first form read the
buffer cell from ``MIN_BUF_CELL_AND_PORTS``, which ORFS does not pass to the
global placement step, so CI's placement of the partition stopped there and
the change was taken back out (commit d57ade7). The fix and the rebuild from
synthesis are still to be done.

.. code-block:: text

   fail final/test=workload: ... ERROR cycle 457: key (2157,1957,1) carries slot 66, earlier slot 0
   fail registers: 1 of 3050 registers' next states differ from the synthesised netlist: u_slot.write_data[49]
   fail drivers: 4 nets with drivers that can fight ...: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
   fail hold/func/FF: -0.00755 ns (at least 0), u_slot.write_data[26]$_DFFE_PP_/QN to g_lane[3].u_sram.u_macro/wd_in[26]; 7 of 6348 endpoints miss
   fail slew/func/TT: 78.686 ps (at most 60), u_retry.slot_key[0][26]$_DFFE_PP_/CLK; 1 of 3050 pins over
   fail slew/func/SS: 10 pins over; worst u_inflight.index[1][16]$_DFFE_PP_/SE 0.3247 ns (at most 0.32)

The items that fail on the design, with their figures, are given in the table
below. Power and drop did not run, because the workload fails on the final
netlist.

==========================  ================================  =================================
Item                        Figure                            Cause or next step
==========================  ================================  =================================
gatesim final (9 of 11)     BENCH FAIL from cycle 452         tie on the scan port net
equiv registers, macros     write_data[49], 4 x wd_in[49]     tie on the scan port net
rtl outputs, registers      5 outputs, 1020 registers differ  to be read again after the fix
structure drivers           4 scan_out nets                   tie on the scan port net
slack hold FF (both modes)  -7.55 ps, 7 endpoints, -14.67 ps  SRAM clock 50 ps late
clocks slew TT              78.7 ps (60)                      one register clock pin
electrical slew SS          324.7 ps (320), 10 SE pins        scan enable tree
electrical port_buffers     scan_out[3]                       the same stitching fix
power, ir                   not run                           workload fails on the netlist
coverage and 14 others      stale pending rows                the pending list
record                      no row in runs/signoff.csv        a run with --record
==========================  ================================  =================================

Not checked: the static drop, which the flow's own analysis puts at 0.61% on
VDD at SS against the partition's 0.5%. The deck ran on 36 of the die's 132
windows. The SRAM paths rest on the typical-only fakeram view and are
estimates. The excerpt is in ``runs/excerpts/kmap_bank-signoff-base.txt``.
