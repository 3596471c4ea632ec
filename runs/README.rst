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
   * - ``slice-8-routed``
     - ``token_slice``, 8
     - GDS and a full sign-off run
     - +34.6
     - 0
     - -6.4 (SS), -5.4 (FF)
     - 0
     - 4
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
   * - ``slice-8-wide``
     - ``token_slice``, 8
     - placement
     - +113.9
     - 0
     - -14.9
     - not run
     - not run
     - 17,882
   * - ``top-8-wide``
     - ``mismi_sae``, 8
     - placement
     - +4.8
     - 0
     - +6.9
     - not run
     - not run
     - 171,837
   * - ``slice-8-final``
     - ``token_slice``, 8
     - GDS and a full sign-off run
     - +2.9
     - 0
     - +12.0 (SS), +4.1 (FF)
     - 0
     - 0
     - 17,882
   * - ``top-spine-30``
     - ``mismi_sae``, 8
     - clock tree, global routing stopped
     - +0.5 (after the tree)
     - 0
     - +9.5
     - 147,263
     - not run
     - 171,852
   * - ``top-spine-50``
     - ``mismi_sae``, 8
     - global routing without congestion passes
     - -21.7 (after the tree)
     - -21.7
     - +9.8
     - 11,302
     - not run
     - 183,616
   * - ``top-final``
     - ``mismi_sae``, 8
     - detailed routing, not finished
     - -31.2 (global routing)
     - -31.2
     - +10.0
     - 0
     - 42,796 after the first pass
     - 183,616
   * - ``top-spine-60``
     - ``mismi_sae``, 8
     - detailed routing, not finished
     - -40.0 (global routing)
     - not recorded
     - +7.1
     - 0
     - about 1,200 in the fourth pass
     - 189,513
   * - ``top-early``
     - ``mismi_sae``, 8
     - GDS and a full sign-off run
     - -62.3 (extracted)
     - -907.3
     - -0.5
     - 0
     - 0
     - 189,513
   * - ``top-eco-reroute``
     - ``mismi_sae``, 8
     - ECO detailed routing, stopped
     - +5.4 (before routing)
     - 0
     - +9.0
     - not run
     - 19,209 at 60% of the first pass
     - 189,513
   * - ``top-eco``
     - ``mismi_sae``, 8
     - flavour-swap ECO, GDS and a sign-off run
     - +6.9 (extracted)
     - 0
     - -0.2
     - 0
     - 0
     - 189,513
   * - ``top-eco2``
     - ``mismi_sae``, 8
     - flavour-swap ECO with capture flops, GDS and a sign-off run
     - +6.9 (extracted)
     - 0
     - +0.6
     - 0
     - 0
     - 189,513
   * - ``top-next`` (first pass)
     - ``mismi_sae``, 8
     - global routing
     - -125.3
     - -240.1
     - -14.1
     - 0
     - not run
     - 189,513
   * - ``top-next`` (second pass)
     - ``mismi_sae``, 8
     - clock tree, stopped
     - -335.9
     - -581.8
     - +9.5
     - not run
     - not run
     - 189,513
   * - ``top-b``
     - ``mismi_sae``, 8
     - global routing (clock-tree views)
     - -35.6
     - -116.6
     - +7.7
     - 0
     - not run
     - 189,513
   * - ``top-c``
     - ``mismi_sae``, 8
     - flavour-swap ECO, GDS and a sign-off run without drc
     - -11.8 (extracted)
     - -11.8
     - -12.6
     - 0
     - not run (no router marker)
     - 189,513
   * - ``top-d``
     - ``mismi_sae``, 8
     - global routing (probe on 4 threads)
     - +0.1
     - 0
     - +9.5
     - 0
     - not run
     - 189,513
   * - ``top-e``
     - ``mismi_sae``, 8
     - flavour-swap ECO, GDS and a full sign-off run
     - +5.9 (extracted)
     - 0
     - +4.0
     - 0
     - passes (396 of 1,980 windows)
     - 189,513
   * - ``rebuild-e``
     - both, 8
     - slice: GDS, views and a full sign-off run; top: global routing
     - slice +2.9; top +2.5 (global routing)
     - 0
     - slice +4.1; top +8.7
     - 0
     - slice passes; top not run
     - 17,882 and 189,513


Records
-------

``lanes`` (first synthesis of each level)
   ORFS synthesis of the slice gave 36,632 cells at 16 lanes and 29,055 at
   8 lanes (the later RTL gave 35,819 and 28,139). The top level alone gave
   52,702 and 54,415 at its first synthesis and 39,012 and 38,865 on the
   later RTL. Removing the resets of data registers and restructuring the
   list, the output buffer and the scaling brought the spine from 45,269 to
   30,966 cells in a flat Yosys count, and to 38,915 in the flow's own
   synthesis (run ``top-8-wide``). The plan estimates 26,000 a slice and 18,000 for the top, so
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

``slice-8-routed`` (sign-off of the slice, on the 130 x 137 um floorplan)
   The clock tree hangs the SRAM clock pins on the register tree and takes
   its wire RC from M5. After the tree setup was -15.1 ps and hold
   -95.2 ps, and repair at SS and FF with the SDC read again gave -0.9 ps
   and +10.0 ps with 5,863 hold buffers (4.2% of the area). Global route
   had no overflow (M2 31%, M3 35%) and closed at +2.4 ps after repair.
   Detailed routing took 53 minutes and ended with
   ``[INFO DRT-0199] Number of violations = 4.``, all M4 spacing where the
   bottom pin of a stacked SRAM meets the macro below it. The full
   ``signoff run`` ended in FAIL. These checks pass: lock, design, bench,
   coverage, gatesim, size, equiv, rtl, structure, crossings, placement,
   macros, grid, antenna, power, drc, lvs, corners, parasitics,
   electrical, sdc, constrained and exceptions. These fail:

   - slack: hold -6.384 ps at SS on ``fb_data[3]`` to ``fb_data_q[3]``
     (3 of 10,184 endpoints), -5.434 ps at FF; setup +34.6 ps;
   - routing: the 4 markers, and 16 shorts of the M2 rails into the SRAM
     obstructions (``VDD to the obstruction of ...key_high/macro on M2``);
   - ir: 1.5844% on VDD and 1.384% on VSS at the west token table,
     against 0.8%;
   - clocks: 74.448 ps of clock-pin slew at TT on 3 spare flops, against
     60 ps;
   - mutants: 20 of 30 drawn in the slice's modules caught.

   A post-route hold repair stopped with ``[ERROR GRT-0116] Global routing
   finished with congestion`` and was taken out of the flow. The fixes that
   follow from the record: a gap between the stacked SRAMs, rails cut at
   the macro edges, more M5 and M6 straps over the token tables, and hold
   margin on the fill ports before routing. The committed floorplan was
   widened after this run, so it has to be routed again.

