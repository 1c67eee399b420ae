Release run 1
=============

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
