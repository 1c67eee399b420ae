Top: flat timing
================

``make flat-timing`` times both levels as one design in OpenSTA. Each session reads the cell and SRAM
libraries of one corner, the lane's and the top's final netlists, links ``nlf_top``, reads the top's
parasitics and the lane's under each of ``u_lane0`` to ``u_lane3``, and then the constraints of one mode
with the clocks propagated. The four sessions (func and shift, SS and FF) run side by side. A session
fails where a net with a load has no parasitics, where setup or hold is negative, or, in func, where
the ``clk`` insertion passes 595 ps or its skew over both levels passes 100 ps. The netlists and
parasitics are variables (``FLAT_TOP_NETLIST``, ``FLAT_TOP_SPEF``, ``FLAT_LANE_NETLIST``,
``FLAT_LANE_SPEF``), so any layout of either level can be timed.

In shift, ``scan_en`` is held at 1, and the timer passes no edge through a clock gate whose test
enable is held at 1. The registers behind the top's and the lanes' clock gates then have no clock, and
their shift paths are not timed by this script. The session counts them in a note.

First use
---------

No top layout had parasitics of the router's own yet (see :doc:`top_route`), so the script was first
run on route 3, extracted by OpenROAD from its DEF, with the lane's final layout:

.. list-table::
   :header-rows: 1

   * - Session
     - Setup WNS, ps
     - Hold WNS, ps
     - Hold TNS, ps
     - ``clk`` insertion, ps
     - ``clk`` skew, ps
   * - func SS
     - +37.4
     - -13.5
     - -89.0
     - 440.1
     - 133.6
   * - func FF
     - +275.7
     - -24.3
     - -2,116.7
     - 279.7
     - 86.6

The lanes' registers were clocked 100 ps ahead of the top's at SS (314 against 415 ps), which the
clock tree stage then corrected with pads on the bar (:doc:`top_clock_tree`). The hold misses are on
paths between the levels. These figures rest on a top with 64 router violations.

Balanced tree
-------------

Route 6 (19 router violations, extracted by OpenROAD from its DEF) with the same lane:

.. list-table::
   :header-rows: 1

   * - Session
     - Setup WNS, ps
     - Hold WNS, ps
     - Hold TNS, ps
     - ``clk`` insertion, ps
     - ``clk`` skew, ps
   * - func SS
     - +30.0
     - -9.7
     - -95.5
     - 410.4
     - 77.2
   * - func FF
     - +300.2
     - -13.8
     - -423.8
     - 249.3
     - 43.9
   * - shift SS
     - +137.5
     - +35.9
     - 0.0
     -
     -
   * - shift FF
     - +545.2
     - +8.3
     - 0.0
     -
     -

At SS the lanes' flops arrive at 333 to 353 ps and the top's at 359 to 396 ps, the latest pin being a
register file's ``rclk`` at 410 ps. Insertion and skew meet their limits. Hold misses by 9.7 ps at SS
and 13.8 ps at FF in func and stays a listed miss: the top's repair saw the lanes only through their
views. In shift 22,187 register clock pins have no clock through the gates and are untimed.

Failing on a bad input
----------------------

With the lanes' parasitics left out (``make flat-timing-bad``) the session fails, as it must:

.. code-block:: text

   FAIL 87879 loaded drivers without parasitics and 2354 partly without

The first routed top also failed on 147 drivers without parasitics, all of them outputs that drive
nothing (spare carries of full adders and the top eight bits of each 256x128 SRAM), which have no net
in the parasitics. Such drivers are left out of the check, and every other one must be annotated. A
driver that is a port is always counted as missing; this last change was made after the runs in the
table above and was seen only on the bad input.

Route 11
--------

Route 11 (18 router faults, extracted by OpenROAD from its final DEF) with the lane's final layout of
lane run 5, commit 2c3be4e:

.. list-table::
   :header-rows: 1

   * - Session
     - Setup WNS, ps
     - Hold WNS, ps
     - ``clk`` insertion, ps
     - ``clk`` skew, ps
   * - func SS
     - +22.4
     - +26.7
     - 420.9
     - 80.9
   * - func FF
     - +312.1
     - +8.1
     - 257.3
     - 48.1
   * - shift SS
     - +95.8
     - +38.3
     -
     -
   * - shift FF
     - +555.9
     - +8.1
     -
     -

Every session passes. At SS the lanes' flops now arrive at 362.7 to 382.1 ps and the top's at 339.9 to
371.3 ps, since the clock tree stage balanced the two on estimates that foretell extraction. The latest
clock pin is a lane SRAM's at 420.9 ps. In shift the 22,187 register clock pins behind clock gates are
still untimed here, as above.

.. code-block:: text

   func FF: setup WNS 312.1 ps, TNS 0.0 ps, hold WNS 8.1 ps, TNS 0.0 ps
   clk top flop: 8435 pins, arrival 209.2 to 233.4 ps, mean 218.5 ps
   clk lane flop: 19352 pins, arrival 220.0 to 236.9 ps, mean 227.0 ps
   clk insertion 257.3 ps at u_lane2/u_queue.u_even.u_ram/clk, limit 595.0 ps

Route 12, with the lanes' ring chains first in chain 5 (commit ca82ff5), times as route 11 does:

.. list-table::
   :header-rows: 1

   * - Session
     - Setup WNS, ps
     - Hold WNS, ps
     - ``clk`` insertion, ps
     - ``clk`` skew, ps
   * - func SS
     - +22.4
     - +22.7
     - 420.5
     - 76.4
   * - func FF
     - +305.4
     - +8.7
     - 256.9
     - 49.8
   * - shift SS
     - +107.6
     - +36.7
     -
     -
   * - shift FF
     - +542.3
     - +9.7
     -
     -
