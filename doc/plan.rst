MISMI-SAE plan
==============

MISMI-SAE is the token-pruning attention engine of one compute tile. It holds
a 1,024-token key-value tile in eight hardened token slices (``token_slice``)
placed in two rows of four on either side of a spine of top logic
(``mismi_sae``). A query is scored against the high nibbles of every key, the
tokens near the cut are refetched with their low nibbles, and the best 32
tokens give the softmax-weighted sum of values. Each query also adds to the
importance of the tokens it used and evicts the least important ones. What is
seen at the ports, and the exact arithmetic, are in the MISMI-SAE interface.
This document gives the structure, the boundary between the slices and the
spine, the clocking and the floorplan.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - note
   * - tokens
     - 1,024 slots, 128 a slice, 64 a bank
     - slot ``t``: slice ``t[9:7]``, bank ``t[0]``, entry ``t[6:1]``; local index ``t[6:0]``
   * - key macros
     - ``fakeram_256x64``, high and low nibble, two a bank
     - address ``{entry, quarter}``, nibble ``i`` is element ``16*quarter + i``
   * - value macro
     - ``fakeram_256x128``, one a bank
     - same address, byte ``i`` is element ``16*quarter + i``
   * - token table
     - ``fakeram7_64x28``, one a bank
     - ``{importance[9:0], high score[17:0]}``
   * - live bits
     - 128 registers a slice
     - read every pass, written by fill and eviction
   * - lanes ``LANES``
     - 8 (16 allowed)
     - 4-bit by 8-bit products; elaboration stops at any other value
   * - high pass
     - 128 tokens x 64 elements / 8 lanes = 1,024 cycles
     - 512 at 16 lanes
   * - candidates
     - 1 a cycle over the tile at 8 lanes
     - 2 at 16 lanes
   * - list
     - 32 entries of ``{valid, slot[9:0], score[21:0]}``
     - two insertions a cycle
   * - partial output bus
     - 192 bits, 8 lanes of 24 bits
     - added lane by lane in the spine

The token table keeps no live or refetch bit. The live bits sit in registers,
where the live map and eviction read all 128 at once, and the refetch decision
is made from the stored high score during the refetch pass. That leaves 10
bits for importance (MISMI-SAE interface, Importance and eviction).

Cells at the top
~~~~~~~~~~~~~~~~

The spine is planned at 38,968 cells with its whole function, beside a
first estimate of 18,000. Both lie within the limit of 36,000 x 1.5. The
plan counts each unit from what it stores and the logic that each stored
bit needs. Register bits follow from the RTL, and cells are those of the
top's synthesis in run ``top-g`` (the synthesis statistics of the 8-lane
build, each module counted with its clock gates). The synthesized netlist,
counted by module, gives the same figures.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - register bits
     - logic a bit
     - cells
     - cells a register bit
   * - list
     - ``topk_list``
     - 1,254 (32 entries of 33 bits, and about 200 in the presort stage)
     - rank compares against both candidates, a four-way insertion mux, a leg of the 32-way read mux
     - 12,835
     - 10.2
   * - reduce chain
     - ``out_reduce``
     - 2,179 (1,536 of carry-save sum and carry in four columns, 192 of the summed beat, 192 held for scaling, 112 gathered results, about 150 in the scaler and the tag line)
     - two full adders in each of three columns, a carry-propagate add
     - 10,807
     - 5.0
   * - output buffer
     - ``output_fifo``
     - 2,219 (16 rows of 129 bits, the 128-bit output register, 27 of pointers and flags)
     - a 16-way read mux
     - 4,174
     - 1.9
   * - rest
     - ``query_bcast`` 4,849, ``evict_ctrl`` 1,509, ``fill_route`` 1,495, ``softmax_global`` 1,267, ``cand_merge`` 936, ``pass_seq`` 648, ``cfg_ring`` 433, reset synchronizers and ties 15
     - 3,423, most of them pipeline registers along the spine
     - a flop and its inverter, with some arithmetic
     - 11,152
     - 3.3
   * - spine
     -
     - 9,075
     -
     - 38,968 (first estimate 18,000)
     - 4.3

The list ranks each of its 32 entries against both candidates of a cycle,
64 compares of a 25-bit key (the score and the slice), and each entry then
takes one of four values. An entry bit thus carries one and a half compare
bits, a four-input insertion mux and a leg of the read mux, and the
candidates and the insertion selects need buffers to reach 32 entries and
33 bits (1,782 buffers in the unit). That is about 12 cells an entry bit.

