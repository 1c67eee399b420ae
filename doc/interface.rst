Interface specification
=======================

The block takes the offsets and validity bitmaps of Apache Arrow list columns, one nesting level of one column slice at a
time, checks the offsets and emits one 32-bit parent index per child element, with the child's validity after the parent's
bit has been ANDed into it. Children under a null parent are sent on, marked invalid. The block is ``nlf_top``. It holds
four copies of the lane partition ``nlf_lane`` (``u_lane0`` to ``u_lane3``), which expand the work in parallel.

Everything in this document can be seen at the ports of ``nlf_top`` or through the register ring, except the section on
the lane partition, which specifies the ports between the two levels.

Terms
-----

Chunk
   One nesting level of one column slice. It has a descriptor and ``P+1`` offsets ``off[0]`` to ``off[P]``, so ``P``
   parents. Parent ``p`` (numbered from 0 within the chunk) owns the children ``off[p]`` to ``off[p+1]-1``.

Offset beat
   One input beat of 16 offsets. Beat ``b`` of a chunk carries ``off[16b]`` to ``off[16b+15]``.

Window
   The unit of work dealt to a lane. Each offset beat makes one window, or several when it holds many children (see
   Splitting). A window owns the parents whose end offsets lie in its beat, so the first beat of a chunk owns at most 15
   parents and later beats at most 16.

Carry
   The running maximum of every offset of the chunk seen so far, taken as at least 0 and at most the chunk's child
   length. A window's children start at the carry before its beat.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Description
   * - ``clk``
     - Core clock, 1.0 GHz. Every port except the ring ports is timed to its rising edge.
   * - ``rst_n``
     - Core reset, active low, synchronous. It passes a two-flop synchronizer before use.
   * - ``ring_clk``
     - Ring clock, 100 MHz, asynchronous to ``clk``.
   * - ``ring_rst_n``
     - Ring reset, active low, synchronous to ``ring_clk``. It passes a two-flop synchronizer before use.

Each reset clears its own clock domain alone. The core reset clears the staging FIFO, every window and validity beat in
flight, the error counts and records, and every output. The ring reset clears the ring nodes and any ring access in
flight. A reset of one domain does not disturb the other domain's state, except as stated under Register ring.

``rst_n`` must be held low for at least 40 ``clk`` cycles, which covers three ring periods (to let every ring node see
the core reset) plus the core's reset depth. ``ring_rst_n`` must be held low for at least 4 ``ring_clk`` cycles.

``s_axis_tready`` and every ``outN_valid`` are 0 at the 8th rising edge of ``clk`` at which ``rst_n`` is sampled low and
after it, until the reset ends. The core reset also clears the counts CHUNKS, WINDOWS, LANE_WINDOWS, LANE_CHILDREN and
LANE_ERRORS and the registers DESC_ADDR, SCRATCH and LANE_SCRATCH. Counting the first rising edge of ``clk``
at which ``rst_n`` is sampled high as edge 0, ``s_axis_tready`` is 1 at edge 8 at the latest (when the FIFO has room,
which it always has after a reset), and a beat may be transferred at the first edge at which ``s_axis_tready`` is 1.
A request whose header enters ``ring_in`` three ``ring_clk`` periods or more after edge 0 is carried out; an earlier one
may get an error response.
Counting the first rising edge of ``ring_clk`` at which ``ring_rst_n`` is sampled high as edge 0, a request may start at
``ring_in`` at edge 5 or later, and is then answered as described under Register ring.

Input stream
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``s_axis_tdata``
     - 512
     - Beat payload
   * - ``s_axis_tvalid``
     - 1
     - Beat valid
   * - ``s_axis_tready``
     - 1
     - Block can take a beat. A beat transfers at a rising edge where both are 1.
   * - ``s_axis_tlast``
     - 1
     - Last beat of a chunk
   * - ``s_axis_tuser``
     - 8
     - Beat kind and offset count, below

