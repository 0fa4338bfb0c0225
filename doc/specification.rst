.. ===========================================================================
.. specification.rst : umpqua-cpe design specification
.. ===========================================================================

==========================
umpqua-cpe specification
==========================

1. Design
=========

umpqua-cpe is the streaming curve-to-price engine of the rates auto-quoting
ASIC. It holds a 32-knot discount curve and receives each change of the curve
as a tick of knot updates. From every moved knot it forms the deltas of the
two adjacent knot intervals and applies them to a cash-flow book that is
spread over several slices. Each slice reprices its own 256 instruments
incrementally and, at the end of the tick, emits a quote for every instrument
that moved. The engine is built in ASAP7 for the long-life grade and runs at
1.1 GHz.

1.1 Levels
----------

The design has two levels. ``cpe_slice`` is hardened once and placed
``SLICES`` times. ``cpe_top`` holds the curve store, the sequencer, the
broadcast and quote spines, the book input stage and the APB register block,
and instantiates the slices. ``SLICES`` is 6. Eight slices were planned, and
six were accepted after the first synthesis. Section 13 gives the
counts that chose six.

1.2 Top
-------

The top holds the working curve of 32 knots and, for each knot, the pending
delta of the open tick, which is working minus committed. The committed curve
is therefore not stored. An accepted curve beat for knot *k* sends one
broadcast beat to every slice. The beat carries the pending deltas of knots
*k*-1, *k* and *k*\ +1, that of *k* computed with the new factor, which are
the delta pairs of both intervals that the move touched. Because every
accepted beat is broadcast at once, the slices hold every dirty pair of a
tick by the time its last beat has passed. The broadcast of the last beat
carries commit, and the pending deltas clear as the last beat is written,
which makes committed equal to working.

A beat passes three registers in the curve store. The ingress register
holds the knot as a one-hot word. The centre register holds the factor and
the committed value of knot *k*, formed from its working value and pending
delta. The broadcast register holds the delta of *k* and the deltas of *k*-1
and *k*\ +1. Working[*k*] and its pending delta are written together in the
next cycle, so working minus pending, the committed value, is the same
whenever a later beat reads it. A neighbour that the beat just ahead has
moved is not yet written when the next beat selects it, so it is taken from
the write register instead. A full revaluation walk (section 6) runs through
the same registers.

The broadcast leaves the sequencer at the notch's inner corner and splits into
a west branch and an east branch of three slices each. Each branch has one
register stage near its middle and a final register per slice, so every slice
receives a beat in the same cycle.

The slices' quote streams are merged along the spine toward the west edge.
The node of slice *s* takes that slice's quotes and the stream of the nodes
east of it, each through a skid buffer of two entries, and node 0 drives the
port through one more. A node grants one quote of its own slice for every *n*
quotes of the stream, where *n* is the number of slices east of it with a
quote in their input buffer, and at least 1. The count moves west through
one register per node, so a node sees a change *k* nodes east of it *k*
cycles late. While several slices have quotes waiting, each of them gets an
equal share of the port.

1.3 Slice
---------

Each slice keeps two knot delta tables, pending and active. A table holds 32
deltas of 25 bits and a 32-bit map of dirty intervals, and the pending table
also holds the full-revaluation flag and the tick stamp. Broadcast beats write
the pending table. On commit the slice records a pending swap. As soon as the
slice has finished its previous tick, stream and emission both, it swaps the
tables. The pending table becomes active, a cleared table (zero deltas, no
dirty interval, flag cleared) takes its place, ``sts_swap`` pulses for one
cycle and the tick starts.

Each slice has two pricing lanes. A lane holds up to 1,024 book records in four book
SRAMs and a 33-entry start index, built while the book is loaded, that gives
the first record address of each interval (section 7). The lane streams, in
ascending address, every record whose interval is dirty, and skips dirty
intervals that hold none of its records. It issues one record per cycle while
its FIFO has credit. For each record the lane interpolates the delta between
the bracketing knots, multiplies it by the amount, and passes the instrument
and the 48-bit update through a small credit-controlled FIFO to the price
engine. The multiplier pipeline never stalls.

The price engine owns four price banks, bank *b* = instrument[1:0], row =
instrument[7:2]. Each cycle it takes the heads of both lane FIFOs and
arbitrates them by Table 1.

.. table:: Table 1. Price engine arbitration of the two lane FIFO heads

   ==============================  ===========================================
   Heads                           Outcome
   ==============================  ===========================================
   Different banks                 Both updates go in the same cycle.
   Same instrument                 Both updates are added in one write
                                   (three-operand add).
   Same bank, other instrument     One lane is held for a cycle. Priority
                                   alternates, so neither lane waits more
                                   than one cycle in two.
   One FIFO empty                  The other head goes.
   ==============================  ===========================================

The read address is registered into the bank, and the read data plus the
update is written back on the next edge. When a flow hits the instrument that
either lane wrote in the previous cycle, the bank returns the old word, so the
previous sum is forwarded in its place. A 256-bit valid map, cleared when a
full revaluation starts, makes a read of an instrument not yet written return
zero. A 256-bit touched map records every instrument written in the tick.
Both maps are set in the edge that writes the price.

Emission starts when no flow of the tick is left in the slice (section 4.3).
The emit unit walks the touched map in ascending local instrument, reads each
price, clears the touched bit and sends a quote beat on the ``qt_`` port. When
the walk ends the slice is idle again.

2. Word formats
===============

The word formats below are fixed. The reference model, the RTL and the
testbench use the same bit positions. Reserved bits are ignored on input and
driven to zero on output.

The curve beat is given in Table 2.

.. table:: Table 2. Curve beat, 64 bits

   =========  ==================================================
   Bits       Field
   =========  ==================================================
   [4:0]      Knot index *k*, 0 to 31
   [28:5]     Discount factor, unsigned Q1.23 (0x800000 is 1.0)
   [44:29]    Tick stamp
   [45]       Last beat of the tick
   [63:46]    Reserved
   =========  ==================================================

The book record is given in Table 3.

.. table:: Table 3. Book record, 64 bits

   =========  ===================================================
   Bits       Field
   =========  ===================================================
   [7:0]      Instrument, local to the slice, 0 to 255
   [12:8]     Knot interval *v*, 0 to 31
   [28:13]    Weight *w*, unsigned Q0.16, measured from the left knot
   [63:29]    Amount *A*, 35-bit two's complement, in amount units
   =========  ===================================================

The price entry, one word of a price bank, is given in Table 4. The price
LSB is 2\ :sup:`-12` amount unit, and the price wraps modulo 2\ :sup:`48`.

.. table:: Table 4. Price entry, 64 bits

   =========  ===================================================
   Bits       Field
   =========  ===================================================
   [47:0]     Price, two's complement
   [63:48]    Tick stamp of the last update
   =========  ===================================================

