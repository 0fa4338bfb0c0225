.. ===========================================================================
.. design_review.rst : findings of the architecture review and their cover
.. ===========================================================================

==========================
umpqua-cpe design review
==========================

1. Review
=========

The architecture plan was reviewed by reading it against the requirements
before any design work. The review worked concrete cases through the plan
step by step, recomputed its budgets, and kept only faults that it could show
with a failing case. The plan was fixed for findings R1 to R12 before the RTL
was written. A second reading of the plan gave the cases R13 to R16, which
were then run as directed tests on the design as it stood. Later work that
changes the architecture is reviewed the same way, and its findings are added
to Table 1.

The closed design was reviewed again after run 26, against the requirements
and the run records of both levels, for faults that keep the block from
sign-off or hand-off. Section 3 gives its findings C1 to C12.

2. Findings
===========

Table 1 lists the findings. A run named ``+test=NAME`` is the top-level
testbench ``tb/cpe_tb.sv`` run with that argument, on the case file that
``tests/gen_cases.py`` writes. A run given ``+then=NAME`` as well goes on
with that case after the first, so ``+test=last_knot`` runs after
``+test=far_interval``. Whether a run passes is recorded in ``runs/``.

.. list-table:: Table 1. Review findings
   :header-rows: 1
   :widths: 5 9 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - R1
     - serious
     - The sequencer still walks the dirty intervals when the next tick's
       first beat is accepted, so one delta pair mixes two ticks. When
       committed takes working, that knot's move is never priced (knot 10
       moved in cycle 0, knot 11 in cycle 1).
     - No walk for an incremental tick. Every accepted beat broadcasts its
       pairs at once, and the commit copies working into committed in the
       cycle of the last beat.
     - ``+test=back_to_back``, with ticks back to back on one knot and on
       neighbouring knots and a beat offered in the cycle after a last beat
   * - R2
     - serious
     - A new tick's pairs overwrite the slice's only interval table while
       the previous tick streams, for example a move of knot 20 committed
       200 cycles into a full revaluation.
     - Two knot delta tables per slice, swapped on commit only when the
       previous tick's stream and emission are done. ``curve_ready`` stays
       low after a last beat until every slice has swapped.
     - ``+test=overlap``, committing ticks during a full revaluation stream
       and during an emission held by ``quote_ready`` low
   * - R3
     - serious
     - A serial walk delivers the k-th dirty interval k cycles late. A slice
       whose records lie only in later dirty intervals writes its first
       price after 20 to 30 cycles, beyond the bound of section 4.1 of the
       specification. The same delay breaks the ``reval_cycles`` bound for a
       book that starts at interval 30.
     - Pairs reach the pending table as the beats arrive, and each lane
       starts at its first dirty interval that holds records. The latency
       budget (specification, Table 8) then holds whichever interval that
       is.
     - The latency test in ``tests/latency/``, which probes the price write
       strobes for a tick moving knots 1 and 30 with a slice holding records
       in interval 30 only. ``+test=far_interval``. ``+test=workload``, whose
       book starts at interval 30 in one lane of every slice.
   * - R4
     - serious
     - Each increment is floored on its own, so a knot jittering by +3 and
       -3 LSB lowers a price by one unit for every pair of ticks, and
       incremental prices drift away from a full revaluation of the same
       curve.
     - Round half up, keep guard bits below the amount unit, and bound the
       drift (specification, section 3.3). A full revaluation removes it.
     - ``+test=jitter``, which compares the prices after many jittering
       ticks with a full revaluation of the final curve against the bound.
       The reference model is bit exact.
   * - R5
     - serious
     - A tick that arrives during a book reload streams a half-written lane
       through a half-built index and emits quotes priced on the old book's
       flows.
     - Book loads are opened and closed per lane. A commit waits while a
       load is open, a load waits while its slice streams, and a reloaded
       lane is marked stale until a full revaluation commits.
     - ``+test=reload``, with a last beat offered during an open load and a
       reload followed by ticks and a full revaluation
   * - R6
     - moderate
     - With synchronous resets, a register behind a clock gate whose enable
       is low during reset never sees an edge. The touched map is unknown
       after power-up and keeps an aborted tick's bits after a reset in
       mid-traffic.
     - The clock gate wrapper opens while its domain's reset is asserted.
     - The four-state Icarus run in ``tests/fourstate/``, and
       ``+test=reset_clock`` with resets in mid-traffic
   * - R7
     - moderate
     - Emission that starts when the lanes have drained reads the bank in
       the edge that writes the last update. The quote carries the old
       price, or misses an instrument whose touched bit is set with that
       write.
     - Emission starts when both lane FIFOs and the write stage are empty,
       and the touched bit is set in the edge that writes the price.
     - ``+test=emission``, with a single-flow tick on local instrument 0 and
       a tick whose last flow hits the lowest touched instrument
   * - R8
     - moderate
     - A Q0.16 weight cannot reach knot 31, so a flow on the last knot is
       priced from interval 30 with an error of 25 LSB of discount factor.
       A Q0.24 discount factor cannot hold 1.0.
     - Interval 31 holds flows on or beyond knot 31 and uses the delta of
       knot 31 alone. Discount factors are Q1.23.
     - ``+test=last_knot``, with flows on knot 31 and discount factors at
       and above 1.0
   * - R9
     - minor
     - Knots 0 and 31, taken literally, mark intervals -1 and 32, which wrap
       to 31 and 0 in five bits and make a lane stream the whole book with a
       wrong pair.
     - Knot 0 marks interval 0 only, and knot 31 marks intervals 30 and 31.
       The interval field holds no value out of range, and a record below
       the previous record's interval is a load error.
     - ``+test=edges``, moving knot 0 alone and knot 31 alone and loading a
       record out of interval order
   * - R10
     - minor
     - A broadcast beat of about 60 bits has no room for the 16-bit tick
       stamp that every price entry needs.
     - The broadcast beat is given field by field (specification, Table 6).
     - The floorplan check in ``tests/check_floorplan.sh``, which holds
       every slice pin to the edge facing the spine, and the broadcast spine
       at placement
   * - R11
     - moderate
     - The macros alone draw about 2 W/mm\ :sup:`2` over a slice, so a top
       fed at bumps cannot hold 1.5% while the slice keeps 1.0%, five times
       a block's usual share.
     - The limit is shared out with the larger part at the top
       (specification, section 11), and the top is fed at close bump sites
       on each rail.
     - ``signoff ir`` at both levels
   * - R12
     - minor
     - Hold buffers on about 650 live SRAM inputs per slice, and hold on scan
       paths, need about 4,600 cells against 3,500 planned. The outline then
       has almost no slack in height (specification, Table 16).
     - Hold buffers and scan are budgeted with the slice's units
       (specification, Table 25), and the outline is derived again from
       the first synthesis count.
     - The first synthesis count and the placed utilization of both levels
   * - R13
     - serious
     - The interpolated delta is rounded to 2\ :sup:`-23` before the amount
       multiply. A flow of weight 0.25 and amount 2\ :sup:`30` whose right
       knot rises one LSB per tick for 1,000 ticks gets an update of zero
       every tick and misses 32,000 units, and one update can err by half
       an LSB times the amount.
     - The interpolated delta keeps its 16 fraction bits through the amount
       multiply, and the only rounding is into the price (specification,
       section 3.2). The drift bound is half a price LSB per update.
     - ``+test=jitter``, with this ramp for 400 ticks on one record of
       slice 4, held to the exact price within the bound and after the
       closing full revaluation within one rounding
   * - R14
     - serious
     - A full revaluation is armed while a slice still emits tick N and tick
       N+1 waits in its pending table. A walk into that table would make
       N+1 apply absolute values, and the swap would then clear the walk.
     - The walk starts only when no commit sent by the top is still waiting
       for a slice's swap, and ``curve_ready`` stays low from the arm to
       the end of the walk (specification, section 6). The design already
       held this, so it was left unchanged.
     - ``+test=overlap``, which arms a full revaluation while a slice is
       held by ``quote_ready`` low with a commit waiting
   * - R15
     - serious
     - A full revaluation commits while a slice still emits, and a load for
       that slice opens before it swaps. If the load's beats were taken,
       the tick would stream a half-loaded lane through a half-built index.
     - No load beat is taken while the target slice has a commit sent by
       the top that is waiting for its swap, and while the slice streams
       (specification, section 7). The design already held this, so it was
       left unchanged.
     - ``+test=reload``, which opens a load behind a committed full
       revaluation and fails on any record taken before that slice's swap
   * - R16
     - moderate
     - Emission that starts when the lane FIFOs and the write stage are
       empty can start while a flow is still in the multipliers, for
       example a second record of one instrument issued a few cycles after
       the first. The instrument is then quoted with half its update.
     - Emission starts only when both lanes have no record left to issue
       and every lane stage, FIFO and the write stage are empty
       (specification, section 4.3). The design already held this, so it
       was left unchanged.
     - ``+test=emission``, with one instrument's flows in intervals 3 and
       20 of one lane and the other lane empty, and one quote expected per
       tick

