.. ===========================================================================
.. 21_slice_rebuilt.rst : slice rebuilt with spaced book SRAMs
.. ===========================================================================

==============================================
Run 21: slice rebuilt with spaced book SRAMs
==============================================

21.1 Changes
============

Run 19 left two open rows at the slice: four M4 spacing markers, one where
each pair of stacked book SRAMs abutted, and 132 slew pins once extracted.
The kit's SRAM puts its lowest pin (``rd_out[0]``) 48 nm above its bottom
edge, and its LEF obstructs all of M4 over the macro, so abutted, the upper
SRAM's pin lay 48 nm from the lower one's obstruction against the 72 nm
that wide M4 needs (the technology LEF's spacing table). Commit 8b4d74f:

- the upper book SRAM of each column stands one M4 track (48 nm) higher
  (``book_gap`` in ``flow/cpe_slice/floorplan.tcl``), so that the gap is
  96 nm and the pins stay on the tracks;
- ``repair_design`` at global route keeps 30% of the slew limit and 20% of
  the load limit in hand (15% and 10% before), since run 19's worst pin was
  30% over the limit once extracted;
- detailed routing stops after 25 passes (15 before), run alone;
- the ECO's repair is left out by default (``ECO_REPAIR ?= 0``), as runs 19
  and 20 were made; with it, a changed cell routes every signal net again.

The slice was built from the floorplan with
``make abstract LEVEL=cpe_slice THREADS=10``, from 11:05 to 14:08 (three
hours, two and a half of them in detailed routing).

21.2 Stages
===========

.. table:: Table 1. Slice stages, estimated parasitics up to routing

   ============================  ==========  ==========  ============  ==========
   Figure                        Placement   Tree        Global route  Extracted
   ============================  ==========  ==========  ============  ==========
   Cells                         45,161      49,182      51,583        51,583
   Utilization, %                55.0        58.9        59.8          59.8
   Setup WNS at SS, ps           +46.8       +0.7        -8.7          +1.7
   Hold WNS at FF, ps            --          +1.3        +14.4         +7.5
   Slew violations               --          52          98            39
   Stage report skew, SS, ps     --          108.4       113.9         120.1
   Overflow                      --          --          0             --
   ============================  ==========  ==========  ============  ==========

The extracted column is the ECO stage's report before its (left out)
repair. Detailed routing ran all 25 passes, with these markers after each::

   31078 8590 7361 1583 770 404 156 95 62 53 43 43 6 6 5 4 4 7 6 6 6 2 2 2 2 2

The two markers left are M2 spacing on two clock leaf nets of the pending
delta entries. Sign-off's routing check, which leaves out the router's
false markers at its tiles' edges, found none.

21.3 Sign-off
=============

``signoff run signoff/cpe_slice.toml -j 8 --record`` at 14:39 failed only
on the pending row for the routing check, which nothing failed any more.
With the row taken out, the second run (14:55 to 15:08) ended::

   SIGNOFF OPEN cpe_slice (not signed off): 27 passed; open: electrical

.. table:: Table 2. Slice sign-off figures, run 19 and run 21

   ===================================  ==============  ==============
   Figure                               Run 19          Run 21
   ===================================  ==============  ==============
   Setup slack, ps                      +12.3           +10.2
   Hold slack, ps                       +6.5            +12.2
   Power, mW                            94.8            94.9
   Cell area, um2                       7,187.8         7,472.5
   Wire length, um                      318,136         329,920
   Slew, pins over 90 ps at SS          132             39
   Routing markers                      4               0
   ===================================  ==============  ==============

Of the 39 slew pins at SS (40 report lines with the worst repeated), 25
are logic cell pins, 7 register pins (scan inputs among them), 4 hold
buffers' outputs, 2 long-wire buffers' and one placement buffer's. The
worst is ``u_tables.g_pending[17].entry_inverted[12]_reg/SI`` at 120 ps,
behind ``hold16014`` (119.8 ps at its output). Four pins at TT are over by
less than 1 ps. The ECO's repair on the extracted database would take
them, at the cost of a full detailed route (about two and a half hours);
it was not run.

21.4 Own checks
===============

``make checks LEVEL=cpe_slice`` on the finished database::

   clock_layers: FAIL, 207 of 961 trunk nets below M5, 0 unrouted, 0 without CLOCK_1W2S
   clock_tree: FAIL at slow, skew 48.9 ps, insertion 319.4 to 368.2 ps
   clock_tree: PASS at fast, skew 38.5 ps, insertion 183.6 to 222.1 ps
   vt_share: PASS, 1.2 % SLVT of 51583 cells, limit 28 %

The balanced tree of run 14 brings the skew at SS from 105.3 ps (run 19)
to 48.9 ps, 3.9 ps over the 45 ps target.

``make checks-bad LEVEL=cpe_slice`` first failed: the trunk net that the
fault case gives a 10 um M3 wire already had an M4 wire nearer its root on
this database, so the report's first wire below M5 was that M4 one and
the harness's match on "first below: M3" missed. The harness now compares
the net's M3 length in the good and the faulted report (0.4 um before,
10.4 um after), and every bad input was then rejected.

