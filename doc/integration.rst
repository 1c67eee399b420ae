Integration manual
==================

``nlf_top`` is placed in the chip as one hard block. It contains four instances of the hardened lane
``nlf_lane`` at its corners, and the shared logic and nine SRAMs in the spine between them. The chip
connects its signal pins on the block's edges, its supplies on the M8 and M9 mesh, and its clocks at two
pins. The block's ports, stream format, registers and resets are specified in the Interface
specification, and its structure in the Design plan.

Release 2.2 (top route 23 with lane run 13) is the current release. It lays both levels out again from the RTL, on
the outlines, pins, supplies and clock structure of release 1.5, and its own figures are in Release 2.2 below and in
the record of its layouts (``runs/release22.rst``). Release 2.1 changed release 2.0's lanes in metal only, and release
2.0 (top route 22 with lane run 12, ``runs/three_windows.rst``) and release 1.5 (top route 18 with lane run 9) kept the
outlines and pins of release 1.3. The rest of this manual describes the layout of top route 17 with lane run 8, both
built from commit 2b06b95. Each table names the run its figures come from: top route 17 for the top, lane run 8 for the
lane, the flat timing of top route 17 and lane run 8 for both levels together, and the whole sign-off runs of those
layouts (top sign-off 7, and the sign-off of lane run 8). Both sign-off runs read the final GDS files of the project's
own build. The flat timing and the scan check ran on a build of the same commit from a clean checkout, whose final DEF
files are identical to the project's. The run records are in ``runs/``.

Release 2.2
-----------

Release 2.2 keeps release 2.1's function and mends three defects of it, so firmware and the stream's producer see the
changes below and nothing else. Both levels are new layouts, so every mask changes.

.. list-table:: What changed for integration
   :header-rows: 1

   * - Item
     - Release 2.1
     - Release 2.2
   * - ``count`` of a last offset beat (``s_axis_tuser`` bits 7:3)
     - 1 to 16 handled; 0 stopped the lane until a core reset, and 17 to 31 gave children to the wrong parents
     - 0 is read as 1, and 17 to 31 as 16 (Interface specification, Input stream)
   * - ``DESC_*`` reads and the ``ERR_LEVEL`` lookup
     - waited for the end of a run of descriptors on consecutive cycles, so a response could miss the ring's 24-cycle
       bound and ``ERR_LEVEL`` could read a later chunk's level
     - served within 3 and 2 core cycles, a descriptor held back a cycle where needed (Where requests meet)
   * - A ring reset during an access that node 0's core still serves
     - the next access could take the dropped access's data and never be carried out
     - the next access is carried out and answered with its own data; a dropped write may have taken effect
       (Register ring)
   * - ``LANE_ERRORS``, ``LANE_ID``
     - cleared by a write with bit 0 set; 0x4C10 plus the lane
     - unchanged
   * - Lane outline (128.304 x 114.480 um), pins, pin order and pin shapes; die outline, top pins and supply mesh
     - as described below
     - unchanged
   * - Netlists, placement, wiring, GDS, parasitics and timing views of both levels
     - lane run 12 with ECO 2, top route 22
     - new layouts (lane run 13, top route 23)
   * - Scan chains 0 to 3 (each lane's chain 0), chain 4 (the top's own core flops), chain 5
     - 5,100, 10,064 and 352 flops
     - 5,101, 10,066 and 352 flops (a flop of each ring node, and one of the descriptor table)
   * - Spare cells and decaps
     - 19 clusters in each lane and 22 in the spine, 13 spare gates of clusters 13 and 18 in use
     - 19 and 22 clusters, placed anew, none in use
   * - Hand-off
     - ``build/handoff/`` with release 2.0 in ``build/handoff-2.0/``
     - ``build/handoff/``

Release 2.1
-----------

Release 2.1 is release 2.0 with ECO 2, made in metal only on the routed lane. Firmware can clear a lane's error count
by writing ``LANE_ERRORS`` with bit 0 set, and both kinds of write to it now get a normal response. ``LANE_ID`` bits 7:4
give the lane's metal revision, which reads 1 in release 2.1 and 0 in release 2.0 and earlier, so firmware reads
``LANE_ID`` of any lane to tell the releases apart and clears the count only where the revision is 1 (Interface
specification, Lane registers). All four lanes are one layout, so all four change. Every other register and
behaviour is release 2.0's.

