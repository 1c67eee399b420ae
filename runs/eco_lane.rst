Functional ECO 1: the lane's child count without tearing
========================================================

Release 1.4 changes one behaviour of the lane's register block. A read of ``LANE_CHILDREN_LO`` loads bits 31:16 of the
child count into a 16-bit hold register in the same core cycle, and ``LANE_CHILDREN_HI`` returns that register instead
of the live count (Interface specification, Lane registers). The change was made as an ECO on the routed lane of
release 1.3 (lane run 8), so that the lane's pins and outline, and with them the top's whole database, stay as
released. Release 1.3's RTL, bench, constraints and flow scripts are unchanged, and ``make`` still rebuilds lane run 8
and top route 17 with the DEF checksums of Release runs, Release 1.3. All runs used ``THREADS=8``.

The change
----------

``eco/lane_children_hold.patch`` adds the hold register and its load to ``nlf_lane_registers`` and sends it to the HI
read. ``eco/tb_children_hold.patch`` adds the bench's own model of the hold register. ``make eco-src`` applies both
to a copy in ``build/eco/src``, which ``designs/nlf_lane_eco.json`` and ``designs/nlf_top_eco.json`` name.

The patched lane synthesizes to 17,354 cells with 4,940 registers (17,377 and 4,924 in release 1.3). Two groups of
registers change: the 16 new ``u_registers.children_hold`` flops, and the 16 bits of ``u_ring_node.core_data``, whose
fan-in now reads the hold register on an HI read. ``scripts/eco_cone.py`` traces the fan-in of both groups in the new
netlist back to registers, SRAMs and ports, and writes the cones as router commands: 148 gates and 164 nets, read at
135 boundary signals that the release database already has.

The ECO stage
-------------

``flow/lane_func_eco.tcl`` runs on the lane's final database (``make eco-lane``):

#. The old fan-in of ``core_data`` is traced in the database, and the gates whose every load lies in that cone are
   removed: 95 cells (21 OA332x1, 14 INVx1, 13 AO32x1, 7 AO221x1, 7 AND3x1, one repair buffer and 32 others). They
   are listed in ``reports/eco_removed.txt`` and under ``frozen.except``.
#. The new cones come in with their register names kept: 16 SDFHx1 flops and 148 gates (44 INVx1, 25 OA332x1, 16
   OAI22x1, 11 AO32x1 and 52 others).
#. Each new cell starts at the mean of its placed neighbours and is legalized with every release cell locked. The
   largest move was 6.2 um, and the utilization went from 52.04% to 52.11%.
#. Each new flop takes its clock and shift enable from the nearest release flop on a leaf of the core clock tree
   (``clknet_leaf_*_clk``). The 16 flops join chain 0 in nearest-neighbour order between ``u_registers.scratch[6]`` and
   ``u_registers.children[24]``, so the lane's chain 0 grows from 4,855 to 4,871 flops and chain 1 stays at 69.
#. With the release cells set don't-touch, the repair sized 7 new cells and needed no hold buffer.
#. The wires of the 345 nets whose pins changed are removed, and the incremental global route and the detailed route
   wire them again with 0 violations. The rows are filled again, and the views (one corner a session) and GDS are
   written as for the release lane.

The top keeps its database. ``make eco-top`` copies its final layout, runs its final report with the ECO lane's
views, merges its GDS with the ECO lane's and writes its views again. The lane's LEF is identical to release 1.3's.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - ECO 1
     - Source
   * - Lane cells
     - 21,180
     - 21,249 (164 added, 95 removed, 0 resized, 0 moved)
     - sign-off's frozen check
   * - Nets rerouted
     -
     - 5,370 (345 rewired)
     - sign-off's frozen check
   * - Lane setup at SS
     - +36.5 ps
     - +36.8 ps
     - lane sign-off
   * - Lane hold
     - +11.0 ps
     - +11.1 ps
     - lane sign-off
   * - Lane setup, hold (flow report, extracted)
     - +27.4, +11.2 ps
     - +27.4, +11.2 ps
     - ``reports/final.txt``
   * - Top setup, hold (flow report, extracted)
     - +60.9, +8.5 ps
     - +60.9, +8.5 ps
     - ``reports/final.txt`` of ``nlf_top_eco``
   * - Flat ``func``, SS setup and FF hold
     - +28.0, +8.3 ps
     - +28.0, +8.3 ps
     - ``make eco-flat-timing``
   * - Flat ``shift``, SS setup and FF hold
     - +178.9, +8.3 ps
     - +178.9, +8.3 ps
     - ``make eco-flat-timing``
   * - ``clk`` insertion and skew, flat at SS
     - 394.9, 55.1 ps
     - 394.9, 55.1 ps
     - ``make eco-flat-timing``
   * - Lane taps at SS
     - within 0.9 ps
     - within 0.9 ps
     - top final report
   * - Lane power, drop
     - 26.05 mW, 0.17%
     - 26.07 mW, 0.17%
     - lane sign-off (estimates: SRAM power figures)
   * - Lane scan chains 0 and 1
     - 4,855 and 69 flops
     - 4,871 and 69 flops
     - ``make eco-scan-shift``

