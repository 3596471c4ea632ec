Design review
=============

The plan was reviewed before the RTL was written, by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
the slice boundary and the corners, the clock and reset plan, and the design's
own hazards. Rows R1 to R11 come from the first review, rows S1 to S4 from a
second review of the plan, rows P1 to P5 were found while the specification
was written, row P6 by the slice's own testbench, and rows L1 and L2 after
the top was laid out. Each row names the test
or run that shows the case. The status of each test is in the README.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - #
     - failing case
     - severity
     - fix, or why none
     - covered by
   * - R1
     - The live map was sent before the eviction step, so the fill side learned of each eviction one query late.
     - high
     - The live map is sent after the eviction compare, as the last 8 beats of the same message.
     - Bench run ``evict_map``, checked against the model.
   * - R2
     - With 992 tokens at importance 0 and a budget of 1, a plain threshold evicts none or all 992, and 8-bit bins overflow.
     - high
     - Threshold bin, then each slice's count in that bin, then a quota for each slice, lowest slot first. Bins are 11 bits.
     - Bench run ``budget_one``.
   * - R3
     - Staggered read starts stretch the high pass to 515 cycles, so ``score_pass_cycles * lanes`` misses 8,192.
     - high
     - All slices read from the same cycle and delay only their candidates by the send slot. The list closes after the largest slot.
     - ``FIGURE score_pass_cycles`` in ``workload``; bench run ``last_token`` (best token read last in a column-3 slice).
   * - R4
     - At 12 lanes a word does not split evenly and the candidate rate is 1.5 a cycle.
     - medium
     - ``LANES`` is 8 or 16, and elaboration stops otherwise.
     - Elaboration check in ``token_slice``; synthesis counted at both values.
   * - R5
     - Settings crossing into every slice on a toggle break under a one-domain reset and can change between slices within one query.
     - high
     - One crossing at the top by four-phase request and acknowledge. Slices take the settings with each query and have no ring clock.
     - Bench runs ``ring_reset`` and ``core_reset``; the ``crossings`` check at the top.
   * - R6
     - A rounding incrementer built from spares does not fit in 150 ps of slack, and revision A may lack the first dropped bit.
     - high
     - The stage that revision B touches keeps 300 ps of slack at SS and the stage before it 100 ps. The patch is synthesized now to count its gates, including those that rebuild the dropped bit.
     - ``eco/rounding.patch`` gate count; a trial on the placed and then the routed slice.
   * - R7
     - ``scan_en`` held constant in both modes is never timed, scan ports have no budget, and a chain between clock domains has no lockup.
     - medium
     - ``scan_en`` is free in ``shift``, scan ports have 5 ns in ``shift``, and no chain crosses a domain.
     - Timing in ``shift`` at both levels; the project's shift simulation.
   * - R8
     - An empty or short list has no defined ``T``, ``max`` or ``1/sum``, and ``T - M`` can wrap so that nothing is refetched.
     - medium
     - Every list entry has a valid bit. With fewer than 32 entries every live token is refetched, ``T - M`` never wraps, and an empty tile returns zeros and its live map.
     - Bench run ``short_list``.
   * - R9
     - The eight macros do not fit side by side along the far edge of a 132 um slice.
     - high
     - Per bank the two key macros stack (84 um) and face the value macro across a 20 um logic channel, with the token table at the end of the stack.
     - The floorplan check in CI; global route overflow of the slice.
   * - R10
     - The locked ``cells`` values are twice the estimates, so the size check would pass a slice of up to 78,000 cells.
     - high
     - None in the limits, which are a ceiling on synthesis. ``LANES`` is chosen from the first count, and the die area joins the goals at RTL freeze.
     - First synthesis counts in ``runs/``.
   * - R11
     - With scan flops a cycle leaves about 715 ps of logic at SS, not 800, so an RVT list insertion does not fit.
     - medium
     - Paths are planned against 715 ps. ``topk_list`` and the spine hops use LVT, with SLVT only by repair.
     - ``topk_list`` timed alone; placed timing of the top with scan flops.
   * - S1
     - In revision B the four spared slots still count in the histogram, so the top can pick their bin, give slice 0 a quota of 4 and evict nothing.
     - high
     - Revision B leaves slots 0 to 3 out of the histogram, the bin counts and the clearing, and the spares are chosen from that patch.
     - Model test of revision B; the revision B cases in ``tests/cases/revision_b``.
   * - S2
     - After a core reset in mid-query the unreset sender goes on with beat 2, and the block assembles every later query from the wrong beats.
     - high
     - ``q_first`` marks beat 0. It always restarts assembly, and beats without it are dropped until a query starts.
     - Bench run ``resync``.
   * - S3
     - With 18 bits of high score, live and refetch in the 28-bit table word, 8 bits of importance overflow or saturate within a few queries.
     - high
     - Live bits move to registers and refetch is decided from the stored score, so importance has 10 bits in steps of 1/256, adds saturate, and every importance is halved when the previous query reached 512.
     - Bench run ``importance``; model tests of halving and saturation.
   * - S4
     - Importance added the unnormalised ``p``, so 32 equal tokens gained 1.0 each while a token with probability 0.97 gained only 1.0.
     - high
     - The sum is reduced first and ``inv`` broadcast, and each weight is scaled by it before the update.
     - Bench run ``importance``; model test.
   * - P1
     - A fill taken at the same edge as query beat 0 could still be in the spine when the high pass starts.
     - medium
     - The high pass waits until every fill taken before the fourth beat is written.
     - Bench run ``ordering``.
   * - P2
     - Rewriting a live slot part by part lets a query score a mix of old and new elements.
     - medium
     - Part 0 takes the slot out of use and part 7 makes it live again.
     - Bench run ``ordering``.
   * - P3
     - The reciprocal's chord lies above ``1/sum`` by up to 0.5%, so a result of -128 scales to -128.6 and wraps in 16 bits.
     - medium
     - Results saturate to the 16-bit range.
     - Model test of the output range.
   * - P4
     - A 17-bit weight times an 8-bit value over 32 tokens needs 29 bits, more than the 24-bit partial-output lanes.
     - medium
     - The weight is cut to 12 bits with 11 fraction bits, which fits 32 tokens in 24 bits exactly.
     - Model test with 32 tokens of ``w = 2048`` and values of -128.
   * - P5
     - A settings update in the middle of a query would change ``exp_shift`` between the value and importance steps.
     - medium
     - Each query takes a copy of the settings when its fourth beat is taken.
     - Bench run ``ring_reset`` (update during a query).
   * - P6
     - The slice applies a halving ``OP_HIST`` to the table at the next ``OP_SCORE``. An ``OP_IMPORTANCE`` issued before that adds to the unhalved importance, which the next sweep then halves (a token at 0 given 300 lands in bin 2, not bin 4).
     - low
     - None in the RTL, because the spine always runs a high pass between the histogram of one query and the importance step of the next. The slice boundary now states the rule.
     - Slice bench run ``halve_order``, which issues the commands out of that order and fails. It is kept in the bench and left out of the sign-off runs.
   * - L1
     - The core leaves reset before the first ``ring_clk`` edge, while the ring's request still holds its power-up value. A request that powers up high is copied as settings (random ``exp_shift`` and ``budget``, live slots evicted).
     - high
     - The request crosses gated by the ring's synchronized reset, and the acknowledge by the core's, so a strobe from power-up never reaches the other side.
     - Bench run ``core_reset`` (all registers high at power-up, core released first); the four-state reset check in both power-up orders.
   * - L2
     - ``core_rst_n`` falls just after an edge, or falls and rises again between two edges. ``q_ready``, ``f_ready`` and ``o_valid`` clear only at the next edge, or are already back high there, so a query beat, a fill and an output beat are taken as the reset starts and then lost.
     - high
     - Each of the three is its register gated by a flop beside the port that ``core_rst_n`` sets at once and that then follows the inverted synchronized reset, so the port stays low until the first edge at which the synchronized reset is high.
     - Bench run ``core_reset`` (the three offered with a reset held across an edge and with a pulse between two edges) and the bench's reset monitor, which counts the two edges after a rise as in reset; the four-state reset check with both.