The reduce chain adds the beats of the eight slices as they pass west. In
carry-save form that is three columns of 192 bits with two full adders a bit,
1,152 full adders in all (the unit has 2,859 XOR and XNOR cells and 779
majority cells). Each column registers its sum and its carry. Eight
24-bit adds settle the sum, and one scaler serves the eight lanes in turn,
four steps a lane.

The output buffer holds a whole output message of 16 beats, each with its
last flag, so that a query's results can wait under back-pressure while the
next query runs. Its only logic is the read mux, about one cell for each
stored bit.

The rest carries the broadcast, the fill writes and the candidates along
the spine, one register a column. A plain register bit costs two cells,
because the flop that synthesis maps to (``DFFHQNx1``) has only an inverted
output (``fill_route`` has 719 flops and 716 inverters). The margin sum, the
histogram merge and quotas, the reciprocal and the sequencer make up the
remainder.

Query sequence
--------------

``pass_seq`` in the spine runs every query as a fixed sequence of commands to
all slices. Every step has a fixed length, so the spine needs no handshake
from the slices.

1. Load. The four query beats are broadcast to the slices, and
   ``query_bcast`` forms the margin ``M``.
2. High pass (``OP_SCORE``). All slices read their high-nibble words from the
   same cycle. Each live token's high score goes to the list as a candidate.
3. Refetch pass (``OP_REFETCH``). The spine broadcasts ``T - M`` or
   refetch-all. Each slice walks its tokens on the same schedule, reads the
   low-nibble words of the tokens that qualify, and sends their exact scores
   into the cleared list.
4. Values (``OP_VALUE``). The final list is broadcast one entry every 4
   cycles with ``max``. Each slice computes ``w`` for its own entries and
   accumulates ``w * v`` and ``sum w``.
5. Sum. The slices send their sums through the spine, and
   ``softmax_global`` forms ``inv`` and ``e``.
6. Results and importance (``OP_IMPORTANCE``). The list is broadcast again
   with ``inv`` and ``e``. Each slice recomputes ``w`` for its entries and
   adds the normalised weight to the importance. In parallel the spine asks
   for the 8 value beats, scales them and queues them for output.
7. Histogram (``OP_HIST``). Each slice sweeps its tables (halving if told
   to), builds its histogram, and sends it through the spine.
   ``evict_ctrl`` finds the threshold bin.
8. Counts and quotas. Each slice sends its count in the threshold bin.
   ``evict_ctrl`` gives each slice its quota, lowest slice first.
9. Evict (``OP_EVICT``). Each slice clears the live bits of the tokens below
   the bin and of at most its quota in the bin, lowest slot first.
10. Live map. The spine asks for the 8 live-map beats and queues them behind
    the results.

Recomputing ``w`` in step 6 costs 256 cycles at 8 lanes but saves a
32-entry store of weights in every slice.

The list compares scores and, on equal scores, only the slice number. That
is enough for the ranking by slot, because every pass starts on a cleared
list and each slice sends its candidates in slot order, so an entry that is
already in the list has a lower slot than an equal candidate from its own
slice.

Slice boundary
--------------

Every slice input enters a register and every slice output leaves one. The
spine delivers each broadcast to all eight slices in the same cycle. Times
below are in ``core_clk`` cycles, counted from the cycle ``c`` in which a
command is on the slice's input ports.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - synchronous core reset from the spine, low active
   * - ``slice_id``
     - in
     - 3
     - tied at the top; column ``slice_id[1:0]``, row ``slice_id[2]``
   * - ``qb_valid``
     - in
     - 1
     - broadcast beat valid
   * - ``qb_kind``
     - in
     - 1
     - 0 query beat, 1 list entry
   * - ``qb_index``
     - in
     - 5
     - query beat 0 to 3, or list position 0 to 31
   * - ``qb_data``
     - in
     - 128
     - query beat, or list entry ``{valid[32], slot[31:22], score[21:0]}``
   * - ``cmd_valid``
     - in
     - 1
     - command valid
   * - ``cmd_op``
     - in
     - 4
     - command
   * - ``cmd_arg``
     - in
     - 72
     - command argument
   * - ``cand_valid``
     - out
     - 1
     - candidate valid
   * - ``cand_slot``
     - out
     - 7
     - local index of the candidate
   * - ``cand_score``
     - out
     - 22
     - high score (sign-extended) or exact score
   * - ``po_valid``
     - out
     - 1
     - partial-output beat valid
   * - ``po_data``
     - out
     - 192
     - partial-output beat
   * - ``fb_valid``
     - in
     - 1
     - fill write for this slice
   * - ``fb_addr``
     - in
     - 10
     - ``{local index[6:0], part[2:0]}``
   * - ``fb_data``
     - in
     - 128
     - fill data
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2 each
     - two scan chains

