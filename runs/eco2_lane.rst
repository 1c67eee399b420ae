ECO 2 in metal only: a lane error count that firmware can clear
===============================================================

Release 2.1 changes the lane's register block on release 2.0's routed lane (lane run 12) with the lane's spare gates
alone, as a change after tape-out would be made. A write to ``LANE_ERRORS`` with bit 0 set clears the count, a write
with bit 0 clear changes nothing, both get a normal response that carries the data written, and an error event in the
clear's core cycle is counted after it. ``LANE_ID`` bits 7:4 read 1, the lane's metal revision (Interface
specification, Lane registers and Where requests meet). No cell is added, removed, moved or resized, and only the V1,
V2, M2 and M3 masks of the lane change. The top keeps release 2.0's database (top route 22) and takes the changed
lane's views and GDS. Release 2.0's RTL, bench, case files and the scripts that build its databases are unchanged, so
``make`` still rebuilds lane run 12 and top route 22 with their recorded checksums. All runs used ``THREADS=8``.

The change
----------

``eco/lane_errors_clear.patch`` changes ``nlf_lane_registers``. The reference model, the case generator and the bench's
case folder are changed by the other patches in ``eco/``, and ``make eco2-src`` applies all of them to a copy in
``build/eco2/src``, which ``designs/nlf_lane_eco2.json`` and ``designs/nlf_top_eco2.json`` name.

The patched lane synthesizes to 18,319 cells with 5,131 registers (release 2.0: 18,157 and 5,131, in the sign-off's
count). ``make eco2-cones`` compares the cones of every register in the two syntheses. The 16 bits of
``u_registers.errors`` read 11 new inputs (``reg_valid``, ``request_write``, ``request_address[7:0]`` and
``request_data[0]`` of the ring node), and the cones of the registers that the change alters (``errors``, the 16 bits
of ``u_ring_node.core_data`` and ``core_error``) hold 191 gates in release 2.0's synthesis and 187 in the patched one.
Six cones of the checker and the expansion also read different inputs, with no change of function, since synthesis
arranged logic far from the change anew. The synthesized cones would need about 187 new gates, more than the 342 spare
cells hold in kinds that fit, so the patch was written by hand on the release netlist.

The gate-level patch
--------------------

The patch (``eco/lane_errors_clear.tcl``) was written before any routing. It takes 13 gates of clusters 13 and 18,
the two nearest the register block, and moves 23 gate inputs of the release netlist to the new nets. The plan counted
22 to 85 gates. This patch needs fewer because it reuses more of the release logic: the count's own reset inputs take
the clear (16 bits with two gates), bits 0 and 1 are cleared through their count inputs, the ring node's error term
takes a wider write decode at one AO21 input, and ``LANE_ID`` bit 4 joins the response data at one AO32 input.

