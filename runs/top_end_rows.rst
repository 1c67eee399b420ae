Top routes 13: memories at the spine's ends
===========================================

Route 12 crossed every east-west wire of the spine over the register files on M6, under the supply stacks, and its
global route never reached zero overflow (74 edges). Detailed routing, started from a limit of 300 edges raised by
hand, left 9 faults at the west files' pin edge, 7 of them shorts. The plan was revised (Design review, P1 to P5): the
register files and the descriptor table moved to rows at the spine's ends, the lane grew to the outline of its final
area, and its signal pins moved to the 70 um nearest the channel. The overflow limit left the flow; detailed routing
starts only from zero overflow.

Each step below was judged at global route or by one detailed route in a scratch copy of the build, all at 8 threads.

.. list-table::
   :header-rows: 1

   * - Step
     - Global route overflow
     - Router markers
     - What the layout showed
   * - route 12 (files on the centre line)
     - 74
     - 9
     - shorts on M6 at the west files' pin edge
   * - end rows, rows flush against the lanes' edges
     - 1
     - 288
     - 270 of them at the lanes' far reset, ring and scan pins, which the north-west, north-east and south-west rows
       covered
   * - rows 2.5 um clear of the lanes' edges
     - 6
     - 11
     - overflow over the south-east lane, where the top's output pins stood on M6 tracks under the M8 straps; markers
       at the north files' pin edges and four M1 corner-spacing markers at hold cells
   * - top pins only on M6 tracks clear of the supply stacks
     - 0
     - 7
     - M1 corner spacing at cells and cut spacing at the north files' pins
   * - detailed routing from M2 up (M1 pins reached by V1)
     - 0
     - 0
     - clean; the router's M1 patches had caused the corner-spacing markers, as they caused V0.M1.AUX.3 in top
       sign-off 3
   * - scan chain 4 by clock branch (``top_scan_order``)
     - 1 to 6
     - not routed
     - vertical congestion at the north-west channel's mouth, and horizontal edges under the M8 straps where a 10%
       reserve left no M6 track
   * - route 13: no stack or M5 strap in the escape channels, no reserve on M6 and M7
     - 0
     - 0
     - clean

Route 13 on the extracted final layout (``reports/final.txt``):

.. code-block:: text

   cells 32681, cell area 5355.1 um2 without taps, fill and SRAMs, 4881 LVT
   hold buffers 944, 64.9 um2, 1.2% of cell area
   ss setup WNS 58.5 ps, TNS 0.0 ps, hold WNS 35.0 ps, TNS 0.0 ps
   ff setup WNS 271.3 ps, TNS 0.0 ps, hold WNS 8.6 ps, TNS 0.0 ps
   detailed route after the repair round: 0 violations
   lane taps at ss: 144.3, 145.5, 144.3, 145.6 ps, within 1.3 ps
   lane taps at ff: 85.6, 86.6, 85.6, 86.7 ps, within 1.1 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 12
     - Route 13
   * - Die
     - 304.560 x 234.094 um
     - 314.928 x 238.986 um
   * - Global route overflow
     - 74 edges
     - 0
   * - Router markers
     - 9
     - 0
   * - Cells
     - 39,249
     - 32,681
   * - Hold buffers
     - 6,295 (6.6%)
     - 944 (1.2%)
   * - Setup WNS at SS, extracted
     - +44.7 ps
     - +58.5 ps
   * - Hold WNS at FF, extracted
     - +7.3 ps
     - +8.6 ps
   * - Lane taps
     - within 2.1 ps
     - within 1.3 ps

Not done: the supply stacks still land 1.6 um pieces on M6 under the M8 straps, so the deck's M6.W.2 and V7.M7.EN.1
stand (top sign-off 4).
