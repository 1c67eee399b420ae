Layout runs
===========

Each run of the lane below went from the placed database (``6_place.odb``) through the clock tree,
global and detailed routing, the ECO stage and the final writes to GDS, with ``make lane-gds`` and
``BUILD`` outside the repository. Slack comes from the flow's own report of the extracted lane, and
sign-off figures are added where the whole sign-off ran. Setup is at SS and hold at FF, in ps. Area is
the cell area without taps, fill and SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Overflow
     - Router markers
     - Area, um2
     - Record
   * - lane 1
     - GDS
     - -131.5 (+38.0 without ``ring_lane_id``)
     - -1,526
     - +10.5
     - 0
     - 1
     - 3,377.9
     - :doc:`lane_sram_clock`
   * - lane 2
     - GDS, whole sign-off
     - -117.9 (+46.4 without ``ring_lane_id``), sign-off -115.9
     - -1,450, sign-off -1,429
     - +10.6, sign-off +9.7 (+9.4 at SS)
     - 0
     - 1
     - 3,357.7
     - :doc:`lane_signoff`
   * - lane 3, trial
     - final DEF, routing check
     - -132.1 (+48.2 without ``ring_lane_id``)
     - -1,622
     - +10.9
     - 0
     - 0
     - 3,382.6
     - :doc:`lane_signoff`

   * - lane 3
     - GDS, whole sign-off
     - +43.0, sign-off +56.5
     - 0
     - +12.0
     - 0
     - 0
     - 3,342.5
     - :doc:`lane_closure`
   * - lane 4
     - GDS, whole sign-off
     - +38.7
     - 0
     - +10.7
     - 0
     - 0
     - about 3,340
     - :doc:`lane_closure`

   * - lane 5
     - GDS, whole sign-off: SIGNOFF PASS
     - +22.2, sign-off +28.4
     - 0
     - +11.0, sign-off +8.7
     - 0
     - 0
     - 3,339
     - :doc:`lane_closure`

Overflow counts gcell edges over their real capacity. Every run left three to six edges over the 25%
adjusted capacity of the global router, each with free tracks. The trial ran in a copy of the
repository whose floorplan puts the upper 256x64 SRAM 0.54 um higher, to test the cure for the routing
marker of run 2.

The lane's figures from the sign-off of run 2 are in ``signoff.csv``, which the sign-off's record check
compares with later runs.

A run is repeated with ``make BUILD=FOLDER THREADS=8 lane-gds lane-final-views``, and signed off with
``make BUILD=FOLDER THREADS=8 lane-signoff``. Every stage writes its figures to
``FOLDER/nlf_lane/reports/STAGE.txt``, with the worst setup and hold paths beside them.

Top runs
--------

The top's runs are listed in ``top_runs.csv``: its clock tree stages in :doc:`top_clock_tree`, its
routes in :doc:`top_route`, flat timing of both levels in :doc:`top_flat_timing`, its whole sign-off
runs in :doc:`top_signoff`, and ``make signoff`` from a clean checkout in :doc:`release`. A top run is
repeated with ``make BUILD=FOLDER THREADS=8 top-final top-gds top-views handoff`` once the lane's final
views stand in ``FOLDER``.
