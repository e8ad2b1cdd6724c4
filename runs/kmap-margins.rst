Slack lost between stages, by cause
===================================

Margin correlation failed at both levels: the top carried 50 ps at placement
against 141.0 ps lost at the 95th percentile of the 1,000 worst sign-off
endpoints, and the partition 30 ps at the clock tree against 38.2 ps. This record
breaks that loss down by cause on the databases of partition run s3 and top run
kmap-t5, with the layer RC that those runs were built with, and sets the margins
of the next build.

Method
------

Each stage's database (3_place, 4_cts, 5_1_grt) was timed as the stage sees it,
and 6_final with sign-off's SS extraction, one OpenROAD session a database on one
thread. For the 1,000 worst sign-off endpoints, the loss (stage slack less
sign-off slack) was split along each stage's worst path into clock (capture less
launch latency, with the reconvergence credit), wire delay, cell delay with setup
time, and delay through hold buffers. The four parts add up to the loss within
0.04 ps. The endpoint slacks matched the tables of ``make check-margins`` within
0.05 ps. The scripts were diagnostics and are not part of the flow.

Breakdown
---------

The loss by cause is shown below as median and 95th percentile, in ps.

=========  =======  ================  ================  ================  ===============  ==========
Level      Stage    Total             Clock             Wire              Cell             Hold
=========  =======  ================  ================  ================  ===============  ==========
kmap       place    90.3 / 141.0      49.4 / 105.3      38.4 / 75.3       -3.4 / 36.9      0 / 0
kmap       cts      37.3 / 87.9       1.4 / 27.9        38.3 / 79.0       -6.2 / 36.0      0 / 0
kmap       grt      5.3 / 31.1        -1.6 / 15.7       34.2 / 62.2       -20.3 / -6.5     0 / 0
kmap_bank  place    4.8 / 37.6        12.0 / 29.6       15.8 / 59.7       -38.7 / -9.4     0 / 54.0
kmap_bank  cts      11.4 / 38.2       0.1 / 5.0         23.1 / 74.5       -14.3 / 10.1     0 / 1.0
kmap_bank  grt      -14.1 / 0.9       -0.3 / 4.3        10.3 / 30.6       -23.3 / -10.3    0 / 0
=========  =======  ================  ================  ================  ===============  ==========

At the top, placement loses mostly to the clock. About half is skew: high-fanout
control registers (``u_voxel_in.head_valid``, ``u_xbar.launch_valid``, the lanes'
``eligible`` and ``launch_select``, ``u_expand.x_same``) are clocked at 708 to
743 ps and the registers they feed at 607 to 657 ps, around a mean of 672 ps.
The other half is the 5% derate on the 230 ps of tree below the shared trunk,
after the reconvergence credit. Placement cannot see either. After the tree,
both levels lose mostly to wire. In the partition, one hold buffer on
``u_sweep.active`` lies on 407 of the 1,000 paths, which accounts for its 54 ps
at placement.

Reductions tried
----------------

* Clock latency from the trunk on the partitions' clock pins at placement
  (-156.2 ps): the top's 95th percentile went from 141.0 to 142.8 ps, and paths
  from the partitions to the ports became 148 ps optimistic, because the views
  already remove the insertion delay under an ideal clock. Not adopted.
* The layer RC fitted to extraction, used for unrouted wires as well (re-timing
  the same databases): the loss rose at the top from 141.0 to 202.2 ps at
  placement, 87.9 to 145.7 ps at the tree and 31.1 to 48.1 ps at global route,
  and at the partition from 38.2 to 48.0 ps at the tree. The estimate's trees
  are shorter than the routed nets, and a lower C widens the gap. The fit is
  therefore kept for the layers, which global route and the RC correlation use,
  and unrouted wires keep the occupancy model.

Margins set
-----------

Each margin is the 95th percentile rounded up to 5 ps, with the fitted layer RC
at global route. They apply from the next build, after which ``make
check-margins`` has to be run again, since larger margins change repair.

=========  =========  =======  =======
Level      Place      CTS      GRT
=========  =========  =======  =======
kmap       145        90       50
kmap_bank  50         40       15
=========  =========  =======  =======

Not checked: the split of the wire loss into routed length and via resistance,
and whether a placement-only clock uncertainty would do better than the margin.
