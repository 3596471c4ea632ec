MISMI-SAE integration
=====================

MISMI-SAE (``mismi_sae``) is a hard block in ASAP7 that holds a 1,024-token
key-value tile in eight token slices, 64 SRAMs in all, around a spine of
logic. It runs on ``core_clk`` at 1.0667 GHz and takes its settings over a
serial ring on a 100 MHz ``ring_clk``. The chip places it 16 times, and each
instance has its own ports, clocks, resets, supply pins and scan chains.
Ports, link protocols and arithmetic are those of the MISMI-SAE interface.

The figures below come from the routed and signed-off databases of run
``top-g`` unless another run is named. Every timing figure that involves an
SRAM is an estimate (see Estimates).

Outline
-------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 598.968 x 329.67 um (1.817:1), 197,460 um2
   * - core
     - 590.328 x 321.03 um, 189,513 um2, 4.32 um in from each die edge
   * - slices
     - eight of 141.588 x 130.41 um in two rows of four, 7.98 um channels, a 60 um spine between the rows
   * - cells
     - 61,783 routed instances with taps, and the 8 slices, with 8,627 um2 of standard cells
   * - utilization
     - 82.5% of the core, macros included
   * - layers
     - signals on M2 to M7, and only the power grid on M8 and M9

The die, core and cell figures are those of the MISMI-SAE README, RTL
freeze (runs ``top-e`` and ``top-g``), and the slice arrangement is that of
the MISMI-SAE plan, Floorplan. No chip routing over the block and no
keep-out outside its die are specified.

Pins
----

All signal pins sit on the west and east edges within the spine's height,
at least two tracks apart, on the horizontal layers M4 and M6. The north and
south edges have no pins. The positions below are pin centres from the
pin stage of run ``top-i``, which the later stages keep.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layers
     - y (um)
   * - west
     - query and output links, ring, ``core_clk``, ``ring_clk``, ``ring_rst_n``, ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - 305
     - 220 on M4, 85 on M6
     - 136.9 to 192.7
   * - east
     - fill link (``f_valid``, ``f_addr``, ``f_data``, ``f_ready``), ``core_rst_n``
     - 144
     - M4
     - 158.0 to 171.7
   * - die
     - ``VDD``, ``VSS``
     - 54 and 55 stripes
     - M9
     - 4.3 to 325.4

An M4 pin is 0.084 x 0.024 um and an M6 pin 0.069 x 0.032 um. The layer of
each pin is the pin placer's choice and is given per pin in the DEF. Since
every link enters on the west edge except the fill link, the chip's query,
output and ring wiring reaches each instance from the west and its fill
wiring from the east. ``core_rst_n`` enters on the east edge beside the fill
link, because it sets the flops that block ``q_ready``, ``f_ready`` and
``o_valid`` at the ports, and ``f_ready`` has the shortest output budget
(Resets).

Power
-----

The block has one supply domain, ``VDD`` and ``VSS`` at 0.7 V. Its grid runs
from the cells' followpin rails up to M9, and the M9 stripes are its supply
pins.

.. list-table::
   :header-rows: 1

   * - layer
     - straps
     - joins
   * - M1, M2
     - followpin rails, 0.018 um every 0.54 um
     - the spine's cells
   * - M5
     - 0.12 um pairs every 2.16 um
     - M2 and M6
   * - M6
     - 0.288 um pairs every 4.32 um
     - M5 and M7
   * - M7
     - 0.544 um pairs every 2.7 um
     - the slices' M6 supply pins
   * - M8
     - 2.0 um pairs every 10.8 um
     - M7 and M9
   * - M9
     - 2.0 um pairs every 10.8 um, vertical, from y = 4.3 to 325.4 um
     - the chip grid

The chip grid must connect to every M9 stripe, 54 of ``VDD`` (x = 11.72 to
584.12 um) and 55 of ``VSS`` (x = 6.32 to 589.52 um), each 10.8 um from the
next of its net. The block's static analysis holds every stripe at the ideal
supply over its whole length, so the figures below assume that the chip
feeds every stripe.

The specification allows 2% of the supply on each rail in static drop, and
the MISMI-SAE plan, Power grid, shares that out as 0.8% inside a slice,
from its M6 supply pins, and 1.2% in the top's grid, from the M9 pins. The specification gives
no share for the chip grid above the block's pins, and the drop from the
chip's supply to the M9 stripes has not been measured.

