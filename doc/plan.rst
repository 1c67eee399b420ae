Design plan
===========

The nested-list validator and flattener checks the offsets of Apache Arrow list columns and turns them into one 32-bit
parent index per child element, with each child's validity ANDed with its parent's. The chip has four scan pipelines,
each with one such block. The block is built in ASAP7 for 1.0 GHz at the slow corner (SS, 0.63 V, 100 C). Its ports,
stream format and registers are specified in the Interface specification. This document gives the structure, the
floorplan, the clocking and the sizes and margins derived from them.

Structure
---------

The top level ``nlf_top`` holds the shared units and nine SRAMs in a central spine. Four copies of the hardened lane
partition ``nlf_lane`` sit at the corners.

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Function
   * - Input register
     - top
     - Skid buffer on the 512-bit stream at the spine's west side
   * - Staging FIFO
     - top
     - 128 beats of 512 bits in eight two-port register files, with the beat kind and flags in flops beside them
   * - Distributor
     - top
     - Chunk tags, the carry, window headers and splitting, dealing, validity rows, credits and the release of tile
       slots and tags
   * - Descriptor table
     - top
     - 256 descriptors by chunk tag, for the error record and register reads
   * - Error collection
     - top
     - Error counts and the first-error record from every lane and from the distributor
   * - Ring node
     - top and lane
     - Register access from the 100 MHz ring through a four-phase handshake
   * - Input buffers
     - lane
     - A four-entry buffer on the window link, and one eight-entry buffer for each kind of validity row
   * - Offset checker
     - lane
     - Checks, clamp to the window range, running maximum and the ends of each parent relative to the window start
   * - Window queue
     - lane
     - Processed windows in the two 256x128 SRAMs, rows alternating between them
   * - Validity tiles
     - lane
     - 32 parent and 32 child validity beats in the two 256x64 SRAMs
   * - Window reader and child streamer
     - lane
     - Window records with their parent bits, and the child bits in child order
   * - Segmented expansion
     - lane
     - Eight slots a cycle: allocation across windows, subtract, position, scatter and fill
   * - Validity intersect
     - lane
     - Parent index add and the AND of parent and child bits
   * - Output packer
     - lane
     - Output register and skid register at the lane's east pins

Windows
~~~~~~~

The distributor turns each offset beat into a window: a header row and four rows of four offsets, sent over the lane's
128-bit window link. The header carries the window's child range (``lo`` to ``hi``), the parent index of its first
parent, the validity beat numbers and bit positions of its first parent and first child, and the flags of the checks
that need the previous beat or the child length. A lane therefore needs no per-chunk state. Windows go to the lanes in
rotation, so the consumer can restore child order by taking windows in the same rotation.
A lane's serializer takes its next window in the cycle that the last row of the window before goes out, so a link
carries windows back to back.

A window with more than 2,048 children is dealt as several windows over consecutive ranges of 2,048. A range of 2,048
children spans at most five child validity beats, so four lanes working on one long list use at most 20 of the 32 tile
slots and run in parallel. The distributor holds such a window while it deals the parts, and keeps taking the validity
beats that follow it in the stream. A part is dealt only while its first child beat is at most 16 beats ahead of the
next one to arrive, which keeps every beat number that a window can need within a window of 48 beats around the next
one, so the six-bit beat numbers compare without ambiguity.

Validity tiles
~~~~~~~~~~~~~~

Each validity beat goes to every lane on the lane's 64-bit validity link and lands in slot ``s mod 32`` of the lane's
parent or child tile. The top holds two beats of each kind and sends a beat's rows as the dealt windows reach them, so
rows that no window of the chunk needs are never sent. The distributor sends a beat only when it is less than 32 beats ahead of the oldest
beat still needed. That is the oldest of the lanes' reported needs (each lane reports the tag and beat numbers of its
oldest unfinished window), the windows on their way to a lane, and the windows not yet dealt. A lane with no window on a
beat needs nothing from it, so it holds no slot.

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

