Revision B patch
================

Revision B is a metal-only respin with two changes to the slice, as the
MISMI-SAE interface describes them under Exponent and under Importance and
eviction. For rounding, the E3 shifter in ``exp2_unit`` keeps one more bit
below the fraction as ``r``, and E4 forms ``512 - (f + r)`` as
``{1, ~f} + !r``. For the spared slots, ``importance_unit`` masks the two
tokens of entries 0 and 1 of slice 0 before they are registered for the
histogram, the bin counts and the clearing. The patch applies with
``patch -p1`` from the repository root, and the patched RTL passes the
revision B cases of the top-level testbench, which the unpatched RTL fails.

Both modules were synthesized alone, before and after the patch, with the
ASAP7 RVT libraries at SS and the ORFS speed script for ABC. ABC re-maps a
whole cone after any edit, so the module totals move by tens of cells either
way (``exp2_unit`` 975 to 963, ``importance_unit`` 2,982 to 2,986), and the
table counts the added logic on its own. Generic gates come from Yosys
without ABC, where unchanged logic maps identically. The ASAP7 count is the
E3 and E4 cone synthesized alone for rounding, and the inserted cells for
the spared slots. Depth and slack come from OpenSTA after OpenROAD buffering
and sizing, before placement, so they carry no wire delay. Both changes stay
under 30 gates, and the mantissa and shifter stages keep more than the
300 ps and 100 ps that they need.

