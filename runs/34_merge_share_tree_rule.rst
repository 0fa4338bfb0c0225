.. ===========================================================================
.. 34_merge_share_tree_rule.rst : merge share, top tree rule, route margins
.. ===========================================================================

==========================================================================
Run 34: the merge's share, the top's tree under the routing rule
==========================================================================

The build folders were lost with the machine again at the end of run 33,
so the clean ``make`` started once more from an empty ``build/``. Three
changes to the top went in: the quote merge's weights, the rule under
which the top's tree is balanced, and the top's repair margins at global
route. A probe built the top with them on the slice's clock-tree views
and routed it, beside the clean build.

34.1 The quote merge's share
============================

The bench case ``merge_share`` loads every slice's lane 0 with 256
records in an interval of its own, holds ``quote_ready`` low through a
tick that leaves a chosen set of slices with quotes, then lets the port
take one quote in three. After a lead of 24 quotes (the merge's skid
entries) it counts each waiting slice's quotes on the port until one of
them owes fewer than 16, and fails when the counts lie more than 4
apart. On the merge before commit 8cf5493, where node *s* granted its own
slice once per ``SLICES`` - 1 - *s* chain beats, the case failed.
Each node now weights the chain by the slices east of it with a quote in
their input buffer (commit 8cf5493, specification section 1.2).

.. table:: Table 1. Quotes counted on the port per waiting slice

   ===============  ==================  ==================
   Waiting slices   Fixed weights       Waiting-slice
                                        weights (8cf5493)
   ===============  ==================  ==================
   all six          236 each            236 each
   0 and 1          45, 220             228, 228
   0 and 4          45, 221             227, 228
   2 and 5          75, 224             227, 227
   3 and 5          113, 225            227, 228
   2, 3 and 4       115, 115, 228       232, 232, 232
   4 and 5          228, 228            228, 228
   ===============  ==================  ==================

The design check allows twelve bench runs, so ``far_interval`` and
``last_knot`` now share one run (``+then=``). At 8cf5493 ``signoff run
--only lock,design,bench,mutants,coverage`` passed: bench 16 of 16,
lines and branches 100%, mutants 27 of 30 and 18 of 20 caught. The
survivors are 5, 18 and 20 of the full draw and 95 and 102 of the
control draw (README, Open items).

34.2 The top's tree under the routing rule
==========================================

``flow/cpe_top/cts_tree.tcl`` put the wide rule ``CLOCK_2W2S`` on every
clock net before its balancing passes, while the route stage routes
trunk nets with ``CLOCK_1W2S`` and leaf nets with the default rule. The
stage now makes ``CLOCK_1W2S`` as the route stage does, puts it on the
trunk nets only and lays it again before each estimate, since delay
chains and private branches end on register pins (commit 98e81d3).

The probe (commit 8cf5493, slice views from the clean build's clock-tree
stage, 8 threads) read the top's 5,593 registers from 711.0 to 781.8 ps
at SS midway between early and late, in the stage's own report. The
flat design at the tree stage, with placement estimates at both levels,
read 80.7 ps of ``clk`` skew at SS and 70.8 ps at FF. The routed probe's
top, extracted and joined with the clean build's final slice, is in
Table 2.

.. table:: Table 2. Flat ``clk`` tree at SS after the route stage, before the ECO, ps

   ===========================  ======================  ======================
   Sinks                        Run 31 probe, wide      Run 34 probe, routing
                                rule in the balance     rule in the balance
   ===========================  ======================  ======================
   Top's registers              719.7 to 865.3          719.1 to 885.3
                                (145.6)                 (166.1)
   Slices' means                727.2 to 768.3          719.9 to 788.3
   Each slice's own spread      43.5                    47.2
   Flat skew at SS              162.2                   190.5
   Flat skew at FF              130.4                   129.3
   Insertion at SS, latest      865.3                   885.3
   ===========================  ======================  ======================

Balancing under the routing rule did not narrow the routed tree. The
stage's estimate already left 70.8 ps over the top's registers, and
routing spread them further. Table 3 gives the arrivals by tree root,
midway at SS, on the tree stage's estimate and on the routed top's
extraction.

