.. ===========================================================================
.. 27_grid_views_skew.rst : derated slice view constraints, the top's upper
.. grid, an earlier clock for the spine's book registers
.. ===========================================================================

=====================================================================
Run 27: derated view constraints, the top's upper grid and book clock
=====================================================================

Run 26 signed off the slice and left the top failing static IR drop
(3.55% on VSS, 3.40% on VDD against 1.75%) and open on setup, slew and
clock slew, while flat timing missed setup by 59.2 ps on ``book_data``
paths into three slices that sign-off through the slice views read as met.
This run puts the derates into the views' setup and hold values, rebuilds
the top's M8 and M9 straps on the routed top, clocks the spine's book
registers earlier, and repairs the top in four more ECO rounds. Every
stage was run by its stage command on the databases in ``build/``, as in
runs 25 and 26.

27.1 Setup and hold values of the slice views
=============================================

The abstract stage now measures, after ``write_timing_model``, each
input's setup and hold values again in the same session, with the SDC's
derates, no uncertainty and an input delay of 0, at input transitions of
5, 20, 40, 70 and 110 ps, and writes them as tables over the input's
transition (commit 7e67955). Each corner's session took about 3 minutes.
For ``bk_data[62]`` at SS (``8_abstract_slow.constraints.rpt``)::

   pin              check  edge       view derated at 5 20 40 70 110 ps
   bk_data[62]      hold   rise       79.8 120.9 115.6 108.6 98.2 87.5
   bk_data[62]      hold   fall       76.0 118.5 113.9 107.1 96.5 84.6
   bk_data[62]      setup  rise      -35.6 3.9 10.0 18.2 30.4 42.9
   bk_data[62]      setup  fall      -14.2 27.2 32.6 40.6 53.0 67.0

The views check (``tests/views/run.sh``) now also compares the worst setup
at SS and hold at FF on paths that end in a slice with flat timing
(``entry_wns`` in ``checks/flat_timing.tcl``). On run 26's top:

.. table:: Table 1. Paths into the slices, through the views and flat

   ==========================  ===========  ============  ================
   Check                       New views    Flat timing   Underated views
   ==========================  ===========  ============  ================
   Setup at SS, into slices    -61.14 ps    -59.2 ps      -0.42 ps (FAIL)
   Hold at FF, into slices     +32.50 ps    +30.4 ps      --
   Hold at FF, out of slices   +20.68 ps    +22.6 ps      --
   ==========================  ===========  ============  ================

The underated column is ``tests/cases/views_bad.sh``'s faulted slow view,
whose tables are put back to the writer's scalar values; the check fails
it, as ``make checks-top-bad`` now requires. On run 27's top the same
faulted view read 74.50 ps against flat timing's 15.8 ps (FAIL). Both were
run by hand with the target's commands; the whole ``make checks-top-bad``
was not run in this run.

27.2 The top's M8 and M9
========================

Sign-off's drop analysis of run 26 (its script under
``build/signoff/cpe_top/ir``) was run again on run 26's final database with
layer resistances scaled, to find where the drop lies (worst VSS node,
against 3.55%):

.. table:: Table 2. VSS drop with layers made more conductive (trials)

   ======================================================  ==========
   Change to the analysis                                  Worst drop
   ======================================================  ==========
   M8 and M9 three times as conductive                     2.02%
   M7, V6 and V7 three times                               3.20%
   M8, M9, V7 and V8 three times                           1.95%
   M7, M8, M9, V6, V7 and V8 three times                   1.76%
   M8 and M9 six times, V7 and V8 three times              1.45%
   ======================================================  ==========

The drop lies mostly in M8 and M9 between the bumps and the slices. The
deck allows 2.0 um at most on either layer, so the straps went from 1.6 um
every 12.5 um to 1.9 um every 6.0 um with 1.1 um between rails
(``flow/cpe_top/pdn_upper.tcl``, read by the pdn stage and by the ECO).
Rebuilt that way on run 26's final database by ``pdngen`` (the lower grid
kept, new V7 vias dropped on the existing M7 straps) and its feed points
taken again, the same analysis read 1.56% on VDD and 1.21% on VSS; with
bumps every 35 um, 1.17% on VSS, so the bump pitch stays at 50 um.

The fourth ECO round does this on the routed top
(``flow/cpe_top/eco_grid.tcl``): 70 M8 and 140 M9 shapes and 8,568 V7 and
3,675 V8 vias removed, the new straps laid, 900 feed points on VDD and 816
on VSS, ``check_power_grid`` clean on both nets, 567 s. The denser M8 adds
coupling to the M7 wires below it, which the later rounds' extraction
includes.

27.3 An earlier clock for the book registers
============================================

With the new views, the top's worst setup paths ran from the spine's book
registers into slices 0, 1 and 5 (-61.1 ps at ``bk_data[62]`` of slice 5).
The book registers see the clock at about 725 ps at SS, the slices'
registers at about 593 ps. Paths into the book registers leave 646 ps of
setup slack, and hold from them into the slices at least 122 ps at FF, so
they are clocked earlier: the fifth round gives each of their 19 leaves a
copy fed three levels up the register tree.

