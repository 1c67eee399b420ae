First synthesis and the expansion width
=======================================

Both levels were synthesized at full size for the slow corner with LVT and RVT cells, registers kept by name, from
commit 784231b (lane and top as first written), again from commit 3035d9e (separate validity buffers in the lane) and
from commit 7c58de6 (the expansion changes for the workload's idle slots).
The top was synthesized with the lane as a hardened block, timed by the placed lane's slow view.

.. list-table::
   :header-rows: 1

   * - Level
     - Commit
     - Cells
     - Registers
     - Area, um2 (with SRAMs)
     - Plan
   * - ``nlf_lane``
     - 784231b
     - 15,984
     - 4,124
     - 6,483
     - about 21,000
   * - ``nlf_lane``
     - 3035d9e
     - 17,101
     - 4,907
     - 6,760
     - about 21,000
   * - ``nlf_top``
     - 3035d9e
     - 26,426
     - 8,511
     - 36,080 (with the four lanes)
     - about 16,000
   * - ``nlf_lane``
     - 7c58de6
     - 17,241
     - 4,908
     - 6,779
     - about 21,000
   * - ``nlf_top``
     - 7c58de6
     - 26,309
     - 8,511
     - 36,990 (with the four lanes)
     - about 16,000

Expansion width
---------------

The specification accepts an expansion width of 6 to 8 and asks for the one whose lane comes nearest 21,000 cells. At
8, the largest width, the lane comes to 17,101 cells, below the plan, so the width stays at 8. A narrower expansion
would move the lane further from the planned size and lower the throughput with it. The lane is smaller than planned
because the offset checker turns each window's offsets into 12-bit parent ends before the window queue, so the
expansion works on small numbers, and because the window header carries the validity positions, so the lane keeps no
chunk table.

Top size
--------

The top's own logic is 26,426 cells against the planned 16,000, within the specification's limit of 32,000. The
largest units, as counted by the synthesis of commit 784231b, are the offset preparation (about 6,100 cells: sixteen
clamps and the pairwise decrease compares ahead of the beat maximum, added to meet the clock), the staging FIFO (about
4,300, of which about 3,300 hold the beat kind and flags of 128 beats in flops beside the register files), the four
window serializers (about 1,200 each), the window dealer (about 3,700), the tile tracker (about 2,100) and the
validity broadcaster (about 2,100). No logic was added to reach a size.
