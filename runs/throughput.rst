Throughput: fixed chunk lengths and idle slots
==============================================

Release 1.0's RTL gives 31,949 indices per 1,000 cycles on the workload against the goal of 32,000, and the design
with the two expansion changes below gives 31,967. The first reading put the loss
on output beats that hold at most two window ends. The bench now counts each lane's idle output slots by cause over
exactly the cycles that the figure covers (``tb/nlf_idle_monitor.sv``, Testbench, Idle slots), and runs chunks of
one length at three children a list to see how strict rotation shares the windows. All runs in the first two sections are
Verilator runs of commit f5603e3 (release 1.0's RTL), with all outputs ready.

Every figure before the section The drain in the span was measured with the bench's earlier span, which ended with the
cycle in which the first lane took the final beat of its last window. That section gives the figures with the drain
left out.

Fixed chunk lengths
-------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Windows a chunk
     - Indices per 1,000 cycles
     - Validity link busy
     - Bound of the validity link
   * - ``fixed160``
     - 11
     - 30,007
     - 99.3%
     - 30.0 a cycle
   * - ``fixed176``
     - 12
     - 22,055
     - 99.9%
     - 22.0
   * - ``fixed192``
     - 13
     - 24,060
     - 99.8%
     - 24.0
   * - ``fixed200``
     - 13
     - 25,061
     - 99.7%
     - 25.0
   * - ``fixed208``
     - 14
     - 26,058
     - 99.7%
     - 26.0
   * - ``fixed240``
     - 16
     - 30,021
     - 99.5%
     - 30.0
   * - ``fixed256``
     - 17
     - 31,365
     - 97.3%
     - 32.0

Every validity beat reaches every lane as eight 64-bit rows, whatever part of it the chunk uses, so a chunk of 176
parents takes 24 rows a lane for 528 children. Each figure sits on that bound. The plan's 29.3 at 176 parents and 30.0
at 240 were rotation limits that the validity link hides (at 240 both limits are 30.0, and the counts show lanes 1 and
2 with no idle slot while lane 3, with the one-parent window, idles 3,724). No dealing rule can lift these lengths.
A rule that deals by cost was built as a trial and measured (Design plan, Short chunks and the dealing of windows),
and the release keeps rotation.

Idle slots of the workload
--------------------------

The workload's covered span is 3,742 cycles with 119,555 children, so 189 slots are idle.

.. list-table::
   :header-rows: 1

   * - Cause
     - Slots
     - Share
   * - Next window dealt late: validity beat waiting for broadcast room
     - 45
     - 24%
   * - Next window dealt late: distributor busy with the beats ahead
     - 40
     - 21%
   * - Next window dealt late: no beat at the input
     - 4
     - 2%
   * - Empty expansion cycle after a beat closed by its second window end
     - 40
     - 21%
   * - Beat closed by its second window end
     - 10
     - 5%
   * - Next record completed in the cycle the window closed
     - 34
     - 18%
   * - Child bits of a present row not yet streamed
     - 16
     - 8%

The causes add up to eight slots a lane in every covered cycle, and the children counted equal the figure's, so the
table accounts for the whole shortfall. The two-end rule itself costs 10 slots. Removing the reload bubble after it
would give back at most about 40 slots and letting a record that completes in the closing cycle join the beat at most
about 34, which together would bring the figure to about 31,971 (an estimate from the counts). The late deals, which
the validity broadcast mostly causes, need more validity-link bandwidth.

Changes for the idle slots
--------------------------

Five changes followed the counts above, each at its own cause. Four are in the design, and the dealing rule is a
trial. All figures are Verilator runs with all outputs ready, the idle slots from the monitor.

Reload copy in the expansion
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The empty cycle after a two-end beat came from the handshake with the window reader. While a window waits behind the
active one, ``win_ready`` is low, so a record that is ready when a beat closes both windows can be taken only in the
next cycle. The expansion now copies that record into the active window in the cycle of the two-end beat and takes it
with the handshake one cycle later. The reader holds a record while ``win_ready`` is low, so the copy equals the record
taken. A register (``record_copied``) marks the handshake cycle, in which the record is neither loaded again nor used as
the next window. Taking the record in the two-end cycle itself would have made ``win_ready`` depend on ``beat_taken``,
which puts the intersect's take decision in front of the reader.

Late record in the expansion
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The second window of a beat always came from the waiting registers, so a record completed in the cycle that the active
window closed could not join that beat. The second window is now the waiting window, or the record itself while none
waits. A record that closes in the beat is taken and never stored, and one that runs past it moves into the active
window at its offset, as a waiting window does. Alone, this change turns most late records into two-end beats followed
by a reload cycle.

Validity rows on demand
~~~~~~~~~~~~~~~~~~~~~~~

Every validity beat went to every lane as eight rows, so the workload's covered span put 3,166 rows on each link, and
a validity beat waiting for room in the broadcast held the offset beats behind it. More room alone did not help: with
three, four or eight beats in the broadcast and every row still sent, the figure rose to 31,951 only, and the lanes
then waited on child rows. The top now sends a row of a beat once the windows dealt so far reach it, and leaves out rows
that no window of the chunk reaches. Each kind of beat has its own buffer of two beats, so a parent beat whose later
rows are held does not stop the child beats behind it. Row 0 of every beat carries the new lane input
``dist_vld_first``, and a lane that receives it inside a tile slot spends one cycle moving its write count to the next
slot (Interface specification, Lane partition). The workload now needs 2,496 rows on each link.

.. list-table::
   :header-rows: 1

   * - Variant of the validity change
     - Workload
     - ``fixed176``
     - ``fixed240``
   * - Broadcast of three, four or eight beats, every row sent
     - 31,951
     - 22,060
     - 30,024
   * - Rows on demand, one beat of each kind
     - 31,962
     - 26,415
     - 28,811
   * - Rows on demand, one parent beat and two child beats
     - 31,966
     - 27,810
     - 30,015
   * - Rows on demand, two parent beats and one child beat
     - 31,966
     - 27,797
     - 30,000
   * - Rows on demand, two beats of each kind (kept)
     - 31,970
     - 29,346
     - 30,108

A first layout of this change left 2 to 4 gcell edges over the global router's capacity, and it was kept out of
release 1.1. It is in the design since top route 16, whose placement density and supply stacks cleared them
(Top routes 16 and 17 and lane run 8).

Window link
~~~~~~~~~~~

With rows on demand the distributor still waited on the lanes' window links (``credit_laneN`` in the monitor's
distributor line, 226 cycles of 2,046 at 176 parents). A window is five rows on the link, one a cycle, and a lane's
serializer took the next window only after the last row of the one before, so four windows dealt in four cycles held
the fifth for a cycle. The serializer now takes the next window in the cycle that the last row of the one before goes
out, and holds its header for one cycle in a register of its own (128 flops a lane). The rows on the link and their
credits are unchanged, so the lane sees the same row stream. Taking it two rows early (a second 128-bit register for
the last row) gave more at the short chunk lengths, but its larger top needed a spine of 66.528 um and a die of
77,225 um2, over the ceiling of 77,000 um2, so it is not in the design.