Commands
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``cmd_op``
     - ``cmd_arg``
     - what the slice does
   * - ``OP_SCORE`` (1)
     -
     - high pass with the loaded query
   * - ``OP_REFETCH`` (2)
     - ``[17:0]`` threshold ``T - M`` (signed), ``[18]`` refetch all
     - refetch pass
   * - ``OP_VALUE`` (3)
     - ``[21:0]`` ``max``, ``[26:22]`` ``exp_shift``
     - clears the accumulators and the sum, then takes the 32 list entries that follow
   * - ``OP_IMPORTANCE`` (4)
     - ``[21:0]`` ``max``, ``[26:22]`` ``exp_shift``, ``[39:27]`` ``inv``, ``[44:40]`` ``e``
     - takes the 32 list entries that follow and adds to the importance of its own
   * - ``OP_HIST`` (5)
     - ``[0]`` halve
     - sweeps both tables, halving if told, and builds its histogram of live tokens
   * - ``OP_EVICT`` (6)
     - ``[63:0]`` quota of slice ``s`` in ``[8s+7:8s]``, ``[67:64]`` threshold bin
     - clears live bits as the MISMI-SAE interface defines
   * - ``OP_SEND`` (7)
     - ``[4:0]`` beat, ``[8:5]`` bin for ``SEND_COUNT``
     - sends one partial-output beat

Query beats (``qb_kind`` 0) load the slice's copy of the query and may come
in any cycle while the slice is not in a pass. List entries (``qb_kind`` 1)
follow ``OP_VALUE`` or ``OP_IMPORTANCE`` issued in cycle ``c``: entry ``i``
is on the ports in cycle ``c + 1 + ENTRY_CYCLES*i``. A slice acts only on
valid entries whose ``slot[9:7]`` equals its ``slice_id``.

A halving ``OP_HIST`` leaves the stored importances as they are and halves
them as they are read, until the next ``OP_SCORE`` writes the halved values
back. ``OP_IMPORTANCE`` must therefore not follow a halving ``OP_HIST``
before an ``OP_SCORE`` has run, which the query sequence guarantees. The
query must also stay the same from ``OP_SCORE`` to ``OP_REFETCH``, because
the exact score adds the low-nibble score of the current query to the
stored high score.

Timing contract
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - event
     - cycle
   * - candidate of local token ``j`` after ``OP_SCORE`` or ``OP_REFETCH`` in ``c``
     - exactly ``c + CAND_LAT + TOKEN_CYCLES*j + send slot``
   * - beat asked by ``OP_SEND`` in ``c``
     - exactly ``c + PO_LAT + (3 - column)``
   * - accumulators, sum and importance final after ``OP_VALUE`` or ``OP_IMPORTANCE`` in ``c``
     - by ``c + 1 + ENTRY_CYCLES*32 + LIST_LAT``
   * - histogram final after ``OP_HIST`` in ``c``
     - by ``c + HIST_LAT``
   * - live bits final after ``OP_EVICT`` in ``c``
     - by ``c + EVICT_LAT``
   * - fill write in ``c`` done
     - by ``c + FILL_LAT``
   * - ready after the last cycle of ``core_rst_n`` low in ``c``
     - from ``c + SWEEP_CYCLES``

The constants are in ``rtl/mismi_pkg.sv``. ``TOKEN_CYCLES`` is ``64/LANES``.
The send slot is the column ``slice_id[1:0]`` at 16 lanes and ``slice_id`` at
8 lanes, so that at 16 lanes exactly the two slices of one column send in any
cycle, and at 8 lanes exactly one slice. In a pass the slice sends a
candidate only for a live token (and, in the refetch pass, only for one that
qualifies). Commands for partial-output beats may be issued one a cycle, and
the beats return in order. The spine issues no command while a pass, a sweep
or a list broadcast is still running, except ``OP_SEND``.

Partial-output beats
~~~~~~~~~~~~~~~~~~~~

Each beat is eight 24-bit lanes, and the spine adds the beats of all slices
lane by lane. Every field is therefore either a sum that the top needs, or a
field that one slice fills while the others send zeros.

.. list-table::
   :header-rows: 1

   * - beat (``cmd_arg[4:0]``)
     - lane ``i`` (bits ``24i+23:24i``)
   * - 0 to 7, ``SEND_VALUES + k``
     - ``acc[8k+i]``, signed
   * - 8, ``SEND_SUM``
     - lane 0: the slice's ``sum w``; others 0
   * - 9, ``SEND_HIST``
     - bin ``2i`` in bits 10:0 and bin ``2i+1`` in bits 22:12 of the lane
   * - 10, ``SEND_COUNT``
     - lane ``slice_id``: the slice's count in bin ``cmd_arg[8:5]``; others 0
   * - 16 to 23, ``SEND_MAP + s``
     - slice ``s`` only: live bits ``16i+15:16i`` in bits 15:0 of lane ``i``; other slices send zeros