.. list-table:: What changed for integration
   :header-rows: 1

   * - Item
     - Release 2.0
     - Release 2.1
   * - ``LANE_ERRORS``
     - read-only, a write gets an error response
     - cleared by a write with bit 0 set, normal response to every write
   * - ``LANE_ID``
     - 0x4C00 plus the lane number
     - 0x4C10 plus the lane number
   * - Lane cells and placement
     - lane run 12
     - the same cells in the same places; 13 spare gates of clusters 13 and 18 now in use
   * - Lane masks
     - lane run 12
     - new V1, V2, M2 and M3; every other layer, M1 included, unchanged
   * - Lane outline, pins, pin order and pin shapes
     - as described below
     - unchanged; the LEF holds the same 593 pins with the same shapes, with the two supply pins written first
   * - Lane netlist, parasitics, timing views and GDS
     - lane run 12
     - new files; the views' arcs differ by under 0.1 ps on the paths of the change
   * - Scan chains
     - each lane's chain 0 5,100 flops, chain 1 69; the top's chains 4 and 5
     - unchanged
   * - Top database, netlist, parasitics, LEF
     - top route 22
     - unchanged, byte for byte
   * - Top GDS and timing views
     - top route 22 with lane run 12
     - merged with the changed lane, and timed with its views
   * - Hand-off
     - ``build/handoff/``
     - ``build/handoff/`` (release 2.1), with release 2.0 kept in ``build/handoff-2.0/``

A chip that holds release 2.0 needs new V1, V2, M2 and M3 masks of the lanes for release 2.1, and no other mask.

Release 2.0
-----------

A lane's output beat now holds up to three windows: the end of one window, a whole window, and the start or the whole
of a third. The stream format is unchanged (Interface specification, Output streams). A consumer sees beats with up to
three bits of ``window_end``, empty windows in any slot of a beat, and a partly filled beat after three window ends. A
beat that ends three windows can be followed by the lane's next beat up to four cycles later, while a beat that ends
two is followed in the next cycle under the conditions of the Interface specification (Beats after two window ends).
``LANE_WINDOWS`` can grow by up to three in a cycle. The workload gives 32,000 indices per 1,000 cycles on the
testbench.

