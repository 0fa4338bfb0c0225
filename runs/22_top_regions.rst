.. ===========================================================================
.. 22_top_regions.rst : the top's tree by region, rebuilt and signed off
.. ===========================================================================

=====================================================
Run 22: the top's tree by region, rebuilt and checked
=====================================================

Run 21 left the top's rebuild (scan re-order fix, run 21's slice views) in
detailed routing, with its tree stage and global route read but not
changed. This run reads where that tree moved between the tree stage and
global route, changes the top's tree, builds the top again from its
placement, and runs its whole sign-off. It also tries two ECO set-ups
(the slice's routing and the top's hold) and mends two of the project's
own checks. Databases named "run 21's top" below are that rebuild's
(``make final LEVEL=cpe_top THREADS=6`` at 1a4a522), read in scratch
sessions.

22.1 Scan ports in functional mode
==================================

At global route of run 21's top, 62 of the 158 setup misses at SS ran
from a ``scan_in`` port to a slice's ``scan_in`` pin (worst -308.6 ps):
the SDC gave the clk chains' scan ports 455 ps outside, the wire from a
west or south port to the middle slices took about 215 ps in five
repeaters, and the slice's own SDC keeps 250 ps of the period for its
``scan_in`` inside. The functional SDC now gives those ports the 320 ps of
the top's other ports, the floor that ``signoff/cpe_top.toml`` sets for
them (commit b6ee0ec). The path does not fit the period even so (section
22.6); the tester holds these ports still in functional operation, and
shift mode times them at 10 ns.

22.2 Where the top's tree moved after the tree stage
====================================================

A copy of the tree stage with probes (not committed) printed the mean
clock arrival of the top's registers, as the port budgets take it
(``mean_clock_arrival``), after each step, on run 21's placed top::

   after the tree and its balance      659.6 ps slow   418.0 ps fast
   after the SDC is read again         659.6           418.0
   after assign_ndr on every clock     716.9           474.1
   after the scan re-order and repair  716.9           474.1

Every sink moved with ``assign_ndr`` (slices' pins by 33 to 60 ps), so the
balance held to about 25 ps. The larger move came at global route. The
same registers, grouped by the root above them, with placement estimates
on the tree stage's database and with global-route parasitics on the
global route's database (``mean`` is midway between early and late,
derates included)::

                                      placement          global route
   root                       pins    range      mean    range      mean
   clock_register_root        1,393   691-799    727.3   706-873    778.0   slow
   gated under register root  3,312   686-741    715.7   710-828    761.8   slow
   clock_port_south_root         87   706-714    710.8   708-716    713.9   slow
   gated under west port root   400   700-704    701.8   707-715    711.8   slow

The register root's tree, which the tree builder spread over the whole
spine, grew by 50 ps on average and its far end by 74 ps, while the
hand-built trunk, port roots and slice taps moved by 3 to 10 ps. The
latest register's clock path, read both ways, differs in one net: from
``clkbuf_1_0_1`` to ``clkbuf_1_0_2`` of the register tree, 10.3 fF and
33.7 ps with placement estimates, 28.7 fF and 101.3 ps with global-route
parasitics, a detour. Behind it stand the tree builder's long-wire
buffers ``wire7188`` to ``wire7190`` in front of the APB bridge's and the
book stage's registers, 873 ps at SS. The slices' registers, balanced to
the top's mean at the tree stage, were 60 to 80 ps before it at global
route at both corners.

