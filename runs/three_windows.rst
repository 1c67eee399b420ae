Three windows a beat: lane runs 10 to 12 and top routes 19 to 22
================================================================

Release 2.0 lets a lane's beat hold up to three windows (Design plan, Throughput measurement and three windows a
beat). The lane was synthesized as a trial and placed before any routing, then laid out in three runs, and the top
in four routes on the lanes of those runs. All ran at ``THREADS=8``.

Trial synthesis
---------------

The first form of the change kept 84 flops of counts for the held record and selected the third window's compare
with the exact slot masks. A reading of that RTL (Design review, W5 to W11) led to the second form, committed as
64a7dae, which keeps 53 flops of counts and takes the third window's side from the sign and low bits of the waiting
window's sum. Both were synthesized at SS with ideal clocks, before any repair.

.. list-table::
   :header-rows: 1

   * - Lane
     - Cells
     - Registers
     - Area with SRAMs (um2)
     - Final utilization
   * - release 1.5
     - 17,354
     - 4,940
     - 6,803.3
     - 52.53% (lane run 9)
   * - first form
     - 18,479
     - 5,169
     - 6,968.3
     - 53.99%, 53.69% without spares (lane run 10)
   * - second form (64a7dae)
     - 18,161
     - 5,131
     - 6,929.0
     - 53.45%, 53.15% without spares (lane runs 11 and 12)

The projection from the first form's placement (52.4% placed) was within the floorplan check's 52 +/- 2, so both
forms were laid out. Most of the first form's extra cell area after routing came from hold buffers in the input
buffer's entries (2,326 against 1,866 in lane run 9), which the second form did not repeat (1,765).

Placed timing of the allocation loop
------------------------------------

``make lane-loop-paths`` reads the placed lane at SS with the sign-off's derates and uncertainty, scan and clock gates
in. On the second form:

.. code-block:: text

   Startpoint: u_reader.record_total[7]$_DFFE_PP_
   Endpoint: u_back.u_expand.active_remaining[11]$_SDFFE_PP0P_
                                 49.3   slack (MET)
   Startpoint: u_back.u_expand.waiting_valid$_SDFF_PP0_
   Endpoint: u_back.u_expand.active_remaining[11]$_SDFFE_PP0P_
                                 84.2   slack (MET)
   Startpoint: u_back.u_expand.active_position[0]$_SDFFE_PP0P_
   Endpoint: u_back.u_expand.compare_ended[103]$_DFF_P_
                                 55.9   slack (MET)

The loop's worst path starts at the reader's total, through the record's own slots when no window waits, as it did
before the change. The held record's counts reach the loop with 394 ps to spare. The worst path of the whole placed
lane is the intersect's index add (46.4 ps). The first form's loop had 116.8 ps from its own registers.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - RTL and flow
     - Result
   * - lane run 10
     - first form, signal wires from M1
     - SS setup +24.1 ps, FF hold +10.1 ps, 53.99% utilization; not signed off
   * - top route 19
     - on lane run 10, density 0.55
     - SS setup +51.0 ps, FF hold +6.8 ps; not signed off
   * - lane run 11
     - 64a7dae, signal wires from M1
     - SS setup +49.4 ps, FF hold +9.4 ps, 53.45%; whole sign-off failed drc (V0.M1.AUX.3 at 94.04, 94.37 um) and
       record
   * - top route 20
     - on lane run 11, density 0.55
     - SS setup +61.4 ps, FF hold +10.0 ps; not signed off
   * - lane run 12
     - signal wires from M2 (25d62ab)
     - SS setup +49.1 ps, FF hold +8.9 ps, 0 router markers, 53.45%; whole sign-off SIGNOFF PASS, recorded
   * - top route 21
     - on lane run 12, density 0.55
     - stopped at its global route gate: one gcell edge over the adjusted capacity
   * - top route 22
     - on lane run 12, density 0.53 (de28be5)
     - SS setup +48.7 ps, FF hold +8.8 ps, 0 router markers; whole sign-off SIGNOFF PASS, recorded

The V0 rule at an AOI21x1
-------------------------

