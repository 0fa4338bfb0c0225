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

Both levels are **signed off** by their whole `signoff run`: the slice
ends SIGNOFF PASS with 28 checks passed (run 27, with the locked outline
goal; its layout is run 26's), and the top SIGNOFF PASS with 29 checks
passed (run 28, commit 712e725, on run 27's top after four more ECO
rounds): setup +3.0 ps at SS, hold +4.7 ps at FF, no pin over the slew
limit, static IR drop 1.55% on VDD and 1.20% on VSS against 1.75%, DRC,
LVS, routing, clocks and gate simulation among them. Those runs were made
stage by stage on `build/`, not by one `make signoff` from a clean
checkout, and three of the project's own checks still fail: flat timing
in shift mode at FF (-1.3 ps at one endpoint), the clock trunk layers and
the top's clock skew (Open items). The RTL is frozen at commit c076bec
(specification, section 14). After the freeze, each quote merge node was
given its own registered select per 16 data bits, because the placed
top's worst setup path ran from its one select (runs/13, section 13.4).

![Routed cpe_top with six slices, run 28: top cells grey, the spine's cells blue, clock trunk nets red and leaf nets orange](runs/cpe_top_route.png)

![Routed cpe_slice's clock, run 26: trunk nets red, leaf nets orange](runs/cpe_slice_clock.png)

The pictures are made by `flow/common/picture.py` (`-rd clock=1 -rd
cells=1 -rd spine=u_spine` for the top, `-rd clock=1` for the slice); a
clock net counts as trunk there when it reaches no register, clock gate,
memory or slice clock pin.

## Targets and results

The table gives each target of the specification against the latest
measured figure, with the run and commit that made it.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Main clock, slice, SS 0.63 V 100 C with EOL derate | 909 ps | sign-off slack check passes: setup +10.4 ps, extracted | runs/27, 7ab48ef |
| Main clock, top | 909 ps | sign-off slack check passes: setup +3.0 ps at SS; flat timing +3.0 ps at SS, paths into the slices +17.0 ps | runs/28, 712e725 |
| Hold at FF | met | slice: sign-off slack check passes, +12.2 ps; top: sign-off passes, +4.7 ps; flat timing +2.3 ps in func mode, -1.3 ps at 1 endpoint in shift mode (`quote_ready` into `u_quote_merge.u_port.out_valid_reg`) | runs/27, runs/28 |
| Latency, last beat to first price write | 19 cycles | 17 edges in every slice | tests/latency, c076bec |
| Full revaluation, `reval_cycles` | 1,072 | 1,047 | bench workload, c076bec |
| Slice cells | 26,000 planned; corrected plan 38,385 synthesized, 51,591 routed (specification, Table 28) | 38,385 synthesized (sign-off count), 51,591 routed | runs/26 |
| Top cells, own logic | 15,000 planned; corrected plan 18,190 synthesized, 30,856 routed | 18,190 synthesized, 30,856 routed | runs/28 |
| Design, 6 slices | 223,000 planned with 8 slices; corrected plan 248,500 synthesized, 340,402 routed | 248,500 synthesized, 340,402 routed | runs/26, runs/28 |
| SLICES | 6 to 8 | 6 | specification, section 13 |
| Slice starting utilization, aspect | 53%, 1:1.3 | 53.3%, 135.86 x 176.58 um | runs/12, checks/utilization.tcl |
| Top outline | L, 2:1 | 872.64 x 436.32 um (runs/12); 52.63% of the L used on the routed top, fill left out | runs/12, runs/27 |
| Plain channels between slices | 12 um | 10.824 um | checks/channels.tcl, runs/08 |
| Scan chains | 700 flops | slice 12 x 491; top 9 x 565 to 566 and 1 of 62 (`pclk`) | runs/09, runs/13 |
| Clock skew at the slice's registers | port registers near the mean | sign-off clock checks pass at both levels; slice's own check 48.8 ps at SS and 38.6 ps at FF against 45 ps; top's own check 720.4 ps at SS over every register | runs/26, runs/28 |
| Clock trunks, no wire below M5 | none | 207 of 961 trunk nets below M5 on the finished slice (run 26), 159 of 516 on the top (run 28); neither level keeps the clock rule as built (specification, section 10) | runs/28, checks/clock_layers.tcl |
| Static IR drop, slice share | 0.75% | sign-off IR check passes: 0.405% VDD, 0.398% VSS (SRAM power from the plan, an estimate) | runs/27 |
| Static IR drop, top share | 1.75% | sign-off IR check passes: 1.55% VDD, 1.20% VSS from the bump feed points, worst at the slices, each slice with its own run's 94.89 mW | runs/28 |
| SLVT share | 28% | 1.2% of the slice's 51,591 cells, 3.6% of the top's 30,856 | runs/26, runs/28 |
| Maximum transition, data and clock | 90 ps, 60 ps | none over at either level (sign-off electrical and clock checks pass) | runs/27, runs/28 |
| Mutants, top draw | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | bench at 47f2593, e7d5a9f |
| Mutants, slice draw | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 with the slice-port bench; 27 of 30 by the top-level bench alone | `signoff run --only mutants` at 2fcc4f0 |
| Coverage, lines and branches | 90% | 100% and 100% | bench at 47f2593 |
| DRC, LVS, whole `signoff run` | pass | slice (run 27): SIGNOFF PASS, 28 checks passed; top (run 28): SIGNOFF PASS, 29 checks passed, DRC on 775 of 3,872 windows | runs/27, runs/28 |


## Using it

The tools the project needs are on the `chip` machine image: the `signoff`
command (the project's sign-off), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout and Python 3 with `docutils`. The ASAP7
platform is read where it is installed (`$FLOW_HOME/platforms/asap7`).

| Command | What it does |
|---|---|
| `make check` | The test command: bench, coverage and mutants through `signoff`, the latency, four-state and scan shift simulations, the technology check and its bad input, the two-arc view case in both timers and its bad input, the slice through placement with its floorplan check, and `signoff --early` on both levels |
| `make place LEVEL=cpe_slice` | One level up to a stage (`synth`, `floorplan`, `pdn`, `place`, `cts`, `route`, `eco`, `final`, `abstract`); `ECO_REPAIR=0` leaves out the ECO's repair, `ECO_ROUNDS` sets its rounds (eleven at the top, one at the slice) |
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

- Flat timing (runs/28): hold in shift mode at FF misses by 1.3 ps at one
  endpoint, from `quote_ready` into `u_quote_merge.u_port.out_valid_reg`.
  Flat timing counts the port budgets from the mean clock arrival over
  every register of the flat design, 9 to 10 ps earlier at FF than the
  top's own registers' mean from which sign-off counts them (sign-off
  reads that path at +6.2 ps). The top's ninth ECO round repaired it
  with 12 ps more hold uncertainty, and a later step of the same round
  made one of the path's two delay cells a BUFx2. Func mode passes at SS
  (+3.0 ps) and FF (+2.3 ps), and shift mode at SS.
- The spine's book registers are clocked about 100 ps earlier than the
  rest of the top, and the book stage's `received` registers one buffer
  stage later than their leaf, on purpose (specification, section 10),
  by buffers that ECO rounds make; the tree stage does not build them.
- The top's ECO has eleven rounds (runs/23 to runs/28). Rounds 8 to 11
  buffer long clock and data nets halfway, make weak drivers stronger,
  and keep M2 to M5 out of the strip between the die's bottom edge and
  the bottom-row slices, where two scan hops had run 138 um on one M2
  track (runs/28).
- The flow's sessions hold both corners' derates, so their timing reads
  20 to 40 ps more pessimistic than sign-off's. The top's ninth ECO round
  repairs setup at the slow corner's derates alone and hold at the fast
  corner's (runs/28); its earlier rounds, the slice's ECO and the stages
  before the ECO still repair under both.
- ECO rounds that keep wires (runs/26) route only the changed nets; the
  top's first round still routes every signal net again, as run 25 built
  it.
- The route stage reads the SDC with the database, before any parasitics,
  so its port budgets count from the register nearest a mean of wireless
  clock arrivals; the ECO reads it again on extracted parasitics (run 22),
  the route stage does not yet.
- `make` would build both levels again from earlier stages: the slice's
  tree stage was built before a later edit of
  `flow/common/scan_reorder.tcl`, and its route stage before the clock
  rule change of run 26; the top's stages were built on earlier slice
  views and SDC, and any change of the slice's views starts the top again
  from its floorplan. Runs 26 and 27 ran their stages by their stage
  commands, and run 28 its ECO rounds 8 to 11 and final stage by the
  Makefile's round and stage commands. `make power-sources` and `make checks LEVEL=cpe_top` build
  their stage chains first, so on this tree they start those rebuilds.
- Clock skew: the slice's own check reads 48.8 ps at SS against 45 ps
  (sign-off's clock checks pass); the top's reads 720.4 ps at SS over
  every register (run 28). The top's tree is not balanced over every
  `clk` sink of the flat design; the tree and route stages were not run
  again in runs 27 and 28.
- The clock rule: neither level keeps `CLOCK_1W2S` as built. Read back
  with the rule, the routed slice's clock wires break its spacing at
  thousands of places, its leaf nets among them, for a cause not found;
  the top routes its clock nets without it (runs/18, runs/26,
  specification section 10).
- The top's sign-off configuration takes its bump feed points as power
  sources from `signoff/cpe_top.power_sources.toml`, which the top's pdn
  stage, or its grid ECO round, writes and `make power-sources` copies;
  `make signoff` fails when the two differ. Run 27's copy was made by
  hand from the grid round's file.
- The clock rule is double spacing at single width, since the plan's
  double width breaks the kit's rectangle-only rule (run 11, specification
  section 10).
- Static IR drop at the top passes with 0.20% to spare on VDD (1.55%
  against 1.75%); the M8 and M9 straps are already near the deck's
  widest (specification, section 11), so more margin needs more bumps or
  feed points.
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
- Cell counts stand above the first plan: slice 38,385 synthesized and
  51,591 routed against 26,000 (two 41 x 35 multipliers per slice, and
  the hold buffers of the SRAM inputs), top 18,190 and 30,856 against
  15,000. The specification's Table 28 gives the corrected plan and its
  reason; the split of the cells that layout adds, by kind, is not yet
  counted.
- `make check` took about 12 minutes on a clean clone with an empty HOME at d5c5442, alone on the machine, with 17 steps passed.