Fill
~~~~

``fill_route`` decodes ``f_addr[12:10]`` and sends the write to that slice
alone. In the slice, parts 0 to 3 write the high-nibble and low-nibble macros
of the token's bank at ``{entry, part}``, and parts 4 to 7 the value macro at
``{entry, part - 4}``. Part 0 clears the live bit. Part 7 sets it and writes
``{importance 0, high score 0}`` to the token table.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - reaches
   * - ``core_clk``
     - 0.9375 ns (1.0667 GHz)
     - 10 ns
     - the spine, all eight slices and their SRAMs
   * - ``ring_clk``
     - 10 ns, asynchronous
     - 10 ns
     - ``cfg_ring`` at the top only

The core clock is an eighth of the 8,533 MT/s fill rate, so one 128-bit fill
quarter a cycle matches the memory fabric. Setup uncertainty is 28.1 ps (3%
of the period) and hold uncertainty 8 ps, with 5% derate early and late on
cells and nets and 10% on the SRAMs, whose only timing view is typical. Setup
is signed off at SS (0.63 V, 100 C) and hold at SS and FF.

The only crossing is the settings transfer in ``cfg_ring``. The ring side
holds the new settings in a register that nothing resets and raises a
request. The core side synchronizes the request in two flops, copies the held
settings, and answers with an acknowledge that the ring side synchronizes in
two flops. The data is stable from before the request rises until the
acknowledge has been seen, so the copy needs no synchronizer of its own. The
status word travels back the same way, held by the core while the
acknowledge is high.

Both reset pins go through a ``reset_sync`` in their own domain, with
asynchronous assertion and release on the clock. Every control register has
a synchronous reset, because no ASAP7 scan flop has an asynchronous one, and
registers that hold only data have none (MISMI-SAE interface, Resets). The
slices receive a registered copy of the synchronized core reset.

A synchronous reset waits for a clock edge, so two kinds of register are
gated by a reset that is asserted at once. The request and the acknowledge
cross gated by the synchronized reset of the domain that raises them, so a
strobe that powers up high is never seen on the other side, even when that
side leaves reset before the strobe's own clock has ticked. ``q_ready``,
``f_ready`` and ``o_valid`` are blocked by two flops, one beside the west
ports' gates and one beside the east port's. The ``core_rst_n`` pin sets
them at once, and at each edge they take the inverted synchronized reset, so
a port is low from the assertion of the pin until the first edge at which
the synchronized reset is high, even after a pulse that ends between two
edges. No link then completes a transfer at an edge at which the core is in
reset. The synchronized reset itself fans out from its synchronizer to the
whole spine and reached ``f_ready`` 165 ps too late at placement, so it
enters the flops only at their D inputs, with a whole period. The flops are
set rather than cleared because the set arc of ASAP7's asynchronous flop is
the faster one and its inverted output then gates the port without an
inverter. The path from the pin through a flop's set to its port is bounded
like every path from the pin, to one period less the port's output budget. ``f_ready``'s 515 ps budget
leaves the least of that, so the pin sits on the east edge beside the fill
link, 600 um from the west ports, whose budgets are wider. Timing analysis
skips asynchronous set and reset arcs unless told, so the flow and the flat
timing check time these flops' set arcs and leave the synchronizers' arcs
out.
A reset of one domain therefore cannot start a transfer. The core copies the
settings while the synchronized request is high and it has not yet
acknowledged, and the ring raises the request only from an idle handshake.

Floorplan
---------

The slice is placed eight times, in two rows of four, north slices ``R0``
with their pins on the south edge and south slices ``MX``, so that every
slice faces the spine. Its die is 141.588 x 130.41 um, with a 1.08 um
margin round the core (139.428 x 128.25 um) that keeps the port pins clear
of the rows and straps.

Both sizes follow from two targets. The top's outline must be near 2:1.
Across it we have four slices, three 8 um channels and a 4.32 um margin on
each side, and down it two slices, a 30 um spine and the same margins, so
``4W + 32.64 = 2 (2H + 38.64)`` and the slice must be 11.16 um wider than
tall. Its area is then set by a utilization of 56%, counted as standard
cells (spares, taps and ties included, fill and decap not) and macros over
the core area. At the first synthesis at 8 lanes that gave 128.25 um of core
height. The placed slice comes to 56.2% (4,171 um2 of cells, 81 um2 of taps
and 5,794 um2 of SRAMs in 17,882 um2, run ``slice-8-final``).

