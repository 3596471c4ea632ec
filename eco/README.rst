Revision B patch
================

Revision B is a metal-only respin of the routed slice with two changes, as
the MISMI-SAE interface describes them under Exponent and under Importance
and eviction. Either change can be built alone, since rounding waits for
the customer's accuracy approval. Each has its own RTL patch and its own
gate list for the routed slice. With both changes, the slice's GDS and
views and the top with the changed slices are signed off: their release
runs pass, equivalence, DRC and LVS included (run ``release-m`` in the
runs' records).

.. list-table::
   :header-rows: 1

   * - change
     - unit
     - RTL patch
     - gate list
     - registers whose D changes
   * - rounding
     - ``exp2_unit``
     - ``eco/rounding.patch``
     - ``eco/rounding.gates``
     - ``exponent/mantissa[9:0]``, and the new ``round``
   * - spared slots
     - ``importance_unit``
     - ``eco/spared.patch``
     - ``eco/spared.gates``
     - ``importance/swept_live_even``, ``importance/swept_live_odd``

For rounding, the E3 shifter keeps one more bit below the fraction as
``round``, and E4 forms ``512 - (f + r)`` as ``{1, ~f} + !r``. For the spared
slots, ``importance_unit`` masks the two tokens of entries 0 and 1 of slice 0
before they are registered for the histogram, the bin counts and the
clearing. The two patches touch different files, so each applies with
``patch -p1`` to revision A's RTL or after the other. ``REVB_CHANGES``
selects the changes (``rounding spared`` unless given), and make always
applies them in that order.

.. code-block:: sh

   make revision-b-rtl REVB_CHANGES=rounding
   make revision-b-bench REVB_THREADS=4
   make token_slice-revision-b REVB_CHANGES=spared REVB_THREADS=4
   make token_slice-revision-b-check REVB_THREADS=4

``revision-b-rtl`` leaves the patched copy in ``source/rtl`` of the step
folder. ``REVB_INPUT`` names the routed input without its suffix
(``build/token_slice/final`` unless given), and ``REVB_BUILD`` the output
folder.

Rounding register
-----------------

The RTL takes ``round`` on ``clk`` (``core_clk``) every cycle, and the spare
flop that builds it stays on its ``core_clk`` leaf. We chose this over a flop
on ``stage_clk[3]`` because a spare on the gated clock would put a new load
and a new branch on a routed leaf of the E3 clock, whose 13 registers hold
only 45.1 ps of hold at FF, and its skew would then have to be recovered
without resizing anything. With the RTL written on ``clk``, the patched RTL
and the rewired netlist agree register for register and clock for clock,
and equivalence needs no exception. Only the name differs, since the flop
keeps its spare name (``spare_grid_15_sdfhx1_1``), so the register map of an
equivalence check must pair it with ``exponent/round``.

A free-running register is right only because E4 loads exactly one cycle
after E3 (``stage_load[4]`` is ``stage_valid[3]``), so ``round`` then still
holds the bit that E3 made. ``eco/round_capture_check.sv`` asserts this in
the bench. It binds into every ``exp2_unit``, keeps ``fixed[0]`` at each
``stage_clk[3]`` edge, and compares it with ``round`` at each
``stage_clk[4]`` edge. A case passes only if it made captures and none was
wrong. The check runs at RTL, since the netlist has no ``exp2_unit``.

Bench
-----

``eco/revision_b_cases.py`` writes the revision B cases for a change set
from the reference model. Rounding alone is revision A with the revision B
weights, and the spared slots alone are revision B with the revision A
weights. Both together reproduce the committed ``tests/cases/revision_b``
line for line. Besides the ten cases of ``model/gen_cases.py`` it writes
``spared_budget`` for design review row S1. Slots 0 to 3 stay in bin 0 while
eight other slots reach bin 1, and budget 4 must then evict the lowest four
of bin 1, then the other four, and then nothing. A block that still counted
the spared slots would pick bin 0 and evict nothing, and revision A evicts
slots 0 to 3. A bench run takes the cases whose expectations differ from
revision A's.

.. list-table::
   :header-rows: 1

   * - change set
     - cases that differ from revision A
   * - rounding
     - all ten of ``model/gen_cases.py``
   * - spared slots
     - ``workload``, ``evict_map``, ``budget_one``, ``ring_reset``, ``ordering``, ``spared_budget``
   * - both
     - all eleven

``eco/bench_revision_b.sh`` builds the top-level testbench with Verilator
and runs the cases, with the slice from the patched RTL (``--rtl``) or from
a netlist (``--netlist``). With ``--revision-a`` it builds revision A's RTL,
and every case must fail. With ``--test`` it also builds two broken copies
from ``eco/mutate_revision_b.py``, and each must fail: ``round_late`` takes
``fixed[0]`` one cycle late and must trip the rounding check, and
``spared_counted`` counts the spared slots but never clears them, which is
row S1, and must fail ``spared_budget``.

All four builds were run from RTL on four threads, each in about a minute
with the broken copies. The cases simulate in 0 to 6 s each.

.. list-table::
   :header-rows: 1

   * - RTL
     - cases
     - result
     - rounding check
     - broken copies
   * - revision A
     - rounding set (10), spared set (6), both set (11)
     - every case fails, as it must
     -
     -
   * - rounding
     - 10
     - 10 pass
     - 5,854 captures, none wrong
     - ``round_late`` fails ``workload`` (89 of 178 captures wrong)
   * - spared slots
     - 6
     - 6 pass
     -
     - ``spared_counted`` fails ``spared_budget``
   * - both
     - 11
     - 11 pass
     - 5,950 captures, none wrong
     - both fail as above

On revision A, ``spared_budget`` shows slots 0 to 3 evicted on its first
budget query, and ``spared_counted`` keeps slots 0 to 5 live there, which
is the S1 failure of evicting nothing.

Spare-cell changes on the routed slice
--------------------------------------

Each change is a stage, ``eco/revision_b.tcl``, that reads a routed database
(``STAGE_IN`` with its SPEF as ``SPEF_IN``) and writes the changed one
(``STAGE_OUT``) with its DEF, netlist and SPEF beside it. The gate list
names the gates in spare types. Each gate takes the nearest free spare of
its type, its inputs move from the cluster's tie net to the nets it taps,
and the D pins of the changed registers move to the new outputs. No
instance is added, moved, resized or removed, and the stage stops with an
error if any instance's master, place or orientation differs at the end.
Every net whose pins changed loses its wire and is routed again, first by an
incremental global route and then by a detailed route, on the slice's own
layers (M2 to M6 for signals, with pin access on M1). The stage reports its
gates, the spares it used and the worst slack of each watched group at SS
and FF, before on the input's own extraction and after on its own.

The steps run in order, each on the output of the one before, and a step's
folder under ``REVB_BUILD`` is named by the changes made so far
(``rounding``, ``rounding-spared`` or ``spared``). ``REVB_DETAILED=0`` stops
after the global route and reports on global-route parasitics. That
database has no detailed wires on the changed nets and no SPEF, so it serves
a single change for timing and the checks only.

Register names survive synthesis and combinational names do not, so the
gate lists tap registers, either the net on a QN pin or the net on a D pin
before the change. The rounding bit also needs four nets inside the E3
shifter. ``eco/trace_taps.py`` finds them by their function in the routed
netlist, before the stage runs. It gives every register a random value,
evaluates the cone of the E3 registers with the kit's cell functions and
keeps the nets that match on every vector. The shifter applies
``exp_shift[0]`` first, so with ``V = {scaled, 9'b0}`` its second and third
levels hold ``V[(exp_shift & 3) + j]`` and ``V[(exp_shift & 7) + j]``, and
``r = V[exp_shift]`` takes four AO22 gates from two nets of each level. E4
keeps the old sum and selects ``{01, ~f}`` when ``r`` is 1, one gate a bit.
The spared-slot test is a NOR and NAND tree over ``sweep_entry[5:1]`` and
the slice register, with one AO22 a live bit.

Rounding takes 16 gates and the spared slots 8, in the spare types below.
No AOI21 is used. AO22 serves as the multiplexer, since the kit has no 2:1
mux cell, and the E4 sum is kept and selected rather than rebuilt.

A gate list may keep its gates out of named spare clusters (``avoid``). The
rounding gates stay out of ``spare_importance_50``. In run
``revb-rounding-first`` two AO22 gates of the rounding bit took its spares,
and the shifter taps that reach them ran beside ``seq/_0669_`` (from
``seq/_1228_`` to ``seq/_1239_``) on the slice's worst path, from
``seq/word_step[6]`` to the enable of bank 0's fill clock gate. The net's
wire was unchanged, but its load rose from 8.34 to 8.98 fF and the slice
went from +2.9 to -2.1 ps of setup at SS.

.. list-table::
   :header-rows: 1

   * - change
     - INVx2
     - NAND2x1
     - NOR2x1
     - XOR2x1
     - AO22x1
     - SDFHx1
     - gates
   * - rounding bit and its flop
     - 1
     -
     -
     -
     - 4
     - 1
     - 6
   * - E4 mantissa
     -
     - 1
     - 1
     - 1
     - 7
     -
     - 10
   * - spared slots
     -
     - 3
     - 3
     -
     - 2
     -
     - 8

.. list-table::
   :header-rows: 1

   * - change
     - spares used
     - nets routed again
   * - rounding
     - ``spare_exp2_49`` (inverter, XOR2, NAND2, NOR2, 2 AO22), ``spare_grid_14`` (2 AO22), ``spare_grid_15`` (flop, 2 AO22), ``spare_grid_16`` (AO22), ``spare_grid_21`` (2 AO22), ``spare_grid_22`` (2 AO22)
     - 50
   * - spared slots, alone
     - ``spare_grid_28`` (2 NAND2, 2 NOR2, 2 AO22), ``spare_grid_21`` (NAND2, NOR2)
     - 20
   * - spared slots, after rounding
     - the same spares as alone
     - 20

Results
~~~~~~~

All runs read a copy of the committed final slice, whose extracted worst
slack is +2.9 ps of setup at SS and +4.1 ps of hold at FF. Each ran on four
threads and its detailed route ended with no marker. Before is the input's
own extraction and after the stage's.

.. list-table::
   :header-rows: 1

   * - run, endpoints
     - setup at SS before
     - after
     - hold at SS before
     - after
     - hold at FF before
     - after
   * - ``revb-rounding``, E4 mantissa (10)
     - 557.8 ps
     - 478.8 ps
     - 48.6 ps
     - 65.3 ps
     - 18.6 ps
     - 29.7 ps
   * - ``revb-rounding``, E3 registers (13)
     - 303.3 ps
     - 281.7 ps
     - 98.7 ps
     - 97.6 ps
     - 45.1 ps
     - 44.6 ps
   * - ``revb-rounding``, rounding flop
     -
     - 327.8 ps
     -
     - 108.5 ps
     -
     - 46.9 ps
   * - ``revb-rounding``, whole slice
     - 2.9 ps
     - 0.8 ps
     - 12.0 ps
     - 11.9 ps
     - 4.1 ps
     - 4.1 ps
   * - ``revb-spared``, swept live bits (2)
     - 257.5 ps
     - 217.7 ps
     - 121.1 ps
     - 132.8 ps
     - 59.6 ps
     - 66.7 ps
   * - ``revb-spared``, whole slice
     - 2.9 ps
     - 2.5 ps
     - 12.0 ps
     - 11.9 ps
     - 4.1 ps
     - 4.1 ps
   * - ``revb-rounding-spared``, swept live bits (2)
     - 257.0 ps
     - 216.8 ps
     - 121.2 ps
     - 132.2 ps
     - 59.7 ps
     - 66.4 ps
   * - ``revb-rounding-spared``, whole slice
     - 0.8 ps
     - 0.1 ps
     - 11.9 ps
     - 11.7 ps
     - 4.1 ps
     - 4.1 ps

``revb-rounding-spared`` is the spared-slot step on the output of
``revb-rounding``, so its before is that run's after. E4 keeps 479 ps
against the 300 ps it needs and E3 282 ps against 100 ps. With both changes
the whole slice ends at +0.1 ps of setup at SS, and its hold at FF does not
move. The router's passes went through 508, 332, 319, 5 and 0 markers for
rounding, 472, 322, 311 and 0 for the spared slots alone, and 325, 193, 185
and 0 for the spared slots after rounding, in 38 to 41 minutes each, and
``check_antennas`` found no violation in any run.

The setup loss comes from the new wires, not from new loads on the worst
path. The router also reroutes the neighbours of its first markers, so each
run changes the wires of many more nets than it was given: 213 nets differ
from the final slice after rounding (87 of them clock-tree nets), 177 after
the spared slots alone, and 148 between the two steps of the chain.
Extraction sees all of it. After both changes the worst setup path is still
the one from the sweep counter to bank 0's fill clock gate (+0.15 ps), and
the slice's worst setup and hold skews at SS and FF move by less than 0.3 ps.

Checks
~~~~~~

``eco/check_revision_b.py`` compares the netlist that a stage writes with
the netlist it started from, for the changes named by ``--changes``. Both
are cut at every register and port, every register gets a random value, and
every register input and output port is evaluated with the kit's cell
functions, 4,096 vectors at a time in the bits of Python integers. For
rounding, the rounding flop must receive ``r = {scaled, 9'b0}[exp_shift]``
for every ``exp_shift`` and each mantissa bit must follow ``{01, ~f} + !r``
over all 512 values of ``f`` and ``r``. For the spared slots, the live bits
must read ``live[{sweep_entry, b}]`` except for slice 0 with
``sweep_entry < 2``. Every other register and every output port must see the
same function as before, and both netlists must hold the same instances of
the same cells. With ``--test`` the script also runs the broken copies of
the changes checked (two shifter taps swapped and the rounding polarity
inverted in one mantissa bit for rounding, the slice term lost from a live
bit for the spared slots), each of which must fail.

Each step passes over 32,768 vectors against the netlist it read, with
every broken copy of its change caught, and the netlist after both steps
passes against the final slice's for both changes at once. The spared-slot
checks see 581 vectors with a spared slot.

.. list-table::
   :header-rows: 1

   * - netlist
     - against
     - changed registers that differ
     - spare cells rewired
     - other instances rewired
   * - ``revb-rounding``
     - final slice
     - 11 of 11
     - 16
     - 10 (the mantissa registers)
   * - ``revb-spared``
     - final slice
     - 2 of 2
     - 8
     - 2 (the live-bit registers)
   * - ``revb-rounding-spared``
     - ``revb-rounding``
     - 2 of 2
     - 8
     - 2
   * - ``revb-rounding-spared``
     - final slice
     - 13 of 13
     - 24
     - 12

With the netlist after both steps as the slice in all eight places, the
bench passes all eleven cases of both changes in 14 minutes, most of them in
``budget_one`` (391 s). The netlist of each change alone passes three of its
own cases (``short_list``, ``resync`` and ``last_token`` for rounding,
``spared_budget``, ``evict_map`` and ``ring_reset`` for the spared slots),
and the final slice's netlist fails ``spared_budget`` and ``short_list``.

Not done yet
~~~~~~~~~~~~

- The rounding flop keeps its spare name.
- The slice keeps only +0.1 ps of setup at SS with both changes. Its worst
  path predates revision B and runs beside the spare clusters of
  ``importance_unit``, so any later change there must be timed as closely.
- The router rewires nets that the change does not touch, clock-tree nets
  among them, while it clears its first markers. Nothing in the stage
  limits this.
- ``eco/rounding.reroute`` was needed by a trial with other spare picks.
  Whether the current picks still need it has not been tried.
- The used spares keep their ``spare_*`` names, so the flow's spare share
  and reach reports still count them.