.. image:: token_slice_routed.png
   :width: 350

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

``slice-8-wide`` and ``top-8-wide`` (the committed floorplan)
   With the 132 x 140 um slice the top came out 1.77 to 1. For four slices
   and three 8 um channels across, and two slices and a 30 um spine down,
   the slice must be about 11 um wider than tall, so its core went from
   130.0 x 137.4 um to 139.4 x 128.3 um at the same area. The slice then
   places at +113.9 ps (56.2% utilization, SLVT 23.1%, spares 2.76%), and
   the top on the reduced spine RTL at +4.8 ps setup and +6.9 ps hold on a
   599.0 x 299.7 um die, 1.999 to 1, with SLVT at 16.5% and spares at 3.11%
   of the spine's cell area. ``scripts/check_floorplan.tcl`` passes at both
   levels. The spine's static drop at TT reads 0.79%, from the spine's
   cells alone, because the slice views carry no power.

``slice-8-final`` (sign-off of the slice on the committed floorplan)
   The slice was routed again with the fixes from ``slice-8-routed``. The
   stacked SRAMs stand 1 um apart, rows are cut 2 um short of every macro
   before the grid is drawn, so the followpin rails stop there too, each
   token table has its own grid with an M5 pair every 1.08 um, each SRAM
   gets a clock buffer of its own fed from the net above the nearest
   register leaf, and the flow constraints ask 20 ps more hold at every
   input than the interface does. Placement gave +106.6 ps at SS and 56.2%
   utilization. After the tree and repair (6,445 hold buffers) setup was
   +16.4 ps and hold +7.2 ps; global routing had no overflow (M2 32%, M3
   34%) and closed at +0.8 ps and +9.4 ps. Detailed routing took
   46 minutes and ended with ``[INFO DRT-0199] Number of violations = 0.``

   The full ``signoff run`` passes every check of the layout and timing.
   The figures against ``slice-8-routed``:

   .. list-table::
      :header-rows: 1

      * - figure
        - ``slice-8-routed``
        - ``slice-8-final``
      * - setup at SS (ps)
        - +34.6
        - +2.9
      * - hold at SS, FF (ps)
        - -6.4, -5.4
        - +12.0, +4.1
      * - router markers, shorts
        - 4, 16
        - 0, 0
      * - IR drop (%)
        - 1.58
        - 0.63
      * - clock-pin slew at TT (ps)
        - 74.4
        - 40.4
      * - utilization after routing (%)
        - 59.9
        - 60.3

   The worst setup path is the clock-gating check of a bank's fill gate,
   from ``seq/word_step[6]``, with the gate clocked 180 ps ahead of the
   flops. The mutant draw caught 25 of 30 with the top's bench alone, one
   short of 26. A second bench, ``tb/token_slice_tb.sv``, drives the slice
   at its own ports (query beats in any order, random and extreme keys)
   and brings the draw to 26 of 30 (86.7%); the check notes that the
   release bar counts the design's own bench alone. The five survivors
   of the top's bench are a repeated table read, a stage clock gate's
   inverted clock, both halves of each query quarter swapped together and
   a query beat loaded twice, none of which the top's ports can show, and
   an out-of-range part-select that Verilator wraps. A second run with
   ``--record`` wrote ``runs/signoff.csv``, and a third, against those
   figures, ended ``SIGNOFF PASS token_slice: 28 passed; not applicable:
   frozen, antenna, rebuilt, levels, goals, faults``.

   The slice was later built again from an empty build folder on another
   machine with ``make token_slice-gds token_slice-views`` (8 threads):
   synthesis 148 s, global placement 398 s, clock tree 211 s, global
   routing 533 s, and detailed routing through 9,729 (as in the first
   build), 1,364, 1,016, 21, 3, 3 and 0 markers. Setup (+2.9 ps) and hold (+4.1 ps) came out the same,
   and ``signoff run`` against the recorded figures ended ``SIGNOFF PASS
   token_slice: 28 passed`` again, with the same six not applicable.

.. image:: token_slice_final.png
   :width: 350

