# Neptunite-NPU trunk

Neptunite-NPU is the residual CNN trunk of a surround-view camera companion
chip, implemented in ASAP7. Eight fused INT8 residual blocks run in a chain,
each a hardened tile (`npu_tile`, one master placed eight times as `u_tile_0`
to `u_tile_7`) under the top level `npu_trunk`. A tile runs a 3x3
convolution, requantization with optional ReLU, a second 3x3 convolution, a
skip add and a final requantization, with eight `fakeram_256x128` macros. The
trunk holds the configuration parser, the frame sequencer, the stream slices
with the chain bypass and a pass-through of the AXI4 write channels on their
own clock. The base revision targets 1.08 GHz and the ECO revision 1.125 GHz.

![routed tile](doc/figures/tile_routed.png)

The signed-off tile at full size after its repair rounds, 88.56 x 401.22
um, as rebuilt with the flow of commit 8918f8a (picture scaled from its
flow report's layout image with `flow/lib/scale_image.py`): two macro
columns back to back with pins facing outward, three gaps between the
macros of each column, the west logic strip (input stage, conv1, skip FIFO
write side) and the east strip (conv2, skip add, output stage).

## Status

The RTL is frozen from commit 8833aa5. From that commit on, an RTL change
needs a reason from a report, a review or a failing test. Commit 9a3e0fc
is the one change since: a registered `ready` was still high at the edge at
which its reset cleared the stage, so the AXI slices took and dropped one
beat of each channel at a fabric reset, and the parser's input stage one word
at a core reset. The slices and the parser now hold `ready` low while their
reset is active, and the trunk's bench has a test that failed before the
change (runs/reset-ready.rst). The tile's RTL is unchanged, so the tile's
layouts and figures below stand. The trunk of both revisions was
synthesized, laid out and signed off again on the changed RTL, and its
figures below are those of these layouts (runs/rebuild.rst).

The design is **not signed off**. The build folder that held every
earlier database was lost with the machine that held it, and both levels
were built again from an empty build folder with the committed flow
(runs/rebuild.rst). The figures below are those of the rebuilt layouts,
each with its run and commit. Their timing and power figures are estimates
(see Targets and results). `make signoff` has run once end to end from
an empty build folder, on a fresh clone of commit 7a0b7c2 (4 hours 56
minutes, 19 steps passed and 3 failed, runs/signoff-clean.rst), and has
not been run to the end since each level gained its repair and ECO
rounds (see Open).

Tile, base revision at 925.9 ps: **`SIGNOFF PASS`** (28 checks passed;
setup +26.0 ps at SS, hold +10.7 ps at FF, port-register skew 35.2 ps, no
slew misses, IR drop 0.73%), on the tile rebuilt with the flow of commit
8918f8a and its two repair rounds (`make tile-repair`), recorded by
`signoff run --record` from the checkout at commit 71d713c, and again
`SIGNOFF PASS` with 29 checks passed from the checkout at commit 0d8d3be
(runs/rebuild.rst).

Tile, ECO revision at 888.9 ps: **`SIGNOFF OPEN`** on slack alone (29
checks passed, `frozen`, `equiv`, DRC, LVS, IR and power among them):
setup -7.3 ps at SS on two of conv1's lane 6 accumulators (`pass4` into
`g_lane[6].u_lane/acc[22]`), hold +11.2 ps at FF, 0.50% of cells added
and 0.34% moved, no flop added, SLVT 5.5%, 66.9 mW (`signoff run` from
the checkout at commit 3cad68d). Four ECO rounds (`make tile-eco`) lead
there. Three route the tile afresh and end at -13.3 ps, each 23 to 40 ps
below its estimate. The fourth holds every other wire, swaps the capture
flops to SLVT, puts a repeater halfway along each failing path's wire over
60 um and sizes without pin swaps: +5.8 ps by estimate and -7.3 ps routed,
because the new nets routed 15.4 ps slower than their global routes. From
that result sizing finds no further move, and the buffering moves of
`repair_timing` stop at RSZ-0074 on the routed tile. The launching flop is
clocked 83 ps late by the frozen tree and the lane's carry crosses 87.5
um between its low and high bits, so the miss stands in `signoff/pending`
(runs/eco-held-wires.rst).