Dealing that passes a lane over (trial)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Once the links kept up, the lane that gets the short last window of every chunk was left: at 176 parents the monitor
counted 4,970 idle slots on lane 3 and none on lanes 1 and 2, and at 240 parents 3,612 on lane 3. Rules that keep
rotation but pass over a lane whose load is ahead were tried, the consumer following them from the ``keep`` bits of
the windows it has taken. Each form was reviewed before its layout by a reviewer with no part in it (Design review,
D5 to D11).

The first form passed over the next lane when its load led the lane after it by more than 64 slots. It gave 30,236 at
176 parents, 31,265 at 240, 31,872 at 208 and 31,998 on the workload, but it locks onto two lanes for chunks of 47
parents whose windows hold 45, 48 and 144 children (D5), and each pass makes the other lanes come round after three
deals, so the distributor waits on their links (D7). The second form measured each lane against the least loaded one
and dealt to the next lane when the three after the current one were all ahead. That fallback locks onto one lane for
chunks whose windows hold 100, 32 and 16 children (D9), and its lead update with the choice behind it left the
distributor's lane register at -123 ps at placement (D11). Its last RTL falls back to the least loaded of the three
and keeps six pairwise differences within 511 either way. Its top was routed (die 76,915.3 um2, setup +56.4 ps at SS,
hold +8.6 ps at FF, 0 router markers), and with a model, consumer and cases of its own the twelve runs of the bench
passed in both simulators. Its figures are in the table below: it lifts 208 to 304 parents to 31.8 to 31.9 indices a
cycle, but the workload falls to 31,985 and 176 parents reach only 29,656, where the distributor deals in 89% of the
cycles and waits on the links in most of the rest. Once a split window has taken a difference to its limit, the six
differences can also stay apart for good (equal loads read 415 apart after 2,000 further windows of 48 children), and
equal windows then leave plain rotation. The design therefore keeps rotation. The last form's RTL, specification
text, model and consumer are kept as ``runs/trials/dealing_rule.patch`` (against commit a6f9db6, with its cases
written by ``model/gen_cases.py``).

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Expansion changes
     - With rows on demand
     - With the window link change (design)
     - First form of the dealing rule (trial)
     - Last form of the dealing rule (trial)
   * - ``workload``
     - 31,967
     - 31,989
     - 31,995
     - 31,998
     - 31,985
   * - ``fixed160``
     - 30,007
     - 30,010
     - 31,905
     - 31,905
     - 31,905
   * - ``fixed176``
     - 22,055
     - 29,348
     - 29,446
     - 30,236
     - 29,656
   * - ``fixed192``
     - 24,060
     - 30,323
     - 31,902
     - 31,902
     - 31,902
   * - ``fixed200``
     - 25,061
     - 31,578
     - 31,991
     - 31,991
     - 31,991
   * - ``fixed208``
     - 26,058
     - 30,093
     - 30,100
     - 31,872
     - 31,913
   * - ``fixed240``
     - 30,021
     - 30,108
     - 30,115
     - 31,265
     - 31,827
   * - ``fixed256``
     - 31,365
     - 31,919
     - 31,978
     - 31,978
     - 31,978
   * - ``long_indices_per_kcycle``
     - 32,000
     - 31,996
     - 31,996
     - 32,000
     - 32,000
   * - ``first_index_latency``
     - 16
     - 16
     - 16
     - 16
     - 16