The latency goal is 18 cycles from the acceptance of an offset beat to the first parent index of its window at the east
edge, with the outputs ready and the block idle. The planned path is below. The child validity beat that follows the
offset beat arrives one cycle behind it, and its first row reaches the lane's tile by the time the window record is
ready.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - 0
     - Input register
   * - 1
     - Staging FIFO write
   * - 2
     - Staging FIFO read register
   * - 3
     - Beat maximum and classification
   * - 4
     - Carry, header and distribution register (top)
   * - 5 to 9
     - Lane input buffer: header, then offset rows 1 to 4
   * - 6 to 10
     - Clamp and checks, one offset row a cycle
   * - 7 to 11
     - Running maximum and parent ends
   * - 12
     - Window record (queue bypassed when empty)
   * - 13
     - Window register in the expansion
   * - 14
     - Allocation, subtract and position
   * - 15
     - Scatter and fill
   * - 16
     - Parent index add, validity intersect, lane output register driving the east pin

Throughput
~~~~~~~~~~

The expansion width is 8 slots per lane per cycle, so 32 parent indices per cycle for the block. A chunk of P parents
and N children takes 1 + ceil((P+1)/16) + ceil(P/512) + ceil(N/512) input beats at one a cycle, so chunks of fewer than
about 120 parents at three children a list run at the input's rate. At three children per list a window of 16 parents
holds about 48 children and keeps a lane busy for six cycles. In that time the lane's
window link carries the five rows of its next window. The window queue's two SRAMs see three writes and three reads a
window.

Every lane receives the rows of the block's windows, so each validity link carries the rows that the whole block
needs. With chunks of 40 to 600 parents and lists of 0 to 7 children, as in the power workload, that is about 1.1 rows
a window (2,495 rows on each link for 2,190 windows in the workload run). Four windows of about 55 children are dealt in
the seven cycles a lane spends on one, so each validity link carries about 0.65 rows a cycle and the input port needs
about 0.7 beats a cycle. The tiles' access rates were planned with eight rows a beat (the child tile 0.60 writes and 0.26 reads a
cycle, the parent tile 0.24 writes and 0.18 reads), and the writes are fewer with rows on demand.

Reads win over writes, because a read that waits stalls the lane's output. The rows of the two kinds are therefore held
in separate buffers at the lane end, so that a row waiting for its own tile never holds up a row of the other kind.
With a single buffer these waits raise the validity link's demand above one row a cycle and hold the block to about
89% of its throughput. The eight validity credits are shared by the two buffers, and each buffer has eight entries to
take any mix. The credit loop takes four cycles, from the top's row register through the buffer and its credit
register to the lane's merged credit register, so eight credits leave four rows for waits behind reads.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Domain
   * - Core
     - ``clk``
     - 1.0 ns
     - everything but the ring nodes
   * - Ring
     - ``ring_clk``
     - 10 ns, asynchronous
     - the five ring nodes

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 10 ns and ``scan_en`` is 1. Every flop is scanned,
with chains kept within one clock domain and stitched by location at each level. The top's scan ports carry six
chains: the four lanes' core chains, the top's own core chain, and one ring chain through the top's ring flops and the
four lanes' ring nodes. Clock gates are ICG cells behind a wrapper, with the test enable on ``scan_en``.

Resets are synchronous. ``rst_n`` and ``ring_rst_n`` each pass a two-flop synchronizer in the top and are then
distributed through registers to the lanes. The core reset must last three ring periods, so that every ring node sees
it, plus the core's reset depth of six cycles, which gives the 40-cycle minimum in the Interface specification.

The clock enters at the south centre. A scripted H-tree runs a trunk north up the spine on M7 to the die centre,
between the two register-file groups, then a bar east and west along the channel on M6 to the lanes' x centre, with
short M7 stubs to the four lane clock pins. Its buffers stand at mirrored positions so that the four taps arrive within
15 ps. The top's own sinks hang from a branch at the centre, balanced to the lanes' sinks. The budget is 200 ps from the
pin to a lane tap and 330 ps inside a lane at SS, 530 ps in all against the 595 ps limit, with skew at most 100 ps
across both levels. ``ring_clk`` has its own tree from the north edge.

