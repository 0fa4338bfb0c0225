.. ===========================================================================
.. 28_slew_rounds.rst : the top's ECO rounds 8 to 11, for slew, the book
.. port path and the quote port's hold
.. ===========================================================================

==========================================================
Run 28: the top's slew, the book port path and quote hold
==========================================================

Run 27 left the top open at sign-off on setup (-2.8 ps at SS from
``book_data[10]`` into ``u_book_stage.received[2]``) and on 28 pins over
the 90 ps slew limit at SS, and flat timing failing hold from
``quote_ready`` (-5.7 ps at FF, -7.1 ps in shift mode). This run adds four
ECO rounds to the top, on run 27's seventh round, with the slice
unchanged (run 26's layout, run 27's views). Each round was run by the
Makefile's round command (``eco_extract.tcl`` then ``eco.tcl``, 8
threads), one at a time, and the final stage by its stage command. Every
figure marked "one corner" below comes from a session that loads one
corner, the top's SDC for that corner's role and the round's extracted
SPEF, as sign-off times the top; the rounds' own stage reports hold both
corners' derates and read 20 to 40 ps more pessimistic.

28.1 What the 28 pins were
==========================

Read on run 27's final database at SS (one corner):

.. table:: Table 1. Run 27's slew pins at SS by cause

   ==========================================  ======  ==================
   Cause                                       Pins    Worst
   ==========================================  ======  ==================
   Two pclk scan hops across slice 2 on one    4       231.7 ps,
   M2 track below it, each from a BUFx2                ``wire12510/A``
   Flops' QN outputs and a hold buffer on      9       147.1 ps
   nets spanning 9 to 15 um
   BUFx2 repair buffers on 55 to 60 um nets    4       120.8 ps
   Clock nets: six leaves 90 to 105 um below   11      114.6 ps
   their driver, three buffers of one east
   region net, the root net's west chain,
   one leaf of the register tree
   ==========================================  ======  ==================

Each ECO repair round sizes its new buffers on wire load models, since
the nets that it makes have no parasitics in its session (EST-0027). In
run 27's sixth round, the second ``repair_design`` pass found 42 pins
over the limit on the extracted nets and resized one instance; why it
left the rest was not traced.

28.2 The rounds
===============

- Round 8, an edit: each clock net whose far buffer inputs were over the
  limit gets a copy of its driver halfway to them
  (``eco_repair::clock_midpoint_buffers``, 4 nets), and each data net over
  it a BUFx4f halfway (8 nets). The midpoint buffers of the two scan hops
  could not stand at their midpoints, since no row lies below a slice:
  ``slew_midpoint_23`` was legalized beside its far pin, 70 um away.
- Round 9, a repair: setup repair reads the slow corner's derates alone
  and hold repair the fast corner's alone (``eco_repair::role_derates``
  evaluates the SDC's own derate lines for one role), and the quote
  port's three registers get 20 ps of hold uncertainty in the hold repair
  in place of the SDC's 8 ps (below). The repair found 6 hold endpoints
  and mended them with 5 buffers; run 27's sixth round, under both
  corners' derates, had found 156, inserted 139 and left 66. Its
  ``repair_design`` put BUFx2 drivers on the two scan hops again.
- Round 10, an edit: the book stage's 11 ``received`` registers move to a
  BUFx4f fed from their own clock nets (``eco_repair::clock_delay_stages``,
  2 stages); the root net's far east chain buffer gets a midpoint copy,
  as round 8 gave the west one, and so does one buffer on
  ``clock_slice_root_clk``; buffers weaker than a
  BUFx12f that drive a data net over the limit become BUFx12f (2), and
  two data nets get a midpoint buffer.
- Round 11, an edit: routing blockages on M2 to M5 in the 1.26 um strip
  between the die's bottom edge and each bottom-row slice's obstructions,
  and buffers weaker than a BUFx16f on data nets over the limit become
  BUFx16f (2). The blockages are removed once the round is routed.

