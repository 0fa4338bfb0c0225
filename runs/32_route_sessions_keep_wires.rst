.. ===========================================================================
.. 32_route_sessions_keep_wires.rst : top route sessions, ECO wires, hand-off
.. ===========================================================================

=====================================================================
Run 32: the top's route in two sessions, kept wires, the hand-off
=====================================================================

Run 31 left the top's route stage with the narrow clock rule from pin
access on, whose repair at global route ran over 50 minutes where the
full rule's took about 9. This run splits the top's route stage into two
sessions, tries the top's first ECO round with kept wires, and builds the
hand-off package. The machine was shut down during the run, and the
build folders under ``/var/cache`` were lost with it: the clean build,
the route probe and the ECO probe. The figures below were read from their
logs while they ran.

32.1 The top's route stage in two sessions
==========================================

The detailed router keeps the rule that it reads at pin access (run 31),
and the global router's incremental updates run far slower with the
narrow rule. The route stage therefore now ends after the global route
and its repair at the top, and writes ``6_global_route.odb`` with the full
rule, double spacing on every layer. ``flow/common/route_detail.tcl`` then
runs in a session of its own. It reads that database, sets the spacing of
``CLOCK_1W2S`` on M2, M3 and M4 back to each layer's own
(``flow/cpe_top/route_detail.tcl``), and starts the detailed router. The
slice, which has no ``route_detail.tcl`` of its own, runs the same
commands in one session as before. The Makefile runs the second session
when the level has the file (``ROUTE_APART``).

A probe ran the detailed session at 8 threads on the clean build's top
global route (full rule, md5 93dfc2da...), the database that the first
session now writes:

.. code-block:: text

   route_detail: CLOCK_1W2S keeps the layers' own spacing on {M2 M3 M4}

.. table:: Table 1. Detailed router markers after each pass, top

   ===================================  ==========  ==========  ==========
   Rule as the router first reads it    Pass 1      Pass 2      Source
   ===================================  ==========  ==========  ==========
   Double spacing on every layer        25,991      8,802       run 31
   Double spacing on M5 to M7 only,     23,670      5,514       run 31
   from pin access on
   Narrowed in the detailed session     23,775      5,623       run 32
   ===================================  ==========  ==========  ==========

The first two passes took 18 and 23.5 minutes. Their markers lie within
2% of the narrow rule's, against 8,802 with the full rule, so the router
reads the narrowed rule. The machine was shut down in the third pass, so
whether this session reaches no marker, as the narrow rule did after
fifteen passes, is not known.

32.2 Kept wires in the top's first ECO round
============================================

The top's first ECO round routes every signal net again, about 2 hours
at 8 threads. A probe ran it with ``eco_keep_wires 1`` on the top that run
31 had routed with the M5 to M7 rule (no marker).

.. table:: Table 2. The top's first ECO round with kept wires (probe)

   =====================================  ==============================
   Figure                                 Value
   =====================================  ==============================
   Setup before repair, SS                -137.2 ps
   Hold before repair, FF                 -93.2 ps, 1,859 endpoints
   Repair time                            16 min
   Slew violations found by the repair    189
   Hold buffers, two passes               2,661 and 4
   Clock nets split                       37
   Incremental global route               16 min, maze routing
   Detailed router                        stopped before its first pass
   =====================================  ==============================

The incremental global route dropped the rule from four ``clknet_0`` nets
of the curve store to relieve congestion, and the detailed router then
stopped on a pin that no changed net reaches:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: ...
   [ERROR DRT-1231] Pin u_quote_merge.gen_node[0].u_local.skid_data[3]_reg/SE has no access point

This is the slice's failure of run 30 (``u_lane1.u_index.g_start[9].
entry[0]_reg/SE``), again on a scan enable pin. The global router's end
of incremental mode had already removed the wires of 6,381 nets. The
top's first round therefore still routes every net again.

The worst hold path before repair runs from the ``book_data`` input port
to ``u_book_stage.bk_data`` registers, whose capture clock arrives at
486.7 ps at FF against the port's reference of 390.6 ps, the 93 ps that
the round's hold buffers must make up.

32.3 The hand-off package
=========================

``make handoff`` copies both levels' final databases, views, SDC and
clock-layer reports into ``build/handoff/`` and writes the derated timing
reports of each level, mode and corner, one corner and mode a session
(``flow/common/handoff_timing.tcl``), with a manifest of sizes and md5
sums that ``make handoff-check`` reads back. Integration notes section 10
describes it.

On the layouts of runs 27 and 29 the reports equal sign-off to the
printed digit: slice setup +10.446 ps at SS and hold +12.198 ps at FF,
top +3.026 ps and +4.696 ps, shift mode setup +9,118.582 ps at the slice
and +329.517 ps at the top. The package held 35 files (2.4 GB) and took
5 min 10 s at 2 threads. ``make handoff-check-bad`` removed the slice's
LEF and cut the top's SDC to half, and the check rejected exactly those
two files.

Known weaknesses:

* The top's views in that test came from run 29's own folder, not from a
  ``make views`` of the top.
* The clock-layer reports in the package fail at both levels (run 29).
* ``report_clock_skew -clocks`` fails in the installed OpenSTA, so each
  report gives the skew of every clock.
* The header counts 466 of 721 drivers without parasitics, all without
  loads. The script stops on a driver with loads and none.

32.4 Open
=========

* The detailed session's convergence at the top (section 32.1).
* Kept wires in the first ECO round at either level (section 32.2).
* The clean build, lost with the machine, starts again from an empty
  folder in run 33.