Short chunks and the dealing of windows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When every validity beat went to every lane as eight rows, whatever part of the beat the chunk used, a chunk of 176
parents at three children a list (one parent beat and two child beats) put 24 rows on each link against 528 children,
so no dealing rule could give more than 22.0 indices a cycle (240 parents: 30.0). With rows on demand such a chunk
needs 12 rows a link (240 parents: 16).

Strict rotation adds a loss at window counts that are a multiple of four, since one lane always gets the chunk's short
last window (29.3 indices a cycle at 176 parents and 30.0 at 240). A rule that deals each window to the lane of least
cost was written and reviewed first (Design review, D1 to D4). Built as a trial, it dealt about 23% of the windows to
the lane of the window before, where the distributor waits for that lane's window link, and it gave 28.6 indices a
cycle at 240 parents against rotation's 29.4. Rules that keep rotation and pass over a lane that is ahead were then
written, reviewed (Design review, D5 to D11) and built as trials, and the design keeps rotation. The distributor takes
one beat a cycle and each window link one window in five cycles, and any rule that moves windows off rotation can put
two windows on one lane within four deals. Where the beat rate is nearly the limit, that costs more than the balance
gains: a chunk of 176 parents is 16 beats for 528 children, so 32 indices a cycle would need a beat in 97% of cycles.
The figures are in the record of the throughput runs (Throughput: fixed chunk lengths and idle slots).

Throughput measurement and three windows a beat
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The target of 32 indices a cycle is a sustained rate, and the bench measures it over the cycles in which every lane is
busy, without the pipeline fill before each lane's first slot and without the drain, from the cycle in which the first
lane to finish takes the final beat of its last window (Testbench, Figures). That beat ends the lane's work, so its
empty slots say nothing of the rate. With the drain in the span, the workload's lane 3 ended the span with a beat of
7 children, so the figure could not pass 31,999 there.

Measured so, release 1.5's design gives 31,996 on the workload. All 14 idle slots of the span come from beats that
close two windows (Interface specification, Output streams): five beats in lanes 0 and 2, and in each the next
window's record was already at the expansion's input and held more children than the beat had slots left. By that
count a third window a beat would fill all 14 slots and none would need a fourth. This is a count of one run, not a
measurement of the change, which would move the beats after it. The fixed chunk lengths lose no slot this way; their
losses are those of the dealing above. The figures are in the record of the throughput runs (Throughput: fixed chunk lengths and
idle slots, The drain in the span).

Release 2.0 lets a lane's beat hold up to three windows: the end of the active window, the waiting window when it
closes in the beat, and then the window reader's held record, whole or started. The held record is the only third
window, so no second waiting register is needed. Its counts are registered from the record's total, which the reader
writes with the header row at least one edge before the record is complete. For each room of 1 to 7 slots they hold
the record's eighths (less one on a borrow), the low bits of what remains after the room, and whether it fits. The
allocation loop selects them one-hot on the room that the waiting window leaves, so no adder on the record's total is
added in series in the loop, and the compare stage takes the third window's side from the sign and low bits of the
waiting window's sum alone. A record completed in the cycle that the active window closes joins that beat only as
its second window.

Each slot carries the number of empty windows ahead of it in its beat (0 to 2), and the intersect takes its child bit
that many places earlier in the stream. A beat can finish three windows, so the intersect counts 0 to 3 finishes a
cycle into the progress tracker and ``LANE_WINDOWS``. While a complete record waits, the window reader takes the next
window's header row into a register of its own, so the next record's first row of ends follows in the cycle that the
record is taken. Without it the expansion ran dry for a cycle after a beat that closed two windows in all eight slots,
and the latency run's check of beats after two window ends failed (Design review, W5). A beat that ends three windows
uses up the held record, so the lane's next beat can follow up to four cycles later (Interface specification, Beats
after two window ends).