The quote beat is given in Table 5.

.. table:: Table 5. Quote beat, 80 bits

   =========  ===================================================
   Bits       Field
   =========  ===================================================
   [15:0]     Instrument, slice number x 256 + local instrument
   [63:16]    Price
   [79:64]    Tick stamp of the committed tick
   =========  ===================================================

The broadcast beat travels from the top to every slice on the ``bc_`` ports
and is given in Table 6. Each delta is the working discount factor minus the
committed one, or minus zero during a full revaluation (section 6). A delta
of a knot outside 0 to 31 is sent as zero and ignored.

.. table:: Table 6. Broadcast beat, 99 bits

   ==============  =======  ==================================================
   Signal          Bits     Field
   ==============  =======  ==================================================
   ``bc_valid``    1        Beat present
   ``bc_knot``     5        Knot *k* that moved
   ``bc_delta``    75       [24:0] delta of knot *k*-1, [49:25] delta of knot
                            *k*, [74:50] delta of knot *k*\ +1, each 25-bit two's
                            complement Q1.23
   ``bc_tick``     16       Tick stamp
   ``bc_commit``   1        Last beat of the tick
   ``bc_full``     1        The tick is a full revaluation
   ==============  =======  ==================================================

3. Arithmetic and rounding
==========================

The arithmetic is bit exact. The reference model, the RTL and the testbench
must agree on every bit.

3.1 Intervals and dirty marking
-------------------------------

Intervals 0 to 30 lie between knots *i* and *i*\ +1. Interval 31 holds flows
on or beyond knot 31 and uses the delta of knot 31 alone, with the weight
ignored. A move of knot *k* marks intervals *k*-1 and *k* dirty. Knot 0 marks
interval 0 only, and knot 31 marks intervals 30 and 31. Every flow of a dirty
interval is applied exactly once per tick.

3.2 Price update
----------------

For a record (*n*, *v*, *w*, *A*) and the active delta table *D*, the update
is computed in the steps below. Every shift is arithmetic, so it floors, and
adding half an LSB before it rounds half up.

1. *dl* = *D*\ [*v*], and *dr* = *D*\ [*v*\ +1], or *D*\ [31] when *v* = 31.
2. *diff* = *dr* - *dl*, 26 bits signed.
3. *full* = *dl* x 2\ :sup:`16` + *diff* x *w*, exact. It lies between
   *dl* x 2\ :sup:`16` and *dr* x 2\ :sup:`16`, so 41 bits signed hold it.
   For *v* = 31, *diff* is zero and *full* is *D*\ [31] x 2\ :sup:`16`.
4. *update* = (*full* x *A* + 2\ :sup:`26`) >>> 27, a 75-bit signed
   product of which the low 48 bits are kept.
5. price[*n*] = (price[*n*] + *update*) mod 2\ :sup:`48`. In a full
   revaluation the price starts at zero.

The interpolated delta *full* keeps the 16 fraction bits of the weight, so its
LSB is 2\ :sup:`-39`, and the shift by 27 brings the product to the price LSB
of Table 4. Step 4 is the only rounding. Because the price wraps, updates to one
instrument commute, and the order in which the lanes update an instrument
does not change the result. A price is exact, apart from the rounding below,
while the true value stays inside the 48-bit range (plus or minus
2\ :sup:`35` amount units).

3.3 Drift of incremental pricing
--------------------------------

Each update carries one rounding, in step 4, which errs by at most half a
price LSB. One update of a flow therefore differs from the exact product by
at most

   :math:`e = 2^{-13}` amount units,

whatever the amount and the weight. The interpolated delta is not rounded,
because a rounding there is scaled by the amount. With 2\ :sup:`-24` of
discount factor as its error and an amount of 2\ :sup:`30` units it would be
64 units per update, and a knot that moves by one LSB per tick at a weight of
0.25 would leave such a price unchanged, tick after tick.

Exact linear interpolation and the product with the amount are linear in the
deltas, and the deltas of successive ticks add up exactly to the difference
between the final curve and the curve of the last full revaluation. The exact
incremental sum therefore equals the exact value of the final curve, and the
only difference is rounding. After *n* updates of a flow since its price was
cleared (the update of the clearing full revaluation included), the flow's
part of the price differs from the exact value by at most *n* x *e*. An
instrument's price differs by at most the sum of that bound over its flows. A
full revaluation of the final curve errs by at most one *e* per flow, and it
removes the drift because it starts from zero.

Table 7 gives the bound of one flow for some counts of updates. It assumes
that every rounding errs in the same direction.

.. table:: Table 7. Drift bound of one flow, any amount

   ================================================  ====================
   Updates since the last full revaluation           Amount units
   ================================================  ====================
   1                                                 0.000122
   1,000                                             0.122
   8,192                                             1.000
   ================================================  ====================

A flow updated 1,000 times in a trading day and revalued in full once a day
therefore stays within 0.122 amount unit of its exact value. The bound
reaches one unit only after 8,192 updates.

4. Pipeline and latency
=======================

4.1 Latency budget
------------------

Latency is measured from the edge that accepts a tick's last curve beat at
the top to the edge that writes the first price in every slice. The bound is
19 cycles without contention, which means idle slices, no open book load, no
bank conflict and a lane whose first dirty interval holds records. Table 8
gives the budget. The top takes the first six edges, up to and including the
slice input register, and the slice takes the remaining thirteen. The centre
knot read has a cycle of its own, so that no top path holds a 32-way select,
an add and a 32-way write in one cycle.

.. table:: Table 8. Latency budget in clk cycles

   ==================================================  ======  ======  =====
   Stage                                               Level   Cycles  Edge
   ==================================================  ======  ======  =====
   Ingress register and knot decode                    top     1       1
   Centre knot read and committed value                top     1       2
   Delta form and broadcast register                   top     1       3
   Branch register, final register and slice input     top     3       6
   register
   Pending table write, commit and table swap          slice   2       8
   First dirty interval with records, index lookup     slice   2       10
   and book address
   Book SRAM read and record register                  slice   1       11
   Interpolation multiply, 26 x 16                     slice   2       13
   Amount multiply, 41 x 35                            slice   3       16
   Lane FIFO and bank arbitration                      slice   1       17
   Price read and write                                slice   2       19
   Total                                                       19
   ==================================================  ======  ======  =====

The budget holds whichever interval is the first dirty one, because each lane
starts at its first dirty interval with records instead of walking the
intervals in turn. The edge count is checked by the latency test in
``tests/latency/``, which probes the price write strobes of every slice. At
commit 7af64c7 merged with the pipelined top, it measured 17 edges in every
slice, two under the budget and the bound, and it measures the same at
commit f811279.

