MISMI-SAE interface
===================

MISMI-SAE scores one decode query against a 1,024-token key-value tile, keeps
the best 32 tokens, and returns their softmax-weighted sum of values together
with the tile's live map after this query's evictions. This document gives
what is seen at every port and every programmable register of the top level
``mismi_sae``, and the arithmetic that turns inputs into outputs, so that the
block can be verified from it. The MISMI-SAE plan gives the
structure, the slice boundary and the physical design.

All signals of the query, output and fill links are sampled on the rising
edge of ``core_clk``. All values are little-endian: element ``i`` of a beat
sits at the low end (bits ``8i+7:8i`` for bytes, ``16i+15:16i`` for 16-bit
values).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.0667 GHz in the functional mode
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, low active
   * - ``ring_clk``
     - in
     - 1
     -
     - configuration ring clock, 100 MHz, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, low active
   * - ``q_valid``
     - in
     - 1
     - core
     - query beat valid
   * - ``q_first``
     - in
     - 1
     - core
     - this beat is beat 0 of a query
   * - ``q_data``
     - in
     - 128
     - core
     - query beat, 16 signed bytes
   * - ``q_ready``
     - out
     - 1
     - core
     - the block takes the beat at this edge
   * - ``o_valid``
     - out
     - 1
     - core
     - output beat valid
   * - ``o_data``
     - out
     - 128
     - core
     - output beat
   * - ``o_last``
     - out
     - 1
     - core
     - last beat (beat 15) of an output message
   * - ``o_ready``
     - in
     - 1
     - core
     - the receiver takes the beat at this edge
   * - ``f_valid``
     - in
     - 1
     - core
     - fill write valid
   * - ``f_addr``
     - in
     - 13
     - core
     - slot ``f_addr[12:3]`` and part ``f_addr[2:0]``
   * - ``f_data``
     - in
     - 128
     - core
     - one quarter of a token's key or value
   * - ``f_ready``
     - out
     - 1
     - core
     - the block takes the write at this edge
   * - ``cfg_in``
     - in
     - 1
     - ring
     - serial data into the ring
   * - ``cfg_shift``
     - in
     - 1
     - ring
     - shift the ring by one bit
   * - ``cfg_update``
     - in
     - 1
     - ring
     - take the ring's contents as the new settings
   * - ``cfg_out``
     - out
     - 1
     - ring
     - serial data out of the ring
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in the functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - test mode, 0 in the functional mode
   * - ``scan_in``
     - in
     - 17
     -
     - scan chain inputs (16 on ``core_clk``, bit 16 on ``ring_clk``)
   * - ``scan_out``
     - out
     - 17
     -
     - scan chain outputs

Every link uses a valid and ready pair. A transfer happens at a rising edge
at which both are high. ``q_ready``, ``f_ready`` and ``o_valid`` come from
registers gated only by the core reset (Resets), and never depend on a link
input in the same cycle. A sender must hold
valid and data until the transfer, and the block holds ``o_valid``,
``o_data`` and ``o_last`` the same way.

Normal operation
----------------

The host first writes tokens through the fill link, then sends queries. Each
query returns one output message of 16 beats. Between queries the fill side
replaces evicted tokens.

Token slots and fill
~~~~~~~~~~~~~~~~~~~~

The tile has 1,024 slots. A slot holds a token's 64 INT8 key elements, its 64
INT8 value elements, an importance and a live bit. The fill link writes one
128-bit quarter at a time.

.. list-table::
   :header-rows: 1

   * - part ``f_addr[2:0]``
     - ``f_data`` byte ``i``
     - side effect
   * - 0
     - key element ``i``
     - the slot stops being live
   * - 1, 2, 3
     - key element ``16*part + i``
     -
   * - 4, 5, 6
     - value element ``16*(part-4) + i``
     -
   * - 7
     - value element ``48 + i``
     - the slot becomes live with importance 0

