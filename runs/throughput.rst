Throughput: fixed chunk lengths and idle slots
==============================================

Release 1.0's RTL gives 31,949 indices per 1,000 cycles on the workload against the goal of 32,000, and the design
with the two expansion changes below gives 31,967. The first reading put the loss
on output beats that hold at most two window ends. The bench now counts each lane's idle output slots by cause over
exactly the cycles that the figure covers (``tb/nlf_idle_monitor.sv``, Testbench, Idle slots), and runs chunks of
one length at three children a list to see how strict rotation shares the windows. All runs in the first two sections are
Verilator runs of commit f5603e3 (release 1.0's RTL), with all outputs ready.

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

Three changes followed the counts above, each at its own cause. The two in the expansion are in the design, and the
third is a trial. All figures are Verilator runs with all outputs ready, the idle slots from the monitor.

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

Validity rows on demand (trial)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Reload copy
     - Late record
     - Both expansion changes (design)
     - Rows on demand
     - All three
   * - ``indices_per_kcycle``, workload
     - 31,949
     - 31,960
     - 31,952
     - 31,967
     - 31,970
     - 31,989
   * - Idle slots, workload
     - 189
     - 149
     - 176
     - 120
     - 109
     - 39
   * - ``fixed176``
     - 22,055
     - 22,055
     - 22,055
     - 22,055
     - 29,346
     - 29,348
   * - ``fixed240``
     - 30,021
     - 30,021
     - 30,021
     - 30,021
     - 30,108
     - 30,108
   * - ``first_index_latency``
     - 16
     - 16
     - 16
     - 16
     - 16
     - 16

.. list-table:: Idle slots of the workload by cause
   :header-rows: 1

   * - Cause
     - Release 1.0
     - All three
   * - Next window dealt late: validity beat waiting for broadcast room
     - 45
     - 0
   * - Next window dealt late: distributor busy with the beats ahead
     - 40
     - 18
   * - Next window dealt late: no beat at the input
     - 4
     - 4
   * - Empty expansion cycle after a beat closed by its second window end
     - 40
     - 0
   * - Beat closed by its second window end
     - 10
     - 17
   * - Next record completed in the cycle the window closed
     - 34
     - 0
   * - Child bits of a present row not yet streamed
     - 16
     - 0

.. code-block:: text

   IDLE lane 0 cycles 3736 children 29876 idle 12: two_ends 12
   IDLE lane 1 cycles 3736 children 29888 idle 0:
   IDLE lane 2 cycles 3736 children 29886 idle 2: two_ends 2
   IDLE lane 3 cycles 3736 children 29863 idle 25: two_ends 3 deal_input 4 deal_stream 18
   IDLE total cycles 3736 children 119513 idle 39

With both expansion changes the workload gives 31,967, and 120 idle slots are left: the late deals (89), the two-end
rule (15) and child bits not yet streamed (16). With all three it gives 31,989 against the goal of 32,000, which needs
no idle slot at all in the covered cycles. Of the 39 left, 17 come from the output encoding, whose beats hold at most
two window ends (Interface specification, Output streams), 4 from cycles with no beat at the input, and 18 from lane
3's next window dealt while the distributor was busy with the beats ahead. At 176 parents a lane takes 12 rows a chunk
instead of 24 with the third change, so that run reaches the rotation limit of the design plan (29.3) instead of the
link's 22.0. The long run then gives 31,996 (32,000 before), since rows of the long lists arrive a little later behind
the link's credit waits.

Layout of the changes
~~~~~~~~~~~~~~~~~~~~~

The expansion changes add no logic ahead of the output, skid or encode registers. The select of the active window's
229 data registers now comes from the waiting window's 13-bit add and its zero test instead of a register, and a 2:1
multiplexer stands in front of the second window's fields on their way to the compare stage. The lane laid out with
both (lane run 7) is recorded in the table of runs.

The third change adds two beat buffers of 512 bits to the top (about 2,050 cells and 1,070 registers) and the lane
input ``dist_vld_first``. Laid out with all three changes, the top reached global route with setup +33.7 ps at SS and
hold +10.1 ps at FF, and 2 gcell edges over the global router's adjusted capacity by one track each, in the spine's
middle. With the spine widened to 62.64 um to hold the larger top at the density of route 14, 4 such edges were left
(setup +36.1 ps, hold +11.7 ps), all with free tracks. The flow starts detailed routing only at zero overflow, so that
top was not routed, and the third change is not in the design. Its RTL, case and document changes are kept as
``runs/trials/validity_rows_on_demand.patch`` (against commit 38eb87d).

Beats after two window ends
~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the reload copy, the mutants check drew a mutant that turns the copy off. Every slot still leaves in order with the
same contents, one cycle later after each two-end beat, so no run caught it. The specification now states when a
two-end beat is followed by a beat in the next cycle (Interface specification, Beats after two window ends), and the
latency run checks it on 28 such beats in a section of its own, which catches the mutant. The rule's bounds (a first
window of at least seven beats, a next window dealt at least 64 cycles before) were set from runs of the changed RTL:
with first windows of four to six beats the window reader's three cycles a record still leave gaps. The release 1.0 RTL
fails that section through its reload cycle alone.

Not checked
-----------

The fixed-length runs are not among the twelve runs of ``design.json`` that the sign-off runs, and the monitor
reads the lanes' internals, which the sign-off's bench check refuses, so both run by hand only. The third change was
not checked by equivalence, gate-level simulation or the deck, and its bench runs were made in Verilator, with three
runs of an earlier version in the second simulator.
