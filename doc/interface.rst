.. ===========================================================================
.. interface.rst : ports, protocols and registers of umpqua-cpe
.. ===========================================================================

=========================
umpqua-cpe interface
=========================

1. Interfaces
=============

``cpe_top`` has four functional interfaces, listed in Table 1. The curve,
quote and book interfaces are valid/ready streams on ``clk``. The control
interface is APB3 on ``pclk``. Word formats are given in section 2 of the
specification, and clocks and resets in its section 8.

.. table:: Table 1. Interfaces of ``cpe_top``

   ===============  ==========  ======  ==========  =====================================
   Interface        Prefix      Width   Clock       Protocol
   ===============  ==========  ======  ==========  =====================================
   Curve ingress    ``curve_``  64      ``clk``     Valid/ready, one knot update a beat
   Quote egress     ``quote_``  80      ``clk``     Valid/ready, one quote a beat
   Book load        ``book_``   64      ``clk``     Valid/ready, one book record a beat
   Control          ``apb_``    32      ``pclk``    APB3
   ===============  ==========  ======  ==========  =====================================

2. Top-level ports
==================

Table 2 lists the ports of ``cpe_top``. ``SLICES`` is the parameter of
``cpe_top`` (specification, section 1.1). The reset value of an output is
the value it holds while the reset of its clock domain is asserted and until
its first transfer.

.. table:: Table 2. Ports of ``cpe_top``

   ===================  ====  ====================  ==========  ============  =====================================
   Port                 Dir   Width                 Clock       Reset value   Description
   ===================  ====  ====================  ==========  ============  =====================================
   ``clk``              in    1                                               Main clock
   ``rst_n``            in    1                     async                     Main reset, active low
   ``pclk``             in    1                                               APB clock
   ``presetn``          in    1                     async                     APB reset, active low
   ``curve_valid``      in    1                     ``clk``                   Curve beat present
   ``curve_ready``      out   1                     ``clk``     0             Curve beat taken
   ``curve_data``       in    64                    ``clk``                   Curve beat
   ``quote_valid``      out   1                     ``clk``     0             Quote beat present
   ``quote_ready``      in    1                     ``clk``                   Quote beat taken
   ``quote_data``       out   80                    ``clk``     undefined     Quote beat
   ``book_valid``       in    1                     ``clk``                   Book record present
   ``book_ready``       out   1                     ``clk``     0             Book record taken
   ``book_data``        in    64                    ``clk``                   Book record
   ``apb_psel``         in    1                     ``pclk``                  APB select
   ``apb_penable``      in    1                     ``pclk``                  APB enable
   ``apb_pwrite``       in    1                     ``pclk``                  APB write
   ``apb_paddr``        in    12                    ``pclk``                  APB byte address
   ``apb_pwdata``       in    32                    ``pclk``                  APB write data
   ``apb_prdata``       out   32                    ``pclk``    0             APB read data
   ``apb_pready``       out   1                     ``pclk``    0             APB ready
   ``apb_pslverr``      out   1                     ``pclk``    0             APB error
   ``scan_en``          in    1                     both                      Scan shift enable
   ``scan_in``          in    12 x ``SLICES`` + 10  both                      Scan chain inputs
   ``scan_out``         out   12 x ``SLICES`` + 10  both        chain data    Scan chain outputs
   ===================  ====  ====================  ==========  ============  =====================================

``quote_data`` is defined only while ``quote_valid`` is high. The assignment
of scan chains to bits is given in section 8.4 of the specification.

3. Curve ingress
================

3.1 Transfers
-------------

A beat is transferred on a rising edge of ``clk`` at which ``curve_valid``
and ``curve_ready`` are both high. Once ``curve_valid`` is high, the source
must hold it and ``curve_data`` stable until the beat is transferred.
``curve_ready`` is a register output and does not depend on ``curve_valid``
or ``curve_data`` in the same cycle. The reserved bits of the beat are
ignored.

3.2 Ticks
---------

A tick is a sequence of beats that ends with a beat whose last flag is set.
Each beat moves one knot. A tick may move a knot more than once (section 8)
and may be a single last beat. The tick stamp that the quotes of a tick
carry is the stamp of its last beat, and the stamps of the other beats are
not used.