No single clock wire estimate fits both kinds of net: estimated on M5 (the
flow's setting), on M4, on M3 and with the platform's default clock
resistance, the register root's mean read 727.2, 747.2, 822.7 and 916.9 ps
at SS against 778.0 at global route, while the south port root read 710.8,
723.3, 776.0 and 840.5 against 713.9.

22.3 Trials on run 21's global-route database
=============================================

Both were scripted sessions on run 21's ``6_global_route.odb``, with
the flow's layers and adjustments; neither was adopted.

- A balance at global route (``route_balance.tcl``, not committed): stages
  of the tap buffer ahead of every leaf driver whose registers came early,
  and ahead of each slice's tap, to the top's mean at both corners, in two
  passes inside an incremental global route. It added 1,002 stages at
  leaves and 35 at the taps in 65 s. Hold at FF went from -176.4 ps over
  2,030 endpoints to -131.3 ps over 2,444, and setup at SS from -173.6 ps to
  -254.1 ps: the mean rose by 24 ps toward the late end, which no stage
  can move, and 145 leaves stayed over a stage late.
- Hold repair at global route (``repair_timing -hold -hold_margin 8``) on
  that database after the trial above: 3,663 endpoints; after 480
  iterations and about 800 buffers its worst stayed at -119.4 ps on
  ``u_apb_bridge.response_data_clk[28]_reg/SI``, and it was stopped.

22.4 Register regions
=====================

The late end of the top's tree is its reach, so the tree was split by
reach (commit 5b5534c). Registers and clock gates on the register root
more than 200 um from the corner along an arm of the L hang on a region
root of their own at the middle of their stretch, fed by a chain of
BUFx24 from the top root (one chain per arm, a buffer at least every
130 um), and the tree builder builds a short tree below each; the region
roots are balanced with the port roots and the register root. On this
placement two regions formed: 233 clock pins 219 um west and 223 pins
296 um east of the corner. The tree stage's shared procedures moved to
``flow/cpe_top/cts_procs.tcl``.

Tree stage (placement estimates), same placement, old tree against the
regions (``5_cts.rpt``)::

                              old tree    regions
   setup_wns_slow_ps          -225.9      -124.3
   setup_tns_slow_ps          -8,995.0    -1,549.1
   hold_wns_fast_ps           -114.3      -108.8
   hold_tns_fast_ps           -62,552.0   -25,833.4
   latency_max_slow_ps        924.2       851.8
   slew_violations            305         153

Global route, run 21's top against this one (``6_global_route.rpt``
before the repair, ``6_global_repair.rpt`` after)::

                              run 21      run 22
   setup_wns_slow_ps          -315.5      -168.9    (-181.3 after repair)
   setup_tns_slow_ps          -18,068.3   -5,284.1  (-3,577.3)
   hold_wns_fast_ps           -176.8      -106.0
   hold_tns_fast_ps           -73,568.2   -28,135.3
   latency_max_slow_ps        967.6       864.0
   slew_violations after repair 243      156
   overflow                   0           0

