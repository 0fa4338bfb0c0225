.. ===========================================================================
.. 31_round_stamps_flat_clock.rst : ECO round stamps, flat clock, top route
.. ===========================================================================

===================================================================
Run 31: ECO round stamps, the slice's flavour round, the flat clock
===================================================================

Run 30 left the clean build's slice failing sign-off by one setup endpoint
(-1.2 ps at SS) and four pins over the slew limit, and its fix, a second
ECO round, would have run the first round (two hours) again, because every
round's stamp held the hash of the whole ECO stage. The top's clock-tree
check counted each slice's ``clk`` pin as a register. This run changes the
ECO's stamps, adds the slice's second round, measures the top's tree over
the flat design, and routes the top of the new RTL at three settings of
the clock rule.

31.1 ECO rounds with stamps of their own
========================================

Each round's settings move from the level's ``eco.tcl`` into
``flow/LEVEL/eco_round_N.tcl``, and the ECO has one round for each file.
The level's ``eco.tcl`` keeps the settings of every round. A round's stamp
is the md5 of the stage's inputs without the round files, chained through
each earlier round's number and file, so a round added or changed runs
again with the rounds after it only. Every round writes ``6_eco_N.odb`` and
make copies the last to ``6_eco.odb``.

The Makefile's loop was tried with a stand-in for ``openroad`` that writes
each round's database: a second round that fails, then the resume (round 1
kept), a changed round 2 (round 1 kept), an added round 3 (rounds 1 and 2
kept), a changed shared ``eco.tcl`` (every round again), a missing round
file (the stage stops) and ``ECO_REPAIR=0`` (one reporting round).

31.2 The slice's second round
=============================

``flow/cpe_slice/eco_round_2.tcl`` is a round of flavour swaps. A probe ran
it on the clean build's slice of run 30 (its first round's database), then
the final stage and ``signoff run`` with an output folder of its own.

.. code-block:: text

   eco: 1 cells swapped for setup
   eco:   _49327_ OR4x2_ASAP7_75t_L -> OR4x2_ASAP7_75t_SL
   eco: 0 cells swapped for hold
   eco: 2 cells swapped for slew
   eco:   hold13913 HB2xp67_ASAP7_75t_R -> HB2xp67_ASAP7_75t_L
   eco:   hold16128 HB2xp67_ASAP7_75t_L -> HB2xp67_ASAP7_75t_SL

.. table:: Table 1. The clean build's slice before and after the second round

   ===============================  ==================  ==================
   Figure                           First round only    Second round
                                    (run 30)            (probe, run 31)
   ===============================  ==================  ==================
   Setup at SS, sign-off            -1.2 ps             +4.6 ps
   Hold at FF, sign-off             +10.8 ps            +10.8 ps
   Pins over the 90 ps slew limit   4, up to 96.2 ps    0
   Round time                       1 h 56 min          108 s
   ===============================  ==================  ==================

The probe's sign-off passed its slack and electrical checks. Its gate
simulation, size and equivalence checks stopped with an error, because
the probe's folder held no synthesis netlist (``1_synth.v``); they were
not run on it. The clean build then ran both rounds from committed files
(section 31.5).

31.3 The top's tree measured over the flat design
=================================================

The clock-tree check of run 29 at the top read the slices' ``clk`` pins
as register clock pins, so it measured the top's trunk, not the flat
tree. ``checks/flat_timing.tcl`` with ``FLAT_CHECK=clock`` now reads both
levels' netlists and the joined SPEF, as flat timing does, and judges the
late rising arrival at every register and memory clock pin, the top's and
the slices' alike, against 45 ps of skew and 400 ps of insertion delay.
``make checks-top`` runs it at SS and FF; the views-based check runs at
the slice only. Specification section 10 derives the 45 ps from the port
budgets, which count from the mean arrival over the flat design.

.. table:: Table 2. Flat ``clk`` tree at SS, ps

   ===========================  ==============  ======================
   Sinks                        Run 29 final    New RTL, routed, no
                                                ECO (probe, run 31)
   ===========================  ==============  ======================
   Top's registers, spread      624.1 to 804.5  719.7 to 865.3
   Slices' means                721.2 to 785.9  727.2 to 768.3
   Each slice's own spread      48.8            43.5
   Flat skew at SS              186.3           162.2
   Flat skew at FF              110.4           130.4
   Insertion at SS, latest      810.5           865.3
   ===========================  ==============  ======================

Run 29's figures are its final layout with run 26's slices. The second
column is the top of the new RTL after its route stage without the clock
rule (section 31.4), with the clean build's slices. The latest pin there
is ``u_curve_store.gen_knot[23].pending_value[24]_reg``: the tree stage
placed the top's registers from 628.8 to 673.2 ps at SS with placement
estimates, and the routed clock wires in the crowded curve store add
about 100 ps to the mean and spread the top's registers to 145.6 ps. The
right branch's slices (3, 4 and 5) sit 24 to 41 ps ahead of the left
branch's.

The check's bad input (``tests/cases/flat_clock_bad.sh``) takes the
clock of the first top register straight from the ``clk`` port. On run
29's layout the check then fails ``clk_skew`` at 802.8 ps and names
``u_apb_bridge.acknowledge_toggle_reg/CLK`` as the earliest pin.