Floorplan
---------

The die is a rectangle of 321.408 by 238.986 um (1.34 to 1), long east-west. The lanes sit at the corners:
``u_lane0`` north-west in R0, ``u_lane1`` north-east in MY, ``u_lane2`` south-west in MX and ``u_lane3`` south-east in
R180, each mirrored so that its pin edge faces the spine. The spine, 64.800 um wide, runs the full height. The
horizontal arm of the cross is a plain channel of 9.99 um between the north and south lanes. It holds the H-tree bar and
its buffers and no logic.

The east-west buses cross the spine in a band of about 150 um around the channel: the west lanes' outputs (2 x 282
wires), the east lanes' distribution, progress and error links (2 x 263) and the input bus on its way to the east half.
The register files and the descriptor table stand in two rows at the spine's ends, out of that band, so the band keeps
its M2, M4 and M6 tracks for those wires and the staging FIFO's buses run north and south to the files. The south row
holds five register files and the north row three with the descriptor table, near the ring and scan pins. Files stand
back to back in pairs, and each pin edge faces an escape channel of at least 4 um, which no supply stack enters. Each
row stands 2.5 um clear of the lanes' edges, where the lanes' reset, ring and scan pins sit. The south row needs
2 x 2.5 um of clearance, five files of 8.36 um and three channels, 59.184 um once rounded up to the 0.432 um step of
the cell sites and the M5 pitch. The top's cells need more since validity rows on demand and the window link change
(Throughput), so the spine's width was set by them (Outline at RTL freeze) and the rows stand centred
in it. Since the release with spare cells the spine (64.800 um) and the lane outline (128.304 x 114.480 um) are fixed
figures of the floorplan scripts, because one more 0.432 um step of either would take the die over its ceiling. Error collection and the ring node sit at the north end. The input register and the
west lanes' distribution registers sit in the spine's west half, and the east lanes' in its east half, each beside its
lane's pins.

Inside a lane, the four SRAMs stand in three columns at the outer edge (two 256x128 and the two 256x64 stacked), about
8 um apart, all with pins facing the logic, and with about 15 um free above and below for the pin escape and the hold
buffers at their inputs. The logic lies between the SRAMs and the spine edge. Every lane signal pin is on the spine edge
on M4. The output, distribution, progress and error pins (546) take the 70 um nearest the channel, which every
orientation maps into the band, one every 0.128 um, with the outputs spread evenly among the others. The reset, ring and
scan pins (44) take the last 20 um at the far end. The lane's ``clk`` pin sits at the middle of its channel edge.

The input pins spread along the whole west edge on M6, and the output pins along the whole east edge on M6, each on a
track that the supply stacks leave free. The west lanes' outputs cross the spine, and every lane's outputs then run
east over the east lanes on M6. Lanes route M1 to M5 and the top M1 to M7. M8 and M9 carry power.

Routing budget of the band
~~~~~~~~~~~~~~~~~~~~~~~~~~

The band between the two rows of memories is 163.2 um tall (33.6 to 196.8 um). The table counts its horizontal tracks
and the nets that cross the spine's centre line inside it on each layer in the routed top (top route 13).

.. list-table::
   :header-rows: 1

   * - Layer
     - Pitch
     - Tracks in the band
     - Taken by supply stacks
     - Nets across the centre line
   * - M2
     - 0.036 um
     - 4,533
     - 0
     - 678
   * - M4
     - 0.048 um
     - 3,400
     - 0
     - 1,405
   * - M6
     - 0.064 um
     - 2,550
     - 352 under the stacks' 0.544 um landing pieces (14%, top route 14); about 540 before
     - 846

