Top route 14: supply stacks within the deck's rules
===================================================

Top sign-off 4 failed the deck's M6.W.2 (605 markers) and V7.M7.EN.1 (143) at every stack from the spine's M5 straps
and the lanes' M5 supply pins up to the 1.6 um M8 straps. Each stack took cuts over the full width of the M8 strap,
so its landing piece on M6 was 1.6 um tall, over the deck's widest M6 shape, and its V7 array filled the M7 piece to
the edge on two sides. The drop analysis of sign-off 3 put the worst drop at the east lanes' M5 pins, which the mesh
reached only where its 16 um pattern crossed them.

Route 14 keeps the floorplan, the placement settings and the routing of route 13 and changes only the grid:

* The stacks from M5 to M8 take at most six rows of cuts at a 0.098 um pitch and columns 0.128 um apart, so that the
  M6 landing piece is 0.544 um tall (an odd multiple of 32 nm, the widest M6 of the router's width table) and the
  M7 piece reaches 11 nm past the V7 cuts at both ends.
* The spine's M5 straps are 0.312 um wide (0.12 before), so that each stack takes three columns of cuts.
* Each lane carries M8 pairs of its own (0.96 um straps, 0.5 um apart, every 16 um), one of them across the middle of
  its M5 supply pins, with stacks down to those pins and to the die's M9 straps.
* The floorplan script stops on any M6 landing piece that is not an odd multiple of 32 nm up to 544 nm, and on any V7
  cut without 11 nm of M7 beyond its ends. Route 14 has 2,999 landing pieces, all 0.544 um tall.
* The escape channels in front of the memories' pin edges are kept as in route 13.

The die's 16 um mesh and the lanes' grid stand at different offsets, so the top's pins, which stand only on M6 tracks
that no landing piece takes, now avoid both. In the band between the memory rows the stacks take 352 of the 2,550 M6
tracks (about 540 in route 13).

Drop
----

An OpenROAD drop analysis of the floorplan (``flow/top_drop.tcl``, every lane at 26.2 mW, the memories and the top's
logic at the design plan's estimates) read 1.01% on VDD and 1.09% on VSS, against 1.80% and 1.64% for route 13's grid
in the same analysis. These are estimates from a floorplan whose cells are spread evenly. The sign-off's drop check on
the routed layout reads:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 508 s
           pass drop/VDD: 1.3943 % (at most 2), 9.76 mV at u_fifo.g_slice[4].u_regfile.u_ram (176.248, 16.944)
           pass drop/VSS: 1.3621 % (at most 2), 9.54 mV at u_fifo.g_slice[3].u_regfile.u_ram (167.888, 16.56)

That run found no report of a lane run in the build, so it counted the lanes with no power of their own (0 W each in
its drop analysis), and these figures leave out the lanes' current. The worst point lies at the south row of register
files, where sign-off 3 had it at the east lanes (12.6 mV). On route 15, with the same grid, the drop with every lane at
its own 26.14 mW was 1.42% on VDD and 1.45% on VSS, still at the register files, and the same as with the lanes
unloaded (Top: sign-off runs, sign-offs 5 and 6).

Layout
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 13
     - Route 14
   * - Global route overflow
     - 0
     - 0
   * - Router markers after detailed routing
     - 0
     - 0
   * - Cells, hold buffers
     - 32,681, 944
     - 32,323, 933
   * - Setup at SS, hold at FF (flow, extracted)
     - +58.5 ps, +8.6 ps
     - +53.0 ps, +9.3 ps
   * - Lane taps at SS
     - within 1.3 ps
     - within 1.6 ps
   * - Drop, sign-off (VDD, VSS)
     - 1.80%, 1.64%
     - 1.39%, 1.36% without the lanes' power

GDS merge
---------

The first deck run on route 14 passed M6.W.2 and V7.M7.EN.1 but failed ``gds/cells`` (the lane not drawn as in its
own GDS) and five M4 and M5 rules with 10,713 markers, inside the lanes and at the memories. The top's DEF and the
lane's GDS both held a via named ``VIA45_1_2_58_58``, with the same cuts and different M4 and M5 enclosures (the
memories' M4 bars in the top, the lane's M5 straps in the lane), and the GDS reader had added both into one cell,
so every such via in both levels carried both enclosures. The GDS script now renames a via of the top's DEF that a
merged layout holds with other shapes, and the lane's GDS is unchanged.

The deck then ran on the new GDS (``signoff run signoff/nlf_top.toml --only drc,lvs``, on the same 154 of the die's
768 windows as before). LVS passes, and nothing fails under the rules that the stacks broke. The drc check fails only
because the two pending rows for those rules have nothing left under them, and the rows were removed.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 329 s
   FAIL  drc          3 of 5 items passed, 1170 s
           fail pending/rule/M6.W.2: nothing fails under the pending row nlf_top:drc:rule/M6.W.2: remove the row
           fail pending/rule/V7.M7.EN.1: nothing fails under the pending row nlf_top:drc:rule/V7.M7.EN.1: remove the row
           note: the deck ran on 154 of the die's 768 windows; --seed draws others

Whole sign-off of route 14
--------------------------

The whole sign-off then ran on route 14 with ``--record``. It passed 26 checks, DRC among them with every rule on the
same windows, and failed two:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2523 s
   FAIL  electrical   7 of 13 items passed, 307 s
           fail slew/func/SS: 8 pins over; worst u_lane2/scan_en 0.852 ns (at most 0.3146), u_lane3/scan_en 0.8512 ns (at most 0.3146)
   FAIL  levels       0 of 1 items passed, 0 s
           fail nlf_lane: no run of its own has judged this GDS; see 'signoff help levels'
   OPEN  goals        2 of 3 items passed, 0 s
           fail bench_indices_per_kcycle: 31949 (at least 32000)

The ``scan_en`` port reached the four lanes' pins with no buffer between: repair had put a buffer in front of the top's
own scan flops only, and the port's net stays out of repair's reach. The flow's final report showed the same pins.
Route 15 (Throughput: fixed chunk lengths and idle slots) came out with the lanes behind a buffer and no slew miss, by
the same steps, so the cause is not removed and the final report's slew table is the place to look for it. The levels
check failed because the lane's GDS had been written again on this machine (the same shapes, new time stamps) and no
lane run had judged that file.

Not checked
-----------

The deck ran on a fifth of the die's windows, as every sign-off run does, and no other seed was drawn.
