.. ===========================================================================
.. 26_incremental_eco.rst : ECO rounds that keep wires, the clock rule as
.. routed, the slice's ECO and sign-off, the top's third round
.. ===========================================================================

=====================================================================
Run 26: ECO rounds that keep wires, and the clock rule as routed
=====================================================================

Run 25 left the slice open on 39 slew pins, with its ECO stopped a third
time in a full re-route that converged several times more slowly than the
route stage's, and the top with 20 router markers in the clock corner (so
routing and LVS failed), hold misses on scan hops and 125 slew pins. This
run finds why the slice's ECO router was slow, makes ECO rounds that keep
the wires of unchanged nets, and runs the slice's ECO, the top's third
round and the sign-off of both levels. Every stage was run by its stage
command on the databases in ``build/``, as in run 25.

26.1 The router on a routed database
====================================

Three probes (scripts under ``/var/cache``, not committed) read a routed
database and ran ``detailed_route`` again, every wire kept:

.. table:: Table 1. The router again on routed databases

   ===================================  =======  ==========================================  ========
   Database and clock rule              Threads  Markers after each pass                     Time
   ===================================  =======  ==========================================  ========
   Run 25's top (its ``6_eco.odb``),    6        20 20 20 14 14 7 7 7 7 3 1 0                1,259 s
   as stored (no rule on clock nets)
   Run 21's slice (``6_route.odb``),    4        6,003 by 30% of the first pass              stopped
   rule on all 1,814 clock nets
   The same, rule on the 844 leaf       5        1,022 by 30% of the first pass              stopped
   nets only
   The same, rule on no net             4        0 after the first pass                      312 s
   ===================================  =======  ==========================================  ========

The router takes up a routed database incrementally: its first passes,
which route every net afresh in a database without wires, then work only
on nets without routing (the router's source switches them to an
incremental mode once any net carries routing), and later passes only on
markers. On the top this cleared run 25's 20 markers in the clock corner
in 12 passes.

On the slice, the clock rule decides it. The slice's route stage takes
the rule off its 970 trunk nets for global routing (with it, global
routing stopped on GRT-0229) and put it back in the database before
detailed routing; but the router reads its design at the pin access
ahead of global routing, so it never saw the rule on the trunks. Why the
leaf nets, which carried the rule throughout, also break its spacing as
read back is not known. Read with the rule, the routed slice looks to a
new router session like thousands of spacing markers, which is what run
24's ECO (wires of the touched nets removed, 14,595 markers after the
first pass) and run 25's (every wire removed, routed again with the rule
on every clock net, 6,283 markers after four passes) ran into.

The router's own checker (``check_drc``) on run 21's ``6_route.odb`` as
stored found 272 markers (161 end-of-line keep-out, 38 corner spacing, 37
metal spacing, 29 end-of-line spacing, 7 minimum width), all on signal
nets, where the route stage's router ended at 2 and sign-off's routing
check passed run 21's final database. This was not followed further.

26.2 Flow changes
=================

- ``eco_keep_wires_rounds`` (commit 6e03ce0): such a round removes only the
  wires of the nets whose pins changed and of the nets on a new, resized
  or moved cell; the global router's end of incremental mode has already
  removed the wires of the nets it routed again. The top's third round
  and the slice's round keep wires; ``ECO_ROUNDS`` is 3 at the top.
- ``eco_clock_rule_off`` (commit 5288608): the slice's ECO takes the
  clock rule off its clock nets, in the database too, so the router keeps
  their wires as they are and the database says what is built. The route
  stage no longer puts the rule back on the trunks after global routing,
  which never reached the router. The specification (section 10) now says
  that neither level keeps the clock rule as built.
- The first start of the top's third round failed in its script (``wrong
  # args: extra words after "else" clause``) after its repair: the ECO
  script was edited while the run was reading it. The round was started
  again unchanged.

26.3 The slice's ECO
====================

One round on run 21's routed slice (18:23 to 18:31, 8 threads, its
extraction of 17:36 reused): 1,814 clock nets without the rule, the same
5 flavour swaps as run 25 (``hold16014`` to SL, ``record_weight[5]_reg``
to SL, three hold buffers to L), ``repair_design`` at a 10% margin found
20 slew violations (14 cells resized, 8 buffers in 7 nets); 40 cells and
nets changed; 172 nets without a wire, routed with 0 markers after the
first pass. The whole round took 445 s, against 2 hours 44 minutes stopped
in run 25. Its stage report on the extracted result:

.. table:: Table 2. The slice before and after its ECO (stage reports)

   ========================  ================  ================
   Figure                    Before            After
   ========================  ================  ================
   Cells                     51,583            51,591
   Setup at SS, WNS          +1.7 ps           +1.8 ps
   Hold at FF, WNS           +7.5 ps           +7.4 ps
   Slew violations           39                0
   Skew at SS / FF           120.1 / 79.6 ps   120.3 / 79.8 ps
   ========================  ================  ================

The final stage (80 s) and the views (one session a corner, 93 s) were
then run.

26.4 The top's third round
==========================

On run 25's top after its flavour round (``6_eco_2.odb``, a copy of that
run's ``6_eco.odb``), with run 21's slice views, 17:32 to 18:05 at 6
threads:

- 2 drivers swapped to a faster flavour; ``repair_design`` at a 10% margin
  found 231 slew violations (105 cells resized, 115 buffers in 157 nets);
  setup repair on 17 endpoints, -25.7 to -5.5 ps on its own figures (8
  cells resized, pins swapped on 6);
- hold repair found 185 endpoints at -41.4 ps and stopped at -18.4 ps with
  3 buffers and 1 resize (RSZ-0064; it keeps 30 ps of setup); the shift
  repair added 3 more; ``repair_design`` again found 60 slew violations;
  setup on 2 endpoints -17.7 to -0.7 ps; 2 clock leaf nets split;
- 772 cells and nets changed, 341 cells legalized (up to 66.3 um), 1,093
  nets without a wire after the global router's end of incremental mode,
  and no other wire removed.

The router's markers after each pass::

   4368 647 521 202 151 141 128 118 112 97 92 82 28 18 18 18 1 1 1 0

The round took 2,102 s. Its stage report (both corners' derates in one
session, as before): setup at SS -25.9 ps (TNS -268.5 ps), hold at FF
-19.2 ps (TNS -164.6 ps), 44 slew violations (130 before), 30,615 cells.
The final stage was run once at 18:09 with run 21's slice layout, and
again at 18:39 with the slice of section 26.3.

26.5 Sign-off of the slice
==========================