In the slice RTL the price write follows the slice input register by 12
edges, one under the 13 of Table 8, so the top's part of the 17 edges is
5, one under its 6. The book SRAM read and the record
register take two edges, one more than budgeted. The amount multiply takes
two, the product register and the FIFO head register, one under its budget.
The bank read address is registered in the arbitration edge, so the price
write lands one edge later, one under the budget of the price read and
write.

4.2 Read-add-write loop
-----------------------

The price read-add-write is a one-cycle loop. It runs from the bank's clock
to read data, through the forward select and the 48-bit add, to the bank's
write data. Each bank has its own adder, because at most one lane writes a
bank in a cycle and a flow that hits the previous write of its instrument
hits the same bank. The forward select is then a 2:1 choice between the
bank's read data and the bank's own last sum, and no select follows the add.
Two flows for one instrument are added at arbitration, a cycle ahead, so the
loop always adds two operands. Table 9 gives its budget at
SS with the end-of-life derate. The bank delay carries a margin for its
typical-only view and the late derate of section 12, so the figures of
Table 9 are estimates until the macro has a slow view.

.. table:: Table 9. Read-add-write loop at SS, in ps

   =================================================  =====
   Item                                               ps
   =================================================  =====
   Bank clock to read data (Table 11) x 1.10 x 1.06   254
   Wire and buffer to the adder                       50
   Forward select, 2 to 1                             40
   Carry-save stage and 48-bit add, derated           260
   Wire to the bank write data                        40
   Bank write setup                                   50
   Setup uncertainty                                  27
   Total                                              721
   =================================================  =====

The loop leaves 188 ps of the clk period in hand.

4.3 Emission
------------

Emission of a tick starts only when both lanes have issued their last dirty
record and every lane pipeline stage, both FIFOs and the price write stage
are empty. The same condition ends the stream. The slice control leaves its
stream state when both lanes raise ``done``, and a lane's ``done`` is the AND
of three idle terms:

- The interval walk is idle. No dirty interval with records is left
  (``remaining``), no index lookup is held (``next_valid``), no segment is
  open (``segment_valid``) and no book SRAM read is in flight
  (``read_valid``).
- The multiplier pipeline is empty. None of the record, weigh,
  interpolation and product stages is valid (``record_valid``,
  ``weigh_valid``, ``interp_valid``, ``product_valid``).
- The FIFO is empty. Its head register is clear (``head_valid``), which it
  never is while another place holds a flow.

Every stage sets its valid in the edge that takes the flow from the stage
before, so a flow is covered by one of these terms from the swap edge, which
loads ``remaining``, until the engine pops it. A gap between two records of
one lane, for example one flow of an instrument in interval 3 and one in
interval 20, is covered by ``remaining`` and ``next_valid``.

The write stage is covered by the emit unit. The control raises
``emit_request`` in the edge after both lanes are done, and the emit unit
becomes active one edge later, so the last price and its touched bit are
written one edge before the emit unit samples the touched map. A bank read of
the walk is also held while either write valid (``write_valid``) is set, and
the engine grants no FIFO head while the emit unit is active. The emission
ends when the walk has passed every touched instrument, no read is pending and
the quote queue is empty, and only then can the slice swap in the next tick.

5. Memories
===========

Every macro sits behind a wrapper module, and the kit's views are used as
installed. Table 10 lists the macros of one slice.

.. table:: Table 10. Macros per slice

   ==================  =====================  =====  =============  ===============================
   Wrapper             Macro                  Count  Size (um)      Use and addressing
   ==================  =====================  =====  =============  ===============================
   ``cpe_book_ram``    ``fakeram_256x64``     8      16.72 x 42.00  Book records, four per lane.
                                                                    Lane address [9:8] selects the
                                                                    macro and [7:0] the row.
   ``cpe_price_ram``   ``fakeregfile_64x64``  4      8.36 x 28.00   Price banks. Bank =
                                                                    instrument[1:0], row =
                                                                    instrument[7:2].
   ==================  =====================  =====  =============  ===============================

The macro area of a slice is 6,554 um\ :sup:`2`, and the design with six
slices holds 72 macros.

The book SRAM is single-port. With its enable high it writes the row when the
write enable is high and returns the old word of that row (read before
write). With its enable low its output holds. The price bank is a 1R1W
register file with both clocks tied to ``clk``. A read returns the old word
when the same edge writes that row, and a write updates the bits whose mask
bit is set. The kit's simulation model of the 64x64 register file has ports
that differ from its LEF and Liberty views, so the project writes its own
models of both macros in ``rtl/macros/``. These models are used by the
testbench only, and the flow reads the kit's LEF and Liberty views.

The macros' timing views are typical only, with the figures in Table 11.
Every timing figure that rests on them is an estimate.

.. table:: Table 11. Macro timing from the kit's views

   ==========================  =====
   Arc                         ps
   ==========================  =====
   Clock to read data          218
   Input setup                 50
   Input hold                  50
   ==========================  =====

The hold time applies at every corner, so every live SRAM input gets hold
buffers (section 13).

6. Full revaluation
===================

A full revaluation reprices the whole book from zero. It is armed by a write
to the APB control register. The top then holds ``curve_ready`` low from the
arm until the walk ends. The walk starts once no beat is left in the curve
store's registers and every slice has swapped in the last commit that the
top has sent. The top decides the second condition itself. Each commit sets
one wait bit per slice, and the bit clears only when that slice's
``sts_swap`` pulse returns. A commit that still waits in a slice's pending
table, for example behind an emission held by ``quote_ready`` low, therefore
keeps the walk from writing into that table.

The walk starts by copying working into every pending delta, which takes
the committed curve as zero. It then sends all 32 knots to the slices as
broadcast beats, one per cycle. Each walk beat carries working minus zero
for its three knots, with the full flag set and commit clear, so every
interval becomes dirty in the pending tables. The top then releases
``curve_ready``.

The next tick's beats also form deltas against zero, with the full flag set,
until its last beat commits. After that commit, deltas are formed against the
committed curve again. When a slice swaps in a table with the full flag set,
it clears its valid map, so every price reads as zero before its first update.
The tick then streams every lane's whole book at one record per lane and
cycle, so it takes the book length plus the pipeline fill and any bank
stalls.

The testbench's workload run measures ``reval_cycles`` from the accepted last
beat of a full-revaluation tick to the first accepted quote beat, on a full
book laid out without bank conflicts. It must not exceed 1,072 cycles, which
leaves 48 cycles for the fill, the drain and the first quote.

7. Book loads and staleness
===========================

A book load replaces the records of one lane of one slice. The host opens a
load session over APB for one slice, one lane and a record count, and then
sends the records on the book port. Records go to the open lane at addresses
that count up from zero. The session closes when the count has arrived or
when the host closes it over APB. The close sends ``bk_close`` to the slice
with the number of records written. The protocol and the registers are given
in the interface specification.