At global route the register root's registers spanned 699 to 778 ps at
SS (706 to 873 in run 21's top) and the gated ones under it 707 to 761
(710 to 828). The gated registers of the west region came 30 ps after the
rest (758 to 765 ps); no other group stood more than 20 ps from the mean.

22.5 Hold repair at global route of this top
============================================

The same hold repair, margin 5 ps and at most 30% more buffers, on this
top's ``6_global_route.odb`` with the SDC read after the global-route
parasitics: 1,347 endpoints. After 1,190 iterations the worst stood at
-84.1 ps on ``u_book_stage.bk_data[9]_reg/D`` and the total at
-5,796 ps; after 1,710 iterations (about 35 minutes, 1,916 buffers) at
-34.3 ps and -1,309 ps, when the session was stopped. It converges on this
tree, so the top's hold repair went into its ECO (section 22.6).

22.6 The top built again
========================

The top was built from its floorplan with ``make route LEVEL=cpe_top
THREADS=6`` (floorplan to placement at b6ee0ec, 16:33 to 16:52; tree
stage and routing at 5b5534c, 17:06 to 17:48). Global route and its
repair took 585 s with no overflow, detailed routing 1,676 s and ended
with 0 markers. ``make final`` with the ECO's repair left out gave
(extracted parasitics, ``6_eco.rpt``)::

   setup_wns_slow_ps   -149.7     hold_wns_fast_ps   -90.0
   setup_tns_slow_ps   -2,897.1   hold_tns_fast_ps   -22,347.2
   slew_violations     250        cells              27,249

The ECO with hold repair then ran twice on this routed database, each in
a build folder of its own with ``make final ECO_REPAIR=1``:

- at d9a68b3 it repaired 1,241 hold endpoints with 1,765 buffers and routed
  every signal net again (0 markers, 44 minutes). Hold at FF came to
  -3.9 ps, but setup at SS fell to -203.9 ps (TNS -11,676.5 ps) on
  ``book_data[11]`` to ``u_book_stage.received[*]_reg``, and 415 pins broke
  the slew limit. The stage had read the SDC with the database, before any
  parasitics, so its port budgets counted from the register nearest a mean
  of wireless clock arrivals, and the repair delayed the book ports' paths
  for hold misses that this reference made;
- at e1ba291 the ECO reads the SDC again on the extracted parasitics and
  repairs slew and setup once more after hold. Before the repair it read
  setup -141.6 ps and hold -96.2 ps over the same 1,241 endpoints; after it
  and a full re-route (0 markers, 2,619 s)::

   setup_wns_slow_ps   -137.4     hold_wns_fast_ps   -33.7
   setup_tns_slow_ps   -3,688.2   hold_tns_fast_ps   -443.5
   hold_wns_slow_ps    -26.7      slew_violations    391
   cells               29,163     utilization (L)    see section 22.8

This database is the top's finished one, and the Makefile now runs the
top's ECO repair by default (a176240). The worst setup paths left are the
clk scan ports into the middle slices (``scan_in[27]`` to slice 2's
``scan_in[3]``: 320 ps outside, about 330 ps of wire in nine repeaters
from the west end of the spine, and the slice's own 250 ps) and
``quote_ready`` into the quote port's clock gates.

22.7 The slice's ECO
====================

Two ECOs with repair ran on run 21's routed slice, in a build folder of
its own, with 10% slew and load margins (``flow/cpe_slice/eco.tcl``):

- routing again only the nets that the repair touched: the repair changed
  40 cells (18 resized, 15 buffers in 16 nets, one threshold swap), and the
  router took up every net, as in run 17, and counted 717,588 markers at
  30% of its first pass. It was stopped; the ECO still routes every signal
  net again;
- routing every signal net again, at 5 threads: first pass 42 minutes
  (38,688 markers), second 61 minutes (14,556). It was stopped in the third
  pass at 19:15 to free memory for the top's sign-off (an earlier attempt
  at that sign-off was killed for want of memory beside two routers), since
  it could not have been signed off within the session. The slice stays as
  run 21 built it.

22.8 Own checks
===============

- On the finished top of section 22.6 the utilization check passes (52.59%
  of the L, 5,200.5 um2 of cells, row density 3.83%) and so does the
  channel check (widest plain channel 10.824 um).

- ``checks/utilization.tcl`` counted the final stage's filler cells as
  logic and read 100% of the top's rows as used (runs/20). It now leaves
  out FILLER cells: on run 20's finished top, 5,260.1 um2 of cells, 52.61%
  of the L, row density 3.87% against at most 60% (commit d1689f5).
- ``checks/flat_timing.tcl`` counted the 35 unread input ports
  (``apb_pwdata[15]`` to ``[31]``, ``curve_data[46]`` to ``[63]``) as
  unannotated drivers; they are drivers without loads (commit e695764).
- The timer does not join a slice's SPEF, read under one copy, to the
  top's across the slice's pins: on the net ``slice_qt_ready[0]`` the total
  capacitance read 4.0010 fF whether the slice's SPEF was read or not, and
  1,669 drivers stayed partially annotated, among them 450 slice output
  buffers whose top wires went unannotated. ``checks/flat_spef.py`` writes
  one SPEF of the whole design with the slices' port nets joined to the
  top's nets at each copy's pin (coupling capacitance grounded on the
  net's own node), and the check reads that. On run 20's top with run 21's
  slice: 0 unannotated and 0 partially annotated drivers, setup in func at
  SS -206.0 ps (-210.5 before), 54 s for the SPEF (commit cf2359e).

22.9 Sign-off of the finished top
=================================

``signoff run signoff/cpe_top.toml -j 6 --record`` on the ECO's finished
top (e1ba291's flow, run 21's slice views), 19:47 onward. A first attempt
at 17:58, beside two routers, was killed for want of memory (its Python
process held 18.9 GB), and a second on the top without the ECO was
stopped after gate-level runs to make room for this one. The tool's lines,
with the pending rows as they then stood::

   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  crossings    8 of 8 items passed
   PASS  mutants      2 of 2 items passed
   PASS  grid         7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   OPEN  electrical   7 of 13 items passed
         slew/func/SS: 280 pins over; worst u_spine.gen_slot[5].u_final.q[42]_reg/D 0.3447 ns
   OPEN  slack        24 of 30 items passed
         setup/func/SS: -0.1242 ns, scan_in[27] to gen_slice[2].u_slice/scan_in[3]; 60 of 11867 endpoints miss
         hold/func/FF: -0.00832 ns, book_data[11] to u_book_stage.bk_data[11]_reg/D; 6 of 11863 endpoints miss
   PASS  corners      11 of 11 items passed
   OPEN  clocks       14 of 16 items passed
         slew/func/TT: 183.25 ps (at most 60), u_clk_reset_sync.stage2_reg/CLK; 96 of 5339 pins over
   OPEN  constrained  17 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          23 of 23 items passed

``macros`` (7 of 8), ``power`` (4 of 5) and ``ir`` (2 of 3) failed only on
their stale pending rows, which were then removed; the static drop was
0.48% on VDD and 0.57% on VSS against 1.75%. Against run 20: setup -294.5
to -124.2 ps (246 to 60 endpoints), hold -214.7 ps over 888 endpoints to
-8.3 ps over 6, and the port registers now within sign-off's limit of
their mean. The run ended at 22:06 (8,286 s)::

   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
         note: the deck ran on 775 of the die's 3872 windows
   FAIL  levels       0 of 1 items passed
         fail cpe_slice: no run of its own has judged this GDS
   figures: synth_cells=18190 cell_area_um2=4652.4 power_mw=10.618
            setup_slack_ns=-0.1242 hold_slack_ns=-0.00832
   SIGNOFF FAIL cpe_top (not signed off): 21 passed; failed: macros, power,
   ir, levels; open: slack, clocks, electrical, constrained

``levels`` needs the slice's own whole run to pass on the same GDS; the
slice stays open on slew (run 21), and a pending row now says so. The
power figure counts the top's own cells; the slices' come from their
views, which carry none.