The first trial fed all 16 copies of one side straight from the first
level's net ``clknet_1_1_0_clock_register_root_clk_regs``, which had 2
loads. The added load moved every register below that net later (the
top's latest register from 798.2 to 828.1 ps at SS), and setup to the curve
store's clock gates fell to -54.5 ps (TNS -2,082 ps). The copies that meet
on one net now hang on one branch buffer, a copy of that net's driver,
beside them (``eco_repair::clock_copies``), which left the latest register
at 806.4 ps.

The same round brought a copy of the leaf buffer beside the three clock
pins of ``u_spine.gen_slot[5].u_final`` that sat 110 um from their leaf
buffer (137.1 ps at SS in run 26), and put a buffer halfway along 21 data
nets over the slew limit, among them ``slice_bk_data[149]``, whose 57 um
between pins were routed with 3.6 kohm and 24 fF.

27.4 The ECO rounds
===================

Rounds 4 to 7 keep the wires of every unchanged net. Their stage reports
(both corners' derates in one session, as before):

.. table:: Table 3. The top's ECO rounds (stage reports)

   ========================  ==========  ==========  ==========  ==========
   Figure                    Round 4     Round 5     Round 6     Round 7
   ========================  ==========  ==========  ==========  ==========
   Edit                      grid        clocks,     repair      drivers
                                         buffers                 back
   Cells                     30,615      30,658      30,822      30,822
   Setup at SS, WNS          -68.5 ps    -25.0 ps    -20.3 ps    -20.4 ps
   Setup at SS, TNS          -505.8 ps   -245.9 ps   -119.2 ps   -121.0 ps
   Hold at FF, WNS           -19.2 ps    -53.8 ps    -16.7 ps    -16.6 ps
   Slew violations           44          14          28          28
   Nets routed               0           486         718         409
   Router markers, last      --          0           0           0
   Time                      567 s       601 s       790 s       618 s
   ========================  ==========  ==========  ==========  ==========

Round 4 reads the new views, hence its setup figure. Round 5's hold misses
are the scan hops out of the book registers, which round 6's hold repair
took up with 139 buffers; its functional hold repair stopped at -16.5 ps
on ``quote_ready`` (RSZ-0064, 30 ps of setup kept). Round 6's slew repair
sized its buffers on wire load models (EST-0027), and once routed a BUFx2
of that round drove 140 um along the bottom row at 231.7 ps; six leaf
buffers beside the south port, 100 um below their driver, read 105 to 115
ps, which run 26 did not show.

A first seventh round repaired again and split clock nets over 90 ps at
clock buffers' inputs too. It split four, the trunk root's
``clock_top_root_clk`` among them, which moved the quote and port
registers' clock. Timed one corner a session as sign-off times it (a probe
script, not committed), with the round's extraction:

.. table:: Table 4. Rounds 6 and the first round 7, one corner a session

   ======================  ====================  ====================
   Figure                  After round 6         After first round 7
   ======================  ====================  ====================
   Setup at SS             -2.8 ps, 1 endpoint   -22.6 ps, 9
   Hold at FF              +3.4 ps               -46.6 ps, 297
   Slew pins at SS         28                    9
   ======================  ====================  ====================

That round was set aside, and the top went to its final stage from round
6. Sign-off's gate simulation of that final netlist then failed 3 of 24
items on quote mismatches (``last_knot``, ``edges``, ``reset_both``). Round
5's midpoint buffers had taken every pin over its limit as a sink, drivers
too, so four drivers (``u_curve_store.gen_knot[20].working_value[10]_reg``,
``wire7942``, ``load_slew2407``, ``hold12385``) had moved onto their
buffers' output nets, leaving four nets undriven and four with two
drivers. ``midpoint_buffers`` now takes load pins only, every round stops
on a net whose driver count is not one (on round 6's database the check
lists exactly those eight nets), and the seventh round, an edit round,
puts the four drivers back. A round 5 built again leaves them alone, and
its seventh round then changes nothing.

27.5 Sign-off
=============

The locked limits gained an outline goal for each level at this run's
start (the die at most 380,751 um2 at the top and 23,991 um2 at the
slice), and were copied again. The slice's whole ``signoff run -j 4
--record`` (01:14 to about 01:30) then ended **SIGNOFF PASS cpe_slice: 28
passed** (die 23,990.9 um2), with run 26's figures: setup +10.4 ps, hold
+12.2 ps, drop 0.41%.

The top's whole ``signoff run -j 8 --record`` ran from 01:14, on the final
stage of round 7 (01:01 to 01:05) with the new slice views. A first start at
00:43, on round 6's final netlist, was stopped after its gate simulation
failed (section 27.4) and its lock check failed on the old limits. Its
checks:

.. table:: Table 5. The top's sign-off, run 26 and run 27

   =============  ===================================  ===================================
   Check          Run 26                               Run 27
   =============  ===================================  ===================================
   ir             fail, 3.40% VDD, 3.55% VSS           pass, 1.55% VDD, 1.20% VSS
   slack          open, setup -5.7 ps over 4           open, setup -2.8 ps at 1 endpoint
                  endpoints (curve store)              (``book_data[10]`` into
                                                       ``u_book_stage.received[2]``)
   electrical     open, 44 pins at SS, worst 146.7 ps  open, 28 pins at SS, worst 231.7 ps
                                                       (``wire12510/A``), 16 at TT, 13 at FF
   clocks         open, 3 clock pins at TT over 60 ps  pass
   drc            pass                                 pass (775 of 3,872 windows)
   lvs            pass                                 pass
   gatesim        pass                                 pass, 24 of 24
   routing        pass                                 pass
   levels         pass                                 pass
   =============  ===================================  ===================================

The run ended at 03:05 (6,412 s, most of it in the routing check's
strips)::

   SIGNOFF OPEN cpe_top (not signed off): 27 passed; open: slack, electrical;
   not applicable: frozen, antenna, rebuilt, faults, record

Figures: setup slack -2.81 ps, hold slack +3.38 ps, die 380,751 um2
(at the goal), 580.3 mW.

Hold is met at every corner in both modes. The one setup miss is a port
path, whose input delay counts from the mean clock arrival of the port
registers; the flow's own timer, which holds both corners' derates, read
it at -20.4 ps, so the ECO's setup repair worked on it without closing it.
Of the 28 slew misses at SS (``timing/func/SS/max_slew.rpt``), 11 are
clock buffers' inputs: the six leaf buffers beside the south port (105.3
to 114.6 ps), two copies on the east region's first-level net, the west
region's chain and two more leaves (103.7 to 107.5 ps). Eight are wire
buffers of rounds 6 and earlier on long nets (``wire12510/A`` and
``wire12507/A``, BUFx2 stages 140 um apart on the bottom row, 230.6 and
231.7 ps), and the rest are data pins from 91.3 to 147.1 ps.