Records of one lane must arrive in non-decreasing interval. While a lane is
loaded, the slice builds its start index. A record at address *a* with
interval *v* sets start[*i*] = *a* for every *i* above the previous record's
interval and up to *v*. The close with count *c* sets start[*i*] = *c* for
every *i* above the last record's interval, up to entry 32. The records of
interval *i* then lie at addresses start[*i*] up to start[*i*\ +1] - 1, and an
interval with no records has equal entries. A record whose interval is lower
than the previous record's is consumed and dropped, and it sets the sticky
load error.

A tick's last beat is held while a load is open, so a tick never commits
into a lane that is being written. Load records for a slice are held from
the commit of a tick until that slice has swapped the tick in, streamed it
and emitted it. The top decides the first part from the commits it has sent
(the wait bit of section 6, set in the cycle of the commit) and the rest
from the slice's returned ``sts_busy``, which rises in the same cycle as
``sts_swap``. The returned ``sts_swap`` pulse holds loads for two more
cycles, so a later rise of ``sts_busy`` would leave no gap either. A
committed tick that waits for its swap behind the previous tick's emission
therefore streams the book as it was before the load. A tick never streams
a half-written lane. After a reload the lane's prices still hold the old
book's contributions, so the lane is marked stale. Every stale mark clears
when a full revaluation commits. Quotes of a stale lane's instruments are
still emitted, and the host reads the stale marks to decide when to arm a
full revaluation.

8. Clocks, resets and test
==========================

8.1 Clocks
----------

The design has two clocks, given in Table 12.

.. table:: Table 12. Clocks

   ========  ==============  ===============  ====================================
   Clock     Mode ``func``   Mode ``shift``   Domain
   ========  ==============  ===============  ====================================
   ``clk``   909 ps          10 ns            Everything but the APB register block
   ``pclk``  10 ns           10 ns            APB register block
   ========  ==============  ===============  ====================================

The two clocks are asynchronous. Control and data cross between them only
through handshake synchronizers (a request and an acknowledge toggle with the
data held stable) built from the ``cpe_sync`` wrapper.

8.2 Resets
----------

