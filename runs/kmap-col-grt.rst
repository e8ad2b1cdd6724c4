.. ============================================================================
.. kmap-col-grt.rst  Top global route with results kept in their columns
.. ============================================================================

Top level: global route with results kept in their columns
==========================================================

The run before this one (kmap-floorplan-resize) left 9,166 global-route
overflow on the resized floorplan, with the worst spine cut at 113.9% of the
free M4 and M6 tracks. Its RTL (commit ee06462) pipelined every bank's whole
result into the allocator at the spine centre, so results crossed the centre
cut on their way in and pairs crossed it again on their way out to the lane
FIFOs and the north pins.

Commit 8e00278 keeps each bank's results in its own column. Only the
first-insert flag with its key (31 signals) goes to the allocator and the slot
(18) comes back, which is the traffic that the floorplan's cut derivation
assumes. Lane key FIFO entries carry a voxel tag instead of the coordinate and
input index. The run took this RTL through synthesis, floorplan, placement and
the global route check on the same floorplan and partition views::

    make -f flow/top.mk top-grt TOP_VARIANT=col \
        TOP_BANK_VIEWS=build/flow_top/bank_views TOP_CPUS=8-11

Results are in ``build/flow_top/results/asap7/kmap/col``. The partition views
are the early views of the placed partition (ideal clocks), so the figures at
the partition ports are estimates.

The figures before and after are listed below.

====================================  ======================  ======================
Figure                                ee06462 (resize run)    8e00278 (this run)
====================================  ======================  ======================
Synthesized cells, partitions aside   96,219                  89,065
Logic instances after placement       94,198                  85,589
Placed WNS / TNS, slow corner (ps)    -129.8 / -6,873         -175.3 / -735.3
Worst placed path that is not         -129.8                  +17.6
``scan_en``
Hold WNS before repair, fast (ps)     -30.9                   -31.6
Global-route overflow                 9,166                   0
Worst spine cut, M4 + M6              113.9%                  94.5%
WNS / TNS after global route (ps)     -426.1 / -753,146       -227.5 / -1,002.1
====================================  ======================  ======================

The global route now ends with no overflow on any layer, so the spine height
of 39.96 um holds for this RTL (design review finding DR-5)::

    [INFO GRT-0096] Final congestion report:
    M2             1056718        297669           28.17%             0 /  0 /  0
    M4             1554921        385122           24.77%             0 /  0 /  0
    M6             1059673        186463           17.60%             0 /  0 /  0
    Total          7911509       1322830           16.72%             0 /  0 /  0
    spine: worst cut uses 94.5% of its free horizontal tracks

After placement every failing setup endpoint is a partition's ``scan_en``
pin, reached from the west-edge ``scan_en`` port through five buffers::

    u_bank7/scan_en (kmap_bank)           795.91  971.20 -175.29 (VIOLATED)
    u_bank2/scan_en (kmap_bank)           795.91  823.95  -28.04 (VIOLATED)
    u_bank1/scan_en (kmap_bank)           795.91  778.35   17.56 (MET)

The flow's SDC leaves ``scan_en`` free and times it at the functional period
against the partition's input budget, while sign-off holds it at 0 by case
analysis in the functional mode and times it at 10 ns in shift. The worst
functional path, +17.6 ps, is a pair output stage. The paths behind the
figures after global route were not listed by this run, so whether they are
the same ``scan_en`` paths is not known.

Open after this run: the top still synthesizes to about 89,000 cells against
the specification's 32,000, the flow SDC should give ``scan_en`` its shift
budget, and the clock tree, hold repair, scan stitching at the top and
detailed routing have not been run.