3. Closure review
=================

Table 2 lists the findings of the review of the closed design. Each row gives
the fix as built and the check or run that covers it, with the figures of the
run records in ``runs/``. A finding that is still open says so, with its best
figure and the run that measured it.

.. list-table:: Table 2. Closure review findings
   :header-rows: 1
   :widths: 5 9 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix as built, or reason for none
     - Covered by
   * - C1
     - serious
     - The top's tree is balanced against the slices' views at the tree
       stage, not over every ``clk`` sink of the routed flat design. Run
       26's clock-tree check read 711.0 ps of skew over the top's
       registers at SS. Flat timing missed setup by 59.2 ps over 10
       endpoints, and hold at FF from ``quote_ready`` by 4.1 ps in mode
       ``func`` and 6.2 ps in mode ``shift``, none of which sign-off
       through the slice views showed.
     - Open. The tree and route stages were not run again. ECO rounds on
       the routed top clock the spine's book registers about 100 ps
       earlier (run 27) and the book stage's ``received`` registers one
       buffer stage later, buffer long clock nets halfway, and repair
       hold at the quote port's registers with 20 ps of uncertainty (run
       28), and put a delay cell at the input of its ``out_valid``
       register (run 29).
     - Flat timing (``checks/flat_timing.tcl``), its flat clock-tree
       measurement (``FLAT_CHECK=clock``, run 31) and the slice's
       clock-tree check (``checks/clock_tree.tcl``). In run 29 flat timing passes in both
       modes at SS and FF (hold +4.7 ps in mode ``func`` and +2.6 ps in
       mode ``shift`` at FF, setup +3.0 ps at SS). The clock-tree check
       judges each clock apart since run 29, and the top's ``clk`` reads
       180.4 ps of skew at SS and 106.5 ps at FF against 45 ps, with
       insertion up to 804.5 ps at SS against 400 ps. Run 28's 720.4 ps
       had mixed in the ``pclk`` registers. The slice's check reads 48.8
       ps at SS (run 26). Measured over every ``clk`` pin of the flat
       design, which the check at the top has done since run 31, run 29's
       layout reads 186.3 ps at SS and 110.4 ps at FF, and the new RTL's
       top, routed and before its ECO, 162.2 ps and 130.4 ps (run 31).
       Open for the tree.
   * - C2
     - moderate
     - One book register stage in the spine serves each branch of three
       slices (``u_spine.u_west_book`` and ``u_spine.u_east_book``), so
       ``book_data`` runs from it through nine repeaters to the farthest
       slice. Run 26's flat timing missed setup by 59.2 ps at
       ``bk_data[62]`` of slice 5, whose capture register sees the clock
       132 ps before the launching register.
     - Book data is registered per slice beside its pin edge
       (``u_spine.gen_slot[s].u_book``), at the same latency, and the
       fifth ECO round no longer clocks the branch registers earlier. The
       bench, coverage, mutants (27 of 30 and 18 of 20) and the latency
       test (17 edges) pass with the change. No routed top carries it yet.
       ``slice_rst_n`` still leaves one register per branch for its three
       slices, since a register per slice would lengthen the reset
       sequence by one cycle.
     - Flat timing in mode ``func`` at SS, which in run 29 reads +3.0 ps
       over the whole design with the branch registers. Not yet run on a
       top with the registers per slice.
   * - C3
     - moderate
     - The slice's port budgets give every input a minimum input delay of
       0, so hold repair put 240 ps of hold buffers, three HB2xp67 stages,
       on ``bk_data`` inside slice 5 (run 26), on the path of C2. The cells
       that layout adds, 13,206 at the slice and 12,666 in the top's own
       logic, are not counted by kind.
     - The slice's port budgets are unchanged, so this stays open. The
       added cells are counted by kind (``flow/common/cell_kinds.tcl``,
       specification Table 29). The slice adds 6,912 hold delay cells and
       326 hold buffers to its 38,385 synthesized cells, and the top adds
       9,014 slew, load and fanout repair buffers and 2,910 hold cells to
       its 18,190 (run 29).
     - ``make checks`` at each level, which also rejects a buffer of no
       known kind (``tests/cases/cell_kinds_stray.tcl``).
   * - C4
     - serious
     - The slice views' setup and hold values came from underated delays.
       Through the slow view the top read ``bk_data[62]`` of slice 5 at
       -0.4 ps where flat timing read -59.2 ps (run 26). The view's
       falling setup value was -14.2 ps against 27.2 ps with the derates
       at 5 ps of transition.
     - The abstract stage measures every input's setup and hold values
       again with the SDC's derates, without uncertainty and from an input
       delay of 0, at five input transitions, and writes them as tables
       (run 27).
     - ``tests/views/run.sh`` in ``make checks-top``, which fails on the
       underated view of ``tests/cases/views_bad.sh`` (74.5 against
       15.8 ps, run 27). In run 28 it passes, with 14.99 against 17.0 ps
       into the slices at SS and 32.05 against 30.5 ps at FF. Closed.
   * - C5
     - serious
     - Clock trunk nets of both levels carry wire below M5 between the
       root and the last buffer level above the leaves. Run 26 counted
       155 of 506 trunk nets at the top and 207 of 961 at the slice.
     - Open after three attempts. Held to M5 to M7, the detailed router
       found no path to the M1 pins (DRT-0255, run 29). Trunk guides
       lifted to M5 and M6 on the routed top left 182 of 516 trunk nets
       below M5 (run 30). Lifted in the route stage since run 30, with a
       guide stack at each pin, they leave 229 of 961 on the clean
       build's finished slice. Guides come in whole gcells of 0.57 um and
       bind the router's first pass only (run 30).
     - ``checks/clock_layers.tcl`` in ``make checks``, which rejects the
       faulted trunk of ``tests/cases/clock_trunk_low.tcl``. In run 29 the
       top fails with 159 of 516 trunk nets below M5, 68 of them the curve
       store's gated clocks and 25 the delay chains, and 73 with less than
       5 um of such wire. Only 14 of the 159 also drive a register or
       clock gate. The slice fails with 207 of 961 (run 26), and the clean
       build's slice with 229 of 961, 3.2 um of such wire per net at the
       median after routing (run 30).
   * - C6
     - moderate
     - Neither level keeps the clock rule ``CLOCK_1W2S`` as built. Read
       back with the rule, the routed slice's clock wires break its
       spacing at thousands of places, leaf nets among them (run 26), and
       the top routes its clock nets without it (run 18).
     - Fixed in the flow (run 30), not on a signed-off layout. The route
       stage puts the rule on the trunk nets before pin access, where the
       detailed router reads the design, and the default rule on the leaf
       nets. Set after pin access, the rule had been missing from the
       router's view. The double width of the planned rule is not built,
       because the kit allows only rectangles (run 11).
     - The clock-layer report, which since run 29 requires the rule on
       trunk nets and the default rule on leaf nets, as section 10 of the
       specification states,
       and rejects a ruled leaf net of ``tests/cases/clock_trunk_low.tcl``.
       No trunk net of either signed-off layout carries the rule (run 29).
       The clean build's slice carries it on all 961 trunk nets and on no
       leaf net, and its router ended with no marker (run 30). At the top,
       double spacing on every layer left 3,208 markers after six router
       passes in the crowded curve store, so the top's rule doubles
       spacing on M5 to M7 only (no marker after fifteen passes in a
       probe, run 31).
       Since run 31 the report also holds the rule's spacing to at least
       twice each layer's own from M5 up, and rejects the narrowed M5
       spacing of the same bad input.
   * - C7
     - serious
     - With each slice counted at the 94.89 mW of its own sign-off, the
       top's static IR drop was 3.40% on VDD and 3.55% on VSS against
       1.75% (run 26), mostly lateral in the M8 and M9 straps between the
       bumps and the slices.
     - The M8 and M9 straps are 1.9 um wide every 6.0 um instead of 1.6 um
       every 12.5 um (``flow/cpe_top/pdn_upper.tcl``, read by the pdn
       stage and by the top's fourth ECO round), with 900 feed points on
       VDD and 816 on VSS (run 27).
     - ``signoff ir`` at both levels. The top passes with 1.55% on VDD and
       1.20% on VSS (runs 27 and 28), the slice with 0.41% against 0.75%
       (run 27). ``checks/ir_sum.py`` adds the two at each slice, per rail,
       against 2.5%, and reads 1.956% on VDD at worst (run 29). Closed.
   * - C8
     - serious
     - ECO repair sizes its new buffers on wire load models, so pins over
       the 90 ps transition limit remain once routed. The slice had 39
       (run 25). The top had 44 at SS, the worst at 146.7 ps, and 3 clock
       pins at TT over 60 ps (run 26), then 28 at SS, the worst at 231.7
       ps (run 27).
     - The slice's ECO repairs at a 10% margin and leaves none (run 26).
       The top's rounds 8 to 11 buffer long clock and data nets halfway,
       make weak drivers stronger, and block M2 to M5 in the strip below
       the bottom-row slices, where two scan hops ran 138 um on one M2
       track (run 28).
     - Sign-off's electrical and clocks checks pass at both levels, the
       slice in run 27 and the top in run 28, with no pin over either
       limit. Closed.
   * - C9
     - moderate
     - The flow's sessions hold both corners' derates, so ECO repair works
       on figures 20 to 40 ps more pessimistic than sign-off's. Run 27's
       sixth round found 156 hold endpoints, inserted 139 buffers and left
       66.
     - Done for the ECO. Every repair round of both levels repairs setup
       at the slow corner's derates alone and hold at the fast corner's
       alone (the top's ninth round since run 28, the others since run
       30). The clean build's slice ECO found no hold miss (run 30). The
       stages before the ECO still repair under both.
     - Run 28's sign-off, hold +4.7 ps at FF. A later step of the ninth
       round made an HB2xp67 on the path from ``quote_ready`` a BUFx2,
       which left a hold miss of C1 in mode ``shift`` (-1.3 ps) that the
       twelfth round mends (run 29).
   * - C10
     - serious
     - No run has built both levels by one ``make signoff`` from a clean
       checkout. Runs 26 to 28 ran their stages and ECO rounds by the
       Makefile's stage and round commands on ``build/``, and ``make``
       would now build both levels again from earlier stages.
     - Open. Flow stages run at a fixed 8 threads, the stamps hold the
       thread count, and the ECO resumes at its first unfinished round
       (run 30). A clean ``make signoff`` of the current flow built the
       slice to its views (route 1 h 32 min, ECO 1 h 56 min) and went on
       to the top (run 30). The stages add up to about 12 hours (README),
       against about 5 hours aimed at. The technology stamp no longer
       changes after the first run, which would have rebuilt every stage
       in a clean build's second ``make``, and the slice's first ECO
       round keeps the wires of unchanged nets again (86 minutes under
       load against 1 h 56 min, run 33).
     - ``make signoff`` from a clean checkout, not finished.
   * - C11
     - minor
     - The layout pictures showed neither the clock trunk nor the cells of
       the spine, so they could not show the clock structure and floorplan
       as built.
     - ``flow/common/picture.py`` draws clock trunk nets red and leaf nets
       orange, the cells without fill, tap and decap cells, and chosen
       cells blue (run 28).
     - ``runs/cpe_top_route.png`` (run 28) and ``runs/cpe_slice_clock.png``
       (run 26's slice) in the README. Closed.
   * - C12
     - minor
     - The planned size no longer described the built design. The slice
       routes 51,591 cells against the 26,000 planned.
     - Table 28 of the specification gives the planned size corrected to
       the built levels, with its reason. The slice stands at 38,385
       cells synthesized and 51,591 routed, the top at 18,190 and 30,856,
       and six slices with the top at 248,500 and 340,402.
     - The synthesized counts that sign-off records in
       ``runs/signoff.csv`` and the routed counts of runs 26 and 28.
       Closed, except the split of the added cells by kind (C3).