Each reset is active low and is synchronized in its own domain by a
``cpe_reset_sync`` wrapper. No scan flop of the kit has an asynchronous reset,
so the synchronizer samples the raw reset like data, and every register of the
domain uses the result as a synchronous reset. The synchronized reset follows
the pin low after two clock edges and stays low for two edges after the pin
rises. The top registers its synchronized ``clk`` reset once more for each
of its units (the sequencer, the curve store, the book stage, the APB bridge,
the spine's status registers and every quote merge node), each in a register
of its own, and once more in each branch of the broadcast spine, which drives
the slices' ``rst_n`` ports. Inside a slice each unit registers the reset
once more, so the reset reaches every unit from a nearby register. The
ready and valid outputs at the ports are gated with their unit's own reset
register, so they are low from the first cycle that unit is in reset.

A reset of the ``clk`` domain alone returns every ``clk`` register of the top
and of the slices to its reset value. This clears the curve store, the
sequencer, the open load session and its error, the stale marks, both delta
tables, the start indices, the lane pipelines and FIFOs, the valid and touched
maps and the quote path. The SRAM contents are kept but no longer reachable,
because every lane's index is empty and every price reads as zero, so the book
must be loaded again. The APB register block keeps running. It sees the
``clk`` domain in reset through a synchronizer, abandons any handshake in
flight and answers accesses that need the ``clk`` domain with an error.

A reset of the ``pclk`` domain alone returns the APB register block to its
reset values. The ``clk`` domain keeps running and sees the ``pclk`` domain in
reset through a synchronizer. It abandons its side of any handshake in flight,
so a command that was not yet acknowledged has no effect.

Table 13 gives the minimum length of each reset at its pin. Each length covers
the synchronizer, the spine's and the units' reset registers, a clock edge on
every register behind a clock gate and the synchronizer that reports the
reset to the other domain, with a ``pclk`` period of margin. The ``rst_n``
length is counted in ``clk`` periods so that it also holds in mode
``shift``.

.. table:: Table 13. Minimum reset lengths

   ============  ============================  ==================================
   Reset         Minimum low time              Covers
   ============  ============================  ==================================
   ``rst_n``     44 ``clk`` periods, 40 ns in  ``clk`` synchronizer, spine and
                 mode ``func``                 unit registers (5 ``clk`` edges)
                                               and the ``pclk`` synchronizer that
                                               reports it (3 ``pclk`` edges)
   ``presetn``   4 ``pclk`` periods            ``pclk`` synchronizer and its
                                               delayed copy (3 ``pclk`` edges)
                                               and the ``clk`` synchronizer that
                                               reports it
   ============  ============================  ==================================

Both clocks must run during a reset. The resets may be asserted and released
in any order and together. The port behaviour during and after each reset is
given in the interface specification.

8.3 Clock gating
----------------

Clock gates are the kit's integrated clock-gating cells, instantiated only
through the ``cpe_clock_gate`` wrapper. The gate is open when its enable, its
test enable or its domain's reset is asserted. The test enable is driven from
``scan_en``. The gate opens during reset because registers behind a gate with
a low enable would otherwise never see the edge that applies the synchronous
reset.

8.4 Scan
--------

The design uses full scan with SDFH scan flops, stitched by placement. Table 14
gives the chains of each level. No chain holds more than 700 flops, and the
``pclk`` domain has chains of its own. In the RTL every ``scan_out`` bit is
tied low and the flow stitches the chains. Once the top's clock tree is
built, each of the top's own chains is ordered again with the flops of one
clock branch next to each other, so that few scan hops join two branches.
Mode ``shift`` runs both clocks at their shift periods of Table 12 with
``scan_en`` high.

.. table:: Table 14. Scan chains

   ==============  ======================  =========================================
   Level           Chains                  Assignment
   ==============  ======================  =========================================
   ``cpe_slice``   12                      ``clk`` domain
   ``cpe_top``     12 x ``SLICES`` + 10    Chain 12 *s* + *c* is chain *c* of slice
                                           *s*. The next nine are the top's ``clk``
                                           chains, and the last is the ``pclk``
                                           chain.
   ==============  ======================  =========================================

The chains of one clock are balanced to within one flop, and no chain ends on
the first stage of a synchronizer. Each SDFH flop drives its scan data
inverted, so a chain of odd length inverts the data from ``scan_in`` to
``scan_out``. The shift test in ``tests/scan/`` flushes zeros, ones and a
pattern through every chain of the stitched netlist.

9. Floorplan
============

9.1 Slice
---------

A slice is a rectangle of aspect 1:1.3 with the tall side vertical, at 53%
starting utilization. Table 15 derives its size from the planned cell count
and the macros of Table 10. The flow derives the outline in the same way from
the synthesized netlist's cell and macro area.

.. table:: Table 15. Slice size

   ====================================================  ===================
   Item                                                  Value
   ====================================================  ===================
   Standard cells, 26,000 at 0.15 um\ :sup:`2`           3,900 um\ :sup:`2`
   Macros                                                6,554 um\ :sup:`2`
   Placed area                                           10,454 um\ :sup:`2`
   Outline area at 53%                                   19,725 um\ :sup:`2`
   Width x height at 1:1.3                               123.2 x 160.1 um
   Two book groups, 2 x (2 x 16.72 + 8.64)               84.2 um
   Width left between the groups                         39.0 um
   Price engine and two bank columns, 20 + 2 x 8.36      36.7 um
   ====================================================  ===================

The slice is described here as drawn, with its pins on the north edge. All
slice pins, ``clk`` included, are on that edge, in the order book load,
quotes, clock and status, broadcast and scan from west to east. The book SRAMs
of lane 0 sit in the south-west corner and those of lane 1 in the south-east
corner. Each lane's four stand in two columns of two with their pins facing
the middle. The two columns of a lane are 8.64 um apart, which leaves room for
the outer column's pin wiring and its hold buffers. The lane pipelines run
between the two groups. The price banks stand in two columns on either side
of the price engine, below a band of emit and port logic along the pin edge.
Table 15 also derives the widths across the slice.

9.2 Top
-------

The top is an L made from a rectangle of 2\ *a* x *a* whose north-east
quarter belongs to the curve-build block. A horizontal spine of about 40 um
runs the full width directly below the notch's lower edge. The east branch of
the broadcast stands below the notch, its slices side by side with their pins
on the north edge. The west branch stands in slot columns west of a logic
column under the notch's inner corner. The first column holds one slice below
the spine, and every further column holds one slice below the spine and one
above it in the north-west quarter, mirrored so that its pins are on the south
edge. The sequencer takes the slot above the first column, at the inner
corner. The logic column holds the APB register block, the book input stage,
the reset synchronizers and the clock entry.

Slots are used from the inner corner outward, so that the broadcast and quote
wires to every slice stay as short as the outline allows. The east branch lies
flush with the east margin, the logic column lies west of its first slice, and
the west slots pack against the column. With ``SLICES`` = 6 the RTL puts three
slices in each branch. The west branch then has two columns, with slice 2
below the spine in the first and slices 0 and 1 below and above it in the
second.

Three rules set *a*, and the largest binds.

* East rule. The east branch's slices, their channels and the east margin fit
  in the east half, *a*.
* Width rule. The west columns, the logic column, the east branch, their
  channels and both margins fit in 2\ *a*.
* Height rule. Below the notch the east half holds a lower slice, the spine and
  the south margin, so *a* is at least twice that sum.

Plain channels between slices are at most 12 um. Table 16 derives the outline
for six slices, first from the slice that the first floorplan of
``cpe_slice`` gave (133.704 x 173.880 um, from 5,667 um\ :sup:`2` of cells
and 6,554 um\ :sup:`2` of macros at 53% and aspect 1.3), and then from the
slice as built (135.864 x 176.580 um, run 12), with the same script. The
channel, spine, column and margins are those of the top's floorplan script.
The margins are a whole number of M5 tracks and rows. The height rule sets
*a* in both, and the built die is 872.640 x 436.320 um (380,750 um\
:sup:`2`). The positions in the built column are read from the top's
floorplan database.

.. table:: Table 16. Top outline for six slices

   ==========================================  ===================  ===================
   Item                                        First floorplan      As built
   ==========================================  ===================  ===================
   Slice, width x height                       133.704 x 173.880    135.864 x 176.580
   Slices in the west and east branch          3 and 3              3 and 3
   West slot columns, 3 / 2 + 1                2                    2
   Plain channel between slices                10.8                 10.8
   Spine                                       40                   40
   Least logic column                          24                   24
   Edge margin, west and east                  0.864                0.864
   Edge margin, south and north                1.08                 1.08
   East rule, margin + 3 slices + 2 channels   423.576              430.056
   Width rule, (2 margins + 5 slices + 3       363.324              368.724
   channels + column) / 2
   Height rule, 2 x (margin + slice + spine)   429.920              435.320
   *a*, snapped up to 1.08 um (four rows)      430.920              436.320
   Bounding box, 2\ *a* x *a*                  861.840 x 430.920    872.640 x 436.320
   Logic column, in x                          414.264 to 438.240   418.584 to 442.560
   Spine, in y, between the lower slices and   174.960 to 215.460   177.660 to 218.160
   the notch
   Sequencer slot, in x, above the first west  280.560 to 430.920   282.720 to 436.320
   column
   West end left free, in x                    0.864 to 136.032     0.864 to 136.032
   ==========================================  ===================  ===================

All lengths in Table 16 are in um.

The floorplan rounds each slot down to the M5 track pitch of 0.048 um, because
``place_macro`` puts a slice on that grid and the slice is no whole number of
tracks wide. The plain channels are then 10.824, 10.824 and 10.776 um. Because
the height rule binds, the first outline was only 1.2% narrower than one
sized for eight slices of the first floorplan, where the width rule would
set *a* to 436.32 um ((2 x 0.864 + 6 x 133.704 + 4 x 10.8 + 24) / 2 =
435.576 um). The built slice's height gives the same *a* by the height
rule. The west end of the die, 135 um wide, holds no slice. A smaller *a* needs a lower spine or a
lower slice, and below a spine of 36.8 um the east rule binds instead.

Utilization is counted over the L, the core without the notch (283,586
um\ :sup:`2` as built). On the routed top of run 29 the six slices
(143,945 um\ :sup:`2`) and the top's cells (5,310 um\ :sup:`2`, fill left
out) fill 52.63% of the L, and 39.47% of the bounding core
(``checks/utilization.tcl``). The top's own cells may fill at most 60% of
the rows left to them, the placement density of the top.

Every layer is blocked over the notch. Table 17 gives the pin edges of the
top.

.. table:: Table 17. Top pin edges

   ======================================  ==============================================
   Interface                               Edge
   ======================================  ==============================================
   Curve ingress                           The notch's two inner edges, from 2 um beside
                                           the inner corner. The first 33 pins are on
                                           the west edge on M4, the rest on the south
                                           edge on M5.
   Quote egress                            West edge, at the spine
   Book load, APB, clocks, resets and      South edge, under the logic column
   ``scan_en``
   Scan chains of the west branch's        West edge, at the spine
   slices and of the top
   Scan chains of the east branch's        East edge, at the spine
   slices
   ======================================  ==============================================

9.3 Routing layers
------------------

Table 18 gives the routing layers of each level.