.. list-table:: ``s_axis_tuser`` fields
   :header-rows: 1

   * - Bits
     - Name
     - Meaning
   * - 1:0
     - kind
     - 0 descriptor, 1 offsets, 2 parent validity, 3 child validity
   * - 2
     - last_offsets
     - On an offset beat: the chunk's last offset beat
   * - 7:3
     - count
     - On the last offset beat: the number of valid offsets, 1 to 16 (0 is read as 1, and 17 to 31 as 16). Other offset
       beats carry 16 offsets, whatever this field holds.

.. list-table:: Descriptor beat (kind 0), ``s_axis_tdata`` fields
   :header-rows: 1

   * - Bits
     - Name
     - Meaning
   * - 23:0
     - child_length
     - Number of elements of the child array ``L``
   * - 55:24
     - base_parent
     - Parent index of the chunk's parent 0
   * - 63:56
     - level
     - Nesting level, kept for the error record and register reads
   * - 511:64
     - unused
     - Ignored

An offset beat (kind 1) carries offset ``k`` of the beat in bits ``32k+31:32k``, as a signed 32-bit number.

A parent validity beat (kind 2) numbered ``q`` within its chunk carries the bits of parents ``512q`` to ``512q+511``,
parent ``512q+i`` in bit ``i``. A child validity beat (kind 3) numbered ``m`` carries the bits of children ``F+512m`` to
``F+512m+511`` in the same way, where ``F`` is ``off[0]`` taken as at least 0 and at most ``L``. A level whose bitmap is
absent is sent as all ones.

Stream order
~~~~~~~~~~~~

A chunk is sent as follows, and every beat of a chunk comes before the next chunk's descriptor.

#. The descriptor, first.
#. The offset beats in order, the last one with ``last_offsets`` set and its ``count``.
#. Parent validity beat ``q`` right before offset beat ``32q``, so beat 0 right after the descriptor. A chunk has
   ``ceil(P/512)`` parent validity beats, none when ``P`` is 0.
#. Child validity beat ``m`` right after the offset beat whose offsets first make the carry exceed ``F+512m``. Several
   child beats follow one offset beat where a list is long. A chunk has ``ceil((C-F)/512)`` child validity beats, where
   ``C`` is the carry after the last offset beat.
#. ``s_axis_tlast`` on the chunk's last beat, whichever kind it is.

Every beat that a window needs is therefore ahead of it or right behind it in the stream, so the block cannot deadlock for
any list length as long as the outputs are drained in the order given under Output streams. A stream that breaks this
order may stop the block until a core reset.

Framing errors
~~~~~~~~~~~~~~

These beats are counted as framing errors (kind bit 3) and handled as stated:

* a beat other than a descriptor while no chunk is open: dropped;
* a descriptor while a chunk is open: the open chunk ends where it stands and the new chunk starts;
* an offset beat after the chunk's last offset beat: dropped;
* ``s_axis_tlast`` on a chunk that has had no last offset beat: the chunk ends where it stands.

A dropped beat that carries ``s_axis_tlast`` still ends the open chunk, and a descriptor that carries ``s_axis_tlast``
inside an open chunk makes two framing events. A framing event carries the tag of the chunk open before the beat (the
last tag given when none is open, 0 before the first since the core reset, and ERR_LEVEL then gives whatever table
entry 0 holds), and its ``ERR_LEVEL`` is looked up like any other. The ``count`` field of a last
offset beat is read as follows: offset 0 is always valid, and offset ``k`` is valid when ``k`` is less than ``count``.
Fields that this section does not name (``s_axis_tuser`` bits 7:2 on beats other than offset beats, descriptor bits
511:64, validity bits past the chunk's parents or children, the
``count`` of other offset beats, and the unused offsets of the last offset beat) are ignored.
A chunk is open from its descriptor up to and including its ``s_axis_tlast`` beat.

Offsets, clamping and checks
----------------------------

The block never emits a child twice and never emits more children than ``C-F`` for a chunk, whatever the offsets hold.
Each parent's range is clamped as follows. Let ``M[p]`` be the largest of ``off[0]`` to ``off[p+1]``, taken as at least
0 and at most ``L``, and ``M[-1]`` be ``off[0]`` taken as at least 0 and at most ``L``. Parent ``p`` then owns the
children ``M[p-1]`` to ``M[p]-1``, which is exactly its list for valid offsets, and none where its end offset is below an
earlier offset or where the earlier offsets already reached ``L``.

