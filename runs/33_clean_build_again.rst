.. ===========================================================================
.. 33_clean_build_again.rst : clean build again, technology stamp, probes
.. ===========================================================================

==========================================================================
Run 33: the clean build again, the technology stamp, the top's tree
==========================================================================

The build folders were lost with the machine at the end of run 32, so
the clean ``make signoff`` started again from an empty ``build/``, at
8 threads for the flow's stages as the Makefile pins them. Beside it, a
probe built the top on the slice's clock-tree views to read the top's
clock arrivals and to route the top in the two sessions of run 32, and
another tried kept wires in the slice's first ECO round.

33.1 The technology stamp
=========================

The probe's ``make`` on a copy of the clean build's stamps wanted to run
every stage of both levels again. The technology stage hashed
``flow/common/tech_setup.tcl`` and the kit files that
``build/tech/manifest.tcl`` lists. On an empty ``build/`` that list is
empty, so the first run's stamp holds the script alone (9d7c...), and the
next ``make`` hashes 48 kit files more (ba60...). Every stage hashes the
technology stamp, so the clean build's own second ``make`` (the top's
views, after the slice's) would have rebuilt the slice from synthesis.

The stamp now hashes the set-up script alone, so it reads the same
before and after the first run, and the clean build's stamps stand. The
technology stage writes the md5 sums of the kit files into
``build/tech/kit.md5`` and every later ``make`` checks them, so a changed
kit stops ``make``. With one sum altered, ``make tech`` stopped:

.. code-block:: text

   tech: inputs unchanged
   .../asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz: FAILED
   tech: the kit differs from the one build/tech was made from, remove build/ and make again

33.2 The top's clock arrivals at the tree stage
===============================================

The probe (commit bdb5649) built the top to its tree stage on slice
views written from the slice's clock-tree stage, at 3 threads, and
measured the late rising
``clk`` arrival at SS at the top's 5,581 register clock pins, on the
tree stage's database with placement estimates (a) and after a global
route with the route stage's settings and its estimates (b). A variant
built the tree with the platform's correlated clock wire estimate
(51.4 ohm/um) in place of the set-up's M5 figure (19.3 ohm/um).

.. table:: Table 1. Late ``clk`` arrival at the top's registers, SS, ps

   ===============================  ======================  ======================
   Measure                          Set-up's M5 estimate    Platform clock estimate
   ===============================  ======================  ======================
   Tree stage's report, midway      661.4 to 705.9 (44.5)   721.3 to 793.5 (72.2)
   (a) placement, M5 estimate       780.7 to 864.4 (83.6)   796.6 to 872.9 (76.3)
   (b) global route                 833.1 to 1,064.8        912.5 to 1,120.5
                                    (231.7)                 (208.0)
   Slices' ``clk`` pins, (a)        441 to 468              468 to 484
   Slices' ``clk`` pins, (b)        511 to 627              549 to 655
   Clock buffers and inverters      1,290                   1,391
   ===============================  ======================  ======================

The tree stage's report gives each register's arrival midway between
early and late. The same database re-estimated with the set-up's M5
figure reads 702.3 to 778.1 ps midway, 75.8 ps of spread where the stage
reported 44.5 ps, and with the M7 figure it reads as the stage's report
did. What puts an M7-like estimate in force while the tree is balanced
was not found. The latest pins at (a) are ``u_apb_bridge.
response_data_clk`` registers and the earliest ``u_book_stage.bk_data``.

The platform's estimate narrows the spread at global route only from
231.7 to 208.0 ps and makes every arrival about 57 ps later, so it is
not a fix and the flow keeps the M5 figure. Measure (b) also stands well
above run 31's routed spread of 145.6 ps, because the global route is
read before the trunk guides are lifted to M5 and M6, so it cannot stand
in for extraction. Only one run of each was made.

33.3 The top's route in two sessions
====================================

The probe's top (section 33.2, the set-up's estimate) was routed in the
route stage's two sessions at 6 threads, beside the clean build and the
ECO probe. The global route and its repair took 1,331 s of global
routing with no overflow, and the detailed session narrowed the rule as
in run 32.

.. table:: Table 2. Detailed router markers after each pass, top (probe)

   ======  ========  ======  ========
   Pass    Markers   Pass    Markers
   ======  ========  ======  ========
   1       23,774    5       163
   2       4,703     6       93
   3       4,334     7       84
   4       623       8       24
   9       22        13      7
   10      22        14      7
   11      14        15      1
   12      12        16      1
                     17      0
   ======  ========  ======  ========

The first passes follow the narrow rule's of run 31 (23,670, 5,514,
4,591, 810), so the session of its own gives the router the narrowed
rule and the global route keeps its short repair. The session ended
with no marker after seventeen passes, in 3 h 13 min with a load near
20 on 15 cores, where run 31's narrow rule took fifteen passes and
1 h 51 min at 7 threads alone.