Sizes
~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Value
   * - Lane SRAM area
     - 2 x 16.72 x 84 + 2 x 16.72 x 42 um2
     - 4,213 um2
   * - Lane cell area
     - about 21,000 cells, from the first synthesis
     - about 3,000 um2
   * - Lane core
     - (cells, taps and SRAMs) / 0.52
     - 128.304 x 114.480 um (Outline at RTL freeze)
   * - Lane SRAM block
     - three columns of 16.72 um with two gaps of 8 um, plus margins
     - about 70 of the lane's 128 um
   * - Lane pins
     - window link 131, validity link 68, progress 23, output 282, errors 44, ring 36, scan 5, clocks and resets 4
     - 546 on the 70 um nearest the channel (one every 0.128 um) and 44 on the last 20 um, on M4
   * - Top west pins
     - 512 data, 8 user, valid, ready, last
     - 523 on 239 um of M6
   * - Top east pins
     - 4 x (256 + 8 + 8 + 8 + 2)
     - 1,128 on 239 um of M6
   * - Die
     - two lanes and the spine across, two lanes and the channel down
     - 321.408 x 238.986 um

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen with the outlines below, which the layouts of both levels use. The lane's core holds its final
layout's cells, taps and SRAMs at 52%: the synthesized cell area with scan (3,008.9 um2 since the expansion changes of
Throughput) is grown by the ratio that lane run 5 showed between its final and its synthesized cells (1.116), and the
lane is about 1.11 times as wide as it is tall, which keeps the die near 1.3 to 1. Its height is a multiple of eight
rows, which is also a multiple of the M4 pitch, so that the mirrored lanes' pins stay on the top's tracks. The spine's
width is set by its south row of memories unless the top's cells need more: the synthesized cells with scan, grown by
the ratio of top route 14 (1.124), the port buffers and the SRAMs at 60%. The die grows 36 nm north so that the last M4
and M6 tracks stand at least 30 nm under the north edge for the ring and scan pins.

The utilization applies at two stages. Up to release 1.5 the floorplan check held the placed lane to 50.6% +/- 0.6
(lane run 6: 50.5%), the figure that leads to 52% once the clock tree, repair and hold buffers are in, and the final
layouts of lane runs 6, 7 and 9 were at 52.1%, 51.9% and 52.5%. Beats of three windows added 777 synthesized cells
and 191 registers on the same outline (Design review, W3). Lane run 11 placed at 51.93% and its final layout stands at
53.45%, 53.15% without the spare cells, inside the final check's 52% +/- 2 but 1.45 points over the plan's 52%. The
check now holds the placed lane to 51.9% +/- 0.6.

.. list-table::
   :header-rows: 1

   * - Item
     - Outline
     - Area
   * - Lane (``nlf_lane``)
     - 128.304 x 114.480 um (424 rows)
     - 14,688.2 um2, ceiling 15,000
   * - Spine
     - 64.800 um wide, full height
     -
   * - Channel
     - 9.99 um (37 rows) between the north and south lanes
     -
   * - Die (``nlf_top``)
     - 321.408 x 238.986 um
     - 76,812.0 um2, ceiling 77,000

A change to the RTL after the freeze needs a reason from a report, a review finding or a failing test, and is recorded
with it. Four changes for the idle slots of the workload and of the fixed chunk lengths have been made (Throughput:
fixed chunk lengths and idle slots): two in the expansion, which grew the lane by 0.432 um in width, validity rows on
demand, which added the lane input ``dist_vld_first`` and left the lane's outline as it was, and the window link
change in the top. The last two grew the top's synthesized cells from 4,747.5 to 5,481.9 um2 with scan, and the
spine from 59.184 to 64.800 um. The die then stands 188 um2 under its ceiling.

Power
-----

Lanes carry M1 and M2 rails and M5 straps, with their supply pins on M5. The top carries M1 and M2 rails and M5 straps in
the spine and channel (0.312 um wide, in pairs every 2.976 um), and an M8 and M9 mesh of 1.6 um straps in pairs every
16 um over the whole die. The rails join the M5 straps through stacks of two columns of cuts. Stacks across the whole
strap left M3 no track under the straps, and with the larger top the global router's last overflowing edges stood on
those columns. Each lane has M8 pairs of its own (0.96 um straps every 16 um), one of them across the middle
of its M5 supply pins. Via stacks join M5 to M8 with at most six rows of cuts, so that each stack's landing piece on M6
is 0.544 um tall, an odd multiple of 32 nm as the deck's M6 width rule wants, and every V7 cut has 11 nm of M7 beyond
its ends.