.. list-table::
   :header-rows: 1

   * - Gate
     - Spare (cluster)
     - Function
     - Output net, and the inputs moved to it
   * - 1
     - ``spare_13_nand2_0`` (13)
     - ``reg_valid`` and ``reg_write`` (nets ``_13527_``, ``net386``), inverted
     - ``eco2_access_write_n``
   * - 2
     - ``spare_13_nand2_1`` (13)
     - address 0x05 and write data bit 0 (``_13544_``, ``_13553_``), inverted
     - ``eco2_errors_bit_n``
   * - 3
     - ``spare_13_nor2_0`` (13)
     - the clear
     - ``eco2_errors_clear``
   * - 4
     - ``spare_13_nor2_1`` (13)
     - reset (``net1528``, ahead of the reset's buffer tree) or clear, inverted
     - ``eco2_errors_keep``: the reset inputs of bits 3 to 6, 8 to 10, 12, 13 and 15 (12 inputs, from ``net2417``)
   * - 5
     - ``spare_13_oai22_0`` (13)
     - reset or clear, from ``rst_n`` (``net2376``) and gates 1 and 2
     - ``eco2_errors_wipe``: the active-high reset inputs of bits 2, 7, 11 and 14 (from ``net933`` and ``net2380``)
   * - 6, 7
     - ``spare_13_aoi22_0``, ``spare_13_inv_1`` (13)
     - ``errors[0]`` inverted, forced high by the clear
     - ``eco2_count0``: bit 0's next-state inputs ``_26999_/A`` and ``_27001_/A2`` (from ``_03204_``)
   * - 8
     - ``spare_13_aoi22_1`` (13)
     - ``errors[1]``, forced low by the clear
     - ``eco2_count1``: bit 1's next-state input ``_27004_/A2`` (from ``_13557_``)
   * - 9, 10
     - ``spare_18_inv_0``, ``spare_18_nand2_0`` (18)
     - address 0x05 or 0x06
     - ``eco2_writable``: the ring node's error term ``_26844_/A2`` (from ``_13534_``)
   * - 11
     - ``spare_18_aoi22_1`` (18)
     - a write at 0x05 or 0x06
     - ``eco2_write_data``: the write data terms of response bits 0 and 1 (``_26821_/B2``, ``_26831_/B2``, from
       ``_13552_``)
   * - 12, 13
     - ``spare_18_aoi22_0``, ``spare_18_inv_1`` (18)
     - the response's bit 4, or a read at 0x00
     - ``eco2_data4``: ``core_data[4]``'s data input ``_26853_/A1`` (from ``_13586_``)

With the clear, bit 0's gates see the count's bit 0 as 0, so the next state is the error event, and every other bit is
reset, so the count reads 1 after a clear with an event in its cycle and 0 without one. No gate loses its load: the
gates whose outputs were moved still drive the new gates' inputs.

Each net that the patch taps keeps its release 2.0 wiring, and the new branch meets it at a window of one of its own M2
or M3 wires. The windows are chosen clear of supply wires and other cells' pins:

.. list-table::
   :header-rows: 1

   * - Net tapped
     - Its release 2.0 wiring (shapes a layer)
     - Branch meets it on
   * - ``_03204_``, ``_03205_`` (count bits 0 and 1)
     - M2 12, M3 6; M2 5, M3 4
     - M3, M3
   * - ``_13527_`` (``reg_valid``), ``net386`` (write)
     - M2 3, M3 1; M2 11, M3 5
     - M2, M3
   * - ``_13534_`` (address 0x06)
     - M2 11, M3 6, M4 1
     - M2
   * - ``_13542_``, ``_13544_``, ``_13545_`` (address 0x00, 0x05, not 0x05)
     - M2 3, M3 2; M2 5, M3 5, M4 2, M5 1; M2 1
     - M2, M3, M2
   * - ``_13553_`` (write data bit 0), ``net387`` (read)
     - M2 6, M3 4; M2 33, M3 23, M4 3
     - M3, M2
   * - ``_13586_`` (response bit 4)
     - M2 3, M3 2, M4 3, M5 1
     - M2
   * - ``net1528``, ``net2376`` (reset)
     - M2 5, M3 4, M4 3, M5 2; M2 7, M3 7, M4 8, M5 4
     - M3, M3

The nets that lose an input are cut back from it to the nearest junction, and the cut stops short of any frozen via:
where a cut branch climbed to M4, the M3 wire under its V3 stays as a stub, and a removed via's metal stays as a
patch where the kept wire needs it. Stubs remain on ``net2417`` (9), ``net933``, ``net2380`` and ``_13586_`` (1
each), all on M3. The tie nets of the two clusters lose the 34 used spare inputs.

No new path is short. The worst paths through each used gate (``make eco2-paths``, flow figures) have at least
+184.8 ps of setup at SS and +60.4 ps of hold at FF. Three gates see only the ring clock's registers, whose crossing
into the core clock has no hold check.

The ECO stage
-------------

``make eco2-lane`` runs these steps on the lane's final database:

#. ``flow/lane_metal_eco_edit.tcl`` applies the patch with dont_touch lifted on the 13 spares and the four tie nets
   alone, and writes the edited DEF, whose wires are still release 2.0's.
#. ``scripts/eco_wires.py prune`` cuts the wiring of the 12 nets that lost inputs, and fails if a cut would touch
   M1, V3, M4, V4 or M5.
#. ``scripts/eco_wires.py scratch`` writes a DEF in which every other wire is a special wire, which the router holds
   fixed, and each tapped net is a net of its new inputs and a pin in its window.
#. ``flow/lane_metal_eco_route.tcl`` routes the 26 new connections on M2 and M3 alone, in 3 s.
#. ``scripts/eco_wires.py splice`` adds the new wiring to the nets and fails unless every pin of each of the 35 nets
   is joined by its wiring and every new shape is on V1, V2, M2 or M3.
#. ``flow/lane_metal_eco_check.tcl`` checks the whole spliced lane against the rules and stops on any violation.
#. ``flow/lane_final.tcl``, as for the release lane, writes the database, netlist and parasitics, and the views (one
   corner a session) and the GDS follow as for release 2.0.