33.4 Kept wires in the slice's first ECO round
==============================================

The router's source (``FlexDR::init`` and ``FlexDRWorker::
initNets_searchRepair`` in OpenROAD's detailed router, as stored
publicly) shows why kept wires stopped on DRT-1231. A via of a kept wire
that lies on a pin's shape is read as joined to the pin, and a worker
then takes the pin at that point. When the worker's box, whose edges
lie on gcell lines, holds none of the pin's access points, the router
stops. A fresh route never meets this, since it reaches pins only at
access points. Every SDF flop's SE pin has an M2 strip across the cell
(about two gcells), which is why every stop was on a scan enable.

A round that keeps wires now also routes again every net with a pin
whose shapes on the signal layers cross a gcell line. On the clean
build's routed slice the repair changed 99 cells and nets, and the
round found 9,596 such pins and 3,626 more nets.

.. code-block:: text

   eco: 99 cells and nets changed by the repair, 75 of them beyond a flavour swap
   eco: 9596 pins on the signal layers across a gcell line, 3626 more nets routed again
   eco: wires of 3624 nets removed, 269 nets without a wire before (removed by the global router or new)

.. table:: Table 3. The slice's first ECO round, kept wires against every net

   =============================  ===================  ===================
   Figure                         Every net (run 30,   Kept wires (probe,
                                  clean build)         run 33)
   =============================  ===================  ===================
   Nets routed                    every signal net     3,893
   Markers after each pass        0 after 13 passes    8,016, 1,844,
                                                       1,569, 54, 15, 14,
                                                       14, 0
   Setup at SS after the round    -9.6 ps              -1.1 ps
   Hold at FF after the round     +3.8 ps              +3.1 ps
   Pins over the slew limit       --                   7
   Round time                     1 h 56 min           86 min, load near 20
                                                       on 15 cores
   =============================  ===================  ===================

No control run without the change was made on this database. A static
count on the routed slice found 174,427 vias on pin shapes, 56 of them at
no access point, and none cut off from every access point by the tile
edges of the first three passes, so the unchanged form might not have
stopped here either. The cause is read from the router's source, not
shown by a failing and a passing run. The passes with kept wires took
about half as long as those routing every net under the same load
(15.0 and 15.6 min against 30.3 and 33.1 min for the first two), since
they still visit every tile.

The probe ran commit 03b4abf with the change that commit b5842b7 makes.
The round's repair and its figures before routing were the same in both
(the clean build's own round, routing every net, read 20,603 and 4,415
markers after its first two passes when it was stopped). The slice's
first round keeps wires again from commit b5842b7. The top's rounds that
keep wires (3 and 5 to 12) now route these nets again too, and its
first round still routes every net. Neither change has run at the top.

33.5 The clean build
====================

The clean ``make signoff`` started at 02:26 on commit f966df0 and took
each later commit before its stage ran. Its slice ran at 8 threads with
the test command's run and the probes beside it, so its times stand above
run 30's.

.. table:: Table 4. The clean build's slice stages

   ==================  ==================  ==================================
   Stage               Wall time           Figures
   ==================  ==================  ==================================
   Placement           515 s               45,161 cells
   Clock tree          621 s               setup +0.7 ps, hold +1.3 ps
   Route               2 h 52 min (global  no marker, setup -16.1 ps at SS,
                       31 min, detailed    TNS -42.2 ps, hold +13.5 ps at FF
                       2 h 21 min)
   ==================  ==================  ==================================

The routed slice has the figures of run 30's clean build to the tenth of
a picosecond, but not its bytes: its first router pass read 20,498
markers where run 30's read 20,489, and its database's md5 differs from
the lost build's. The cause was not looked into. Once the ECO change of
section 33.4 was committed, the build was stopped in its first ECO round
and started again. Its second ``make`` read every stage up to the route
as unchanged (``tech: inputs unchanged``), where the old technology
stamp would have rebuilt them, and it began the slice's first round with
kept wires. That round found the probe's 9,596 pins and 3,626 nets, and
its router read the probe's 8,016 and 1,844 markers after its first two
passes. It had not ended when this was written.

The test command (``.ci/run``) on a clean clone of main with an empty
HOME at commit bdb5649 passed 17 steps, 0 failed, in 1,275 s beside the
clean build, and at commit 502c649 in 1,375 s.

33.6 Open
=========

* The clean build has not ended, and the top of the current flow has
  not been through its ECO rounds.
* The tree stage's balance reads an M7-like clock estimate (section
  33.2), and the top's registers spread 83.6 ps already at the tree
  stage under the set-up's own estimate. A balancing round on the routed
  top is not built.
* The top's two-session route has reached no marker on a probe's top
  only, built from the slice's clock-tree views.
* Kept wires at the top's first round, and the change's effect on the
  top's later rounds, are untried.
* Detailed routing at 8 threads gave the same figures but not the same
  database twice.