The scan shift simulation passed on the finished netlist::

   SCAN PASS 12 chains, 1996 cycles
   scan: a length one flop too long was rejected, 185 s

21.5 Views for the top
======================

The new LEF equals run 19's byte for byte, so the top's build on run 19's
views keeps its macro shapes; its Liberty views differ in timing only.

21.6 Top: the two quote outputs
===============================

Run 20's top failed equivalence at ``quote_data[33]`` and ``[60]``. The
check (``signoff run --only equiv`` with its own ``--out``, on a copy of
the top's configuration that names each stage's database) passed on
``4_place.odb`` and failed on ``5_cts.odb``, ``6_route.odb`` and the
final one. With the clock tree stage's script writing a database after the
scan re-order and after the first ``repair_design`` (a debugging copy, not
committed), it already failed after the re-order.

The re-order moved each chain's tail to its new last flop by moving the
first buffer input behind the ``scan_out`` port's buffer chain. On two
chains, placement's repair had buffered the last hop on the same net as
the quote port's outputs: ``out_data[33]_reg/QN`` drove ``wire1689``,
``wire1688`` and ``wire1687``, whose output fed both ``quote_data[33]``'s
inverter and the scan path. Moving ``wire1689/A`` to
``skid_data[22]_reg/QN`` took the quote output along; ``wire1596`` of
``quote_data[60]`` went to ``skid_data[72]_reg/QN`` the same way.

``flow/common/scan_reorder.tcl`` now walks back from the port only while
each net has one load, and moves the pin where the path meets a net with
other loads or the flop. The same debugging run of the top's tree stage
with the fix, on run 20's placed database, passed equivalence after the
re-order and after the first repair::

   PASS  equiv        6 of 6 items passed, 17 s

The re-order counts were unchanged (5,339 flops on 10 chains, 2,686 hops
between branches before and 525 after, 153 buffers removed). The top was
not built again with the fix in this run, so its finished database, the
gate-level runs and the scan shift simulation of the top still show run
20's netlist.

21.7 Top: configuration
=======================

On run 20's finished top, with its own ``--out`` each:

- ``--only grid`` with the pdn stage's 639 bump feed points as
  ``power.sources`` (339 on VDD, 300 on VSS, M9): PASS, 7 of 7 items;
- ``--only structure`` with the 35 unread inputs listed (write data bits
  15 to 31, which no register takes, and the curve beat's reserved bits 46
  to 63): PASS apart from the pending row, which was then taken out;
- ``--only crossings`` with five entries: the APB bridge's two toggles as
  synchronizers, the two reset crossings, the held request and the
  response registers as qualified data (their structure was verified),
  and the slices' constant quote bits 11 to 15 as static (taken on the
  reason): 8 of 9 items, the ninth being the pending row, which was then
  taken out.
- ``--only constrained,sdc,exceptions`` with the slices' constant quote
  bits 11 to 15 held at 0 by ``set_case_analysis`` in both top SDCs: sdc
  PASS (23 of 23), exceptions PASS, constrained OPEN with 18 unconstrained
  endpoints in each mode (``skid_data[8]`` to ``[10]`` of the six local
  merge nodes, timed in no mode), down from 48; 1,916 s at 4 threads. Their
  cause was not traced.

The feed points come from ``flow/cpe_top/pdn_sources.tcl``, which now
writes them as TOML too. The top's pdn stage, run again at 15:16 in a
rebuild of the top on run 21's slice views, wrote a file identical to the
committed copy ``signoff/cpe_top.power_sources.toml``.

21.8 Top: where the hold misses come from
=========================================

Run 20's worst hold path at SS runs from ``u_book_stage.bk_data[43]_reg``,
on the south port root (clock at 637.6 ps), to
``u_apb_bridge.response_data_clk[28]_reg`` on the register root (956.7 ps),
-214.6 ps. The register root's branch to that flop passes three long-wire
buffers, ``wire7174`` to ``wire7176``, ahead of its leaf buffer. Timed with
placement parasitics on the debugging database of section 21.6 (after the
tree and the re-order, before any repair), the same pair is already 250 ps
apart at SS (618.4 ps and 869.1 ps), and the three buffers are there: they
come from the tree builder's own repair of its long leaf wires
(``-repair_clock_nets``, "Inserted 5 buffers in 2 nets"), after which the
balance against the port roots counts the register root's mean, not its
far sinks. These were read, not changed: the next tree of the top must
bring such far registers onto a root of their own or balance them
singly, before hold repair at the top is turned on again.

21.9 Top: built again (in progress)
===================================

The top was started again from its floorplan at 15:16, in a build folder
of its own, on run 21's slice views and with the fix of section 21.6
(``make final LEVEL=cpe_top THREADS=6 -o slice-views`` at commit 1a4a522).
Its tree stage ended with these figures (placement parasitics)::

   cells                      26,881
   setup_wns_slow_ps          -268.8
   hold_wns_fast_ps           -114.3
   skew_slow_ps               524.6
   slew_violations            289

and ``signoff run --only equiv`` on its ``5_cts.odb`` passed (6 of 6
items). The tree is run 20's, so its skew and hold misses are those of
section 21.8. Routing had started when this record was written; the top's
finished database and its whole sign-off run are not part of this run.
