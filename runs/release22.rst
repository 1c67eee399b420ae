Release 2.2: count field, descriptor table and ring node, lane run 13 and top route 23
=======================================================================================

Release 2.1's RTL (release 2.0 with the lane patch of ECO 2) showed three defects at the ports of ``nlf_top``. The
mend is in the RTL, the reference model, the case generator and the Interface specification, ECO 2's change of the
lane's register block joined the RTL, and both levels were laid out again with release 2.0's flow. All runs used
``THREADS=8``.

Defects and mends
-----------------

The distributor put ``count - 1`` of a last offset beat into the window header in five bits, and the lane keeps bits
3:0 as the index of the window's final offset. Count 0 became 15, so a chunk without parents waited for the bits of
15 parents that never came and stopped its lane until a core reset, and counts 17 to 31 became 0 to 14, so the
window's parents ended early and children went to the wrong parents. The offset stage took the final offset for the
``beyond_length`` check from count bits 6:3, with the same error. Both now take index 0 for count 0 and 15 for counts
16 to 31 (Interface specification, Input stream). The model had refused these counts as undefined and now reads them
by the same rule.

The descriptor table granted a descriptor write in every cycle that had one, ahead of the error record's level lookup
and of a ring read of ``DESC_*``, and the distributor takes a descriptor in every cycle when each one carries
``s_axis_tlast``. A run of such descriptors therefore held both readers off until it ended: a ring read answered after
the ring's 24-cycle bound, and ``ERR_LEVEL`` could read the level of a later chunk that had taken the same tag. A reader
that lost the last cycle now holds the next descriptor back for a cycle (``write_hold``), so a lookup is granted within
2 core cycles of its request and a ring read within 3. A stream that keeps the chunk order never has two descriptors
on consecutive cycles, so the workload's figures are unchanged (32,000 indices per 1,000 cycles, latency 16).

In the ring node the core side kept serving an access after a ring reset had withdrawn its request, and raised its
acknowledge with that access's data when the access completed. The ring side raises the next request as soon as its
synchronized acknowledge is low, so the next request could meet the old acknowledge, take the old data, and never be
carried out. The core side now marks an access whose request falls while it is served, and gives it no acknowledge.
The next request is taken once that access has finished. The node is common to the top and the lanes, so both
changed.

Tests
-----

Each defect has a run of the top-level bench that fails on release 2.1's RTL and passes on release 2.2's (``make
bench-release21``), and the ring node and the descriptor table have directed benches of their own (``tb/README.rst``,
Runs of the offset count, the descriptor table and the ring node; Ring node; Descriptor table).