.. list-table:: What changed for integration
   :header-rows: 1

   * - Item
     - Release 1.5
     - Release 2.0
   * - Lane outline (128.304 x 114.480 um), pins, pin order, pin shapes and LEF abstract
     - as described below
     - unchanged (the same LEF file)
   * - Die outline, top pins and supply mesh
     - as described below
     - unchanged
   * - Netlists, placement, wiring, GDS, parasitics and timing views of both levels
     - lane run 9, top route 18
     - new layouts (lane run 12, top route 22)
   * - Lane wiring
     - signal wires from M1
     - signal wires from M2, reaching the cells' M1 pins by V1
   * - Scan chains 0 to 3 (each lane's chain 0)
     - 4,909 flops
     - 5,100 flops
   * - Scan chain 4 (the top's own core flops)
     - 10,064 flops
     - 10,064 flops
   * - Spare cells and decaps
     - 19 clusters in each lane and 22 in the spine
     - unchanged in number and kind, placed anew

Release 1.5
-----------

Release 1.5 is a new base release of both levels, laid out again from the RTL with functional ECO 1 folded in, and
with spare cells and decaps in both levels (record of lane run 9 and top route 18, ``runs/spares_decaps.rst``). The
registers behave as in release 1.4: a read of ``LANE_CHILDREN_LO`` loads the upper half of the lane's child count into
a hold register, and ``LANE_CHILDREN_HI`` returns that register, so the two reads give one consistent count (Interface
specification, Lane registers). Firmware that reads the count must read LO before HI, and read LO again after a ring
reset. The next logic change is to be made in metal only, with the spares below and the base layers of this release.

.. list-table:: What changed for integration
   :header-rows: 1

   * - Item
     - Release 1.4
     - Release 1.5
   * - Lane outline (128.304 x 114.480 um), pins, pin order and pin shapes
     - as described below
     - unchanged
   * - Die outline, top pins and supply mesh
     - as described below
     - unchanged
   * - Netlists, placement, wiring, GDS, parasitics and timing views of both levels
     - release 1.3's top, and the lane of ECO 1
     - new layouts (lane run 9, top route 18)
   * - Spare cells
     - none
     - 19 clusters in each lane and 22 in the spine, named ``spare_*`` (below)
   * - Decaps
     - none
     - in the row gaps beside clock cells, SRAMs and register files (below)
   * - Scan chains 0 to 3 (each lane's chain 0)
     - 4,871 flops
     - 4,909 flops (the 38 spare flops of the lane)
   * - Scan chain 4 (the top's own core flops)
     - 10,020 flops
     - 10,064 flops (the 44 spare flops of the spine)

``make handoff`` gathers release 1.5 in ``build/handoff/``. Releases 1.3 and 1.4 are built from their own commits
(README, Releases). Unless a table says otherwise, the figures of this manual are those of release 1.3's layouts, which
the record of lane run 9 and top route 18 compares with release 1.5's.

Spare cells and decaps
----------------------

Each cluster holds 18 cells in four abutted rows, 2.322 by 1.080 um: two each of ``INVx1``, ``BUFx2``, ``NAND2x1``,
``NOR2x1``, ``AOI22x1`` and ``OAI22x1``, one ``XOR2x1`` and one ``XNOR2x1``, two ``SDFHx1`` scan flops, and a
``TIEHIx1`` and a ``TIELOx1`` of the cluster's own (all ``_ASAP7_75t_R``). The clusters stand on a grid over the
lane (5 x 5 points, 25.661 x 22.896 um, 19 with room) and over the top's spine (3 x 9 points, 21.600 x 27.165 um, 22
with room). Every logic cell of both final layouts has a complete cluster within 20 um and two within 40 um
(``make spares``, and the record of lane run 9 and top route 18).

.. list-table:: Spare cells
   :header-rows: 1

   * - Name
     - Cell
     - Connections
   * - ``spare_<c>_inv_0``, ``_1``; ``spare_<c>_buf_0``, ``_1``
     - ``INVx1``, ``BUFx2``
     - input on ``spare_<c>_low``, output open
   * - ``spare_<c>_nand2_0``, ``_1``; ``spare_<c>_aoi22_0``, ``_1``; ``spare_<c>_xnor2_0``
     - ``NAND2x1``, ``AOI22x1``, ``XNOR2x1``
     - inputs on ``spare_<c>_high``, output open
   * - ``spare_<c>_nor2_0``, ``_1``; ``spare_<c>_oai22_0``, ``_1``; ``spare_<c>_xor2_0``
     - ``NOR2x1``, ``OAI22x1``, ``XOR2x1``
     - inputs on ``spare_<c>_low``, output open
   * - ``spare_<c>_flop_0``, ``_1``
     - ``SDFHx1``
     - D on ``spare_<c>_low``, clock on a core clock leaf, SE on ``scan_en``, SI and QN on the core clock's scan
       chain
   * - ``spare_<c>_tiehi_0``, ``spare_<c>_tielo_0``
     - ``TIEHIx1``, ``TIELOx1``
     - drive ``spare_<c>_high`` and ``spare_<c>_low``

A metal-only change may cut a spare's input from its tie net and connect it to the design, connect a spare's output,
and reconnect a spare flop's D and QN. It must leave every cell, the ties included, in place, keep the base layers,
and keep the spare flops on their clock leaves and chains: a spare flop that takes a function stays on its chain, whose
order and length the scan check then reads as before. ``spare_*`` names every spare, for the frozen comparison of such
a change. The spare gates, ties and tie nets are ``dont_touch``, and the spare flops are not. A spare flop holds 0
(QN 1) from the first core clock edge after power-up. The spares serve the core clock only, and the ring clock's logic
is outside their promise.

Decaps (``decap_<n>``, ``DECAPx1`` to ``DECAPx10`` of either threshold) stand in the row gaps within 5 um of each clock
buffer, clock gate and H-tree tap, in its row and the rows above and below it, and within 10 um of each SRAM and
register file. They take only space that fill would otherwise take, and have supply pins only. Their first-cycle droop
estimate, with its budget, is in the record. It is an estimate, not a sign-off figure.

Hand-off views
--------------

``make handoff`` gathers the views of both levels in ``build/handoff/`` (release 1.5), and fails if any of
them is missing. ``SHA256SUMS`` lists a
checksum of every file.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``nlf_top.odb``, ``nlf_lane.odb``
     - Final databases
   * - ``nlf_top.gds``
     - Layout of the top with the four lanes merged
   * - ``nlf_lane.gds``
     - Layout of the lane
   * - ``nlf_top.lef``, ``nlf_lane.lef``
     - Abstracts: outline, pins and obstructions
   * - ``nlf_top_SS.lib``, ``_TT.lib``, ``_FF.lib``, and the lane's
     - Timing views at each corner, each written in a session with that corner alone, from the extracted
       layout and the constraints without their driving cells
   * - ``nlf_top.v``, ``nlf_lane.v``
     - Final netlists
   * - ``nlf_top.spef``, ``nlf_lane.spef``
     - Parasitics of the final layouts, at the one extraction corner that the flow writes
   * - ``nlf_top.func.sdc``, ``nlf_top.shift.sdc``, and the lane's
     - Constraints of each mode
   * - ``budgets/nlf_top.ports.csv``, ``budgets/nlf_lane.ports.csv``
     - Port budgets by mode
   * - ``budgets/nlf_top.clocks.csv``, ``budgets/nlf_lane.clocks.csv``
     - The mean clock arrival that the budgets count from, at SS and FF
   * - ``budgets/nlf_top.taps.csv``
     - Arrival of ``clk`` at the four lane taps, at SS and FF

The parasitics come from OpenROAD's extraction with the platform's rules, which hold a single corner.
Every timing figure in this manual, and every view, uses the same parasitics at SS, TT and FF.

The SRAMs and register files have no layout in the kit, so their cells in both GDS files are empty. The
chip's GDS merge must supply them (``fakeram_256x128``, ``fakeram_256x64`` and ``fakeregfile_128x64``).

The constraints in ``constraints/`` select their mode by the environment variable ``NLF_MODE`` (``func``
when it is unset, or ``shift``), and leave out the driving cells of the inputs when ``NLF_NO_DRIVERS`` is
set. The hand-off files of each mode have the mode written in. Both source the sign-off installation's
``/opt/signoff/sdc.tcl``, whose ``at_mean_arrival`` sets each budget against the register nearest the
mean clock arrival once the clock tree is propagated. Where that procedure is not available, each delay
plus the mean arrival in ``budgets/`` gives the same budget against the clock's edge at the block's pin.

Outline and lanes
-----------------

.. list-table:: Outline (top route 17, lane run 8)
   :header-rows: 1

   * - Item
     - Size, um
     - Place, um
   * - Die (``nlf_top``)
     - 321.408 x 238.986, 76,812.0 um2
     - origin at the lower left corner
   * - Lane (``nlf_lane``)
     - 128.304 x 114.480, 14,688.2 um2
     - at the four corners
   * - Spine
     - 64.800 wide, full height
     - x 128.304 to 193.104
   * - Channel between the north and south lanes
     - 9.96 high, full width
     - y 114.504 to 124.464
   * - South row of five register files
     - 33.6 high
     - x 133.396 to 183.452, y 0 to 33.6
   * - North row of three register files and the descriptor table
     - 42.0 high
     - x 133.396 to 187.580, y 196.848 to 238.848

Each lane is turned so that its signal pin edge faces the spine and its clock pin faces the channel. The
memories of the spine stand in rows at its two ends, out of the band in which the lanes' buses cross it.
Both rows are centred in the spine on the 0.432 um step of the cell sites and the M5 pitch, and stand
5.092 um east of the west lanes' edge.

.. list-table:: Lanes (top route 17)
   :header-rows: 1

   * - Instance
     - Corner
     - Origin, um
     - Orientation
     - Edge facing the spine
     - Edge facing the channel
   * - ``u_lane0``
     - north-west
     - 0, 124.464
     - R0
     - east
     - south
   * - ``u_lane1``
     - north-east
     - 193.104, 124.464
     - MY
     - west
     - south
   * - ``u_lane2``
     - south-west
     - 0, 0.024
     - MX
     - east
     - north
   * - ``u_lane3``
     - south-east
     - 193.104, 0.024
     - R180
     - west
     - north

Pins
----

Every signal pin lies on the die's edge. Pins on M6 and M7 are 32 nm wide and reach 70 nm into the die,
and pins on M5 are 24 nm wide and reach 84 nm in. Positions below are pin centres along the edge. The
west and east pins stand only on M6 tracks that the supply stacks under the M8 straps leave free, so
their pitch is uneven (0.320 or 0.384 um on the west edge, 0.128 or 0.192 um on the east edge). The
spine's M8 straps and the lanes' M8 pairs follow the same 16 um period at different offsets, and each
strap leaves a gap of 0.8 to 1.2 um among the pins. Over the north lanes, where each pair lies close to a
strap of the spine, two gaps merge into one of 1.7 to 1.9 um. The east edge also has a gap of 2.0 um at
the channel's VDD strap, between its two halves.

.. list-table:: Signal pins of ``nlf_top`` (top route 17)
   :header-rows: 1

   * - Edge
     - Layer
     - Ports, in order from the south or west end
     - Pins
     - Span, um
   * - West
     - M6
     - ``s_axis_tdata[255:0]``, ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tlast``,
       ``s_axis_tuser[7:0]``, ``s_axis_tdata[511:256]``
     - 523
     - y 1.040 to 237.968
   * - East, south half
     - M6
     - ``out2_*`` and ``out3_*`` bit by bit in turn: ``valid``, ``ready``, ``keep``, ``child_valid``,
       ``window_end``, ``index``
     - 564
     - y 1.040 to 118.480
   * - East, north half
     - M6
     - ``out0_*`` and ``out1_*`` in the same order
     - 564
     - y 120.528 to 237.968
   * - North, over the spine
     - M5
     - ``ring_in_valid``, ``ring_in_data[15:0]``, ``ring_clk``, ``ring_rst_n``, ``ring_out_valid``,
       ``ring_out_data[15:0]``, ``scan_en``, ``scan_in[5:0]``, ``scan_out[5:0]``
     - 49
     - x 129.324 to 192.060
   * - South
     - M7
     - ``clk``
     - 1
     - x 160.720
   * - South
     - M5
     - ``rst_n``
     - 1
     - x 162.732

The lane's pins lie inside the block and are given here for the lane's own views. They all stand on the
lane's spine-facing edge on M4, except ``clk`` on M5 at the middle of its channel-facing edge. In the lane's
own frame (R0) that is the east and the south edge. The output, distribution, progress and error pins (546)
take the 70 um of the east edge nearest the channel, with the outputs spread evenly among the others, and
the reset, ring and scan pins (44) take its last 20 um at the north end. Every orientation of the top puts
the first group into the band between the spine's rows of memories.

.. list-table:: Signal pins of ``nlf_lane`` in its own frame (lane run 8)
   :header-rows: 1

   * - Ports
     - Layer
     - Span, um
   * - ``out_valid``, ``out_keep``, ``out_child_valid``, ``out_window_end``, ``out_index``, spread among
       the others
     - M4
     - y 1.020 to 69.852
   * - ``dist_win_*``
     - M4
     - y 1.260 to 34.812
   * - ``dist_vld_*``
     - M4
     - y 35.052 to 52.524
   * - ``prog_*``, ``out_ready``
     - M4
     - y 52.908 to 58.620
   * - ``err_*``
     - M4
     - y 58.860 to 69.996
   * - ``rst_n``, ``ring_rst_n``, ``ring_clk``, ``ring_lane_id``, ``ring_in_*``, ``ring_out_*``
     - M4
     - y 93.516 to 111.132
   * - ``scan_en``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - M4
     - y 111.564 to 113.436
   * - ``clk``
     - M5
     - x 64.140 on the south edge

Supplies
--------

The top carries M1 and M2 rails and vertical M5 straps (0.312 um wide) in the spine, and M9 straps over
the whole die. On M8 it carries 1.6 um straps across the spine and along the channel, and over each lane
a pair of 0.96 um straps every 16 um, VSS below VDD with 0.5 um between them, with one pair across the
middle of the lane's M5 supply pins. The rails join the spine's M5 straps through stacks of two columns
of cuts, which leave M3 tracks free under the straps. Via stacks join the spine's M5 straps and the
lanes' M5 pins to M8. Each stack has at most six rows of cuts and lands a piece 0.544 um tall on M6. No
stack stands in the escape channels in front of the memories' pin edges, where the M5 straps are cut
back.

The supply pins are the M9 straps, the M8 straps of the spine and the channel, and the ends of the lanes'
M8 pairs at the die's west and east edges. The pairs themselves are not pins.

.. list-table:: Supply pins (top route 17, lane run 8)
   :header-rows: 1

   * - Level
     - Net
     - Layer
     - Straps
     - Width, um
     - Centre of the first, um
     - Pitch, um
     - Extent
   * - Top
     - VDD
     - M9, vertical
     - 20
     - 1.6
     - x 7.2
     - 16.0
     - full height
   * - Top
     - VSS
     - M9, vertical
     - 20
     - 1.6
     - x 4.0
     - 16.0
     - full height
   * - Top
     - VDD
     - M8, horizontal
     - 15
     - 1.6
     - y 7.2
     - 16.0
     - x 129.304 to 192.104, and the full width at y 119.2
   * - Top
     - VSS
     - M8, horizontal
     - 15
     - 1.6
     - y 4.0
     - 16.0
     - x 129.304 to 192.120
   * - Top
     - VDD
     - M8, ends of the lanes' pairs
     - 14 at each of the west and east edges
     - 0.96
     - y 9.994 (south lanes), y 134.434 (north lanes)
     - 16.0
     - 0.04 at the edge
   * - Top
     - VSS
     - M8, ends of the lanes' pairs
     - 14 at each of the west and east edges
     - 0.96
     - y 8.534 (south lanes), y 132.974 (north lanes)
     - 16.0
     - 0.04 at the edge
   * - Lane
     - VDD
     - M5, vertical
     - 43
     - 0.12
     - x 1.692
     - 2.976
     - full height
   * - Lane
     - VSS
     - M5, vertical
     - 43
     - 0.12
     - x 1.500
     - 2.976
     - full height

The top's VSS pin also holds three 1.6 um M8 pieces over the channel (y 116.356 um from x 3.2 to 116.8 um,
and y 121.876 um from x 115.2 to 132.8 um and from x 179.2 to 308.8 um), and 15 M5 shapes of 0.312 x 0.024 um on the
south edge, between x 135.264 and 183.192 um, where the spine's VSS straps end. They are part of the same
net as the mesh and need no connection of their own. The lane's supply pins also hold 18 nm squares on M1
and M2 at the ends of its cell rails on its west and east edges.

The chip can feed the block from above through its M9 straps, or from the sides through the ends of the
lanes' M8 pairs at the west and east edges, which the stacks join to the M9 straps. On VDD the channel's
strap also reaches both edges. The block's drop analysis took the 20 M9 straps of each net as ideal
sources at 0.7 V.

Routing and keep-out
--------------------

The top routes its signals on M2 to M7, reaching the cells' M1 pins by V1, and M8 and M9 carry its
supply mesh. The lanes route on M1 to M5, and the top's buses cross them on M6 and M7. The top's abstract
blocks every layer from M1 to M9 over the whole outline, so the chip routes nothing over the block and
places no cell inside it. Signal pins are reached from outside the outline on their own layer: M6 on the
west and east edges, M5 on the north edge, and M7 and M5 at the south centre.

The ``clk`` pin stands on the first M7 track east of the die's centre line (x 160.704 um), at the foot of
the block's H-tree trunk, and its route from the chip's tree should arrive on M7 from the south.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period in ``func``
     - Period in ``shift``
     - Tree in the block
   * - ``clk``
     - south centre, M7
     - 1.0 ns
     - 10 ns
     - H-tree trunk north on M7 to the die centre, bar east and west on M6 along the channel, M7
       stubs to the four lane taps, and a branch at the centre for the top's own registers
   * - ``ring_clk``
     - north, M5
     - 10 ns, asynchronous to ``clk``
     - 10 ns
     - its own tree from the north edge to the top's ring registers and the four lanes' ring nodes

The insertion delays below are from the flat timing of both levels, the lanes timed by their own
netlists and parasitics. The insertion is the latest arrival at any register or SRAM clock pin.

.. list-table:: Insertion of ``clk`` (flat timing of top route 17 and lane run 8)
   :header-rows: 1

   * - Corner
     - Top registers, mean, ps
     - Lane registers, mean, ps
     - Insertion, ps
     - Latest pin
     - Skew over both levels, ps
   * - SS
     - 354.5 (339.8 to 365.6)
     - 360.0 (352.7 to 365.6)
     - 394.9
     - ``u_lane3/u_queue.u_even.u_ram/clk``
     - 55.1
   * - FF
     - 210.3 (200.5 to 221.1)
     - 218.2 (212.8 to 223.6)
     - 238.4
     - ``u_lane3/u_queue.u_even.u_ram/clk``
     - 37.9

TT was not timed flat. At sign-off the top's registers are clocked at a mean of 338.4 ps at SS,
253.5 ps at TT and 205.9 ps at FF (top sign-off 7, the lanes by their views).

The specification's limit is 595 ps of insertion, and the neighbouring blocks are balanced to 595 ps. To
clock the port registers of both sides together, the chip's tree delays ``clk`` at this block's pin by
595 ps less the mean arrival at the block's port registers at that corner.

.. list-table:: Lane taps of the H-tree (top route 17, final report)
   :header-rows: 1

   * - Corner
     - ``u_lane0/clk``, ps
     - ``u_lane1/clk``, ps
     - ``u_lane2/clk``, ps
     - ``u_lane3/clk``, ps
     - Spread, ps
   * - SS
     - 150.3
     - 151.1
     - 150.2
     - 151.1
     - 0.9
   * - FF
     - 91.3
     - 91.9
     - 91.2
     - 92.0
     - 0.8

Inside a lane, ``clk`` reaches the lane's registers at a mean of 197.9 ps at SS and 118.8 ps at FF after
its pin (lane run 8).

.. list-table:: ``ring_clk`` (flat timing of top route 17 and lane run 8)
   :header-rows: 1

   * - Corner
     - Top ring registers, mean, ps
     - Lane ring registers, mean, ps
     - Insertion, ps
     - Skew, ps
   * - SS
     - 214.0
     - 208.9
     - 214.9
     - 10.1
   * - FF
     - 127.0
     - 125.8
     - 128.5
     - 6.4

Port budgets
------------

Every port budget is an external delay counted from the mean arrival of its clock at the level's
registers, and the port registers lie within 12.4 ps (top) and 5.5 ps (lane) of that mean at SS
(top sign-off 7, the sign-off of lane run 8). ``budgets/`` holds the budgets of both modes, taken from the
constraints, and the mean arrivals, taken from the final layouts' reports.

.. list-table:: Clock reference of the budgets (top route 17 and lane run 8, final reports)
   :header-rows: 1

   * - Level
     - Clock
     - Mean at SS, ps
     - Mean at FF, ps
     - Registers
   * - Top
     - ``clk``
     - 329.3
     - 195.9
     - 10,032
   * - Top
     - ``ring_clk``
     - 197.1
     - 117.6
     - 80
   * - Lane
     - ``clk``
     - 197.9
     - 118.8
     - 4,855
   * - Lane
     - ``ring_clk``
     - 55.1
     - 31.3
     - 69

Each level's report times the other level by its views, so the top's means differ from the flat figures
above by up to 25.2 ps (``clk`` at SS).

.. list-table:: Port budgets of ``nlf_top`` in ``func``
   :header-rows: 1

   * - Ports
     - Clock
     - External delay, ps (min, max)
     - Registers behind the port
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tuser``, in
     - ``clk``
     - 0, 400
     - input register ``u_input``
   * - ``s_axis_tready``, out
     - ``clk``
     - 0, 450
     - ``u_input.s_axis_tready``
   * - ``outN_index``, ``outN_keep``, ``outN_child_valid``, ``outN_window_end``, ``outN_valid``, out
     - ``clk``
     - 0, 450
     - output register of lane N, ``u_laneN/u_back.u_out_packer``
   * - ``outN_ready``, in
     - ``clk``
     - 0, 400
     - load enable of lane N's output register, through its clock gate, and its skid register
   * - ``ring_in_valid``, ``ring_in_data``, in
     - ``ring_clk``
     - 0, 4,000
     - the top's ring node ``u_ring_node``
   * - ``ring_out_valid``, ``ring_out_data``, out
     - ``ring_clk``
     - 0, 4,000
     - lane 3's ring node ``u_lane3/u_ring_node``
   * - ``scan_en``, in
     - ``clk``
     - 0, 200
     - the scan enable of every scan flop and the test enable of every clock gate, at both levels
   * - ``scan_in[4:0]``, ``scan_out[4:0]``
     - ``clk``
     - 0, 200
     - the first and last register of chains 0 to 4
   * - ``scan_in[5]``, ``scan_out[5]``
     - ``ring_clk``
     - 0, 200
     - the first and last register of chain 5
   * - ``rst_n``, ``ring_rst_n``, in
     - ``clk``, ``ring_clk``
     - at most 1,000 from the pin, hold not checked
     - the synchronizers ``u_core_reset`` and ``u_ring_reset``

In ``shift`` both clocks run at 10 ns, ``scan_en`` is held at 1, and every port keeps the external delays
of ``func``. In ``func`` ``scan_en`` is held at 0.

Every link between the levels is registered at both ends (Interface specification, section Lane
partition). The lane's budgets give the top's side 600 ps of the cycle and the lane's side the rest, and
leave the output stream 250 ps for its crossing of the spine and the east lane. They are the same in
both modes and apply to each of the four lanes.

.. list-table:: Port budgets of ``nlf_lane`` (both modes)
   :header-rows: 1

   * - Ports
     - Clock
     - External delay, ps (min, max)
   * - ``rst_n``, ``dist_win_*``, ``dist_vld_*``, ``scan_in[0]``, ``scan_en``, in
     - ``clk``
     - 20, 600
   * - ``dist_win_credit``, ``dist_vld_credit``, ``prog_*``, ``err_*``, ``scan_out[0]``, out
     - ``clk``
     - 0, 600
   * - ``out_ready``, in
     - ``clk``
     - 0, 650
   * - ``out_valid``, ``out_keep``, ``out_child_valid``, ``out_window_end``, ``out_index``, out
     - ``clk``
     - 0, 700
   * - ``ring_rst_n``, ``ring_in_*``, ``scan_in[1]``, in
     - ``ring_clk``
     - 0, 4,000
   * - ``ring_out_*``, ``scan_out[1]``, out
     - ``ring_clk``
     - 0, 4,000
   * - ``ring_lane_id``, in, tied in the top
     - ``ring_clk``
     - 20, 600

.. list-table:: Timing at hand-off
   :header-rows: 1

   * - Check
     - Setup WNS at SS, ps
     - Hold WNS at FF, ps
     - Run
   * - Lane alone
     - +36.5
     - +11.0
     - sign-off of lane run 8
   * - Top with the lanes' views
     - +60.6 (estimate)
     - +5.6
     - top sign-off 7
   * - Flat, ``func``
     - +28.0
     - +8.3
     - flat timing of top route 17 and lane run 8
   * - Flat, ``shift``
     - +178.9
     - +8.3
     - flat timing of top route 17 and lane run 8

The flat timing clocks all 29,817 clock pins of registers, clock gates and SRAMs in both modes. In
``shift`` the test enables of 169 clock gates, held at 1, are taken as don't-care, so that the timer
passes the clock through the gates as they do in test.

Resets
------

Both resets are active low and asynchronous at the pins. Each passes a two-flop synchronizer in its own
clock domain and then a register for the top and one for each lane. The constraints bound each reset
pin to 1 ns from the pin to its synchronizer and do not check its hold. The minimum lengths and the
first accepted cycles below are specified in the Interface specification, section Clocks and resets.

.. list-table::
   :header-rows: 1

   * - Pin
     - Domain
     - Synchronizer
     - Minimum length
     - First accepted transfer after release
   * - ``rst_n``
     - ``clk``
     - ``u_core_reset``
     - 40 ``clk`` cycles
     - ``s_axis_tready`` rises by ``clk`` edge 8
   * - ``ring_rst_n``
     - ``ring_clk``
     - ``u_ring_reset``
     - 4 ``ring_clk`` cycles
     - a request at ``ring_in`` from ``ring_clk`` edge 5

Scan
----

Every flop is on a scan chain, and each chain stays within one clock domain. ``scan_en`` is shared by
all chains and also enables the clock gates in test. The lanes' core chains pass straight through the
top's ports, and their ring chains join the top's ring flops in one chain. The top's own chain is
stitched in the order of the clock tree's branches, so that neighbours in the chain hang on the same
leaf or branch.

.. list-table:: Scan chains (scan shift check on the final netlists of top route 17 with lane run 8, and with ECO 1)
   :header-rows: 1

   * - Chain
     - Ports
     - Clock
     - Flops
     - Path
   * - 0 to 3
     - ``scan_in[N]``, ``scan_out[N]``
     - ``clk``
     - 4,909 each in release 1.5 (38 spare flops), 4,871 in release 1.4, 4,855 in release 1.3
     - lane N's chain 0, from its ``scan_in[0]`` to its ``scan_out[0]``, whose data leaves the chain
       inverted
   * - 4
     - ``scan_in[4]``, ``scan_out[4]``
     - ``clk``
     - 10,064 in release 1.5 (44 spare flops), 10,020 before
     - the top's own flops
   * - 5
     - ``scan_in[5]``, ``scan_out[5]``
     - ``ring_clk``
     - 352
     - chain 1 of lanes 0, 1, 2 and 3 in turn (69 flops each), then the top's 76 ring flops

Power
-----

The figures below are the sign-off's power on the workload run at TT, with the SRAM figures of the
specification added to their views' own: 3 mW for each 256x128, 2 mW for each 256x64 and 1 mW for each
128x64 register file. The top's drop analysis loads each lane's supply pins with the lane's whole power.
The top's rows come from top sign-off 7, which counted each lane with the power of its own run.

.. list-table:: Power for the drop analysis
   :header-rows: 1

   * - Level
     - Part
     - Power, mW
     - Run
   * - Lane
     - cells
     - 4.7
     - sign-off of lane run 8
   * - Lane
     - four SRAMs, 10 mW of it added
     - 21.4
     - sign-off of lane run 8
   * - Lane
     - total
     - 26.05
     - sign-off of lane run 8
   * - Top
     - its own cells
     - 9.9
     - top sign-off 7
   * - Top
     - eight register files at 6.5 mW and the descriptor table at 4.8 mW, 10 mW of it added
     - 57.0
     - top sign-off 7
   * - Top
     - four lanes at 26.05 mW
     - 104.2
     - top sign-off 7
   * - Top
     - total
     - 171.2
     - top sign-off 7

The static drop limit of 2.5% per rail is shared between the levels, because their drops add. The
lane's drop is measured from ideal supplies at its M5 pins, and the top's from ideal supplies at its
M9 straps down to the lanes' pins.

.. list-table:: Static drop
   :header-rows: 1

   * - Level
     - Share
     - VDD
     - VSS
     - Run
   * - Lane
     - 0.5%
     - 0.17% (1.2 mV)
     - 0.16% (1.1 mV)
     - sign-off of lane run 8
   * - Top
     - 2.0%
     - 1.38% (9.7 mV at ``u_fifo.g_slice[2].u_regfile.u_ram``, 158.424, 16.944 um)
     - 1.38% (9.7 mV at ``u_fifo.g_slice[2].u_regfile.u_ram``, 158.424, 16.56 um)
     - top sign-off 7
   * - Sum
     - 2.5%
     - 1.55%
     - 1.54%
     - sign-off of lane run 8 and top sign-off 7

Both runs judged their level against these shares, and both passed. The sums add the worst drop of each
level, wherever it lies, so they bound the drop at any cell.

Estimates
---------

The SRAM and register-file views are typical only, so their timing carries a 10% derate and every figure
that rests on them is an estimate. That covers the setup and hold slack of every path to or from an SRAM
at either level and flat, the SRAM clock pins in the insertion (the latest pin is a lane SRAM's), the arcs
through SRAMs in both levels' timing views, the SRAM power above, and with it both drop figures.

Open items
----------

Release 2.2 is signed off at both levels: the whole sign-off of lane run 13 and of top route 23 gives SIGNOFF PASS,
DRC, LVS, routing, IR, levels and the throughput goal among its checks (32,000 indices per 1,000 cycles on the bench
workload), as the release record gives. The items still open are the project's own check of throughput at fixed chunk
lengths and the droop estimate:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Throughput at fixed chunk lengths
     - 29,462 to 31,991 indices per 1,000 cycles at 160 to 256 parents, where strict rotation of the windows over the
       lanes, not the lane, sets the rate (``signoff/pending``)
   * - First-cycle droop (an estimate)
     - 31.4% of VDD in a lane and 68.0% in the top from the decaps alone, against a budget of 10%
       (``runs/release22.rst``)

These parts of the hand-off and of the project's own checks are incomplete:

* The parasitics exist at one extraction corner only, so no RC corner was timed apart.
* The SRAMs and register files have no layout in either GDS file.
* The DRC deck ran on a sample of windows (159 of the top's 792 in top sign-off 7 and 36 of the lane's
  156 in the sign-off of lane run 8), so the clean result covers that sample only. The markers of the
  rules that stock blocks break too (18 rules at the top, 11 in the lane) are not judged.
* The flat timing and scan chain figures here come from the clean build of commit 2b06b95, whose layouts the
  clean build of release 1.3 (commit 48480cd) reproduced exactly. That release's ``make signoff`` gave
  SIGNOFF PASS for the lane and SIGNOFF OPEN for the top on the throughput goal alone (release record).
