.. ============================================================================
.. kmap_bank-synth-inflight.rst  Partition synthesis and the in-flight depth
.. ============================================================================

Partition synthesis: setting ``INFLIGHT_ENTRIES``
=================================================

The plan sizes the partition at about 22,000 instances and makes
``INFLIGHT_ENTRIES`` (12 to 24) the parameter that sets it. The partition was
synthesized by the project flow (``make -f flow/bank.mk bank-synth``, slow
libraries, four SRAMs not counted) at three settings of the parameter on the
first RTL (commit 3e0919f), and again at 12 and 16 after the result port was
registered (commit d37515a). Build folders are
``build/flow_bank/results/asap7/kmap_bank/{inflight12,base,inflight24}``.

The counts are listed below.

=============  ================  =======  ==========  =====  ===========
RTL            INFLIGHT_ENTRIES  Cells    Area (um2)  Flops  ABC buffers
=============  ================  =======  ==========  =====  ===========
3e0919f        12                24,057   2,988       2,890  2,523
3e0919f        16                27,905   3,474       3,362  2,999
3e0919f        24                38,505   4,808       4,542  4,317
d37515a        12                23,900   3,011       3,050  2,506
d37515a        16                28,490   3,553       3,538  2,981
=============  ================  =======  ==========  =====  ===========

An in-flight entry costs about 960 to 1,200 cells, not the 200 of the design
review's estimate (the per-entry logic was not broken down further). Twelve
entries give the count nearest 22,000, about 9% above it, so
``INFLIGHT_ENTRIES`` is set to 12 in ``kmap_bank`` and in the allocator's
slot-exhaustion margin.

The throughput cost is small. The cycle model (``python3 model/kmap_cycle.py``)
gives 4.44 cycles per voxel at 12 entries, 4.38 at 16 and 4.45 at 24 on the
workload window. The sustained rate measured by the testbench at 12 entries is
given in the README with its run.

Excerpt of ``synth_stat.txt`` at d37515a, 12 entries::

    === kmap_bank ===
        24105        - wires
          186        - port bits
        23904 5.76E+03 cells

The excerpt counts the cells and area before the flop swap to scan cells. The
floorplan outline of 105 x 113.1 um follows from this area, the four SRAMs and
the 53% starting utilization.
