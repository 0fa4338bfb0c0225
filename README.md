# umpqua-cpe

umpqua-cpe is the streaming curve-to-price engine of a rates auto-quoting
ASIC. It holds a 32-knot discount curve, turns each tick of knot updates into
per-interval delta pairs, and reprices a cash-flow book spread over six
pricing slices, each with two lanes, eight book SRAMs and four price banks.
Instruments that moved are quoted at the end of the tick. The design is built
in ASAP7 for the long-life grade at 1.1 GHz, as two levels: `cpe_slice`,
hardened once and placed six times, and `cpe_top`, an L-shaped top that holds
the curve store, the sequencer, the spines and the interfaces.

![Routed cpe_slice, run 26](runs/cpe_slice_route.png)

The design is **not signed off**. The slice was rebuilt with its stacked
book SRAMs one M4 track apart (run 21): its whole `signoff run` passes 27
checks, routing, DRC and LVS among them, and ends open on 39 slew pins at
SS (worst 120 ps). Its ECO, which routes every signal net again, was run a
third time in run 25 and stopped again: its router converges several times
more slowly than the route stage's on the same guides, for a cause not yet
found. The top of run 24 was finished in run 25 by an ECO on its routed
database (2,654 hold buffers, 122 slew buffers, a full re-route that left
20 markers in the clock corner) and a second round that only swaps cells
for another flavour and routes nothing. Flat timing of both levels then
gives setup -33.6 ps over 7 endpoints at SS and hold -20.7 ps over 14 at
FF (run 24: -65.8 ps over 41 and -71.5 ps over 1,168). Run 25's whole `signoff run` of the top gives setup -0.9 ps over 1 endpoint at SS, hold -20.7 ps over 13 endpoints at FF, 125 slew pins at SS and 3 clock pins over 60 ps at TT, and fails routing and LVS on the router's 20 markers (5 shorts) where the clock trunk turns at the logic column's corner; its DRC check had not ended when this was written (runs/25). The
RTL is frozen at commit c076bec (specification, section 14). After the
freeze, each quote merge node was given its own registered select per 16
data bits, because the placed top's worst setup path ran from its one
select (runs/13, section 13.4).

![Routed cpe_top with six slices, run 25](runs/cpe_top_route.png)

## Targets and results

The table gives each target of the specification against the latest
measured figure, with the run and commit that made it.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Main clock, slice, SS 0.63 V 100 C with EOL derate | 909 ps | sign-off slack check passes: setup +10.4 ps, extracted | runs/26, 5288608 |
| Main clock, top | 909 ps | sign-off setup -0.9 ps in func at SS over 1 endpoint (`book_data[10]` into the book stage), after the ECO and its flavour round; flat timing -33.6 ps over 7 endpoints | runs/25, 88b218f |
| Hold at FF | met | slice: sign-off slack check passes, +12.2 ps; top: sign-off -20.7 ps over 13 endpoints at FF, -17.4 ps over 2 at SS, mostly scan hops in the curve store; flat timing -20.7 ps over 14 | runs/21, runs/25 |
| Latency, last beat to first price write | 19 cycles | 17 edges in every slice | tests/latency, c076bec |
| Full revaluation, `reval_cycles` | 1,072 | 1,047 | bench workload, c076bec |
| Slice cells | 26,000 planned | 38,385 synthesized (sign-off count), 51,591 routed | runs/26 |
| Top cells, own logic | 15,000 planned | 18,205 synthesized, 43,087 placed | runs/12 |
| SLICES | 6 to 8 | 6 | specification, section 13 |
| Slice starting utilization, aspect | 53%, 1:1.3 | 53.3%, 135.86 x 176.58 um | runs/12, checks/utilization.tcl |
| Top outline | L, 2:1 | 872.64 x 436.32 um (runs/12); 52.54% of the L used on the routed top, fill left out | runs/12, runs/24 |
| Plain channels between slices | 12 um | 10.824 um | checks/channels.tcl, runs/08 |
| Scan chains | 700 flops | slice 12 x 491; top 9 x 565 to 566 and 1 of 62 (`pclk`) | runs/09, runs/13 |
| Clock skew at the slice's registers | port registers near the mean | sign-off clock checks pass; own check 48.8 ps at SS and 38.6 ps at FF against 45 ps | runs/26 |
| Clock trunks, no wire below M5 | none | 207 of 961 trunk nets below M5 on the finished slice, 154 of 506 on the top | runs/21, runs/25, checks/clock_layers.tcl |
| Static IR drop, slice share | 0.75% | sign-off IR check passes (estimate: SRAM power from the plan) | runs/21 |
| Static IR drop, top share | 1.75% | sign-off IR check passes: 0.48% VDD, 0.57% VSS from the bump feed points (slice power from its views, an estimate) | runs/22 |
| SLVT share | 28% | 1.2% of the slice's 51,583 cells, 3.5% of the top's 30,387 | runs/21, runs/25 |
| Maximum transition, data and clock | 90 ps, 60 ps | slice: 39 pins over at SS, worst 120 ps (its ECO stopped); top after its ECO: 125 pins over at SS, worst 228.3 ps at `wire9435/A`; clock pins at TT: 3 over 60 ps (101.7 ps) | runs/21, runs/25 |
| Mutants, top draw | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | bench at 47f2593, e7d5a9f |
| Mutants, slice draw | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 with the slice-port bench; 27 of 30 by the top-level bench alone | `signoff run --only mutants` at 2fcc4f0 |
| Coverage, lines and branches | 90% | 100% and 100% | bench at 47f2593 |
| DRC, LVS, whole `signoff run` | pass | slice (run 21): SIGNOFF OPEN, 27 passed, open: electrical; top (run 25, whole run): routing and LVS fail on the ECO router's 20 markers (5 shorts, no opens); open: slack, electrical, clocks; 21 other checks pass; DRC had not ended when this was written | runs/21, runs/25 |