``top-spine-30`` and ``top-spine-50`` (the top's first global routes)
   The top's clock tree takes the slice clock pins off before the register
   tree is built, gives the eight slices an H-tree of their own, and delays
   the register root with a BUFx12 chain so that the slices' registers,
   whose insertion the views give as 272.6 ps at SS, land at the mean of
   the top's. After the tree the slices' registers stood -10.0 ps (SS) and
   +7.1 ps (FF) from the top's mean, and repair gave +0.5 ps setup and
   +9.5 ps hold. Global routing then did not converge: after 25 minutes
   it was at congestion pass 8 of 50, with

   .. code-block:: text

      M2   994782  436627  43.89%  22 / 1 / 87280
      M4   911646  420127  46.08%  13 / 1 / 50352
      M6   585204  240607  41.12%   5 / 0 /  8278
      M7   531483     685   0.13%   0 / 1 /     1

   Only M7 crosses the slices, and it runs north-south, so every east-west
   bus (query and list broadcast, fill data, the reduce chain, candidates)
   shares the 30 um spine. The spine became 50 um tall (run
   ``top-spine-50``), which took the overflow before the congestion passes
   from 147,263 to 11,302. What was left sat at x = 300 to 360 um, where
   placement at density 0.65 packed the 12,800 cells of ``topk_list``
   into about 100 x 40 um, 23 tracks over capacity on M2 at the worst
   gcell. Placement at 0.45 spreads it (worst gcell 8 over), and holding
   back a tenth of each layer at global routing instead of a quarter
   leaves 885 before the passes, which they remove.

``top-final`` (the top on the 50 um spine, density 0.45, adjustment 0.10)
   Placement took 125 s and the clock tree 319 s. After the tree the
   slices' registers stood -6.8 ps (SS) and +9.7 ps (FF) from the mean of
   the top's registers (679.9 ps at SS, 624.3 to 714.4 ps), and repair
   left setup at -25.2 ps and hold at +9.9 ps. Global routing ended with
   no overflow (M2 26.7%, M4 32.9%, M6 23.3%, M7 0.1%) and, after repair
   and 845 hold buffers, at -31.2 ps setup and +10.0 ps hold. The one
   failing endpoint is the clock-gating check of the output FIFO's gate:

   .. code-block:: text

      420.00 1200.29 ^ input external delay
      105.18 1305.47 ^ o_ready (in)
       ...
        0.67 1405.80 ^ reduce/fifo/output_gate/gate/ENA (ICGx1_ASAP7_75t_R)
      529.50 1467.00   clock network delay (propagated)
      -31.22   slack (VIOLATED)

   ``o_ready`` has 420 ps of the period outside, counted from the mean
   arrival at the registers, and the gate is clocked 250 ps ahead of them,
   so the enable's 205 ps of wire and logic do not fit. Moving the gate's
   enable onto a register, or clocking the gate later, is the fix.

   Detailed routing at 8 threads took 39 minutes for its first pass and
   left 42,796 markers, most of them end-of-line keep-outs, spacing and
   shorts on M2 and M4, against 9,729 in the slice. Holding back only a
   tenth of each layer at global routing let the router's guides fill the
   spine's horizontal layers. The second pass had brought the count to
   36,589 at a fifth of its work after 15 minutes, and the run could not
   finish within the session, so the top has no final database, GDS or
   sign-off run. The next run should hold back more of M2 and M4 (a
   quarter, as in the slice) and keep the spread placement.

   The scan shift check ran on the globally routed top with the final
   slice netlist in all eight places: 16 chains of 2,938 to 2,940 flops on
   ``core_clk``, each through a share of the spine and one slice chain, and
   61 flops on ``ring_clk``, 47,087 scan flops in all, ended with ``scan
   shift: 17 chains, 49980 bits compared, all right`` in 333 s. The flat
   clock skew script was started on the same netlist, but without a top
   SPEF it clocks the top's registers ideally, which is meant for a top
   without a tree, so its result on a built tree means nothing and was not
   kept.

``top-probes`` (placement and global-route trials on run ``top-final``'s stages)
   Each trial placed ``top-final``'s scan database again or routed its
   clock-tree database, on 4 threads, and was judged by global routing with
   a quarter of each layer held back and no congestion passes (total
   overflow, worst gcell): ``top-final``'s own placement 4,817 (7); a
   density of 0.32, 10,814 (29); a padding of one site each side of every
   cell, 8,785 (18); placement without ``-skip_io``, 17,964 (59 on M4). In
   the last, the placer's timing- and routability-driven passes ran for the
   first time (with ``-skip_io`` they are skipped: the log shows neither),
   and the overflow gathered where the ports pull their logic. Spreading
   everything lengthens the spine's buses more than it relieves the list,
   whose corner of the spine (x = 300 to 400 um) holds most of the
   overflow in every trial. On ``top-final``'s clock-tree database, a fifth
   held back reached no overflow after 22 congestion passes (17 minutes),
   and a quarter had not after 15.

``top-spine-60`` (the spine at 60 um)
   The same flow with a 60 um spine (die 598.968 x 329.67 um, 1.817:1).
   Placement at density 0.45 overflows by 2,150 at a quarter held back
   with no congestion passes, against 4,817 at 50 um, and global routing
   with a quarter held back reached no overflow after 13 passes (M2 30.9%,
   M4 30.7%, M6 22.5%). After the tree setup was +1.1 ps and hold +9.8 ps;
   after global routing and repair, -40.0 ps and +7.1 ps. The first pass of
   detailed routing (27.5 minutes on 8 threads) left 28,016 markers against
   42,796 at 50 um, again mostly on M2 (6,816 end-of-line keep-outs, 2,987
   shorts). The second pass (42 minutes) left 6,780 and the third 4,570,
   and the fourth stood at about 1,200 at 90% of its work, 2 hours and
   25 minutes into the stage, when the machine that ran it was replaced and
   the run was lost with its build folder.

``top-early`` (the top against the slice's clock-tree views)
   Built with ``make mismi_sae-final TOP_VIEWS=...`` on the views of
   ``make token_slice-views-cts``, so that it could start about an hour
   before the rebuilt slice was routed. Those views give the slice's clock
   insertion as 281.8 ps at SS and 169.0 ps at FF, against 272.6 and
   166.1 ps in the final views, so the top balanced the slices' registers
   9.2 ps (SS) and 2.9 ps (FF) later than they are. Their LEF is the final
   one but for the top edge of the obstructions on M1 to M6, 129.353 um
   against 129.443 um. Synthesis gave 38,915 cells, placement took 182 s
   and the clock tree 472 s. After the tree setup was -85.8 ps and hold
   -84.6 ps, and after repair +0.9 ps and +9.8 ps, with the slices'
   registers +4.9 ps (SS) and +16.1 ps (FF) from the mean of the top's.
   Global routing (2,230 s on 8 threads, most of it hold repair) reached
   no overflow after 10 congestion passes (M2 30.6%, M4 30.6%, M6 23.1%,
   M7 0.7%). Its parasitics gave -91.4 ps setup and -70.4 ps hold, and
   after repair -23.8 ps (``f_valid`` to ``fill/taken_valid``, and
   ``o_ready`` to the output FIFO's clock gate at -7.8 ps) and -13.5 ps
   hold. Hold repair stopped with RSZ-0064 after 37 buffers. The worst hold
   path, ``list/first_entry[13]`` to ``list/a_old[0]``, has its capture
   clocked 186 ps after its launch at global-route parasitics and keeps
   +52.3 ps at placement parasitics, so the tree's leaf wires are what the
   estimates disagree on. Detailed routing on 8 threads went through 28,547
   markers (48 minutes), 6,464 (about 70 minutes), 5,162, 279, 17, 6, 6
   and 0, in 4 hours 24 minutes, and ``check_antennas`` found 0 nets. Fill
   took 80 s, the final stage 683 s and the GDS 37 s.

   Extracted, setup is -62.3 ps at SS (TNS -907.3 ps) and hold -0.5 ps at
   FF (TNS -0.8 ps). The worst setup paths run from ``softmax/read_select``
   through the list's read multiplexer to ``softmax/entry``, where a BUFx2
   and an OR4x1 drive 31 and 25 fF with slews of 259 and 281 ps; at
   global-route parasitics the worst of them had +0.0 ps. The slices' registers stand
   +26.3 ps (SS) and +27.8 ps (FF) from the mean of the top's by the
   clock-tree views, which is +17.1 and +24.9 ps by the final views, and
   the worst clock-pin slew at TT is 129.8 ps at
   ``list/a_above_last[5]`` (3 pins over 60 ps). The spine's static drop at
   TT is 0.72% on VDD and 0.75% on VSS, from the spine's cells alone. A
   probe of the final DEF found no top wire on M1 to M6 in the strip where
   the clock-tree LEF and the final LEF differ (slice y from 129.353 to
   129.443 um), so the early LEF cost no clearance. On the final database
   the cell mix check passes (SLVT 14.7%, spares 2.49% of cell area, every
   row point within 14.2 um of one), and the scan shift passes with the
   final slice netlist in all eight places: ``scan shift: 17 chains, 49980
   bits compared, all right`` (367 s).

   Flat timing with both netlists and all nine SPEFs fails as a check: it
   finds 1,640 loaded top drivers without parasitics, whose cause has not
   been found. Its figures at SS in the functional mode are -62.3 ps setup
   (29 endpoints) and -47.2 ps hold (264 endpoints), the hold misses all on
   slice outputs (``po_data``) into the reduce chain's registers, since the
   slices' registers are clocked later than the top's.
   The picture below is the global-route database: the list (teal) packs
   into the middle of the spine and the reduce chain (yellow) into its
   west half, while the east quarter holds only scattered cells.

.. image:: mismi_sae_early_gr.png
   :width: 600

``top-eco-probe`` (threshold-voltage swaps on a top database)
   A timing ECO that keeps every wire would swap cells on failing paths to
   another threshold-voltage flavour of the same cell, whose pins and
   outline are the same. On the global-route database of run ``top-early``
   with placement parasitics and both repair corners (SS and FF) loaded in
   one OpenROAD session, ``replace_cell`` of ``sequencer/_0869_`` from
   ``AO22x1_ASAP7_75t_SL`` to ``_L`` moved the FF hold slack at the
   register it feeds from +10.8 to -6.6 ps, where a slower flavour should
   add slack, and swapping it back left -8.3 ps instead of +10.8 ps;
   ``swapMaster`` on the database gave the same figures. A swap script ran
   in such a session also reported a setup WNS of -781.1 ps that no path
   of ``report_checks`` showed. The session warns that the FF and SS
   libraries differ in their arcs (STA-1111). No ECO stage was added: swaps
   would need one session a corner, and an ECO that adds or moves cells
   needs a detailed route that revisits every net (the revision B reroute
   of 69 nets took 36 minutes on 4 threads, against 46 minutes on 8 for
   the whole slice).

``top-eco-reroute`` (repair and reroute on the routed top of ``top-early``)
   The first ECO stage repaired on the extracted routed database and
   routed again only what changed. Extraction in the ECO's own session
   rewrote the wires in memory and dropped the router's patches (a slice
   probe wrote 54,134 patches in the DEF before extraction and 0 after),
   so the first attempt met 307,973 markers at 10% of the router's first
   pass. With the SPEF from a session of its own, repair took setup from
   -62.3 to +5.4 ps and hold from -3.2 to +9.0 ps (325 buffers, 35 resized
   cells, 376 hold buffers), and 1,349 nets lost their wires. The router
   then stopped at 50% of its first pass with ``[ERROR DRT-1231] Pin
   evict/counts\[0\]\[0\]$_DFF_P_/SE does not have access point``. With
   the nets of every cell beside a new one unrouted as well (8,531 more),
   it reached 19,209 markers at 60% of the first pass, on course for the
   hours of the full route, and was stopped.

``top-eco`` (threshold-voltage swaps on the routed top of ``top-early``)
   ``make mismi_sae-gds TOP_VIEWS=build/top_backend/cts_views
   TOP_FINAL_VIEWS=build/token_slice/views`` on a copy of ``top-early``,
   with ``-o`` on its synthesized netlist, which predates commit
   ``3232b14``. The ECO reads the routed slice's views and LEF, and changes
   cell flavours only, one corner a session. At SS two rounds took 122
   cells of the failing paths one flavour faster, and the drivers of nets
   over the slew limit took SL (201 of 209). At FF one launch flop took R.
   ``repair_timing`` was not usable for this: its swaps crashed in the
   global router's callback (SIGSEGV in ``addDirtyNet``), and with an
   incremental routing loaded they left 3,549 nets without wires, which
   the final DEF showed. The stage now fails if a cell moves or a wire is
   lost. The spine's taps take the slice's tap flavour, since sign-off
   counts a slice's taps only when the top places the same tap cell.

   ==============================  ==============  ==============
   figure                          ``top-early``   ``top-eco``
   ==============================  ==============  ==============
   setup at SS, sign-off           -62.3 ps        met
   hold at FF, sign-off            -0.5 ps         -0.2 ps (1)
   slew misses at SS               591 pins        101 pins
   n-wells without a tap (lvs)     3,976           0
   slice LEF (macros)              differs         equal
   SLVT share                      14.7%           15.1%
   ==============================  ==============  ==============

   The sign-off run (``runs/mismi_sae_signoff.txt``) passes setup in both
   modes, routing, lvs, macros, gatesim, crossings and the rest up to
   routing; hold misses by 0.2 ps on ``f_addr[0]``, whose buffers are R
   already. Port skew (60.0 ps), clock-pin slew (129.8 ps at TT), IR drop
   (1.37%), 101 slew pins, the slices' scan inputs (equiv and rtl) and the
   register naming (rtl) stay open. drc passed later in the run (396 of
   1,980 windows, 0 markers beyond the rules that stock blocks break),
   levels failed because the slice's sign-off report predated the change
   to ``rtl/cfg_ring.sv``, and record failed only on its stale pending row.
   The own checks on the final
   database: cell mix passes (SLVT 15.1%, spares 2.49%, 14.2 um), scan shift
   passes (17 chains, 49,980 bits), clock skew passes at SS and FF, and flat
   timing fails on 0.4 ps of hold at FF and on the shift mode's scan_en
   (-876.4 ps at SS on 1,120 slice SE pins).

``top-eco2`` (the ECO of ``top-eco`` with capture flops for hold)
   The same routed database of ``top-early``, rebuilt from its ECO stage
   (``make -o`` on ``5_2_route.odb``, its SPEF and the slice's GDS) after
   commit ``c92197d``. The setup step now writes each flop's setup margin
   at SS, and the hold step takes the capture flop of a path that still
   fails to R where that margin is 40 ps or more. A probe at sign-off
   parasitics had shown the capture flop of ``f_addr[0]`` to
   ``fill/taken_addr[0]`` at R go from -0.2 to +2.3 ps of hold at FF, for
   8 ps of its D's setup margin (137 ps) at SS. The ECO's own parasitics
   see 13 such endpoints, and all 13 capture flops took R. ECO, fill,
   final and GDS took 17 minutes.

   The sign-off run (``runs/mismi_sae_signoff.txt``, with ``--record``)
   meets setup at SS and hold at FF (+0.6 ps) in both modes. bench,
   coverage, mutants, gatesim, crossings, routing, lvs, macros, grid,
   power and the timing set-up checks pass on the RTL of commit
   ``af3bfa4``. Open as in ``top-eco``: 101 slew and 8 capacitance pins at
   SS, port skew 60.0 ps, clock-pin slew 129.8 ps at TT, IR drop 1.37% and
   1.36%, and equiv and rtl on the old netlist. drc passed on 396 of 1,980
   windows (8,320 s into the run); drc, slack and record failed only on
   pending rows that the run had read before they were removed, and
   levels on the slice's report, which was being rewritten beside it
   (``--only levels`` after it passes). A first
   reading of ir in this run gave 0.21%, because the slice's own sign-off
   was being run again beside it and its report, which gives each slice's
   power, was missing: the figure is void, and ``--only ir`` after it gave
   1.37% and 1.36% again. The record's power figure (17.4 mW) is void for
   the same reason, so ``runs/signoff.csv`` keeps the rows of ``top-eco``.

   Own checks on the final database: cell mix passes (SLVT 15.1%, spares
   2.49%, 14.2 um); flat timing passes the functional mode at SS (+6.7 ps,
   +2.4 ps) and misses hold by 0.4 ps at FF in both modes on three slice
   outputs (``slice[6]`` ``cand_slot`` into ``merge/column_entry[1]``),
   and the shift mode at SS by 876.1 ps on 1,120 slice SE pins, as before.

``top-next`` (the next full top, through global routing)
   A full top from synthesis with the changes that run ``top-eco`` called
   for: the synthesis of commit ``3232b14`` (38,968 cells), the final
   slice views, L taps in the taps stage, the slices' scan ports wired in
   the RTL with each chain stitched slice first, a tree for scan_en, and
   repeaters on the slices' scan inputs. Four threads to the tree, eight
   for global routing.

   The first pass let ``repair_design`` buffer the scan enable as it had
   before, which showed why flat timing failed: one chain of 45 BUFx16f
   for 9,080 loads. The placement stage now builds the tree by cutting the
   loads' locations in two along their longer spread, 284 leaves of about
   32 loads under a BUFx4f and at most four branches under each BUFx12f,
   480 buffers in all (cutting every group in four gave 1,364). CTS then
   added no hold delay chain (worst scan_en hold +75.9 ps at FF). The
   slices' scan inputs, now straight from the west edge, took 619 ps of
   wire into slice 3 (-181.9 ps at SS after the tree), so they got a
   repeater every 100 um (40 in all), and setup after the tree went to
   -27.5 ps. Global routing closed with no overflow (M2 30.7%, M4 30.6%,
   972,128 um in 25 minutes), but left setup at -125.3 ps at SS after
   repair: the fill route's input registers (``fill/taken_data[12]`` and
   others) sat among their loads, 140 to 150 ps of wire from their pins
   on the east edge, behind a 515 ps input budget. Hold was -14.1 ps at FF.

   The second pass placed every register fed from an input port through
   its buffer, or driving an output port, at its pin (286 registers).
   Setup after the tree went to -335.9 ps at SS: the rule took the last
   flop of each scan chain, whose QN drives an output port and functional
   logic too, to the west edge (``reduce/chain_carry[2][21]`` then took
   384 ps of wire), and it did not move the fill route's input registers
   whose D comes through an enable multiplexer (``fill/taken_data[92]``
   kept seven repeaters of wire). The pass was stopped in global routing
   and the rule taken back. A rule that follows D through the enable
   multiplexer and leaves registers with other loads is the next step for
   these paths.

``top-a`` and ``top-b`` (placement with the pins in view, on a new machine)
   The build folder was lost with the machine that held it, so both levels
   were built again from the committed files. The slice (synthesis to GDS
   on 8 threads, detailed routing 24 minutes) gave the figures of
   ``slice-8-final`` again, and its full sign-off run ends ``SIGNOFF PASS``
   (setup +2.9 ps at SS, hold +4.1 ps at FF, power 52.606 mW).

   ``top-a`` placed this synthesis (38,968 cells) with the scripts of
   ``top-next``. The placement stage and the chain-order placement ran
   ``global_placement -skip_io``, which leaves out every net to a pin, and
   the pins are placed before it, so the placer never saw them: the fill
   route's input registers sat 209.6 um from their pins on average (worst
   296.1 um) and the query's 242.4 um. That is the cause of the 140 to
   150 ps of wire in ``top-next``. The placer's log of that run shows no
   timing pass either.

   ``top-b`` (the slice's clock-tree views) placed with the nets to the pins
   counted, in the chain-order placement and in the final one. The fill
   inputs' registers came to 41.1 um of their pins on average and the
   query's to 21.6 um. The placer's timing passes then kept their own
   buffers (2,897 in the first), which cut scan_en and the slices' scan
   inputs into pieces of 65 loads, so the trees of the stage saw one
   piece only; with ``-keep_resize_below_overflow 0`` the passes are
   taken back and the trees see all 9,080 loads again (480 buffers, 40
   repeaters). After the tree setup was +3.8 ps at SS and hold +9.6 ps at
   FF (``top-next``: -27.5 ps), and after global routing and repair
   -35.6 ps and +7.7 ps: ``fill/f_ready``, which drives its port on the
   east edge, sat at x = 182.8 um, pulled west by the query's state, and
   four fill inputs missed by up to 10.4 ps behind nine hold buffers each.

``top-c`` (the full top with the routed slice's views)
   A first try read views that ``make token_slice-gds token_slice-views``
   had written from the placed slice: the views' source was chosen by
   whether ``final.odb`` existed when make started, and on an empty build
   folder it did not. Their clock pin carried every register's load
   (669 fF at SS against 8.2 fF routed) and no tree, the clock tree put 47
   buffers ahead of the registers, and hold repair stopped at 10,087
   buffers (RSZ-0060). The source is now named (``TS_VIEWS_SOURCE``, the
   routed slice unless CI asks for the placed one).

   The run itself: the grid with M7 straps every 2.7 um and 2.0 um M8 and
   M9, and a fifth of the slew and load limits kept at global routing.
   Placement took 582 s (+25.5 ps at SS), the tree 240 s (+2.8 ps setup,
   +9.7 ps hold after repair, the slices' registers -7.8 ps at SS and
   +9.5 ps at FF from the top's). Global routing (1,724 s on 8 threads)
   had no overflow (M2 28.4%, M4 30.5%, M7 0.3%, 955,459 um), -189.6 ps
   before repair and -29.9 ps (TNS -764.1 ps) and +7.4 ps after it. Every
   miss is a fill input, ``f_data[82]`` to ``fill/taken_data[82]`` the
   worst, behind nine hold buffers (300 ps at SS). The constraints count
   the port budgets from the register nearest the mean clock arrival, and
   they choose it when they are read: the stage read them before any
   parasitics, and the register they chose was clocked 70 ps before the
   mean at FF (376.5 against 446.2 ps), so hold repair slowed each fill
   input by that much. Global routing and the ECO now read the
   constraints again once the parasitics are in.

   The detailed route ran from that global route, on 8 threads, and ended
   after 6,266 s with ``[INFO DRT-0199] Number of violations = 0.``,
   through 29,064, 5,955, 4,272, 215, 3 and 0 markers. Extracted, setup was
   -97.7 ps at SS (TNS -9,000.2 ps); the ECO made 1,699 cells faster and
   left -11.8 ps, and 29 of the 31 drivers of 99 slew pins took SL. Hold at
   FF was -10.4 ps after the path swaps and -12.6 ps after the
   capture-flop rule, which took 28 capture flops to R: all 28 are scan
   links (QN to SI) into the list's entry registers, and R made the SI
   hold worse. ECO, fill, final and GDS took 11 minutes after the extraction.
   A probe of the worst, ``list/a_old[12]`` to ``list/entry[6].value[30]``
   SI, at FF: at global-route parasitics the capture clock came 62.3 ps
   after the launch clock and the path kept +11.4 ps; extracted it comes
   79.9 ps after, and the R flop's hold time is 2.2 ps longer, so -12.6 ps.
   The gated entry registers' clock grew 17.6 ps later than the estimate
   said, more than the 10 ps of hold margin that repair keeps.

   The sign-off run (``runs/mismi_sae_signoff_top_c.txt``) left out drc and
   the function checks, which ran in a run of their own on the same RTL
   (lock, design, bench, coverage and mutants pass); goals, which read
   bench's figures, passed in a third with bench. routing (1,261 s) and
   levels pass. equiv and rtl pass on
   this netlist for the first time, and so do lvs, ir (0.89% on VDD and
   0.88% on VSS, against 1.37% and 1.36% with the old grid), power
   (438 mW), placement, grid, macros, crossings, gatesim, structure, size
   and the timing set-up checks, and port skew within clocks. Open: setup
   -11.8 ps at SS (``o_ready`` to ``reduce/fifo/output_gate/gate``), hold
   -12.6 ps at FF on the 28 scan links and -0.2 ps at TT, 35 slew pins at
   SS (worst 382.3 ps on the reduce chain's fourth stage, against 101 and
   506 ps in ``top-eco2``; no capacitance miss), and a clock-pin slew of
   66.7 ps at TT on ``ring_reset/stages[0]`` (against 129.8 ps). drc ran
   later in a run of its own on a copy of this build folder
   (``-D top_build``, 4 cores) and passed in 4,810 s on 396 of 1,980
   windows.

   Own checks on the final database: cell mix passes (SLVT 16.4%, spares
   2.52%, 14.2 um), the floorplan check passes on the placed database, and
   the scan shift passes (17 chains, 49,963 bits). Clock skew across the
   slice ports passes at SS and FF. Flat timing fails 3 of 4 sessions: the
   functional mode misses setup at SS by 25.6 ps on four slice scan inputs
   (``scan_in[6]`` into ``slice[3]``), hold at SS by 0.2 ps on one slice
   output and at FF by 12.6 ps on the scan links; the shift mode meets
   setup at SS with +700.6 ps, against -876.1 ps behind the old scan_en
   chain, and misses hold at SS by 0.2 ps.

.. image:: mismi_sae_top_c_gr.png
   :width: 600

``top-d`` (global routing of ``top-c`` with the constraints read again)
   The tree of ``top-c`` routed again by the changed global-route script,
   as a probe on 4 threads (the stage pins 8). With the constraints read
   after the parasitics, hold before repair was -11.1 ps (TNS -172.6 ps)
   against -40.0 ps (TNS -7,765.8 ps), repair added 292 hold buffers
   against 703, and setup ended at +0.1 ps at SS and hold at +9.5 ps at
   FF. Routing was the same as in ``top-c`` (no overflow, 955,459 um). The
   detailed route of ``top-c`` had run for an hour when this came in, and
   was left to finish.

``top-e`` (the top from placement with the fixes of ``top-c``)
   The full top from its placement stage on, with the global-route stage
   of ``top-d`` and three changes that run ``top-c``'s misses called for.
   Placement (590 s) gives each slice output whose farthest load lies more
   than 60 um from its pin a BUFx4f at the pin, 589 of them: the views
   drive their outputs through weak cells (137 ps of rise slew at 23 fF
   at SS), and the 35 slew misses of ``top-c`` were single wires of about
   150 um from pins of slices 3 and 7 into the reduce chain. The tree
   stage (249 s) gives clock pins over 60 um from their leaf driver a
   buffer of their own: the ring's reset synchronizer (115 um from its
   leaf, the 66.7 ps clock-pin slew of ``top-c``) and three core_clk
   registers at 61 to 64 um, four buffers; after repair, setup +2.8 ps and
   hold +9.7 ps as in ``top-c``. Global routing (2,872 s on 8 threads)
   repairs the 3,935 registers behind clock gates with 15 ps more of hold
   margin, set as hold uncertainty on their clock pins, since the gates'
   tree of few long nets came out 17.6 ps slower routed than estimated in
   ``top-c``. No overflow (M2 29.5%, M4 29.5%, M7 0.3%, 955,994 um);
   -83.3 ps and -16.3 ps before repair; 1,120 buffers for slew and load,
   909 hold buffers for 4,603 endpoints under their margins, and +2.5 ps
   at SS and +8.7 ps at FF after it (the gated registers' 15 ps on top).

   The detailed route took 6,066 s on 8 threads, through 29,749, 5,971,
   4,491, 135, 3 and 0 markers. Extracted, setup was -54.5 ps at SS (TNS
   -368.4 ps): the ECO took 78 cells one flavour faster and left +5.9 ps,
   took 32 of the 36 scan input repeaters to SL (flat timing of
   ``top-c``), and took 29 of 30 drivers of 72 slew pins to SL. Hold at FF
   was +4.0 ps with no failing endpoint, so the hold step changed nothing.
   The flow's final report: clock-pin slew at TT at most 42.2 ps (0 pins
   over 60 ps), 7 slew pins at SS, 61,783 cells and 8 slices, cell area
   8,627 um2 (``top-c``: 58,080 and 8,359 um2). ECO, fill, final and GDS
   took 12 minutes.

   Sign-off, one full run with ``--record`` (``runs/mismi_sae_signoff.txt``,
   8 cores, drc 3,330 s of it) ends ``SIGNOFF OPEN mismi_sae (not signed
   off): 28 passed; open: electrical``. slack passes all 36 items: setup
   +5.9 ps and hold +4.0 ps, at every corner in both modes; clocks pass
   (clock-pin slew and port skew); drc (396 of 1,980 windows, no marker
   outside the rules that stock blocks break), equiv, rtl, lvs, routing,
   levels, ir (0.89% on VDD, 0.88% on VSS), power (438.1 mW), placement,
   grid, macros, crossings, gatesim, the function checks and the timing
   set-up checks pass, and ``runs/signoff.csv`` now holds this run's
   figures. electrical stays open: 7 slew pins at SS (six A2 pins of the
   list's entry-16 next pointers on one net, whose driver, a BUFx2, is
   already SL, 354.5 ps; and ``merge/_0967_/B`` at 320.15 ps), 5 at TT and
   3 at FF, and ``reduce/_17016_/Y`` at 23.1 fF against 23.04 at FF.

   Own checks on the final database: cell mix passes (SLVT 15.2%, spares
   2.44%, 14.2 um), the IR split passes (0.628% slice, 0.886% top; a slice
   cell sees up to 1.514% against 2.0%), floorplan passes on the placed
   database, scan shift
   passes through the 17 chains, and flat timing passes in all four
   sessions (functional mode +5.9 ps setup at SS, +7.6 ps hold at SS and
   +3.4 ps at FF; shift mode +700.6 ps setup at SS). Clock skew passes at
   SS and misses at FF: the slices' capturing registers trail the top's
   launching ones by 12.2 ps on average against the 8 ps hold uncertainty.
   The slices' clock pins came 14 ps later at SS than in ``top-c`` (mean
   423.3 against 409.1 ps, spread 384.8 to 457.8 ps) while the top's
   registers stayed (670.3 against 669.3 ps).

   The picture is the globally routed database.

.. image:: mismi_sae_top_e_gr.png
   :width: 600

``rebuild-e`` (both levels from the committed files, on a new machine)
   The build folder was lost with the machine that held it, so both levels
   were built again from an empty build folder, with the flow of commit
   ``907247f`` (that of ``top-e`` and the ECO's new steps, which come after
   detailed routing). This machine ran the top's stages 1.7 to 1.9 times
   slower than the machine of ``top-e``.

   The slice (``make token_slice-gds token_slice-views``, 8 threads) gave
   28,131 cells at synthesis and the markers of ``slice-8-final`` in
   detailed routing (9,729, 1,364, 1,016, 21, 3, 3 and 0, in 4,070 s). Its
   full sign-off run (``-j 6 --record``, 1,783 s, drc 1,610 s of it) ends
   ``SIGNOFF PASS token_slice: 27 passed``, with setup +2.9 ps at SS, hold
   +4.1 ps at FF and 52.606 mW, and left every figure of
   ``runs/signoff.csv`` as it was. The own checks on it pass: cell mix
   (SLVT 18.3%, spares 2.28%, 14.5 um), floorplan (56.2% placed) and scan
   shift (2 chains, 4,752 bits).

   The top (``make mismi_sae-gds``) gave 38,968 cells at synthesis, and
   placement (1,058 s), the tree (472 s, +2.8 ps setup and +9.7 ps hold)
   and global routing (5,010 s: 955,994 um, no overflow, 1,120 buffers and
   909 hold buffers, +2.5 ps at SS and +8.7 ps at FF) gave the figures of
   ``top-e``. Its detailed route (6,066 s on the earlier machine) ended its
   first pass with 29,749 markers, as in ``top-e``, and was stopped an hour
   into it, with no database saved, so the ECO's clock and electrical steps
   have not run on a routed database, and the top has no new sign-off run.
   The next run starts from the saved global-route database.

``mutants-second`` and ``mutants-final``
   After the fix above, the draw caught 25 of 30 over all modules (85% is
   needed) and 16 of 20 in control logic. Two survivors were a lost
   importance write in slice 5 and a stuck list mode in slice 6, which no
   case reached because importance only moved in slices 1, 3 and 4; a
   third was a stuck slice bit in the list's tie compare, because no case
   had equal scores from two north slices at the cut. The cases now spread
   importance over slices 5 to 7, end ``budget_one`` with a budget of 1,000
   and put the cut of ``last_token`` inside a tie between slices 0 and 1.
   The final draw catches 26 of 30 and 17 of 20. The survivors left are
   the list's second-candidate paths, which never carry a candidate at 8
   lanes, one bin counter bit in slice 6, the reset of the fill route's
   valid register, the status measurement's start while a fill drains, a
   clock gate's scan enable, and the importance clear of a refilled slot
   in slice 3.

``mutants-cases3``
   New cases catch five more slice mutants and one more at the top. Keys
   now set exact scores against each of three queries, so a case can put a
   token's share of 63 just below a carry (the importance multiplier's row
   and sum bits), climb 64 tokens of slice 0 into bin 3 over 48 queries
   (a bin counter bit), move the threshold to bin 7 (a bin's hit count),
   write part 0 and part 7 alone to every slot (a live-bit clear), and
   refill seven slots whose importance must clear. The slice's draw went
   from 20 to 25 of 30, the top's control draw from 17 to 18 of 20. The
   set now holds 107 queries and 22,977 fill writes, and the 12 bench runs
   simulate in 16.5 s. The top's survivors are the list's second-candidate
   paths, which never carry a candidate at 8 lanes, a bin 13 counter that no
   importance reaches without halving, the fill route's valid reset, which
   only matters for a write in flight at a core reset that the interface
   leaves undefined, a repeated start of the status measurement, and a clock
   gate's scan enable, which is low in the functional mode.

``revb-wide-gr`` (revision B trial on the routed slice of ``slice-8-final``)
   ``eco/revision_b.tcl`` rewires 24 spare cells (13 AO22, 4 NAND2, 4 NOR2,
   one XOR2, one inverter and one flop) and reroutes the 68 nets whose pins
   changed, with no cell added, moved or resized. At global-route parasitics
   and SS, E4 goes from 550.1 to 465.2 ps, E3 from 285.4 to 265.0 ps and the
   swept live bits from 249.7 to 210.0 ps; the slice's worst path is not
   touched. The rewired netlist passes a check of the changed registers over
   32,768 random states (three broken copies fail it) and all ten revision B
   cases in the top's bench, against the patched spine RTL. A detailed route
   of the changed database at 4 threads revisits every net of the slice. It
   went from 679 markers after its first pass to 310 in its third, and then
   stopped with ``[ERROR DRT-1231] Pin lanes/g_query\[0\].elements\[92\]$_DFF_P_/SI
   does not have access point``, on a net that the ECO does not touch. Run
   ``revb-wide-routed`` below destroys that net's wire too.

``revb-wide-routed`` (revision B routed in detail)
   The same change with ``eco/revision_b.reroute`` naming the pin above, so
   69 nets lose their wires. On 4 threads the detailed route ended after
   36 minutes (5 of them pin access) with 0 markers, passing through 679,
   331, 321 and 1, and ``check_antennas`` found 0 violations. Extracted at SS, E4
   goes from 557.8 to 475.0 ps, E3 from 303.3 to 281.0 ps, the swept live
   bits from 257.5 to 217.4 ps, and the new rounding flop has 324.9 ps; the
   whole slice goes from +2.9 to +2.3 ps of setup and keeps +4.1 ps of hold
   at FF. ``eco/check_revision_b.py --test`` passes on the routed netlist
   (32,768 vectors, 13 of 13 changed registers, three broken copies
   caught), and ``eco/bench_revision_b.sh`` on it passes all ten revision B
   cases. No GDS, LVS or sign-off run of the changed slice has been made.
   The rounding flop runs on ``core_clk`` rather than the stage's gated
   clock, which E4 reads exactly one cycle later, so an equivalence check
   of the changed slice must be told of it.

