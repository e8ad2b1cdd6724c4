.. ============================================================================
.. kmap-t6.rst  Top with a clock gate per storage entry, run t6
.. ============================================================================

kmap run t6, clock-gated storage
================================

Design review finding DR-22 traced the top's size to register storage. The
library has no flip-flop with an enable, so every bit of a FIFO or table entry
paid for a hold multiplexer beside its flop. Each entry of the lane key FIFOs,
the voxel table, the lane result FIFOs, the coordinate FIFOs, the collector's
hold register, the output stages and the snapshot hold register is now loaded
through its own ``kmap_clock_gate``, with ``scan_en`` as the gate's test
enable. The same change put the snapshot handshake out of the core reset
(DR-23).

Run t6 built that RTL, at the earlier depths (key FIFOs of 12 entries,
coordinate FIFOs of 6), with the flow of commit d7017c7 on the views of
partition run s5, at 8 threads. The build machine stopped while the clock-tree
stage repaired hold, so the run reached no later stage, and its database was
lost with the machine.

Synthesis before and after
--------------------------

The counts are those of ``make top-synth``, besides the eight partitions.

==========================  ===============  ==========================
Figure                      Run kmap-t5      Run t6
==========================  ===============  ==========================
Cells                       76,279           60,239
Flops                       11,207           11,183
Clock gates                 1                301
==========================  ===============  ==========================

The flops stay, and 16,040 cells go, most of them hold multiplexers.
Power on the workload was not measured on run t6, since it never reached a
routed database.

Stages reached
--------------

Placement ended with -75.7 ps at SS on the path to ``scan_out[41]``, inside the
145 ps margin of placement, at 69% utilization of the spine, with 217 long-net
repeaters and 11 scan port buffers. The designed trunk gave tap means of 716.8
to 740.6 ps and a clock mean of 729.2 ps. Setup repair after the tree ended at
+87.3 ps against its 90 ps margin.

Hold repair then met 5,430 endpoints, the worst -66.95 ps at::

    u_xbar.g_lane[3].g_entry[11].payload_register[3]/SI

Most are scan hops from a plain register into a gated one, whose clock comes
later by the gate and its own small tree. The repair had placed over 4,100
buffers, 21 minutes after the stage began, when the machine stopped.

Not checked
-----------

Global and detailed routing, the final report, sign-off and the own checks did
not run on this RTL. Run t7 builds the sized RTL of the freeze instead.
