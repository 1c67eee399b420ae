Design review
=============

The plan was reviewed before design work by reviewers who were given only the requirements and the plan, each hunting
one kind of fault (ordinary operation, limits and errors, budgets). A second reading of the plan added cases S1 to S4.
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
