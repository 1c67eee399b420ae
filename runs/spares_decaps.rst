Lane run 9 and top route 18: spare cells and decaps
===================================================

Lane run 9 and top route 18 are release 1.5's layouts, built with ``THREADS=8`` from commit 15ad20b on a clean clone
with an empty build folder. Their RTL is release 1.4's ECO lane folded into the mainline (``runs/merge_equiv.rst``),
and their flow adds spare cells after global placement and decaps ahead of detailed routing (Design plan, Spare cells
and decaps). The lane outline and the spine are fixed at release 1.3's figures, so the lane's LEF and the top's LEF are
identical to release 1.4's.

Spare cells
-----------

The stage ``4_spares`` of each level places one cluster at each grid point with room for four free rows of 2.322 um
within 12 um, and leaves the point out otherwise. The lane's six missing points fall on its SRAM columns, and three
clusters east of the columns moved 6.2 um to the tile column's side. The top's five missing points fall on the rows of
register files and the descriptor table at the spine's ends, and its lowest cluster moved 4.0 um into the cells east of
the south register files.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane run 9
     - Top route 18
   * - Grid
     - 5 x 5, 25.661 x 22.896 um
     - 3 x 9, 21.600 x 27.165 um
   * - Clusters
     - 19
     - 22
   * - Spare cells, area
     - 342, 44.3 um2
     - 396, 51.3 um2
   * - Share of the level's cells
     - 1.57% of count, 1.28% of area
     - 1.09% of count, 0.82% of area
   * - Worst logic cell to its nearest complete cluster (limit 20 um)
     - 17.2 um
     - 17.1 um
   * - Worst logic cell to its second complete cluster (limit 40 um)
     - 35.8 um
     - 36.9 um
   * - Spare flops on the core clock's chains
     - 38, chain 0 from 4,871 to 4,909 flops
     - 44, chain 4 from 10,020 to 10,064 flops

.. code-block:: text

   clusters: 19, 19 complete, 19 required
   nearest complete cluster: worst 17.209 um from _22844_ (AO32x1_ASAP7_75t_R, centre 102.654 68.715), limit 20 um
   second complete cluster: worst 35.817 um from output2342 (BUFx2_ASAP7_75t_L, centre 127.845 0.675), limit 40 um
   PASS

The first grid of the top, eight rows 29.9 um apart over the die, left 125 cells east of the south register files
45 um from their second cluster, since the lowest cluster stood alone in that corner. The grid now starts 4.5 um below
the die, and nine rows bring the row above within 40 um. A cluster first stood in two rows, 4.536 um wide, which no
escape channel beside the top's register files holds. Four rows of 2.322 um fit there with 1 um of clearance.

Decaps
------

The decaps fill the row gaps within 5 um of each clock buffer, clock gate and H-tree tap, in its row and the rows
above and below it, and within 10 um of each SRAM and register file, after the global route. A first pass with reaches
of 2 um and 5 um placed 3,949 decaps (799 um2) in the lane. The reaches were widened to give the estimate more room,
and the lane's decaps then take about 40% of the gaps that fill would take. No repair round ran after the detailed
route at either level, so the decaps of the final layouts are those placed before it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane run 9
     - Top route 18
   * - Decaps
     - 10,114 (4,694 DECAPx10, 1,202 DECAPx6, 1,004 DECAPx4, 1,788 DECAPx2, 1,426 DECAPx1)
     - 13,061
   * - Area
     - 2,137.1 um2
     - 2,054.7 um2
   * - Capacitance (TT, simulated)
     - 34.1 pF
     - 31.2 pF
   * - Logic power at TT (sign-off), charge of one cycle
     - 4.90 mW, 6.99 pC
     - 9.98 mW, 14.26 pC
   * - First-cycle droop, decaps alone (budget 10%)
     - 205 mV, 29.3%
     - 456 mV, 65.2%
   * - The same with the cells' own capacitance (by count, by area)
     - 23.0%, 14.7%
     - 22.1 to 43.5%
   * - With decaps in every remaining gap as well
     - 12.0%
     - 35.0%

