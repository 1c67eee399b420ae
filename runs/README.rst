Layout runs
===========

The table below (``runs.csv``) holds the runs of both levels, one row a run. Each run of the lane went
from the placed database (``6_place.odb``) through the clock tree, global and detailed routing, the ECO
stage and the final writes to GDS, with ``make lane-gds`` and ``BUILD`` outside the repository. Slack
comes from the flow's own report of the extracted lane, and sign-off figures are added where the whole
sign-off ran. Setup is at SS and hold at FF, in ps. Area is the cell area without taps, fill and SRAMs.

.. csv-table::
   :file: runs.csv
   :header-rows: 1

In the lane's rows, overflow counts gcell edges over their real capacity. Every run left three to six
edges over the 25% adjusted capacity of the global router, each with free tracks. The trial ran in a copy
of the repository whose floorplan puts the upper 256x64 SRAM 0.54 um higher, to test the cure for the
routing marker of run 2.

The lane's figures from the sign-off of run 2 are in ``signoff.csv``, which the sign-off's record check
compares with later runs.

A run is repeated with ``make BUILD=FOLDER THREADS=8 lane-gds lane-final-views``, and signed off with
``make BUILD=FOLDER THREADS=8 lane-signoff``. Every stage writes its figures to
``FOLDER/nlf_lane/reports/STAGE.txt``, with the worst setup and hold paths beside them.

Top runs
--------

The top's runs are the rows of level top in ``runs.csv``: its clock tree stages in :doc:`top_clock_tree`,
its routes in :doc:`top_route`, flat timing of both levels in :doc:`top_flat_timing`, its whole sign-off
runs in :doc:`top_signoff`, and ``make signoff`` from a clean checkout in :doc:`release`. Route 13,
on the revised floorplan, is recorded in :doc:`top_end_rows`, route 14 with the supply stacks redrawn to the deck's rules in
:doc:`top_supply_stacks`, its scan order in :doc:`top_scan_order`, the lane's run
6 in :doc:`lane_outline`, and the bench's throughput runs, idle-slot counts and the expansion changes in
:doc:`throughput`, with lane run 7 and top route 15 laid out from them (top sign-offs 5 and 6 in :doc:`top_signoff`).
Lane run 8 and top routes 16 and 17, with validity rows on demand and the window link change, are in
:doc:`top_rows_on_demand`. Functional ECO 1 of release 1.4 on lane run 8, with the top that takes its views,
is in :doc:`eco_lane`. The equivalence of the mainline's merged lane with that ECO lane is in :doc:`merge_equiv`, and
lane run 9 and top route 18, release 1.5's layouts with spare cells and decaps, are in :doc:`spares_decaps`. The
bench of commit 30f55ad, whose throughput figure leaves out the drain, and the count of what a third window a beat
would recover are in :doc:`throughput` (The drain in the span). Release 2.0's lane with beats of three windows,
lane runs 10 to 12 and top routes 19 to 22, is in :doc:`three_windows`, and its throughput figures in
:doc:`throughput` (Three windows a beat). ECO 2 of release 2.1, made in metal only on lane run 12 with the top
of route 22 unchanged, is in :doc:`eco2_lane`. Release 2.2, with the count field, the descriptor table and the ring
node mended in the RTL, laid out as lane run 13 and top route 23, is in :doc:`release22`. A route's slack
is that of its global route on the router's estimates, its overflow counts the gcell edges over the
capacity that the layer adjustments leave, and its markers are the router's faults after detailed
routing. The final layout of route 12, extracted by OpenROAD, reads setup +44.7 ps at SS and hold +7.3 ps
at FF. A top run is repeated with ``make BUILD=FOLDER THREADS=8 top-final top-gds top-views handoff``
once the lane's final views stand in ``FOLDER``.
