Throughput: fixed chunk lengths and idle slots
==============================================

The workload gives 31,949 indices per 1,000 cycles against the goal of 32,000. The first reading put the loss
on output beats that hold at most two window ends. The bench now counts each lane's idle output slots by cause over
exactly the cycles that the figure covers (``tb/nlf_idle_monitor.sv``, Testbench, Idle slots), and runs chunks of
one length at three children a list to see how strict rotation shares the windows. All runs below are Verilator
runs of commit f5603e3, with all outputs ready.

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
the validity broadcast mostly causes, need more validity-link bandwidth. The goal stays listed as missed, with this
cause. The changes above were not built.

Not checked
-----------

The fixed-length runs are not among the twelve runs of ``design.json`` that the sign-off runs, and the monitor
reads the lanes' internals, which the sign-off's bench check refuses, so both run by hand only.