Trunk, base revision, on the RTL of commit 9a3e0fc: 27,050 cells
synthesized, laid out on the rebuilt tile's views and taken through its
three repair rounds (`make trunk-repair`): setup +14.3 ps at SS and hold
+13.2 ps at FF by the flow, no slew miss, 37,483 cells, SLVT 1.04%. The
trunk's sign-off reads tile views whose input constraints carry the
specification's 5% derate, since the timer writes a model without derates
(runs/view-derates.rst). Its `signoff run --record` (checkout at commit
0d8d3be) gives **`SIGNOFF OPEN`** on the IR check's tool row alone: 28
checks passed, `levels`, `gatesim`, DRC, LVS, routing, clocks and
electrical among them, 537.7 mW. Setup is +5.0 ps at SS (on
`u_tile_0/scan_in[1]` in mode `func`) and hold +13.2 ps. The command's IR
solver reads 5.3853% VDD and 5.7363% VSS at `u_tile_1`, the same figures to
the digit as on every earlier trunk, because it puts each tile's current
into one node in the middle of each supply pin; its stand-in, `make
ir-tiles`, reads 0.420% and 0.360% against 2.0%. Port-register clocks, the
scan shift simulation of all 16 chains, the SLVT share and the floorplan
targets pass on that layout. Flat timing fails on one endpoint: hold -3.3
ps at SS on `fout_ready` into the status word's output stage, which the
trunk's sign-off reads at +58.0 ps, because flat timing counts the port
budgets from the mean clock arrival over the tiles' flops too, 61.3 ps
earlier at SS. These trunk layouts are the last that finished, made with
the flow of commit f4fa549. From commit 105bb46 the trunk's third repair
round holds every `core_clk` input to 76 ps of hold at SS. The trunk has
not yet been laid out with that round: two rebuilds from an empty build
folder repeated the tile to the digit, and stopped in the trunk's first
repair round and before the tile's views (runs/rebuild.rst).

