Runs
====

Each row is one run of the flow that decided something. Setup is the worst
slack at SS and hold the worst slack at FF, both from OpenROAD with placement
parasitics and ideal clocks unless the stage says otherwise. Area is the
core area. The records below the table give cause and fix. Pictures are made
by ``scripts/dump_boxes.tcl`` and ``scripts/layout_png.py`` from the run's
database.

.. list-table::
   :header-rows: 1

   * - run
     - level, lanes
     - stage reached
     - setup WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
   * - ``slice-16-first``
     - ``token_slice``, 16
     - placement
     - -5.7
     - -108.7
     - -14.9
     - not run
     - not run
     - 19,485
   * - ``slice-16-pipelined``
     - ``token_slice``, 16
     - placement
     - +47.8
     - 0
     - -14.4
     - not run
     - not run
     - 19,485
   * - ``slice-8``
     - ``token_slice``, 8
     - placement
     - +113.6
     - 0
     - -14.7
     - not run
     - not run
     - 17,870
   * - ``top-standin``
     - ``mismi_sae``, 16
     - placement (stand-in slice views)
     - -321
     - not recorded
     - not recorded
     - not run
     - not run
     - not recorded
   * - ``top-8``
     - ``mismi_sae``, 8
     - placement
     - +15.6
     - 0
     - +6.2
     - not run
     - not run
     - 171,047

Records
-------

``lanes`` (first synthesis of each level)
   ORFS synthesis of the slice gave 36,632 cells at 16 lanes and 29,055 at
   8 lanes (the later RTL gave 35,819 and 28,139). The top level alone gave
   52,702 and 54,415 at its first synthesis and 39,012 and 38,865 on the
   later RTL. The plan estimates 26,000 a slice and 18,000 for the top, so
   ``LANES`` was set to 8, which is nearer, and the high pass now takes 1,024
   cycles. The slice is still 8% over its estimate and the top more than
   twice its estimate. The top's excess comes from the two-insertion list
   (about 12,800 placed cells), the reduce chain with its eight scaling
   multipliers (about 16,000) and the output buffer. The cause and the
   remaining figure are listed in the README.

``slice-16-first``
   The first placement of the slice at 16 lanes closed at -5.7 ps. All
   failing paths ran from the weight register of the value MAC through the
   12-bit by 8-bit product and the 24-bit accumulate in one stage, 24 logic
   levels (``mac/group_q[0][6]`` to ``mac/g_groups[1].g_lanes[4].total[23]``).
   The RTL was changed to take the product in two stages and the importance
   multiply in carry-save form, and the rerun ``slice-16-pipelined`` closed
   at +47.8 ps with the same floorplan.

``slice-8``
   At 8 lanes the slice places on a 132.2 x 139.6 um die (core 130.0 x
   137.4 um) at 56.2% utilization, with 51 spare clusters (2.69% of cell
   area, every row point within 14.1 um of one). Setup is +113.6 ps at SS
   and the worst path has 11 levels. Hold at FF is -14.7 ps with the ideal
   clock, on the reset register and the token-table inputs, and is left to
   the clock-tree stage. The revision B stages keep 335.7 ps (E3) and
   569.9 ps (E4) of slack, against 100 and 300 ps required. The slice came
   out taller than the planned 121 um, because the lanes and the MAC need
   more than the 31 um strip under the banks.

.. image:: token_slice_place.png
   :width: 400

``top-standin`` and ``top-8``
   With stand-in slice views the placed top missed by 321 ps, on the
   three-operand column add in ``out_reduce`` (25 levels) and on
   ``q_valid`` to ``f_ready`` across the die. The chain was rebuilt in
   carry-save form with one final add, and with the real 8-lane slice views
   the top places at +15.6 ps (setup) and +6.2 ps (hold) on a 561.4 x
   318.1 um die. The outline is 1.77 to 1, outside the floorplan check's
   band of 2 to 1 within 10%, because the slice is taller than planned.

.. image:: mismi_sae_place.png
   :width: 600

``mutants-first``
   The first mutation run stopped before drawing a mutant, because
   ``+test=ring_reset`` failed on the RTL as Yosys reads it while it passed
   on the plain RTL. A trace of both builds showed that slices 1 to 7 sent a
   bin count of 0 for ``SEND_COUNT``. Yosys wrote the part-select
   ``beat_data[LANE_BITS*slice +: LANE_BITS]`` as a select with a negative
   start, which Verilator reads as zero. The lane is now chosen by comparing
   a loop index with the slice number, and the fixed slice was proved equal
   to the old one by Yosys's equivalence check. The other cases never needed
   a quota outside slice 0, so only ``ring_reset`` showed it.