.. table:: Table 18. Routing layers

   ==============  ==============  ==========================================
   Level           Signals         Power
   ==============  ==============  ==========================================
   ``cpe_slice``   M1 to M6        M1 and M2 rails, M5 and M6 straps, supply
                                   pins on M6
   ``cpe_top``     M1 to M7        M1 and M2 rails and M5 and M6 straps in
                                   its own logic, M7 straps over the slices
                                   and the logic, M8 and M9 straps over the
                                   whole L
   ==============  ==============  ==========================================

10. Clock tree
==============

The top's clock trunk is built by the top's own clock tree script, not by the
tree builder. The clock enters at the south edge under the logic column and
rises in the column on BUFx24 stages to a corner buffer in the middle of the
column, halfway up the spine. From the corner the trunk runs west and east
along the middle of the spine, with a BUFx24 stage at least every 130 um and
at every slice's ``clk`` x, and ends at a BUFx12f tap beside each slice's
``clk`` pin. The top's registers and clock gates hang below a register root
at the corner, on a tree that the tree builder makes from that root and from
each gated net. Each slice's tree starts at its ``clk`` pin and keeps its
trunk on M5 and M6. The trunk nets run on M5 to M7, turn the L above M5, and
cross the slices on M7 only, because the slices' views close M1 to M6.

In the slice, the tree builder makes the tree from ``clk`` with clusters of
10 registers within 15 um, and the memories hang on its ungated part. The
builder's own delay buffers are then taken out. Each buffer and clock gate of
the tree gets a chain of BUFx2 stages ahead of it, sized from the timer's late
arrivals at the slow corner, until the clock pins of every driver meet at
one arrival. With placement wire estimates, the slice's registers and
memories see the clock 349 to 379 ps after ``clk`` at the slow corner and 193
to 223 ps at the fast corner. These figures are estimates. On the routed
slice, extracted, they are 320.0 to 368.8 ps at SS and 183.8 to 222.4 ps at
FF (run 26's layout, measured in run 29).

The top's tree is balanced against the slices' insertion delay. At the slow
corner, a slice's registers see the clock at the arrival at its ``clk`` pin
plus the mean of the min and max clock tree path of the slice's Liberty view,
and that sum is brought to the mean latency of the top's registers. Delay
stages of BUFx12f are added ahead of the register root where a slice is late,
and ahead of a slice's tap where it is early, in three passes that measure the
stage delay from the previous pass. Table 19 gives the figures of the first
tree of the placed top, timed with placement wire estimates against the views
of a slice with a trial tree of its own. They are estimates.

.. table:: Table 19. Top clock tree at placement, ps

   ======================================  ============  ============
   Figure                                  Slow corner   Fast corner
   ======================================  ============  ============
   Mean latency of the top's registers     677.0         434.4
   Spread of their mean latency (skew)     139.8         131.0
   Slice ``clk`` pins, early to late       333.9 to      211.5 to
                                           426.3         272.0
   Slice tree from the views, min to max   239.2 to      155.3 to
                                           356.2         245.0
   Slices' registers against the top's     -5.5 to       +1.9 to
   mean                                    +5.8          +12.5
   ======================================  ============  ============

Book data leaves the spine through a register per slice
(``u_spine.gen_slot[s].u_book``) beside the slice's pin edge, as the
broadcast does through its final register. Up to run 29 one register per
branch (``u_spine.u_east_book`` and ``u_spine.u_west_book``) served three
slices each, and the routed top met its paths into the farther slices only
by clocking it about 100 ps earlier through leaf copies fed three levels
higher in the register tree, in its fifth ECO round (run 27). That edit is
taken out of the fifth round with the change.

The book stage's ``received`` registers are clocked later than their
leaf on purpose. They capture the ``book_data`` ports, whose budget counts
from the mean clock arrival of the top's registers (752 ps at the slow
corner on run 27's routed top), while their leaf sees the clock at about
603 ps there with the early derate applied. The paths that they launch
leave at least 317 ps of setup slack. In the top's tenth ECO round their clock pins
move to a BUFx4f fed from their own clock net (run 28).

In its eighth and tenth ECO rounds the top gives a clock net whose far
buffer inputs break the 90 ps transition limit once routed a copy of its
driver halfway to them (six leaf buffers about 100 um below
``clkbuf_3_1_0_clock_register_root_clk_regs`` at 114.6 ps in run 27, and
the far chain buffer of each region on the root net).

Between the root and the last buffer level above the leaves, no clock wire
runs below M5, apart from pin access. The layer rule keeps the trunk's
resistance low over the service life. Trunk nets are meant to be routed
with double spacing at each layer's own width (rule ``CLOCK_1W2S``), and
leaf nets with the default rule. The route stage puts the rule on the trunk
nets before pin access, where the detailed router reads the design, so that
the router routes them with it. The clean build's slice keeps the rule on
all 961 trunk nets and on no leaf net, with no router marker (run 30). At
the top the rule doubles spacing on M5 to M7 only, where the trunk runs,
and trunk nets reach their pins below M5 at the default spacing
(``flow/cpe_top/route_detail.tcl``). With double spacing on every layer, the
top's detailed router still read 3,208 markers after six passes, most on
M2 to M4 in the curve store beside the corner, where the top's cells crowd
the spine; with it on M5 to M7 only, none after fifteen passes (run 31).
The detailed router keeps the rule that it read at pin access, and with
the narrow rule from the start the repair at global route ran far slower
in the global router's incremental updates (over 50 minutes against about
9, run 31). The top's route stage therefore runs in two sessions. The
global route and its repair take double spacing on every layer, so that a
trunk net holds two tracks wherever it runs, and the detailed router
starts in a session of its own, which narrows the rule below M5 before the
router first reads the design (run 32). The clock-layer check reads the rule's
spacing on each layer and holds it to at least twice the layer's own from
M5 up. The
signed-off layouts of runs 26 and 29 were routed before this, and carry
the rule on no trunk net. Set after pin access, as it was then, the rule
was missing from the router's view, and a later session read the routed
trunk wires as breaking its spacing at thousands of places (run 26).
The double width of the original clock rule is not built, because the kit
allows only rectangles on every routing layer, and a double-width wire that
joins a pin or a via enclosure of single width is not a rectangle (run 11).
The resistivity of a copper wire rises steeply as its width approaches the
electron mean free path, through surface and grain-boundary scattering, and
rises further with temperature (*Performance Analysis of Carbon Nanotube
Interconnects for VLSI Applications*, section 2.1, and *Problems with
Scaling Cu Interconnects and Near-term Alleviation with ALD Barrier*, the
slides on line width and chip temperature). The lower layers are the
narrowest, and the appliance runs hot for its whole life.

