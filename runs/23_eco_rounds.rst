.. ===========================================================================
.. 23_eco_rounds.rst : ECO rounds on extracted parasitics, both levels
.. ===========================================================================

==================================================
Run 23: ECO rounds on extracted parasitics
==================================================

Run 22 left the top open on setup, hold, data slew and clock slew, and the
slice open on 39 slew pins. This run reads the causes on run 22's finished
top and run 21's finished slice, changes the ECO stage and the top's
functional SDC, and runs the ECO again on both levels from their routed
databases (``6_route.odb`` of run 22's top and of run 21's slice). The
stages before the ECO were not run again.

23.1 Delay cells as repeaters
=============================

The slew report of run 22's finished top (``report_check_types
-max_slew`` at SS on ``7_final.slow.spef``, 391 pins in a session that
holds both corners' derates) put 90 of its 92 worst pins behind ``wire*``
and ``load_slew*`` repeaters of type HB1xp67, the kit's weakest delay
cell. Setup repair and slew repair had
taken them as buffers, since the set-up frees the HB cells for hold
repair and no stage barred them again. The west book spine's worst path
ran through two of them::

   wire9139/Y (HB1xp67_ASAP7_75t_R)   slew 277.1   delay 148.6
   wire9096/Y (HB1xp67_ASAP7_75t_R)   slew 278.0   delay 146.4
   gen_slice[0].u_slice/bk_data[34]   slack -102.2

The routed slice had 152 ``wire*`` and 264 ``load_slew*`` repeaters of
HB type; one of them drives two of its 39 slew pins. The ECO now
bars every HB cell except while it repairs hold, and its slew repair
resizes the existing ones to buffers where they break the limit.

23.2 Scan ports in functional mode
==================================

Of the top's 60 setup misses at SS in run 22, 33 ran from a ``clk``
chain's ``scan_in`` port into a slice or a top register's scan input, and
two from a slice into a ``scan_out`` port. Those paths exist only in
shift mode. The functional SDC now holds the ``clk`` chains' ``scan_in``
ports at 0 by case analysis and leaves their ``scan_out`` ports untimed,
each with its reason; sign-off's equivalence check, which holds
``scan_en`` at 0, proves the netlist equal to the RTL, whose scan inputs
reach no register. A timer session on run 22's top with the changed SDC
found the same 18 unconstrained endpoints as before and no new ones, and
``signoff run --early`` on the top's netlist passes ``sdc`` and
``exceptions``.

23.3 The ECO stage
==================

Each ECO round now extracts the last round's database in an OpenROAD
session of its own (``flow/common/eco_extract.tcl``) and repairs on that
file. Before the repair, a driver of a net over the slew limit is swapped
to a faster flavour of the same cell where the net then meets the limit
and hold slack through the cell stays above the margin
(``flow/common/eco_repair.tcl``). At the top, a clock net whose sinks
break the 60 ps limit at SS gets a copy of its buffer on the same input
net, and the half of its sinks farther from the buffer moves to the copy.
The top runs two rounds, the slice one.

Three things failed on the way and were changed:

- The repair has no estimates for the nets that it changes and falls back
  to wire load models (EST-0027). Placement estimates made ahead of the
  extracted parasitics stopped the repair with ``EST-0104 inconsistent
  parasitics state``, so the changed nets are measured by the next round
  or the final extraction.
- The clock split, made with database calls, stopped the repair after it
  with the same error. It now comes after the repairs.
- Routing only the changed nets again. With the extraction in its own
  session, the slice's ECO removed the wires of the 46 changed nets and
  kept the rest. The router took up every net all the same: 14,645
  markers after its first pass, 14,230 after the second and 12,818 at 40%
  of the third, where the route stage's own run had fallen from 31,078 to
  1,583. It was stopped after 100 minutes, and every round routes every
  signal net again, as in run 22.

23.4 The top's first round
==========================

The first round on run 22's routed top (``6_route.odb``, commit 57a897d's
scripts) swapped 24 drivers to a faster flavour, resized 46 cells and
added 125 buffers for slew, added 281 hold buffers (the repair stopped at
its margin with 1,233 endpoints found), split 31 clock nets and routed
every signal net again with 0 markers, in 3,122 s at 8 threads. Its own
figures, before and after, on extracted parasitics::

                              before     round 1
   setup_wns_slow_ps          -120.9     -117.4
   hold_wns_fast_ps           -96.2      -71.8
   slew_violations            250        92
   cells                      27,249     29,159