.. table:: Table 3. The top's registers by tree root, SS, midway, ps

   ===========================  =====  ======================  ======================
   Root                         Pins   Tree stage estimate     Routed, extracted
   ===========================  =====  ======================  ======================
   Register root                3,371  722.3 to 781.6          687.2 to 793.0
   of which curve store         1,792  738.0 to 770.4          705.1 to 793.0
   East region root             864    711.0 to 759.8          647.0 to 692.6
   West region root             860    725.3 to 756.0          681.4 to 714.2
   West port root               330    740.9 to 762.9          687.9 to 704.3
   Notch port root              79     757.9 to 763.8          728.7 to 738.6
   South port root              86     738.6 to 745.2          695.4 to 702.8
   ===========================  =====  ======================  ======================

.. figure:: cpe_top_route_34.png

   The probe's routed top before its ECO: top cells grey, the spine's
   cells blue, clock trunk nets red and leaf nets orange
   (``flow/common/picture.py``). The curve store is the dense block of
   cells at the notch's inner corner.

Three things limit the routed tree. The curve store's 1,792 registers
under the register root spread 88 ps once routed, latest at the gated
knots (``gen_knot[14].working_value``), where the crowded curve store
lengthens the leaf wires beyond the estimate. The east region's root
reaches its registers about 50 ps before the register root's mean once
routed, where the estimate had them together. And the slices' means lie
68 ps apart, slice 5 earliest and slice 2 latest. Each is a difference
between the placement estimate and the routed wires, which the tree
stage cannot see. A balancing round on the routed top with extracted
parasitics is not built. The insertion delay cannot meet 400 ps with
this floorplan (specification, section 10).

The flat figures join the probe's top, balanced against the slice's
clock-tree views, with the clean build's final slice, whose tree the
views did not yet carry, so they are a probe's. Only one run was made.

34.3 Route repair margins
=========================

The top's route stage repaired slew and load at global route with
margins of 15% and 10%, under a comment that called them the slice's.
It now uses the slice's 30% and 20% (commit 98e81d3). The probe's repair
at global route inserted 2,195 buffers and resized 2,032 cells, and left
200 pins over the limit on its estimates. Once routed and extracted, 230
pins were over their limit, against 280, 44 and 28 after the routes of
runs 23, 26 and 27.

.. table:: Table 4. Pins over the slew limit on the routed probe's extraction

   ==================================  =====  ==================================
   Pins                                Count  Worst
   ==================================  =====  ==================================
   Register clock pins (60 ps)         127    128.0 ps, 122 in the curve
                                              store's knot registers
   Scan inputs (90 ps)                 22     284.6 ps at ``gen_knot[26].
                                              working_value[13]_reg/SI``
   Outputs and inputs of repair        39     210.1 ps at ``wire3497/A``
   buffers
   Other data pins                     42
   ==================================  =====  ==================================

The margins bind only on the global router's estimate, and 150 of the
230 pins are in the curve store, where the routed leaf and scan wires
run well beyond that estimate. The limit is missed by the route stage
alone. The ECO's first round repairs on the extraction (section 34.4).

34.4 Kept wires in the top's first ECO round
============================================

The probe's routed top then ran the first ECO round with kept wires
(``eco_keep_wires 1`` in a copy of ``flow/cpe_top/eco_round_1.tcl``, not
committed), to see whether the top's round can route only what changed,
as the slice's does. Its repair on the extraction inserted 19 slew and
50 hold buffers, resized 237 cells and split 27 clock nets, most of them
the curve store's knot leaves. The round then found 8,705 pins across a
gcell line and 3,040 more nets to route again, removed the wires of
3,021 nets, and met 4,898 nets without a wire, against 264 at the
slice. Why the incremental global route left so many nets without a
wire was not looked into.

