.. ===========================================================================
.. integration.rst : chip integration notes for umpqua-cpe
.. ===========================================================================

===============================
umpqua-cpe integration notes
===============================

1. Levels and views
===================

umpqua-cpe is delivered as one hard block, ``cpe_top``, that contains
``SLICES`` placements of the hardened ``cpe_slice``. The chip instantiates
``cpe_top`` only. The slice views are delivered too, because flat timing and
the chip's own checks read them.

Both levels end their whole sign-off run with SIGNOFF PASS, the slice in run
27 and the top in run 29. The block is not signed off, because two of the
project's own checks still fail at both levels: the clock trunk layers with
the clock rule, and the clock skew and insertion delay. Flat timing across
both levels passes in both modes (run 29). Table 2 of the design review
gives each open finding with its best figure.

Table 1 lists the hand-off views. ``make views LEVEL=<level>`` builds every
view of a level under ``build/<level>/`` from its final database, where
``<level>`` is ``cpe_slice`` or ``cpe_top``, and ``make all`` builds both
levels in turn.

.. table:: Table 1. Hand-off views of each level

   ============  ==================================  ==========================================
   View          File                                Content
   ============  ==================================  ==========================================
   GDS           ``7_final.gds``                     Routed layout with the macros' and cells'
                                                     layouts merged
   LEF           ``<level>.lef``                     Abstract with the outline, pins,
                                                     obstructions and supply pins
   Liberty       ``<level>.slow.lib``,               Timing model at SS, FF and TT, one corner
                 ``<level>.fast.lib``,               a session, written in mode ``func`` from
                 ``<level>.typical.lib``             the routed design
   Netlist       ``7_final.v``                       Final Verilog netlist with the scan chains
                                                     stitched, without fill and tap cells
   SPEF          ``7_final.slow.spef``,              Extracted parasitics for the slow and the
                 ``7_final.fast.spef``               fast corner
   SDC           ``7_final.sdc``                     Mode ``func`` as the final stage read it
   SDC sources   ``constraints/<level>.func.sdc``,   Both modes, read one corner a session
                 ``constraints/<level>.shift.sdc``
   ============  ==================================  ==========================================