.. list-table::
   :header-rows: 1

   * - drop
     - specification's share
     - measured
     - run
   * - inside a slice
     - 0.8%
     - 0.63%
     - ``slice-8-final``
   * - top grid, to the slices' pins and the spine's cells
     - 1.2%
     - 0.886%
     - ``top-g``
   * - top grid, with each slice at its own workload's power
     - 1.2%
     - 0.938% on VDD, 0.932% on VSS
     - sign-off run of ``slice-bench``
   * - both levels, at a slice cell
     - 2.0%
     - 1.514%
     - ``top-g``

Dynamic drop has not been measured. The block draws 438.13 mW at TT on the
workload (run ``top-g``), and 462.97 mW once each slice counts with the
power of its own workload (the sign-off run of ``slice-bench``).

Clocks
------

``core_clk`` has a period of 0.9375 ns in the functional mode and 10 ns in
the shift mode. ``ring_clk`` has 10 ns in both, and it is asynchronous to
``core_clk``. ``ring_clk`` may stop between transfers, once the transfer of
the last update has ended, and start again later. The core keeps its settings
and runs queries while it is stopped. The block holds its own clock trees.
Setup is signed off at SS (0.63 V, 100 C), hold at SS and FF.

The insertion delay from each clock port to the registers, from the final
report of run ``top-g``:

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - top registers, mean (range), ps
     - slice clock pins, mean (range), ps
     - slice registers against the top's
   * - ``core_clk``
     - SS
     - 670.9 (610.4 to 709.1)
     - 412.8 (374.3 to 447.1)
     - +14.4 ps
   * - ``core_clk``
     - TT
     - 507.5 (455.4 to 543.3)
     - 328.7 (294.0 to 359.7)
     - +25.5 ps
   * - ``core_clk``
     - FF
     - 416.0 (369.2 to 450.4)
     - 280.5 (248.1 to 309.6)
     - +30.6 ps
   * - ``ring_clk``
     - SS
     - 677.4 (672.8 to 722.4)
     -
     -
   * - ``ring_clk``
     - TT
     - 498.8 (495.2 to 532.9)
     -
     -
   * - ``ring_clk``
     - FF
     - 399.0 (395.8 to 426.4)
     -
     -

The slices' own insertion, 272.6 ps at SS, 204.3 ps at TT and 166.1 ps at
FF, comes from their views and is added to the slice clock pins' arrival.
The worst clock-pin slew is 42.2 ps at TT.

The port budgets below count from the clock at the block's registers, taken
at the register nearest the mean arrival (Runs, ``top-c``).
The chip therefore has to clock the registers that drive and sample each
instance's links about one insertion delay after that instance's clock pin,
671 ps at SS and 416 ps at FF for ``core_clk``, or take the difference out
of its side of each budget. With 16 instances the chip balances 16 such
targets, one a clock port.

The block was signed off with a setup uncertainty of 28.125 ps (3% of the
period) and a hold uncertainty of 8 ps on ``core_clk``, and 300 ps and 8 ps
on ``ring_clk``, so the clock at each port is taken to carry no more jitter
than that. Inside the block, the 462 registers at the link ports are
clocked within 41.3 ps of the mean at SS, 38.1 ps at TT and 35.9 ps at FF,
against the sign-off limit of 46.875 ps (the sign-off run of ``top-g``).

Port budgets
------------

