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

Top sign-off 4 (route 13)
-------------------------

The whole sign-off of top route 13 ran with ``--record`` on commit 1b485f3 (with the pending rows of that commit)
and wrote the top's first row into ``runs/signoff.csv``. The routing, LVS and IR checks that failed in sign-off 3
pass: the router's checker finds no marker, no short or open is traced, and the drop is 1.80% against the top's 2.0%
share. The deck's V0.M1.AUX.3 and V4.S.1-2-3 markers are gone, since the router no longer patches M1 at cell pins and
the files' pins have their own channels. The supply stacks still break M6.W.2 (605 markers, from 563) and V7.M7.EN.1
(143, from 113), as the grid is unchanged and the die is larger.
The drc and record checks also fail on the pending rows of V0.M1.AUX.3, V4.S.1-2-3 and the record, which nothing
fails under any more; those rows were removed after the run.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 47 s
   PASS  size         2 of 2 items passed, 52 s
   PASS  structure    6 of 6 items passed, 59 s
   PASS  grid         7 of 7 items passed, 79 s
   PASS  design       14 of 14 items passed, 90 s
   PASS  equiv        6 of 6 items passed, 539 s
   PASS  crossings    5 of 5 items passed, 577 s
   PASS  bench        16 of 16 items passed, 673 s
   PASS  coverage     3 of 3 items passed, 708 s
   PASS  routing      6 of 6 items passed, 731 s
   PASS  parasitics   3 of 3 items passed, 796 s
   PASS  electrical   13 of 13 items passed, 796 s
   PASS  slack        36 of 36 items passed, 799 s
   PASS  corners      11 of 11 items passed, 799 s
   PASS  macros       15 of 15 items passed, 851 s
   PASS  lvs          7 of 7 items passed, 896 s
   PASS  rtl          6 of 6 items passed, 926 s
   PASS  power        4 of 4 items passed, 1056 s
   PASS  ir           2 of 2 items passed, 1250 s
   PASS  exceptions   3 of 3 items passed, 1563 s
   PASS  constrained  19 of 19 items passed, 1563 s
   PASS  clocks       16 of 16 items passed, 1564 s
   PASS  sdc          21 of 21 items passed, 1566 s
   PASS  gatesim      24 of 24 items passed, 1639 s
   PASS  mutants      2 of 2 items passed, 2206 s
   FAIL  drc          3 of 7 items passed, 3209 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        2 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL nlf_top (not signed off): 27 passed; failed: drc, record; open: goals; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off 3 (route 12)
     - Sign-off 4 (route 13)
   * - Setup WNS at SS
     - met (estimate)
     - +57.2 ps (estimate)
   * - Hold WNS at FF
     - met
     - +8.1 ps
   * - Router markers, shorts
     - 9, 7
     - 0, 0
   * - IR drop
     - 1.80% VDD, 1.64% VSS
     - 1.80% (worst rail)
   * - Power
     -
     - 170.7 mW, 161.4 mW of it the lanes and SRAMs
   * - DRC classes beyond a stock block's
     - 4 (M6.W.2, V7.M7.EN.1, V0.M1.AUX.3, V4.S.1-2-3)
     - 2 (M6.W.2, V7.M7.EN.1)

Top sign-offs 5 and 6 (route 15)
--------------------------------

Top route 15 is the layout of commit 7c58de6, with the lane of lane run 7 and the grid of route 14. Its whole sign-off
ran twice. Sign-off 5 ran in a second working copy of the project whose build folder held no report of the lane's own
run, so its levels check failed and the lanes counted with no power of their own (0 W each in the drop analysis, and
66.2 mW for the top). Sign-off 6 ran with ``--record`` in the project's folder, beside the lane's report of run 7 on the
same GDS, and every check passed but the throughput goal, which its pending row holds open.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  electrical   13 of 13 items passed, 262 s
   PASS  slack        36 of 36 items passed, 265 s
   PASS  lvs          7 of 7 items passed, 436 s
   PASS  power        4 of 4 items passed, 603 s
           note: each nlf_lane counts with the 26.14 mW of its own run
   PASS  ir           2 of 2 items passed, 751 s
   PASS  mutants      2 of 2 items passed, 1138 s
   PASS  drc          3 of 3 items passed, 1702 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        2 of 3 items passed, 0 s
           fail bench_indices_per_kcycle: 31967 (at least 32000)
   SIGNOFF OPEN nlf_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off 4 (route 13)
     - Sign-off 6 (route 15)
   * - Setup WNS at SS
     - +57.2 ps (estimate)
     - +51.8 ps (estimate)
   * - Hold WNS at FF
     - +8.1 ps
     - +5.8 ps
   * - IR drop, worst rail
     - 1.80%, at the east lanes
     - 1.45% on VSS (10.2 mV), 1.42% on VDD (9.9 mV), at the register files
   * - Power
     - 170.7 mW
     - 170.7 mW
   * - DRC classes beyond a stock block's
     - 2 (M6.W.2, V7.M7.EN.1)
     - 0
   * - Verdict
     - SIGNOFF FAIL, 27 passed
     - SIGNOFF OPEN, 28 passed, the throughput goal open

With the lanes loaded, the worst drop is the same as in sign-off 5 to the last digit, at the south and north register
files, whose currents the sign-off takes from their Liberty views, so the lanes' own drop lies below it.

The mutants check noted that it could not try its two survivors for equivalence, since its ABC step stopped on an
assertion. Both survivors are the two that ``tb/README.rst`` lists as unreachable.

Top sign-off 7 (route 17)
-------------------------

``signoff run signoff/nlf_top.toml -j 6 --record`` on top route 17 (commit 2b06b95), in the project's folder after the
lane's recorded sign-off of lane run 8 (SIGNOFF PASS, 28 checks), took 35 minutes, most of it in DRC.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 462 s
   PASS  ir           2 of 2 items passed, 1126 s
   PASS  drc          3 of 3 items passed, 2080 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        2 of 3 items passed, 0 s
   SIGNOFF OPEN nlf_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off 6 (route 15)
     - Sign-off 7 (route 17)
   * - Setup WNS at SS
     - +51.8 ps (estimate)
     - +60.6 ps (estimate, the worst path starts at a register file)
   * - Hold WNS at FF
     - +5.8 ps
     - +5.6 ps
   * - IR drop, worst rail
     - 1.45% on VSS, 1.42% on VDD
     - 1.38% on each rail (9.66 and 9.68 mV)
   * - Power
     - 170.7 mW
     - 171.2 mW
   * - ``bench_indices_per_kcycle``
     - 31,967
     - 31,995
   * - Verdict
     - SIGNOFF OPEN, 28 passed, the throughput goal open
     - SIGNOFF OPEN, 28 passed, the throughput goal open

The electrical check passes since the global route stage repairs the scan enable's net (Top routes 16 and 17 and lane
run 8). The two-column rail stacks under the spine's straps pass the deck. The mutants check again could not try its
two survivors for equivalence, and they are the two that ``tb/README.rst`` lists as unreachable.