27.6 Own checks
===============

On the final top of round 7 with run 26's slice:

.. table:: Table 6. Own checks of run 27

   ===========================  ==========================================  ======
   Check                        Figure                                      Result
   ===========================  ==========================================  ======
   Flat timing, func at SS      -1.5 ps at 1 endpoint                       fail
                                (``u_spine.u_west_mid.q[180]`` through
                                slice 2 into a quote merge clock gate);
                                into the slices +15.8 ps
   Flat timing, func at FF      hold -5.7 ps over 2 endpoints from          fail
                                ``quote_ready``; into the slices +32.0 ps,
                                out of them +24.3 ps
   Flat timing, shift at SS     met                                         pass
   Flat timing, shift at FF     hold -7.1 ps over 2 endpoints               fail
   Views against flat timing    into the slices 13.78 against 15.8 ps       pass
                                (SS), 34.06 against 32.0 ps (FF); out of
                                them 22.26 against 24.3 ps (FF)
   Channels                     10.824 um                                   pass
   Utilization, slice and L     53.33%, 52.63% of the L                     pass
   Clock layers                 156 of 508 trunk nets below M5, 1,031       fail
                                clock nets without ``CLOCK_1W2S``
   Clock skew and insertion     723.7 ps at SS, 448.0 ps at FF              fail
   SLVT share                   3.6% of 30,822 cells                        pass
   Scan shift simulation        SCAN PASS, 82 chains, 2,380 cycles; a       pass
                                chain one flop too long rejected (356 s)
   ===========================  ==========================================  ======

Flat timing's figure for paths into the slices first took every path
through a slice's input, so it counted the path through slice 2 into the
quote merge (-1.5 ps) where the views check counts only paths that end
at a slice's pin (+13.78 ps), and the views check failed on that. It now
keeps the paths whose endpoint lies in a slice (+15.8 ps).

27.7 Not done, and what went wrong
==================================

- A ``make power-sources`` run, which rebuilds the top's pdn stage, was
  started by mistake and stopped after about 20 minutes. It had rerun the
  technology step and begun the slice's route stage, which overwrote
  ``build/cpe_slice/6_global_route.odb`` and its log; no database that
  the slice's later stages or sign-off read was changed. The power
  sources were copied by hand from ``build/cpe_top/power_sources.toml``.
  Later a ``make checks LEVEL=cpe_top``, whose target builds the final
  stage first, began the same chain and started the slice's route stage
  again; it was stopped within a minute, with the same result. The own
  checks were then run by their scripts.
- The first seventh round and the first sign-off start are above; the
  scan shift simulation and flat timing started on the netlist with the
  four moved drivers were stopped and run again on the final one.
- The sign-off's own script for the drop analysis was run by hand on
  altered copies of run 26's database and layer resistances (section
  27.2); those trials are not sign-off results, and only the whole run
  of section 27.5 is.
- The flow's final report (both corners' derates) reads setup -36.8 ps
  and hold -7.7 ps, against sign-off's -2.8 ps and met; the two have
  differed by 20 to 40 ps since run 24.
- ``make`` was not run from a clean checkout: the rounds, the final stage
  and the views were run by their stage commands on ``build/``.
