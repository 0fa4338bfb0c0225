.. ===========================================================================
.. 30_trunk_guides_and_rule.rst : trunk guides, clock rule, clean build
.. ===========================================================================

=======================================================
Run 30: trunk guides, the clock rule and a clean build
=======================================================

Run 29 left the clock-layer check failing at both levels: 207 of the
slice's 961 trunk nets and 159 of the top's 516 had wire below M5, and no
trunk net carried ``CLOCK_1W2S``. Holding the detailed router to M5 to M7
had stopped on DRT-0255 (run 29). This run makes two more attempts at the
layers, puts the rule on the trunk nets for routing, registers book data
per slice in the spine, and starts a clean ``make signoff`` with the flow
stages at a fixed thread count.

30.1 Where the lower-layer wire comes from
==========================================

The global router's guides of run 29's routed top already hold M4 for
trunk nets, well outside any pin's gcell (0.57 um). One trunk net of the
curve store, as the route stage left it:

.. code-block:: text

   clknet_0_u_curve_store.gen_knot\[0\].pending_clk
     guide M6  408.69 202.35  420.66 202.92
     guide M4  396.15 204.63  407.55 205.20
     pin   clkbuf_0_u_curve_store.gen_knot\[0\].pending_clk/Y  BUFx24
     pin   clkbuf_1_0__f_u_curve_store.gen_knot\[0\].pending_clk/A  BUFx24

The net drives buffers only, so the global router counts it as a clock
net without a leaf and should hold it to M5 to M7; it still routes 11.4 um
of it on M4 in the crowded curve store. The guides of a pin's own gcell
reach down to M1 on every layer, and the detailed router is free inside
them.

30.2 Guides lifted on the routed top (second attempt)
=====================================================

A probe on run 29's ECO database removed the wires of the 516 trunk nets,
moved each of their guides below M5 up to M5 and M6 over the same box,
kept a guide stack from M1 to M6 in each pin's gcell, and routed them again
with every other wire kept.

.. table:: Table 1. Trunk nets routed again on lifted guides, run 29's top

   =========================  ====================  ==========================
   Figure                     With ``CLOCK_1W2S``   Without a rule
   =========================  ====================  ==========================
   Guides moved up            633                   633
   Markers after each pass    14,463, then 13,658   3,092, 244, 155, 60, 2,
                              at 60% of the second  7, 0
   Router time                stopped after 27 min  921 s, 4 threads
   Trunk nets below M5        --                    182 of 516 (run 29: 159)
   Trunk M4, all nets         --                    1,093.7 um (1,319.7)
   =========================  ====================  ==========================

With the rule, the new trunk wires and their pin stacks meet the kept
wires of the signal nets at every pin, and the markers did not fall. The
run was stopped. Without it, the router cleared every marker but left the
lifted guides where M5 and M6 are full: ``u_curve_store.gen_knot[10]
.pending_clk`` still has 19.9 um of M4. Guides bound the router's first
pass only.

30.3 Rule and lifted guides in the route stage (third attempt)
==============================================================

The route stage now puts ``CLOCK_1W2S`` on the trunk nets before pin
access, where the detailed router reads the design, and the default rule
on every leaf net (``flow/common/route.tcl``). The global router takes the
clock nets on the signal layers, and before detailed routing each trunk
net's guides below M5 move up to M5 and M6, with a stack at each pin
(``repair::lift_trunk_guides``). The ECO does the same for the nets it
routes again. A trunk net is found as the clock-layer check finds it,
from the ``clk`` port through every buffer, inverter and clock gate.

On the slice of the clean build, global routing ended without overflow
(held to M5 and M6 with the rule it had stopped on GRT-0229 in run 10),
and 9,234 guides of the 961 trunk nets moved up. The detailed router
went 20,489, 4,331, 3,416, 368, 52, 17, 11, 8, 8, 2 and 0 markers in
4,496 s with 8 threads. A probe of the top's route stage on run 29's
clock tree also routed globally without overflow and lifted 5,575 guides
of its 504 trunk nets. It was stopped in the third pass of its detailed
router (24,925 and 8,027 markers after the first two, at 3 threads), to
leave the machine to the clean build.

.. table:: Table 2. The slice's route stage, run 21 against run 30

   ==============================  ==============  ==============
   Figure                          Run 21          Run 30
   ==============================  ==============  ==============
   Setup at SS, estimate           -8.7 ps         -16.1 ps
   Hold at FF, estimate            +14.4 ps        +13.5 ps
   Pins over the slew limit        98              179
   Router markers at the end       0               0
   Trunk nets with the rule        none            961 of 961
   Leaf nets with a rule           --              0
   Trunk nets below M5             --              221 of 961
   ==============================  ==============  ==============

Run 21's routed slice, after run 26's ECO, had 207 of its 961 trunk nets
below M5 and none with the rule (run 29).

The rule now holds at the slice. The layers do not. Of the 221 nets, 159
are tree nets (``clknet_*``), 32 link the balancing delay buffers
(``clkdelay_*``) and the rest are clock-gate outputs. Their wire below M5
is short, 3.2 um per net at the median and 17.2 um at most, and 47 nets
have less than 2 um. It lies near pins but beyond the check's 1 um. Guides
come in whole gcells of 0.57 um, so the stacks of two pins in neighbouring
gcells join on M2 to M4 inside the guides, and later passes leave the
guides anyway. This is the third attempt that misses the layer rule. It
stays open in ``signoff/pending`` with the cause.