The stage's timer holds both corners' derates at once, so its hold at SS
reads worse than sign-off's.

The whole ``signoff run`` on this top (``7_final`` of round 1, run 21's
slice views) was stopped after 32 minutes, when the machine had 4 GB of
memory left beside the slice's router. By then lock, design, bench, size,
structure, equiv, coverage, rtl, gatesim, crossings, mutants and grid had
passed. The timing checks then ran alone (``signoff run --only
parasitics,corners,slack,clocks,electrical,sdc,constrained,exceptions -j
2`` with its own ``--out``, 2,262 s)::

   OPEN  electrical   slew/func/SS: 83 pins over; worst u_clk_reset_sync.stage2_reg/CLK 0.1888 ns
   OPEN  slack        setup/func/SS: -0.092643 ns, quote_ready to u_quote_merge.u_port.u_skid_gate.u_icg/ENA; 18 of 11786 endpoints miss
                      hold/func/FF: -0.049651 ns, book_data[9] to u_book_stage.bk_data[9]_reg/D; 92 of 11782 endpoints miss
                      hold/func/SS: -0.084479 ns, the same path; 9 endpoints miss
   OPEN  clocks       slew/func/TT: 188.13 ps (at most 60), u_clk_reset_sync.stage2_reg/CLK; 2 of 5339 pins over
   OPEN  constrained  18 endpoints are unconstrained (the quote merge nodes' skid_data[8] to [10])
   PASS  parasitics, corners, exceptions, sdc

.. table:: Table 1. The top's sign-off figures, run 22 and round 1 of run 23

   ===============================  ==================  ==================
   Figure                           Run 22              Run 23, round 1
   ===============================  ==================  ==================
   Setup at SS, func                -124.2 ps, 60       -92.6 ps, 18
   Hold at FF                       -8.3 ps, 6          -49.7 ps, 92
   Hold at SS                       -1.0 ps, 1          -84.5 ps, 9
   Slew pins at SS                  280, worst 344.7    83, worst 188.8
   Clock slew pins at TT            96                  2
   Unconstrained endpoints          18                  18
   ===============================  ==================  ==================

The scan paths and the west book spine left the setup misses. What stays
is ``quote_ready`` into the quote port's two clock gates (-92.6 and -60.6
ps) and ``book_data[8]`` into the book stage (-21.2 ps over 13
registers). On run 22's top, the quote port's logic was placed 190 um east of its
pins on the west edge, so six BUFx12f repeaters carried ``quote_ready``
there (about 145 ps), and its skid clock gate took its clock 243 ps
before the register whose arrival the port budget counts from. The fix is a
placement region for the quote port beside the west edge, which needs
the top built again from placement.

Hold got worse. Of the 92 misses at FF, 39 end on scan inputs and 53 on
data inputs, the latter mostly inside the curve store (stage1 factor and
one-hot, bc_delta) and six on the book ports. The first round's hold
repair stopped at its margin, the clock split came after it, and the
round's full re-route moved every wire again; which of the three caused
each miss was not traced. The second round repairs hold on the first
round's extracted parasitics.

23.5 The top's second round
===========================

The first attempt at the second round stopped after its repair (``invalid
command name "NULL"``): the clock split named its copies from 1 again and
met the first round's names. Copies now take the next free name. The
second round was then run by hand on the first round's database and
parasitics (``FLOW_ECO_ROUND=2``, 7 threads; make would run both rounds
from the route). It swapped 13 drivers, added 427 hold buffers, split 4
more clock nets and routed every signal net again with 0 markers, in
2,841 s::

                              round 1    round 2
   setup_wns_slow_ps          -112.4     -113.2
   hold_wns_fast_ps           -74.3      -37.6
   hold_tns_fast_ps           -2,613.9   -1,196.8
   slew_violations            92         50
   cells                      29,159     29,667

