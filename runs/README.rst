.. ============================================================================
.. README.rst  Table of flow runs of both levels
.. ============================================================================

Runs
====

Every flow run that decided something is listed below, newest last, with the
stage it reached. Slack figures are at the slow corner (SS, 0.63 V, 100 C) for
setup and at the fast corner for hold, in ps. Overflow is the global router's
total. A record of each run, with the tool's own lines, stands beside this
file under the name given. Figures from runs that used the kit's fakeram
model rest on its typical-only timing view and are estimates where they
involve SRAM paths.

.. csv-table::
   :header: "Run", "Stage reached", "RTL", "WNS / TNS (ps)", "Hold (ps)", "Overflow", "DRC", "Area (um2)", "Record"

   "kmap_bank synth", "synthesis", "3e0919f", "n/a", "n/a", "n/a", "n/a", "2,988 cells", "kmap_bank-synth-inflight"
   "kmap_bank place", "placement", "d37515a", "+1.2 / 0", "-0.2", "n/a", "n/a", "6,042 cells", "commit f107f06"
   "kmap_bank cts", "clock tree", "d37515a", "+30.2 / 0", "+9.7", "n/a", "n/a", "6,187", "kmap_bank-grt-base"
   "kmap_bank grt-base", "global route", "d37515a", "+17.9 / 0", "+10.0", "0", "n/a", "6,192", "kmap_bank-grt-base"
   "kmap_bank final-base", "final", "d37515a", "+14.5 / 0", "-7.6 (FF)", "0", "0", "6,192", "kmap_bank-final-base"
   "kmap_bank signoff-base", "sign-off, FAIL", "d37515a", "+14.5 / 0", "-7.55 (FF)", "n/a", "0", "3,326 cells", "kmap_bank-signoff-base"
   "kmap stand-in", "global route", "stand-in logic", "n/a", "n/a", "0", "n/a", "n/a", "commit 186b0f6"
   "kmap rtl", "global route", "working tree of 16:52", "-81 / -281 placed, -471 routed", "+0.9", "49,598", "n/a", "10,369 cells", "commit 186b0f6"
   "kmap floorplan-resize", "global route", "ee06462", "-129.8 / -6,873 placed, -426.1 routed", "-30.9", "9,166", "n/a", "108,225", "kmap-floorplan-resize"
   "kmap col", "global route", "8e00278", "-175.3 / -735.3 placed, -227.5 routed", "-31.6", "0", "n/a", "106,091", "kmap-col-grt"
   "kmap_bank s2 place", "placement", "d37515a", "-2.7 / -3", "+0.9", "n/a", "n/a", "6,046", "kmap_bank-signoff-s2"
   "kmap_bank s2 cts", "clock tree", "d37515a", "+30.3 / 0", "+9.0", "n/a", "n/a", "n/a", "kmap_bank-signoff-s2"
   "kmap_bank s2 grt", "global route", "d37515a", "+15.6 / 0", "+10.0", "0", "n/a", "n/a", "kmap_bank-signoff-s2"
   "kmap_bank s2 final", "final", "d37515a", "+14.2 / 0", "+4.3 (FF)", "0", "0", "6,187", "kmap_bank-signoff-s2"
   "kmap_bank signoff-s2", "sign-off, PASS", "d37515a", "+14.2 / 0", "+6.7 (FF)", "n/a", "0", "3,320 cells", "kmap_bank-signoff-s2"
   "kmap t1 place", "placement", "f4f5dd1", "+3.3 / 0", "-1.1", "n/a", "n/a", "105,602", "kmap-t1"
   "kmap t1 cts", "clock tree", "f4f5dd1", "+17.3 / 0", "+9.6", "n/a", "n/a", "106,465", "kmap-t1"
   "kmap t1 grt", "global route, stopped", "f4f5dd1", "n/a", "n/a", "44 cells over after 30 rounds", "n/a", "n/a", "kmap-t1"
   "kmap t2 cts", "clock tree (trunk, north taps low)", "f4f5dd1", "+30.0 / 0", "+7.0", "n/a", "n/a", "n/a", "kmap-t4"
   "kmap t3 cts", "clock tree (trunk)", "f4f5dd1", "+30.5 / 0", "+10.0", "n/a", "n/a", "n/a", "kmap-t4"
   "kmap t4 cts", "clock tree (trunk, trial)", "f4f5dd1", "+33.4 / 0", "+10.0", "n/a", "n/a", "n/a", "kmap-t4"
   "kmap t3 grt, stock", "global route, repair stopped", "f4f5dd1", "-580.5 before repair, -262.4 when stopped", "n/a", "0", "n/a", "n/a", "kmap-t4"
   "kmap t3 grt", "global route (resistance weighed)", "f4f5dd1", "+15.3 / 0", "+10.0", "0", "n/a", "n/a", "kmap-t4"
   "kmap t3 route", "detailed route, killed in round 7", "f4f5dd1", "n/a", "n/a", "0", "55 router violations", "n/a", "kmap-t4"
   "kmap t3 route", "detailed route, rounds 0 to 6", "f4f5dd1", "n/a", "n/a", "0", "55 router violations", "n/a", "kmap-t4"
   "kmap t3 final", "final (flow report)", "f4f5dd1", "-106.3 / -3,644.6", "-0.4 (FF)", "0", "55 router violations", "106,230", "kmap-t4"
   "kmap t3 signoff", "sign-off, FAIL", "f4f5dd1", "-106.3 / -3,645", "-11.9 (SS), -1.5 (FF)", "n/a", "22 DRC markers, 2 LVS shorts", "10,867 cells", "kmap-signoff"
   "kmap e1 eco", "ECO (threshold swaps)", "f4f5dd1", "+4.2 / 0", "-1.8 (FF)", "0", "55 router violations", "106,230", "kmap-e1"
   "kmap e1 signoff", "sign-off, stopped by the machine's shutdown", "f4f5dd1", "n/a", "n/a", "n/a", "n/a", "n/a", "kmap-signoff"
   "kmap_bank s3", "final (clean rebuild)", "d37515a", "+14.2 / 0", "+4.3 (FF)", "0", "0", "6,187", "kmap_bank-rebuild-s3"
   "kmap_bank signoff-s3", "sign-off, PASS", "d37515a", "+14.2 / 0", "+6.7 (FF)", "n/a", "0", "3,320 cells", "kmap_bank-rebuild-s3"
   "kmap t5 place", "placement (clean rebuild)", "f4f5dd1", "+3.3 / 0", "-1.1", "n/a", "n/a", "105,602", "kmap-t5"
   "kmap t5 cts", "clock tree", "f4f5dd1", "+30.5 / 0", "+10.0", "n/a", "n/a", "106,078", "kmap-t5"
   "kmap t5 grt", "global route", "f4f5dd1", "+15.3 / 0", "+10.0", "0", "n/a", "106,230", "kmap-t5"
   "kmap t5 route", "detailed route, rounds 0 to 6", "f4f5dd1", "n/a", "n/a", "0", "55 router violations", "n/a", "kmap-t5"
   "kmap t5 final", "ECO and final", "f4f5dd1", "+4.2 / 0", "-1.8 (FF)", "0", "55 router violations", "106,230", "kmap-t5"
   "kmap t5 flat", "flat timing, FAIL", "f4f5dd1", "-12.1 / n/a", "-4.7 (SS), -1.8 (FF)", "n/a", "n/a", "n/a", "kmap-t5"
   "kmap t5 signoff timing", "sign-off timing groups, PARTIAL (slack and electrical open)", "f4f5dd1", "+4.2 / 0", "-23.7 (SS), -5.9 (FF)", "n/a", "n/a", "n/a", "kmap-signoff"
   "kmap t5 signoff layout", "sign-off logic and layout groups, PARTIAL (size, crossings, routing, ir open)", "f4f5dd1", "n/a", "n/a", "n/a", "55 router violations", "10,867 cells", "kmap-signoff"
   "kmap_bank s4", "detailed route, stopped", "d37515a", "+17.9 / 0 (grt)", "+16.0 (grt)", "0", "n/a", "n/a", "kmap_bank-s5"
   "kmap_bank s5", "final", "d37515a", "+16.8 / 0", "+0.2 (FF)", "0", "0", "n/a", "kmap_bank-s5"
   "kmap_bank signoff-s5", "sign-off, FAIL (electrical; bench at the earlier top depths)", "d37515a", "+16.8 / 0", "+4.0 (FF)", "n/a", "0", "3,364.1 um2 of cells", "kmap_bank-s5"
   "kmap grid estimates", "drop analysis of grid variants on a copy of run t5", "f4f5dd1", "n/a", "n/a", "n/a", "n/a", "n/a", "kmap-grid"
   "kmap probe", "clock tree, stopped at CTS-0056", "working tree", "n/a", "n/a", "n/a", "n/a", "n/a", "commit d7017c7"
   "kmap t6", "clock tree, stopped by the machine's shutdown in hold repair", "gated RTL at the earlier depths", "-75.7 placed, +87.3 after the tree", "-66.95 before repair", "n/a", "n/a", "60,239 cells", "kmap-t6"
   "kmap_bank s6", "final", "d37515a", "+2.3 / 0", "+10.0 (FF)", "0", "0", "n/a", "kmap_bank-s6"
   "kmap_bank signoff-s6", "sign-off, FAIL (electrical: slew on 10 scan-enable pins)", "d37515a", "+2.3 / 0", "+10.0 (FF)", "n/a", "0", "21,393 cells", "kmap_bank-s6"
   "kmap t7a", "placement, stopped (FLW-0994, 12,530 flops for ten chains)", "52d50e7", "n/a", "n/a", "n/a", "n/a", "66,559 cells", "kmap-t7"
   "kmap t7b", "global route, stopped after three rounds of 30", "e81cf63", "-95.1 placed, +76.3 after the tree", "+9.6", "179", "n/a", "n/a", "kmap-t7"
   "kmap t7c", "global route, stopped (GRT-0183 after repair)", "e81cf63", "-94.0 placed, +54.0 after the tree", "+9.9", "0 before repair", "n/a", "n/a", "kmap-t7"
   "kmap t7 grt", "global route, repair after it skipped", "e81cf63", "+8.5 / 0", "+1.9", "0", "n/a", "n/a", "kmap-t7"
   "kmap t7 route", "detailed route, rounds 0 to 6", "e81cf63", "n/a", "n/a", "0", "0 router violations", "n/a", "kmap-t7"
   "kmap t7 final", "ECO (6,459 swaps) and final", "e81cf63", "+0.6 / 0", "-14.7 (FF)", "0", "0 router violations", "10,986 um2 of cells", "kmap-t7"
   "kmap t7 signoff", "sign-off in three group runs, FAIL (slack, electrical, levels)", "e81cf63", "-10.5 / n/a", "-14.0 (FF), -7.8 (TT)", "n/a", "LVS clean; DRC as in the record", "61,716 cells", "kmap-t7"
   "kmap_bank release-s6", "sign-off --release, FAIL (electrical)", "d37515a", "+2.3 / 0", "+10.0 (FF)", "n/a", "0", "21,393 cells", "kmap_bank-s6"
   "kmap grt trials 1 to 3", "global route on the tree database of t7, outside make; 1 and 2 stopped (GRT-0183), 3 left 33 slew misses", "e81cf63", "-14.7 (trial 3)", "+2.2 (trial 3)", "n/a", "n/a", "n/a", "kmap-t7"
   "kmap_bank s7", "final, views written again", "d37515a", "+16.4 / 0", "+7.5 (FF)", "0", "0", "21,393 cells", "kmap_bank-s7"
   "kmap_bank release-s7", "sign-off --release, PASS (29 checks)", "d37515a", "+16.4 / 0", "+7.5 (FF)", "n/a", "0", "3,421.1 um2 of cells", "kmap_bank-s7"
   "kmap t8", "ECO route, lost with the machine", "e81cf63", "+2.0 / n/a (grt)", "-3.7 (grt)", "0", "3 router violations", "n/a", "kmap-t8"
   "kmap_bank s8", "make signoff: rebuild of s7 and sign-off, PASS (28 checks)", "d37515a", "+16.4 / 0", "+7.5 (FF)", "n/a", "0", "21,393 cells", "kmap-t8"
   "kmap t9", "make signoff: ECO (678 swaps, route 3 to 1 violation) and final", "e81cf63", "+3.0 / 0", "-6.9 (FF)", "0", "1 router violation", "107,268", "kmap-t8"
   "kmap t9 signoff", "sign-off, not ended when recorded (LVS FAIL on the router's short; DRC PASS)", "e81cf63", "n/a", "n/a", "n/a", "DRC PASS, 1 LVS short", "n/a", "kmap-t8"
   "kmap_bank s10", "rebuild of s7 from RTL and sign-off, PASS (28 checks)", "d37515a", "+16.4 / 0", "+7.5 (FF)", "0", "0", "21,393 cells", "kmap-t10"
   "kmap t10 place", "placement (slew margin 35%)", "e81cf63", "-132.4 / -434.6", "-8.8", "n/a", "n/a", "69,614 instances", "kmap-t10"
   "kmap t10 cts", "clock tree", "e81cf63", "+28.2 / 0", "+8.5", "n/a", "n/a", "86,899 instances", "kmap-t10"
   "kmap t10 grt", "global route", "e81cf63", "+13.9 / 0", "+3.9", "0", "n/a", "n/a", "kmap-t10"
   "kmap t10 route", "detailed route, rounds 0 to 6", "e81cf63", "n/a", "n/a", "0", "3 router violations", "n/a", "kmap-t10"
   "kmap t10 eco", "ECO (7,007 swaps; route of 666 nets rejected, 3 to 8)", "e81cf63", "+24.4 / 0", "+0.4 (FF)", "0", "3 router violations", "n/a", "kmap-t10"
   "kmap t10 trial", "ECO route of the 3 violating nets alone, five rounds", "e81cf63", "n/a", "n/a", "0", "0 router violations", "n/a", "kmap-t10"
   "kmap t11 place", "placement (fanout limit 32)", "e81cf63", "-184.3 / -11,054.8", "-8.8", "n/a", "n/a", "70,673 instances", "kmap-t10"
   "kmap t11 cts", "clock tree", "e81cf63", "+22.8 / 0", "+5.6", "n/a", "n/a", "87,927 instances", "kmap-t10"
   "kmap t11 grt", "global route", "e81cf63", "-5.8 / -17.1", "+5.2", "0", "n/a", "n/a", "kmap-t10"
   "kmap t11 route", "detailed route, rounds 0 to 6", "e81cf63", "n/a", "n/a", "0", "5 router violations", "n/a", "kmap-t10"
   "kmap t11 final", "make signoff: ECO (6,927 swaps, route 5 to 0) and final", "e81cf63", "+10.7 / 0", "+2.7 (FF)", "0", "0 router violations", "107,414", "kmap-t10"
   "kmap t11 signoff", "make signoff of fc4e2a0: sign-off OPEN (27 passed, slew at SS on 9 pins); own checks: RC correlation (top M5) and liberty FAIL, the rest PASS", "e81cf63", "+18.3 / 0", "+2.7 (FF)", "n/a", "0 DRC, LVS clean", "61,716 cells", "kmap-t10"
   "kmap_bank s10 signoff", "partition sign-off inside that make signoff, PASS (27 passed, record not applicable)", "d37515a", "+16.4 / 0", "+7.5 (FF)", "n/a", "0", "21,393 cells", "kmap-t10"
   "kmap t12 eco trial 1", "working-tree draft of the ECO of 648dd7f on run t11's router database: its near-limit query scaled the limit wrongly; 1 pin over left", "e81cf63", "+11.2 / 0", "+2.7 (FF)", "n/a", "n/a", "n/a", "kmap-t12"
   "kmap t12 place (first start)", "placement at e2f8d18, stopped at the end of detailed placement (check_placement returns nothing to test)", "e81cf63", "n/a", "n/a", "n/a", "n/a", "n/a", "kmap-t12"
   "kmap t12 eco trial 2", "ECO of 648dd7f on run t11's router database: 1 pin over the slew limit left, 9 before", "e81cf63", "+11.2 / 0", "+2.7 (FF)", "n/a", "n/a", "n/a", "kmap-t12"
   "kmap t12 place", "placement, repair again after legalization (749 buffers in 724 nets)", "e81cf63", "-238.6 / -12,814.9", "-8.8", "n/a", "n/a", "71,422 instances", "kmap-t12"
   "kmap t12 cts", "clock tree", "e81cf63", "+16.1 / 0", "+8.7", "n/a", "n/a", "88,711 instances", "kmap-t12"
   "kmap t12 grt", "global route", "e81cf63", "+1.2 / 0", "+2.9", "0", "n/a", "n/a", "kmap-t12"
   "kmap t12 route", "detailed route, rounds 0 to 5", "e81cf63", "n/a", "n/a", "0", "0 router violations", "n/a", "kmap-t12"
   "kmap t12 final", "make signoff: ECO (6,754 swaps, no ECO route needed) and final", "e81cf63", "+2.5 / 0", "+5.4 (FF)", "0", "0 router violations", "107,491", "kmap-t12"
   "kmap t12 signoff", "make signoff of f68ce78: sign-off PASS (28 passed); own checks: liberty and final floorplan (chain tracer) FAIL, the rest PASS; floorplan PASS after the tracer's fix", "e81cf63", "+9.2 / 0", "+8.3 (FF)", "n/a", "0 DRC, LVS clean", "61,716 cells", "kmap-t12"
   "kmap_bank s10 signoff", "partition sign-off inside that make signoff, PASS (27 passed, record not applicable)", "d37515a", "+16.4 / 0", "+7.5 (FF)", "n/a", "0", "21,393 cells", "kmap-t12"
   "kmap t12 release", "make release at 19ebfa0: signoff --release, PASS (29 passed)", "e81cf63", "+9.2 / 0", "+8.3 (FF)", "n/a", "0 DRC, LVS clean", "61,716 cells", "kmap-t12"
   "kmap_bank s10 release", "make release at 19ebfa0: signoff --release, PASS (28 passed)", "d37515a", "+16.4 / 0", "+7.5 (FF)", "n/a", "0", "21,393 cells", "kmap-t12"
   "kmap_bank s11 views trial", "views of run s10's database with the working tree of view_tables.tcl before commit 3359a83, in the main checkout; check-liberty PASS at SS, TT and FF (1,704 figures, worst +0.32 ps); the writer's views FAIL the new check (945 of 1,704 at SS)", "d37515a", "n/a", "n/a", "n/a", "n/a", "n/a", "kmap-t13"
   "kmap_bank s11 views", "views of run s10's database with tables measured on the routed block (commit 3359a83); check-liberty PASS at SS, TT and FF", "d37515a", "n/a", "n/a", "n/a", "n/a", "n/a", "kmap-t13"
   "kmap t13 place", "placement on the measured partition views", "e81cf63", "-204.9 / n/a", "-14.8", "n/a", "n/a", "71,406 instances", "kmap-t13"
   "kmap t13 cts", "clock tree, 6,754 hold buffers", "e81cf63", "+40.4 / 0", "+3.9", "n/a", "n/a", "88,884 instances", "kmap-t13"
   "kmap t13 grt", "global route", "e81cf63", "+13.7 / 0", "-1.7", "0", "n/a", "n/a", "kmap-t13"
   "kmap t13 route", "detailed route, rounds 0 to 6", "e81cf63", "n/a", "n/a", "0", "0 router violations", "n/a", "kmap-t13"
   "kmap t13 final", "make signoff: ECO (7,622 swaps, no ECO route needed) and final", "e81cf63", "+14.6 / 0", "-4.2 (FF, flow SDC)", "0", "0 router violations", "107,496", "kmap-t13"
   "kmap t13 signoff", "make signoff of 3359a83: sign-off PASS (28 passed); own checks: margin correlation FAIL at the top's tree stage, the rest PASS, liberty included", "e81cf63", "+10.6 / 0", "+3.0 (FF)", "n/a", "0 DRC, LVS clean", "61,716 cells", "kmap-t13"
   "kmap_bank s11 signoff", "partition sign-off inside that make signoff, PASS (27 passed, record not applicable)", "d37515a", "+16.4 / 0", "+7.5 (FF)", "n/a", "0", "21,393 cells", "kmap-t13"
   "kmap t13 release", "signoff --release in the clean clone at 3359a83, PASS (29 passed)", "e81cf63", "+10.6 / 0", "+3.0 (FF)", "n/a", "0 DRC, LVS clean", "61,716 cells", "kmap-t13"
   "kmap_bank s11 release", "signoff --release in the clean clone at 3359a83, beside the top's flow, PASS (28 passed)", "d37515a", "+16.4 / 0", "+7.5 (FF)", "n/a", "0", "21,393 cells", "kmap-t13"
   "kmap t13 views probe", "view_tables.tcl on run t13's top, slow corner, scratch variant after the release: stopped at ring_rst_n (no setup path, the writer's arc comes from a recovery check); not committed", "e81cf63", "n/a", "n/a", "n/a", "n/a", "n/a", "kmap-t13"
   "kmap t14 place", "placement (make signoff of abbda06, the tree's margin 125 ps; the same inputs as run t13 up to here)", "e81cf63", "-204.9 / n/a", "-14.8", "n/a", "n/a", "71,406 instances", "kmap-t15"
   "kmap t14 cts", "clock tree, 6,752 hold buffers", "e81cf63", "+40.4 / 0", "+3.9", "n/a", "n/a", "88,894 instances", "kmap-t15"
   "kmap t14 grt", "global route", "e81cf63", "+5.6 / 0", "-1.7", "0", "n/a", "n/a", "kmap-t15"
   "kmap t14 route", "detailed route, rounds 0 to 6", "e81cf63", "n/a", "n/a", "0", "0 router violations", "n/a", "kmap-t15"
   "kmap t14 final", "ECO (7,481 swaps, no ECO route needed) and final", "e81cf63", "+16.0 / 0", "-7.3 (FF, flow SDC)", "0", "0 router violations", "107,499", "kmap-t15"
   "kmap t14 signoff", "make signoff of abbda06: sign-off FAIL on hold at FF (27 passed, slack failed: -0.24 ps, one endpoint); own checks PASS, margin correlation included", "e81cf63", "+14.4 / 0", "-0.24 (FF)", "n/a", "0 DRC, LVS clean", "61,716 cells", "kmap-t15"
   "kmap_bank s12 signoff", "partition sign-off inside that make signoff, PASS (27 passed, record not applicable)", "d37515a", "+16.4 / 0", "+7.5 (FF)", "n/a", "0", "21,393 cells", "kmap-t15"
   "kmap_bank s12 release", "signoff --release in the clean clone at abbda06, beside the top's flow, PASS (28 passed)", "d37515a", "+16.4 / 0", "+7.5 (FF)", "n/a", "0", "21,393 cells", "kmap-t15"
   "kmap t14 feed probe", "make top-script on run t14's filled database with the sign-off's SPEF: u_bank1's three LVT feed buffers made RVT took the miss from -0.24 to +7.6 ps (FF); not committed, the ECO makes only the one buffer that drives the partition alone RVT", "e81cf63", "n/a", "+7.6 (FF)", "n/a", "n/a", "n/a", "kmap-t15"
   "kmap t15 final", "ECO on run t14's router database (make signoff of 91ee784): u_bank1's clock feed buffer made RVT; the machine stopped during the top's sign-off, and no verdict was written", "e81cf63", "+16.0 / 0", "-4.0 (FF, flow SDC)", "0", "0 router violations", "88,894 instances", "kmap-t15"
   "kmap_bank s13 signoff", "partition sign-off inside that make signoff, PASS (27 passed, record not applicable)", "d37515a", "+16.4 / 0", "+7.5 (FF)", "n/a", "0", "21,393 cells", "kmap-t15"
   "kmap_bank s14", "make signoff of 3db0624 from an empty cache on a replaced machine: the partition rebuilt from RTL, final and views (3,451 s on 4 threads); wire length 181,025 um as run s7", "d37515a", "+16.4 / 0", "+7.5 (FF)", "0", "0", "21,393 cells", "kmap-t15"
   "kmap_bank s14 signoff", "partition sign-off inside that make signoff, PASS (27 passed, record not applicable)", "d37515a", "+16.4 / 0", "+7.5 (FF)", "n/a", "0", "21,393 cells", "kmap-t15"
   "kmap_bank s14 release", "signoff --release in the clean clone at 3db0624, beside the top's flow, PASS (28 passed)", "d37515a", "+16.4 / 0", "+7.5 (FF)", "n/a", "0", "21,393 cells", "kmap-t15"
   "kmap t16 place", "placement in that make signoff, on run s14's views; run t14's figures", "e81cf63", "-204.9 / n/a", "-14.8", "n/a", "n/a", "71,406 instances", "kmap-t15"
   "kmap t16 cts", "clock tree, 6,752 hold buffers", "e81cf63", "+40.4 / 0", "+3.9", "n/a", "n/a", "88,894 instances", "kmap-t15"
   "kmap t16 grt", "global route", "e81cf63", "+5.6 / 0", "-1.7", "0", "n/a", "n/a", "kmap-t15"
   "kmap t16 route", "detailed route, rounds 0 to 6 (24,605 to 0 violations, the rounds of run t14)", "e81cf63", "n/a", "n/a", "0", "0 router violations", "n/a", "kmap-t15"
   "kmap t16 final", "ECO (7,482 swaps, one of them u_bank1's clock feed buffer; no ECO route needed) and final", "e81cf63", "+16.0 / 0", "-4.0 (FF, flow SDC)", "0", "0 router violations", "88,894 instances", "kmap-t15"
   "kmap t16 signoff", "make signoff of 3db0624: SIGNOFF PASS (28 passed, record not applicable); own checks PASS, margin correlation included; hand-off and pin check PASS", "e81cf63", "+14.4 / 0", "+3.1 (FF)", "n/a", "0 DRC, LVS clean", "61,716 cells", "kmap-t15"
   "kmap t16 release", "signoff --release in the clean clone at 3db0624, beside that run's own checks, PASS (29 passed)", "e81cf63", "+14.4 / 0", "+3.1 (FF)", "n/a", "0 DRC, LVS clean", "61,716 cells", "kmap-t15"
   "kmap_bank s16", "make signoff BANK_CPUS=4-7 of b63800f (run t18) from an empty cache: the partition rebuilt from RTL (4,160 s); run s7's figures", "d37515a", "+16.4 / 0", "+7.5 (FF)", "0", "0", "21,393 cells", "kmap-t17"
   "kmap_bank s16 signoff", "partition sign-off in that make signoff, PASS (29 passed, lock 2 of 2 and record 17 of 17 compared)", "d37515a", "+16.4 / 0", "+7.5 (FF)", "n/a", "0", "21,393 cells", "kmap-t17"
   "kmap_bank s16 release", "make release-level after it, PASS (29 passed)", "d37515a", "+16.4 / 0", "+7.5 (FF)", "n/a", "0", "21,393 cells", "kmap-t17"
   "kmap t18 final", "that make signoff's top flow (6,036 s on 10 threads), every stage at run t16's figures", "e81cf63", "+16.0 / 0", "-4.0 (FF, flow SDC)", "0", "0 router violations", "88,894 instances", "kmap-t17"
   "kmap t18 signoff", "top sign-off in that make signoff, PASS (30 passed, lock 2 of 2 and record 18 of 18 compared); own checks, hand-off and release without a result (machine replaced)", "e81cf63", "+14.4 / 0", "+3.1 (FF)", "n/a", "0 DRC, LVS clean", "61,716 cells", "kmap-t17"
   "kmap_bank s17", "make signoff SIGNOFF_ARGS=--record of 42f2867 (run t19) from an empty cache: the partition rebuilt from RTL, beside two CI runs; run s7's figures", "d37515a", "+16.4 / 0", "+7.5 (FF)", "0", "0", "21,393 cells", "kmap-t19"
   "kmap_bank s17 signoff", "partition sign-off in that make signoff, PASS (28 passed, lock compared, record written); scan_en timed in shift mode", "d37515a", "+16.4 / 0", "+7.5 (FF)", "n/a", "0", "21,393 cells", "kmap-t19"
   "kmap t19 place", "that make signoff's top placement, RTL with the voxel queue", "42abcf1", "-269.0 / n/a", "-14.7", "n/a", "n/a", "n/a", "kmap-t19"
   "kmap t19 cts", "clock tree, 7,166 hold buffers", "42abcf1", "+12.3 / 0", "+6.1", "n/a", "n/a", "92,205 instances", "kmap-t19"
   "kmap t19 grt", "global route, 16.15% of the resource used", "42abcf1", "+9.8 / 0", "+0.6", "0", "n/a", "92,205 instances", "kmap-t19"
   "kmap t19 route", "detailed route (59:32 beside CI), rounds 25,274, 4,097, 2,895, 12, 12 and 0 violations", "42abcf1", "n/a", "n/a", "0", "0 router violations", "92,205 instances", "kmap-t19"
   "kmap t19 eco", "ECO: 8,317 threshold swaps, one endpoint short in the flow's view (u_bank6/scan_in[2]), 9 pins over the slew limit, nothing to route again; the session stopped in the final report", "42abcf1", "-11.9 / -11.9", "+1.6 (FF, flow SDC)", "0", "n/a", "92,205 instances", "kmap-t19"
   "kmap_bank s18 signoff", "partition sign-off in the resumed make signoff (commit 20e0476, same stage keys), PASS (28 passed)", "d37515a", "+16.4 / 0", "+7.5 (FF)", "n/a", "0", "21,393 cells", "kmap-t19"
   "kmap t19 final", "final stage, views and tables again in the resumed make signoff (2,266 s)", "42abcf1", "-11.9 / -11.9 (flow SDC)", "+1.6 (FF, flow SDC)", "0", "0 router violations", "92,205 instances", "kmap-t19"
   "kmap t19 signoff", "top sign-off, FAIL (28 passed, electrical failed: 9 pins over the slew limit, 1 over its load limit, on two clock gates of u_pair_out lane 0 that the tree stage moved to the north edge)", "42abcf1", "+8.6 / 0", "+1.6 (FF)", "n/a", "0 DRC, LVS clean", "63,402 cells", "kmap-t19"
   "kmap t19 eco-size trial", "ECO on run t19's routed database in a second clone, three drivers sized in place (0 pins over either limit); its ECO route stopped on DRT-1231 at its first round; not committed", "42abcf1", "-11.9 / -11.9 (flow SDC)", "+1.6 (FF, flow SDC)", "n/a", "40 at half of round 0", "92,205 instances", "kmap-t19"
   "kmap_bank s19 signoff", "partition sign-off in make signoff SIGNOFF_ARGS=--record of c2541ba (run t20), PASS (28 passed, record written)", "d37515a", "+16.4 / 0", "+7.5 (FF)", "n/a", "0", "21,393 cells", "kmap-t20"
   "kmap t20 eco", "that make signoff's top from the ECO on, run t19's stages through detailed route: 8,317 threshold swaps and three drivers sized (INVx5, INVx3, BUFx24); ECO route of 7 nets clean in its second attempt after DRT-1231", "42abcf1", "-11.9 / -11.9 (flow SDC)", "+1.6 (FF, flow SDC)", "0", "0 router violations", "92,205 instances", "kmap-t20"
   "kmap t20 signoff", "top sign-off, OPEN (28 passed, electrical open: 2 clock pins of u_pair_out lane 0's gates at 321.6 ps at SS and 325.1 ps at FF against 320 ps)", "42abcf1", "+5.7 / 0", "+1.6 (FF)", "n/a", "0 DRC, LVS clean", "63,402 cells", "kmap-t20"
   "kmap t21 cts", "tree stage of commit 2db3af7 on run t19's placement: clock gates at their registers before the taps, repair after the tree; 0 pins over the slew limit", "42abcf1", "+15.8 / 0", "+7.1", "n/a", "n/a", "91,983 instances", "kmap-t20"
   "kmap t21 grt", "global route of that run, 16.11% of the resource used", "42abcf1", "+9.2 / 0", "-3.0 (SS)", "0", "n/a", "91,983 instances", "kmap-t20"
   "kmap t21 route", "detailed route of that run (57 minutes), rounds 25,427, 4,153, 2,780, 106, 12, 1 and 1 violations", "42abcf1", "n/a", "n/a", "0", "1 router violation", "91,983 instances", "kmap-t20"
   "kmap t21 eco", "ECO of that run: no pin over the slew limit, 7,779 threshold swaps; its ECO route was stopped with the session, and run t22 goes on from its detailed route", "42abcf1", "+8.4 / 0 (flow SDC)", "-3.9 (FF, flow SDC)", "0", "n/a", "91,983 instances", "kmap-t20"
   "kmap_bank s20 signoff", "partition sign-off in make signoff SIGNOFF_ARGS=--record of 344db3e (run t22), PASS (28 passed, record written)", "d37515a", "+16.4 / 0", "+7.5 (FF)", "n/a", "0", "21,393 cells", "kmap-t22"
   "kmap t22 eco", "run t21's detailed route with the ECO of commits 344db3e and d28e22e: 8,181 threshold swaps, 6 registers put back for setup; ECO route clean in its second attempt, with the net onto which the first moved the short", "42abcf1", "+8.4 / 0 (flow SDC)", "-3.9 (FF, flow SDC, partitions 10% early)", "0", "0 router violations", "91,983 instances", "kmap-t22"
   "kmap t22 final", "final stage and views of that run", "42abcf1", "+8.4 / 0 (flow SDC)", "-3.9 (FF, flow SDC)", "0", "n/a", "91,983 instances, 107,999 um2, 72%", "kmap-t22"
   "kmap t22 signoff", "top sign-off stopped by the out-of-memory killer after 13 passed checks, no verdict; the timing checks alone: electrical, slack, corners and parasitics PASS, the rest not ended at landing", "42abcf1", "+5.4 / 0", "+0.6 (FF)", "n/a", "not run", "91,983 instances", "kmap-t22"

Area is the standard-cell area where it is marked as cells, and otherwise the
flow's design area, which at the top counts the eight partitions as placed
blocks. Runs without a record of their own are described in the commit that
followed them.