The first column's fixed-length figures are those of release 1.0's RTL in the first table, since the expansion
changes do not touch the validity link that bounds them. The last form also gave 21,000 at 50 parents, 29,144 at 114, 31,609
at 184 and 31,909 at 304, 24,570 on chunks of 40 parents whose windows hold 100, 32 and 16 children (the pattern that
locked its earlier fallback) and 31,983 on the pattern of 47 parents that locked the first form. With the serializer taking its window two rows early the
first form gave 30,991 at 176 parents and 31,409 at 240, but that top needed a die over the ceiling.

.. code-block:: text

   IDLE lane 0 cycles 3733 children 29852 idle 12: two_ends 12
   IDLE lane 1 cycles 3733 children 29864 idle 0:
   IDLE lane 2 cycles 3733 children 29862 idle 2: two_ends 2
   IDLE lane 3 cycles 3733 children 29863 idle 1: deal_input 1
   IDLE total cycles 3733 children 119441 idle 15

With the four changes of the design the workload gives 31,995 against the goal of 32,000, which needs no idle slot at
all in the covered cycles. Of the 15 left, 14 come from the output encoding, whose beats hold at most two window ends
(Interface specification, Output streams), and 1 from a cycle in which the distributor had no beat at its input.

At 176 and 240 parents the rotation limit stands, and the distributor is busy in most cycles:

.. code-block:: text

   fixed176: IDLE lane 3 cycles 2031 children 11278 idle 4970: deal_input 5 deal_stream 4965
             IDLE distributor cycles 2031: dealing 1806 no_beat 14 credit_lane1 211 validity_rows 1356
   fixed240: IDLE lane 3 cycles 1994 children 12340 idle 3612: deal_input 5 deal_stream 3607
             IDLE distributor cycles 1994: dealing 1662 no_beat 14 credit_lane1 318 validity_rows 1332