Lane run 11 passed every check of its whole sign-off but drc and record. The deck found one marker of rule
V0.M1.AUX.3 inside ``remap2791`` (an AOI21x1) at 94.04, 94.37 um, where the router's M1 patch at the cell's pin meets
its V0, as OR2x2 did in lane run 4 and the top's pins did in top sign-off 3. The lane's detailed routing now starts the
signal wires at M2 and reaches the M1 pins by V1 only, as the top's does. Lane run 12, so routed, has the same cells
and no marker in the deck's sample, with setup and hold within 0.5 ps of run 11.

The top's global route on lane run 12
-------------------------------------

The lane's new timing views moved the top's repair, and top route 21 stopped at its gate:

.. code-block:: text

   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
   Error: top_route.tcl, 86 global route is not ready for detailed routing: overflow 1, setup 29.1 ps, hold 9.0 ps

The edge lies at 146.5, 200.1 um, between the north register files, where 94 hold buffers on the staging FIFO's inputs
stood within 4 um. Top route 22 placed the top at density 0.53 instead of 0.55 to spread them, and its global route
had no overflow (setup +18.2 ps at SS, hold +6.5 ps at FF), with 1,492 hold buffers in the final top (1.6% of its cell
area).

Final figures
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 2.0
   * - Lane cells, final
     - 21,808, 3,460.3 um2
     - 22,414, 3,596.0 um2
   * - Lane utilization, final
     - 52.53% (52.23% without spares)
     - 53.45% (53.15% without spares)
   * - Lane hold buffers
     - 1,866, 4.1%
     - 1,765, 3.8%
   * - Lane setup at SS, hold at FF (flow)
     - +32.0 ps, +10.9 ps
     - +49.1 ps, +8.9 ps
   * - Lane scan chain 0
     - 4,909 flops
     - 5,100 flops
   * - Top cells, final
     - 36,613
     - 36,839, 6,252.0 um2
   * - Top setup at SS, hold at FF (flow)
     - +56.0 ps, +8.3 ps
     - +48.7 ps, +8.8 ps
   * - Lane taps at SS, FF
     - within 1.6 and 1.1 ps
     - within 1.0 and 1.1 ps

Sign-off
--------

The whole sign-off of lane run 12 and of top route 22 (top sign-off 9) ran with ``--record`` from the project's
folder on the builds of commits 25d62ab (lane) and de28be5 (top), with ``-j 6``, and wrote the figures of ``runs/signoff.csv``. The
two later runs of the extra bench (``beats_pairs``, ``tiles_parent``) were then added and the function checks rerun at
both levels in folders of their own: lock, design, bench, coverage, mutants and faults pass, and the top's mutants
keep only the two survivors that ``tb/README.rst`` argues unreachable.

.. code-block:: text

   SIGNOFF PASS nlf_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   PASS  drc          3 of 3 items passed, 1935 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS nlf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane (run 12)
     - Top (sign-off 9)
   * - Setup at SS, hold at FF (sign-off, worst mode)
     - +51.7 ps, +8.8 ps
     - +49.1 ps, +7.9 ps (estimates: SRAM views)
   * - Static IR drop (estimate)
     - 0.19% (1.30 mV)
     - 1.38% (9.69 mV)
   * - Power on the workload (estimate)
     - 26.56 mW
     - 173.17 mW
   * - ``bench_indices_per_kcycle``
     - 32,000
     - 32,000 (goal at least 32,000)

Flat timing of both levels (``make flat-timing``): ``func`` setup +52.9 ps at SS and hold +8.9 ps at FF, ``shift``
+150.7 ps and +8.9 ps; core insertion 405.2 ps at SS (a lane SRAM clock pin) and 240.3 ps at FF, skew 68.7 ps at SS.
The droop estimate (``make droop``) stays over its budget: 30.5% in a lane and 69.2% in the top from the decaps
alone.

Not checked
-----------

The deck ran on its sample of windows only (36 of the lane's 156). The first form's layouts (lane run 10, top route
19) and lane run 11's top (route 20) had no sign-off of their own, and their figures are those of the flow's reports.