The static drop limit of 2.5% per rail is shared as 0.5% inside a lane and 2.0% in the top, since the drops of the two
levels add. The first split (1.5% and 1.0%) gave the lane room that it never used: a lane drops 0.30% from ideal M5
pins. The top's analysis loads each lane's supply pins with the lane's own power, cells and 10 mW of SRAMs. On the
first grid, whose stacks took the full width of the M8 straps and reached each lane only where the die's pattern crossed
its pins, the top dropped 1.80%, worst at the east lanes' pins. On the grid above it drops 1.45% on the worst rail (top
sign-off 6, on top route 15), worst at the register files. SRAM power for the drop analysis is 3 mW per 256x128, 2 mW per 256x64 and 1 mW per
128x64, estimates since the SRAM models carry none.

Spare cells and decaps
----------------------

Both levels carry spare cells for a later metal-only change, in clusters that a flow stage adds after global
placement (``flow/spare_cells.tcl``). A cluster holds two each of INVx1, BUFx2, NAND2x1, NOR2x1, AOI22x1 and OAI22x1,
one XOR2x1 and one XNOR2x1, two SDFHx1 scan flops and a TIEHIx1 and a TIELOx1 of its own, all RVT (18 cells, 2.33 um2).
It stands in four abutted rows, 2.322 by 1.080 um, so that it fits the 6.2 um escape channels beside the top's register
files. A fix of up to about ten gates and two flops anywhere in the core clock's logic then finds the cells in the
nearest two clusters. The kit has no multiplexer cell, and a multiplexer is built from an AOI22 and an inverter.

The clusters stand on a grid, each point moved to the nearest room in four rows within 12 um, or left out where none
is. The promise is that every logic cell has a complete cluster within 20 um and two within 40 um, centre to centre.

.. list-table::
   :header-rows: 1

   * - Level
     - Grid
     - Clusters
     - Spare cells
     - Clearance from SRAMs and register files
   * - Lane
     - 5 x 5 over the outline, 25.661 x 22.896 um
     - 19 (6 points fall on the SRAM columns)
     - 342, 44.3 um2
     - 3 um
   * - Top
     - 3 x 9 over the spine, 21.600 x 27.165 um, from 4.5 um below the die
     - 22 (5 points fall on the end rows)
     - 396, 51.3 um2
     - 1 um

A square grid of pitch *p* leaves every point within *p*/sqrt(2) of a grid point, so the 25.7 x 22.9 um grid of the lane
keeps every cell within 17.2 um of one. The clusters that the SRAM columns push east stand beside the tile column's
pin edge and keep the cells there within reach. The top's grid starts below the die so that its lowest row falls among
the cells east of the south register files, and the row above it stays within 40 um of them.

Every spare is named ``spare_<cluster>_<kind>_<index>``, so ``spare_*`` catches them all. The gates' inputs are tied
to their cluster's own tie cells, the NAND2, AOI22 and XNOR2 inputs high and the others low, and their outputs are
open. The gates, ties and tie nets are ``dont_touch``. The flops are not, because a ``dont_touch`` flop stops the clock
tree builder. Each spare flop has its D on the low tie, its clock on the core clock, where the tree builder gives it a
leaf, and its scan enable on ``scan_en``, and it is stitched into the core clock's chain by location like every other
flop. A spare flop used later therefore stays on its chain, and the scan checks need no exception. From the first core
clock edge a spare flop holds 0 (QN 1), and before it, an unknown value that reaches only the next flop's scan input.
The spare flops serve the core clock alone, so the ring clock's logic is outside the promise. The spares raise the
lane's final utilization by their share (0.3 points), while the outline stays fixed.

