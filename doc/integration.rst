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

Table 1 lists the hand-off views. ``make views LEVEL=<level>`` builds every
view of a level under ``build/<level>/``, where ``<level>`` is ``cpe_slice``
or ``cpe_top``: ``7_final.gds``, ``<level>.lef``, ``<level>.slow.lib`` and
``<level>.fast.lib``, ``7_final.v``, ``7_final.slow.spef`` and
``7_final.fast.spef``, and ``7_final.sdc``, which holds the functional
constraints as the finishing stage read them. The constraints of both modes
are in ``constraints/``.

.. table:: Table 1. Hand-off views of each level

   ============  ==========================================================
   View          Content
   ============  ==========================================================
   GDS           Routed layout with the macros' and cells' layouts merged
   LEF           Abstract with the outline, pins, obstructions and supply
                 pins
   Liberty       Timing model at each signoff corner, written from the
                 routed design
   Netlist       Final Verilog netlist, with the scan chains stitched
   SPEF          Extracted parasitics at each signoff corner
   SDC           Constraints of modes ``func`` and ``shift``
   ============  ==========================================================

The Liberty models are written from an SDC without the clock port's driving
cell, one corner per session, so that each corner keeps its own
clock-to-output arcs. Each output arc is followed by a copy whose delays
are those of the output's earliest arrival, marked by ``sdf_cond :
"1'b1"`` alone, so that a timer that reads the model takes the earliest
arrival for hold and the latest for setup; a timer that merges the two
arcs into one reads the latest for both, which hides hold misses at the
receiving registers (about 121 ps on ``qt_data`` at FF, run 24).

The setup and hold values of each input are measured again after the model
is written, with the SDC's derates and without uncertainty, from an input
delay of 0 at input transitions of 5, 20, 40, 70 and 110 ps, and stand in the
model as tables over the input's transition. The timing model writer takes
underated delays, and a timer that reads the model derates only its delay
arcs, so the writer's own values left out the on-chip variation of the
paths inside the slice (``bk_data[62]`` falling setup: -14.2 ps as written,
27.2 ps at 5 ps of transition with the derates). The macros inside the
block are the kit's
``fakeram_256x64`` and ``fakeregfile_64x64``. Their views are typical only,
so every timing figure of the block is an estimate in that respect.

2. Clocks and resets
====================

The chip provides the two clocks and two resets of Table 2. Their periods and
the reset lengths are given in sections 8.1 and 8.2 of the specification.

.. table:: Table 2. Clocks and resets to provide

   ===========  ============================================================
   Port         Requirement
   ===========  ============================================================
   ``clk``      Main clock, at the pin on the south edge of the logic column
   ``pclk``     APB clock, asynchronous to ``clk``, the same clock as the
                APB master's
   ``rst_n``    Active low, may be asynchronous, at least its minimum length
   ``presetn``  Active low, may be asynchronous, at least its minimum length,
                the same reset as the APB master's
   ===========  ============================================================

Both clocks must run while either reset is asserted, because the resets are
synchronized and applied synchronously inside the block. The resets may be
asserted and released in any order. In mode ``shift`` both clocks run at the
shift period with ``scan_en`` high.

The block's clock tree is balanced inside the block. The chip's clock tree
drives the ``clk`` pin as a leaf of its own tree and balances against the
block's insertion delay, which the Liberty model gives.

3. Port timing
==============

The port budgets of section 12.2 of the specification hold at both ends of
each interface and are counted from the mean clock arrival. For an input of
the block, the budget is the delay that the chip may spend from its launching
register to the pin. For an output, it is the delay that the chip may spend
from the pin to its capturing register. The block meets its side with the
driver and load given in the same section.

The curve ingress budget is the tightest, so the curve-build block should
launch its beat and capture ``curve_ready`` in registers at the notch's inner
edges, next to the block's pins.

4. Floorplan
============

The block is an L made from a rectangle of 2\ *a* x *a*. Its size is derived
in section 9.2 of the specification. The north-east quarter of that rectangle
is not part of the block and belongs to the curve-build block, whose outputs
reach the curve ingress pins on the notch's two inner edges. The chip must
place the curve-build block in the notch. Table 17 of the specification gives
the pin edges.

The place-and-route tools need a rectangular die, so the block's LEF outline
is the whole rectangle, with every layer obstructed over the notch. The chip
floorplan must let the curve-build block overlap the block's outline in the
notch and nowhere else.

The block uses the routing layers of Table 18 of the specification. M8 and M9
carry its power straps over the whole L, so the chip routes no signal over
the block.

5. Power
========

The block is fed from M8 and M9 straps over the whole L, and from the chip's
bumps above them. Table 3 gives what the chip must provide.

.. table:: Table 3. Power connection

   ================================  ==========================================
   Item                              Requirement
   ================================  ==========================================
   Supply layers at the boundary     M8 and M9 straps of the block
   Bump sites                        Over the whole L, on the pitch and offset
                                     of section 11 of the specification
   Source points                     On the M9 straps, under each bump's pad
   ================================  ==========================================

The static IR-drop limit of each rail is shared between the slice and the
top as given in section 11 of the specification, with the drop counted from
the bump. The chip's own drop above the bumps is not part of it.

6. Scan
=======

The block is full scan with the scan ports of Table 4. Every chain shifts in
mode ``shift``, with ``scan_en`` high. ``scan_en`` also drives the test enable
of every clock gate, so the gates stay open while it is high.

.. table:: Table 4. Scan chains at the block's ports

   ==================================  =========================================
   Chains                              Content
   ==================================  =========================================
   0 to 12 x ``SLICES`` - 1            Slice chains, twelve per slice
   12 x ``SLICES`` to 12 x ``SLICES``  The top's own ``clk`` chains, nine
   + 8
   12 x ``SLICES`` + 9                 The top's ``pclk`` chain
   ==================================  =========================================

The chain lengths are limited as given in section 8.4 of the specification.
The netlist of each level lists the order of its chains.

In mode ``func`` the tester must hold the ``clk`` chains' ``scan_in`` ports
still. The block's functional SDC holds them at 0 by case analysis and
leaves those chains' ``scan_out`` ports untimed, so the chip's functional
constraints must not time them either. Mode ``shift`` times every scan
port at 100 MHz.

7. Slice count
==============

The ``SLICES`` parameter of ``cpe_top`` sets the number of slices, from 6 to
8. It is 6, set after the first synthesis (specification, section 13). Table
5 lists what it changes at the block's boundary.

.. table:: Table 5. Boundary effects of ``SLICES``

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
