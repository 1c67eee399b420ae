Release runs
============

Release 2.2 with the locked bench and cases
-------------------------------------------

Commit bcc4135 runs the locked ``tb/nlf_tb.sv`` and the locked case files unchanged, with ``ring.txt``,
``ring_children.txt`` and ``resets.txt`` in the specification's current form, which the generator writes byte for
byte. Its RTL, constraints, flow and stimulus are those of release 2.2. On 2026-12-25, in the project's folder on 15
cores:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make test`` (19:07 to 19:16 UTC)
     - exit 0; the committed cases are the generator's output (31 files), and ``make cases-check-bad`` fails on
       ``ring.txt`` alone with ``tests/cases/cases_check/expected_value.patch``; bench, coverage, mutants and faults
       pass at both levels; every directed bench, bad input and release 2.1 run as in release 2.2
   * - ``make lane-final-views lane-gds top-final top-gds top-views THREADS=8`` (19:07 to 19:12 UTC)
     - both levels from synthesis on; final DEFs identical to release 2.2's (below)
   * - ``signoff run signoff/nlf_lane.toml --only function -j 2``
     - design, bench, gatesim, coverage (lines 99.6%, branches 99.7%) and mutants (100.0%, control 100.0%) pass
   * - ``signoff run signoff/nlf_top.toml --only function -j 2``
     - design, bench, gatesim, coverage (lines 99.8%, branches 99.6%) and mutants (90.0%, control 85.0%, survivors
       16, 91 and 96) pass
   * - ``signoff run signoff/nlf_lane.toml --release -j 4`` (17 minutes)
     - SIGNOFF PASS, 30 passed; setup +47.2 ps, hold +10.2 ps; record within 2% of ``runs/signoff.csv``
   * - ``signoff run signoff/nlf_top.toml --release -j 8`` (28 minutes, after the lane's)
     - SIGNOFF PASS, 30 passed; setup +53.4 ps, hold +8.6 ps; levels on the lane report above; record within 2%

.. code-block:: text

   9d8d1a3ad73bf126618d7b59d7a65f83e2bdbef0c56cab7841f862f6e37f5d18  build/nlf_lane/final.def
   e1ff867b7ee87d01e64536bf7b216e56bb53014160c7c6d12a6a5583eec94c09  build/nlf_top/final.def
   the committed cases are the generator's output (31 files)
   FAIL ring.txt: differs from the generator's output
   the comparison fails on the case that tests/cases/cases_check/expected_value.patch changes, as it must
   SIGNOFF PASS nlf_lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS nlf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

At the release bars only the design's own bench counts for mutants, so the top's release run also names survivors 9,
15 and 99, which ``tiles_parent``, ``beats_pairs`` and ``split_count`` catch in the extra bench (``tb/README.rst``,
Surviving mutants). Its mutants check again could not try survivors for equivalence, as the README's list of
weaknesses says.

Release 2.2
-----------

``make signoff THREADS=8 SIGNOFF_JOBS=8`` ran on a clean clone of commit fe1568d, with ``build`` a link to an empty
folder, from 16:31 to 17:52 UTC on 2026-12-25 (81 minutes on 15 cores), beside the release runs of the sign-off in
the project's folder. It built both levels from their RTL, wrote the hand-off folder, ran the project's
own checks on the final layouts, then the whole sign-off of the lane and of the top and the droop estimate. The run
exited with status 0. Release 2.2 is commit fe1568d.

Its final DEFs are identical to those of lane run 13 and top route 23 (``runs/release22.rst``):

.. code-block:: text

   9d8d1a3ad73bf126618d7b59d7a65f83e2bdbef0c56cab7841f862f6e37f5d18  build/nlf_lane/final.def
   e1ff867b7ee87d01e64536bf7b216e56bb53014160c7c6d12a6a5583eec94c09  build/nlf_top/final.def

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - scan shift through every chain
     - pass: both lane chains (chain 0: 5,101 flops) and all six top chains (chain 4: 10,066)
   * - four-state reset check, cell shares
     - pass; lane utilization 53.72%, 53.42% without the spares; hold buffers 4.11% and 1.15%
   * - flat timing of both levels
     - ``func`` setup +55.4 ps at SS and hold +9.3 ps at FF, ``shift`` +141.1 ps and +9.3 ps; insertion 430.2 ps,
       skew 51.2 ps at SS
   * - throughput at fixed chunk lengths
     - open on its pending row (29,462 to 31,991, as before)
   * - idle slots, beat shapes
     - workload 32,000 with no idle slot; every beat shape seen in its run, no late beat after three window ends
   * - spare cells of both levels
     - pass: 19 and 22 clusters, worst logic cell 17.2 and 17.3 um from its nearest cluster, 35.8 and 36.2 um from
       its second
   * - lane registers, ring node and descriptor table benches; cases; release 2.1's RTL
     - pass; release 2.1's RTL fails ``offset_count``, ``descriptor_run`` and ``ring_reset_access``, and release 2.1's
       ring node fails the ring node bench, as they must
   * - every bad input
     - fails, as it must
   * - sign-off of ``nlf_lane``
     - SIGNOFF PASS: 29 passed, the planted fault, DRC, LVS and record among them
   * - sign-off of ``nlf_top``
     - SIGNOFF PASS: 29 passed, levels, goals (``bench_indices_per_kcycle`` 32,000), DRC, LVS and record among them;
       the mutants check leaves survivors 16, 91 and 96 (``tb/README.rst``, Surviving mutants)
   * - droop estimate
     - lane 31.4% and top 68.0% of VDD from the decaps alone, against a budget of 10% (an estimate); the estimate
       fails on its bad inputs, as it must

.. code-block:: text

   scan shift: all 6 chains pass
   XCHECK PASS: 400 core and 40 ring cycles after reset, every control output known
   OPEN throughput-fixed (signoff/pending)
   release 2.1's RTL fails each of offset_count descriptor_run ring_reset_access, as it must
   SIGNOFF PASS nlf_lane: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   PASS  drc          3 of 3 items passed, 2135 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS nlf_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   exit 0 after 4859 s

The clean clone has no specification lock beside it, so its lock checks were not applicable there. In the project's
folder, on the same layouts, ``signoff run --release`` gave:

.. code-block:: text

   SIGNOFF PASS nlf_lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS nlf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lane's release run took 17 minutes with ``-j 4`` and the top's 39 with ``-j 6``, each beside the clean clone's
run, and both passed their lock and record checks.

Release 2.1
-----------

``make signoff THREADS=8 SIGNOFF_JOBS=8`` ran on a clean clone of commit 7dd3515, with ``build`` a link to an empty
folder, from 06:35 to 08:10 UTC on 2026-12-25 (94 minutes on 15 cores), beside the release runs of the two ECO
configurations in the project's folder. It built release 2.0 from its RTL, made ECO 2 on its lane, wrote the hand-off
folders of both releases, ran the project's own checks on the final layouts of both, then the whole sign-off of the
four configurations and the droop estimate. The run exited with status 0. Release 2.1 is commit 7dd3515.

Release 2.0's final DEFs keep their checksums, and the changed lane's DEF is that of the ECO record
(``runs/eco2_lane.rst``). The changed top's DEF is release 2.0's:

.. code-block:: text

   3169fc44a86c27f4081f58d8684eb4eb39454a1c3769561a15d298128cba4301  build/nlf_lane/final.def
   396b10debe1a4547e6dbd2324bd9b057911d67e4d0359b8b2d7c150e589ffced  build/nlf_top/final.def
   3dfa1a25654321d3ba9180c9c3628c422a27ff659d76631402b007effd5465de  build/nlf_lane_eco2/final.def
   396b10debe1a4547e6dbd2324bd9b057911d67e4d0359b8b2d7c150e589ffced  build/nlf_top_eco2/final.def

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - release 2.0's own checks
     - as in Release 2.0 below; throughput at fixed chunk lengths open on its pending row
   * - ECO 2's register runs, cases and patched bench
     - pass; release 2.0's RTL and the planted fault ``clear_wins`` fail the register runs, and release 2.0's RTL
       fails ``errors_clear`` and ``ring_children`` of the patched cases, as they must
   * - scan shift, reset check and cell shares of release 2.1
     - pass: both lane chains and all six top chains; utilization 53.45%
   * - flat timing of release 2.1
     - ``func`` +52.9 ps setup at SS and +8.9 ps hold at FF, ``shift`` +150.7 ps and +8.9 ps
   * - spare cells of release 2.1's lane
     - pass: 13 used spares in clusters 13 and 18, 17 complete clusters left, their reach reported
   * - masks
     - only M2, V1, V2 and M3 differ, at the lane and the top; the comparison fails with M2 held frozen, as it must
   * - the top's layout
     - release 2.0's DEF, netlist and parasitics, byte for byte
   * - sign-off of ``nlf_lane`` and ``nlf_top``
     - SIGNOFF PASS, 29 passed each
   * - sign-off of ``nlf_lane_eco2``
     - SIGNOFF PASS: 29 passed, frozen, equivalence, goals, DRC, LVS and record among them
   * - sign-off of ``nlf_top_eco2``
     - SIGNOFF PASS: 30 passed, frozen, levels, goals, DRC, LVS and record among them
   * - droop estimate
     - lane 30.5% and top 69.2% of VDD from the decaps alone, as in release 2.0 (an estimate); it fails on its bad
       inputs, as it must

.. code-block:: text

   OPEN throughput-fixed (signoff/pending)
   PASS every frozen layer is equal
   PASS every frozen layer is equal, and every cell places the same instances
   the mask comparison fails when M2 is held frozen, as it must
   SIGNOFF PASS nlf_lane: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   SIGNOFF PASS nlf_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS nlf_lane_eco2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS nlf_top_eco2: 30 passed; not applicable: lock, antenna, rebuilt, faults

In the project's folder, on the same layouts, ``signoff run --release`` gave SIGNOFF PASS for both ECO
configurations, with the lock and record checks passing:

.. code-block:: text

   SIGNOFF PASS nlf_lane_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS nlf_top_eco2: 31 passed; not applicable: antenna, rebuilt, faults

The lane's release run took 12 minutes and the top's 41, with ``-j 4``. The clean clone has no specification lock
beside it, so its lock checks were not applicable there.

Release 2.0
-----------

``make signoff THREADS=8 SIGNOFF_JOBS=8`` ran on a clean clone of commit 7529655, with ``build`` a link to an empty
folder, from 03:03 to 03:55 UTC on 2026-12-25 (52 minutes on 15 cores, 8.4 GB at most), beside the release runs of
the sign-off in the project's folder. It built both levels from their RTL, the hand-off folder and the project's own
checks on the final layouts, then ran the whole sign-off of the lane and of the top and the droop estimate. The run
exited with status 0. Release 2.0 is commit 7529655.

Its final DEFs are identical to those of lane run 12 and top route 22 (``runs/three_windows.rst``):

.. code-block:: text

   3169fc44a86c27f4081f58d8684eb4eb39454a1c3769561a15d298128cba4301  build/nlf_lane/final.def
   396b10debe1a4547e6dbd2324bd9b057911d67e4d0359b8b2d7c150e589ffced  build/nlf_top/final.def

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - scan shift through every chain
     - pass: both lane chains (chain 0: 5,100 flops) and all six top chains (chain 4: 10,064)
   * - four-state reset check, cell shares
     - pass; lane utilization 53.45%, 53.15% without the spares; hold buffers 3.75% and 1.57%
   * - flat timing of both levels
     - ``func`` setup +52.9 ps at SS and hold +8.9 ps at FF, ``shift`` +150.7 ps and +8.9 ps; insertion 405.2 ps,
       skew 68.7 ps at SS
   * - throughput at fixed chunk lengths
     - open on its pending row (29,462 to 31,991)
   * - idle slots, beat shapes
     - workload 32,000 with no idle slot; every beat shape seen in its run, no late beat after three window ends
   * - spare cells of both levels
     - pass: 19 and 22 clusters, worst logic cell 17.2 and 17.3 um from its nearest cluster, 35.8 and 36.6 um from
       its second
   * - every bad input
     - fails, as it must
   * - sign-off of ``nlf_lane``
     - SIGNOFF PASS: 29 passed, the planted fault, DRC, LVS and record among them
   * - sign-off of ``nlf_top``
     - SIGNOFF PASS: 29 passed, levels, goals (``bench_indices_per_kcycle`` 32,000), DRC, LVS and record among them
   * - droop estimate
     - lane 30.5% and top 69.2% of VDD from the decaps alone, against a budget of 10% (an estimate); the estimate
       fails on its bad inputs, as it must

.. code-block:: text

   scan shift: all 6 chains pass
   XCHECK PASS: 400 core and 40 ring cycles after reset, every control output known
   OPEN throughput-fixed (signoff/pending)
   SIGNOFF PASS nlf_lane: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS nlf_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The clean clone has no specification lock beside it, so its lock checks were not applicable; in the project's folder
they pass. In the project's folder, on the build of lane run 12 and top route 22 (the same DEF checksums), ``signoff
run signoff/nlf_lane.toml --release`` gave ``SIGNOFF PASS nlf_lane: 30 passed`` and ``signoff run
signoff/nlf_top.toml --release`` gave ``SIGNOFF PASS nlf_top: 30 passed`` (the lock and the record among them).

Release 1.5 still builds from its commit: on a clean clone of commit 19af9ec, ``make lane-gds lane-final-views
top-final THREADS=8`` gave final DEFs with the SHA-256 sums listed under Release 1.5 below (9b79c374...,
23755949...). Its sign-off was not run again.

Release 1.5 with the bench of commit 30f55ad
--------------------------------------------

Commits ceec27a and 30f55ad change the bench alone: its throughput figure leaves out the drain as it leaves out the
fill (Testbench, Figures; ``runs/throughput.rst``, The drain in the span). Release 1.5's design files, views and
layouts are unchanged, so neither level was laid out again and their whole sign-off was not rerun. In the project's
folder, with the build of the release run below, these checks were rerun on 2026-12-25 at both levels with the bench
of commit 30f55ad, with ``-j 4`` and an output folder of their own. The same commands with the bench of ceec27a gave
the same results and figures.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``signoff run signoff/nlf_lane.toml --only bench,placement,goals --record``
     - SIGNOFF PARTIAL, 3 passed: bench 16 of 16, placement, goals (``die_area_um2``); figures recorded in
       ``runs/signoff.csv``, of which only ``bench_indices_per_kcycle`` moved (31,995 to 31,996)
   * - ``signoff run signoff/nlf_top.toml --only bench,placement,goals --record``
     - SIGNOFF PARTIAL, 2 passed (bench 16 of 16, placement) and goals open on ``bench_indices_per_kcycle``
       (31,996, at least 32,000) with its pending row; figures recorded, only that one moved
   * - ``signoff run signoff/nlf_lane.toml --only lock,design,bench,coverage,mutants,gatesim,faults``
     - SIGNOFF PARTIAL, 7 passed: coverage 100% of lines and branches, gatesim 24 of 24, mutants 30 of 30 and
       20 of 20, the planted fault caught
   * - ``signoff run signoff/nlf_top.toml --only lock,design,bench,coverage,mutants,gatesim,faults``
     - SIGNOFF PARTIAL, 6 passed (faults N/A, none listed): coverage 100% of lines and 99.8% of branches, gatesim
       24 of 24, mutants 29 of 30 and 19 of 20, the two survivors those of ``tb/README.rst``

.. code-block:: text

   OPEN  goals        2 of 3 items passed, 0 s
           fail bench_indices_per_kcycle: 31996 (at least 32000) [open: 31,996 against 32,000, ...]
   figures: bench_indices_per_kcycle=31996 bench_first_index_latency=16 bench_cycles=8343 bench_latency_worst=16
   bench_long_indices_per_kcycle=31996 die_area_um2=76812 core_area_um2=13227 cell_area_um2=6261.9

The size, equivalence, layout, deck, timing, power, IR, levels and record checks were not rerun, since nothing that
they read changed; their results are those of the release run below. ``make throughput-fixed`` with this bench gives
the seven fixed-length figures of ``runs/throughput.rst`` (all under 32,000, open on their pending row).

Release 1.5
-----------

``make signoff THREADS=8 SIGNOFF_JOBS=8`` ran on a clean clone of commit 19af9ec, with ``build`` a link to an empty
folder, from 22:21 to 23:17 UTC (56 minutes on 15 cores, 8.5 GB at most). It built both levels from their RTL with the
spare cells and decaps, the hand-off folder, and the project's own checks on the final layouts, then ran the whole
sign-off of the lane and of the top, one after the other, and the droop estimate from their power. The run exited with
status 0. Release 1.5 is commit 19af9ec.

Its final DEFs are identical to those of lane run 9 and top route 18 (``runs/spares_decaps.rst``), built from commit
15ad20b, whose design files are the same:

.. code-block:: text

   9b79c374bb19ac3ac0a2c5826cc0b5584ba606f5434ba662ac8b7a4521742178  build/nlf_lane/final.def
   2375594918c8926801dea7cb45586ff39b72e88ac664edc034914f391fbcc7ee  build/nlf_top/final.def

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - scan shift through every chain
     - pass: both lane chains (chain 0: 4,909 flops with the 38 spare flops) and all six top chains (chain 4: 10,064)
   * - four-state reset check, cell shares
     - pass; lane utilization 52.53%, 52.23% without the spares; hold buffers 4.11% and 1.29%
   * - flat timing of both levels
     - ``func`` setup +32.4 ps at SS and hold +10.2 ps at FF, ``shift`` +123.4 ps and +10.2 ps; insertion 435.8 ps,
       skew 55.4 ps at SS
   * - throughput at fixed chunk lengths
     - open on its pending row, as in release 1.4
   * - spare cells of both levels
     - pass: 19 and 22 clusters, worst logic cell 17.2 and 17.1 um from its nearest cluster, 35.8 and 36.9 um from
       its second
   * - every bad input
     - fails, as it must
   * - sign-off of ``nlf_lane``
     - SIGNOFF PASS: 29 passed, the planted fault, DRC, LVS and record among them
   * - sign-off of ``nlf_top``
     - SIGNOFF OPEN: 28 passed, levels, DRC, LVS and record among them; the goal ``bench_indices_per_kcycle``
       (31,995) open on its pending row
   * - droop estimate
     - lane 29.3% and top 65.2% of VDD from the decaps alone, against a budget of 10% (an estimate); the estimate
       fails on its bad inputs, as it must

.. code-block:: text

   scan shift: all 6 chains pass
   XCHECK PASS: 400 core and 40 ring cycles after reset, every control output known
   OPEN throughput-fixed (signoff/pending)
   PASS  faults       1 of 1 items passed
   SIGNOFF PASS nlf_lane: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   PASS  drc          3 of 3 items passed, 1422 s
   OPEN  goals        2 of 3 items passed, 0 s
   SIGNOFF OPEN nlf_top (not signed off): 28 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, faults
   the droop estimate fails on tests/cases/decaps/report_no_power.json and lane_no_decaps.def, as it must

The clean clone has no specification lock beside it, so its lock checks were not applicable; in the project's folder
they pass. In the project's folder, on a build whose lane DEF has the checksum above, ``signoff run
signoff/nlf_lane.toml --release`` gave ``SIGNOFF PASS nlf_lane: 30 passed`` (the lock, the planted fault and the
record among them). ``signoff run --release`` was not run on the top, whose goal is open.

The older releases still build from their commits. On a clean clone of commit d4e4db7, ``make lane-final-views
top-final eco-lane THREADS=8`` gave the final DEFs of release 1.3's lane and top and of the ECO lane with the
SHA-256 sums listed under Release 1.4 (96bd9cd9..., f77e50b0..., 3943a848...). Release 1.3's commit holds the same
design files as that release's part of commit d4e4db7. Their sign-off was not run again.

Release 1.4
-----------

``make signoff THREADS=8 SIGNOFF_JOBS=8`` ran on a clean clone of commit d4e4db7, with ``build`` a link to an empty
folder, from 16:57 to 18:42 UTC (1 hour 45 minutes on 15 cores, 9.5 GB at most). It built release 1.3's levels from
their RTL, functional ECO 1 on the routed lane with the top's views and GDS, both hand-off folders, and the project's
own checks on the layouts of both releases, and then ran the four sign-off configurations one after the other. The run
exited with status 0. Release 1.4 is commit d4e4db7.

Its final DEFs have the SHA-256 sums of the project's build, release 1.3's among them, so release 1.3 still rebuilds
exactly and the ECO's lane is that of ``runs/eco_lane.rst``:

.. code-block:: text

   96bd9cd91d738c5aa682464a39121ce6241ee810103e566a6942d95985449118  build/nlf_lane/final.def
   f77e50b0fff05ed0b8fad90838a643d5f7a7211091084373c050b5d56803afca  build/nlf_top/final.def
   3943a848c0b8b8a8d0bf70c0a568aff188b37c6d219416b2b874ac0ae8adb839  build/nlf_lane_eco/final.def
   f77e50b0fff05ed0b8fad90838a643d5f7a7211091084373c050b5d56803afca  build/nlf_top_eco/final.def

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - release 1.3's own checks and bad inputs
     - as for release 1.3 below; the fixed-length throughput check open on its pending row
   * - the patched bench on release 1.3's RTL (``eco-bench-tear``)
     - fails on the torn count, as it must
   * - the ECO top against release 1.3 (``eco-top-same``, and its bad input)
     - DEF, netlist and parasitics the same; the two lanes differ, as they must
   * - scan shift on the ECO's netlists
     - pass: both lane chains (chain 0: 4,871 flops) and all six top chains
   * - cell shares of the ECO lane, reset check of the patched RTL
     - pass (utilization 52.11%)
   * - flat timing of the ECO's layouts
     - ``func`` setup +28.0 ps at SS and hold +8.3 ps at FF, ``shift`` +178.9 ps and +8.3 ps
   * - sign-off of ``nlf_lane`` and ``nlf_top``
     - SIGNOFF PASS (28 passed) and SIGNOFF OPEN (28 passed, the throughput goal open), as for release 1.3
   * - sign-off of ``nlf_lane_eco``
     - SIGNOFF PASS: 29 passed, frozen and record among them
   * - sign-off of ``nlf_top_eco``
     - SIGNOFF OPEN: 29 passed, frozen, levels, DRC and record among them; the goal ``bench_indices_per_kcycle``
       (31,995) open on its pending row

.. code-block:: text

   the patched bench fails on release 1.3's RTL, whose child count tears, as it must
   pass build/nlf_top_eco/final.def: f77e50b0fff05ed0, the same as build/nlf_top/final.def
   SIGNOFF PASS nlf_lane_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 1608 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        5 of 6 items passed, 0 s
   SIGNOFF OPEN nlf_top_eco (not signed off): 29 passed; open: goals; not applicable: lock, antenna, rebuilt, faults

The clean clone has no specification lock beside it, so its lock checks were not applicable; in the project's folder
they pass. In the project's build, ``signoff run signoff/nlf_lane_eco.toml --release`` then gave ``SIGNOFF PASS
nlf_lane_eco: 30 passed`` (the lock among them). ``signoff run --release`` was not run on the tops, whose goal is
open.

Release 1.3
-----------

``make signoff THREADS=8 SIGNOFF_JOBS=4`` ran on a clean clone of commit 48480cd, with ``build`` a link to an empty
folder, from 08:27 to 09:46 UTC (1 hour 19 minutes on 15 cores). It built both levels from their RTL, ran the
project's own checks on the final layouts, the fixed-length throughput check among them, and then the whole sign-off
of the lane and of the top, one after the other. Its final DEFs are identical to those of lane run 8 and top route 17
in the project's own build (the same SHA-256), so the figures of those runs stand for the release. The run exited with
status 0. Release 1.3 is commit 48480cd. Its design, flow, constraints and sign-off configuration are those of release
1.2, and it adds the fixed-length throughput check and its pending row.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - lane and top to GDS, views and hand-off
     - done; top 35,934 cells, 0 router markers, lane taps within 0.9 ps at SS and 0.8 ps at FF
   * - scan shift on the final netlists
     - pass: both lane chains and all six top chains (chain 4: 10,020 flops)
   * - four-state reset check, cell shares, floorplan check
     - pass (lane utilization 52.04%, top hold buffers 1.07%, SLVT 0%)
   * - bad inputs of the own checks
     - each fails, as it must (scan shift, reset check, cell shares, flat timing without parasitics, clock figures,
       unclocked clock pins, lane-tap spread against 0 ps, a throughput log without its figure)
   * - flat timing, ``func``
     - setup +28.0 ps at SS, hold +8.3 ps at FF, ``clk`` insertion 394.9 ps at SS, skew 55.1 ps
   * - flat timing, ``shift``
     - setup +178.9 ps at SS, hold +8.3 ps at FF
   * - throughput at fixed chunk lengths
     - open on its pending row: all seven runs under 32,000 (29,446 to 31,991)
   * - sign-off of ``nlf_lane``
     - SIGNOFF PASS (28 passed, the record among them)
   * - sign-off of ``nlf_top``
     - SIGNOFF OPEN: 28 passed, the record among them; the goal ``bench_indices_per_kcycle`` (31,995) open on its
       pending row

.. code-block:: text

   MISS  fixed176    29446  against 32000 (the input port allows 33000)
   MISS  fixed240    30115  against 32000 (the input port allows 36000)
   OPEN throughput-fixed (signoff/pending)
   SIGNOFF PASS nlf_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 2857 s
   OPEN  goals        2 of 3 items passed, 0 s
   SIGNOFF OPEN nlf_top (not signed off): 28 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, faults

The final DEFs that release 1.3 rebuilds have these SHA-256 sums (``sha256sum build/nlf_lane/final.def
build/nlf_top/final.def``), those of the project's build, to which this run's were identical:

.. code-block:: text

   96bd9cd91d738c5aa682464a39121ce6241ee810103e566a6942d95985449118  build/nlf_lane/final.def
   f77e50b0fff05ed0b8fad90838a643d5f7a7211091084373c050b5d56803afca  build/nlf_top/final.def

The clean clone has no specification lock beside it, so its lock check was not applicable; in the project's folder it
passes. The same run on commit d177c76 (release 1.2's design with its records), in 1 hour 16 minutes, gave the same
layouts and verdicts. That run had no fixed-length check yet.

The lane's timing views are written one corner a session. Their clock-to-output arcs differ by corner as the cells do:
``dist_vld_credit`` at the smallest slew and load reads 346.3 ps at SS, 245.7 ps at TT and 188.3 ps at FF in the views
of this build. ``signoff run --release`` was not run on the top, whose goal is open.

Release 1.2
-----------

``make signoff THREADS=8 SIGNOFF_JOBS=4`` ran on a clean clone of commit 2b06b95, with ``build`` a link to an empty
folder, from 03:59 to 05:26 UTC (1 hour 26 minutes on 15 cores, shared with the recorded sign-offs of lane run 8 and
top route 17, CI and bench runs of the dealing trial). It built both levels from their RTL, ran the project's own checks on the
final layouts and then the whole sign-off of the lane and of the top. Its final DEFs are identical to those of lane
run 8 and top route 17 in the project's own build (the same SHA-256), so the figures of those runs stand for the
release.

Commit 2b06b95 still held the sign-off record of lane run 7 and top route 15, since the record of the new layouts was
written by their recorded sign-offs and committed after it (commit 07a4d8a). Its sign-off therefore failed the record
check at both levels, and the top's levels check with it, which reads the lane's verdict:

.. code-block:: text

   fail wire_length_um: 1.6309e+05, recorded as 1.5966e+05 (within 3.19e+03)
   SIGNOFF FAIL nlf_lane (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   fail cell_area_um2: 6186.8, recorded as 5320.2 (within 106)
   SIGNOFF FAIL nlf_top (not signed off): 26 passed; failed: levels, record; open: goals; not applicable: lock, frozen, antenna, rebuilt, faults

The same clone was then moved to commit 989ffdf, whose design, flow, constraints, tests and sign-off configuration are
those of 2b06b95 (``git diff`` of those folders is empty) and whose record holds the new layouts, and the sign-off of
both levels ran again on the release build. Release 1.2 is commit 989ffdf.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - lane and top to GDS, views and hand-off
     - done; top 35,934 cells, 0 router markers, lane taps within 0.9 ps at SS and 0.8 ps at FF
   * - scan shift on the final netlists
     - pass: both lane chains and all six top chains (chain 4: 10,020 flops)
   * - four-state reset check, cell shares, floorplan check
     - pass (lane utilization 52.04%, top hold buffers 1.07%, SLVT 0%)
   * - bad inputs of the own checks
     - each fails, as it must (scan shift, reset check, cell shares, flat timing without parasitics, clock figures,
       unclocked clock pins, lane-tap spread against 0 ps)
   * - flat timing, ``func``
     - setup +28.0 ps at SS, hold +8.3 ps at FF, ``clk`` insertion 394.9 ps at SS (238.4 ps at FF), skew 55.1 ps
   * - flat timing, ``shift``
     - setup +178.9 ps at SS, hold +8.3 ps at FF, 0 of 29,817 clock pins without a clock
   * - sign-off of ``nlf_lane``, commit 2b06b95
     - SIGNOFF FAIL on the record alone (27 passed)
   * - sign-off of ``nlf_top``, commit 2b06b95
     - SIGNOFF FAIL on the record and levels (26 passed), the goal open
   * - sign-off of ``nlf_lane``, commit 989ffdf
     - SIGNOFF PASS (28 passed, the record among them)
   * - sign-off of ``nlf_top``, commit 989ffdf
     - SIGNOFF FAIL on levels and record (26 passed), the goal open; levels, power, ir and record pass when run
       again after the lane's run (below)

The top's run of commit 989ffdf was started beside the lane's, and a sign-off run empties its folder when it starts,
so the top found no verdict of the lane for its GDS and counted the lanes at 0 W:

.. code-block:: text

   fail nlf_lane: no run of its own has judged this GDS; see 'signoff help levels'
   fail power_mw: 66.974, recorded as 171.17 (within 3.42)
   SIGNOFF FAIL nlf_top (not signed off): 26 passed; failed: levels, record; open: goals; not applicable: lock, frozen, antenna, rebuilt, faults

Run again with ``--only levels,power,ir,record,goals`` once the lane's run had ended, levels, power (171.17 mW), ir and
record passed. The goals errored there, since such a partial run measures no bench or outline figure, and they stand
as in the whole run (the throughput goal open, latency and die area met). The whole top run was not repeated after
the lane's, so this release has no single top run that passes every check but the goal; top sign-off 7, on the
identical layouts, is that run.

``signoff run --release`` on the lane of commit 989ffdf, in the project's folder, gave SIGNOFF PASS with 29 checks, the
record among them. The lock check does not apply in a clone outside the project's folder, and passed in the recorded
runs.

Release 1.1
-----------

``make signoff THREADS=8 SIGNOFF_JOBS=4`` ran on a clean clone of commit 3d20a31, with ``build`` a link to an empty
folder, from 23:23 to 00:36 UTC (1 hour 13 minutes on 15 cores, shared with top sign-off 6 and other runs). It built
both levels from their RTL, ran the project's own checks on the final layouts and then the whole sign-off of the lane
and of the top. Its final DEFs are identical to those of lane run 7 and top route 15 in the project's own build (the
same SHA-256), so the figures of those runs stand for the release.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - lane and top to GDS, views and hand-off
     - done; top 32,130 cells, 0 router markers, lane taps within 0.9 ps at SS and FF
   * - scan shift on the final netlists
     - pass: both lane chains and all six top chains (chain 4: 8,435 flops)
   * - four-state reset check, cell shares, floorplan check
     - pass (lane utilization 51.88%, top hold buffers 1.22%, SLVT 0%)
   * - bad inputs of the own checks
     - each fails, as it must (scan shift, reset check, cell shares, flat timing without parasitics, clock figures,
       unclocked clock pins, lane-tap spread against 0 ps)
   * - flat timing, ``func``
     - setup +33.2 ps at SS, hold +10.8 ps at FF, ``clk`` insertion 407.3 ps at SS (239.4 ps at FF), skew 53.2 ps
   * - flat timing, ``shift``
     - setup +85.6 ps at SS, hold +10.8 ps at FF, 0 of 28,168 clock pins without a clock
   * - sign-off of ``nlf_lane``
     - SIGNOFF PASS (28 passed)
   * - sign-off of ``nlf_top``
     - SIGNOFF OPEN: 28 passed; the goal ``bench_indices_per_kcycle`` (31,967) open on its pending row

.. code-block:: text

   SIGNOFF PASS nlf_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   OPEN  goals        2 of 3 items passed, 0 s
   SIGNOFF OPEN nlf_top (not signed off): 28 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, faults

The clean clone has no specification lock beside it, so its lock check was not applicable; in the project's folder
it passes (top sign-off 6). The run exited with status 0, as the own checks passed and the top's verdict is open rather
than failed. ``signoff run --release`` ran on the lane of the project's own build (the same layout) and gave
``SIGNOFF PASS nlf_lane: 29 passed``. It was not run on the top, whose goal is open.

Release 1.0
-----------

``make signoff THREADS=8 SIGNOFF_JOBS=6`` ran on a clean clone of commit 1b485f3, with ``build`` a link to an empty
folder, from 15:59 to 17:54 UTC (1 hour 54 minutes on 15 cores, shared with the top's sign-off 4 and other runs). It
built the lane from its RTL to GDS and its final views, the top to GDS, its views and the hand-off, ran the project's
own checks on the final layouts and then the whole sign-off of the lane and of the top. Its final DEFs are identical
to those of lane run 6 and top route 13 in the project's own build (the same SHA-256), so the figures of those runs
stand for the release.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - lane and top to GDS, views and hand-off
     - done; top 32,681 cells, 0 router markers, lane taps within 1.3 ps at SS
   * - scan shift on the final netlists
     - pass: both lane chains and all six top chains (chain 4: 8,435 flops)
   * - four-state reset check, cell shares, floorplan check
     - pass (lane utilization 52.09%, top hold buffers 1.21%, SLVT 0%)
   * - bad inputs of the own checks
     - each fails, as it must (scan shift, reset check, cell shares, flat timing without parasitics, clock figures,
       unclocked clock pins, lane-tap spread)
   * - flat timing, ``func``
     - setup +48.2 ps at SS, hold +9.3 ps at FF, ``clk`` insertion 409.3 ps at SS (243.7 ps at FF), skew 60.9 ps
   * - flat timing, ``shift``
     - setup +87.4 ps at SS, hold +9.3 ps at FF, 0 of 28,164 clock pins without a clock
   * - sign-off of ``nlf_lane``
     - SIGNOFF PASS (28 passed)
   * - sign-off of ``nlf_top``
     - SIGNOFF FAIL: 26 passed; drc failed; goals and record open

The top's drc check failed on the deck's M6.W.2 (605 markers) and V7.M7.EN.1 (143) rules at the supply stacks, and
on two pending rows of that commit (V0.M1.AUX.3, V4.S.1-2-3) under which nothing fails any more; the rows were taken
out after the run. Goals stayed open on the throughput figure (31,949) and record on its pending row, since the top's
row in ``runs/signoff.csv`` was written by top sign-off 4 after this commit. Setup at the top's sign-off was +57.2 ps
at SS and hold +8.1 ps at FF, and the drop 1.80%. The run exited with status 2.

.. code-block:: text

   SIGNOFF PASS nlf_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   FAIL  drc          3 of 7 items passed, 3827 s
   OPEN  goals        2 of 3 items passed, 0 s
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL nlf_top (not signed off): 26 passed; failed: drc; open: goals, record; not applicable: lock, frozen, antenna, rebuilt, faults

The clean clone has no specification lock beside it, so its lock check was not applicable; the project's own build
compares it (top sign-off 4: lock passed). ``signoff run --release``, which allows nothing open, ran on the lane of the project's own build (the same layout,
commit 2771f8e) and gave ``SIGNOFF PASS nlf_lane: 29 passed``, its record included. It was not run on the top, which
has open items.

Release run 1
-------------

``make signoff THREADS=8 SIGNOFF_JOBS=4`` ran on a clean clone of commit a428449, with ``build`` a link
to an empty folder, from 05:53 on the project's machine. It built the lane from its RTL to GDS and its
final views, the top to GDS, its views and the hand-off, ran the project's own checks on the final
layouts and then the whole sign-off of the lane and of the top.

The layouts came out exactly as those of lane run 5 and top route 11 in the project's own build: the
lane with 20,692 cells, the top with 38,975 cells and the same 18 router faults, and the same flat
timing to the tenth of a picosecond.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - lane to GDS and final views, top to GDS, views and hand-off
     - done, in about 45 minutes
   * - scan shift on the final netlists
     - pass: both lane chains and all six top chains
   * - four-state reset check
     - pass: 400 core and 40 ring cycles after reset, every control output known
   * - cell shares of the lane
     - hold buffers 3.72% and SLVT 0% pass; utilization 54.46% fails (52 +/- 2)
   * - cell shares of the top
     - not run: the make call stopped at the lane's failure (``make -k`` since commit ca82ff5)
   * - bad inputs of the own checks
     - each fails, as it must
   * - flat timing
     - pass at SS and FF in both modes: func setup +22.4 ps, hold +8.1 ps at FF, ``clk`` insertion 420.9 ps, skew 80.9 ps
   * - sign-off of ``nlf_lane``
     - SIGNOFF PASS (27 passed)
   * - sign-off of ``nlf_top``
     - fails on rtl, equiv, ir, routing and lvs (:doc:`top_signoff`)

The run ended at 08:37, 2 hours 44 minutes after it started, with exit status 2: SIGNOFF PASS for the
lane and SIGNOFF FAIL for the top (21 passed; failed equiv, rtl, routing, ir, drc, lvs, goals and
record), as :doc:`top_signoff` details. It shared the machine with other runs throughout.