Decaps go where the current is drawn, and only into row space that fill would take, after global routing and before
detailed routing (``flow/decaps.tcl``). They fill the gaps in the row of each clock buffer, clock gate and H-tree tap,
and in the rows above and below it, within 5 um of the cell, and the gaps within 10 um of each SRAM and register file,
whose supply pins run over the whole outline. No cell moves for them, so the placement density and the global routes
are those of the layout without decaps. The largest cell that fits goes first (DECAPx10 down to DECAPx1), in the
threshold of the cell to its left.

Their capacitance comes from a circuit simulation of the kit's extracted cell netlists with its TT models at 0.7 V and
25 C (``scripts/decap_cap.py``): a DECAPx10 holds 5.36 fF (RVT) and 5.42 fF (LVT), about 16.8 fF/um2, and a DECAPx1
0.56 fF. The budget is a first-cycle droop of at most 10% of VDD (70 mV) for the charge that a level's own logic
switches in one cycle, taken from the decaps alone. The slow corner's libraries are characterized at 0.63 V, 10% below
nominal, so a droop within the budget stays inside the voltage at which timing is signed off. The SRAMs are left out,
since their power comes from typical-only views and their supply pins have decaps of their own. The estimate
(``scripts/droop.py``) leaves out the cells' own capacitance and the grid's and package's response within the cycle,
which make it pessimistic, and takes the workload's average power instead of its busiest cycle. It is an estimate and
not a sign-off figure, and the sign-off's IR check stays static. The figures of the layouts are in the record of lane
run 9 and top route 18.

ECO 2 in metal only (release 2.1)
---------------------------------

Release 2.1 lets firmware clear a lane's error count with a write to ``LANE_ERRORS`` and gives the lane's metal
revision in ``LANE_ID``, made on release 2.0's routed lane with its spare gates alone, as a change after tape-out would
be. The change's RTL, bench, case files and model were patches in ``eco/`` applied to a copy, so release 2.0 still
built from the same files, and from release 2.2 they are part of the RTL, the model and the cases. No cell is added, removed, moved or resized, dont_touch is lifted on the used spares and
their tie nets alone, and no spare flop is needed, so the clock tree and the scan chains stay as they are.

The gate-level patch is written by hand on the release netlist before any routing, since the patched synthesis
arranges the changed cones anew (187 gates). It reuses the count's reset inputs, its bit 0 and bit 1 count inputs,
one input of the ring node's error term and one input of each changed response bit, so it takes 13 gates of the two
clusters next to the register block. The new masks are V1, V2, M2 and M3 alone. A net that gains a pin keeps its
wiring and gets a branch on M2 and M3, which meets the net at a window of one of its own M2 or M3 wires, and wiring
cut from a moved pin stops short of the first V3. The new connections are routed in a scratch session in which every
other wire is a fixed special wire, and are spliced into the released wiring. The spare cells' promise of 20 and 40 um
is the base release's, and after the change its figures are reported. The figures are in the change's record (ECO 2
in metal only), and the review in Design review, E3 to E9.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - West input
     - 400 ps outside, so at most 450 ps from the pin to the input register
   * - East output
     - 450 ps outside, so at most 400 ps from the lane output register to the pin
   * - Handshakes
     - ``s_axis_tready`` 450 ps out, ``outN_ready`` 400 ps in
   * - Ring ports
     - 4 ns
   * - Top to lane
     - distribution register to lane input register in one cycle, under 40 um
   * - Hold
     - FF corner with 8 ps uncertainty and 5% OCV on every top-to-lane bus and ring hop
   * - Hold buffers
     - under 10% of cell area
   * - SLVT
     - at most 32% of cells
   * - IR drop
     - lane 0.5%, top 2.0%
   * - Spare cells
     - a complete cluster within 20 um and two within 40 um of every logic cell
   * - First-cycle droop
     - 10% of VDD for the logic's charge of one cycle, from the decaps alone (an estimate)

The SRAM Liberty views are typical only, so SRAM timing carries a 10% derate, and every figure that rests on them is
an estimate.