The scratch session's own check reports markers at the cut windows, where a pin of the scratch net abuts the held
wire of the same net. They are not in the layout, and the check of the spliced lane finds no violation.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (lane run 12, top route 22)
     - Release 2.1 (ECO 2)
   * - Lane cells, added, removed, moved or resized
     - 22,414
     - 22,414; 0, 0, 0, 0
   * - Nets rerouted (sign-off figure)
     - 
     - 35: 13 new, 13 that gained an input, 12 that lost one (3 both)
   * - Wiring shapes added, removed
     - 
     - M2 185, 57; M3 149, 8; V1 69, 56; V2 231, 27
   * - Lane setup at SS, hold at FF (flow)
     - +49.1 ps, +8.9 ps
     - +49.1 ps, +8.9 ps
   * - Lane setup at SS, hold (sign-off, worst corner)
     - +51.7 ps, +8.8 ps
     - +52.6 ps, +8.8 ps
   * - Top setup, hold (flow, extracted)
     - +48.7 ps, +8.8 ps
     - +48.7 ps, +8.8 ps
   * - Flat timing, func at SS and FF
     - +52.9 ps setup, +8.9 ps hold
     - +52.9 ps setup, +8.9 ps hold
   * - Flat timing, shift
     - +150.7 ps setup, +8.9 ps hold
     - +150.7 ps setup, +8.9 ps hold
   * - Core insertion, skew (flat, SS)
     - 405.2 ps, 68.7 ps
     - 405.2 ps, 68.7 ps
   * - Lane taps at SS and FF
     - within 1.0 and 1.1 ps
     - within 1.0 and 1.1 ps
   * - Lane utilization
     - 53.45% (53.15% without spare cells)
     - 53.45% (53.15%)
   * - Lane wire length, power (sign-off)
     - 169,186 um, 26.56 mW
     - 169,580 um, 26.56 mW
   * - Scan chains (make eco2-scan-shift)
     - lane 5,100 and 69 flops, top six chains
     - the same, every chain passes at both levels
   * - Complete spare clusters in the lane
     - 19 of 19
     - 17 of 19 (13 and 18 used, 13 spares)

The sign-off's frozen check keeps ports, pins, pin order, outline, clock tree and base layers and the layers V3, M4, V4
and M5, with 0 changes in each. M1 is not among its layers: the check files each V1 via under M1 as well as M2, and
each new or removed V1 on a cell pin counts as an M1 change. With M1 kept, the check gives 32 M1 changes, every one
a V1 via. The via's M1 enclosure lies inside the cell's pin, and ``make eco2-masks``
compares the masks of the two releases' GDS, flattened, layer by layer:

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes in release 2.0, 2.1
     - XOR pieces
   * - M1, V3, M4, V4, M5 and every base layer
     - unchanged
     - 0
   * - M2
     - 112,840, 112,953
     - 157 (3.82 um2)
   * - V1
     - 1,079,529, 1,079,542
     - 81
   * - V2
     - 134,637, 134,841
     - 254
   * - M3
     - 68,394, 68,498
     - 112 (3.55 um2)

The top's comparison runs cell by cell, with each difference in a cell's own shapes judged again on the flattened
layers around it: only the lane cell differs, on the same four layers and by the same pieces, and the top's own shapes
and the places of its instances are equal.

The spare check on the changed lane (``make eco2-spares``) names the 13 used spares with their clusters, counts
clusters 13 and 18 as incomplete, and reports the reach of the 17 complete clusters that remain: 1,285 of the lane's
22,072 logic cells have no complete cluster within 20 um, and 136 none within 40 um, the farthest 39.6 and 50.7 um.
This is reported, not judged, since the promise of 20 and 40 um is the base release's.

Sign-off
--------

``signoff run signoff/nlf_lane_eco2.toml`` (recorded in ``runs/signoff.csv``)::

   PASS  frozen       10 of 10 items passed, 75 s
   PASS  equiv        6 of 6 items passed, 126 s
   PASS  gatesim      24 of 24 items passed, 822 s
   PASS  drc          3 of 3 items passed, 836 s
   PASS  mutants      2 of 2 items passed, 874 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS nlf_lane_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``signoff run signoff/nlf_top_eco2.toml`` (recorded in ``runs/signoff.csv``)::

   PASS  frozen       4 of 4 items passed, 68 s
   PASS  slack        36 of 36 items passed, 296 s
   PASS  gatesim      24 of 24 items passed, 1147 s
   PASS  mutants      2 of 2 items passed, 1805 s
   PASS  drc          3 of 3 items passed, 2479 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS nlf_top_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record

The top's sign-off gives the same setup (+49.1 ps) and hold (+7.9 ps) as release 2.0's, and its mutants leave the two
survivors of release 1.5's draw that ``tb/README.rst`` argues unreachable.

The lane's mutants include five in the patched register block (the clear inverted, an error count bit stuck in the adder and
three others), all caught. The equivalence check failed on ``core_data[0]`` and ``core_data[1]`` before gate 11 was
added (Design review, E6).

Not checked or weak
-------------------

* M1 is judged by the mask comparison, not by the sign-off's frozen check (above).
* The top's frozen check starts from release 2.0's final netlist, since the check refuses a start DEF equal to the
  final one, so the top's placement and wiring are compared by ``make eco2-top-same`` (DEF, netlist and parasitics
  equal byte for byte) and not by the sign-off.
* The changed lane's LEF holds the same 593 pins with the same shapes as release 2.0's, but lists the two supply pins
  first, since the final database is read back from the spliced DEF.
* The scratch session's cut windows make markers of their own, so the router's final count is not a check of the
  layout. The check of the spliced lane and the sign-off's DRC, on its sample of windows, are.
* The cut stubs on M3 add their capacitance to four nets.