.. table:: Table 2. After each round, one corner

   ========================  =========  =========  =========  =========
   Figure                    Round 8    Round 9    Round 10   Round 11
   ========================  =========  =========  =========  =========
   Setup at SS, WNS          -7.8 ps    -8.4 ps    +3.0 ps    +3.0 ps
   Setup endpoints failing   6          6          0          0
   Hold at FF, WNS           +1.1 ps    +4.2 ps    +4.7 ps    +4.7 ps
   Slew pins at SS           5          6          3          0
   Worst slew at SS          139.5 ps   233.8 ps   193.9 ps   --
   Round's time              630 s      646 s      526 s      587 s
   ========================  =========  =========  =========  =========

Round 10's and round 11's columns are read on the final stage's database
and SPEF; rounds 8 and 9 on the round's own SPEF.

28.3 The scan hops across slice 2
=================================

The two nets ran on one M2 track at y = 1.03 um, between the die's bottom
edge and slice 2's obstructions, which start 1.26 um above it: 138 um at
4.4 kohm and 19.4 fF (``net12659``, read from the SPEF). No horizontal
layer crosses a slice above its own (it blocks M1 to M6, and M7 runs
upright), so a horizontal net past a bottom-row slice either takes that
strip or goes round above the slice, and the router took the strip on M2.
A BUFx12f still gave 174.6 ps at the far pin, so the cause is the wire.
Round 11 blocks M2 to M5 in the strip, and the router then took the nets
elsewhere; no pin of them is over the limit at SS or FF.

Its first trial blocked the strip out to the slices' edges and left three
router markers (metal spacing and end of line on M4 and M5) between the
blockage and the pin of port ``apb_pwdata[10]`` at slice 3's edge; those
markers involve the blockage only, which is no layout shape, but the
database then carried the blockage. The round now keeps the blockage
0.54 um inside each slice's edges, as the slice's own obstructions are,
and removes it after routing. Run so, the round left no router marker
(586 s), and on the final database one corner read the same setup
(+3.0 ps) and hold (+4.7 ps) as the first trial, with no pin over the
slew limit at SS or FF. Table 2's round 11 column holds for both.

28.4 The book port path
=======================

``u_book_stage.received`` captures the ``book_data`` ports. Their budget
counts from the mean clock arrival of the top's registers, 752 ps at SS,
and these registers see the clock at 603 ps there with the early derate
(725 ps late): the port path has 150 ps less than its budget. After
round 8, whose clock midpoint buffers moved clock arrivals and with them
the mean, the path read -7.8 ps; round 9's
setup repair, reading it at sign-off's derates, resized one cell and left
it. The paths that these registers launch had 317 ps of setup slack or
more, and hold into them at FF at least 11.9 ps, so round 10 clocks them
one BUFx4f stage later. After it the worst setup at SS is +3.0 ps
(``u_book_stage.have_record_reg``), and hold at FF +4.7 ps.

28.5 Hold from quote_ready
==========================

Flat timing measures the port budgets from the mean clock arrival over
every register of the flat design, 377.6 ps at FF, and the top's sign-off
from the mean over the top's own registers, 386.7 ps. Hold from
``quote_ready`` into ``u_quote_merge.u_port.out_valid_reg`` was +3.4 ps at
the top and -5.7 ps flat (run 27). Round 9 repairs hold with 20 ps of
uncertainty at the three port registers' clock pins, 12 ps above the
SDC's 8 ps, which covers the 9.1 ps (10.4 ps in shift mode) between the
two references with some margin; setup at SS into them had 27.9 ps and
more. After round 11 the path reads +6.2 ps at the top (one corner) and
+2.3 ps in flat timing at FF, but -1.3 ps in flat timing's shift mode,
whose reference is 378.5 ps: round 9's hold repair put an HB2xp67 on the
path, and a later step of the same round turned the path's earlier
HB2xp67 (``hold9754``, with three loads) into a BUFx2, so the path gained
4 ps, not the 12 ps that the repair had read. Not mended in this run.

28.6 Sign-off
=============

The locked limits were checked (``signoff lock``: LOCK PASS) and the
pending rows ``cpe_top:slack`` and ``cpe_top:electrical`` removed before
the run. The top's whole ``signoff run signoff/cpe_top.toml -j 8
--record`` on round 11's final database was first started at 05:18 and
killed by the kernel's out-of-memory killer at 06:06 (its Python process
at 41.1 GB), while the scan shift simulation and ``.ci/run`` ran beside
it; it had passed 12 checks by then. Started again alone at 06:15, it
ended at 08:07 (6,724 s, the routing check last)::

   SIGNOFF PASS cpe_top: 29 passed; not applicable: frozen, antenna,
   rebuilt, faults, record