The checks, each reported once per window at most:

.. list-table::
   :header-rows: 1

   * - Kind bit
     - Name
     - Condition
     - Parent reported
   * - 0
     - negative_first
     - ``off[0] < 0`` (it is taken as 0)
     - parent 0, also when ``P`` is 0
   * - 1
     - decrease
     - ``off[p+1] < off[p]`` for some ``p``, compared as raw signed values, also across beats
     - the lowest such ``p`` in the window
   * - 2
     - beyond_length
     - ``off[P] > L`` (the chunk's last offset)
     - parent ``P-1`` (``base_parent - 1`` when ``P`` is 0)
   * - 3
     - framing
     - see Framing errors
     - none (index 0)

A window with one or more of kinds 0 to 2 makes one error event: the mask of its kinds, the chunk's tag and the parent
index (``base_parent`` plus the parent number) of the lowest parent reported among them. The window is still processed
with the clamped ranges and keeps its window end.

Splitting
~~~~~~~~~

A window whose children exceed 2,048 is dealt as ``ceil(n/2048)`` windows of the same offsets, each owning the next
2,048 children (the last the rest). Each of these counts as a window in the rotation below and has its own window end.
Only the first of them makes the error event. This keeps all four lanes busy on long lists, since a window of 2,048
children spans at most five child validity beats.

Windows and lanes
~~~~~~~~~~~~~~~~~

Windows are numbered in stream order from 0 after a core reset, continuing across chunks, with each part of a split
window counted. Window ``w`` goes to lane ``w mod 4`` and comes out at ``outN`` with ``N = w mod 4``.

Output streams
--------------

.. list-table::
   :header-rows: 1

   * - Port (N = 0 to 3)
     - Width
     - Description
   * - ``outN_index``
     - 256
     - Slot ``k`` in bits ``32k+31:32k``: the parent index of the child
   * - ``outN_keep``
     - 8
     - Slot ``k`` holds a child
   * - ``outN_child_valid``
     - 8
     - Slot ``k``'s child bit ANDed with its parent's bit; 0 where ``keep`` is 0
   * - ``outN_window_end``
     - 8
     - Slot ``k`` ends a window
   * - ``outN_valid``
     - 1
     - Beat valid
   * - ``outN_ready``
     - 1
     - Consumer takes the beat at a rising edge where both are 1

A beat has 8 slots, filled from slot 0 upwards. A lane's windows follow one another in its slots with no gap, so one
beat can end one window and start the next. A window with children takes one slot per child, in child order, and its
last child's slot has ``window_end`` set. A window without children takes one slot with ``keep`` clear and
``window_end`` set. Slots after the last used slot of a beat have ``keep``, ``child_valid`` and ``window_end`` clear and
index 0, and the index of a slot without a child is 0.

A valid beat always holds at least one used slot. A beat leaves as soon as the lane has no further slot ready to put
in it. A partly filled beat is never held back to
wait for another window, so the tail of a short window never waits behind a long window in another lane. A lane may also
send a partly filled beat when it moves past three window ends in one beat.

From idle, with every output ready, the first slot of a window is taken at ``outN`` 16 cycles after the edge that
accepted its offset beat, and never later when the child validity beat that the window needs follows that offset beat
with no gap.

The consumer restores child order by taking windows from the lanes in rotation: from ``out0`` until a window end, then
from ``out1``, and so on. The lanes run independently, so the consumer may take beats from any lane at any time, and the
streams do not wait for one another except through the shared validity tiles (a lane whose outputs are not drained
eventually stops the others). ``outN_valid`` and the data stay stable while ``outN_ready`` is 0 once ``outN_valid`` is 1,
``outN_valid`` may rise while ``outN_ready`` is 0, and ``outN_valid`` does not depend on ``outN_ready`` in the same
cycle.

Beats after two window ends
~~~~~~~~~~~~~~~~~~~~~~~~~~~

While ``outN_ready`` is 1, a beat that ends two windows is followed by the lane's next beat in the next cycle when the
first of the two windows had slots in at least seven beats and the lane's next window was dealt, with the validity
beats that it needs, at least 64 cycles before.

A beat that ends three windows uses up the window record that the lane held ready, so the lane reads its next record
only after that beat. While ``outN_ready`` is 1, such a beat is followed by the lane's next beat within four
cycles when ``outN_ready`` was also 1 in the 32 cycles before it and the lane's next window was dealt, with the
validity beats that it needs, at least 64 cycles before. Just after a longer hold of the output the lane can still be
tracking the 8 windows that it may hold between its window reader and the output, and it then reads its next record
later.

Register ring
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``ring_in_valid``
     - 1
     - Flit valid at ``ring_in_data``
   * - ``ring_in_data``
     - 16
     - Flit
   * - ``ring_out_valid``
     - 1
     - Flit valid at ``ring_out_data``
   * - ``ring_out_data``
     - 16
     - Flit

The ring runs on ``ring_clk`` through five nodes in order: the top's node (node 0), then the nodes of lanes 0 to 3
(nodes 1 to 4), and out at ``ring_out``. A packet is two flits on consecutive cycles. The first flit is the header, the
second the data.

.. list-table:: Header flit
   :header-rows: 1

   * - Bits
     - Name
     - Meaning
   * - 15:14
     - op
     - 0 read, 1 write, 2 response, 3 error response
   * - 13:11
     - node
     - 0 top, 1 to 4 lanes 0 to 3
   * - 10:8
     - reserved
     - 0
   * - 7:0
     - address
     - Register address within the node

A node takes a read or write addressed to it off the ring and later sends a response with the same node and address.
A read's response carries the register's value, and a write's carries the data written. An error response carries 0 and
means that the address does not exist, that a write went to a read-only register (it has no effect), or that the core
was in reset. Every other flit passes each node with one ``ring_clk`` cycle of delay, so a packet for a node that does
not exist (5 to 7), and every response, comes out at ``ring_out``. The ring has no flow control. The ring master sends
one request at a time and waits for its response at ``ring_out`` before sending the next; a request that reaches a node
with an access in flight is dropped. A response's header leaves ``ring_out`` within 24 ``ring_clk`` cycles of the edge that takes its
request's header in at ``ring_in``. A write's response carries all 16 bits as written, also where the register keeps
fewer. An access dropped by a ring reset gets no response.

Every register belongs to the core clock domain and is reached from the ring node through a four-phase handshake. While
the core is in reset, every access is answered with an error response. After a core reset the core side acts on a
request only once it has seen the request low, so an access that was in flight when the core reset began is never
carried out twice. A ring reset during an access drops it. The request is then withdrawn, and the node raises no new
request until the core side has seen it low. An access that the core side took before the reset is still carried out,
but the core side gives no acknowledge for a withdrawn request, so its data never answers a later request. The next
request is taken once the dropped access has finished, within the response bound.

Top registers (node 0)
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x00
     - ID
     - RO
     - 0x4E4C
   * - 0x01
     - STATUS
     - RO
     - bit 0 idle (no beat in the input register or staging FIFO, no window or validity beat in flight, and LANE_STATUS
       bit 0 of every lane clear; the last beats can still wait at ``outN``); bit 1 a chunk is open; bit 2 one of
       ERR_COUNT0 to 3 is not 0
   * - 0x02
     - CONTROL
     - RW
     - bit 0 clear errors: writing 1 clears the four counts and the first-error record (not LANE_ERRORS); reads 0
   * - 0x03
     - CHUNKS
     - RO
     - descriptors taken from the staging FIFO, modulo 65,536
   * - 0x04
     - WINDOWS
     - RO
     - windows dealt, modulo 65,536
   * - 0x05 to 0x08
     - ERR_COUNT0 to 3
     - RO
     - error events with kind bit 0 to 3 set, saturating at 0xFFFF
   * - 0x09
     - ERR_FIRST
     - RO
     - bits 3:0 kind mask, bit 4 valid, bits 15:8 tag, of the first error event since reset or clear; 0 while no
       record is held
   * - 0x0A
     - ERR_INDEX_LO
     - RO
     - parent index bits 15:0 of that event; 0 while no record is held
   * - 0x0B
     - ERR_INDEX_HI
     - RO
     - parent index bits 31:16; 0 while no record is held
   * - 0x0C
     - ERR_LEVEL
     - RO
     - bits 7:0 the level of that event's chunk, from the descriptor table; bit 8 set once it has been looked up; 0
       until then
   * - 0x0D
     - DESC_ADDR
     - RW
     - bits 7:0 the tag whose descriptor the next four registers read; bits 15:8 read 0
   * - 0x0E
     - DESC_LENGTH_LO
     - RO
     - child length bits 15:0
   * - 0x0F
     - DESC_LENGTH_HI
     - RO
     - bits 7:0 child length bits 23:16, bits 15:8 level
   * - 0x10
     - DESC_BASE_LO
     - RO
     - base parent index bits 15:0
   * - 0x11
     - DESC_BASE_HI
     - RO
     - base parent index bits 31:16
   * - 0x12
     - SCRATCH
     - RW
     - 16 bits with no effect

Tags are given to chunks in order from 0 after a core reset, modulo 256, and the descriptor table holds each chunk's
descriptor under its tag. A descriptor waits at the head of the staging FIFO while the chunks from the oldest unfinished one to the newest number
128, finished ones among them included. Reads of
``DESC_*`` return the entry as stored, whether or not its chunk is finished.

Lane registers (nodes 1 to 4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x00
     - LANE_ID
     - RO
     - bits 1:0 the lane number, bits 7:4 the lane's revision (1 from release 2.1, 0 in release 2.0 and earlier),
       bits 15:8 0x4C
   * - 0x01
     - LANE_STATUS
     - RO
     - bit 0 busy (a window has a slot not yet past the validity intersect); bits 15:8 windows waiting in the lane,
       saturating at 255
   * - 0x02
     - LANE_WINDOWS
     - RO
     - windows finished, modulo 65,536
   * - 0x03
     - LANE_CHILDREN_LO
     - RO
     - slots with ``keep`` set that left ``outN``, bits 15:0 of a 32-bit count; a read also loads bits 31:16 of the
       count into the lane's child count hold register
   * - 0x04
     - LANE_CHILDREN_HI
     - RO
     - the child count hold register (release 1.4); bits 31:16 of the live count in releases 1.3 and earlier
   * - 0x05
     - LANE_ERRORS
     - RW
     - error events made by the lane, saturating at 0xFFFF; a write with bit 0 set clears the count (release 2.1,
       read-only in release 2.0 and earlier)
   * - 0x06
     - LANE_SCRATCH
     - RW
     - 16 bits with no effect

From release 1.4 the child count is read without tearing. A read of LANE_CHILDREN_LO returns bits 15:0 of the count
and, in the same core cycle, loads bits 31:16 into the 16-bit hold register. A read of LANE_CHILDREN_HI returns the
hold register and loads nothing, so an LO read followed by an HI read gives the count as it stood at the LO read,
however far the count moves in between. The hold register is cleared by the core reset and kept through a ring reset.
It reads 0 after a core reset until the first LO read, also in the first access after the reset ends. Writes to either
address are errors and load nothing. In releases 1.3 and earlier LANE_CHILDREN_HI returns bits 31:16 of the live count,
so a pair of reads can tear where the count passes a multiple of 65,536 between them.

From release 2.1 firmware can clear a lane's error count without a core reset. A write to LANE_ERRORS with bit 0 set
clears the count in the core cycle that takes the write, and a write with bit 0 clear changes nothing. Both get a
normal response that carries the data written. An error event in the cycle of the clear is counted after it, so the
count then reads 1, as with the top's clear through CONTROL. A count that has saturated at 0xFFFF is cleared the same
way. Releases 2.0 and earlier answer any write to LANE_ERRORS with an error response and leave the count as it is.
Firmware tells the releases apart by bits 7:4 of LANE_ID, which read 1 from release 2.1 and 0 before.

Events that the lane counts after the core has taken a read of LANE_ERRORS and before it takes the clear are lost.
The read is taken within 24 ``ring_clk`` cycles before its response leaves ``ring_out``, and the clear within 24 cycles
after its request's header enters ``ring_in``. The interval is therefore at most 48 ``ring_clk`` cycles plus the ring
master's own time from the read's response to the write's header. A lane makes at most one error event a core cycle, so
at most 480 events are lost, and 10 more for each ``ring_clk`` cycle of the master's turnaround.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - Validity tile slot
     - a write of a new beat and a read by the lane
     - The read wins and the write waits in the lane's input buffer for its kind. A tile slot is rewritten only when no
       unfinished window needs it, so a read never sees a newer beat than the one it needs. A read of a row not yet
       written waits.
   * - Window SRAM row
     - a write of the next row and a read of an earlier row of the same SRAM
     - The read wins and the write waits. A row can be read from the cycle after it was written.
   * - Descriptor table
     - a descriptor write, the error record's level lookup and a ring read
     - In that order of priority, except that a lookup or ring read that lost the last cycle holds the next descriptor
       back for a cycle. The lookup is served within 2 core cycles of its request and the ring read within 3, also
       during a run of descriptors on consecutive cycles.
   * - First-error record
     - error events from several lanes, or a lane and the distributor, in one cycle
     - The lowest lane number wins, and the distributor's framing event comes after the lanes'. Every event is counted.
       Between events of different lanes in different cycles the order is free, since the lanes run independently.
   * - Error counts
     - a clear through CONTROL and an error event in the same cycle
     - The clear acts first, and the event is then counted and may set the record.
   * - Core registers
     - a ring access during a core reset
     - An error response. The access has no effect.
   * - Ring node
     - a second request while one is in flight at that node
     - The second request is dropped.
   * - Top registers
     - a ring reset during an access to node 0
     - The access gets no response. A write takes effect if the core took the request before the reset and has no
       effect if it had not, so firmware reads the register back. A read has no effect.
   * - Lane child count hold register
     - a LANE_CHILDREN_LO read and a change of the count in the same core cycle
     - The read returns bits 15:0 and loads bits 31:16 of the count as it stands before that cycle's change.
   * - Lane child count hold register
     - a ring reset during a LANE_CHILDREN_LO access
     - The access gets no response. The hold register keeps its value if the core had not taken the request before the
       reset, and holds the new upper half if it had, so firmware reads LO again before HI.
   * - Lane child count hold register
     - a ring reset during a LANE_CHILDREN_HI access, or an HI read with no LO read since the core reset
     - The hold register is unchanged, and an HI read returns it (0 after a core reset).
   * - Lane child count hold register
     - a core reset during either access
     - The access gets an error response unless the core answered before the reset, and the reset clears the hold
       register in either case.
   * - Lane error count (release 2.1)
     - a clear by a LANE_ERRORS write and an error event in the same core cycle
     - The clear acts first, and the event is then counted, so the count reads 1 (also after a clear at 0xFFFF).
   * - Lane error count (release 2.1)
     - a ring reset during a LANE_ERRORS write with bit 0 set
     - The access gets no response. The count is cleared if the core took the request before the reset, and keeps
       counting from its old value if it had not, so firmware reads LANE_ERRORS to learn which.
   * - Lane error count (release 2.1)
     - a core reset during a LANE_ERRORS write
     - The access gets an error response unless the core answered before the reset, and the reset clears the count in
       either case.

Lane partition
--------------

The lane partition's ports are between the two levels of the block. Every input of a lane is driven by a register in
the top, and every output comes from a register in the lane, except ``out_ready``, which drives the output register's
load enable through its clock gate.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``clk``, ``ring_clk``
     - 1
     - in
     - Clocks
   * - ``rst_n``, ``ring_rst_n``
     - 1
     - in
     - Resets, already synchronized and registered in the top
   * - ``dist_win_valid``, ``dist_win_data``
     - 1, 128
     - in
     - Window rows
   * - ``dist_win_credit``
     - 1
     - out
     - One pulse for each window row entry freed
   * - ``dist_vld_valid``, ``dist_vld_kind``, ``dist_vld_first``, ``dist_vld_data``
     - 1, 1, 1, 64
     - in
     - Validity rows; kind 0 parent, 1 child; ``dist_vld_first`` marks row 0 of a beat
   * - ``dist_vld_credit``
     - 1
     - out
     - One pulse for each validity row entry freed
   * - ``prog_hdr_ack``
     - 1
     - out
     - One pulse for each window header taken in
   * - ``prog_busy``, ``prog_tag``, ``prog_pseq``, ``prog_cseq``
     - 1, 8, 6, 6
     - out
     - The oldest unfinished window's tag and validity beat numbers
   * - ``out_*``
     - as ``outN_*``
     - out, ``out_ready`` in
     - The lane's output stream, wired to ``outN``
   * - ``err_valid``, ``err_kind``, ``err_tag``, ``err_index``
     - 1, 3, 8, 32
     - out
     - Error event: kind mask (bits 0 to 2), tag and parent index
   * - ``ring_lane_id``
     - 2
     - in
     - The lane number, tied in the top
   * - ``ring_in_*``, ``ring_out_*``
     - as the top's
     - in, out
     - The lane's ring node
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 1, 2, 2
     - in, in, out
     - Scan: chain 0 on ``clk``, chain 1 on ``ring_clk``

Both links are credit based. The window link has four entries at the lane end, and the validity link has eight, which
either kind of row may fill. After a reset the top holds four window credits and eight validity credits for each lane,
spends one for each row it sends and gets one back for each credit pulse.

A window is five rows: a header row, then offset rows 1 to 4 with offsets ``4r-4`` to ``4r-1`` of the beat, offset
``k`` in bits ``32(k mod 4)+31:32(k mod 4)``. A window always has four offset rows.

.. list-table:: Header row
   :header-rows: 1

   * - Bits
     - Name
     - Meaning
   * - 23:0
     - lo
     - First child of the window (the carry, or the start of a split part)
   * - 47:24
     - hi
     - Limit: the carry after the beat, or the end of a split part. The window's children lie in ``lo`` to ``hi-1``.
   * - 79:48
     - pidx
     - Parent index of the beat's first parent, on every part of a split window
   * - 85:80
     - pseq
     - Parent validity beat number (modulo 64) of the beat's first parent, on every part of a split window
   * - 94:86
     - pbit
     - Bit in that validity beat of the beat's first parent, on every part of a split window
   * - 100:95
     - cseq
     - Child validity beat number (modulo 64) of child ``lo``
   * - 109:101
     - cbit
     - Bit of child ``lo`` in that beat
   * - 117:110
     - tag
     - Chunk tag
   * - 118
     - first
     - The chunk's first beat: offset 0 is ``off[0]`` and ends no parent
   * - 119
     - last
     - The chunk's last offset beat
   * - 124:120
     - count
     - Number of valid offsets minus 1
   * - 125
     - check
     - The window makes the error event (0 on the later parts of a split window)
   * - 126
     - edge_decrease
     - Offset 0 is below the previous beat's last offset (kind bit 1, for the window's first parent)
   * - 127
     - beyond
     - The chunk's last offset exceeds ``L`` (kind bit 2, for the window's last parent)