Every accepted beat is broadcast to the slices at once. The last beat
commits the tick. Its broadcast carries commit, the committed curve takes the
working curve, and every slice starts the tick as soon as it has finished the
previous one.

3.3 Ready
---------

``curve_ready`` is low in the cases of Table 3 and high otherwise.

.. table:: Table 3. Conditions that hold ``curve_ready`` low

   ===============================================  ==============================================
   Condition                                        Ends when
   ===============================================  ==============================================
   The ``clk`` domain is in reset                   The reset ends (Table 7)
   A last beat was accepted in the previous cycle   The swap wait below ends
   A last beat waits for an open book load          The load closes and the beat is applied
   Swap wait after a last beat                      Every slice has pulsed ``sts_swap`` for it
   A full revaluation is armed or walking           The walk has sent every knot
   ===============================================  ==============================================

The swap wait keeps the next tick's beats out of the slices' pending tables
until every slice has taken in the committed one. When every slice is idle it
lasts fewer than 16 cycles, from the edge that takes the last beat to the
first edge with ``curve_ready`` high again. Otherwise it lasts as long as the
longest remaining stream and emission.

A last beat that is accepted while a book load is open waits in the ingress
register. It is neither written to the working curve nor broadcast until the
load closes, so the commit cannot stream a half-written lane.

4. Quote egress
===============

A beat is transferred on a rising edge of ``clk`` at which ``quote_valid``
and ``quote_ready`` are both high. Once ``quote_valid`` is high, the engine
holds it and ``quote_data`` stable until the beat is transferred.
``quote_ready`` may be held low for any time, and back-pressure reaches the
slices, which then hold their emission. ``quote_valid`` does not depend on
``quote_ready`` in the same cycle.

Each slice emits one quote for every instrument that its tick touched, in
ascending local instrument. Quotes of one slice keep their order on the port,
and a slice emits its ticks in order. The order of quotes from different
slices on the port is free, and quotes of different ticks from different
slices may interleave. The tick stamp in each quote identifies its tick.
A slice has emitted a tick when its last quote has entered the quote merge,
which can still hold up to 2\ *s* + 4 quotes of slice *s*.

The merge grants each slice an equal share of the port while several slices
have quotes waiting. The instrument field of a quote is below
``SLICES`` x 256.

5. Book load
============

5.1 Sessions
------------

A book load replaces the records of one lane of one slice. The host opens a
session with a write to ``LOAD_OPEN`` that names the slice, the lane and the
record count, sends the records on the book port, and reads ``LOAD_COUNT``
and ``STATUS`` to see the result. At most one session is open at a time.

The session closes when the stated count of records has been written, or
when the host writes ``LOAD_CLOSE``. The close sends the number of records
written to the slice, which completes the lane's index. A session closed
early leaves a lane that holds only the records written. A session closed
with no record written leaves an empty lane. A session that never reaches its
count stays open until ``LOAD_CLOSE``, and every commit waits meanwhile. A
close waits while the target slice streams or emits a tick or has a commit
waiting for its swap, and until it completes ``load_open`` stays set and
``LOAD_OPEN`` is refused.

5.2 Transfers
-------------

A record is transferred on a rising edge of ``clk`` at which ``book_valid``
and ``book_ready`` are both high. Once ``book_valid`` is high, the source
must hold it and ``book_data`` stable until the record is transferred.
``book_ready`` is a register output and is high only while all of the
following hold:

- the ``clk`` domain is out of reset,
- a session is open and its count has not been reached,
- no close is under way,
- the target slice is neither streaming nor emitting a tick, and no commit is
  waiting for it to swap.

``book_ready`` may stay low for up to 8 cycles after these conditions are met.

Records of a session must arrive in non-decreasing interval. The records are
written to the lane at addresses that count up from zero. A record whose
interval is lower than that of the previous record written in the session is
consumed, is not written, does not count, and sets the sticky load error in
``STATUS``.

5.3 Staleness
-------------

Opening a session marks its lane stale in ``STATUS``. Every stale mark clears
when a full revaluation commits. Ticks still run on a stale lane and its
quotes are emitted.

6. Control registers
====================

6.1 Access
----------