.. list-table::
   :header-rows: 1

   * - change
     - generic gates added
     - ASAP7 cells added
     - logic depth
     - worst slack at SS in the slice
   * - rounding (``exp2_unit``)
     - 6, one of them the ``r`` flop
     - 11 (20 with the kit's full-adder cells)
     - E3 unchanged, ``r`` 7 cells, E4 from 4 to 5 cells
     - E3 336 ps, E4 529 ps
   * - spared slots (``importance_unit``)
     - 21
     - 4 (two OR4x1, two OA21x2)
     - live bits from 10 to 11 cells, slot compare 2 cells
     - 205 ps at the registered live bits

Trial on the routed slice
-------------------------

The trial rewires a routed slice for revision B with spare cells and wires
only. ``eco/revision_b.gates`` lists the new logic as gates of the spare
types, and ``eco/revision_b.tcl`` is an OpenROAD stage that reads a routed
database (``STAGE_IN``, with its SPEF as ``SPEF_IN``) and writes the changed
one (``STAGE_OUT``) with its DEF, netlist and SPEF beside it. Each gate takes
the nearest free spare of its type, its inputs move from the cluster's tie
net to the nets it taps, and the D pins of the changed registers move to the
new outputs. No instance is added, moved or resized. Every net whose pins
changed loses its wire and is routed again, first by an incremental global
route and then by a detailed route. The stage reports timing at SS and FF
before and after, the spares used and left, and the router's violations.

.. code-block:: sh

   make token_slice-revision-b REVB_INPUT=build/token_slice/final REVB_THREADS=2
   make token_slice-revision-b-check REVB_INPUT=build/token_slice/final

``REVB_BUILD`` sets the output folder. ``REVB_DETAILED=0`` stops after the
global route and reports before and after on global-route parasitics. Its
database then has the new connections and guides but no detailed wires on
the changed nets, so it serves only for timing and the checks.

Register names survive synthesis and combinational names do not, so the
gate list taps registers, either the net on a QN pin or the net on a D pin
before the change. The rounding bit also needs four nets inside the E3
shifter. ``eco/trace_taps.py`` finds them by their function in the routed
netlist, before the stage runs. It gives every register a random value,
evaluates the cone of the E3 registers with the kit's cell functions and
keeps the nets that match on every vector. The shifter applies
``exp_shift[0]`` first, so with ``V = {scaled, 9'b0}`` its second and third
levels hold ``V[(exp_shift & 3) + j]`` and ``V[(exp_shift & 7) + j]``, and
``r = V[exp_shift]`` takes four AO22 gates from two nets of each level. For
example, ``V[exp_shift & 15]`` is ``V[(exp_shift & 7) + 8]`` when
``exp_shift[3]`` is set and zero otherwise, since ``V`` is zero below bit 9.
E4 keeps the old sum and selects ``{01, ~f}`` when ``r`` is 1, one gate a
bit. The spared-slot test is a NOR and NAND tree over ``sweep_entry[5:1]``
and the slice register, with one AO22 a live bit.

The rounding register is a spare flop on ``core_clk``, not on
``stage_clk[3]``. Only E4 reads it, and E4 loads exactly one cycle after E3,
when a free-running flop holds the same bit as a gated one. This keeps the
clock tree as it was routed, but an equivalence check of the registers must
be told that the flop differs from the RTL's.

.. list-table::
   :header-rows: 1

   * - change
     - INVx2
     - NAND2x1
     - NOR2x1
     - XOR2x1
     - AO22x1
     - SDFHx1
     - cells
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
   * - spares left of 204, 102, 102, 102, 102 and 102
     - 203
     - 98
     - 98
     - 101
     - 89
     - 101
     -

No AOI21 is used. Rounding takes 16 cells against the 11 of synthesis,
because AO22 serves as the multiplexer and the E4 sum is kept and selected
rather than rebuilt, and the spared slots take 8 against 4, since the kit's
OR4 and OA21 are not among the spares.

Results
~~~~~~~

Run ``revb-wide-gr`` rewired the slice routed on the committed floorplan
(``build/token_slice/final``, whose extracted worst slack is +2.9 ps at SS
for setup and +4.1 ps at FF for hold), and run ``revb-narrow-gr`` the
earlier one of run ``slice-8-routed``. Both stopped after the global route
(``REVB_DETAILED=0``), so before and after below are both on global-route
parasitics. The same gates and spare types were used in both.

.. list-table::
   :header-rows: 1

   * - endpoints, ``revb-wide-gr``
     - setup at SS before
     - after
     - hold at SS before
     - after
     - hold at FF before
     - after
   * - E4 mantissa (10)
     - 550.1 ps
     - 465.2 ps
     - 47.3 ps
     - 60.8 ps
     - 17.8 ps
     - 26.4 ps
   * - E3 registers (13)
     - 285.4 ps
     - 265.0 ps
     - 101.9 ps
     - 106.8 ps
     - 48.7 ps
     - 48.7 ps
   * - swept live bits (2)
     - 249.7 ps
     - 210.0 ps
     - 120.0 ps
     - 132.6 ps
     - 57.5 ps
     - 65.0 ps
   * - rounding flop
     -
     - 295.0 ps
     -
     - 133.2 ps
     -
     - 59.2 ps
   * - whole slice
     - 0.8 ps
     - 0.8 ps
     - 17.2 ps
     - 17.2 ps
     - 9.4 ps
     - 9.4 ps

E4 keeps 465 ps against the 300 ps asked and E3 265 ps against 100 ps, and
the worst paths of the slice do not move. On the earlier floorplan
(``revb-narrow-gr``) E4 goes from 544.9 to 452.5 ps, E3 from 305.3 to
297.5 ps and the live bits from 236.1 to 180.1 ps, but the whole slice goes
from +2.4 to -6.2 ps. There the tap on ``sweep_entry[2]`` adds a load to a BUFx2
that already drives 18, on the slice's worst path from ``seq/word_step[3]``
to the enable of bank 0's fill clock gate. That bit must be tapped
elsewhere, or through a spare inverter pair, before this floorplan can take
the change.

Run ``revb-wide-routed`` is the same change routed in detail and
extracted, on four threads. The first attempt stopped in the router's
second pass with DRT-1231 (no access point) at
``lanes/g_query[0].elements[92]$_DFF_P_/SI``, on a net that the change does
not touch. ``eco/revision_b.reroute`` lists that pin, and the stage now
destroys its net's wire with the rewired ones (69 nets in all) before
routing. The router then ended with no violations after 36 minutes
(679, 331, 321 and 1 after its passes), and ``check_antennas`` found
none. Before is the final
slice's own extraction and after the stage's:

.. list-table::
   :header-rows: 1

   * - endpoints, ``revb-wide-routed``
     - setup at SS before
     - after
     - hold at SS before
     - after
     - hold at FF before
     - after
   * - E4 mantissa (10)
     - 557.8 ps
     - 475.0 ps
     - 48.6 ps
     - 61.5 ps
     - 18.6 ps
     - 26.3 ps
   * - E3 registers (13)
     - 303.3 ps
     - 281.0 ps
     - 98.7 ps
     - 97.6 ps
     - 45.1 ps
     - 44.6 ps
   * - swept live bits (2)
     - 257.5 ps
     - 217.4 ps
     - 121.1 ps
     - 132.2 ps
     - 59.6 ps
     - 66.3 ps
   * - rounding flop
     -
     - 324.9 ps
     -
     - 128.9 ps
     -
     - 58.0 ps
   * - whole slice
     - 2.9 ps
     - 2.3 ps
     - 12.0 ps
     - 11.8 ps
     - 4.1 ps
     - 4.1 ps

The whole slice loses 0.6 ps of setup and keeps its hold at FF. The
routed netlist passes ``eco/check_revision_b.py --test`` and all ten
revision B cases of ``eco/bench_revision_b.sh``. No
``signoff run`` has been made of the changed slice: its GDS and the
slice's views were not rebuilt, so DRC and LVS have not seen it.

Checks
~~~~~~

``eco/check_revision_b.py`` compares the netlist that the stage writes with
the routed netlist it started from. Both are cut at every register and
port, every register gets a random value, and every register input and
output port is evaluated with the kit's cell functions, 4,096 vectors at a
time in the bits of Python integers. The rounding flop must receive
``r = {scaled, 9'b0}[exp_shift]`` for every ``exp_shift``, each mantissa bit
must follow ``{01, ~f} + !r`` over all 512 values of ``f`` and ``r``, and
the live bits must read ``live[{sweep_entry, b}]`` except for slice 0 with
``sweep_entry < 2``. Every other register and every output port must see the
same function as before. With ``--test`` the script also runs three broken
copies (two shifter taps swapped, the slice term lost from a live bit, and
the rounding polarity inverted in one mantissa bit), each of which must
fail. Both trials pass over 32,768 vectors, 581 of them with a spared slot,
and all three broken copies fail.

``eco/bench_revision_b.sh`` runs the top-level testbench on the revision B
cases with the patched spine RTL and a gate-level slice in all eight
places, built by Verilator with the kit's cell models. With the netlist of
``revb-wide-gr`` all ten cases pass, in about 15 minutes on one thread. With
the routed netlist before the change, ``importance`` and ``last_token`` both
fail on their first result beat, and at RTL the unpatched design fails all
ten cases.

Not done yet
~~~~~~~~~~~~

- A detailed route to the end, its DRC count, the antenna check, the
  extracted timing after the change, and a GDS and views of the result.
  Antenna repair would add diodes, which a metal-only change cannot. A
  route at 4 threads reached 310 markers in its third pass and stopped on
  ``DRT-1231`` (no access point) at the scan input of
  ``lanes/g_query[0].elements[92]``, a net that the change does not touch.
  That net's wires must be destroyed too before the route is run again.
- A sign-off run of the changed slice. Its equivalence check must know that
  the rounding flop is free-running on ``core_clk``.
- The tap on ``sweep_entry[2]`` on the earlier floorplan, above.
- The used spares keep their ``spare_*`` names, so the flow's spare share and
  reach reports still count them.
