Top: scan order by clock branch
===============================

Chain 4 holds the top's 8,435 ``clk`` flops. The stitching after global placement orders them by
location alone, before any clock tree exists, so that neighbours in the chain often hang on different
branches of the tree that is built later. A shift path (one flop's ``QN`` to the next one's ``SI``) then
sees the skew between the two branches, and hold repair pads it. In route 12 the hold buffers that
padded scan inputs were 2,472 of 3,189 at the clock tree stage and 4,942 of 6,295 at global route.

Cause
-----

The shift paths of route 12's clock tree stage were timed at FF before hold repair and sorted by where
the two flops hang:

.. list-table::
   :header-rows: 1

   * - Neighbours
     - Pairs
     - Worst hold slack, ps
     - Under the 5 ps repair margin
   * - on one leaf net
     - 3,231
     - +18.0
     - 0
   * - on leaf nets under one net
     - 1,089
     - +11.8
     - 0
   * - further apart
     - 4,114
     - -19.0
     - 1,566

All 2,468 scan inputs of chain 4 that hold repair padded at this stage were in the last group, and so
were the further ones padded at global route.

Fix
---

``flow/scan_reorder.tcl`` stitches chain 4 again in the clock tree stage, once the trees are built and
balanced and before repair. It walks the clock tree depth first from the ``clk`` port through buffers,
inverters and clock gates, and takes the flops of each leaf net together and the leaf nets under each
net together. At every net the next branch is the one with a flop nearest the chain's end so far. A
two-opt pass then turns whole branches round where that shortens the chain. Each synchronizer first
stage is put right in front of its second stage, as in the stitching after placement. The chain starts
behind the ``scan_in[4]`` port buffer and ends on the ``scan_out[4]`` port buffer, whose nets repair may
not touch. Chains 0 to 3 and chain 5 are left as they are. Chain 5 had one padded scan input, at the
crossing from the last lane's ring chain into the top's ring flops, which its lane-first order fixes.

The stage report gains the chain's figures and the count of hold buffers on scan inputs:

.. code-block:: text

   hold buffers on scan inputs: 10
   chain 4 as stitched after placement: 8435 flops, neighbours on one leaf net 3231, on one branch 1089, apart 4114, 19686 um pin to pin
   chain 4 by clock branch: 8435 flops, neighbours on one leaf net 7836, on one branch 498, apart 100, 20309 um pin to pin

Results
-------

Both runs went through ``make top-cts top-groute top-route`` from route 12's H-tree stage
(``7_htree.odb``) and the lane's final views. Hold
buffers on scan inputs count every hold buffer whose output reaches an ``SI`` pin, alone or through
other hold buffers. The scan wire is the sum of the distances from each flop's ``QN`` pin to the next
one's ``SI`` pin.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 12
     - Ordered by clock branch
   * - hold buffers at the clock tree stage
     - 3,189 (200.8 um2, 3.6%)
     - 689 (44.7 um2, 0.8%)
   * - of them on scan inputs
     - 2,472
     - 10
   * - setup and hold WNS at the clock tree stage, ps
     - +38.8 at SS, +8.0 at FF
     - +32.1 at SS, +8.0 at FF
   * - hold buffers at global route
     - 6,295 (382.0 um2, 6.6%)
     - 1,317 (81.3 um2, 1.5%)
   * - of them on scan inputs
     - 4,942
     - 22
   * - cells at global route
     - 39,249
     - 33,947
   * - setup and hold WNS at global route, ps
     - +33.3 at SS, +7.8 at FF
     - +25.4 at SS, +7.6 at FF
   * - gcell edges over the adjusted capacity
     - 74
     - 84
   * - global route wire length
     - 679,051 um
     - 681,761 um
   * - chain 4 scan wire
     - 19,686 um
     - 20,309 um
   * - router faults after detailed routing
     - 9
     - 3

Two faults of the ordered run lie at the west register files' pin edge (x = 143.9 um), like eight of
route 12's, and one is a new M2 spacing fault at ``u_lane1``'s east edge (x = 180.1 um). The scan shift
check passes on the netlists of both new stages.

Setup at SS lost 6.7 ps at the tree stage and 7.9 ps at global route, on the same ``u_prepare``
paths as before (``early_pair[87]`` to ``beat_maximum``). The chain's new wires load the flops'
outputs before repair (setup -73.7 ps there against -57.3 ps), and repair, which stops 10 ps above
zero, then sized that path's cells differently. A version of the order without the two-opt pass ended
at +35.0 and +31.2 ps.

The ordered run was not taken through the ECO stage, extraction, flat timing or sign-off.