The whole ``signoff run`` of the slice (``-j 8 --record``, 18:41 to
18:51, on the final database of section 26.3 and its views) passes. Its
first start, four minutes earlier, was stopped: with nothing left over the
slew limit, the pending row ``cpe_slice:electrical`` failed the check
("nothing fails under the pending row"), and the row was removed. The
run's lines::

   signoff 1.6d: cpe_slice (block, asap7); logs in /var/cache/umpqua-cpe/build/signoff/cpe_slice
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 31 s
   PASS  placement    4 of 4 items passed, 34 s
   PASS  structure    7 of 7 items passed, 37 s
           note: constant outputs that are listed: 5
   PASS  grid         7 of 7 items passed, 74 s
   PASS  equiv        6 of 6 items passed, 119 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 7 more
   PASS  bench        15 of 15 items passed, 124 s
           note: tested through a level above, as cpe_tb.dut.gen_slice[0].u_slice, cpe_tb.dut.gen_slice[1].u_slice, cpe_tb.dut.gen_slice[2].u_slice, cpe_tb.dut.gen_slice[3].u_slice, cpe_tb.dut.gen_slice[4].u_slice and 1 more
   PASS  lvs          7 of 7 items passed, 125 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x64, fakeregfile_64x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  crossings    2 of 2 items passed, 131 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
   PASS  parasitics   3 of 3 items passed, 189 s
   PASS  electrical   13 of 13 items passed, 189 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        36 of 36 items passed, 189 s
           note: paths that touch fakeram_256x64, fakeregfile_64x64 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 189 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  rtl          6 of 6 items passed, 214 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 7 more
   PASS  coverage     3 of 3 items passed, 300 s
           note: 27 points in constant functions, or in code that constants switch off, are not counted
           note: lines: 100.0% by the design's own bench alone, which is what binds at a release
           note: branches: 100.0% by the design's own bench alone, which is what binds at a release
   PASS  routing      6 of 6 items passed, 336 s
   PASS  macros       11 of 11 items passed, 357 s
   PASS  power        3 of 3 items passed, 449 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeregfile_64x64, fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  constrained  19 of 19 items passed, 461 s
   PASS  exceptions   3 of 3 items passed, 461 s
   PASS  clocks       10 of 10 items passed, 461 s
   PASS  sdc          22 of 22 items passed, 461 s
   PASS  gatesim      24 of 24 items passed, 487 s
   PASS  drc          3 of 3 items passed, 542 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x64, fakeregfile_64x64
           note: the deck ran on 51 of the die's 252 windows; --seed draws others
           note: 33321 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 567 s
           note: static, with ideal supplies: VSS over its 65 pin shapes on M6; VDD over its 65 pin shapes on M6
   PASS  mutants      2 of 2 items passed, 587 s
           note: all: 90.0% by the design's own bench alone, which is what binds at a release
           note: survivor 8 (all): rtl/cpe_slice.v:83: book_address[10] inverted (Yosys's $dff, pin Q, bit 10 of 11)
           note: survivor 11 (all): rtl/cpe_clock_gate.v:18: u_lane0.u_math.u_product_gate.open_latched stuck at 1
           note: control: 85.0% by the design's own bench alone, which is what binds at a release
           note: survivor 90 (control): rtl/cpe_price_emit.v:191: u_engine.u_emit.issue stuck at 1 as the condition of 'read_local <= read_instrument;', in the logic of u_engine.u_emit.read_local
           note: survivor 101 (control): rtl/cpe_lane.v:102: u_lane1.u_index.load_write stuck at 1 in 'load_write & (load_address[9:8] == BANK)', in the logic of u_lane1.g_book[2].u_book.enable
           note: survivor 109 (control): rtl/cpe_lane.v:103: 'read_address[9:8] == BANK' stuck at 1 in 'fire & (read_address[9:8] == BANK)', in the logic of u_lane0.g_book[1].u_book.enable
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_reval_cycles=1047 bench_traffic_start_ns=15263 bench_traffic_end_ns=18150 synth_cells=38385 die_area_um2=23991 core_area_um2=23655 cell_area_um2=7473.4 wire_length_um=3.299e+05 power_mw=94.887 period_ns=0.909 setup_slack_ns=0.010446 hold_slack_ns=0.012198 timed_endpoints=25996 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS cpe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

26.6 DRC of run 25's top
========================

Run 25's whole sign-off of the top had not finished its DRC check when
that session ended. ``signoff run --only drc`` on run 25's final top
(``-j 8``, 16:48 to 17:57, beside the probes and rounds above) gives::

   FAIL  drc          3 of 4 items passed, 4122 s
         fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm' at (391.81, 196.52) in cpe_top, (391.85, 196.52) in cpe_top; stock blocks have none
         note: the deck ran on 775 of the die's 3872 windows; --seed draws others
         note: 813018 markers lie in 17 rules that stock blocks break too, and are not judged

Both markers lie on the first round's router markers in the clock corner
(``net2834`` and ``net7912``, end of line on M4 at 391.830, 196.52 um),
which the third round's router cleared (section 26.4).

26.7 Own checks
===============

On run 26's finished slice and top (the top with run 26's slice):

- Slice (``make -o final checks LEVEL=cpe_slice``, since ``make checks``
  would build the slice again from its tree stage): ``clock_layers`` 207
  of 961 trunk nets below M5 and 1,814 clock nets without ``CLOCK_1W2S``
  (fail); ``clock_tree`` skew 48.8 ps at SS (fail, limit 45 ps) and 38.6 ps
  at FF, insertion 320.0 to 368.8 ps at SS; ``vt_share`` 1.2% SLVT of
  51,591 cells (pass). Scan shift simulation: ``SCAN PASS 12 chains, 1996
  cycles``, and a chain one flop too long was rejected (92 s).
- Top (``make -o final checks LEVEL=cpe_top``): ``clock_layers`` 155 of
  506 trunk nets below M5, 1,009 clock nets without ``CLOCK_1W2S`` (fail);
  ``clock_tree`` skew 711.0 ps at SS and 455.5 ps at FF over every
  register (fail); ``vt_share`` 3.6% of 30,615 cells (pass). Scan shift
  simulation: ``SCAN PASS 82 chains, 2380 cycles``, and a chain one flop
  too long was rejected (352 s).