Every input is timed from a ``BUFx2_ASAP7_75t_R`` driver and every output
into 8 fF. The budget is the delay allowed outside the block, for setup,
with 0 ps as the minimum for hold.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - clock
     - functional mode
     - share of the period
     - shift mode
   * - ``q_valid``, ``q_first``, ``q_data``
     - in
     - ``core_clk``
     - 375 ps
     - 40.0%
     - 5,000 ps (50%)
   * - ``q_ready``
     - out
     - ``core_clk``
     - 375 ps
     - 40.0%
     - 5,000 ps (50%)
   * - ``o_ready``
     - in
     - ``core_clk``
     - 420 ps
     - 44.8%
     - 5,000 ps (50%)
   * - ``o_valid``, ``o_data``, ``o_last``
     - out
     - ``core_clk``
     - 420 ps
     - 44.8%
     - 5,000 ps (50%)
   * - ``f_valid``, ``f_addr``, ``f_data``
     - in
     - ``core_clk``
     - 515 ps
     - 54.9%
     - 5,000 ps (50%)
   * - ``f_ready``
     - out
     - ``core_clk``
     - 515 ps
     - 54.9%
     - 5,000 ps (50%)
   * - ``cfg_in``, ``cfg_shift``, ``cfg_update``, ``cfg_out``
     - in, out
     - ``ring_clk``
     - 5,000 ps
     - 50%
     - 5,000 ps (50%)
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - ``core_clk``
     - 100 ps, nominal
     - 10.7%
     - 5,000 ps (50%)
   * - ``scan_in[16]``, ``scan_out[16]``
     - in, out
     - ``ring_clk``
     - 100 ps, nominal
     - 1%
     - 5,000 ps (50%)
   * - ``scan_en``
     - in
     - both
     - held at 0
     -
     - 5,000 ps (50%) on each clock
   * - ``test_mode``
     - in
     -
     - held at 0
     -
     - held at 1
   * - ``core_rst_n``
     - in
     - ``core_clk``
     - at most 937.5 ps from the pin, no hold check
     - 100%
     - at most 5,000 ps
   * - ``ring_rst_n``
     - in
     - ``ring_clk``
     - at most 10,000 ps from the pin, no hold check
     - 100%
     - at most 5,000 ps

In the functional mode the outputs keep +49.3 ps of setup at SS against
their budgets (``f_ready``) and +30.4 ps of hold at FF (``o_data``), in the
sign-off run of ``top-g``.

Resets
------

Both resets are low active and asynchronous when asserted, and each is
released through a two-flop synchronizer in its own domain. The MISMI-SAE
interface, Resets, gives what each does alone:

.. list-table::
   :header-rows: 1

   * - reset alone
     - effect
     - ready again
   * - ``core_rst_n``
     - clears the query in progress, the output buffer, the list, every live bit and the core's copy of the settings (to ``exp_shift`` 13 and ``budget`` 0), then clears every importance in 72 cycles. A message being sent is abandoned. The ring keeps its contents.
     - ``q_ready`` and ``f_ready`` within 80 ``core_clk`` cycles of the first rising edge with ``core_rst_n`` high
   * - ``ring_rst_n``
     - returns the ring to its defaults and drops a transfer that has not reached the core. Settings that the core has taken are kept.
     - ``cfg_shift`` and ``cfg_update`` honoured from the third rising edge of ``ring_clk`` with ``ring_rst_n`` high

``q_ready``, ``f_ready`` and ``o_valid`` fall as soon as ``core_rst_n`` is
asserted, since the pin sets a flop beside the ports that blocks them, and
they stay low until the first edge at which the synchronized core reset is
high, also after a pulse that ends between two edges. Each path from the pin
through such a flop to its port is bounded to one ``core_clk`` period less
the port's output budget (Port budgets), so a reset that falls at the pin
just after a rising edge of ``core_clk`` holds all three low at the next
edge. Timing analysis skips a flop's asynchronous set and reset arcs unless
told, so the flow and the flat timing check time these arcs.

No order between the two is required. A reset of one domain cannot start a
settings transfer (the MISMI-SAE plan, Clocks and resets), so they may be
asserted and released together or one alone. Control registers reset
synchronously from the synchronized reset, so the clock of that domain must
run while its reset is low. The interface gives no minimum length for a
reset pulse. After a core reset alone the core runs on the default settings,
and since the ring holds the status word after each update, the host shifts
the settings in again and updates to restore them. In ``test_mode`` the
reset pins reach the registers directly, without the synchronizers.

Test
----

The block has 17 scan chains of muxed-D scan flops (``SDFHx1``), stitched by
location after synthesis. Chains 0 to 15 run on ``core_clk``, and chains
``2s`` and ``2s+1`` pass through slice ``s``'s two chains first and then
through a share of the spine's flops. Chain 16 runs on ``ring_clk`` through
the flops of the ring's domain. The reset synchronizers and the first stage of each
synchronizer are left out.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops
     - of which in the spine
     - inverting
   * - 0, 2, 4, 6, 10, 14
     - ``core_clk``
     - 2,938
     - 563
     - no
   * - 1, 3, 5, 7, 9, 11, 13, 15
     - ``core_clk``
     - 2,939
     - 563
     - yes
   * - 8, 12
     - ``core_clk``
     - 2,937
     - 562
     - yes
   * - 16
     - ``ring_clk``
     - 61
     - 61
     - yes