31.4 The top's route stage and the clock rule
=============================================

The clean build's top (new RTL, per-slice book registers) was routed from
one global route, the route stage's own, at three settings of the rule on
its 563 trunk nets. The global router had no overflow.

.. table:: Table 3. Detailed router markers after each pass, top

   ====================  ==========================================  ============
   Rule on the trunk     Markers after each pass                     Router time
   nets
   ====================  ==========================================  ============
   ``CLOCK_1W2S``,       25,991, 8,802, 7,826, 4,188, 3,529, 3,208   stopped in
   double spacing on                                                 the seventh
   every layer                                                       pass, about
                                                                     3 h, 8
                                                                     threads
   Double spacing on     23,670, 5,514, 4,591, 810, 327, 192, 168,   1 h 51 min,
   M5 to M7 only         83, 40, 38, 7, 5, 3, 3, 0                   7 threads
   None                  16,109, 3,783, 3,553, 338, 77, 4, 4, 0      22.5 min,
                                                                     6 threads
   ====================  ==========================================  ============

After the second pass without a rule, 3,125 of the 3,783 markers lay in
the 100 by 100 um square from (350, 150) to (450, 250), the curve store
and the clock corner in the spine between the slices, mostly end-of-line
keep-out, spacing and shorts on M2 to M4. That square holds 13,340 of the
top's cells, 2,404 of them scan flops. With the rule on M5 to M7 the
same square held 4,829 of 5,514. The rule's double spacing on the lower
layers, where trunk nets only reach their pins, costs the tracks that the
crowded square lacks. The top's ``route.tcl`` now makes ``CLOCK_1W2S``
with double spacing on M5 to M7 only and the default spacing below, and
the clock-layer check holds the rule's spacing to at least twice each
layer's own from M5 up; specification section 10 says so.

The probe above narrowed the rule on the route stage's global route and
started the detailed router in a session of its own. In the route stage
the rule stands from pin access on, and the global router and the repair
then read it too. The clean build's route stage sat in repair_design's
first nets for 50 minutes, where the full rule's took about 9: a stack
sample showed the global router's incremental updates
(``updateDirtyRoutes``, ``getOverflow2Dmaze``, ``getCongestionNets``) under
``makeRepeater``. It was stopped. A second form kept the full rule through
global routing and repair and narrowed it as the detailed router started
(a trace on ``detailed_route``). Its repair took the usual time (global
part 821 s), but the router had read the rule at pin access: its first
pass read 5,688, 6,119 and 11,421 markers at 20%, 30% and 40%, as the
full rule's 5,688, 6,119 and 11,389, against the narrow rule's 5,274,
5,707 and 10,119. That form was dropped. The clean build's route stage
runs with the narrow rule from pin access, and was still in its repair
when this was written.

Routed without the rule, the top had 149 of its 563 trunk nets below M5
(clock-layer check on the probe's database). Its flat clock figures are
in Table 2.

31.5 The clean build
====================

The clean ``make signoff`` in its own clone resumed from its stamps: the
slice's stages up to its route were unchanged, both ECO rounds ran from
the committed round files (round 1 again under its new stamp, then the
flavour round), and the final and abstract stages followed. Its new
views hashed the same as before, so the top's stages up to the clock
tree stood, and its route stage reran with the top's new rule
(section 31.4).

``signoff run signoff/cpe_slice.toml`` on the clean build's slice, with an
output folder of its own:

.. code-block:: text

   figures: ... setup_slack_ns=0.00458 hold_slack_ns=0.010834 timed_endpoints=25996 ...
   SIGNOFF PASS cpe_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The slice's own checks on the same layout (``make checks LEVEL=cpe_slice``):

.. code-block:: text

   clock_layers: FAIL, 229 of 961 trunk nets below M5, 0 unrouted, 0 trunk nets without CLOCK_1W2S, 0 leaf nets with a rule, rule narrow on {}
   clock_tree: PASS at slow, clk skew 43.5 ps, insertion 313.0 to 356.5 ps
   clock_tree: PASS at fast, clk skew 34.0 ps, insertion 179.6 to 213.6 ps
   vt_share: PASS, 1.1 % SLVT of 52401 cells, limit 28 %
   cell_kinds: cpe_slice, 38385 cells synthesized and 52401 routed

31.6 Open
=========

* The top's ECO rounds 5 to 12 were written for the layouts of runs 26 to
  29; the new RTL's top has not reached them.
* A round that balances the routed top's tree on extracted parasitics is
  not built. The top's flat skew stands at 162.2 ps at SS before its ECO.
* Item 3 of the closure review, the slice's minimum port delays from the
  top's measured arrivals, was not worked: a probe that was to measure
  the earliest arrivals at the slices' input pins in flat timing read no
  pin of the slices' hierarchy and was dropped.
* The top's route stage with the narrow rule: its repair at global route
  runs far slower in the global router's incremental updates, and the
  detailed router keeps the rule that it read at pin access, so the rule
  cannot be narrowed after the repair in the same session. Whether the
  clean build's route stage ends in reasonable time is not known.
* The clean build has not ended.