- ``make checks-top``: channels (10.824 um) and utilization (slice floorplan
  53.33%, the L 52.62%) pass; the views check passes (hold out of the
  slices +20.68 ps through the views against +22.6 ps flat; setup equal
  to the view without earliest arcs, the whole top at -18.01 ps in its
  session). Flat timing fails:

  ==============  ==========================================================
  Mode, corner    Result
  ==============  ==========================================================
  func, SS        setup -59.2 ps, 10 endpoints, TNS -172.3 ps
  func, FF        hold -4.1 ps at ``u_quote_merge.u_port.out_valid_reg``
                  from ``quote_ready``
  shift, SS       setup +329.6 ps
  shift, FF       hold -6.2 ps over 2 endpoints, both from ``quote_ready``
  ==============  ==========================================================

  Eight of the ten setup misses run from the spine's book registers into
  slices 0, 1 and 5 (``book_data``), the worst into slice 5::

     clock network delay (propagated)                         724.9   (launch, u_spine.u_east_book)
     u_spine.u_east_book.q[62]_reg/QN (SDFHx2_ASAP7_75t_R)    120.0   844.9
     wire4647 ... wire12245 (nine repeaters)                          1234.4
     gen_slice[5].u_slice/hold19142/Y (HB2xp67_ASAP7_75t_R)    95.0  1329.5
     gen_slice[5].u_slice/hold13658/Y (HB2xp67_ASAP7_75t_R)    82.1  1411.6
     gen_slice[5].u_slice/input772/Y (BUFx4_ASAP7_75t_L)       44.4  1455.9
     gen_slice[5].u_slice/hold13659/Y (HB2xp67_ASAP7_75t_R)    62.9  1518.9
     clock network delay (propagated)                         592.8   (capture, in slice 5)
     slack                                                    -59.2

  The capture register in slice 5 is clocked 132 ps before the launching
  spine register, and the slice's own hold buffers on its input take 240
  ps. Sign-off through the views does not see this miss (section 26.8).
  The views check compares only paths out of the slices.

  A session through the slow view (``tests/views/view_timing.tcl``'s set-up,
  not committed) times the same path to the pin at -0.4 ps: the view's
  setup constraint at ``bk_data[62]`` (falling) is -14.2 ps, a scalar,
  where flat timing's figures give the equivalent of +44.5 ps (276 ps from
  the pin to the register, 269.6 ps of the slice's own clock latency on
  the capture side, 38.4 ps of library setup). A trial copy of the view
  script (under ``/var/cache``, not committed) that kept the SDC's BUFx2
  driving cell on the data inputs, and none on ``clk``, moved that
  constraint only to -6.0 ps. Two more trials found the rest: with a late
  clock derate of 0.95, and then with a late data derate of 2.0, set in
  the slow session before ``write_timing_model``, not one value of the
  view changed, constraints and output arcs alike. The timing model is
  made from underated delays. At the top, sign-off derates the view's
  output arcs as cell delays, which matches flat timing (the views check's
  hold out of the slices), but not its setup and hold constraints: flat
  timing takes the data path inside the slice late (1.113 on cells, 1.05
  on nets) and its capture clock early (0.95), about 0.113 x 276 + 0.05 x
  270, or 45 ps, more than the view, and the input slew gives 8 ps more.
  Measured with the derates in a session on the slice's final database
  (the SDC's BUFx2 driving cell on the data inputs, none on ``clk``, no
  clock uncertainty, an input delay of 0 at ``bk_data[62]``), the setup
  constraint at ``bk_data[62]`` is 13.1 ps rising and 34.6 ps falling,
  against -25.2 and -6.0 ps in the trial view with the same driving
  cells; the hold constraint is 113.3 and 112.5 ps, against 70.1 and 68.3
  ps. So the views are about 40 ps optimistic for setup and 44 ps for
  hold into the slice at SS. The views need their input constraints
  measured this way.

26.8 Sign-off of the top
========================

The whole ``signoff run`` of the top (``-j 8 --record``, 18:54 to 20:31,
after the slice's run; its own process peaked at 35 GB at 19:35, when
the top's scan simulation beside it left 7 GB of the machine's 47 free) on the final top of section 26.4, merged with run 26's
slice, its views and run 26's slice sign-off. Before it, the pending
rows for routing, LVS and levels were removed and those for slack,
electrical and clocks brought to the figures of a run of those three
checks alone (``--only slack,electrical,clocks``, 18:27, on run 21's slice
views; the same figures came out of the whole run). The verdict::

   SIGNOFF FAIL cpe_top (not signed off): 25 passed; failed: ir; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Routing, LVS, DRC (775 of 3,872 windows) and levels pass for the first
