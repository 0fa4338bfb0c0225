.. ===========================================================================
.. 35_clean_top_route.rst : the clean build's top, route and first ECO round
.. ===========================================================================

==========================================================================
Run 35: the clean build's top, routed, and its first ECO round
==========================================================================

The clean build of run 34 (commit 51e2d44, whose RTL and flow are those of
8cf5493) had built the slice to SIGNOFF PASS and the top through its
global route and repair when its runs ended. Its build folder was kept
this time. The top's detailed routing session was started by hand on the
saved global route database, with the command that ``make`` runs for it
(``FLOW_ROUTE_APART=1 ... openroad ... flow/common/route_detail.tcl``),
and the route stage's stamp was then written as ``make`` computes it
from the stage's inputs, so that ``make views LEVEL=cpe_top THREADS=8``
went on with the ECO. Every figure below is from that build, at 8 flow
threads, unless it names the probe.

35.1 The top's route stage
==========================

The global route and its repair took 1,361 s (run 34). The repair at
global route took the top from 27,750 to 29,969 cells and from 2,310
pins over their slew limit on the global route's estimate to 237. The
detailed session took 8,153 s beside the probe of section 35.3 and ended
with no marker after twelve passes.

.. table:: Table 1. The detailed router's passes on the top's route stage

   ======  ===========  ==========
   Pass    Minutes      Markers
                        after it
   ======  ===========  ==========
   0       20.6         25,382
   1       24.4         5,857
   2       18.8         4,679
   3       12.5         745
   4       7.3          207
   5       5.0          75
   6       9.3          26
   7       6.8          26
   8       16.7         3
   9       1.3          3
   10      0.9          3
   11      11.1         0
   ======  ===========  ==========

In each of the first three passes four of the router's ten progress steps
took 2 to 7 minutes each and the other six under a minute, and the
marker count moved mostly in those four steps: a few worker areas hold
most of the work. A probe of the first ECO round's repaired database
(cell area and pins in 20 um tiles, ``6_eco_repaired_1.odb``) finds six
tiles at x 380 to 440 um and y 180 to 220 um, at the notch's inner
corner, with 64 to 78% of their area in cells and 9,063 to 10,334 pins
each, where the next densest tile has 55% and 6,630 pins. The 60 by 40 um box holds about
10,400 cells: 1,483 of the curve store by name, 1,393 wire buffers, 965
slew buffers, 591 fanout buffers and 475 hold buffers among them. The
router's time was not traced further, and the floorplan was not changed.

The stage's own report reads placement estimates, since the detailed
session runs apart from the global route: setup -44.7 ps at SS (TNS
-810.3 ps), hold -100.0 ps at FF. The first ECO round's report on the
route's extracted parasitics reads setup -118.2 ps (TNS -2,465.9 ps),
hold -91.6 ps at FF (TNS -56,262.0 ps) and 292 pins over their slew
limit (``6_eco_before_1.rpt``).

Those 292 pins, read on the same parasitics (a probe, ``report_check_types
-max_slew``): 188 clock pins (186 of registers, 2 of clock gates), up
to 126.5 ps against 60 ps at
``u_curve_store.gen_knot[11].pending_value[6]_reg``; 21 scan inputs, up to
241.6 ps; 47 pins of buffers that the repair at global route made
(``wire*``, ``load_slew*``); and 36 others. 211 of them are in the curve
store. So with the slice's repair margins (30% slew, 20% load, commit
98e81d3) the route stage alone does not meet the limit on this layout
either (the probe of run 34 read 230 pins).

35.2 The first ECO round
========================

The round repairs on the route's extracted parasitics and routes every
signal net again. Its repair: 12 drivers swapped to a faster flavour, 36
clock leaf nets split (most of them the curve store's gated knot leaves),
setup repair from 40 endpoints, hold repair at 1,937 endpoints with 1,952
buffers and 8 more in a second pass, and 32 slew buffers: 6,471 cells and
nets changed, 6,347 of them beyond a flavour swap. It lifted 8,407 guides
of 708 trunk nets to M5 and M6 and removed the wires of 27,842 nets.

Its detailed router had run ten passes in 2 h 32 min when this record
was written, 448 markers left (Table 2), more after each pass than the
route stage's session had. The round's run ends with the session
that started it, so the next build starts the round again; the round's
database and its figures after routing do not exist yet.

.. table:: Table 2. The detailed router's passes in the top's first ECO round

   ======  ===========  ==========
   Pass    Minutes      Markers
                        after it
   ======  ===========  ==========
   0       19.5         30,171
   1       31.6         8,563
   2       23.9         6,863
   3       17.5         2,449
   4       13.6         1,695
   5       10.9         1,246
   6       10.0         979
   7       5.5          722
   8       8.7          515
   9       10.9         448
   ======  ===========  ==========

35.3 The probe's first ECO round
================================

The probe of run 34 (8cf5493, the top built on the slice's clock-tree
views) ran the first ECO round as committed, without the kept wires of
run 34's trial, beside the clean build. Its repair was of the same size
(10 flavour swaps, 27 clock nets split, 6,464 cells and nets changed).
Its router passes took 19.1, 25.1, 19.3, 17.7, 14.5 and 11.5 minutes for
the first six, with 29,207, 8,310, 7,068, 1,856, 1,085 and 923 markers
after them, and 279 after the tenth. It was stopped in its eleventh pass,
after 2 hours 45 minutes, so that the clean build's round, then in
its second pass, had the machine's cores to itself. On the layouts of runs 25 to 29,
before the top's clock rule (run 31), the whole first round took 1 h 25
min (README, stage times).

35.4 The clean slice's scan and bad inputs
==========================================

On the clean build's final slice (run 34), ``tests/scan/run.sh
cpe_slice`` at 3 threads: SCAN PASS, 12 chains shifted in 1,996 cycles,
and a length one flop too long rejected (182 s). ``make checks-bad
LEVEL=cpe_slice THREADS=3``: every bad input rejected for its fault (88
s).

35.5 Open
=========

- The top of the current flow has not been laid out to the end: ECO
  rounds 1 to 12, the final stage and the views, ``signoff run`` of the
  top, its own checks (``make checks LEVEL=cpe_top``, ``make
  checks-top``) and its scan shift have not run on it. The README keeps
  run 29's figures for the top beside this run's route-stage figures.
- The top's detailed router spends most of each early pass in a few
  worker areas at the notch's inner corner (section 35.1). At the pass
  times of Tables 1 and 2 one session cannot take the top from its route
  stage through its sign-off run. The floorplan and placement settings
  that crowd that corner are unchanged.
- The route stage with the slice's repair margins leaves 292 pins over
  the slew limit once extracted (section 35.1). Whether the ECO's
  repair rounds meet the limit without the hand rounds 8 to 11 is not
  known, nor which of rounds 5 to 12 the new layout still needs.
