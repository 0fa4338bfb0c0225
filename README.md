# umpqua-cpe

umpqua-cpe is the streaming curve-to-price engine of a rates auto-quoting
ASIC. It holds a 32-knot discount curve, turns each tick of knot updates into
per-interval delta pairs, and reprices a cash-flow book spread over six
pricing slices, each with two lanes, eight book SRAMs and four price banks.
Instruments that moved are quoted at the end of the tick. The design is built
in ASAP7 for the long-life grade at 1.1 GHz, as two levels: `cpe_slice`,
hardened once and placed six times, and `cpe_top`, an L-shaped top that holds
the curve store, the sequencer, the spines and the interfaces.

![Routed cpe_slice, run 21](runs/cpe_slice_route.png)

The design is **not signed off**. The slice was rebuilt with its stacked
book SRAMs one M4 track apart (run 21): its whole `signoff run` passes 27
checks, routing, DRC and LVS among them, and ends open on 39 slew pins at
SS (worst 120 ps). Its ECO, which now swaps drivers to faster flavours
and repairs on extracted parasitics, was run in run 23, but the full
re-route after it had not finished when the run was recorded. The top
was built in run 22 on run 21's slice views with a clock tree split into
register regions along the L, and finished in run 23 by a two-round ECO
on its extracted parasitics. Its last whole `signoff run` (run 22)
passed equivalence, the gate-level runs, crossings, grid, LVS, DRC,
power, IR drop, corners, SDC and exceptions; the timing checks on run
23's top leave slack, electrical, clocks and constrained open (setup
-93.5 ps over 37 endpoints, hold -14.1 ps at FF, 45 slew pins at SS, one
clock pin over the slew limit at TT, 18 unconstrained endpoints). The RTL
is frozen at commit c076bec (specification, section 14). After the freeze,
each quote merge node was given its own registered select per 16 data
bits, because the placed top's worst setup path ran from its one select
(runs/13, section 13.4).

![Routed cpe_top with six slices, run 23](runs/cpe_top_route.png)

## Targets and results

The table gives each target of the specification against the latest
measured figure, with the run and commit that made it.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Main clock, slice, SS 0.63 V 100 C with EOL derate | 909 ps | sign-off slack check passes: setup +10.2 ps, extracted | runs/21, 8b4d74f |
| Main clock, top | 909 ps | sign-off setup -93.5 ps in func at SS over 37 endpoints: `quote_ready` into the quote port's clock gate, the curve store's stage1 one-hot into stage2 (-86.6 ps) and `book_data` into the book stage; flat timing with the stitched SPEF -86.7 ps over 43 endpoints | runs/23, 57a897d |
| Hold at FF | met | slice: sign-off slack check passes, +12.2 ps; top: -14.1 ps over 11 endpoints in func, and -40.4 ps over 8 at SS in shift mode, after the two-round ECO; flat timing -64.9 ps over 576 | runs/21, runs/23 |
| Latency, last beat to first price write | 19 cycles | 17 edges in every slice | tests/latency, c076bec |
| Full revaluation, `reval_cycles` | 1,072 | 1,047 | bench workload, c076bec |
| Slice cells | 26,000 planned | 38,385 synthesized (sign-off count), 51,583 routed | runs/21 |
| Top cells, own logic | 15,000 planned | 18,205 synthesized, 43,087 placed | runs/12 |
| SLICES | 6 to 8 | 6 | specification, section 13 |
| Slice starting utilization, aspect | 53%, 1:1.3 | 53.3%, 135.86 x 176.58 um | runs/12, checks/utilization.tcl |
| Top outline | L, 2:1 | 872.64 x 436.32 um (runs/12); 52.61% of the L used on the finished top, fill left out | runs/12, runs/23 |
| Plain channels between slices | 12 um | 10.824 um | checks/channels.tcl, runs/08 |
| Scan chains | 700 flops | slice 12 x 491; top 9 x 565 to 566 and 1 of 62 (`pclk`) | runs/09, runs/13 |
| Clock skew at the slice's registers | port registers near the mean | sign-off clock checks pass; own check 48.9 ps at SS and 38.5 ps at FF against 45 ps | runs/21 |
| Clock trunks, no wire below M5 | none | 207 of 961 trunk nets below M5 on the finished slice, 142 of 490 on the top | runs/21, runs/23, checks/clock_layers.tcl |
| Static IR drop, slice share | 0.75% | sign-off IR check passes (estimate: SRAM power from the plan) | runs/21 |
| Static IR drop, top share | 1.75% | sign-off IR check passes: 0.48% VDD, 0.57% VSS from the bump feed points (slice power from its views, an estimate) | runs/22 |
| SLVT share | 28% | 1.2% of the slice's 51,583 cells, 4.1% of the top's 29,667 | runs/21, runs/23 |
| Maximum transition, data and clock | 90 ps, 60 ps | slice: 39 pins over at SS, worst 120 ps (its ECO unfinished); top: 45 pins over at SS, worst 228.8 ps, and 1 clock pin over 60 ps at TT (74.9 ps) | runs/21, runs/23 |
| Mutants, top draw | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | bench at 47f2593, e7d5a9f |
| Mutants, slice draw | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 with the slice-port bench; 27 of 30 by the top-level bench alone | `signoff run --only mutants` at 2fcc4f0 |
| Coverage, lines and branches | 90% | 100% and 100% | bench at 47f2593 |
| DRC, LVS, whole `signoff run` | pass | slice: SIGNOFF OPEN, 27 passed, open: electrical; top (run 22): SIGNOFF FAIL, 21 passed, routing, DRC and LVS among them; open: slack, electrical, clocks, constrained; failed: levels (the slice is not signed off). Run 23's top had its timing checks only | runs/21, runs/22, runs/23 |