Validity beats are numbered in the order the top sends them, separately for parent and child beats, from 0 after a
reset and modulo 64. A beat is up to eight rows of 64 bits, row ``r`` holding bits ``64r+63:64r``. Beat ``s`` lands in
slot ``s mod 32`` of the lane's tile.

The rows of a beat are sent in order. Row 0 is sent as soon as the beat is within the 32-beat limit below, and has
``dist_vld_first`` set. The later rows follow as the windows dealt so far reach them, that is as they come to hold a
parent of a dealt window or a child below the carry. Rows that no window of the chunk reaches may be left out, and no
lane reads them. A lane writes a row with ``dist_vld_first`` set to row 0 of the next slot, unless its previous row
filled a slot. Every row sent of a beat comes before any row of the next beat of its kind, while parent rows and child
rows may alternate.

A window is finished when its last slot has passed the validity intersect. ``prog_busy`` is 0 only when every window
whose header the lane has acknowledged is finished. Otherwise ``prog_tag``, ``prog_pseq`` and ``prog_cseq`` are those
of the oldest unfinished window or of an older one, never a newer one, and they cover every window whose header
acknowledgment has been sent in the same or an earlier cycle. The top sends validity beat ``s`` of a kind only when
``s`` is less than 32 beats ahead of the oldest beat that any unfinished or undealt window needs.
