Top: routing
============

The top is routed on M1 to M7 after its clock trees (``make top-groute``, then ``make top-route``).
Global routing is followed by setup and hold repair on the global routes, and detailed routing starts
only from routes without overflow and with setup above -20 ps at SS and hold above -5 ps at FF. Every
run below started from the same clock tree stage (``top cts 3`` in ``runs.csv``).

Congestion at the spine's centre line
-------------------------------------

The first global route kept the stock share of 0.25 on every layer. It left 2,688 gcell edges over the
adjusted capacity, one of them over the real tracks as well, nearly all in a strip 20 um wide on the
die's centre line from y = 40 to 220 um. The stage report after repair read:

.. code-block:: text

   ss setup WNS -81.0 ps, TNS -6194.2 ps, hold WNS -66.8 ps, TNS -1852.1 ps
   ff setup WNS 228.3 ps, TNS 0.0 ps, hold WNS -88.4 ps, TNS -15654.5 ps
   clk at ss: mean 427.5, spread 393.2 to 515.2 ps over 8444 registers
   overflow 3321 gcells, setup WNS at SS -81.0 ps, hold WNS at FF -88.4 ps

The strip is the two columns of register files. They block M1 to M4, and the lanes block up to M5,
so M6 is the only horizontal layer over both, and every east-west wire of the spine (the west lanes'
outputs and the input stream among them) crosses the files on it. The router dropped the clock nets'
double spacing there, and one gated-tree net took 116 ps at FF. Repair on these routes could not
hold both checks, and the run stopped with setup at -81 ps and hold at -88 ps.

M6 and M7 now keep 0.90 of their tracks and M2 to M5 keep 0.75, and the trees below the H-tree are
built without a wide rule. The edges over the adjusted capacity fell to 137, each by one track, and
the router reported free tracks left on all of them, and the clock spread at SS narrowed from 388-484 ps to 382-445 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Edges over the adjusted capacity
     - Setup WNS at SS, ps
     - Hold WNS at FF, ps
     - Hold buffers at global route
   * - route 1
     - 0.25 on every layer, trees with the default rule
     - 3,321
     - -81.0
     - -88.4
     - about 1,000, then stopped
   * - route 2
     - 0.10 on M6 and M7, trees without a wide rule
     - 137
     - +22.7
     - +0.3
     - 6,303
   * - route 4
     - route 2, and a cut of 0.35 on M6 over the files
     - 5,973
     - -14.5
     - -14.1
     - 4,364

Route 4 tried to send part of the crossing wires north and south of the file columns. The wires
cannot avoid the centre line, so the cut only raised the count and lengthened the detours, and it was
taken out. Its hold margin of 5 ps (10 ps before) is kept, since the constraints already carry 8 ps of
hold uncertainty and route 2 padded 5,694 ends that met hold by less than 10 ps.

Detailed route
--------------

Route 2 stopped at its gate on the 137 edges. Because the router reported free tracks on every one of
them, route 3 took route 2's global routes on to detailed routing by hand. After ten rounds 64
violations were left, 35 of them shorts, and a second call on the same wires kept all 64. The router
named the wires over the register files as the cause.

40 of the 64 lie on M6, within a micron of the file columns' pin edges (x = 143.9 and
160.6 um). The picture of the west edge shows them under the M8 supply pairs, where the stacks from
the M5 straps (every 2.976 um across the files) to M8 take the M6 tracks that the crossing wires need.
The west column's pins are also reached only along M4, because no M5 track crosses their 24 nm shapes
(M5 tracks at x = 143.916 and 143.964, pins from 143.920 to 143.944), while in the east column one
does. The router's extraction keeps no parasitics for a layout with shorts, so route 3 was extracted
by OpenROAD from its DEF for the flat timing below, and its figures carry the 64 violations.

Two changes to the floorplan would address both causes, and neither is in the routing stages: keep the
stacks from M5 to M8 off the file columns (the files take their supply from the M5 straps through
their own M4 connections), and place the west column 8 nm further west, so that an M5 track lands on
its pins as it does on the east column's. Ripping up and rerouting the nets in the 64 violations was
tried once and ended with 4,505, so it is not in the flow.

Balanced tree
-------------

After the clock tree gained the bar pads (``top cts 4``), route 5 met timing at global route (setup
+19.3 ps at SS, hold +10.1 ps at FF, 7,234 hold buffers or 9.4% of the cell area) and stopped at its
gate on 228 edges over the adjusted capacity, again each by one track and with free tracks on all.
Route 6 took it on to detailed routing with ``TOP_ROUTE_OVERFLOW_LIMIT=228``, set by hand for that
reason. Eleven rounds left 19 violations:

.. list-table::
   :header-rows: 1

   * - Kind
     - Count
     - Where
   * - Short
     - 11
     - M6 and M7 at x = 144.1 to 144.6 and 159.1 to 159.7 um, y = 56 to 89 um, under the M8 supply pairs
   * - Outside the die
     - 4
     - M5 and M7 ends at the north edge (y = 234.09 um) beside the ring and scan pins
   * - Spacing
     - 4
     - beside the shorts

The shorts sit where they did in route 3, at the M5 straps nearest the files' pin edges under the M8
pairs, so the floorplan changes above still stand. The ends at the north edge belong to pins placed on
the die's edge, with no room for the wire's end beyond them. The router's extraction again keeps no
parasitics, and the layout was extracted by OpenROAD from its DEF for :doc:`top_flat_timing`.

Supply stacks, the north edge and the register-file pins
--------------------------------------------------------

Routes 7 to 11 started again from the floorplan with these changes, all kept:

* The stacks from the M5 straps to the M8 pairs within 1.5 um of a memory's pin edge are taken out
  after the grid is built (152 vias and landing pieces). The straps there stay joined through the
  memories' M4 supply bars and their stacks beyond the memories.
* The die grows north by 4 nm, to 234.094 um, so that the last M4 and M6 tracks stand at least 30 nm
  under the north edge. The four faults outside the die came from V5 enclosures on the last M6 track,
  26 nm under the edge.
* The router's estimates foretell extraction from the platform's rules, and its buffering against
  crosstalk is off (``tools/router_top.tcl``). The clock tree stage then read the lanes' taps at
  104 ps at SS, close to what extraction gives, and balanced the top's registers to the lanes with
  four pad buffers on the bar instead of two.
* Hold is repaired to 5 ps at the clock tree stage too, and the kit's hold cells (HB1xp67 to
  HB4xp67) are freed for hold repair alone. Most of the top's hold padding lies on scan inputs
  (4,000 of 7,471 hold buffers in route 7), and the hold cells brought the hold buffers' share of the
  cell area from 10.5% to 7.7% at global route.

The register files' west column was moved in three ways, each judged at detailed route:

.. list-table::
   :header-rows: 1

   * - Run
     - West column
     - Router faults
     - Where
   * - route 8
     - 16 nm west, an M5 track through the middle of its pins
     - 3,241
     - M4 spacing at both columns' pins, wires in the files' free strip beside their supply bars
   * - route 9
     - at the centre line, as in route 6
     - 28
     - V4 cut spacing and line ends at the west column's pins, 2 shorts on M6
   * - route 10
     - 24 nm west, the mirror image of the east column's pins on the M5 tracks
     - 790
     - M4 spacing at the west column's pins
   * - route 11
     - at the centre line, rows ending 1.5 um from every macro
     - 18
     - 16 at the west column's pins (x = 141.8 to 143.95 um), 2 shorts on M6

Route 11 is the best of these and is taken on. Its global route had 80 edges over the adjusted
capacity, setup +34.5 ps at SS and hold +9.7 ps at FF, with 38,975 cells. Rerouting the 15 nets of
its faults alone (wires removed, new guides, detailed routing among the other wires) left 14 faults,
all of them open pins of the west files, so the ECO stage does not mend faults. The router's
extraction refuses a layout with faults, so the final top is extracted from its DEF by OpenROAD, and
sign-off's routing check fails on the 18 faults. They stay a listed miss.

Scan order of chain 5
---------------------

Sign-off's rtl and equiv checks of route 11 found one lane input wired apart from the RTL: chain 5 ran
through the top's ring flops first, so ``u_lane0/scan_in[1]`` was driven by the last of them and not by
``scan_in[5]``. Route 12 stitches the lanes' ring chains first and the top's ring flops after them, and
otherwise repeats route 11 from the stitched placement. Its global route had 74 edges over the adjusted
capacity, setup +33.3 ps at SS and hold +7.8 ps at FF, and detailed routing left 9 faults:

.. code-block:: text

   Cut Spacing V4 143.9040 106.0080 net:net8763
   Cut Spacing V4 143.9040 136.9680 net:net11663
   Short M6 143.7970 126.1440 net:_08867_ net:_13656_
   Short M6 143.7970 127.6800 net:_08878_ net:_11012_
   Short M6 143.7970 134.4640 net:_00294_ net:net11485
   Short M6 143.7970 134.7840 net:_18321_ net:net11683
   Short M6 143.7970 135.1040 net:_08946_ net:net11679
   Short M6 143.8930 126.7200 net:_08870_ net:net2024
   Short M6 156.2770 85.5680 net:net2717 net:net10885

Eight of the nine lie at the west register files' pin edge (x = 143.8 to 143.9 um). The ECO stage
swapped seven output buffers within 5% of their slew limit to LVT. The final report (OpenROAD's
extraction) reads setup +44.7 ps at SS and hold +7.3 ps at FF, with 39,249 cells and hold buffers at
6.6% of the cell area.