The kit has one set of extraction rules, so the two SPEF files of a level
hold the same parasitics. As of run 29 the slice's views have been built from
its final database (run 26's layout, the views of run 27) and read by the
top's sign-off. The top's abstract stage, run from its final database into
a folder of its own, wrote the top's LEF and its three Liberty views in 13
minutes (run 29). Its LEF obstructs the whole rectangle on every layer, the
notch included, and carries 466 pins. Its Liberty views relate each input's
checks to the pin of the clock that captures it, ``pclk`` for the APB
inputs. Because the top's registers see ``clk`` about 750 ps after the pin
at SS, its inputs carry negative setup and large positive hold values
relative to the pin (``book_valid``: setup -359.6 ps, hold +478.7 ps at
SS). No tool outside the abstract stage has read the top's views yet.

2. Outline and pins
===================

The block is an L made from a rectangle of 2\ *a* x *a* whose north-east
quarter belongs to the curve-build block. Section 9.2 of the specification
gives the three rules that set *a*. As built, each slice is 135.864 x
176.58 um and the height rule binds. It gives 2 x (1.08 + 176.58 + 40) =
435.32 um, which snapped up to a multiple of 1.08 um makes *a* 436.32 um.
The die is therefore 872.64 x 436.32 um (380,750 um\ :sup:`2`, run 28).
With the origin at the die's south-west corner, the notch spans x = 436.32
to 872.64 um and y = 218.16 to 436.32 um.

The place-and-route tools need a rectangular die, so the block's LEF outline
is the whole rectangle. The floorplan obstructs M1 to M9 over the notch and
places no row, cell or bump there, so that the LEF carries the notch as an
obstruction on every layer. The chip floorplan must let the curve-build
block overlap the block's outline in the notch and nowhere else.

Table 2 gives the edge and layer of every signal pin of the top, as its
floorplan places them. The notch's west and south edges are its two inner
edges. With ``SLICES`` = 6, slices 0 to 2 form the west branch and slices 3
to 5 the east branch.

.. table:: Table 2. Top pin edges and layers

   ======================================  ==========================================  =====
   Ports                                   Edge                                        Layer
   ======================================  ==========================================  =====
   ``curve_valid``, ``curve_ready``,       Notch's west edge, upward from 2 um above   M4
   ``curve_data[30:0]``                    the inner corner, one pin every 0.192 um
   ``curve_data[63:31]``                   Notch's south edge, eastward from 2 um      M5
                                           beside the inner corner, one pin every
                                           0.192 um
   ``quote_*``                             West edge, within the spine's height        M4
   ``scan_in`` and ``scan_out`` bits 0     West edge, within the spine's height        M4
   to 35 and 72 to 81 (west branch and
   the top's own chains)
   ``scan_in`` and ``scan_out`` bits 36    East edge, within the spine's height        M4
   to 71 (east branch)
   ``book_*``, ``apb_*``, ``clk``,         South edge, under the logic column          M5
   ``pclk``, ``rst_n``, ``presetn``,
   ``scan_en``
   ======================================  ==========================================  =====

The top routes its signals on M1 to M7 and covers the whole L with M8 and M9
power straps, so the chip routes no signal over the block.

3. Port timing
==============

The port budgets hold at both ends of each interface. For an input of the
block, the budget is the delay that the chip may spend from its launching
register's clock pin to the block's pin. For an output, it is the delay that
the chip may spend from the block's pin to its capturing register, setup
included. Table 3 gives the budgets, which the top's SDC sets as its maximum
input and output delays in each mode.

.. table:: Table 3. Port budgets of ``cpe_top``

   ====================  ==================================  =====  ===========  ===========
   Interface             Ports                               Clock  Mode         Mode
                                                                    ``func``     ``shift``
   ====================  ==================================  =====  ===========  ===========
   Curve ingress         ``curve_*``                         clk    320 ps       320 ps
   Quote egress          ``quote_*``                         clk    455 ps       455 ps
   Book load             ``book_*``                          clk    410 ps       410 ps
   APB                   ``apb_*``                           pclk   4.0 ns       4.0 ns
   Scan, ``clk``         ``scan_en``, ``scan_in`` and        clk    320 ps       5.0 ns
   chains                ``scan_out`` bits 0 to 80
   Scan, ``pclk``        ``scan_in[81]``, ``scan_out[81]``   pclk   5.0 ns       5.0 ns
   chain
   ====================  ==================================  =====  ===========  ===========

The budgets assume a ``BUFx2_ASAP7_75t_L`` driving each input and 10 fF on
each output. A weaker driver or a heavier load takes its extra delay from the
chip's side of the budget. The minimum input and output delay is 0 ps on
every port, so the block meets hold by itself and the chip's side needs only
a minimum delay that is not negative. The raw resets ``rst_n`` and
``presetn`` reach only their synchronizers, within one ``clk`` period.

The budgets count from the mean clock arrival at the top's own registers,
which sign-off placed 752 ps after the ``clk`` pin at SS on run 27's top and
386.7 ps after it at FF on run 28's (runs/28). Each register counts there
with its clock arrival midway between the early and the late arrival, so
the reference lies below the late arrivals of Table 4. The chip's registers
on the other side of each interface must see the clock at that time for the
budgets to hold. In ``7_final.sdc`` the reference is the clock pin of the register
nearest that mean, which run 28's final stage chose as
``u_spine.gen_slot[2].u_final.q[100]_reg/CLK`` for ``clk`` and
``u_apb_bridge.held_wdata[11]_reg/CLK`` for ``pclk``.

The curve ingress budget is the tightest, so the curve-build block should
launch its beat and capture ``curve_ready`` in registers at the notch's inner
edges, next to the block's pins.

4. Clock
========

``clk`` enters at its pin on the south edge under the logic column. The trunk
rises in the column on BUFx24 stages to a corner buffer halfway up the spine,
runs west and east along the spine, and ends at a tap beside each slice's
``clk`` pin (specification, section 10). ``pclk`` enters on the same edge and
clocks only the APB register block. The two clocks are asynchronous.

Table 4 gives the clock arrival after each level's ``clk`` pin at its
register and memory clock pins, as the project's clock-tree check measures it
with extracted parasitics, one corner a session.

.. table:: Table 4. Clock insertion delay in ps

   ===============  ======  ========  ======  ======  ======
   Level            Corner  Earliest  Mean    Latest  Run
   ===============  ======  ========  ======  ======  ======
   ``cpe_top``      SS      624.1     752.7   804.5   29
   ``cpe_top``      FF      387.2     459.0   493.6   29
   ``cpe_slice``    SS      320.0     344.3   368.8   26
   ``cpe_slice``    FF      183.8     198.4   222.4   26
   ===============  ======  ========  ======  ======  ======

The top's figures are those of its 5,277 ``clk`` register clock pins. The
62 ``pclk`` registers see their clock 84.2 to 85.9 ps after ``pclk`` at SS
and 48.1 to 50.0 ps at FF. The top's earliest ``clk`` pin is a book
register of the spine, and its latest is
``u_spine.gen_slot[1].u_final.q[0]_reg/CLK`` at both corners.

The top's tree is not balanced over every sink. The spine's book registers
are clocked about 100 ps early and the book stage's ``received`` registers
one buffer stage late on purpose (specification, section 10), and the spread
over the top's ``clk`` registers is 180.4 ps at SS and 106.5 ps at FF (run
29).

The chip's clock tree drives the ``clk`` pin as a leaf of its own tree and
balances it against the reference arrival of section 3, to which the port
budgets refer. The top's Liberty model carries this latency in its
constraint values (section 1).

5. Resets
=========

The chip provides the two resets of Table 5. Both are active low and may be
asynchronous at the pin, because each is synchronized inside the block in its
own domain. Section 8.2 of the specification derives the minimum lengths.

.. table:: Table 5. Resets to provide

   ===========  ======  =================================================
   Reset        Domain  Minimum low time
   ===========  ======  =================================================
   ``rst_n``    clk     44 ``clk`` periods, 40 ns in mode ``func``
   ``presetn``  pclk    4 ``pclk`` periods, 40 ns
   ===========  ======  =================================================

Both clocks must run while either reset is asserted, because the resets are
applied synchronously inside the block. The resets may be asserted and
released in any order and together. A power-up runs as follows.

1. Start ``clk`` and ``pclk`` and assert ``rst_n`` and ``presetn``.
2. Hold each reset low for at least its time in Table 5 with both clocks
   running.
3. Release both resets in either order. No interface accepts a transfer
   before the third edge of its clock after its reset rises (interface
   specification, Table 7). ``RESET_STATUS`` reads 0 once the ``pclk``
   domain has seen the ``clk`` domain leave its reset.
4. Load every lane's book over the book port, arm a full revaluation through
   ``CONTROL``, and send the curve as one tick, whose commit runs the full
   revaluation.

A reset of the ``clk`` domain alone empties every lane, so step 4 follows it
too. What a reset of either domain alone does at the ports is given in
section 7 of the interface specification.

6. Power
========

The block has one supply pair, ``VDD`` and ``VSS``. Each slice brings them
out as M6 pins, which the top joins with M7 straps. The top defines no supply
pin shapes of its own and is fed from the chip's bumps onto its M9 straps, as
sign-off's drop analysis feeds it. Table 6 gives the connection and the load.

.. table:: Table 6. Power connection and load

   ================================  ================================================
   Item                              Value
   ================================  ================================================
   Top straps under the bumps        M8 and M9, 1.9 um wide, one strap of each rail
                                     every 6.0 um, over the whole L
   Bump sites                        Every 50 um in both directions on each rail,
                                     the two rails offset by half a pitch, none
                                     over the notch
   Feed points                       Three on each M9 strap of the bump's rail under
                                     its 16 um pad, 900 on VDD and 816 on VSS
                                     (run 27)
   Power of the block                580.35 mW, with 94.89 mW in each slice
                                     (runs 28 and 26)
   Current per rail                  About 0.83 A at the 0.70 V of the drop
                                     analysis, about 0.14 A for each slice
   Static IR drop, top               1.55% on VDD and 1.20% on VSS against 1.75%
                                     (run 28)
   Static IR drop, slice             0.41% against 0.75% (run 27)
   ================================  ================================================

The top's drop is counted from the bumps and the slice's from its M6 pins.
The two add up within the 2.5% per rail of the specification (section 11),
to 1.956% on VDD at slice 5 and 1.594% on VSS at slice 3
(``checks/ir_sum.py``, run 29). The chip's own drop above the bumps is not part of it. The power and the
drops are estimates, because the SRAM power is the specification's 4 mW per
``fakeram_256x64`` and 2 mW per ``fakeregfile_64x64`` at full rate, and the
activity comes from a simulation without cell delays.

7. Scan and test mode
=====================

The block is full scan with the scan ports of Table 7. Every chain shifts in
mode ``shift``, in which both clocks run at 10 ns with ``scan_en`` high.
``scan_en`` also drives the test enable of every clock gate, so the gates stay
open while it is high.

.. table:: Table 7. Scan chains at the block's ports

   ==================================  ===============================  ==========================
   Chains                              Content                          Flops per chain
   ==================================  ===============================  ==========================
   0 to 12 x ``SLICES`` - 1            Slice chains, twelve per slice.  491 (run 13)
                                       Chain 12 *s* + *c* is chain *c*
                                       of slice *s*.
   12 x ``SLICES`` to 12 x ``SLICES``  The top's own ``clk`` chains,    586 or 587, 5,339 scan
   + 8                                 nine                             flops on the top's ten
                                                                        chains (run 29)
   12 x ``SLICES`` + 9                 The top's ``pclk`` chain         62 (run 16)
   ==================================  ===============================  ==========================

No chain holds more than 700 flops. Each scan flop passes its scan data
inverted, so a chain of odd length inverts the data from ``scan_in`` to
``scan_out``. The netlist of each level lists the order of its chains. The
scan shift simulation passed all 82 chains of the top with ``SLICES`` = 6 in
run 29.

In mode ``func`` the tester must hold the ``clk`` chains' ``scan_in`` ports
still. The block's functional SDC holds them at 0 by case analysis and
leaves those chains' ``scan_out`` ports untimed, so the chip's functional
constraints must not time them either. Mode ``shift`` times every scan
port at 100 MHz.

8. Slice count
==============

The ``SLICES`` parameter of ``cpe_top`` sets the number of slices, from 6 to
8. It is 6, set after the first synthesis (specification, section 13). Table
8 lists what it changes at the block's boundary.

.. table:: Table 8. Boundary effects of ``SLICES``

   ===============================  ==========================================
   Item                             Effect
   ===============================  ==========================================
   Instrument numbers on quotes     Below ``SLICES`` x 256
   ``ID`` register                  Reads the value of ``SLICES``
   ``scan_in`` and ``scan_out``     12 x ``SLICES`` + 10 bits
   Outline                          Slots are filled from the inner corner
                                    outward
   Size                             Each slice removed takes away one slice's
                                    cells and macros
   ===============================  ==========================================

9. Caveats of the views
=======================

The macros inside the block are the kit's ``fakeram_256x64`` and
``fakeregfile_64x64``. Their timing views are typical only, so every timing
figure of a path through a macro is an estimate, and so are the Liberty
models of both levels and the power figures of Table 6.

The Liberty models are written from an SDC without the clock port's driving
cell, one corner per session, so that each corner keeps its own
clock-to-output arcs. Each output arc is followed by a copy whose delays are
those of the output's earliest arrival, marked by ``sdf_cond : "1'b1"``
alone. A timer that reads the model then takes the earliest arrival for hold
and the latest for setup. A timer that merges the two arcs into one reads the
latest for both, which hides hold misses at the receiving registers (about
121 ps on ``qt_data`` at FF, run 24).

The setup and hold values of each input are measured again after the model
is written, with the SDC's derates and without uncertainty, from an input
delay of 0 at input transitions of 5, 20, 40, 70 and 110 ps, and stand in the
model as tables over the input's transition. The timing model writer takes
underated delays, and a timer that reads the model derates only its delay
arcs, so the writer's own values left out the on-chip variation of the paths
inside the slice (``bk_data[62]`` falling setup, -14.2 ps as written and
27.2 ps at 5 ps of transition with the derates). Timed through these views,
run 28's top came within 3 ps of flat timing (Table 9).

.. table:: Table 9. Worst slack through the slice views and flat, run 28

   ==============================  ============  ============
   Check                           Views         Flat timing
   ==============================  ============  ============
   Setup at SS, into the slices    14.99 ps      17.0 ps
   Hold at FF, into the slices     32.05 ps      30.5 ps
   Hold at FF, out of the slices   13.24 ps      16.0 ps
   ==============================  ============  ============

``7_final.sdc`` is written by a session that holds both corners, so it
carries both end-of-life factors at once, cells late x 1.113 and early
x 0.912 and nets x 1.05 and x 0.95. A timer that times one corner a session,
as sign-off does, must read ``constraints/<level>.<mode>.sdc`` instead, with
the Tcl variable ``SIGNOFF_ROLE`` set to ``slow`` or ``fast``. Those files
take their port reference from ``at_mean_arrival``, one of the sign-off
command's SDC procedures, so they are read where that command is
installed. No SDC of mode ``shift`` is written from the final database.

The clock trunks of both levels still run partly below M5, and neither level
keeps the clock routing rule (design review, findings C5 and C6), so the
long-life rule on the clock trunks is not met by the views as delivered.

10. Hand-off package
====================

The package for chip integration is made by ``make handoff`` in
``build/handoff/``, with one folder per level, and is checked by ``make
handoff-check``. Table 10 lists what each level's folder contains.

.. table:: Table 10. Content of ``build/handoff/<level>/``

   ====================================  ==========================================
   File                                  Content
   ====================================  ==========================================
   ``7_final.odb``                       Final database
   ``7_final.gds``, ``<level>.lef``,     Hand-off views of Table 1
   ``<level>.slow.lib``,
   ``<level>.fast.lib``,
   ``<level>.typical.lib``,
   ``7_final.v``,
   ``7_final.slow.spef``,
   ``7_final.fast.spef``,
   ``7_final.sdc``
   ``<level>.func.sdc``,                 SDC sources of both modes, which the
   ``<level>.shift.sdc``                 timing reports read
   ``clock_layers.rpt``                  Clock-layer report of ``make checks``
   ``timing/<mode>_slow.rpt``            Derated setup report at SS
   ``timing/<mode>_fast.rpt``            Derated hold report at FF
   ====================================  ==========================================

Beside the two folders, ``timing_summary.rpt`` gives one line per level,
mode and check, and ``MANIFEST`` gives the path, size and md5 of every other
file in the package.

The target copies the files as they stand and starts no flow stage and no
check. Any missing file stops it, the clock-layer report included, so
``make views`` and ``make checks`` must have run for each level first.

Each timing report is written by ``flow/common/handoff_timing.tcl`` in a
session of its own, with one corner and one mode, because a session that
holds both corners applies both end-of-life factors (section 9). The
session reads the level's netlist and SPEF from the package, the kit's
Liberty files of the corner and, at the top, the slice's LEF and Liberty
from the package. It then sources the mode's SDC with ``SIGNOFF_ROLE`` set
to the corner, as sign-off does. The report opens with the corner, the mode,
the derates and uncertainty in force as read back from the timer, and the
md5 of every input file. It then gives WNS, TNS and the failing endpoints,
the worst paths to 20 endpoints of each path group, printed to 0.001 ps,
the clock latency and skew of each clock, and the pins over their maximum
slew or capacitance. At the top, each slice's ``clk`` pin counts with the
clock tree latency of the slice's Liberty view. The script fails when an input is missing, the level,
corner or mode is unknown, a driver with loads has no parasitics, or a
section comes out empty.

``make handoff-check`` fails when a listed file is missing, empty or differs
in size or md5, or when a file is not listed. ``make handoff-check-bad``
links a copy of the package file by file, removes ``cpe_slice/cpe_slice.lef``
and cuts ``cpe_top/7_final.sdc`` to half its length, and passes only when
the check rejects exactly those two files.

Table 11 gives the derated slack of run 32, on the layouts of runs 27 and
29. No pin was over its maximum slew or capacitance in any report. The
worst setup and hold slack of each level equal those of sign-off on the
same layouts in the runs table.

.. table:: Table 11. Derated slack in the hand-off reports, run 32

   =============  =========  =====  ======  ==========  ========
   Level          Mode       Check  Corner  WNS, ps     TNS, ps
   =============  =========  =====  ======  ==========  ========
   ``cpe_slice``  ``func``   Setup  SS      10.446      0
   ``cpe_slice``  ``func``   Hold   FF      12.198      0
   ``cpe_slice``  ``shift``  Setup  SS      9,118.582   0
   ``cpe_slice``  ``shift``  Hold   FF      12.198      0
   ``cpe_top``    ``func``   Setup  SS      3.026       0
   ``cpe_top``    ``func``   Hold   FF      4.696       0
   ``cpe_top``    ``shift``  Setup  SS      329.517     0
   ``cpe_top``    ``shift``  Hold   FF      4.696       0
   =============  =========  =====  ======  ==========  ========

In run 32, ``make handoff`` took 5 min 10 s with 2 threads and wrote 35
files (2.4 GB). The top's LEF and Liberty views were those that its abstract
stage wrote into a folder of its own in run 29, and the clock-layer reports
were those of run 29's own checks, which fail at both levels (section 9).
