Design review
=============

The plan was reviewed before design work by reviewers who had no part in
it and saw only the requirements and the plan. Each finding below came
with a failing case worked through the plan. R1 to R14 are the first
review. S1 to S6 are a second review of the plan, also by reading only;
each case was checked against the design as it stands and is entered here
where it held. T1 to T6 are a review, also by reading only, of the rate
controller's clock gate and of the clock balance for scan shift and the
port registers.

Tests are bench runs of ``tb/rustaq_rc_tb.sv`` (named ``+test=NAME``) on
the case files in ``tests/cases``, unless a run record is named. The
status column says whether the covering test has landed and passed.

.. list-table::
   :header-rows: 1
   :widths: 5 34 7 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A bits beat after a long idle is lost, because its register sits
       behind the rate controller's clock gate, which closed at the end
       of the frame.
     - high
     - Port registers, the feedback queue, the gate enable flip-flops and
       the crossing receivers run on the ungated root. Units wake from
       registered valids, one cycle late on the first beat.
     - ``idle_wake``: gaps of 2,000 cycles with a bits beat before the
       next frame, decisions checked exactly
   * - R2
     - With a toggle crossing, a ring reset alone reloads the main
       configuration or not, depending on the parity of earlier writes.
     - high
     - Four-phase request and acknowledge, idle after reset on both
       sides; whole-image transfers; a cut transfer is dropped whole.
     - ``reset_main``, ``reset_ring``: each reset alone in mid-traffic,
       after odd and even write counts, with a beat and a frame in the
       first cycle after the reset
   * - R3
     - The overshoot flag of the respin had no metal-only path across
       the clock crossing.
     - high
     - The overshoot event crosses as its own level and is counted in
       ``OVERSHOOT_COUNT`` in the ring domain; the ring region has spare
       groups on ``ring_clk``; ``STATUS`` bit 1 is reserved.
     - respin trial run record (``make respin-trial``) on the r09
       clock-tree database: the flag is a spare ``SDFHx1`` on an ungated
       ``ring_clk`` leaf, at position 176 of 1,063 in scan chain 13, with
       eight spare gates, because synthesis removed the bit 1 clear and
       it is rebuilt from bit 0's decode. The flag's paths meet setup and
       hold (41.2 ps at FF). On the routed database the run stopped at the
       6 GB memory cap in detailed routing, so routing, M1 and timing
       after the change are not yet checked there. That run also
       extracted in its own session, which spoils the routed wires for
       the router (fixed in 4f5abef). On r10's final (routed) database
       the flag is again a spare ``SDFHx1`` on an ungated ``ring_clk``
       leaf, at position 251 of 1,063 in chain 13, with nine spare gates
       (a spare inverter as well, since no true copy of
       ``overshoot_previous`` is left there) and three tie nets cut; its
       detailed route was stopped for time in the second pass. On r13's
       final database the same cells, leaf and chain position come out,
       and with the changed nets on global-route estimates the flag's
       input has 3,725.5 ps of setup at SS and 66.8 ps of hold at FF.
       On r14's signed-off database the changed nets routed without a
       violation or a new M1 shape, and on extracted wires the flag's
       input has 3,582.2 ps of setup at SS and 63.5 ps of hold at FF.
       ``make respin-dry-run`` on r16's signed-off database (run r18)
       takes the same cells, leaf and chain position, and the flag's
       input has 3,581.1 ps of setup and 65.1 ps of hold with the
       changed nets on global-route estimates.
   * - R4
     - At a slice switch the next session's first two blocks took the
       previous session's QP.
     - high
     - A base QP for each session; each block's QP comes from its own
       session's entry.
     - ``slice_switch``
   * - R5
     - A registered ready on an output stream repeats a beat under
       back-pressure.
     - high
     - The ready pin drives the output register's load enable directly.
     - ``backpressure``: ready patterns 1,1,0,1,1 and long stalls on both
       output streams, every word exactly once
   * - R6
     - The first outline (180 x 112 um) had room for a fraction of the
       registers.
     - high
     - The core is sized from the trial synthesis with scan flip-flops,
       at 54% utilization and 1.6:1.
     - run r01 (trial synthesis), ``make check-floorplan`` in CI (54.2%
       at the start, 229.1 x 142.8 um)
   * - R7
     - A group (A, A, B, B) allocated four palette entries, not two.
     - medium
     - Six in-group comparisons before the update loop; the first
       occurrence allocates.
     - ``palette``; model test ``test_palette_repeated_colors_in_a_group``
   * - R8
     - Bits beats collide with single-port, unmasked row-statistics banks
       and with the fullness update.
     - medium
     - 16-entry queue, fixed bank order with forwarding, correction and
       block estimate in one adder, sticky error on overflow.
     - ``feedback_burst``
   * - R9
     - Stages planned to 27 levels land near 1,080 ps at SS.
     - medium
     - Stages planned to about 18 RVT levels, XOR and adder networks to
       about 12.
     - runs r02 to r04: placement at SS, paths fixed in the RTL
   * - R10
     - A 30 um spare grid leaves square centres and macro channels beyond
       25 um.
     - medium
     - Grid of at most 25 um, Manhattan, plus a group in every macro
       channel.
     - ``make check-floorplan`` on the placed design (worst 21.2 um, run
       r03); the spare check of the routed design has not run yet
   * - R11
     - The base never reads the equal output, so synthesis removes it,
       and the respin would need about 25 cells.
     - medium
     - Equal feeds ``TIE_COUNT``; the color count is registered and in the
       decision word; 100 ps of slack on the mode select.
     - ``palette`` (ties counted); respin trial run record on the r09
       clock-tree database: four spare gates from one group (the
       flip-flops have only inverted outputs, so less-than takes an
       inverter), mode select 341.7 ps before and 269.3 ps after at SS
       with placement parasitics (359.4 ps before with extracted
       parasitics on the routed database, where the run stopped at the
       6 GB memory cap before the figures after the change). On r10's
       final database the same four gates come from group ``spare_58``
       with one tie net cut, and the mode select has 378.1 ps before the
       change; its detailed route was stopped for time. On r13's final
       database the mode select has 378.2 ps at SS before the change
       (extracted) and 355.3 ps after it, through the new gates, with
       global-route estimates. On r14's signed-off database, routed and
       extracted, it has 378.2 ps before and 280.5 ps after the change.
       On r16's signed-off database (run r18, dry run) it has 378.1 ps
       before and 269.3 ps after, with the changed nets on global-route
       estimates and every other net extracted.
   * - R12
     - The latency table left out the wrapper registers; with the FIFO
       in the path the decision came at cycle 32.
     - low
     - Every register counted; decision FIFO bypass when empty.
     - ``workload``: ``bench_decision_latency_cycles`` goal
   * - R13
     - The ring budget pattern also matched ``ring_clk`` and
       ``ring_rst_n``.
     - low
     - The budget names ``ring_in_*`` and ``ring_out_*``.
     - the sdc check of ``signoff run --early`` in CI, on the placed
       database (passes); the full sign-off run has not run yet
   * - R14
     - ``cells = 100000`` lets the netlist reach 150,000 cells.
     - low
     - None: the size is an estimate and the limit only a ceiling;
       ``NUM_QP`` sets the size.
     - run r01: 91,882 cells at ``NUM_QP`` 4, 86,682 at 3
   * - S1
     - A block's QP depended on gaps in the pixel stream: with six idle
       beats the lanes of block n+1 straddled block n's QP write.
     - high
     - Each block takes its QP once; block k's update is held back until
       block k+1 has taken its QP, so block k always rests on the state
       after block k-2.
     - ``idle_wake`` and ``slice_switch`` with gaps, QP checked exactly
   * - S2
     - A main reset during idle never reached the gated units, which kept
       their old state.
     - high
     - Every unit gate is held open during a main reset and for 16 cycles
       after.
     - ``palette``: a main reset after 400 idle cycles, then the case again;
       ``TIE_COUNT`` sits behind the mode's gate and must restart from zero
       (fails on a copy without the reset stretch)
   * - S3
     - A four-cycle main reset could hide the image request from the ring
       side and take an old acknowledge as its answer, so the ports never
       opened.
     - high
     - After a main reset the request stays low until the acknowledge is
       seen low and 48 cycles have passed.
     - ``reset_main`` with a four-cycle pulse during a transfer
   * - S4
     - A reset of either domain alone made a false overshoot event after
       an odd number of overshoots.
     - medium
     - The event is a level held 32 cycles; the ring side's edge detector
       leaves reset as if the level were high.
     - ``reset_main``, ``reset_ring``: ``OVERSHOOT_COUNT`` after each reset
   * - S5
     - One beat per session and row does not bound a burst, so 40 beats
       on consecutive cycles overflow the queue.
     - medium
     - The interface bounds the coder to 16 beats in any 256 cycles,
       which the queue always absorbs.
     - ``feedback_burst`` (16 beats on consecutive cycles)
   * - S6
     - A new session's first frame was steered by uninitialized or
       stale row statistics.
     - medium
     - A first-frame state per session, set by a restart, in which the
       row offset is 0.
     - ``workload`` (a session over two frames), ``ring_regs``
       (``SESSION_RESTART``)
   * - T1
     - A main reset pulse shorter than a cycle, just ahead of an edge,
       can end before the enable flip-flops open the unit gates, so an
       idle unit (now also the rate controller) keeps its old state.
     - medium
     - The reset is asserted asynchronously and held through two
       synchronizer edges, so a pulse of two cycles reaches every unit.
       The interface now asks for at least two cycles of ``rst_n``.
     - ``reset_main`` with a four-cycle pulse; shorter pulses are outside
       the interface and not tested
   * - T2
     - A port-register target met at FF alone grows by about 1.7 times at
       SS and fails 47.6 ps there.
     - medium
     - The ECO stage predicts each port register's offset at SS and at
       FF and holds both within 36 ps.
     - sign-off ``clocks`` check of the final layout (run r09)
   * - T3
     - The ``ring_clk`` delay line adds about 190 ps at FF to the ring
       registers' clock, which a neighbouring ring node with a shallow
       tree sees as a hold miss on the link, while the block's budgets,
       counted from the mean arrival, pass.
     - low
     - The integration notes give the ``ring_clk`` insertion delay at
       each corner, from the hand-off timing models, so the chip can
       balance to it.
     - ``doc/integration.rst``; not checked at the chip level
   * - T4
     - The plan called the rate controller's gated part its block path
       and said every gate is off with no block or bits beat in flight,
       although an image, the overshoot level and the reset stretch also
       open it.
     - low
     - Text corrected.
     - reading only
   * - T5
     - The respin's sticky overshoot flip-flop is a spare scan flip-flop
       without reset, so ``STATUS`` bit 1 is unknown after a ring reset
       until the driver clears it.
     - medium
     - Fixed in the respin's RTL (eco/rustaq_rc_b): the flag has a
       synchronous clear from the ring domain's synchronized reset, built
       from change 2's spare gates, so it reads 0 after every ring reset.
     - the respin's bench (ring reset alone with the flag set)
   * - T6
     - Two overshooting slices that close less than 32 ``clk`` cycles plus
       one ``ring_clk`` period apart can give one overshoot event, because
       the second reloads the level before it falls, or the level falls for
       less than the ring side's synchronizer can see.
     - low
     - None in the RTL. The interface gives the outcome: such slices may
       count only once in ``OVERSHOOT_COUNT``, and in the respin set
       ``STATUS.overshoot`` only once. Any slice of three blocks or more
       closes far enough apart.
     - not covered