A chunk of 176 parents at three children a list is 16 beats for 528 children, so 32 indices a cycle would need a beat
in 97% of cycles. The distributor takes at most one beat a cycle, like the input port, and it dealt in 89% of the
covered cycles and waited on a link in 10%. At 240 parents (20 beats for 720 children, 89% at 32 a cycle) it dealt in
83% and waited on a link in 16%.

Beats after two window ends
~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the reload copy, the mutants check drew a mutant that turns the copy off. Every slot still leaves in order with the
same contents, one cycle later after each two-end beat, so no run caught it. The specification now states when a
two-end beat is followed by a beat in the next cycle (Interface specification, Beats after two window ends), and the
latency run checks it on 28 such beats in a section of its own, which catches the mutant. The rule's bounds (a first
window of at least seven beats, a next window dealt at least 64 cycles before) were set from runs of the changed RTL:
with first windows of four to six beats the window reader's three cycles a record still leave gaps. The release 1.0 RTL
fails that section through its reload cycle alone.

The drain in the span
---------------------

Runs in this section have all outputs ready. The runs of the earlier span are Verilator 5.046 runs of the bench and
monitor of commit e811300 on release 1.5's design files. The runs without the drain use the bench and monitor of
commit 30f55ad (the span rule of commit ceec27a, with the fixes below) on release 1.5's design files (``make idle-counts``) and on release 1.0's RTL of commit e49b9ae (``make
idle-release10``). Both targets run in the simulator (``tools/README.rst``), and Verilator 5.046 printed the same
figure, ``IDLE`` and drain lines for every one of these runs.

Figures of the earlier span
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Between its ``M 1`` and ``M 0`` lines the workload's case file expects 30,126, 30,308, 30,359 and 29,871 children on
lanes 0 to 3, in 548, 548, 547 and 547 windows, none of them empty. In the run of e811300's bench the span had 3,733
covered cycles, and lane 3 took 29,863 children in it. Its other 8 children came in its first beat, before the span
started (the span waits for every lane's first slot), and none after it: the span ended with the cycle (edge 3,865) in
which lane 3 took the final beat of its last window, which held 7 children. The monitor counted that beat's empty slot
as ``deal_input``, since the staging FIFO was empty at the end of the stream. 29,863 is 8 x 3,733 - 1, and it is not a
multiple of 8, so while lane 3 takes a whole first beat before the span and ends it, one slot of lane 3 is idle in any
span, whatever the RTL does. A span of 3,733 cycles then allows at most (32 x 3,733 - 1) x 1000 / 3,733 = 31,999 by the
bench's integer division. All of this agrees with the reading that led to the change.

The rule
~~~~~~~~

The span now ends before the cycle in which the first lane to finish takes the final beat of its last window in the
measurement, as it starts after the fill (Testbench, Figures). Nothing else in the count changed. The bench keeps, for
each lane, the covered cycles and indices before its latest beat with a window end, and at ``M 0`` takes those of the
lane that finished first. A measurement that ends before any lane has finished, or that holds a core reset, fails the
run. The monitor keeps every covered edge, counts the span's edges as the figure does and the rest apart as the drain,
still accounts for every slot of both, and finds the span's end on its own from the lanes' taken beats (Testbench,
Idle slots).

A reading of the first form of the change (commit ceec27a), with probe cases, found four faults, fixed in commit
30f55ad (Design review, T3 to T6). A core reset inside a measurement made the bench count the reset's lost windows as
finished and print a figure. The monitor took a record at the expansion's input as the next window even when no window
waited, where that record is the beat's own second window (six such two-end beats in the runs of ``design.json``, none
on the workload). It missed a measurement that ended in the same step as the next began, and nothing but the bench
itself checked where the span ends, so a bench that kept the drain would have passed. The figures and counts of this
section are the same with both commits.