30.4 Slice ECO
==============

The slice's ECO round, which keeps the wires of every unchanged net,
stopped in its router's first pass:

.. code-block:: text

   [ERROR DRT-1231] Pin u_lane1.u_index.g_start\[9\].entry\[0\]_reg/SE does not have access point

Its net (``net13475``) kept its wire, and no cell within 1.3 um of the
register had moved, as the repaired database shows against the routed
one. The top's ECO had stopped the same way in run 24. The round now
routes every signal net again. Its repair read setup at the slow
corner's derates alone and hold at the fast corner's, as sign-off does
(``eco_setup_role_rounds`` and ``eco_hold_role_rounds``), and found no
hold miss. It swapped 20 drivers for a faster flavour, resized 28 cells
and added 15 buffers for slew, and resized 2 cells for setup (from
-7.9 ps on the global router's estimates). The top's repair rounds 1, 3,
6 and 9 now all do the same.

Routed again from its first pass, the round's router went 20,656, 4,360,
3,608, 373, 145, 87, 53, 28, 16, 16, 14, 14 and 0 markers over thirteen
passes. The round took 6,962 s, and the final stage 54 s. The flow's own
report on the extracted parasitics, with both corners' derates held in
one session, reads setup -9.6 ps at SS, hold +3.8 ps at FF and 4 pins
over the slew limit.

The project's clock checks on the clean build's finished slice give:

.. table:: Table 3. Own clock checks of the slice, run 26 against run 30

   ==============================  ==============  ==============
   Figure                          Run 26          Run 30
   ==============================  ==============  ==============
   ``clk`` skew at SS              48.8 ps         43.5 ps
   ``clk`` skew at FF              38.6 ps         34.0 ps
   Insertion at SS                 320.0 to        313.0 to
                                   368.8 ps        356.5 ps
   Insertion at FF                 183.8 to        179.6 to
                                   222.4 ps        213.6 ps
   Trunk nets below M5             207 of 961      229 of 961
   Trunk nets without the rule     961             0
   Leaf nets with a rule           0               0
   ==============================  ==============  ==============

The skew now meets its 45 ps at both corners. The tree stage is
unchanged, so the gain comes from the trunk wires now lying mostly on M5
and M6 at the rule's spacing. The trunk layers still fail.

``signoff run signoff/cpe_slice.toml -j 4`` on the clean build's slice,
into a folder of its own and beside the clean build's top stages, ended
in 1,233 s:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 4 pins over; worst hold13932/A 0.09619 ns (at most 0.09)
   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.001161 ns, u_lane1.u_stream.next_interval[0]_reg/QN
              to u_lane1.u_stream.segment_right[20]_reg/D; 1 of 12908 endpoints miss
   SIGNOFF FAIL cpe_slice (not signed off): 26 passed; failed: slack, electrical

DRC, LVS, routing, IR, gate simulation, equivalence and the clock checks
pass, and hold at FF is +10.8 ps. The missing endpoint is the one that
the ECO's setup repair took from -7.9 ps to +1.7 ps on the global
router's estimates. The slice needs a second ECO round, of flavour swaps
only, for that path and the four slew pins. Adding a round changes the
ECO stage's settings, and its round stamps then run the first round again
as well, so the round was not added in this run. The signed-off slice
of run 27 stands.

30.5 Book data per slice
========================

One register per branch (``u_spine.u_west_book`` and
``u_spine.u_east_book``) drove ``book_data`` through nine repeaters into
the farthest slice (runs/26). Each slot of the spine now has its own
register (``u_spine.gen_slot[s].u_book``), fed from the branch middle
stage, at the same latency. The bench (16 of 16), coverage, mutants (27
of 30 and 18 of 20, as before), the latency test (17 edges) and the
four-state run pass. The fifth ECO round of the top no longer clocks the
branch registers early. The clean build's top synthesizes to 18,804
cells, against 18,190 before the change. No routed top carries it yet.

30.6 Clean build
================

The flow stages now run at 8 threads whatever ``THREADS`` says, the stage
stamps hold the thread count, and the ECO keeps a stamp per round so that
an interrupted ECO resumes. A clean ``make signoff`` was started in a
fresh clone, outside ``build/``, at commit 98e5fb4 and resumed from its
stamps at c576e53, whose slice stages up to routing have the same
inputs. Table 4 gives its stage times.

.. table:: Table 4. Slice stages of the clean build, 8 threads

   ========================================  ==============
   Stage                                     Wall time
   ========================================  ==============
   Technology, synthesis, floorplan, grid    about 1 min
   Placement                                 361 s
   Clock tree                                441 s
   Route (global 989 s, detailed 4,496 s)    5,495 s
   ECO, one round routing every net          6,962 s
   Final                                     54 s
   ========================================  ==============

The detailed routing took 1 hour 15 minutes at 8 threads, against 2
hours 29 minutes at 4 threads for run 21's (a different design state,
so the comparison is rough). The machine also ran probes beside it.
