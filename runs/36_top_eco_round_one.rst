.. ===========================================================================
.. 36_top_eco_round_one.rst : the clean top's first ECO round, two probes
.. ===========================================================================

==========================================================================
Run 36: the clean top's first ECO round, and the crowded corner
==========================================================================

The clean build of runs 34 and 35 (commit 51e2d44, whose RTL and flow are
those of 8cf5493) was kept, with the top routed and stamped through its
route stage. ``make views LEVEL=cpe_top THREADS=8`` went on from there at
03:55: every stage up to the route read "inputs unchanged", and the ECO's
first round started again from its extraction. Every figure below is from
that build, at 8 flow threads, unless it names a probe.

36.1 The first ECO round
========================

The round repeated run 35's exactly up to where that run ended: the same
repair (12 flavour swaps, 36 clock nets split, 6,471 cells and nets
changed, wires of 27,842 nets removed) and the same marker count after
each of the first ten router passes. The extraction and the repair took
26 minutes, and the router's first sixteen passes 4 h 14 min (Table 1).

.. table:: Table 1. The detailed router's passes in the top's first ECO round

   ======  ===========  ==========  ==========
   Pass    Minutes      CPU         Markers
                        minutes     after it
   ======  ===========  ==========  ==========
   0       25.9         166.1       30,171
   1       26.6         171.3       8,563
   2       18.2         114.3       6,863
   3       18.4         100.7       2,449
   4       12.7         48.7        1,695
   5       9.7          30.8        1,246
   6       8.4          26.5        979
   7       6.5          21.8        722
   8       8.0          20.0        515
   9       10.6         18.6        448
   10      18.1         23.4        380
   11      28.8         32.0        289
   12      21.4         21.9        241
   13      14.2         14.6        169
   14      13.1         16.3        162
   15      13.8         15.4        121
   16      18.4         20.7        114
   17      14.0         25.8        114
   ======  ===========  ==========  ==========

From the eleventh pass on, a pass's CPU time is 1.0 to 1.8 times its
wall time: the router works on one or two cores. The marker report that
it writes after the eleventh pass (``6_eco_drc_1.rpt-10.rpt``) places
379 of its 380 markers in one 20 um tile, x 380 to 400 um and y 180 to
200 um, at the notch's inner corner, and the last in the tile east of
it. In that tile: 106 on M4, 97 on M3, 97 on M2, 36 on M5, 1 on M1 and
42 on vias. Of all 380, 165 are end-of-line keep-outs, 89 shorts, 49
metal spacing, 38 cut spacing, 35 end-of-line spacing and 4 cut shorts;
the first shorts in the report join nets of the curve store's adders
(``u_delta_adder``, ``u_base_adder``) and numbered nets (``net2092``,
``net2583``). The CPU times suggest that one worker routes that tile
alone in each late pass, so that those passes take as long as the tile
does; the router reports no more markers by place before its twentieth
pass.

The run went on past the sixteenth pass, since the round then allowed
25: its seventeenth and eighteenth passes (Table 1) left 114 markers
each, and it ended with the session in its nineteenth. At 13 to 18
minutes a pass, the seven passes left of 25 would have taken 1.5 to 2
hours more, about seven hours in all with the repair (an estimate),
beyond a session of six hours. The round therefore now stops after sixteen
passes (``eco_route_passes 16`` in ``flow/cpe_top/eco_round_1.tcl``),
about four and a half hours with its repair, and the markers left (121
in this run) stand in its report. The third round repairs and keeps
every other wire, and its router is to route them, as its settings file
says it took up the 20 markers that run 25's first round left. That has
not run on this layout. The change reruns the first round in the next
build.

36.2 Probe: a lower placement density
=====================================

A probe placed the top with ``place_density`` 0.45 in place of 0.60, from
the clean build's power grid database, at 4 threads. At placement the
densest 20 um tiles at the corner fell from 57.9% cells and 8,109 pins
to 44.8% and 6,145 (a probe script, not committed, that sums cell area
and pins per tile). Its clock tree stage then stopped: the legalizer
found no site for the register tree's root buffer ``clkbuf_regs_0_`` (DPL-0036), which the
clean build's tree places at x 439.6 um, y 110.2 um, in the column
between two slices. That was not looked into further.

36.3 Probe: the corner spread in the first round
================================================

A second probe ran the first round from the clean build's route stage,
at 8 threads, with one change in its legalization: the 12,557 cells
that are not clock drivers and lie in the box x 375 to 445 um, y 175 to
225 um were set free and given 3 sites of padding on each side. They all
found sites, but the legalized wire length rose by 18% and 14,866 cells
and nets changed (6,471 without the padding). The global router's end
of incremental mode had not ended after an hour, where the clean
build's round took 26 minutes for its extraction, repair and global
route together. The probe was stopped there, so its detailed router
was not seen. Padding alone moves the corner's
cells too far to serve.

36.4 Open
=========

- The top of the current flow has not been laid out to the end: ECO
  rounds 1 to 12, the final stage and the views, ``signoff run`` of the
  top, its own checks (``make checks LEVEL=cpe_top``, ``make
  checks-top``) and its scan shift have not run on it. Which of rounds 5
  to 12 the new layout still needs is not known.
- The third round has not yet taken up markers that the first round
  leaves in that tile, on this layout. If one worker again routes the
  tile alone, the third round's passes take as long.
- The corner itself is unchanged: the floorplan and placement that put
  the curve store and the repairs' buffers there, 64 to 78% cells in its
  densest tiles (run 35).
