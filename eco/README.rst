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