The layer rule is not met at either level. The global router routes some
trunk nets on M4 in spite of their layer range where M5 and M6 are full, so
the route stage lifts every trunk guide below M5 to M5 and M6 and keeps a
guide stack only in each pin's gcell. Guides bind the detailed router's
first pass only, and come in whole gcells of 0.57 um, so pins in
neighbouring gcells still join below M5 and later passes leave the guides
where M5 and M6 are crowded. The clean build's finished slice has 229 of
its 961 trunk nets below M5, and its routed slice 221, with 3.2 um of such
wire per net at the median (run 30). Holding the detailed router to M5 and above for every net finds
no path to the M1 pins (DRT-0255, run 29).

Skew and insertion delay are measured within each clock as the late
arrival of the rising edge at the clock pins of registers and memories, at
SS and FF. The slice's tree is measured on the slice
(``checks/clock_tree.tcl``). The top's tree is balanced against the
slices' trees, so it is measured over the flat design, the top's
registers and every slice's registers and memories alike
(``checks/flat_timing.tcl`` with ``FLAT_CHECK=clock``). The limits are the
same at both levels: 45 ps of skew and 400 ps of insertion delay.

The skew limit follows from the timing budget. Paths inside a slice,
inside the top and between the two are timed against the same 909 ps
period with the same 27 ps of setup uncertainty, which holds jitter and
margin but no skew. The port budgets between the levels (Table 23, and the
slice's 250 ps input budget) count from the mean clock arrival over the
flat design. A clock pin that sees the edge δ after the mean moves every
path that it launches or captures by δ against its budget, and 5% of the
period, within 22.5 ps of the mean either way, is the share that the
budgets set aside for it. Insertion delay under 400 ps keeps the spread
of the late and early derates on a tree (1.113 late, 0.95 early at SS)
near 65 ps.

Neither top limit is met. Over run 29's flat design the ``clk`` skew is
186.3 ps at SS and 110.4 ps at FF, and the insertion delay reaches
810.5 ps at SS (flat clock check on runs 26 and 29, run 31). The top's
own registers spread from 624.1 to 804.5 ps at SS, with the registers
clocked early or late on purpose above among them, and the six slices'
mean arrivals lie 64.7 ps apart, from 721.2 to 785.9 ps, after the top's
ECO rounds. Each slice adds its own 48.8 ps of skew. The insertion delay
cannot come under 400 ps with this floorplan: the slice's own tree takes
313.0 to 356.5 ps from its ``clk`` pin at SS (run 30's clean build), and
the clock reaches the slices' ``clk`` pins 333.9 to 426.3 ps after the
top's ``clk`` port at SS, early and late (Table 19). The 400 ps limit was
set for a level's own tree.

11. Power grid
==============

Slices have M1 and M2 rails and M5 and M6 straps, and a slice is fed over its
M6 supply pins. The top adds M7 straps over the slices to join those pins and
M8 and M9 straps over the whole L. The top is fed as the chip feeds it, from
bump sites 50 um apart in both directions on each rail, with the two rails
offset by half a pitch. Each bump feeds the M9 straps of its rail at source
points under its 16 um pad.

The M8 and M9 straps are 1.9 um wide, with one strap of each rail every
6.0 um. The deck allows 2.0 um at most on either layer, and straps that wide
need 1.0 um of spacing, so the two layers carry close to the most metal that
they can. Most of the top's drop is lateral, in M8 and M9 between the bumps
and the slices, because each slice draws 94.89 mW at its own sign-off (run
26). With straps of 1.6 um every 12.5 um, the slices' nodes dropped 3.40% on
VDD and 3.55% on VSS (run 26).

The drops of the two levels add, so the static IR-drop limit of 2.5% per rail
is shared out between them as given in Table 20. Sign-off holds each level
to its share, and ``checks/ir_sum.py`` holds the sum at each slice, per
rail, to 2.5% (run 29: 1.956% on VDD and 1.594% on VSS at worst, on run
28's results).

.. table:: Table 20. Static IR-drop budget per rail

   ==============  ==========
   Level           Share
   ==============  ==========
   ``cpe_slice``   0.75%
   ``cpe_top``     1.75%
   ==============  ==========

The analysis takes 4 mW per ``fakeram_256x64`` and 2 mW per
``fakeregfile_64x64`` at full rate. That is 40 mW of macro power per slice,
which over the slice outline of Table 15 is about 2 W/mm\ :sup:`2` before any
logic. The slice's own grid is short, from its M6 pins down to its rails,
while the top carries the current of every slice from the bumps, so the top
takes the larger share.

12. Timing set-up
=================

12.1 Corners and derates
------------------------

Timing is signed off at the corners of Table 21, with 5% OCV on cells and
nets. The end-of-life derate is applied in every mode on top of OCV, and the
two factors multiply. A technology set-up step derives these views from the
installed kit at build time and only tightens them.

.. table:: Table 21. Corners and derates

   =======================  ============  =====================================
   Check                    Corner        End-of-life derate of cell delays
   =======================  ============  =====================================
   Setup                    SS, 0.63 V,   Late x 1.06
                            100 C
   Hold                     FF            Early x 0.96
   =======================  ============  =====================================

Table 22 gives the remaining limits.

.. table:: Table 22. Timing limits

   ========================================  ==================
   Limit                                     Value
   ========================================  ==================
   Setup uncertainty                         27 ps
   Hold uncertainty                          8 ps
   Maximum transition, data nets             90 ps
   Maximum transition, clock nets            60 ps
   SLVT share of cells                       at most 28%
   ========================================  ==================

The transition limits hold the delay shift from aging. LVT cells are not
restricted.

12.2 Ports
----------

Port budgets are counted from the mean clock arrival and hold at both ends of
each interface, so the input delay on the top also bounds the neighbour's
output. Every port is driven by a ``BUFx2_ASAP7_75t_L`` and loaded with
10 fF. Table 23 gives the budgets of the top's ports in mode ``func``.

.. table:: Table 23. Port budgets of ``cpe_top``

   ==================  ============  ==============================
   Interface           Ports         Input and output delay
   ==================  ============  ==============================
   Curve ingress       ``curve_*``   320 ps
   Quote egress        ``quote_*``   455 ps
   Book load           ``book_*``    410 ps
   APB                 ``apb_*``     4.0 ns
   Scan, ``clk``       ``scan_*``    320 ps
   chains
   Scan, ``pclk``      ``scan_*``    Half a ``pclk`` period
   chain
   ==================  ============  ==============================

The curve budget is the tightest because the curve-build block sits in the
notch and drives its beat from its own registers across the inner edges.

12.3 Crossings
--------------

Paths between ``clk`` and ``pclk``, and the raw resets into their
synchronizers, are bounded by a maximum delay of one ``clk`` period. The data
of a handshake is held stable from the request until the acknowledge, so the
bound only has to keep the data ahead of the synchronized request.

13. Size budget
===============

Table 24 gives the planned size of each level.

.. table:: Table 24. Planned size

   ==============================  ========  ======
   Level                           Cells     Macros
   ==============================  ========  ======
   ``cpe_slice``                   26,000    12
   ``cpe_top``, own logic          15,000    0
   Unique logic                    41,000    12
   Placed design, 8 slices         223,000   96
   ==============================  ========  ======

Table 25 gives the slice estimate by unit.

.. table:: Table 25. Slice cells by unit

   ==============================================  ======
   Unit                                            Cells
   ==============================================  ======
   Two lanes with their multipliers                9,000
   Price engine                                    3,500
   Knot delta tables and start indices             3,500
   Lane pipeline registers                         2,500
   Book load and wrappers                          1,500
   Emit unit and quote FIFO                        1,500
   Hold buffers and scan                           4,500
   Total                                           26,000
   ==============================================  ======

Hold buffers are counted because every live SRAM input needs the hold of
Table 11 at every corner. The slice count moves the size most, and each slice
that ``SLICES`` removes takes away one slice's cells and macros.

Table 26 gives the counts of the first synthesis and placement, which set
``SLICES``. The slice came out at 1.3 times its planned synthesized logic,
mostly in the two lanes' multipliers (about 7,000 cells each) and in the
price engine with its emit unit (7,300 cells against 5,000). The top's own
logic came out at 1.4 times its plan, mostly in the quote merge's skid
buffers and the curve store.

.. table:: Table 26. First counts, in cells

   =====================================  ========  ===================================
   Item                                   Cells     Run
   =====================================  ========  ===================================
   ``cpe_slice`` synthesized              33,881    runs/02_first_synthesis.rst
   ``cpe_slice`` placed                   46,312    runs/03_slice_placement.rst
   ``cpe_top`` own logic, synthesized     21,351    runs/02_first_synthesis.rst
   ``cpe_top`` own logic, placed          56,063    runs/04_top_placement.rst
   =====================================  ========  ===================================

With these counts, 6 slices give about 334,000 placed cells, 7 about 380,000
and 8 about 427,000. Six comes nearest the planned 223,000, so ``SLICES`` is 6
and the design holds 72 macros. The top's placed count is from the placement
with 8 slices, whose setup miss made repair add many buffers, so the totals
are estimates.

14. RTL freeze
==============

The RTL is frozen at commit c076bec. Any later change to ``rtl/`` must give,
in its commit message, the report, review finding or failing test that calls
for it. The outlines of Tables 15 and 16 stand from the freeze.

After the freeze, each quote merge node was given its own registered select
for every 16 data bits, because the placed top's worst setup path ran from the
one select that drove all 80 bits (run 13, section 13.4 of its record).
Book data was then registered per slice beside its pin edge in place of one
register per spine branch, with the same latency, because flat setup missed
by 59.2 ps at slice 5's ``bk_data[62]`` over about 390 ps of wire from the
branch register (run 26). Each quote merge node's weight was then changed
from the number of slices east of it to the number of those with a quote
waiting, because the fixed weight gave slices unequal shares of the port
whenever some slices had no quotes (bench test ``merge_share``).

Table 27 gives the counts of the frozen RTL.

.. table:: Table 27. Counts at RTL freeze

   =====================================  ========  ===================================
   Item                                   Count     Run
   =====================================  ========  ===================================
   ``cpe_slice`` cells, synthesized       38,397    runs/07_exact_interpolation.rst
   ``cpe_slice`` flops                    5,892     runs/09_scan_chains.rst
   ``cpe_slice`` cells, placed            45,135    runs/11_slice_route_rule.rst
   ``cpe_top`` own cells, synthesized     18,205    runs/12_top_tree_balance.rst
   ``cpe_top`` own cells, placed          43,087    runs/12_top_tree_balance.rst
   =====================================  ========  ===================================

The top's placed count includes the buffers that repair added on its
missed paths.

Table 28 gives the planned size corrected to the built levels, which
replaces Table 24 as the size that the design is held to. The function of
Tables 25 and 26 stands, and no logic is padded or cut to meet the old
figure. Table 24 counted the slice's hold buffers and scan in its 26,000
cells, and the slice's routed netlist holds twice that. Its synthesized logic
stands 1.48 times the plan, mostly in the lanes' two 41 x 35 multipliers
and the price engine with its emit unit (section 13, Table 26). The layout
adds 13,206 cells to it in hold buffers on the SRAM inputs, which need the
hold of Table 11 at every corner, in the clock tree, and in the buffers of
slew and timing repair. The top's own logic grows from 18,190
synthesized cells to 30,856 routed, by its clock tree, its hold buffers
on scan hops and ports, and the repeaters of the spine and the long scan
hops. Table 29 splits the cells by kind.

.. table:: Table 28. Planned size, corrected to the built levels

   ==============================  ============  ========  ======  ==============
   Level                           Synthesized   Routed    Macros  Run
   ==============================  ============  ========  ======  ==============
   ``cpe_slice``                   38,385        51,591    12      runs/26
   ``cpe_top``, own logic          18,190        30,856    0       runs/28
   Design, 6 slices                248,500       340,402   72      runs/26, 28
   ==============================  ============  ========  ======  ==============

Table 29 gives the cells of each level by kind, synthesized and routed, as
``flow/common/cell_kinds.tcl`` counts them (``make checks``). Fill and tap
cells and the blocks are left out, as in Table 28. Synthesis leaves
buffers that placement removes, so the buffer row falls to zero and the
repair rows count every buffer of the routed netlist. The slice's growth is
mostly hold delay cells on the memory inputs and the port paths, and the
top's mostly repeaters on the spine and on the long scan hops.

.. table:: Table 29. Cells by kind, synthesized and routed

   ============================  ===========  ========  ===========  ========
   Kind                          Slice,       Slice,    Top,         Top,
                                 synthesized  routed    synthesized  routed
   ============================  ===========  ========  ===========  ========
   Flops                         5,892        5,892     5,339        5,339
   Clock gates                   162          162       91           91
   Inverters                     2,577        2,577     3,664        3,664
   Buffers from synthesis        2,978        0         1,006        0
   Other logic                   26,774       26,774    8,088        8,088
   Tie cells                     2            590       2            40
   Port buffers                  0            255       0            407
   Scan cells                    0            24        0            20
   Placement repair              0            4,418     0            0
   Slew and load repair          0            1,640     0            7,850
   Fanout repair                 0            0         0            1,164
   Setup repair                  0            13        0            16
   Hold delay cells              0            6,912     0            2,789
   Hold buffers                  0            326       0            121
   Clock tree, tree builder      0            1,494     0            935
   Clock tree, own scripts       0            438       0            333
   Clock gate copies             0            76        0            0
   Total                         38,385       51,591    18,190       30,857
   ============================  ===========  ========  ===========  ========

The slice's figures are run 26's layout and the top's run 29's, whose
twelfth ECO round added one hold delay cell to run 28's 30,856.