## Using it

The tools the project needs are on the `chip` machine image: the `signoff`
command (the project's sign-off), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout and Python 3 with `docutils`. The ASAP7
platform is read where it is installed (`$FLOW_HOME/platforms/asap7`).

| Command | What it does |
|---|---|
| `make check` | The test command: bench, coverage and mutants through `signoff`, the latency, four-state and scan shift simulations, the technology check and its bad input, the slice through placement with its floorplan check, and `signoff --early` on both levels |
| `make place LEVEL=cpe_slice` | One level up to a stage (`synth`, `floorplan`, `pdn`, `place`, `cts`, `route`, `eco`, `final`, `abstract`); `ECO_REPAIR=0` leaves out the ECO's repair, `ECO_ROUNDS` sets its rounds (two at the top, one at the slice) |
| `make views LEVEL=cpe_slice` | The hand-off views of a level: GDS, LEF, Liberty at each corner, netlist, SPEF and SDC |
| `make signoff` | Both levels to their views, `signoff run` of the slice and then the top, and the project's own scripts |
| `make checks LEVEL=...`, `make checks-bad` | Clock layers, clock skew and insertion delay, SLVT share, and each on its bad input |
| `make checks-top`, `make checks-top-bad` | Channels, utilization of the slice and the L, flat timing of both levels, and each on its bad input |
| `tests/scan/run.sh LEVEL` | Scan shift simulation through every chain of a level |
| `python3 tests/gen_cases.py` | Regenerates the bench's cases from the model |

`build/` may be a link to a cache folder. Stages rerun when the content of
their inputs changes. A stage saves its database, so a change reruns only
the stages after it.

The `signoff` command measures most targets. The project's own scripts cover
the rest: the scan shift simulation (`tests/scan`), the four-state Icarus run
(`tests/fourstate`), the latency test (`tests/latency`), flat timing across
both levels, the clock layer report, clock skew and insertion delay, the SLVT
share, slice and top utilization, and the channel rule (`checks/`). Each is
seen to fail on a bad input under `tests/cases/`.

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

- Top timing (runs/23): setup misses at SS in functional mode run from
  `quote_ready` into the quote port's clock gates, whose logic was placed
  about 190 um from its pins (a placement region beside the west edge is
  the planned fix), from the curve store's stage1 one-hot into stage2,
  and from `book_data` into the book stage. Hold misses 11 endpoints by
  up to 14.1 ps at FF, and 8 scan paths by up to 40.4 ps at SS in shift
  mode. The clk chains' scan ports are held or untimed in functional mode
  (constraints/cpe_top.func.sdc), as they carry data only in shift mode.
- Top slew: 45 pins over the limit at SS and one clock pin over 60 ps at
  TT after the two-round ECO; each round's repair precedes its full
  re-route, which moves the parasitics again.
- The route stage reads the SDC with the database, before any parasitics,
  so its port budgets count from the register nearest a mean of wireless
  clock arrivals; the ECO reads it again on extracted parasitics (run 22),
  the route stage does not yet.
- Slice: 39 slew pins. Its ECO swaps five drivers to faster flavours and
  buffers the rest, but the full re-route after it had not finished in
  run 23. The slice's tree stage was built before a later edit of
  `flow/common/scan_reorder.tcl`, so `make` runs it again from the
  committed files.
- The ECO routes every signal net again when its repair changes a cell
  beyond a flavour swap: removing only the changed nets' wires did not
  keep the router to them (runs/22, runs/23).
- The top's second ECO round was run by hand on the first round's
  database after a name clash stopped it (fixed in 57a897d); make runs
  both rounds from the routed top.
- Clock skew: the finished slice has the balanced tree of run 14 (own
  check 48.9 ps at SS against 45 ps; sign-off's clock checks pass, run 21).
  The top's port registers now lie within sign-off's limit of their mean
  (runs/22).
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
- Flat timing reads one stitched SPEF of both levels: on run 23's top,
  setup -86.7 ps and hold -64.9 ps over 576 endpoints at FF, not yet read
  path by path. The scan shift simulation passes on run 23's top (82
  chains).
- Own clock checks on run 23's top: 142 of 490 trunk nets below M5, and
  skew over every register 709.7 ps at SS.
- `make check` took about 17 minutes on a clean clone with an empty HOME at 57a897d, beside two routers, with 15 steps passed.