The register block is an APB3 slave on ``pclk``. Every access is 32 bits wide
at a word-aligned byte address. The slave inserts at least one wait state.
The edges of an access are counted from the edge that starts the setup phase
(T1 in the AMBA APB specification's figures). Accesses to ``ID`` and
``RESET_STATUS``, and the unmapped and wrong-direction accesses of Table 6,
are answered in the ``pclk`` domain at T4, also while the ``clk`` domain is in
reset. Every other access is passed to the ``clk`` domain through a handshake
synchronizer and is answered when the ``clk`` domain acknowledges it, at T7 or
later. An access that is answered with ``apb_pslverr`` high has no effect, and
its read data is zero.

6.2 Register map
----------------

Table 4 gives the register map. Addresses are byte addresses.

.. table:: Table 4. Register map

   =======  ================  ======  ====================================
   Address  Name              Access  Description
   =======  ================  ======  ====================================
   0x000    ``ID``            RO      Design code and slice count
   0x004    ``CONTROL``       WO      Arms a full revaluation
   0x008    ``STATUS``        RO      Engine and load status
   0x00C    ``LOAD_OPEN``     WO      Opens a book load session
   0x010    ``LOAD_CLOSE``    WO      Closes the open session
   0x014    ``LOAD_COUNT``    RO      Records written in the session
   0x018    ``TICK``          RO      Stamp of the last committed tick
   0x01C    ``ERROR_CLEAR``   WO      Clears the load error
   0x020    ``RESET_STATUS``  RO      Reset state of the ``clk`` domain
   =======  ================  ======  ====================================

6.3 Fields
----------

Table 5 gives the fields of every register. Bits not listed read as zero and
are ignored on write. Reset values of the ``clk``-domain registers are those
after a reset of the ``clk`` domain.

.. table:: Table 5. Register fields

   ================  =======  ===================  ======  ==========  ==================================================
   Register          Bits     Field                Access  Reset       Description
   ================  =======  ===================  ======  ==========  ==================================================
   ``ID``            [7:0]    ``slices``           RO      SLICES      Value of the ``SLICES`` parameter
   ``ID``            [31:8]   ``code``             RO      0x435045    Design code, ASCII ``CPE``
   ``CONTROL``       [0]      ``arm_full``         WO      0           Writing 1 arms a full revaluation
   ``STATUS``        [0]      ``full_pending``     RO      0           A full revaluation is armed, walking, or its tick
                                                                       has not committed
   ``STATUS``        [1]      ``load_open``        RO      0           A book load session is open
   ``STATUS``        [2]      ``load_error``       RO      0           A record arrived out of interval order (sticky)
   ``STATUS``        [3]      ``commit_waiting``   RO      0           A last beat waits for a load to close or for the
                                                                       slices to swap
   ``STATUS``        [31:16]  ``stale``            RO      0           Bit 2\ *s* + *l* marks lane *l* of slice *s*
                                                                       stale. Bits of absent slices read zero.
   ``LOAD_OPEN``     [2:0]    ``slice``            WO                  Target slice
   ``LOAD_OPEN``     [3]      ``lane``             WO                  Target lane
   ``LOAD_OPEN``     [14:4]   ``count``            WO                  Record count, 1 to 1,024
   ``LOAD_CLOSE``    [31:0]   none                 WO                  Any write closes the open session
   ``LOAD_COUNT``    [10:0]   ``count``            RO      0           Records written in the open or last session
   ``TICK``          [15:0]   ``tick``             RO      0           Tick stamp of the last committed tick
   ``ERROR_CLEAR``   [0]      ``clear``            WO      0           Writing 1 clears ``load_error``
   ``RESET_STATUS``  [0]      ``clk_in_reset``     RO      1           The ``clk`` domain is in reset, as seen in the
                                                                       ``pclk`` domain
   ================  =======  ===================  ======  ==========  ==================================================

6.4 Error responses
-------------------

Table 6 lists the accesses that complete with ``apb_pslverr`` high. Each of
them has no effect.

.. table:: Table 6. Error responses

   ==============================================  ====================================
   Access                                          Reason
   ==============================================  ====================================
   Address above 0x020 or not word aligned         Unmapped
   Write to a read-only register                   Wrong direction
   Read of a write-only register                   Wrong direction
   ``LOAD_OPEN`` while a session is open           One session at a time
   ``LOAD_OPEN`` with a slice of ``SLICES`` or     Out of range
   more, or a count of 0 or above 1,024
   Any access other than to ``ID`` and             The ``clk`` domain is in reset
   ``RESET_STATUS`` while the ``clk`` domain is
   in reset
   ==============================================  ====================================

A write to ``CONTROL`` while a full revaluation is pending, a write to
``LOAD_CLOSE`` with no session open, and a write to ``ERROR_CLEAR`` with no
error complete without error and have no effect.

7. Resets at the ports
======================

No port accepts a transfer while the logic behind it is in reset. Each reset
pin is synchronized inside the block, so a port follows its pin a few edges
late, as given in Table 7. A transfer in the edges before the port refuses is
lost with the rest of the domain's state.

.. table:: Table 7. Port behaviour around a reset

   ==============================  ==================================  ==================================
   Ports                           Refuse transfers                    Accept transfers again
   ==============================  ==================================  ==================================
   ``curve_``, ``book_``,          From the fifth ``clk`` edge after   Not before the third ``clk`` edge
   ``quote_``                      ``rst_n`` falls, at the latest      after ``rst_n`` rises
   ``apb_``                        From the fourth ``pclk`` edge       Not before the third ``pclk`` edge
                                   after ``presetn`` falls, at the     after ``presetn`` rises
                                   latest
   ==============================  ==================================  ==================================

While the ``clk`` domain is in reset, ``curve_ready``, ``book_ready`` and
``quote_valid`` are low. ``curve_ready`` is high from the sixth ``clk`` edge
after ``rst_n`` rises, at the latest. While the ``pclk`` domain is in reset,
``apb_pready`` is low, so an access on the bus is held until the reset has
ended and is then carried out as a new access.

A reset of the ``clk`` domain alone ends every tick, stream, emission and
load session in progress. Quotes not yet transferred are lost, the curve
reads as zero, every lane is empty and every price is zero. After it, the
books must be loaded again. The ``pclk`` domain keeps running. Every access
that needs the ``clk`` domain while it is in reset, or that was waiting for
it when the reset began, is answered with an error and has no effect.
``RESET_STATUS`` shows the reset. An access in progress when a ``clk`` reset
ends is answered either way, and has its effect exactly when it is answered
normally. One that starts once ``RESET_STATUS`` reads 0 is answered normally.
An access that the ``clk`` domain carried out before its reset began is
answered normally, and the reset clears its effect.

A reset of the ``pclk`` domain alone ends the access in progress without a
response. A command that the ``clk`` domain had already taken keeps its
effect, and one that it had not yet taken is dropped. The ``clk`` domain keeps
running, including any open load session, which still closes at its count.

When both resets are asserted together, each domain is reset as above, and
the order in which they end is free. The minimum length of each reset is
given in section 8.2 of the specification.

8. Requests that meet
=====================

Table 8 gives the outcome wherever two requests can meet on one address or
resource, or states that their order is free.

.. table:: Table 8. Outcomes of meeting requests

   ===============================================  ================================================
   Case                                             Outcome
   ===============================================  ================================================
   Both lanes of a slice update one instrument in   Both updates are added into one write, and the
   one cycle                                        price takes their sum.
   Both lanes update different instruments of one   One lane is held for a cycle. Priority
   bank in one cycle                                alternates, so neither lane waits more than one
                                                    cycle in two.
   A flow updates the instrument that either lane   The previous sum is forwarded, and the price
   wrote in the previous cycle                      takes both updates.
   A bank read in the edge that writes the same     The bank returns the old word. The forwarded
   row                                              sum replaces it, so no update is lost.
   Two flows of one instrument in any order         The order is free. The price is the same,
                                                    because the additions wrap and commute.
   Two beats move one knot in one tick              The later factor is priced.
   A book record for a slice that has a committed   ``book_ready`` stays low until the slice has
   tick waiting to swap, streaming or emitting      swapped in, streamed and emitted every tick
                                                    committed before the record. Those ticks
                                                    price the book as it was before the load.
   A last beat while a load session is open         The beat is accepted and waits until the load
                                                    closes. Then the tick commits.
   A beat after a last beat                         ``curve_ready`` stays low until every slice has
                                                    swapped in the committed tick.
   ``CONTROL`` arms a full revaluation while a      The tick's beats already taken become part of
   tick is part way through                         the full revaluation, which commits with the
                                                    tick's last beat.
   ``CONTROL`` arms a full revaluation while a      The walk waits until every slice has swapped
   committed tick waits for its swap                in that tick. ``curve_ready`` stays low from
                                                    the arm until the walk ends.
   ``CONTROL`` arms a full revaluation while a      The walk waits until the load has closed, that
   last beat waits for an open load to close        tick has committed and every slice has swapped
                                                    it in.
   ``CONTROL`` arms a full revaluation while a      The walk runs. The full revaluation's last beat
   load session is open and no last beat waits      then waits until the load closes, so the
                                                    reloaded lane is priced by the full revaluation
                                                    and its stale mark clears when it commits.
   ``CONTROL`` arms again while a full revaluation  No effect.
   is pending
   ``LOAD_OPEN`` in the cycle a full revaluation    The opened lane stays stale.
   commits
   ``ERROR_CLEAR`` and a new out-of-order record    The error stays set.
   in one cycle
   ``LOAD_CLOSE`` and the session's last record     The session closes once, with every record
   in one cycle                                     written.
   An APB access while the ``clk`` domain is in     Error response, no effect. ``ID`` and
   reset                                            ``RESET_STATUS`` are answered.
   An APB access while the ``pclk`` domain is in    Held with ``apb_pready`` low until the reset
   reset                                            ends.
   Quotes of several slices                         The order across slices is free. Each slice
                                                    gets an equal share of the port.
   Both resets at once                              Both domains reset. The order of release is
                                                    free.
   ===============================================  ================================================

9. Slice ports
==============

9.1 Ports
---------

``cpe_slice`` has no parameters. Every port is on ``clk``, and ``rst_n`` is
the top's synchronized reset, used as a synchronous reset. Table 9 lists the
ports.

.. table:: Table 9. Ports of ``cpe_slice``

   ===============  ====  =====  ============  =============================================
   Port             Dir   Width  Reset value   Description
   ===============  ====  =====  ============  =============================================
   ``clk``          in    1                    Main clock
   ``rst_n``        in    1                    Synchronized reset, active low
   ``bc_valid``     in    1                    Broadcast beat present
   ``bc_knot``      in    5                    Knot that moved
   ``bc_delta``     in    75                   Deltas of knots *k*-1, *k* and *k*\ +1
   ``bc_tick``      in    16                   Tick stamp
   ``bc_commit``    in    1                    Last beat of the tick
   ``bc_full``      in    1                    The tick is a full revaluation
   ``bk_valid``     in    1                    Write one book record
   ``bk_close``     in    1                    Close the load of lane ``bk_lane``
   ``bk_lane``      in    1                    Target lane
   ``bk_addr``      in    11                   Record address, or the count with ``bk_close``
   ``bk_data``      in    64                   Book record
   ``qt_valid``     out   1      0             Quote beat present
   ``qt_ready``     in    1                    Quote beat taken
   ``qt_data``      out   80     undefined     Quote beat
   ``cfg_slice``    in    3                    Slice number, the quote's instrument [10:8]
   ``sts_busy``     out   1      0             A committed tick is streaming or emitting
   ``sts_swap``     out   1      0             Pulse, the pending table was swapped in
   ``scan_en``      in    1                    Scan shift enable
   ``scan_in``      in    12                   Scan chain inputs
   ``scan_out``     out   12     chain data    Scan chain outputs
   ===============  ====  =====  ============  =============================================

9.2 Rules at the slice ports
----------------------------

The broadcast has no back-pressure. A beat with ``bc_valid`` high writes the
deltas of the knots in range into the pending table and marks the intervals of
``bc_knot`` dirty. With ``bc_commit`` high it also records a pending commit,
and the slice swaps the tables as soon as it is idle. ``sts_swap`` pulses for
one cycle after the swap edge, and ``sts_busy`` is high from that cycle until
the emission has ended.

The top keeps the following rules, and a slice testbench must keep them too:

- no beat of a new tick reaches a slice before it has pulsed ``sts_swap`` for
  the previous commit,
- no ``bk_valid`` or ``bk_close`` reaches a slice while its ``sts_busy`` is
  high or a commit waits for its swap,
- book records of one lane arrive at addresses counting up from zero, in
  non-decreasing interval, and the lane's load ends with one ``bk_close``
  whose ``bk_addr`` holds the count, 0 to 1,024.

The ``qt_`` port follows the transfer rules of the quote egress (section 4).
``qt_valid`` rises only after the last update of the tick has been written.