The frozen check counts 5,370 nets rerouted against the 345 whose wires the stage removed. The router loads every
wire of the lane and cleans the patches and the short M1 access stubs of every net it visits, so about 5,000 nets far
from the change differ from release 1.3 by stubs of a few nanometres. No release cell moved.

Sign-off
--------

The lane's configuration ``signoff/nlf_lane_eco.toml`` freezes ports, pins, pin order, outline, placement and clock
tree against the release lane's DEF, and its goals are the change's targets. Its whole sign-off, with ``--record``:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 82 s
   PASS  equiv        6 of 6 items passed, 119 s
   PASS  drc          3 of 3 items passed, 794 s
   PASS  mutants      2 of 2 items passed, 832 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS nlf_lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The top's configuration ``signoff/nlf_top_eco.toml`` takes the ECO lane's views and GDS, and the lane's run above for
the levels check. Its whole sign-off with ``--record`` (``-j 8``) passed 28 checks, DRC on the merged GDS and levels
among them, with setup +60.6 ps and hold +5.6 ps (estimates, as in top sign-off 7), 1.38% drop and 171.27 mW. It
failed the frozen check, which refuses a start DEF equal to the final one (``frozen.start is the final layout
itself``), and the goals that rest on it. The top's DEF, netlist and parasitics are the release's byte for byte, so
the frozen check now starts from the release top's final netlist (ports, netlist and clock tree, none added, removed or
resized), and ``make eco-top-same`` compares the three files, failing as it must on the release and ECO lanes. Run
again on the checks that changed:

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 29 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1705 s
   fail bench_indices_per_kcycle: 31995 (at least 32000) [open: the top of functional ECO 1 keeps release 1.3's ...]

The throughput goal stays open on its row in ``signoff/pending``, as for release 1.3.

Equivalence proved all 4,940 registers' next states against the patched synthesis. The mutants check caught 30 of 30
and 20 of 20 control mutants. Before the bench had its check at the load cycle, a hold register loaded one cycle late
survived the bench's hand mutants, and the check was added (Design review, E2). The first sign-off run failed the
parasitics and power checks, because the stage made the new flops under names with plain brackets, which the netlist
and the parasitics then spelled differently. The stage now makes them under the escaped names that the release's
registers carry. A second run failed only on the bench's thirteenth run, and the child count run now follows the ring
run as ``+test=ring_children`` in place of ``+test=ring``.

Tests
-----

The patched bench's ``+test=ring_children`` and ``+test=children`` read both halves of each lane's count across
65,536 under full traffic, step a lane's count across 65,536 in the LO read's load cycle and in the cycle before,
apply a core reset alone in mid-traffic and read HI first after it, drop an LO and an HI read by a ring reset, and
read HI with no LO read since the core reset. ``make eco-bench-tear`` runs ``+test=children`` on release 1.3's RTL,
where it fails as it must:

.. code-block:: text

   BENCH FAIL children: LANE_CHILDREN of lane 0 reads 128520 (HI 0001, LO f608, HI read 1), a count the lane never
   held during its LO read (62568 to 63688) (clk cycle 9018, time 9018000)

Sixteen hand mutants of the hold logic (capture on write, on HI, without the valid, late, early, from the next count,
without reset, shifted bits and others) were each caught by ``+test=children`` in both simulators.

Not checked
-----------

* The reference model still returns the live upper half for an HI read. The bench checks the hold register with its
  own model, and no case of the release reads HI while the count moves.
* The ECO stage was run on one database, the release lane. It is not a general ECO tool: it expects flat register
  names as synthesis writes them and one chain on the core clock.