The spine was then widened, because every east-west bus runs in it on M2,
M4 and M6 (the top's only layer over the slices is M7, which runs
north-south). At 30 um global routing overflowed by 147,263 (run
``top-spine-30``). At 50 um it closed only with a tenth of each layer held
back, and detailed routing then left 42,796 markers after its first pass,
most of them on M2 around the list (run ``top-final``). At 60 um a quarter
can be held back, as in the slice (run ``top-spine-60``). The top is
598.968 x 329.67 um, 1.817:1, within a tenth of 2:1. Slice columns stand a
whole number of M5 tracks apart, so that the slices' pins keep their access
points, which makes the channels 7.98 um.

In each bank the high-nibble macro sits on the low-nibble macro, with the
token table under the stack, all on the slice's side edge and 1 um apart so
that the router reaches the lowest pins of the upper macro. The value macro
faces the stack across a 20 um channel that holds the bank's SRAM
registers. The two banks mirror each other, so both stacks sit on the side
edges and every macro's pin edge faces its own channel. The banks fill the
north 92 um of the core, and the strip of 36 um between them and the port
edge holds the lanes, the value MAC and the port registers. Rows stop 2 um
short of every macro.

In the spine, ``query_bcast`` and ``out_reduce`` sit at the west end,
``fill_route`` at the east end and ``topk_list`` in the middle. The west
pins (query, output, ring, clocks, resets and scan) lie within the spine's
height, and the fill pins on the east edge.

Spares
~~~~~~

Spare clusters (two ``INVx2`` and one each of ``NAND2x1``, ``NOR2x1``,
``XOR2x1``, ``AOI21x1``, ``AO22x1`` and ``SDFHx1``, inputs tied low) sit on
a grid of at most 21 um at both levels. A point of the rows is then at most
21/sqrt(2) = 14.8 um from a grid point, and a row point left more than
14 um from every cluster gets its own, which leaves 1 um for legalization
within the 15 um reach. One more cluster stands beside ``exp2_unit`` and
beside ``importance_unit``, which revision B changes. The floorplan budget
counts 2.5% of cell area for spares, and the placed slice has 2.69% (run
``slice-8-final``).

Power grid
----------

The static drop may reach 2% of the 0.7 V supply on each rail. A slice's
drop adds to the top grid's drop at the slice's pins, so the limit is shared
out as 0.8% inside the slice and 1.2% at the top. Each SRAM is taken at its
planned power (3 mW for a ``fakeram_256x64``, 5 mW for a
``fakeram_256x128`` and 1 mW for a ``fakeram7_64x28``), on top of the
standard cells at the workload's activity.

.. list-table::
   :header-rows: 1

   * - layer
     - slice
     - top
   * - M1, M2
     - followpin rails
     - followpin rails
   * - M5
     - 0.12 um pairs every 5.4 um, joined to the SRAMs' M4 bars
     - 0.12 um pairs every 2.16 um
   * - M6
     - 0.288 um pairs every 5.4 um, the block's supply pins
     - 0.288 um pairs every 4.32 um
   * - M7
     - none
     - 0.544 um pairs every 2.7 um, joined to the slices' M6 pins
   * - M8, M9
     - none
     - 2.0 um pairs every 10.8 um, M9 the chip's supply pins

A token table draws about as much current as a key macro from a twelfth of
its area, so it has a grid of its own with an M5 pair every 1.08 um. With
only the core grid's three pairs over it, a table dropped 1.58% in run
``slice-8-routed``, and with its own grid the whole slice drops 0.63% in run
``slice-8-final``.

The top first had M7 pairs every 5.4 um and 1.6 um M8 and M9, and dropped
1.37% inside the middle slices (run ``top-eco2``). M7 is already at its
widest and carries little signal wire, so it got twice the straps, and M8
and M9 went to their widest 2.0 um. The top then drops 0.886% (run
``top-g``).

Test and scan
-------------

The scan ports are in the RTL with their outputs tied low, and the flow swaps
every functional flop for a scan flop and stitches the chains by location
after synthesis. Each slice has two chains, and the top has 16 chains on
``core_clk``, chain ``2s`` and ``2s+1`` passing through slice ``s`` after a
share of the spine's flops, and one chain on ``ring_clk``. The reset
synchronizers and the first stage of every synchronizer are left out of the
chains. In ``shift`` the scan ports have half the 10 ns period outside the
block, ``scan_en`` is timed, and ``test_mode`` opens the clock gates and
passes the reset pins straight through.