That is 47,075 scan flops, all of them on a chain, and a pattern shifts
through all 17 chains on the final netlist (the top's scan shift check, run
``top-g``). ``scan_en`` selects shift and is 0 in the functional mode.
``test_mode`` opens every clock gate and hands the resets to the pins, and
is 0 in the functional mode. Shift is timed at 10 ns on both clocks with
half the period outside the block. No capture mode is constrained, so
capture at the functional clock rate is not timed.

Revisions
---------

Revisions A and B have the same ports, pins, outline, grid and timing
contract. Revision B is a metal-only respin of the slice with two changes
(the Revision B patch), and the spine is the same in both.

.. list-table::
   :header-rows: 1

   * - function
     - revision A
     - revision B
   * - exponent fraction
     - truncated
     - rounded to nearest with the first dropped bit
   * - eviction
     - every live slot may be evicted
     - slots 0 to 3 are never counted or evicted, and the budget is still met from the other slots

The weights, and with them the results and importances, can therefore
differ between the revisions, as the MISMI-SAE interface, Query processing,
defines both. A host that relies on slots 0 to 3 staying live needs
revision B. Revision B has been routed and extracted in the slice as a trial
with spare cells (run ``revb-wide-routed``: the slice at +2.3 ps of setup at
SS and +4.1 ps of hold at FF), but it has no GDS, LVS, views or sign-off
run, and no top has been built with it.

Estimates
---------

The kit's SRAMs (``fakeram_256x64``, ``fakeram_256x128`` and
``fakeram7_64x28``) have a typical timing view only. Their timing is taken
from it at every corner and derated by 10% (the MISMI-SAE plan, Clocks and
resets), so all SRAM timing, and every slack that has an SRAM on its path,
is an estimate: the slice's +2.9 ps of setup and +12.0 ps and +4.1 ps of
hold, the top's +6.8 ps and +3.7 ps, the flat timing across the levels
(+6.5 ps and +1.9 ps), and the slices' timing views that the top is timed
with. The static drop takes each SRAM at its planned power (3 mW, 5 mW and
1 mW), not at a measured one. The SRAMs have no layout in the kit, so their
cells are empty in the block's GDS.

Deliverable views
-----------------

.. list-table::
   :header-rows: 1

   * - view
     - file
     - note
   * - layout
     - ``build/mismi_sae/6_final.gds``
     - the slices merged from ``build/token_slice/final.gds``, the SRAM cells empty
   * - database and pins
     - ``build/mismi_sae/6_final.odb``, ``build/mismi_sae/6_final.def``
     - the DEF's PINS section is the pin reference
   * - netlist
     - ``build/mismi_sae/6_final.v``, ``build/token_slice/final.v``
     - the slices as instances of ``token_slice``
   * - parasitics
     - ``build/mismi_sae/6_final.spef``, ``build/token_slice/final.spef``
     - one set of RC rules for all corners
   * - slice abstract and timing
     - ``build/token_slice/views/token_slice.lef``, ``token_slice_ss.lib``, ``token_slice_tt.lib``, ``token_slice_ff.lib``
     -
   * - constraints
     - ``constraints/mismi_sae.func.sdc``, ``constraints/mismi_sae.shift.sdc``
     - they read the sign-off command's SDC procedures for the mean clock arrival
   * - block abstract (LEF)
     - none
     - not written
   * - block timing model (Liberty)
     - none
     - not written

Open
----

These items of the MISMI-SAE README, Open, and of this document bear on
integration:

- ``make handoff`` gives the block's LEF, netlist, SPEF, SDC and one
  Liberty view a corner, written by the same command as the slice's
  views. The README's Open items say why hold through a slice's outputs
  reads optimistic in such views; time hold from the netlist and
  parasitics, or from the budgets and insertion delays above.
- Both revisions are signed off on the RTL of this release: run
  ``release-m`` ended ``SIGNOFF PASS`` for the slice and the top of each
  revision, with every record check passing.
- The own clock-skew check misses at SS in run ``release-m``: the
  slices' launch registers trail the top's capture registers by +11.6 ps
  on the mean, against the 8 ps hold uncertainty (it passes at FF, and
  the other direction passes at both). The block's clock tree has no
  room for change there.
- DRC ran on 396 of the die's 1,980 windows, and markers in 19 rules that
  stock blocks break too are not judged. The kit has no LVS deck, so LVS
  traced metal and vias to the cells' pins and extracted no device.
- SRAM timing rests on typical views, static drop is the only drop
  measured, and capture at speed is not timed.