## Using it

The tools the project needs are on the `chip` machine image: the `signoff`
command (the project's sign-off), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout and Python 3 with `docutils`. The ASAP7
platform is read where it is installed (`$FLOW_HOME/platforms/asap7`).

| Command | What it does |
|---|---|
| `make check` | The test command: bench, coverage and mutants through `signoff`, the latency, four-state and scan shift simulations, the technology check and its bad input, the two-arc view case in both timers and its bad input, the slice through placement with its floorplan check, and `signoff --early` on both levels |
| `make place LEVEL=cpe_slice` | One level up to a stage (`synth`, `floorplan`, `pdn`, `place`, `cts`, `route`, `eco`, `final`, `abstract`); `ECO_REPAIR=0` leaves out the ECO's repair, `ECO_ROUNDS` sets its rounds (three at the top, one at the slice) |
| `make views LEVEL=cpe_slice` | The hand-off views of a level: GDS, LEF, Liberty at each corner, netlist, SPEF and SDC |
| `make signoff` | Both levels to their views, `signoff run` of the slice and then the top, and the project's own scripts |
| `make checks LEVEL=...`, `make checks-bad` | Clock layers, clock skew and insertion delay, SLVT share, and each on its bad input |
| `make checks-top`, `make checks-top-bad` | Channels, utilization of the slice and the L, flat timing of both levels, the top timed through the slice views against flat timing, and each on its bad input |
| `tests/scan/run.sh LEVEL` | Scan shift simulation through every chain of a level |
| `python3 tests/gen_cases.py` | Regenerates the bench's cases from the model |

`build/` may be a link to a cache folder. Stages rerun when the content of
their inputs changes. A stage saves its database, so a change reruns only
the stages after it.

The `signoff` command measures most targets. The project's own scripts cover
the rest: the scan shift simulation (`tests/scan`), the four-state Icarus run
(`tests/fourstate`), the latency test (`tests/latency`), flat timing across
both levels, the clock layer report, clock skew and insertion delay, the SLVT
share, slice and top utilization, and the channel rule (`checks/`), and the
slice views' earliest arcs (`tests/views`). Each is seen to fail on a bad
input under `tests/cases/`.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | Verilog of both levels, one module per file; `rtl/macros/` the SRAM models |
| `model/` | bit-exact reference model |
| `tb/`, `tests/` | top-level and slice-port testbenches, case generator and cases, own simulations and checks |
| `constraints/` | SDC by level and mode |
| `flow/` | Tcl flow: technology set-up, synthesis, floorplan, power grid, placement, scan, clock tree, routing, ECO, finishing and views |
| `checks/` | own scripts for the targets that `signoff` does not measure |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `designs/` | design descriptions read by `signoff` |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records and layout pictures |

## Open items

- Top timing (runs/24): the top was finished from its routed database
  without its ECO, whose first round was stopped in its router. Setup
  misses at SS run inside the curve store (stage1 one-hot into stage2,
  whose clock gates hang on different branches of the top's tree) and
  from the sequencer into the curve store's pending clock gates. Hold,
  slew and clock slew wait for the ECO.
- Quote paths' hold: with the views' earliest arcs, the slices' quote
  outputs miss hold at the quote merge's local nodes by up to about 61 ps
  at FF, while setup at SS on the same paths leaves about 63 ps. The
  top's tree clocks those nodes about 116 ps after the slices' emit
  registers; balancing them to the slices, or padding the earliest path
  inside the slice, is the next step (runs/24, section 24.5).
- The flow's sessions hold both corners' derates, so the ECO's hold repair
  at FF reads the capture clock 1.113 late instead of 1.05, about 20 ps
  more pessimistic than sign-off (runs/24, section 24.1's session).
- The ECO routes every signal net again: removing only the touched nets'
  wires left the router on about 14,000 markers at the slice and stopped
  it at the top on a pin without access (runs/23, runs/24). At the slice
  a full re-route takes over two hours; the ECO now passes the route
  stage's pass limit on (not yet run).
- The route stage reads the SDC with the database, before any parasitics,
  so its port budgets count from the register nearest a mean of wireless
  clock arrivals; the ECO reads it again on extracted parasitics (run 22),
  the route stage does not yet.
- Slice: 39 slew pins (run 21). The slice's tree stage was built before a
  later edit of `flow/common/scan_reorder.tcl`, so `make` runs it again
  from the committed files.
- The top's stages were built on the slice views without earliest arcs
  up to routing and with the SDC before commit 8b346cc; both have changed
  since, so `make` builds the top again from its floorplan.
- Clock skew: the finished slice has the balanced tree of run 14 (own
  check 48.9 ps at SS against 45 ps; sign-off's clock checks pass, run 21).
  The top's own check reads 711.8 ps at SS over every register (run 24).
- The top's sign-off configuration takes its bump feed points as power
  sources from `signoff/cpe_top.power_sources.toml`, which the top's pdn
  stage writes and `make power-sources` copies; `make signoff` fails when
  the two differ.
- The clock rule is routed as double spacing at single width; the plan's
  double width breaks the kit's rectangle-only rule (run 11, specification
  section 10).
- Static IR drop: both levels pass sign-off's check (runs 21 and 22); the
  top's figure takes the slices' power from their views, an estimate.
- Mutants 5, 17 and 19 survive at 47f2593: no port-visible effect was found
  for 5 and 17, and 19 only changes quote order and timing, which the
  interface leaves free. They are listed with their analysis in the bench's
  history. After the quote merge change the draw moved, and 5, 17 and 20
  survive. Mutant 20 drops the ready of node 2's slice input while its output
  is held, and no port-visible effect was found for it.
- The slice's draw (`signoff/cpe_slice.toml`, default seed) left mutants 2,
  8, 11, 90, 101 and 109 alive under the top-level bench.
  Mutant 2, the lost write of pending entry 6 as left knot, is caught by the
  slice-port testbench `tb/cpe_slice_tb.sv`, because every knot 6 delta that
  the top sends with a beat of knot 7 is zero or has already come with a
  beat of knot 6.
  Mutant 8 inverts bit 10 of every start index entry of a load, and the lane
  compares the entries modulo 2,048, so no port sees it while each load ends
  with its close.
  Mutant 11 holds lane 0's product register gate open, which changes only
  power.
  Mutant 90 loads the emit unit's read instrument register in every cycle,
  but the register is only read in the cycle after an issue, when both hold
  the same value.
  Mutant 101 adds reads of lane 1's book SRAM 2 whenever the held load
  address points at it, and no record is ever taken from those reads.
  Mutant 109 adds reads of lane 0's book SRAM 1 at every stream read, which
  only turn into writes if a load meets a stream, and the slice's port rules
  exclude that.
- Cell counts stand above the plan: slice 38,397 synthesized against 26,000
  (two 41 x 35 multipliers per slice), top 18,205 against 15,000.
- Flat timing reads one stitched SPEF of both levels: on run 24's top,
  setup -65.8 ps and hold -71.5 ps over 1,168 endpoints at FF (paths out
  of the slices -59.1 ps). The scan shift simulation passes on run 24's
  top (82 chains).
- `make check` took about 19 minutes on a clean clone with an empty HOME at 2791b5a, beside one router, with 17 steps passed.
