Top routes 16 and 17 and lane run 8: the larger top
===================================================

Validity rows on demand and the window link change (Throughput: fixed chunk lengths and idle slots) grew the top's
logic, and rows on demand added the lane input ``dist_vld_first``. Lane run 8 lays out the lane with that input, top
route 16 the top with rows on demand alone, and top route 17 the top with both, which is the design's layout. The
dealing rule's trial top was laid out on the way (Throughput, Dealing that passes a lane over) and is described here
where it found a fault of the flow. All runs used ``THREADS=8``.

Lane run 8
----------

The lane keeps the outline of lane run 7 (128.304 x 114.480 um). It synthesizes to 17,377 cells (17,237 in lane run 7)
and ends at 21,180 cells and 52.04% utilization, with setup +27.4 ps at SS and hold +11.2 ps at FF in the flow's report
of the extracted lane.

Top route 16
------------

The top with rows on demand synthesizes to 5,246.4 um2 of cells with scan, and the floorplan rule (the cells grown by
the ratio of route 14, the port buffers and the SRAMs at 60%) widens the spine from 59.184 to 62.640 um. At the
placement density of route 15 (0.65) the global route left 4 gcell edges over the router's adjusted capacity, as the
first trial of the change had. All four lay on vertical M3 in the spine, among the validity link's logic and the offset
preparation:

.. code-block:: text

   violation type: Vertical congestion   capacity:8 usage:9    bbox = (150.4800, 103.1700) - (151.0500, 103.7400)
   violation type: Vertical congestion   capacity:7 usage:8    bbox = (153.3300, 103.1700) - (153.9000, 103.7400)
   violation type: Vertical congestion   capacity:14 usage:13  bbox = (150.4800, 147.0600) - (151.0500, 147.6300)
   violation type: Vertical congestion   capacity:12 usage:8   bbox = (141.3600, 199.5000) - (141.9300, 200.0700)

A placement density of 0.58 left one edge, beside the south-east lane's pins, and 0.55 left none (setup +38.0 ps at
SS, hold +11.4 ps at FF at global route). Routed and extracted, route 16 gave setup +56.6 ps and hold +9.0 ps with
0 router markers, and the project's own checks passed on it.

Supply stacks under the straps
------------------------------

The dealing rule's trial top, a little larger again, left one edge over capacity at x = 153.3 um. Every overflowing
edge of these tops stood on the x of a spine M5 strap pair (141.37, 150.30 and 153.28 um, at 1.5 um plus multiples of
2.976 um). The rails joined the straps through via stacks as wide as the straps, whose M3 pieces took every M3 track
under them. With two columns of cuts in those stacks the global route had no overflow, and the deck passed on that
top (sign-off drc, 3 of 3 items).

The first whole check of that top also failed the electrical check on the scan enable, as route 14 had:

.. code-block:: text

   fail slew/func/SS: 5 pins over; worst rebuffer5368/A 0.3537 ns (at most 0.32), rebuffer1/A 0.3336 ns (at most 0.32)

The port's buffer drove four buffers across the spine on a net that no repair had touched. The flow's constraints
hold ``scan_en`` at 0 in the functional mode, and the repair passes over a constant net, so whether the net came out
buffered depended on what other steps left there. The global route stage now repairs the design once with that hold
lifted, and the electrical check passed on the same top rebuilt.

Top route 17
------------

The window link change adds 235.5 um2 of synthesized cells to route 16's, and the spine grows to 64.800 um, which
puts the die at 321.408 x 238.986 um (76,812.0 um2) under its ceiling of 77,000 um2. Its first floorplan centred the
end rows of memories in the wider spine by half the spare width, 2.808 um, half an M5 pitch off the grid that every
earlier spine had kept, and detailed routing left 813 faults, all at the register files' M4 pins (444 metal spacing,
114 and 107 end-of-line, 85 shorts). The rows are now centred on the 0.432 um step, and the route is clean.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 15
     - Route 16
     - Route 17
   * - Die (um)
     - 315.792 x 238.986
     - 319.248 x 238.986
     - 321.408 x 238.986
   * - Cells at synthesis, with scan (um2)
     - 4,747.5
     - 5,246.4
     - 5,481.9
   * - Final cells
     - 32,130
     - 35,070
     - 35,934
   * - Final cell area (um2)
     - 5,320.2
     - 5,891.2
     - 6,186.8
   * - Overflow at global route
     - 0
     - 0
     - 0
   * - Setup at SS, hold at FF (ps, extracted)
     - +51.2, +7.6
     - +56.6, +9.0
     - +60.9, +8.5
   * - Hold buffers
     - 904 (1.22%)
     - 924 (1.08%)
     - 1,010 (1.07%)
   * - Lane taps (ps)
     - within 0.9
     - within 2.2
     - within 0.9

Not checked
-----------

Route 16 and the trial top had no whole sign-off run. The sign-off of route 17 and its flat timing are in the release
record.