.. table:: Table 3. The top's sign-off, run 27 and run 28

   =============  ===================================  ===================================
   Check          Run 27                               Run 28
   =============  ===================================  ===================================
   slack          open, setup -2.8 ps at 1 endpoint    pass, setup +3.0 ps, hold +4.7 ps
   electrical     open, 28 pins at SS over 90 ps       pass
   ir             pass, 1.55% VDD, 1.20% VSS           pass, 1.55% VDD (10.9 mV at slice
                                                       5), 1.20% VSS (8.37 mV at slice 3)
   clocks         pass                                 pass
   drc            pass (775 of 3,872 windows)          pass (775 of 3,872 windows)
   lvs, routing   pass                                 pass
   gatesim        pass, 24 of 24                       pass, 24 of 24
   =============  ===================================  ===================================

Figures (``runs/signoff.csv``, renewed by ``--record``): setup slack
+3.026 ps, hold slack +4.696 ps, 23,970 timed endpoints, 580.35 mW, die
380,751 um2 (at the goal), 454,314 um of wire. The slice's sign-off
(run 27, SIGNOFF PASS, 28 passed) stands, since neither its layout nor
its views changed.

28.7 Own checks
===============

On the final database of round 11 with run 26's slice (own checks run by
their scripts and by ``make checks-top``, beside the top's sign-off):

.. table:: Table 4. Own checks of run 28

   ===========================  ==========================================  ======
   Check                        Figure                                      Result
   ===========================  ==========================================  ======
   Flat timing, func at SS      +3.0 ps; into the slices +17.0 ps           pass
   Flat timing, func at FF      hold +2.3 ps; into the slices +30.5 ps,     pass
                                out of them +16.0 ps
   Flat timing, shift at SS     +329.5 ps                                   pass
   Flat timing, shift at FF     hold -1.3 ps at 1 endpoint, from            fail
                                ``quote_ready`` into ``u_quote_merge.``
                                ``u_port.out_valid_reg``
   Views against flat timing    into the slices 14.99 against 17.0 ps       pass
                                (SS), 32.05 against 30.5 ps (FF); out of
                                them 13.24 against 16.0 ps (FF)
   Channels                     10.824 um                                   pass
   Utilization, slice and L     53.33%, 52.63% of the L                     pass
   Clock layers                 159 of 516 trunk nets below M5, 1,039       fail
                                clock nets without ``CLOCK_1W2S``
   Clock skew and insertion     720.4 ps at SS, 445.5 ps at FF              fail
   SLVT share                   3.6% of 30,856 cells                        pass
   Scan shift simulation        SCAN PASS, 82 chains, 2,380 cycles; a       pass
                                chain one flop too long rejected (531 s)
   ===========================  ==========================================  ======

Of the 159 trunk nets with wire below M5, 5 have under 1 um of it beyond
the pin access allowance, 68 under 5 um, 53 from 5 to 20 um and 33 more;
68 of them belong to the curve store's gated clocks (``clknet_*`` of its
knots and the knots' own gate nets) and 25 to the delay chains
(``clock_*_delay_*``). Against run 27 the trunk nets rose from 508 to 516
and those with wire below M5 from 156 to 159, with the rounds' new clock
buffers; which of them are among the 159 was not traced. The layer rule
is not kept from global routing on, which the tree and route stages
would have to change (not run here).

28.8 Not done, and what went wrong
==================================

- ``make`` was not run from a clean checkout: the rounds and the final
  stage were run by the Makefile's round and stage commands on
  ``build/``, one at a time, with round 8 to 11 settings as committed in
  712e725.
- Round 8's session ended with an error in its last report step (the
  paths report), after it had written its database and SPEF, because
  ``flow/common/eco.tcl`` was edited while the round ran; its database
  was used as written.
- Round 11 was run twice; the first trial's blockage reached the slices'
  edges (section 28.3), and the second, in the committed form, is the
  one used.
- The first sign-off start was lost to memory (section 28.6).
- Flat timing's shift mode at FF still misses by 1.3 ps (section 28.5).
- Clock tree balance, trunk layers and the clock rule were not worked
  on; they need the tree and route stages again.