.. list-table::
   :header-rows: 1

   * - Run
     - Release 2.1's RTL
     - Release 2.2's RTL
   * - ``offset_count``
     - ``watchdog: no progress for 20000 cycles with 0 input beats and 1/0/0/0 slot runs pending``
     - pass, 33,633 cycles
   * - ``descriptor_run``
     - ``no response to ring request 0010 within 24 ring cycles``
     - pass, 12,253 cycles
   * - ``ring_reset_access``
     - ``ring response to 4012: data 0104, expected db67 under mask ffff``
     - pass, 16,203 cycles
   * - ``make ring-node`` (two seeds)
     - fails in every run: the write after a ring reset is answered with the dropped access's data, and its read-back
       fails
     - pass; in seed 1, 40 accesses dropped while the core still served them, 49 after it had finished, 12 before it
       took them
   * - ``make table-arbiter`` (two seeds)
     - not run (release 2.1's table has no ``write_hold``)
     - pass; a hold after a granted lookup and a table that never holds fail, as they must

The ring reset of ``ring_reset_access`` cannot reach node 0 while its core side still serves the read on release
2.2's RTL, since the table read now ends 24 to 29 core cycles after the header's ring edge and the reset reaches the
node 30 cycles after it at the earliest. That run fails on release 2.1 because the read lasted until the run of
descriptors ended. The node's withdrawn access is reached by the ring node's bench alone, and it is the only code that
the lane's sign-off bench leaves uncovered (``nlf_ring_node.v`` lines 201 and 202).

Layouts
-------

The flow is release 2.0's, with one addition. Lane run 13's routed wires took a repair inverter (``rebuffer1337``,
INVx1) driving 130 um of wire to a write data pin of the odd window SRAM to 339.4 ps of slew at SS, against the limit
of 320 ps, where global route had estimated it within the limit. The lane's ECO stage now swaps a driver within 5% of
its slew limit on the routed wires for its LVT twin, as the top's ECO stage already did (``flow/slew_swap.tcl``), which
needs no new wiring. The swap cleared it, and the sign-off's electrical check passed.

.. code-block:: text

   slew: rebuffer1337 from INVx1_ASAP7_75t_R to INVx1_ASAP7_75t_L, -19.4 ps under the limit
   drivers swapped for slew: 1

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 and 2.1
     - Release 2.2
   * - Lane: synthesized cells, registers
     - 18,161, 5,131
     - 18,356, 5,132
   * - Lane: final cells, cell area
     - 22,414, 3,596.0 um2 (lane run 12)
     - 22,841, 3,635.4 um2 (lane run 13)
   * - Lane: utilization, without spares
     - 53.45%, 53.15%
     - 53.72%, 53.42% (52 +/- 2 in the floorplan check)
   * - Lane: setup at SS, hold at FF (extracted, flow)
     - +49.1 ps, +8.9 ps
     - +45.6 ps, +10.5 ps
   * - Lane: setup, hold (sign-off)
     - +51.7 ps, +8.8 ps (release 2.1: +52.6 ps, +8.8 ps)
     - +47.2 ps, +10.2 ps
   * - Lane: hold buffers
     - 3.8% of cell area
     - 1,967 cells, 4.1% of cell area
   * - Lane: static IR drop (estimate)
     - 0.19%
     - 0.17%
   * - Top: synthesized cells, registers (lanes as macros)
     - 28,884
     - 28,847, 10,098
   * - Top: final cells, cell area
     - 36,839, 6,252.0 um2 (top route 22)
     - 36,472, 6,243.5 um2 (top route 23)
   * - Top: setup at SS, hold at FF (extracted, flow)
     - +48.7 ps, +8.8 ps
     - +48.8 ps, +9.0 ps
   * - Top: setup, hold (sign-off)
     - +49.1 ps, +7.9 ps
     - +53.4 ps, +8.6 ps (estimates: SRAM views)
   * - Top: static IR drop (estimate)
     - 1.38%
     - 1.38%
   * - Lane taps at SS, FF
     - within 1.0 and 1.1 ps
     - within 1.6 and 1.7 ps
   * - Flat ``func``: setup at SS, hold at FF
     - +52.9 ps, +8.9 ps
     - +55.4 ps, +9.3 ps
   * - Flat ``shift``: setup at SS, hold at FF
     - +150.7 ps, +8.9 ps
     - +141.1 ps, +9.3 ps
   * - Core insertion at SS, skew at SS
     - 405.2 ps, 68.7 ps
     - 430.2 ps, 51.2 ps
   * - Scan chains: each lane's chain 0, top chain 4
     - 5,100, 10,064 flops
     - 5,101, 10,066 flops
   * - Spare cells: worst cell to the nearest and second complete cluster
     - lane 17.2 and 35.8 um, top 17.3 and 36.6 um
     - lane 17.2 and 35.8 um, top 17.3 and 36.2 um
   * - Router markers, global route overflow over real capacity
     - 0, 0 at both levels
     - 0, 0 at both levels (the lane's global route left 11 edges over the 25% adjusted capacity, each with free
       tracks)

The lane's LEF is the same file as release 2.0's, byte for byte (compared with a build of commit 7529655's lane), so
the top's pins, outline and floorplan are unchanged. Each ring node holds one more flop, and the descriptor table one.

Sign-off
--------

The whole sign-off of both levels first ran with ``--record`` on the project's build of commit 2170734 and wrote the
figures of ``runs/signoff.csv`` (the lane from a clone of that commit with the same build, so that the two runs wrote
files of their own). ECO 2's logic had raised the lane's excepted endpoints from 276 to 340, the figure that release
2.1's lane configuration had recorded, so the lane's record check failed until the new figures were written. The
release run then gave SIGNOFF PASS for both levels from a clean clone (``runs/release.rst``), and ``signoff run
--release`` in the project's folder as well. Its mutants check leaves survivors 16, 91 and 96 of its draw:
``split_count`` catches the split-count mutant that the first run's draw had left, and the descriptor table's bench
catches 91 (``tb/README.rst``, Surviving mutants).

.. code-block:: text

   SIGNOFF PASS nlf_lane: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   PASS  drc          3 of 3 items passed, 2135 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS nlf_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane (run 13)
     - Top (route 23)
   * - Setup at SS, hold at FF (sign-off, worst mode)
     - +47.2 ps, +10.2 ps
     - +53.4 ps, +8.6 ps (estimates: SRAM views)
   * - Static IR drop (estimate)
     - 0.17% (1.21 mV)
     - 1.38% (9.68 mV)
   * - Power on the workload (estimate)
     - 26.66 mW
     - 173.85 mW
   * - RTL coverage, lines and branches (the design's own bench)
     - 99.6%, 99.7%
     - 99.8%, 99.6%
   * - Mutants caught, all and control (release run)
     - 100%, 100%
     - 96.7%, 90.0%
   * - ``bench_indices_per_kcycle``
     - 32,000
     - 32,000 (goal at least 32,000)

The droop estimate (``make droop`` on these sign-off reports) stays over its budget: 31.4% in a lane and 68.0% in the
top from the decaps alone (34.4 and 30.5 pF), 15.5 to 24.5% and 22.8 to 45.1% with the cells' own capacitance.

Not checked
-----------

The deck ran on its sample of windows only. The droop estimate was made again from this sign-off's power (``make
droop``) and stays over its budget. ``ring_reset_access`` does not reach the withdrawn access at node 0 (above). The
descriptor table's bench catches a mutant that the sign-off's bench cannot (``tb/README.rst``, Surviving mutants).
