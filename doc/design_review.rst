Design review
=============

The plan was reviewed before design work by reviewers who were given only the requirements and the plan, each hunting
one kind of fault (ordinary operation, limits and errors, budgets). A second reading of the plan added cases S1 to S4, and a reading of functional ECO 1 (release 1.4) added E1 and E2.
Each row gives the failing case, its severity, the fix that the design took, and the test or run that covers it. The
bench runs are those of the top-level testbench (Testbench, runs), named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - 600 lists of 40 children with parent validity sent after the offsets: the 32-slot child tile fills with beats
       that window 0 cannot release before its parent beat arrives, and the stream stops. One list of 100,000 children
       stops the same way.
     - Serious
     - Parent beat ``q`` comes right before offset beat ``32q`` and child beat ``m`` right after the offset beat that
       first takes the carry above ``F+512m`` (Interface specification, Stream order). A lane with no window on a beat
       counts as finished with it.
     - ``+test=long`` (lists of 40, 128 and one of 100,000)
   * - R2
     - 12,000 parents, the first with 10 children and the rest empty: the window queues fill long before the child beat
       that window 0 needs.
     - Serious
     - The stream order of R1.
     - ``+test=empty`` (runs of empty lists, a chunk of empty lists only)
   * - R3
     - The latency target had been counted from the last beat that a window needs, which for 600 lists of 3 gave about
       49 cycles.
     - Serious
     - Latency counts from the acceptance of the offset beat, with the stream order of R1.
     - ``+test=workload`` prints ``first_index_latency``; ``+test=latency`` checks every window start from idle
   * - R4
     - Lists of 3, 3 and 4 repeating: expanding each window alone lost the slots after each window end, 30.5 indices a
       cycle for the block.
     - Serious
     - The expansion runs from one window into the next in the same beat, with up to two window ends a beat.
     - ``+test=workload`` prints ``indices_per_kcycle`` (goal at least 32,000)
   * - R5
     - A sliced chunk with ``off[0]`` of 1,000: a lane that saw only the carry addressed a child beat that the chunk
       never sends.
     - Serious
     - The window header carries the validity beat numbers and bit positions of its first parent and its first child,
       computed in the distributor from the chunk's first offset.
     - ``+test=sliced`` (non-zero first offset and base index, starting at every lane)
   * - R6
     - The consumer drops ready for one cycle. With ready sampled a cycle late, a beat is lost or repeated.
     - Serious
     - A skid buffer at each lane output, with ``out_ready`` going only to the output register's clock gate.
     - ``+test=backpressure``; the ``outN_ready`` paths in the timing reports
   * - R7
     - Window 6 holds offsets 1,000 to 1,500 after window 5 ended at 2,000: the lane computed a count of -500, or sent
       children 2,000 to 4,999 twice.
     - Serious
     - The carry is the chunk's running maximum capped at the child length, and the lane clamps every offset into the
       window's range. A bad parent gets no children, the window keeps its end, and the error is recorded.
     - ``+test=errors`` (negative first offset, decrease, last offset beyond the child length)
   * - R8
     - A ring write is acknowledged, a five-cycle core reset clears the acknowledgement, and the ring side, still
       requesting, has the write done twice.
     - Serious
     - Each ring node sees the core reset through a synchronizer and answers with an error response. The core side acts
       on a request only after seeing it low. The core reset lasts at least 40 cycles.
     - ``+test=resets`` (each reset alone mid-traffic and mid-access at its minimum length, both from a random start)
   * - R9
     - 128 queued windows of 80 to 104 bits in flops came to over 10,000 flops a lane.
     - Serious
     - The window queue lives in the two 256x128 SRAMs of each lane.
     - Lane cell count of the first synthesis (Runs)
   * - R10
     - With all SRAM pins on one side and M1 to M4 blocked over the macros, three abutted columns buried the outer
       columns' pins.
     - Serious
     - Three columns 8 um apart with pins facing the logic and 12 um free above and below.
     - Lane global route overflow; the floorplan check of macro orientation
   * - R11
     - One lane input register with a four-cycle write and three-cycle credit return gave 67% of the throughput target.
     - Serious
     - Four entries at the lane end of the window link, and eight for each kind of row on the validity link, so a
       parent row never waits behind a child row.
     - ``+test=workload`` throughput figure
   * - R12
     - The register files at mid-height covered the die centre where the clock trunk splits.
     - Minor
     - Two groups of four register files, north and south of the channel row.
     - The H-tree tap report
   * - R13
     - The latency table left out single-port write times of the window rows and tiles.
     - Minor
     - Rows alternate between the two window SRAMs, tile reads win over writes, and an empty window queue is bypassed.
     - ``+test=latency``
   * - R14
     - The first ring access after a reset could be lost, since the ring has no ready and the nodes leave reset two to
       four ring cycles after the pin.
     - Minor
     - The specification states the first ring edge at which a request may start (edge 5).
     - ``+test=resets`` with an access at that edge
   * - S1
     - Carry 0, child length 30,000, end offsets 20,000, 100, 20,100, then 20,100. Clamping to the window range alone
       changes none of them, so parent 2 repeats children 100 to 20,099.
     - Serious
     - Each parent's end is the running maximum of the offsets before it, clamped to the window range (Interface
       specification, Offsets, clamping and checks).
     - ``+test=errors``, the decrease inside a window
   * - S2
     - Lists of 10,000 children: a window holds 160,000 children, so the 32-beat tiles let about one lane work at a
       time, about 9 indices a cycle.
     - Serious
     - A window of more than 2,048 children is dealt as several windows of 2,048 (Splitting).
     - ``+test=long`` prints ``long_indices_per_kcycle``
   * - S3
     - The top's IR-drop analysis had no power figure for the four lanes that its mesh feeds, so four fifths of the SRAM
       load was missing.
     - Serious
     - The top's drop analysis loads each lane's supply pins with that lane's own power (cells and 10 mW of SRAMs).
     - The top's sign-off run (ir), which counts each lane with the 26.2 mW of its own run: 1.80% on VDD in
       top sign-off 2, over the top's 1.0% share and listed as a miss
   * - S4
     - A short window in lane 0 and a list of 20,000 children in lane 1: a packer that waits to fill its beat holds
       window 0's end, the in-order consumer stalls lane 1, and the tiles fill.
     - Serious
     - A partly filled beat leaves as soon as the lane has no further slot ready (Output streams).
     - ``+test=empty`` with a short window followed by a list above 16,384 children and an in-order consumer