.. list-table::
   :header-rows: 1

   * - Run
     - Earlier span
     - Without the drain
     - Span cycles
     - Idle slots in the span, by cause
     - Drain
   * - Workload, release 1.0's RTL (e49b9ae)
     - 31,949
     - 31,950
     - 3,741
     - 185: ``deal_validity`` 45, ``deal_stream`` 40, ``two_ends_reload`` 40, ``late_record`` 34, ``child_stream``
       16, ``two_ends`` 10
     - 1 cycle, 28 children; lane 3's final beat of 4, 4 slots ``deal_input``
   * - Workload, release 1.5's design files
     - 31,995
     - 31,996
     - 3,732
     - 14: ``two_ends`` 14 (lane 0 12, lane 2 2)
     - 1 cycle, 31 children; lane 3's final beat of 7, 1 slot ``deal_input``
   * - ``long``, release 1.5
     - 31,996
     - 31,996
     - 4,640
     - 16: ``child_stream`` 16 (lane 0)
     - 1 cycle, 32 children

Release 1.0's RTL still misses the goal by 50 indices per 1,000 cycles: the rule takes out the drain's slots and
nothing that a design loses. The earlier count of 189 slots on that RTL (Idle slots of the workload, above) is the 185
of the span and the 4 of the drain. Release 1.5's design still misses by 4, with every idle slot a ``two_ends`` slot.

Under the new rule the seven fixed chunk lengths give the figures below (``make idle-counts``). At 176, 208 and 240
parents the lane that finishes first ends with a beat of 3 children, whose 5 empty slots are now left out; at the other
lengths the drain's beat is full.

.. list-table::
   :header-rows: 1

   * - Run
     - Earlier span
     - Without the drain
     - Span cycles
     - Idle slots in the span
     - ``two_ends`` slots
   * - ``fixed160``
     - 31,905
     - 31,905
     - 1,874
     - 178
     - 0
   * - ``fixed176``
     - 29,446
     - 29,447
     - 2,030
     - 5,181
     - 0
   * - ``fixed192``
     - 31,902
     - 31,902
     - 1,892
     - 184
     - 0
   * - ``fixed200``
     - 31,991
     - 31,991
     - 1,871
     - 16
     - 0
   * - ``fixed208``
     - 30,100
     - 30,102
     - 1,998
     - 3,792
     - 0
   * - ``fixed240``
     - 30,115
     - 30,117
     - 1,993
     - 3,752
     - 0
   * - ``fixed256``
     - 31,978
     - 31,978
     - 1,893
     - 40
     - 0

What a third window a beat could recover
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The monitor lists each beat of the span that left ``two_ends`` slots. On the workload with release 1.5's design files
(edges as the bench counts them; windows in children, with the slots of the first window in that beat):

.. list-table::
   :header-rows: 1

   * - Lane
     - Made at edge
     - Taken at edge
     - Windows in the beat
     - Idle slots
     - Next window
     - Next record at the expansion's input
   * - 0
     - 622
     - 625
     - 60 (4 slots) and 1
     - 3
     - 46
     - ready
   * - 0
     - 755
     - 758
     - 57 (1 slot) and 4
     - 3
     - 82
     - ready
   * - 0
     - 1,911
     - 1,914
     - 60 (1 slot) and 6
     - 1
     - 73
     - ready
   * - 0
     - 2,881
     - 2,884
     - 48 (1 slot) and 2
     - 5
     - 55
     - ready
   * - 2
     - 511
     - 514
     - 57 (1 slot) and 5
     - 2
     - 53
     - ready

Totals: 5 beats and 14 slots. In every one of them a window waited behind the active one and the next window's record
was at the expansion's input (``win_valid``, less a record already copied) in the cycle the beat was made, and the next
window holds more children
than the beat had slots left. A third window a beat would therefore have filled all 14 slots in this run, and no beat
needs a fourth. Filling them would give 119,424 children in 3,732 cycles, exactly 32,000, but that is an estimate from
the counts: each beat filled moves the beats after it, and the change was not built.

Release 1.0's RTL has 4 such beats with 10 slots (lane 0 at edges 627, 761 and 2,889, lane 3 at 3,588), all with the
next record ready and a next window of 45 to 82 children, so a third window would fill all 10 there too.

None of the seven fixed-length runs has a ``two_ends`` slot, so a third window recovers nothing there. ``fixed160``
and ``fixed192`` do count ``two_ends_reload`` slots (40 and 8): the expansion is empty in the cycle after a beat that
closed two windows in all eight slots while the next record waited, which the reload copy was to remove. Their cause
was found in release 2.0 (below), and the losses at these lengths are mostly the dealing's (above).