The finished top's timing checks (``signoff run --only`` as in section
23.4, ``-j 3``, 2,269 s)::

   OPEN  electrical   slew/func/SS: 45 pins over; worst wire10998/A 0.2288 ns
   OPEN  slack        setup/func/SS: -0.093498 ns, quote_ready to u_quote_merge.u_port.u_skid_gate.u_icg/ENA; 37 of 11786 endpoints miss
                      hold/func/FF: -0.014102 ns, book_data[12] to u_book_stage.bk_data[12]_reg/D; 11 of 11782 endpoints miss
                      hold/shift/SS: -0.040383 ns, scan_in[79] to u_quote_merge.gen_node[0].u_local.skid_data[2]_reg/SI; 8 endpoints miss
   OPEN  clocks       slew/func/TT: 74.913 ps (at most 60), u_spine.gen_slot[5].u_final.q[20]_reg/CLK; 1 of 5339 pins over
   OPEN  constrained  the same 18 endpoints
   PASS  parasitics, corners, exceptions, sdc

.. table:: Table 2. The top's sign-off timing checks, run 22 and run 23

   ===========================  ================  ================  ================
   Figure                       Run 22            Run 23, round 1   Run 23, round 2
   ===========================  ================  ================  ================
   Setup at SS, func            -124.2 ps, 60     -92.6 ps, 18      -93.5 ps, 37
   Hold at FF, func             -8.3 ps, 6        -49.7 ps, 92      -14.1 ps, 11
   Hold at SS, func             -1.0 ps, 1        -84.5 ps, 9       -14.1 ps, 3
   Hold at SS, shift            not listed        not listed        -40.4 ps, 8
   Slew pins at SS              280               83                45
   Clock slew pins at TT        96                2                 1
   ===========================  ================  ================  ================

Of the 37 setup misses at SS, 17 run from ``u_curve_store.stage1_onehot``
into ``stage2_base`` (worst -86.6 ps), which missed by 3.2 ps in run 22,
17 from ``book_data`` into the book stage and 3 from ``quote_ready``. The
second round's hold buffers sit on the first group's paths; that was not
traced further. The whole ``signoff run`` of this top was not made in
this run: with the DRC deck it takes about 8,300 s, more than was left.

23.6 The slice's ECO
====================

The slice's round (run 21's ``6_route.odb``) swapped 5 drivers to a
faster flavour, among them the hold buffer behind the worst pin (slew
119.8 to 83.6 ps in its own timer, hold slack 61.0 to 51.5 ps), and then
resized 14 cells and added 8 buffers for the remaining 20 pins within
the 10% margin. Routing every signal net again at 8 threads went 38,694,
14,723, 12,246 markers over three passes and stood at 8,221 at 90% of the
fourth, two and a half hours in; the route stage's own run had 1,583
after its fourth pass. It was still running when this record was
written, and the slice's databases under ``build/`` are run 21's. The
slice is therefore still open on its 39 slew pins.

23.7 Own checks on the finished top
===================================

On round 2's top, with run 21's slice::

   channels           widest 10.824 um, at most 12.0 um                      pass
   utilization_top    52.61% of the L, row density 3.87%                      pass
   flat_func_slow     setup -86.7 ps, 43 endpoints                            fail
   flat_func_fast     hold -64.9 ps, 576 endpoints                            fail
   flat_shift_slow    setup +333.2 ps                                         pass
   flat_shift_fast    hold -21.9 ps, 10 endpoints                             fail
   clock_layers       142 of 490 trunk nets below M5, 986 clock nets without
                      CLOCK_1W2S                                              fail
   clock_tree         skew 709.7 ps at SS, 445.5 ps at FF                     fail
   vt_share           4.1% SLVT of 29,667 cells                               pass
   scan shift         82 chains, 2,380 cycles                                 pass

Flat setup at SS was -206.0 ps on run 20's top. The worst flat hold
paths at FF run from a slice's emit queue (``u_engine.u_emit``) into the
quote merge's skid registers, which sign-off, reading the slices'
Liberty views, passes; the difference between the flat timer and the
views on those paths was not traced. The scan shift simulation (``tests/scan/run.sh
cpe_top``, the top's netlist with run 21's slice netlists) shifted through
all 82 chains in 2,380 cycles and rejected an expected length one flop
too long (478 s)::

   SCAN PASS 82 chains, 2380 cycles
   scan: a length one flop too long was rejected, 478 s

23.8 Open
=========

- The top's setup: the quote port needs a placement region beside the
  west edge, and the curve store's stage1 to stage2 paths and the book
  ports need reading on round 2's database.
- The top's hold at FF (11 endpoints, -14.1 ps) and in shift mode at SS
  (8 endpoints, -40.4 ps), and 45 slew pins at SS.
- The slice's full re-route after its ECO had not finished.
- A whole ``signoff run`` of the top on round 2's database, and the
  slice's own.