time; hold passes at every corner in both modes (worst +1.0 ps at FF).
The static IR check fails. Run 25's run took each slice's power from its
views alone; with the slice signed off, the power check counts each slice
at the 94.89 mW of its own run (580 mW in all), and the drop reaches 3.40%
on VDD and 3.55% on VSS against 1.75%, at each slice's own node (19.7 to
24.8 mV). Away from the slices the worst node reads 8.3 mV (1.19%) on VDD
and 12.6 mV (1.80%) on VSS at the bottom row's end at 579.6, 1.6 um,
between two slices. The top's grid over and beside the slices is short
for their current; a pending row now records it. The run's lines, long
ones cut::

   signoff 1.6d: cpe_top (block, asap7); logs in /var/cache/umpqua-cpe/build/signoff/cpe_top
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        16 of 16 items passed, 29 s
   PASS  size         2 of 2 items passed, 79 s
           note: cells inside cpe_slice are not counted
   PASS  structure    7 of 7 items passed, 90 s
           note: unread inputs that are listed: 35
   PASS  equiv        6 of 6 items passed, 103 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 77 more
   PASS  coverage     3 of 3 items passed, 106 s
           note: 27 points in constant functions, or in code that constants switch off, are not counted
   PASS  rtl          7 of 7 items passed, 130 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 77 more
           note: not a full proof: 4 of 17408 compare points rest on 20000 random cycles (u_apb_bridge.held_index[3], u_apb_bridge.response_data_clk[28], u_apb_bridge.response_data_clk[30] and 1 more)
   N/A   antenna      the kit has no antenna rules
   PASS  gatesim      24 of 24 items passed, 196 s
   PASS  mutants      2 of 2 items passed, 750 s
           note: survivor 5 (all): rtl/cpe_slice.v:77: gen_slice[0].u_slice.bk_valid stuck at 1 in 'bk_valid | bk_close', in the logic of gen_slice[0].u_slice.u_book_gate.enable
           note: survivor 17 (all): rtl/cpe_book_ram.v:14: gen_slice[1].u_slice.u_lane0.g_book[3].u_book.enable stuck at 1 at pin ce_in of gen_slice[1].u_slice.u_lane0.g_book[3].u_book.u_macro
           note: survivor 20 (all): rtl/cpe_skid_buffer.v:45: 'skid_valid | in_go' stuck at 1, in the logic of u_quote_merge.gen_node[2].u_local.ready
           note: survivor 95 (control): rtl/cpe_lane.v:103: 'read_address[9:8] == BANK' stuck at 1 in 'fire & (read_address[9:8] == BANK)', in the logic of gen_slice[4].u_slice.u_lane1.g_book[0].u_book.enable
           note: survivor 102 (control): rtl/cpe_price_engine.v:192: gen_slice[0].u_slice.u_engine.emit_read_valid stuck at 1 in 'emit_read_valid & (emit_read_instrument[1:0] == b)', in the logic of gen_slice[0].u_slice.u_engine.b...
   PASS  crossings    8 of 8 items passed, 796 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: static/gen_slice[*].u_slice.qt_data[11]
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  grid         7 of 7 items passed, 1102 s
   PASS  macros       7 of 7 items passed, 1624 s
           note: fakeram_256x64 is not placed at this level, so its views were not compared
           note: fakeregfile_64x64 is not placed at this level, so its views were not compared
   PASS  lvs          7 of 7 items passed, 2538 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
           note: traced to their pins, and not checked inside: cpe_slice
   PASS  parasitics   3 of 3 items passed, 2962 s
   OPEN  electrical   7 of 13 items passed, 2962 s
           fail slew/func/SS: 44 pins over; worst wire3539/A 0.1467 ns (at most 0.09), u_spine.gen_slot[5].u_final.q[31]_reg/CLK 0.1371 ns (at most 0.09) [open: 44 pins over the 90 ps slew limit at SS, worst 146.7 ps at wire3539/A...
           fail slew/func/TT: 24 pins over; worst u_spine.gen_slot[5].u_final.q[31]_reg/CLK 0.1327 ns (at most 0.09), wire3539/A 0.1326 ns (at most 0.09) [open: 44 pins over the 90 ps slew limit at SS, worst 146.7 ps at wire3539/A...
           fail slew/func/FF: 21 pins over; worst u_spine.gen_slot[5].u_final.q[31]_reg/CLK 0.1313 ns (at most 0.09), u_spine.gen_slot[5].u_final.q[32]_reg/CLK 0.1309 ns (at most 0.09) [open: 44 pins over the 90 ps slew limit at S...
           fail slew/shift/SS: 44 pins over; worst wire3539/A 0.1467 ns (at most 0.09), u_spine.gen_slot[5].u_final.q[31]_reg/CLK 0.1371 ns (at most 0.09) [open: 44 pins over the 90 ps slew limit at SS, worst 146.7 ps at wire3539/...
           fail slew/shift/TT: 24 pins over; worst u_spine.gen_slot[5].u_final.q[31]_reg/CLK 0.1327 ns (at most 0.09), wire3539/A 0.1326 ns (at most 0.09) [open: 44 pins over the 90 ps slew limit at SS, worst 146.7 ps at wire3539/...
           fail slew/shift/FF: 21 pins over; worst u_spine.gen_slot[5].u_final.q[31]_reg/CLK 0.1313 ns (at most 0.09), u_spine.gen_slot[5].u_final.q[32]_reg/CLK 0.1309 ns (at most 0.09) [open: 44 pins over the 90 ps slew limit at ...
           note: neither Liberty nor the SDC limits fanout
   OPEN  slack        29 of 30 items passed, 2962 s
           fail setup/func/SS: -0.005699 ns (at least 0), u_curve_store.stage1_onehot[6]_reg/QN to u_curve_store.stage2_base[13]_reg/D; 4 of 11786 endpoints miss, by 0.008431 ns in all [open: run 26's top (its third ECO round), si...
           note: timed by the project's Liberty views as given, not flat: cpe_slice
           note: the worst paths are in /var/cache/umpqua-cpe/build/signoff/cpe_top/timing/MODE/CORNER/setup.rpt and hold.rpt
   PASS  corners      11 of 11 items passed, 2962 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  placement    4 of 4 items passed, 3133 s
   OPEN  clocks       14 of 16 items passed, 3466 s
           fail slew/func/TT: 132.66 ps (at most 60), u_spine.gen_slot[5].u_final.q[31]_reg/CLK; 3 of 5339 pins over [open: clock pin slew at TT: u_spine.gen_slot[5].u_final.q[31]_reg/CLK at 132.7 ps against 60 ps on run 26's top ...
           fail slew/shift/TT: 132.66 ps (at most 60), u_spine.gen_slot[5].u_final.q[31]_reg/CLK; 3 of 5339 pins over [open: clock pin slew at TT: u_spine.gen_slot[5].u_final.q[31]_reg/CLK at 132.7 ps against 60 ps on run 26's top...
   PASS  constrained  19 of 19 items passed, 3466 s
           note: timed by set_max_delay alone, with no port budget: presetn, rst_n
   PASS  exceptions   3 of 3 items passed, 3467 s
   PASS  sdc          23 of 23 items passed, 3467 s
   PASS  power        4 of 4 items passed, 3745 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: each cpe_slice counts with the 94.89 mW of its own run
   PASS  drc          3 of 3 items passed, 4268 s
           note: the deck ran on 775 of the die's 3872 windows; --seed draws others
           note: 812688 markers lie in 17 rules that stock blocks break too, and are not judged
   FAIL  ir           0 of 2 items passed, 4747 s
           fail drop/VSS: 3.5461 % (at most 1.75), 24.8 mV at gen_slice[3].u_slice (510.492, 88.533)
           fail drop/VDD: 3.4004 % (at most 1.75), 23.8 mV at gen_slice[5].u_slice (803.82, 88.917)
           note: static, with ideal supplies: VSS at the 300 points of power.sources; VDD at the 339 points of power.sources
   PASS  routing      6 of 6 items passed, 5804 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL cpe_top (not signed off): 25 passed; failed: ir; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

26.9 What is open
=================

- The top's grid: static IR drop 3.40% and 3.55% against 1.75% with the
  slices' own power (section 26.8).
- The top's setup: -5.7 ps at SS over 4 endpoints in the curve store,
  between clock gates on different branches of the tree; 44 slew pins at
  SS (worst ``wire3539/A``, 146.7 ps, an INVx8 on ``slice_bk_data[149]``
  driving a long net) and the clock pins of ``u_spine.gen_slot[5].u_final``
  (137.1 ps at SS, 132.7 ps at TT against 60 ps).
- Flat timing against the views: setup -59.2 ps on ``book_data`` paths
  into the slices, not seen through the views, whose setup and hold
  constraints are made from underated delays (section 26.7). The views
  need constraints measured with the derates, and the top a fix for those
  paths.
- Own checks: clock skew of the top (711.0 ps at SS) and of the slice
  (48.8 ps against 45 ps); clock wires below M5 at both levels; the clock
  rule is not kept at either level.
- ``make`` would build both levels again from earlier stages; run 26's
  stages were run by their stage commands.