Review of the revised plan
--------------------------

The plan as revised after the first full layout of both levels was reviewed in the same way: one pass worked cases
through the changed parts and recomputed their budgets (P1 to P5), and the dealing rule that P4 asked for was then
given to a reviewer with no part in it before it was built (D1 to D4). The rule's trial is described in the Design
plan (Throughput). Two later rules that keep rotation and pass over a lane that is ahead were reviewed in the same
way before their layout: a first form that compared each lane only with the one after it (D5 to D7), and a second
that measured each lane against the least loaded one and fell back to the next lane (D8 to D11). Both were built as
trials, and the design keeps rotation.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A 1.6 um M8 strap lands a 1.6 um piece on M6, over the deck's widest M6 shape, and takes about 28 M6 tracks.
       Narrower straps alone free no tracks, since the same cuts then need more straps.
     - Serious
     - Strap width from the deck (M6 landing pieces an odd multiple of 32 nm, at most 544 nm), strap count from the
       top's drop analysis with the lanes loaded, and the band's room from the memories leaving it.
     - The top's sign-off (drc, ir) and the global route's overflow
   * - P2
     - With the memories at the spine's ends, 30% to 37% of each lane bus started beside them, and the east lanes'
       far distribution pins stood 43.5 um from the nearest row.
     - Serious
     - The output, distribution, progress and error pins take the 70 um of the lane edge nearest the channel.
     - The floorplan check (near_pins, far_pins); the top's global route at zero overflow
   * - P3
     - A beat with three window ends of one lane is rare on the workload and accounts for at most 0.05 of the 51
       missing indices per 1,000 cycles.
     - Serious
     - The bench counts each lane's idle slots by cause over the cycles that the figure covers. The expansion copies a
       record held back by a two-end beat and takes a record completed in the closing cycle as the beat's second
       window (31,967). Sending only the validity rows that dealt windows reach was tried and is not in the design.
     - ``+test=workload`` with its idle-slot counts (Testbench); the latency run's beats after two window ends
   * - P4
     - Chunks of 176 parents at three children a list have 12 windows, lane 3 always gets the one-parent window, and
       the block gives 29.3 indices a cycle (240 parents: 30.0).
     - Serious
     - Partly. Validity rows are sent on demand (D3) and the window link takes the next window during the last row
       of the one before, so 176 parents give 29,446 and 240 give 30,115 indices per 1,000 cycles, at the rotation
       limit. Three dealing rules were built as trials (D1 to D11) and none is in the design: each moves windows off
       rotation, which costs window-link waits where the distributor's beat rate is nearly the limit. Listed as
       open.
     - The throughput runs at fixed chunk lengths and patterns (Testbench), judged by ``make throughput-fixed``
   * - P5
     - A lane at a 15,200 um2 ceiling gave a die over a 76,000 um2 ceiling, and one spine end must hold five memories
       abreast with escape channels.
     - Minor
     - Ceilings of 15,000 and 77,000 um2; the spine's width set by its end rows; the lane outline from the last final
       layout; 52% applies to the final layout.
     - Sign-off goals on ``die_area_um2``; the floorplan check (placed_utilization)
   * - D1
     - Weighting a window by its slots alone: a 6,144-child list split over lanes 0 to 2 sends the next 257 empty
       windows to lane 3, whose five-cycle window writes then pace the block (1,393 cycles against 433 in rotation).
     - Serious
     - Each window costs at least 40 slots, and a lead ``D`` keeps the window writes and the slots in view.
     - The trial's own bench (not in the project)
   * - D2
     - The rule can deal two windows in a row to one lane, and the in-order distributor then waits up to four cycles
       for that lane's window link (176 parents: 34 of 40 chunks under slot weights).
     - Serious
     - None. In the trial build about 23% of the deals went to the lane of the window before, and at 240 parents the
       rule gave 28.6 indices a cycle against 29.4 in rotation (176: 21.7 for both; 304: 30.2 against 29.9), on a
       bench of the top that follows the rule. This and D3 kept the rule out of the release.
     - The trial's own bench (not in the project)
   * - D3
     - Every lane takes every validity beat as eight rows of a 64-bit link, so chunks of 176 parents need 24 rows a
       chunk per lane against 16.5 cycles of slots: at most 22 indices a cycle under any dealing rule (240 parents: 30).
     - Serious
     - The top sends only the rows that the dealt windows reach (12 rows a lane at 176 parents). Its larger top
       reaches zero overflow at global route with a placement density of 0.55.
     - The throughput runs at fixed chunk lengths
   * - D4
     - The rule did not say when the consumer clears its loads, and the outputs cannot show a core reset.
     - Minor
     - The consumer clears its state and drops any partly read window at the end of a core reset.
     - The trial's own bench (not in the project)
   * - D5
     - Comparing each lane only with the one after it locks: with chunks of 47 parents (windows of 45, 48 and 144
       children) every 144-child window goes to lanes 0 and 1, 26.3 indices a cycle against 31.9 in rotation.
     - Serious
     - In the second form a lane is ahead when it exceeds any other lane by more than 64 (31,983 on the pattern).
     - The trial's ``pattern47`` run and model test (``runs/trials/dealing_rule.patch``)
   * - D6
     - In the same pattern one lane's lead grows without bound and passes the 16-bit compare after 3,638 windows.
     - Minor
     - In the second form each pair's difference is kept within 511 either way. Once one is held at its limit the six
       can stay apart for good, so equal windows then leave plain rotation.
     - The trial's model test of the limit
   * - D7
     - Each pass brings the other lanes round after three deals, and the distributor then waits for their window
       links: worse than rotation at 78 of 1,200 chunk lengths, 27.75 against 28.75 at 115 parents (the reviewer's
       model, with a lane taking a window five cycles after its last).
     - Serious
     - The window link takes the next window during the last row of the one before. A full window entry for each
       lane (640 flops) was suggested and does not fit under the die's ceiling.
     - The fixed-length runs of the trial
   * - D8
     - At 176 parents five back-to-back windows put two on one lane, so the window links bound the block at 29.3
       under any rule, and the rule gave 28.0 (the reviewer's model).
     - Serious
     - The design keeps rotation with the window link change (29,446 at 176 parents).
     - ``+test=fixed176``
   * - D9
     - Falling back to lane ``L+1`` when all three are ahead locks the 100-child windows of 40-parent chunks (100, 32
       and 16 children) onto one lane: 12.4 indices a cycle against 24.6 in rotation.
     - Serious
     - In the trial's last RTL the fallback is the least loaded of the three lanes (24,570 on the pattern).
     - The trial's ``pattern40`` run and model test
   * - D10
     - Two windows to one lane within four deals cost more than the balance gains where the beat rate is nearly the
       limit: 48 to 63, 80 to 95, 112 to 127, 144 to 157 and 176 to 191 parents, by up to 9.6% (the reviewer's model).
     - Serious
     - None that fits the die: a full window entry for each lane's link was suggested. This finding kept the rules
       out of the design.
     - The reviewer's model only
   * - D11
     - The choice from leads over the least lane (add, least of four, subtract, limit, compare, pick) misses 1 GHz at
       SS, and the top's placement showed -123 ps on the distributor's lane register.
     - Minor
     - The trial's last RTL keeps the six pairwise differences, so one add and a compare come before the choice, and
       the same sums are the update (setup +56 ps at SS on its routed top).
     - The trial's layout
   * - E1
     - Release 1.4's child count: a ring reset during a LANE_CHILDREN_LO read drops its response, and the core may or
       may not have loaded the hold register, so a LANE_CHILDREN_HI read after it can pair with an older low half.
     - Minor
     - The Interface specification (Where requests meet) states both outcomes and has firmware read LO again before HI.
     - ``+test=ring_children``, which saw both outcomes (lanes 2 and 0)
   * - E2
     - Release 1.4's child count: a hold register loaded a cycle late or early tears by one carry when the count passes
       a multiple of 65,536 in the LO read's own cycle.
     - Minor
     - The LO read loads bits 31:16 of the count as it stands in the cycle whose low half it returns.
     - ``+test=ring_children``, which steps a lane's count across 65,536 in the load cycle and in the cycle before

Review of the spare cells and decaps
------------------------------------

The plan for the base release after ECO 1, which folds the change into the RTL and adds spare cells and decaps to both
levels, was read for faults before its layout (S1 to S5), and the layouts of lane run 9 and top route 18 were then read
for the cases below it (S6 to S11).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - An outline derived from the netlist grows with it: the folded change adds 16 flops and 53 gates a lane, one
       more 0.432 um step of lane width, and the die grows by 2 x 0.432 x 238.986 = 206.5 um2 against 188 um2 of room.
     - Serious
     - The lane outline (128.304 x 114.480 um) and the spine (64.800 um) are fixed figures of the floorplan scripts.
       The spares raise the lane's final utilization by their share, which is given with and without them.
     - Sign-off goals on ``die_area_um2``; the utilization line of the cell shares check
   * - S2
     - With one gate of each kind a cluster, a fix midway between two clusters that needs three NAND2 finds two, and
       beside an SRAM column one. The kit has no multiplexer cell, so a promise that names one can never be met.
     - Serious
     - Two of each gate kind, one XOR2 and one XNOR2, two scan flops and own ties a cluster; every logic cell has a
       complete cluster within 20 um and two within 40 um.
     - ``make spares`` on both final layouts, with a cluster missing and a kind absent as its bad inputs
   * - S3
     - Spare flops exempted from the scan checks would let a spare used later as a register sit off every chain, a
       ``dont_touch`` flop stops the clock tree builder, and core-clocked spares cannot serve the ring clock.
     - Serious
     - The spare flops sit on core clock leaves without ``dont_touch`` and are stitched by location into the core
       clock's chains, with no exemption. The ring clock's logic is outside the promise.
     - Scan shift through every chain of both final layouts (4,909 flops on each lane's chain 0, 10,064 on chain 4);
       the sign-off's clocks check
   * - S4
     - Spares in the RTL would be kit cells that serve no function, and the merged RTL would hold registers that the
       released lane lacks.
     - Serious
     - A flow stage adds the spares after global placement, inputs tied.
     - The equivalence of the merged lane against release 1.4's ECO lane; the lane's equivalence at placement, which
       drops the spares as unread; the sign-off's equiv and rtl checks
   * - S5
     - No Liberty file of the kit models a decap cell, and the LEF gives only its geometry; decaps inside the register
       files, or added to a spine that overflowed at global route when 10% larger, have no room.
     - Serious
     - Capacitance from a circuit simulation of the kit's netlists at TT; decaps only in the row gaps that fill would
       take, beside the register files outside their outlines, after global routing, so the placement density and the
       global routes stay as they are.
     - Routing, DRC and LVS of both final layouts in their sign-off; the droop estimate in the record
   * - S6
     - A spare flop has no reset, so it powers up unknown, and its QN drives the next flop's scan input.
     - Minor
     - Its D is on the low tie, so it holds 0 from the first core clock edge, and functional mode never selects the scan
       input that it drives. The reset check reads the RTL, which holds no spares.
     - The sign-off's gate-level runs of the final netlist from random and all-ones starts (gatesim); scan shift
   * - S7
     - A grid point on an SRAM column or at the spine's end rows has no room, and the cells beside the column or east
       of the register files are then far from a cluster.
     - Serious
     - Each grid point moves to the nearest room within 12 um, 3 um clear of the lane's SRAMs and 1 um clear of the
       top's register files. The lane's clusters east of the SRAM columns stand beside the tile column's pin edge, and
       the top's grid starts 4.5 um below the die, so that a cluster stands east of the south register files.
     - ``make spares`` (worst cell 17.2 um from its nearest cluster in the lane, 17.1 um in the top); the routing check
   * - S8
     - Decaps in the congested spine could take M1 that the router needs for pin access.
     - Minor
     - The top's signal wires start at M2, decaps take only row gaps, and none is added where a cell stands.
     - The top's detailed route (0 markers) and its sign-off routing, DRC and LVS
   * - S9
     - A repair round after routing removes the fill, and with it the decaps, which are fill cells to the placer.
     - Minor
     - The repair rounds of both levels place the decaps again after their detailed placement.
     - The decap counts of the final layouts in the record, equal to those placed before detailed routing
   * - S10
     - The decaps' capacitance is small against the logic's charge of a cycle: with the decaps alone, a lane's logic
       would droop by 29.3% and the top's by 65.2% in the first cycle, against a budget of 10%.
     - Serious
     - None in this release. Decaps in every remaining gap would give 12.0% in a lane and 35.0% in the top, and the
       cells' own capacitance brings the estimate down by a fifth to a half. Listed as open; the figure is an estimate and not a
       sign-off figure.
     - The droop estimate of both levels in ``make signoff``
   * - S11
     - A metal-only change that uses a spare leaves it off its tie net, and the spare check then counts the cluster as
       incomplete.
     - Minor
     - None in this release; the check must learn the used spares before the first such change.
     - Listed among the known weaknesses (README)

Review of the throughput measurement
------------------------------------

A reading of the throughput figure's definition (Testbench, Figures) against the workload's case file, before the plan
for three windows a beat, found T1; the idle counts of the fixed-length runs under the changed bench found T2. A
reading of the changed bench and idle monitor (commit ceec27a), with probe cases of its own, found T3 to T6.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The span ended with the cycle in which the first lane to finish took the final beat of its last window. On the
       workload that lane is lane 3, whose 29,863 children in the span are 8 x 3,733 - 1, so its final beat holds 7.
       For any RTL that takes lane 3's first beat whole before the span and ends the span with lane 3, one slot of
       the span is idle, and the figure could not pass 31,999 on a span of 3,733 cycles (checked on the case file and
       on a run of the earlier bench, runs/throughput.rst).
     - Serious
     - The span now ends before that cycle, as it starts after the fill, and nothing else in the count changed.
       Release 1.5's design files give 31,996 (14 idle slots, all ``two_ends``), release 1.0's RTL 31,950 (185 idle
       slots), so the rule still fails a design that loses slots.
     - The bench's workload, long and fixed-length runs, and ``make idle-counts`` and ``make idle-release10``
       (commit 30f55ad's bench and monitor); ``make idle-bad``, whose measurement that ends early must fail
   * - T2
     - ``fixed160`` and ``fixed192`` still lose 40 and 8 slots to an empty expansion cycle after a beat that closed
       two windows in all eight slots while the next record waited, which the reload copy was to remove.
     - Minor
     - None in release 1.5. The cause was found and removed in release 2.0 (W5). The losses at these lengths are
       mostly the dealing's.
     - ``make idle-counts`` (``two_ends_reload`` in the span's counts)
   * - T3
     - A core reset between ``M 1`` and ``M 0`` clears the bench's window counts, so the windows that it drops count
       as finished, the rule finds a drain and the bench prints a figure.
     - Serious
     - The bench fails a measurement that holds a core reset.
     - ``tests/cases/checks/measure_reset.txt`` in ``make idle-bad``
   * - T4
     - With no window waiting in the expansion, the record at its input is the two-end beat's own second window, and
       the monitor listed it as the next window's record, ready.
     - Minor
     - The next record counts as ready only while a window waits behind the active one. The workload's five beats all
       had one.
     - ``make idle-counts`` on the runs of ``design.json``; no bad input of its own
   * - T5
     - A measurement that ends in the same step as the next begins is never reported, and the monitor stops the run
       on the count that the new measurement reset.
     - Minor
     - The bench counts the measurements that ended, with each one's totals, and the monitor reports each.
     - ``tests/cases/checks/measure_twice.txt`` in ``make idle-counts``, on which the monitor of commit ceec27a
       stops
   * - T6
     - Nothing but the bench itself decides where the span ends, so a bench that ends it at the last lane to finish,
       or after the drain's cycle, gives the earlier figures and passes.
     - Serious
     - The monitor finds the first lane's final beat from the lanes' taken beats and stops a run whose span does not
       end with the covered edge before it.
     - ``tests/cases/idle/span_last_lane.patch`` in ``make idle-bad``

Review of three windows a beat
------------------------------

The plan for beats of up to three windows was read before the change, and W1 to W4 are its findings. One reading of the
changed RTL before layout, with probe cases of its own and a synthesis of both forms, found W5 to W11. The layout
figures come from lane runs 10 to 12 and top routes 19 to 22 (record of three windows a beat).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - The latency run's two-end pairs deal windows of 49, 0 and 71 children to one lane. With three windows a beat
       its seventh beat holds child 49, the empty window's slot and children 1 to 6 of the next window, and an
       intersect that shifts the child bits only behind an empty first window gives slot 2 the wrong child bit.
     - Serious
     - Each slot carries the count of empty windows ahead of it in its beat (0 to 2), and the intersect takes its
       child bit that many places earlier.
     - The twelve runs of ``design.json``; ``+test=beats_start_empty`` (one and two empty windows ahead of kept
       slots, make beat-shapes). An intersect that counts two empty windows as one passed the twelve runs and failed
       beats_start_empty.
   * - W2
     - The active window has 3 slots left, the waiting one 2 children and the held record 60. In one cycle the loop
       must close the waiting window and continue the record with 57 left at slot 5, which would put a second adder
       on the record's total in series in the allocation loop.
     - Serious
     - The third window is only the held record. Its counts per room of 1 to 7 slots are registered from the
       record's total, and the loop selects them one-hot on the room. A record completed in the closing cycle joins
       only as the second window.
     - ``make lane-loop-paths`` on the placed lane at SS: worst loop path 49.3 ps of slack (from the reader's total,
       through the record's own slots, as before the change), worst from the loop's own registers 84.2 ps. The lane's
       sign-off timing.
   * - W3
     - A second waiting window and the third window's fields through the compare and encode stages come to 1,300 to
       1,700 cells and a final utilization of about 54%, at the edge of the floorplan check (52 +/- 2), with the die
       188 um2 under its ceiling.
     - Serious
     - No second waiting register. Trial synthesis before layout: 18,479 cells and 5,169 registers in the first form,
       18,161 cells and 5,131 registers after W7 (release 1.5: 17,354 and 4,940). The outline stays as released.
     - The floorplan check and the cell shares on the final lane: 53.45% on lane run 12, 53.15% without the spare
       cells, inside 52 +/- 2 (first form 53.99%); the placed lane at 51.93% against the check's 51.9% +/- 0.6
   * - W4
     - With the outputs held, the compare and encode stages each hold a beat of three ends. On release the intersect
       takes both in two cycles, the due count reaches 5 and a two-bit backlog keeps 0 instead of 4, so windows stay
       tracked, the lane reads busy and ``LANE_WINDOWS`` reads low.
     - Serious
     - The intersect counts 0 to 3 finished windows a cycle, and the progress tracker and ``LANE_WINDOWS`` take the
       count, so no backlog is needed.
     - ``+test=beats_held`` (three-end beats held at the outputs, ``LANE_WINDOWS`` and ``LANE_STATUS`` read during
       the hold and after it, the bench's idle check at the end); the idle monitor's finish check and its planted
       faults ``finish_one_a_beat``, ``waiting_low_bit`` and ``windows_low_bit`` in make idle-bad.
   * - W5
     - With the record taken a cycle after the beat that copies it, the reader took the next header a cycle late.
       In the latency run a beat closed a window of 57 children and a one-slot window in all eight slots, the next
       record came a cycle later, and the bench's check of beats after two window ends failed (out0, cycle 3,375).
       The same cycle was the cause of Design review T2: ``fixed160`` lost 40 slots to ``two_ends_reload``.
     - Serious
     - While a complete record waits, the window reader takes the next header row into a header register of its
       own (45 flops), so the next record's first row of ends follows in the cycle the record is taken.
     - The latency run. ``fixed160`` now loses 8 slots and ``fixed192`` 8 to ``two_ends_reload``, one cycle of lane 3
       each, at start-up, where the window was dealt exactly one front-end latency before the expansion needed it.
   * - W6
     - A beat that ends three windows uses up the held record, so the lane's next beat can come four cycles later
       with the next window dealt long before. The Interface specification's rule for beats after two window ends
       did not say what holds after three.
     - Serious
     - The Interface specification (Beats after two window ends) bounds the next beat after three window ends to
       four cycles, while the output was ready in the 32 cycles before. Just after a longer hold the lane's window
       tracker can be full, and the first such beats of beats_held followed 6 cycles later.
     - make beat-shapes times every such beat (``+test=beats_follow``); make beat-follow-bad.
   * - W7
     - The compare stage selected the third window's ends with the exact slot masks, which put the whole allocation
       loop in front of the 120 ``ended`` selects. Synthesis with ideal clocks gave -29.5 ps on that path.
     - Serious
     - Unused slots are cleared by ``keep``, so the compare and the parent selects take the third window's side
       from the sign and low bits of the waiting window's sum alone.
     - The placed and routed lane's timing (``compare_ended`` 55.9 ps of slack at placement).
   * - W8
     - The held record's counts of the first form took 91 flops.
     - Minor
     - The counts hold the record's eighths, the eighths less one, and per room a borrow, the low bits of what
       remains and whether it fits (53 flops).
     - The idle monitor's check of the counts against the record's total, and its planted fault
       ``held_fits_strict`` in make idle-bad.
   * - W9
     - ``record_excess``, the record's own slots less 8, is still an adder on the reader's total in the loop
       whenever no window waits.
     - Minor
     - None. The path was met with 49.3 ps at placement and is the same as before the change.
     - ``make lane-loop-paths``
   * - W10
     - The held counts are right only because the reader writes the total at least one edge before the record is
       complete and keeps it until the record is taken. A later reader that completes a record in its header's
       cycle would leave them stale.
     - Minor
     - The idle monitor compares the counts with the record's total in every cycle in which the record is valid.
     - make idle-counts and idle-bad (``held_fits_strict``)
   * - W11
     - New lint warnings (a truncated constant, unused bits of the empty counts) and a comment that gave two cycles
       where the reader now gives one.
     - Minor
     - Fixed.
     - Lint of the lane with every warning on: only ``record_take``, read by the idle monitor, is unused.

Review of ECO 2 in metal only
-----------------------------

The plan for release 2.1, a change of the lane's function on release 2.0's routed lane with its spare gates alone, was
read before the change, and E3 to E5 are its serious findings. Its minor findings were folded into the plan (the top's
frozen start, a row for a ring reset during a clear, the patched bench at the top, dont_touch lifted on the used spares
and tie nets only, the bound on events lost between a read and its clear). E6 to E9 were found while the change was
made. The figures come from the change's record (ECO 2 in metal only), and the ``eco2-*`` targets named below run at
commit 7dd3515. From release 2.2 the change is part of the RTL, and its register runs are ``make lane-regs``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E3
     - The sign-off files each via under both of its metals, so a V3 via lost from a rerouted net, or a new V3 under
       kept M4 metal, fails the frozen M4 layer. Rerouting each net whose pins change loses such vias.
     - Serious
     - New masks V1, V2, M2 and M3 alone. A net that gains a pin keeps its wiring and gets a new M2 and M3 branch,
       which meets the net at a window of one of its own M2 or M3 wires. Wiring cut from a moved pin stops short of
       the first frozen via, and a removed via's metal stays where the kept wire needs it.
     - The lane configuration's frozen layers V3, M4, V4 and M5 (0 changes); make eco2-masks; the record's list of
       tapped nets with the layers of their release 2.0 wiring.
   * - E4
     - The change takes two clusters beside the register block, so a logic cell there is over 20 um from the next
       complete cluster, and the spare check would fail or quietly drop its promise.
     - Serious
     - The spare check takes release 2.0's DEF and the patch's list of spare pins. Used spares are named with their
       cluster, which counts as incomplete, the reach of the remaining complete clusters is reported with the cells
       that lose the promise, and a missing cluster or an input that the list does not explain fails.
     - make eco2-spares on the changed lane; make spares-used and make spares-bad (loose inputs, a spare gone, a list
       that does not parse or is missing).
   * - E5
     - A saturated count needs over 262,000 cycles of faulty windows, and an event in the clear's cycle depends on the
       crossing's phase and a signal inside the lane, so a change in which the clear wins passes the top-level bench.
     - Serious
     - A directed simulation of the lane's ring node and register block drives error events in the exact cycle that
       the core takes each clear.
     - make eco2-regs, which fails on release 2.0's RTL and on the planted fault ``clear_wins`` (make eco2-regs-bad).
   * - E6
     - The first gate patch widened the ring node's error term to writes at 0x05, but response bits 0 and 1 take the
       write data through a term of their own, decoded from writes at 0x06, so a write to LANE_ERRORS would have
       answered with bits 1:0 cleared.
     - Serious
     - A thirteenth gate (cluster 18's second AOI22) gives writes at 0x05 or 0x06 to those two terms.
     - The sign-off's equivalence of the final lane with the patched RTL's synthesis, which failed on
       ``core_data[0]`` and ``core_data[1]`` before the fix; the ring cases' 0xFFFF writes in gate-level simulation.
   * - E7
     - With the clear gated into the reset after the reset's buffer tree and an inverter in series, the reset's
       port budget left the path to bit 11 of the count 34.6 ps short at SS.
     - Serious
     - The reset is taken ahead of its buffer tree, and the active-high reset inputs get reset or clear from an
       OAI22 fed by the clear decode's first gates, in parallel with the NOR2 that feeds the active-low ones.
     - The lane's final report (SS setup +49.1 ps, as in release 2.0); make eco2-paths.
   * - E8
     - The reset input of bit 1's gate sits under the released reset wire, with the count's bit 0 wire beside it, and
       no new wire could reach it on M2 without an end-of-line fault.
     - Minor
     - Bit 1 is cleared through its count input instead, as bit 0 is.
     - The router's check of the spliced lane (0 violations); the sign-off's routing and DRC.
   * - E9
     - Each new V1 via on a cell pin counts as a change of M1 to the sign-off, though its M1 enclosure lies inside the
       cell's pin, so the frozen M1 layer fails on every connection that the change makes.
     - Minor
     - M1 is left out of the lane configuration's frozen layers, with the reason written there, and the mask
       comparison of the two releases' GDS judges M1.
     - make eco2-masks (M1 equal, shape for shape, at both levels); the sign-off's frozen check with M1 kept, which
       gives 32 M1 changes, every one a V1 via.