Trunk, ECO revision at 888.9 ps: one `setup` round on that base (`make
trunk-eco`), timed on the ECO tile's views with the derates, with every
wire that it does not change held through the route: setup from -30.0 to
+8.8 ps at SS by the flow, 81 cells added (0.22%), 7 moved (0.02%), no flop
added. The round repairs hold on the feature inputs with 10 ps more margin
than elsewhere, for the flat timing's reference above. Its `signoff run
--record` (checkout at commit 0d8d3be) gives **`SIGNOFF OPEN`** on the IR
tool row (5.5399% VDD, 5.9011% VSS) and `levels`, which holds the ECO
tile's open verdict: 28 checks passed, `frozen`, `equiv`, `gatesim`, DRC,
LVS and electrical among them, 553.1 mW. Setup is +10.5 ps at SS and hold
+13.2 ps. On the ECO layouts, flat timing at 888.9 ps (`make
flat-timing-eco`: setup +0.3 ps at SS on the tile's lane 6 path, hold +4.3
ps at SS and +9.4 ps at FF), port-register clocks in the ECO window
(`core_clk` within 31.6 ps of the mean at FF, window 44.4 ps), `make
ir-tiles` (0.438% and 0.376%), the SLVT share (tile 5.50%, trunk 1.19%),
the scan shift simulation of all 16 trunk chains and `equiv` and `frozen`
on the round's own database pass (runs/rebuild.rst).

Every open item stands in `signoff/pending` with its figure.

Closed:

- Specification (`doc/plan.rst`, `doc/interface.rst`), review table
  (`doc/design_review.rst`) and integration notes (`doc/integration.rst`).
- Reference model (`model/`) and its generated cases (`tests/cases/`).
- RTL of both levels at full size, `MAC_LANES` = 8 (see below), frozen.
- Self-checking benches of both levels, mutants and coverage: `signoff run
  --only lock,design,bench,mutants,coverage` passes at both levels, and CI
  runs it at every landing (`make check`). The trunk's bench holds every
  port to the reset windows with sources that offer through each reset
  (runs/reset-ready.rst). The workload runs of both benches fail when the
  output pixels of a frame come more than one slot apart on average
  (runs/mutant-survivors.rst).
- Constraints by level and mode (`constraints/`), `signoff run --early`.
- The outline: trunk 832.48 x 417.22 um (1.995 to 1), tile 88.56 x 401.22
  um with three gaps in each macro column.
- Tile, base revision: `SIGNOFF PASS` at 925.9 ps on the rebuilt tile.
  Scan, clock tree with the SRAM early branch, fanout trees for the
  broadcast control nets, repair rounds that also correct the port
  registers' clock arrivals, routing in M1 to M5 and GDS, DRC, LVS and IR
  drop; its views for the trunk (`make tile-views`).
- ECO rounds as scripted stages (`flow/lib/eco_round.tcl` with each level's
  settings): Vt swaps, sizing, buffering and hold repair on the routed
  database, the sign-off's or the flow's extraction at both corners,
  unchanged cells locked, and a detailed route that holds every wire that a
  round does not change and keeps their route guides for the next round
  (runs/eco-held-wires.rst); each round's database
  passes `equiv` and `frozen` in a run of its own (`make eco-rounds-tile`).
- Trunk: scan chains through the eight tiles and its own chains by clock
  (scan shift simulation passes on every chain of the rebuilt trunk),
  `core_clk` and `fabric_clk` spines with a tap and a head in each position,
  balanced against the tile's register insertion, the W handshake state at
  the centre, AXI repeaters and port buffers at the pins, routing in M1 to
  M7 and GDS with the signed-off tile merged in, and a block abstract whose
  obstructions no round changes (sign-off's `macros` check passes). The
  rebuilt trunk passes every sign-off check but the IR tool row, with
  `levels` among them.
- Own checks: scan shift simulation, four-state reset run, SLVT share,
  floorplan and scan targets, flat timing, port-register clocks and a static
  IR drop with the tiles' current spread over their pins, each with a fault
  that must fail; `make signoff` runs them after the command on both
  revisions, and a level's step there fails on any verdict but `SIGNOFF
  PASS`. On the ECO layouts, flat timing at 888.9 ps, port-register
  clocks, `make ir-tiles`, the SLVT share and the scan shift simulation of
  both levels pass (runs/rebuild.rst).
- Timing views of the tile whose input constraints carry the derates, for
  the trunk's sign-off, its ECO rounds and the hand-off
  (`flow/lib/abstract_ocv.tcl`, runs/view-derates.rst).

Open:

- Trunk, base revision: flat timing reads hold -3.3 ps at SS on
  `fout_ready` into `u_status/u_output/out_valid` (`flat-timing` in
  `signoff/pending`) on the layout of the flow of commit f4fa549. The
  trunk's own sign-off reads that path at +58.0 ps, since the two count
  the port budgets from different mean clock arrivals. The third repair
  round of commit 105bb46 holds the `core_clk` inputs to 76 ps of hold at
  SS for it. Its layout, the ECO round on it, both trunk sign-off runs,
  the layout checks and the hand-off views have still to run
  (runs/rebuild.rst).
- Tile, ECO revision: setup -7.3 ps at SS at 888.9 ps on two of conv1's
  lane 6 accumulators (`tile_eco:slack`), after rounds routed afresh,
  held-wire rounds, capture flops swapped to SLVT and repeaters on the
  failing paths' long wires (runs/eco-held-wires.rst).
- Trunk, both revisions: the IR check's tool row (5.3853% VDD and 5.7363%
  VSS on the base, because the command's solver puts each tile's current
  into one node in the middle of each supply pin); its stand-in, `make
  ir-tiles`, passes.
- Trunk, ECO revision: the IR tool row and `levels`, which is open while
  the ECO tile is.
- Release 1.0 is not declared, since no trunk revision passes. `make
  views` builds the hand-off views of both revisions. `signoff run
  --release` was last run on the trunk's layouts before commit 9a3e0fc
  (runs/release-runs.rst) and has not been run on the current ones.
- Tile clocks: the register tree takes about 382 ps at SS and 242 ps at FF,
  not the 300 ps aimed at, and the SRAM branch leads the registers by 26.1
  to 70.8 ps at FF (runs/tile-repair.rst).
- `make signoff` has not been run end to end since the repair and ECO
  rounds were added: its chain measures about 10 hours at 8 threads,
  longer than the machine stays up. A run from an empty build folder on
  commit 4b80e60 made the recorded tile again in 2 hours 59 minutes (setup
  +26.0 ps at SS, hold +10.7 ps at FF by the flow), and its tile scan
  steps passed. Continued with `make signoff-resume` one step at a time,
  its trunk's flow repeated the recorded trunk's first repair round to the
  digit (setup +1.1 to +3.6 ps at SS, hold -30.9 to +7.5 ps at FF by the
  flow). It was stopped in the second round to leave memory to the ECO
  revision's sign-off runs, continued again after them, and its build
  folder was lost with the machine (runs/rebuild.rst). Two rebuilds for
  commit 9a3e0fc, each on a new machine with an empty build folder, made
  the recorded tile again to the digit, the second through its repair
  rounds and its four ECO rounds (-7.3 ps at SS, as recorded), and the
  second also ran the trunk's three repair rounds, its ECO round, the
  sign-off runs and the own checks, step by step with their make targets
  rather than as one `make signoff` run (runs/rebuild.rst).
- Mutant survivors (five in the tile, four in the trunk): each was traced
  to the ports and found equivalent there, so no bench check can catch
  it; no formal proof of the project backs the verdicts, and they stay
  counted as survivors (runs/mutant-survivors.rst). Both bars are met.

## Targets and results

Figures come from the layouts rebuilt from an empty build folder
(runs/rebuild.rst, runs/eco-held-wires.rst, runs/view-derates.rst): the
tile with the flow of commit 8918f8a and its two repair rounds, recorded by
`signoff run --record` from the checkout at commit 71d713c; the ECO tile
after its four rounds of commit 3cad68d, recorded from the checkout at
that commit; and the trunk on the RTL of commit 9a3e0fc with its three
repair rounds and its ECO round, both revisions recorded on tile views with
the derates from the checkout at commit 0d8d3be.

Setup at SS and hold at FF of the tile, the trunk and flat timing, and the
power of both levels, are estimates. They time the 64 macros from the kit's
typical `fakeram_256x128` view with its 10% derate, since the macro has no
slow or fast view, and the trunk's figures also rest on the tile's Liberty
views and abstract. The same holds for the figures that the next layouts
give.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, base | 1.08 GHz (925.9 ps) at SS | estimates; tile: setup +26.0 ps at SS, hold +10.7 ps at FF; trunk: setup +5.0 ps at SS, hold +13.2 ps; flat: setup +0.8 ps at SS, hold -3.3 ps at SS (open) and +7.6 ps at FF | runs/rebuild.rst |
| Core clock, ECO | 1.125 GHz (888.9 ps) | estimates; tile: setup -7.3 ps at SS (open), hold +11.2 ps at FF; trunk: setup +10.5 ps at SS, hold +13.2 ps; flat: setup +0.3 ps at SS, hold +4.3 ps at SS and +9.4 ps at FF | runs/eco-held-wires.rst, runs/rebuild.rst |
| ECO changes | at most 2% of cells added and 5% moved, no flop added | tile: 0.50% added, 0.34% moved, no flop added; trunk: 0.22% added, 0.02% moved, no flop added | `make eco-count-tile`, `make eco-count-trunk` |
| Fabric clock | 800 MHz | trunk: met (part of the setup and hold figures above) | runs/rebuild.rst |
| Throughput | at most 288 cycles per pixel at 8 lanes (2,304 / `MAC_LANES`) | 288 cycles per pixel, tile and trunk benches, whose workload runs fail above one slot | `make bench-tile`, `make bench-trunk` at commit 9dc12e0 |
| Tile cells | 28,000 estimated, at most 84,000 synthesized | 47,937 synthesized, 61,101 placed (61,405 in the ECO revision) | runs/rebuild.rst |
| Trunk cells, own | 12,000 estimated, at most 36,000 synthesized | 27,050 synthesized at commit 9a3e0fc (26,968 before it), 37,483 placed and 37,564 in the ECO revision | runs/rebuild.rst |
| SLVT share | at most 32% per level | tile 3.50% (ECO revision 5.50%); trunk 1.04% (ECO revision 1.19%) by `make vt-share-tile`, `make vt-share-trunk`, `make vt-share-trunk-eco` | runs/rebuild.rst |
| Tile utilization at start | 53% | 52.8% at the start, 57.4% after the first repair round | runs/tile-control-trees.rst, runs/tile-repair.rst |
| Channels between tiles | at most 12 um | 12.00 um | `make signoff-floorplan` on the final layouts |
| Routing layers | tile M1 to M5, trunk M1 to M7 | tile routed in M2 to M5, trunk in M2 to M7 | runs/signoff-first.rst, runs/trunk-route.rst |
| Static IR drop | 1.0% tile, 2.0% trunk | tile 0.73% (ECO revision passes too); trunk: sign-off's solver 5.3853% VDD and 5.7363% VSS (tool row; ECO revision 5.5399% and 5.9011%), `make ir-tiles` 0.420% VDD and 0.360% VSS (ECO revision 0.438% and 0.376%) | runs/rebuild.rst |
| DRC, LVS | no class beyond a stock block's | tile and trunk, both revisions: DRC passes, LVS passes, 0 router violations | runs/rebuild.rst, runs/eco-held-wires.rst |
| Outline | trunk 1.8 to 2.2 times as wide as tall and at most 352,000 um2, tile at most 36,000 um2 | trunk 832.48 x 417.22 um, 1.995 to 1, 347,327 um2; tile 88.56 x 401.22 um, 35,532 um2, both routed | runs/tile-outline.rst, runs/trunk-outline.rst |
| Power | (no limit) | estimates; tile 65.0 mW (66.9 mW at 888.9 ps); trunk 537.7 mW (553.1 mW at 888.9 ps), each tile with its own run | sign-off runs above |
| Mutants | 26 of 30, 14 of 20 in control logic | tile 93% and 85%; trunk 90% and 95% | `make bench-tile`, `make bench-trunk` at commit 9dc12e0 (runs/mutant-survivors.rst) |
| Coverage | 90% of lines and branches | tile 100% of lines, 99.6% of branches; trunk 99.1% and 98.7% | `make bench-tile`, `make bench-trunk` at commit 9dc12e0, which CI runs at every landing |

`MAC_LANES` was set to 8 after the first synthesis (55,431 tile cells at 16
lanes, 30,080 of them in the lanes), the value within 8 to 16 nearest the
28,000-cell estimate. A tile then takes 288 cycles per pixel, 3.75 Mpixel/s
at 1.08 GHz, which serves two of the four cameras at 30 fps.

The rebuild ran the committed flow from an empty build folder, the bases
with the flow of commit 8918f8a at 8 threads. Its tile equals the earlier
recorded tile up to the first repair round's route and differs from there;
the trunk is a new trunk on the new tile's views. The tile's first three
ECO rounds are those of runs/rebuild.rst, its fourth with the scripts of
commit 3cad68d (runs/eco-held-wires.rst). The trunk was built again with
the flow as of commit f4fa549 on the RTL of commit 9a3e0fc, its ECO round
on the ECO tile's views with the derates (runs/rebuild.rst). The tile's
runs are on the frozen RTL, the trunk's on the frozen RTL with that one
change.

## Tools

The project needs the machine's `signoff` command, which is its sign-off;
only a `SIGNOFF PASS` of `signoff run` counts as signed off. It also uses
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its slang front
end, Verilator, Icarus Verilog, OpenSTA and Python 3 with numpy.

## Use

| Command | What it does |
|---|---|
| `make check` | the test command: what CI runs (`.ci/run`) |
| `make cases`, `make cases-check` | regenerate the model's cases, or hold the committed ones to the model |
| `make tile-synth` ... `make tile-cts`, `tile-grt`, `tile-route`, `tile-final` | tile flow stages, each saving its database |
| `make tile-views` | the repaired tile's views as the trunk reads them |
| `make trunk-synth` ... `make trunk-cts`, `trunk-grt`, `trunk-route`, `trunk-final` | trunk flow stages |
| `make bench-tile`, `make bench-trunk` | `signoff run --only lock,design,bench,mutants,coverage` at each level, as CI runs it |
| `make early-tile`, `make early-trunk` | `signoff run --early` at each level |
| `make xprop`, `make scan-sim-tile`, `make scan-sim-trunk` | four-state reset run, scan shift simulation |
| `make flat-timing`, `make port-clocks`, `make ir-tiles` | flat timing across the hierarchy, clocks at port registers, static IR drop of the trunk with the tiles' current spread over their pins |
| `make flat-timing-eco`, `make port-clocks-eco`, `make ir-tiles-eco`, `make vt-share-tile-eco`, `make vt-share-trunk-eco`, `make scan-sim-tile-eco`, `make scan-sim-trunk-eco` | the same own checks on the ECO revision's layouts and sign-off runs, at 888.9 ps |
| `make trunk-signoff-views` | the repaired tile's views with the derates in their input constraints, which the base trunk's sign-off reads |
| `make tile-restart-floorplan` (`-place`, `-cts`, `-grt`, `-route`, `-finish`), `make trunk-restart-place` (`-cts`, `-grt`, `-route`, `-finish`) | one stage again on the saved database before it |
| `make tile-repair`, `make trunk-repair` | the base revision's last stage: one repair round on the routed database |
| `make tile-eco`, `make trunk-eco`, `make eco-count-tile`, `make eco-count-trunk`, `make eco-count-fault` | the ECO revision's rounds at 888.9 ps on the repaired base, the cell counts against the frozen base and the count's fault |
| `make views`, `make views-base`, `make views-eco` | hand-off views of both levels (GDS, LEF, Liberty at each corner, netlist, SPEF at each corner, SDC of each mode) below `build/views` |
| `make signoff` | every level of both revisions from an empty build folder to GDS, `signoff run` at each, every own check and its fault, then the views; a level fails unless its verdict is `SIGNOFF PASS` |
| `make signoff-resume` | the same run after a machine stop: steps that passed keep their verdicts, the others run again from their saved stages |

`build/` holds every result and may be a link to a cache folder.

## Layout

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | benches of both levels and the project's SRAM model |
| `model/` | reference model and case generator |
| `tests/` | generated cases, the four-state run, faults for the project's own checks |
| `constraints/` | SDC of both levels and modes |
| `flow/` | flow scripts by level, driven by make |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | run table and records |
