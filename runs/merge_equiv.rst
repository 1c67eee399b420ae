Equivalence of the merged lane
==============================

Functional ECO 1 of release 1.4 is now part of the lane's RTL. A read of LANE_CHILDREN_LO loads bits 31:16 of the
child count into the hold register ``u_registers.children_hold``, and LANE_CHILDREN_HI returns it (Interface
specification, Lane registers). In release 1.4 the change was made on the routed lane of release 1.3 by the
functional ECO stage, from a patched copy of the RTL. The merged ``nlf_lane_registers.v`` and testbench are the
release 1.3 files with both of release 1.4's patches applied, byte for byte.

The proof below shows that the merged RTL and the final netlist of release 1.4's lane do the same in functional
mode, so the lane that was signed off and handed off in release 1.4 is the lane that the RTL now describes.

What was compared
-----------------

.. list-table::
   :header-rows: 1

   * - Side
     - Design
     - Preparation
   * - Reference
     - The lane's RTL as ``designs/nlf_lane.json`` lists it, with the merged register block
     - Written flat at word level, without ``scan_out``
   * - Netlist
     - ``nlf_lane_eco/final.v`` of release 1.4 (routed, scan chains stitched, 16 hold flops on chain 0)
     - Copied with ``scan_out`` made into a wire

Both clocks are listed, so glitches and clock-domain crossings are not checked here (the sign-off's crossings check
covers them). ``scan_en`` is held at 0, so the scan chains are left to the scan shift checks. The four SRAMs are
compared at their pins. The filler and tap cells of the routed netlist carry no logic and are left out of the
comparison.

The hints come from a synthesis of the merged lane in the same working folder. It gave 17,354 cells and 4,940
registers, and its netlist is the same file as the synthesis of release 1.4's patched lane, byte for byte.

Command
-------

From the project's root, with the ECO lane's final netlist in place::

    make merge-equiv BUILD=FOLDER ECO_LANE_NETLIST=FOLDER/nlf_lane_eco/final.v THREADS=4

The target synthesizes the lane into ``FOLDER/merge_equiv``, writes the reference and the netlist copy there, and
fails unless the equivalence checker exits with 0. ``make merge-equiv-bad`` runs the same job on a reference with
``tests/faults/children_hi_live.patch`` applied, in which LANE_CHILDREN_HI returns the live upper half, and must see
it fail. The run here used the previous release's build folder with ``THREADS=4``. The checker's own commands and
settings are described in Tools, Equivalence.

Results
-------

.. list-table::
   :header-rows: 1

   * - Reference
     - Result
     - Wall time
   * - Merged RTL
     - Equivalent (exit 0), 905 compare points, no difference
     - 12.5 s for the whole target, 5.8 s of it in the checker
   * - Merged RTL with LANE_CHILDREN_HI from the live count (``merge-equiv-bad``)
     - No answer (exit 2), so the target fails, as it must
     - 4 min 29 s for the whole target, 261 s of it in the checker

Summary of the checker's report for the merged RTL::

    verdict                  EQUIVALENT, exit 0
    compare points           905 collected, 905 compared, 0 differences
      top outputs            366
      SRAM pins              428
      sequential inputs      111
    one-sided points         0 in the reference, 0 in the netlist
    open, broken, skipped    0, 0, 0
    instances dropped        0 in the reference, 191,122 in the netlist
    wall, peak memory        5.8 s, 699 MB

No compare point was left unmatched or unmapped on either side. The only parts of the netlist outside the
comparison are the 191,122 dropped instances, which are exactly its 189,682 filler cells and 1,440 tap cells.
These have no signal pins.

The faulty reference has no hold register, so the checker finds no partner for the 16 hold flops and no relation
between the registers of the two sides. It stops after 261 s with no proof and no difference. From reset the two
differ at the ports only once a lane has counted past a multiple of 65,536 between an LO and an HI read, which is
far deeper than a counterexample search reaches. The bench catches the same fault in the sign-off's faults check,
where ``+test=ring_children`` fails on a torn count.

Rebuilding the ECO netlist
--------------------------

The main build no longer contains the ECO stage. The netlist is rebuilt from a checkout of commit ``d4e4db7``
(release 1.4) with ``make BUILD=FOLDER THREADS=8 eco-lane``, which builds release 1.3's lane first where ``FOLDER``
does not hold it yet, applies the patches to a copy of the RTL and runs the functional ECO stage. The netlist is then
``FOLDER/nlf_lane_eco/final.v``. The patch command must be installed.