A token is written as parts 0 to 7 in this order. Writing part 0 takes a live
slot out of use, so a partly rewritten slot is never scored. Writing part 7
makes the slot live whatever was written before, so a host that skips parts
gets stale elements in them. Writing parts out of order is allowed, and each
write replaces exactly the quarter it names.

Query and output
~~~~~~~~~~~~~~~~

A query is four beats. Beat ``b`` carries query elements ``16b`` to
``16b+15`` as signed bytes, and beat 0 has ``q_first`` high. The block
answers with one message of 16 beats on the output link:

.. list-table::
   :header-rows: 1

   * - beat
     - ``o_data``
   * - 0 to 7
     - result elements ``8k`` to ``8k+7`` of beat ``k``, each a signed 16-bit value with 8 fraction bits
   * - 8 to 15
     - live map of slots ``128s`` to ``128s+127`` in beat ``8+s``, bit ``j`` for slot ``128s+j``
   * - 15
     - ``o_last`` high

The live map holds the live bits right after this query's evictions, so the
fill side can refill the freed slots at once. Fills taken later, while the
message waits for the output link, do not change it. A query with no live
token returns zero results and its live map.

Query processing
----------------

This section defines the results exactly. All arithmetic is on integers;
``>>`` on a signed value is an arithmetic shift (floor).

Scores
~~~~~~

Key element ``k`` splits into a signed high nibble ``kh = k >> 4`` (-8 to 7)
and an unsigned low nibble ``kl = k & 15``, so that ``k = 16*kh + kl``. For
query ``q`` and a token:

- the high score is ``H = sum(q[d] * kh[d])``, 18 bits signed;
- the low score is ``L = sum(q[d] * kl[d])``;
- the exact score is ``S = 16*H + L = sum(q[d] * k[d])``, 22 bits signed.

Selection
~~~~~~~~~

The list is the best 32 live tokens. Token ``a`` ranks above token ``b`` when
its score is larger, or the scores are equal and ``a`` has the lower slot.

1. The high pass ranks all live tokens by ``H`` and keeps the best 32.
2. The refetch margin is ``M = (15 * sum(abs(q[d])) + 15) >> 4``, which is
   ``ceil(15/16 * sum |q|)``. With 32 tokens in the list, ``T`` is the
   high score of the 32nd, and a live token is refetched when
   ``H >= T - M``. With fewer than 32, every live token is refetched.
   ``T - M`` is formed without wrapping.
3. The refetch pass ranks the refetched tokens by ``S`` and keeps the best
   32. This is the final list. No token outside the refetched set can reach
   the best 32 by ``S``, because ``16*H + L`` lies within ``15 * sum |q|`` of
   ``16*H``, so the final list equals the best 32 of all live tokens by
   exact score.

The largest exact score in the final list is ``max``, or 0 for an empty list.

Exponent
~~~~~~~~

Each listed token gets a probability weight ``p`` from a base-2 exponent built
from shifts and adds, without exp or divide, in the manner of the nonlinear
units described in "Revisiting Reconfigurable Acceleration of Vision
Transformer with Patch Pruning" (section V, resource utilisation):

1. ``d = max - S`` (0 or more).
2. ``t = d + (d >> 1) - (d >> 4)``, which is ``d`` times about ``log2 e``.
3. ``x = (t << 8) >> exp_shift``, a value with 8 fraction bits, where
   ``exp_shift`` is a setting. ``i = x >> 8`` and ``f = x & 255``.
4. ``mant = 65536 - 128*f``, which is ``2^-f`` by a linear term.
5. ``p = mant >> i`` when ``i < 17``, else 0; ``p`` has 16 fraction bits.
6. ``w = p >> 5``, the weight with 11 fraction bits (0 to 2048).

Revision B rounds the fraction to nearest: with ``r`` the first bit that step
3 drops (bit ``exp_shift - 9`` of ``t`` when ``exp_shift`` is 9 or more,
else 0), step 4 becomes ``mant = 65536 - 128*(f + r)``. The case
``f = 255, r = 1`` then gives ``mant = 32768``, which equals the carry into
``i``.