The droop is an estimate and not a sign-off figure: the decaps' capacitance comes from a circuit simulation of the
kit's extracted cell netlists at TT (``make decap-cap``: DECAPx10 5.36 fF, DECAPx1 0.56 fF), and the charge from the
workload's average logic power in the sign-off's report, without the SRAMs, whose figures are estimates (``make
droop``). Both levels miss the budget of 10%. A lane with decaps in every gap would still stand at 12%, and the top has
too little free row space for the capacitance that it would need (about 200 pF). The estimate leaves out the grid's and
the package's response within the cycle, which make it pessimistic.

Routing, DRC and LVS stay clean with the decaps: the detailed route of each level ended with 0 violations, and both
sign-off runs pass routing, DRC and LVS.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (lane run 8, top route 17)
     - Release 1.5 (lane run 9, top route 18)
   * - Lane cells, cell area
     - 21,180, 3,387.8 um2
     - 21,808, 3,460.3 um2 (342 spares, 44.3 um2)
   * - Lane utilization
     - 52.04%
     - 52.53%, 52.23% without the spares
   * - Lane setup, hold (sign-off)
     - +36.5 ps, +11.0 ps
     - +41.2 ps, +10.3 ps
   * - Lane power (TT), static drop
     - 26.05 mW, 0.17%
     - 26.25 mW, 0.30%
   * - Top cells (own), cell area
     - 35,934, 6,186.8 um2
     - 36,613, 6,261.9 um2 (396 spares, 51.3 um2)
   * - Top setup, hold (extracted, flow)
     - +60.9 ps, +8.5 ps
     - +56.0 ps, +8.3 ps
   * - Top setup, hold (sign-off)
     - +60.6 ps, +5.6 ps
     - +59.5 ps, +6.4 ps
   * - Top power (TT), static drop
     - 171.3 mW, 1.38%
     - 172.0 mW, 1.38% on the worst rail, with every lane at its own 26.25 mW
   * - Hold buffers, lane and top
     - 3.8%, 1.1%
     - 4.1%, 1.3%
   * - Lane taps at SS and FF
     - within 0.9 ps and 0.8 ps
     - within 1.6 ps and 1.1 ps
   * - Flat timing, ``func``: setup at SS, hold at FF
     - +28.0 ps, +8.3 ps
     - +32.4 ps, +10.2 ps
   * - Flat timing, ``shift``: setup at SS, hold at FF
     - +178.9 ps, +8.3 ps
     - +123.4 ps, +10.2 ps
   * - Core insertion and skew, flat at SS
     - 394.9 ps, 55.1 ps
     - 435.8 ps, 55.4 ps

The lane's static drop rose from 0.17% to 0.30% of VDD, with its worst point at a clock buffer of the tree's third
level (``clkbuf_3_0__f_clk``) at the end of a row piece beside the tile SRAM column, where release 1.3 had a smaller
buffer. Decaps draw no static current. The figure stays under the lane's share of 0.5%.

Sign-off
--------

The figures of both levels were recorded (``--record``) from the sign-off of these layouts on the clean clone of
15ad20b, and release 1.5's ``make signoff``, whose final DEFs are the same, compared them (``runs/release.rst``):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 437 s
   PASS  faults       1 of 1 items passed
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS nlf_lane: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   PASS  drc          3 of 3 items passed, 1422 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        2 of 3 items passed, 0 s
   SIGNOFF OPEN nlf_top (not signed off): 28 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, faults

No specification lock stands beside a clean clone, so the lock checks were not applicable there. In the project's
folder ``signoff run signoff/nlf_lane.toml --release`` on the same lane gave ``SIGNOFF PASS nlf_lane: 30 passed``, the
lock among them. The top's first recording run named a sign-off folder of its own for the lane, where the top's levels
check did not find the lane's run, so its power, IR and levels checks were run again with the lane's run in place
before the figures were recorded. What was not checked: the droop within a cycle by any dynamic analysis, the spares'
use by a metal-only change, which waits for the next logic change, and the ring clock's logic, which the spare flops
do not serve.
