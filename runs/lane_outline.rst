Lane run 6: outline from the final area, pins near the channel
===============================================================

Lane run 5 signed off with a final utilization of 54.46%, since its outline had been sized from the
synthesized cells, and the clock tree, repair and hold buffers added 11.6% to them (2,991.4 um2 with
scan to 3,339.0 um2). Its signal pins were spread over the whole spine edge, so 30% to 37% of each bus
started beside the top's end rows of memories once those moved out of the crossing band.

Fix
---

``flow/lane_floorplan.tcl`` sizes the core for the final layout: the synthesized area with scan, grown
by the ratio of lane run 5, plus SRAMs and taps, at 52%, with the lane about 1.11 times as wide as it is
tall. ``flow/lane_pins.tcl`` puts the 545 output, distribution, progress and error pins on the 70 um of
the spine edge nearest the channel and the 44 reset, ring and scan pins on its last 20 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane run 5
     - Lane run 6
   * - Outline
     - 124.416 x 112.050 um (13,940.8 um2)
     - 127.872 x 114.480 um (14,638.8 um2)
   * - Utilization, placed
     - 53.0%
     - 50.5%
   * - Utilization, final
     - 54.46%
     - 52.1% (3,370.0 um2 of cells, 4,213.4 um2 of SRAMs, taps)
   * - Setup WNS at SS (sign-off)
     - +28.4 ps
     - +35.8 ps
   * - Hold WNS at FF (sign-off)
     - +8.7 ps
     - +11.0 ps
   * - Power
     - 26.2 mW
     - 26.1 mW

The whole sign-off ran with ``--record`` on commit 669ded3 and recorded its figures in
``runs/signoff.csv``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 40 s
   PASS  structure    6 of 6 items passed, 42 s
   PASS  design       14 of 14 items passed, 69 s
   PASS  equiv        6 of 6 items passed, 131 s
   PASS  placement    4 of 4 items passed, 140 s
   PASS  lvs          7 of 7 items passed, 160 s
   PASS  crossings    5 of 5 items passed, 420 s
   PASS  parasitics   3 of 3 items passed, 526 s
   PASS  electrical   13 of 13 items passed, 526 s
   PASS  slack        36 of 36 items passed, 527 s
   PASS  corners      11 of 11 items passed, 527 s
   PASS  routing      6 of 6 items passed, 581 s
   PASS  grid         7 of 7 items passed, 611 s
   PASS  rtl          6 of 6 items passed, 805 s
   PASS  macros       11 of 11 items passed, 883 s
   PASS  power        4 of 4 items passed, 966 s
   PASS  bench        16 of 16 items passed, 990 s
   PASS  exceptions   3 of 3 items passed, 1038 s
   PASS  clocks       16 of 16 items passed, 1038 s
   PASS  constrained  19 of 19 items passed, 1038 s
   PASS  sdc          21 of 21 items passed, 1039 s
   PASS  coverage     3 of 3 items passed, 1129 s
   PASS  ir           2 of 2 items passed, 1170 s
   PASS  gatesim      24 of 24 items passed, 1394 s
   PASS  drc          3 of 3 items passed, 1443 s
   PASS  mutants      2 of 2 items passed, 1489 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS nlf_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The floorplan check passes on the placed lane (18 rules, placed utilization 50.52%).