Values and normalisation
~~~~~~~~~~~~~~~~~~~~~~~~

For each result element ``d``, ``acc[d] = sum(w * v[d])`` over the listed
tokens, 24 bits signed, and ``sum = sum(w)`` over the listed tokens, 17 bits.
No overflow is possible, since at most 32 tokens carry ``w <= 2048``.

The reciprocal of ``sum`` is formed without a divider. For ``sum > 0``:

- ``e`` is the position of the leading one of ``sum`` (0 to 16);
- ``g = ((sum << 16) >> e) & 65535`` are the bits below it, left-aligned;
- ``k = g >> 13`` and ``r = (g >> 5) & 255``;
- ``inv = C[k] - (((C[k] - C[k+1]) * r) >> 8)``, with
  ``C = 4096, 3641, 3277, 2979, 2731, 2521, 2341, 2185, 2048``
  (``C[j] = round(32768 / (8 + j))``).

``inv / 2^(12+e)`` is ``1/sum`` within 0.5%. Each result element is
``(acc[d] * inv) >> (e + 4)``, limited to -32768 and 32767. For ``sum = 0``
every result element is 0 and ``inv`` and ``e`` are taken as 0.

Importance and eviction
~~~~~~~~~~~~~~~~~~~~~~~

Importance is a 10-bit count in steps of 1/256 of probability. For each
listed token, ``add = (w * inv) >> (e + 4)``, which is its share of the
query's probability, and its importance becomes ``min(1023, importance +
add)``. The weights are thus normalised by the tile's sum before they are
added, so a token that shares a query with many others gains less than one
that dominates.

After the update the block halves every importance when the merged histogram
of the previous query had a token in bins 8 to 15 (importance 512 or more).
This keeps the ranking and leaves room for the next additions, so the
saturating add binds only in a constructed case. Halving uses
``importance >> 1`` and applies to every slot, live or not.

The histogram has 16 bins of 64 units (``bin = importance >> 6``) and counts
live tokens only. With the eviction budget ``B`` (a setting), the threshold
bin ``t`` is the smallest bin whose count, added to those of all lower bins,
reaches ``B``, or 15 if none does. The block evicts every live token in a bin
below ``t``, and in bin ``t`` the live tokens with the lowest slots until
``B`` tokens are evicted in all. With fewer than ``B`` live tokens every live
token is evicted. ``B = 0`` evicts nothing. An evicted slot stops being live
and keeps its importance until it is filled again.

Revision B never evicts slots 0 to 3 (context positions 0 to 3). They are
left out of the histogram, the bin counts and the eviction, so the budget is
still met exactly from the other slots.

Settings and status
-------------------

The ring is a 16-bit shift register in the ``ring_clk`` domain. At an edge
with ``cfg_shift`` high it shifts towards bit 0: ``cfg_in`` enters bit 15 and
``cfg_out`` always shows bit 0. At an edge with ``cfg_update`` high and
``cfg_shift`` low, the ring's contents become the new settings, and the ring
is loaded with the status word. The settings reach the core domain by a
four-phase request and acknowledge, within 6 ``ring_clk`` cycles plus 6
``core_clk`` cycles. Each query uses the settings that the core domain holds
when the query's fourth beat is taken.

.. list-table::
   :header-rows: 1

   * - bits
     - setting
     - after a reset
   * - 4:0
     - ``exp_shift``, the exponent's scale as a right shift
     - 13
   * - 15:5
     - ``budget``, tokens to evict per query (0 to 1,024)
     - 0

.. list-table::
   :header-rows: 1

   * - bits
     - status
     - meaning
   * - 10:0
     - ``score_pass_cycles``
     - cycles from the first to the last candidate of the last high pass, inclusive (1,024 at 8 lanes and 512 at 16 lanes, with slots 0 and 1,023 live), and 0 after a high pass with no live token
   * - 15:11
     - ``lanes``
     - lanes per slice (8 or 16)