.. code-block:: text

   eco: 6464 cells and nets changed by the repair, 6325 of them beyond a flavour swap
   eco: 8705 pins on the signal layers across a gcell line, 3040 more nets routed again
   eco: wires of 3021 nets removed, 4898 nets without a wire before (removed by the global router or new)

Its router read 23,330, 4,303, 3,257 and 1,594 markers after its first
four passes, 12 to 15 minutes a pass beside two other runs, close to the
route stage's own 24,882 and 5,882 after two passes. Kept wires thus
save the top little in this round, and the top's first round still
routes every net. The round had not ended when this was written, so its
figures after routing are not known.

34.5 The clean build
====================

The clean ``make`` started at 16:02 on commit 19b900b, at 8 flow
threads, beside the probe and the test command, and took later commits
before their stages ran. The slice's stages read as in run 33, and its
first ECO round kept wires.

.. table:: Table 5. The clean build's slice

   ==================  ==================  ==================================
   Stage               Wall time           Figures
   ==================  ==================  ==================================
   Placement           330 s               45,161 cells
   Clock tree          461 s               setup +0.7 ps, hold +1.3 ps
   Route               1 h 35 min (global  no marker, setup -16.1 ps at SS,
                       20 min, detailed    TNS -42.2 ps, hold +13.5 ps at FF
                       75 min)
   ECO round 1, kept   2,951 s             3,888 nets routed, no marker,
   wires                                   setup -1.1 ps, hold +3.2 ps,
                                           7 pins over the slew limit
   ECO round 2,        120 s               setup +7.3 ps, no pin over the
   flavours                                slew limit
   Final, views        9 min
   ==================  ==================  ==================================

``signoff run signoff/cpe_slice.toml -j 4`` on the clean build's slice
(its own ``--out``, 19 min 31 s) ended with SIGNOFF PASS, 28 checks
passed: setup +13.6 ps at SS, hold +11.9 ps at FF, clock skew 37.7 ps,
static IR drop 0.405%, no router or DRC marker.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 267 s
   PASS  drc          3 of 3 items passed, 1103 s
   SIGNOFF PASS cpe_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The project's own checks of the slice (``make checks LEVEL=cpe_slice``)
fail twice: clock skew 47.2 ps at SS against 45 ps (34.4 ps at FF,
insertion 314.1 to 361.3 ps), where run 30's clean build read 43.5 ps,
and 261 of 961 trunk nets with wire below M5, where it read 229. The
SLVT share (1.1%) and the cell kinds pass.

.. code-block:: text

   clock_layers: FAIL, 261 of 961 trunk nets below M5, 0 unrouted, 0 trunk nets without CLOCK_1W2S, 0 leaf nets with a rule, rule narrow on {}
   clock_tree: FAIL at slow, clk skew 47.2 ps, insertion 314.1 to 361.3 ps
   clock_tree: PASS at fast, clk skew 34.4 ps, insertion 181.4 to 215.8 ps

The clean build's ``make signoff`` then went on to the top on the
slice's final views at commit 51e2d44.

34.6 Open
=========

* No top of the current flow has been through its ECO rounds, its
  ``signoff run`` or the project's own checks of the top. The clean
  build's top was in its route stage when this was written.
* The routed top's flat ``clk`` skew (190.5 ps at SS) stands far above
  the 45 ps limit after balancing under the routing rule. A balancing
  round on the routed top is not built.
* The route stage leaves 230 pins over their slew limit once extracted,
  150 of them in the curve store, with the slice's margins.
* The flat figures of section 34.2 join a top balanced against the
  slice's clock-tree views with the final slice.
* The clean build's slice misses the 45 ps skew limit at SS by 2.2 ps in
  the project's own check. The same check read 45.9 ps on its routed
  database before the ECO (on the first round's extraction) and 47.2 ps
  after the first round, which kept wires. Run 30's slice, whose first
  round routed every net, read 43.5 ps. Which wires moved the skew was
  not looked into.
* The slice's routed database again read the figures of run 33 (setup
  -16.1 ps, TNS -42.2 ps, hold +13.5 ps), and its first ECO round
  8,097 markers after its first pass where run 33's probe read 8,016.