With this bench the sign-off's bench, placement and goals checks were rerun at both levels and recorded, and its
function checks rerun (Release runs, Release 1.5 with the bench of commit 30f55ad). ``signoff/pending`` carries the
new figures.

Three windows a beat (release 2.0)
----------------------------------

Release 2.0's lane lets a beat hold up to three windows, with the window reader's held record as the third, and its
reader takes the next header row while a record waits (Design plan, Throughput measurement and three windows a beat).
The figures below are runs of commit 0f01083 with the locked bench, the same workload and the same checks as
release 1.5 (``make idle-counts``, ``make throughput-fixed``).

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.5
     - Release 2.0
     - Idle slots of release 2.0 by cause
   * - ``workload``
     - 31,996 (14 idle, all ``two_ends``)
     - **32,000**, 119,424 children in 3,732 cycles
     - none
   * - ``long``
     - 31,996
     - 31,996
     - 16 ``child_stream`` (lane 0)
   * - ``fixed160``
     - 31,905
     - 31,956
     - 74 ``deal_stream``, 8 ``two_ends_reload``
   * - ``fixed176``
     - 29,447
     - 29,462
     - 5,146 ``deal_stream``
   * - ``fixed192``
     - 31,902
     - 31,953
     - 80 ``deal_stream``, 8 ``two_ends_reload``
   * - ``fixed200``
     - 31,991
     - 31,991
     - 16 ``deal_stream``
   * - ``fixed208``
     - 30,102
     - 30,109
     - 3,640 ``deal_stream``, 136 ``deal_credit_other``
   * - ``fixed240``
     - 30,117
     - 30,130
     - 2,983 ``deal_stream``, 616 ``deal_credit_other``, 126 ``front_end``
   * - ``fixed256``
     - 31,978
     - 31,987
     - 24 ``deal_stream``

No beat of the workload's span left a slot after its last window end. Four beats took a third window (lane 0 at
expansion cycles 622, 2,215 and 2,880, lane 2 at 511), and none of those third windows closed in its beat, so the
workload has no beat with three window ends. The workload's drain keeps its one ``deal_input`` slot, outside the span.
Release 1.0's RTL still gives 31,950 with 185 idle slots by the same causes as before (``make idle-release10``).

The first form of the change, without the reader's header register, failed the latency run's check of beats after
two window ends (out0 at cycle 3,375): a beat closed a window of 57 children and a one-slot window in all eight slots,
and the next record came a cycle later because the reader had taken its header a cycle after the record before was
copied. That cycle was also the cause of the ``two_ends_reload`` slots of ``fixed160`` (40 in release 1.5). The
header register removes it. The 8 slots left in ``fixed160`` and ``fixed192`` are one cycle of lane 3 at start-up,
after a beat that closed the active window and the chunk's one-parent window in all eight slots, where the next
window was dealt exactly one front-end latency before the expansion needed it, while the distributor dealt the other
three lanes. The losses at these lengths stay those of the dealing.

A beat with three window ends uses up the held record, so the lane's next beat follows up to four cycles later
(Interface specification, Beats after two window ends). ``+test=beats_follow`` makes 96 such beats with every output
ready, and the 82 whose next window was complete at the input 64 cycles before all followed at exactly four cycles
(``make beat-shapes``). Just after a longer hold the lane's window tracker can still be full, so the reader cannot take
the next header early: the first three-end beats after the hold of ``+test=beats_held`` followed six cycles later.

Not checked
-----------

The fixed-length runs are not among the twelve runs of ``design.json`` that the sign-off runs. ``make
throughput-fixed`` (in ``make signoff``) runs the seven of them in Verilator and holds each to 32,000 indices per
1,000 cycles wherever the input port can carry that rate, which it can at every one of these lengths (33,000 at 176
parents, the least). All seven miss, so the check stands in ``signoff/pending`` as ``throughput_fixed``. The monitor
reads the lanes' internals, which the sign-off's bench check refuses, so it runs by hand only. The dealing rule's
trials were checked by the bench and, for the last form, by layout; neither had the sign-off's equivalence, mutants
or deck checks.