The status word is the one that the core returned with the acknowledge of
the previous update, so reading the status of a query takes two updates after
it. More exactly, an update loads the ring with the status of the last
transfer whose acknowledge the ring has seen, so an update that comes before
the previous transfer's acknowledge has reached the ring cannot load that
transfer's status. A ring reset clears the held status, so the first update after
one loads a status word with ``score_pass_cycles`` 0, even when the core has
run a pass and an update came before the reset. An update that arrives while a
transfer is in flight is held and started when that transfer ends, with the
ring's contents at the time of the update. A later update replaces one that
is still held. Shifting during a transfer is allowed and does not change what
is transferred.

Ordering and conflicts
----------------------

The block is idle when no query is being assembled or processed and its reset
sweep is done.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - query beat with ``q_first`` high
     - always starts a new query as beat 0; beats already taken for an unfinished query are dropped
   * - query beat with ``q_first`` low and no query started
     - taken and dropped, so a stream that lost its place finds the next query
   * - fill while a query is in progress
     - ``f_ready`` is low from the cycle after the first query beat is taken until the query's evictions are done
   * - query while fills are in flight
     - beats are taken, and the high pass starts once every fill taken before the fourth beat is written
   * - fill and query beat 0 at the same edge
     - both are taken; the fill is written before the high pass
   * - fill to a live slot
     - part 0 takes the slot out of use, part 7 makes it live again with importance 0
   * - fill to the slot that is being evicted
     - cannot happen: fills are not taken while a query is in progress
   * - output back-pressure
     - the message waits; a later query is processed up to the point where its results need room in the output buffer, and then waits too
   * - ring shift during an update
     - allowed; the transfer carries the contents at the update edge
   * - update during a query
     - the running query keeps its settings; the next query takes the new ones

``q_ready`` is high when the block can take a beat, that is, when it is idle
or assembling a query. ``f_ready`` is high
when the block is idle and no query is being assembled. A beat that is
dropped because no query has started does not start one, so it does not hold
off fills.

Resets
------

Both resets are asynchronous when asserted and are released through a
synchronizer in their own domain. Every control register of the core domain
(states, counters, valid bits, live bits and settings) is reset synchronously
by the synchronized core reset, and likewise in the ring domain. Registers
that hold only data are always written before they are read, so they have no
reset and their value after a reset is not defined. ``q_ready``, ``f_ready``
and ``o_valid`` are low from the moment ``core_rst_n`` is asserted until the
first rising edge of ``core_clk`` at which the synchronized core reset is
high, however short the pulse, so no transfer completes at a clock edge at
which the core is in reset.

.. list-table::
   :header-rows: 1

   * - reset alone
     - effect
   * - ``core_rst_n``
     - Clears the query in progress, the output buffer, the list, every live bit and the core's copy of the settings (to the defaults above). Then the block clears every importance in 72 cycles. ``q_ready``, ``f_ready`` and ``o_valid`` stay low until that sweep is done. A message that was being sent is abandoned, and after the reset the block waits for a beat with ``q_first`` high. The ring keeps its contents, and an update in flight completes after the reset.
   * - ``ring_rst_n``
     - Returns the ring to the defaults and drops a transfer that has not reached the core. Settings that the core has taken are kept. A transfer that the core has already taken still completes in the core.

``q_ready`` and ``f_ready`` rise at most 80 cycles after the first rising
edge of ``core_clk`` at which ``core_rst_n`` is sampled high, and never
before the sweep is done. The ring honours ``cfg_shift`` and ``cfg_update`` from the third
rising edge of ``ring_clk`` at which ``ring_rst_n`` is high.

Test
----

``scan_en`` and ``test_mode`` are 0 in the functional mode. In ``test_mode``
the clock gates are open and the synchronized resets follow the reset pins
directly, so that scan patterns control them. The chains are inserted after
synthesis. Chains 0 to 15 run on ``core_clk`` and chain 16 on ``ring_clk``.
