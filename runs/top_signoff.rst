Top: sign-off runs
==================

The top's whole sign-off ran on the final layouts of top routes 11 and 12, each time with the lane of
lane run 5 (its GDS, final views and its own SIGNOFF PASS). Release 1 is ``make signoff`` on a clean
checkout of commit a428449 (route 11), described in :doc:`release`. Sign-off 3 is ``signoff run
signoff/nlf_top.toml -j 3`` on the build of commit ca82ff5 (route 12), made by the same targets in a
folder that already held the lane of lane run 5. Both clones stood outside the project's own folder,
so ``lock`` had nothing to compare there; it passes in the project's folder and in CI.

Earlier runs on route 11 stopped on two faults that are fixed: a pad buffer and its net shared a name,
which the netlist reader refused, and the GDS placed the three mirrored lanes from an empty stand-in,
because the lane's LEF path was taken from the DEF's folder.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1 (route 11, commit a428449)
     - Sign-off 3 (route 12, commit ca82ff5)
   * - rtl, equiv
     - fail: ``u_lane0/scan_in[1]`` wired apart from the RTL, and 13 registers undecided beside it
     - pass
   * - slack, corners, parasitics, electrical
     - pass
     - pass
   * - power
     - pass, each lane counted with the 26.2 mW of its own run
     - pass
   * - ir
     - fail: 1.80% on VDD, 1.64% on VSS (limit 1.0%)
     - fail: the same
   * - routing
     - fail: 18 router faults, 2 of them shorts
     - fail: 9 router faults, 7 of them shorts on M6
   * - lvs
     - fail: the 2 shorts
     - fail: the 7 shorts
   * - clocks, sdc, constrained, exceptions, crossings, gatesim, bench, coverage
     - pass
     - pass

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1
     - Sign-off 3
   * - drc (149 of the die's 744 windows)
     - fail: M6.W.2 572, V7.M7.EN.1 113, V4.S 6, M4.S.2 4, V5.S 3, V0.M1.AUX.3 1
     - fail: M6.W.2 563, V7.M7.EN.1 113, V4.S 2, V0.M1.AUX.3 3
   * - mutants, levels
     - pass
     - pass
   * - goals
     - fail: ``bench_indices_per_kcycle`` 31,949 (at least 32,000)
     - fail: the same
   * - record
     - error: no row for the top in ``runs/signoff.csv``
     - error: the same
   * - verdict
     - SIGNOFF FAIL, 21 passed
     - SIGNOFF FAIL, 23 passed

The M6.W.2 and V7.M7.EN.1 markers lie on the supply stacks from the M5 straps to the M8 pairs: each
stack's landing piece on M6 is as tall as the 1.6 um M8 strap, over the deck's 640 nm, and its V7 cuts
lack M7 enclosure on two opposite sides. The stacks need via arrays of fewer rows. The V4 and V5
spacing and M4 markers are the router's faults at the west register files' pins, and the V0.M1.AUX.3
markers are cell pins reached as OR2x2's were in the lane.

The drop is largest inside the east lanes, at their M5 supply pins (12.6 mV at u_lane1, 206.74 um,
178.32 um on VDD). The mesh reaches those pins only through the M5 to M8 stacks where the M8 pairs,
16 um apart, cross the lanes' M5 straps, so the current of each lane (26.2 mW) passes few cuts.
Denser M8 pairs over the lanes, or more cuts in each stack, are the next step.

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 1856 s
           fail drop/VDD: 1.7997 % (at most 1), 12.6 mV at u_lane1 (206.74, 178.32)
           fail drop/VSS: 1.6384 % (at most 1), 11.5 mV at u_lane3 (206.755, 56.31)
   FAIL  lvs          6 of 7 items passed, 1067 s
           fail shorts: 7 shorts: _00294_ to net11485, _08878_ to _11012_, _08946_ to net11679, ...
   PASS  slack        36 of 36 items passed, 1146 s
