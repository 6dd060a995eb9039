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
um (flow of commit 3d79364, picture scaled from its flow report's layout
image with `flow/lib/scale_image.py`): two macro columns back to back with pins facing
outward, three gaps between the macros of each column, the west logic strip
(input stage, conv1, skip FIFO write side) and the east strip (conv2, skip
add, output stage).

## Status

The RTL is frozen from commit 8833aa5, the RTL of the benches, mutants,
coverage and both flows' runs below. From that commit on, an RTL change
needs a reason from a report, a review or a failing test.

The design is **not signed off**. `make signoff` has run once end to end
from an empty build folder, on a fresh clone of commit 7a0b7c2 (4 hours 56
minutes, 19 steps passed and 3 failed, runs/signoff-clean.rst). It has not
been run again since each level's base revision gained its repair rounds.

Each level's base revision now ends with repair rounds on its routed
database (`make tile-repair`, `make trunk-repair`; flow of commit 3d79364).
A round routes the whole level afresh, because the router's first iteration
reroutes everything in any case, and that moved slack by up to 47 ps
against the round's estimate, so the tile's rounds aim 50 ps above on
setup. The tile's first round also corrects the port registers and clock
pins that the tree left outside the clocks check's limits. On the recorded
tile, two rounds took setup at SS from -73.3 to +13.0 ps, hold at FF from
-9.0 to +9.1 ps and slew misses from 136 to 0 by the flow's extraction, and
at 888.9 ps the tile now reads -24.0 ps instead of -110.3 ps
(runs/tile-repair.rst). Its `signoff run --record` gives **`SIGNOFF
PASS`** at the tile (27 checks passed; setup +13.0 ps at SS, hold +9.1
ps at FF, port-register skew 33.4 ps, no slew misses, IR drop 0.73%),
from a clone of commit 7f6b6dd.

The trunk's repair round, on the trunk with the AXI port buffers at their
pins and on the views of the clean build's tile, met hold at FF (+0.2 ps
from -49.2 ps on 305 endpoints) and left setup misses on `fabric_clk` only
(runs/trunk-repair.rst). Its sign-off run, with the first repaired tile's
views, is not signed off: setup misses by 36.5 ps at SS on the AXI
crossings, hold by 2.5 ps at FF on one scan input path, 55 pins miss the
slew limit, and the trunk was built with an earlier tile LEF (macros
check). Its IR drop now passes in sign-off (0.52% VDD, 0.55% VSS against
2.0%), and clocks, DRC, LVS and routing pass. That trunk does not contain
the signed-off tile, which had its second round after it. Every open item
stands in `signoff/pending` with its figure.

Closed:

- Specification (`doc/plan.rst`, `doc/interface.rst`), review table
  (`doc/design_review.rst`) and integration notes (`doc/integration.rst`).
- Reference model (`model/`) and its generated cases (`tests/cases/`).
- RTL of both levels at full size, `MAC_LANES` = 8 (see below), frozen.
- Self-checking benches of both levels, mutants and coverage: `signoff run
  --only lock,design,bench,mutants,coverage` passes at both levels.
- Constraints by level and mode (`constraints/`), `signoff run --early`.
- The outline: trunk 832.48 x 417.22 um (1.995 to 1), tile 88.56 x 401.22
  um with three gaps in each macro column.
- Tile: `SIGNOFF PASS` of the base revision at 925.9 ps (runs/tile-repair.rst):
  scan, clock tree with the SRAM early branch, fanout trees for the
  broadcast control nets, two repair rounds that also correct the port
  registers' clock arrivals, routing in M1 to M5 and GDS, DRC, LVS and IR
  drop (0.73% against 1.0%); its views for the trunk (`make tile-views`).
- Trunk: scan chains through the eight tiles and its own chains by clock,
  `core_clk` and `fabric_clk` spines with a tap and a head in each
  position, balanced against the tile's register insertion, AXI repeaters
  and port buffers at the pins, routing in M1 to M7, and GDS with the
  routed tile merged in; a repair round that meets hold at FF; static IR
  drop in sign-off (0.52% and 0.55% against 2.0%); scan shift simulation
  through every chain of the clean build's routed trunk.
- Own checks: scan shift simulation, four-state reset run, SLVT share,
  floorplan and scan targets, flat timing, port-register clocks and a static
  IR drop with the tiles' current spread over their pins, each with a fault
  that must fail; `make signoff` runs them after the command, and a level's
  step there fails on any verdict but `SIGNOFF PASS`.

Open:

- Tile clocks: the register tree takes about 382 ps at SS and 242 ps at FF,
  not the 300 ps aimed at, and the SRAM branch leads the registers by 26.1
  to 70.8 ps at FF (runs/tile-repair.rst).
- Trunk timing, from its sign-off run: setup -36.5 ps at SS on
  `fabric_clk` (129 endpoints), the north AXI data inputs into their W
  groups, whose crossings run on M3 and M5 in spans of 140 to 155 um, and
  `axn_wvalid` into the outer W groups; hold -2.5 ps at FF on one path
  (`scan_in[0]` to `u_tile_0/scan_in[0]`); 55 slew pins up to 0.367 ns in
  the AXI groups' logic. The round's hold buffers drive 136 crossings over
  a tile, against the plan's BUFx4 rule; later rounds move such buffers to
  their loads, which no routed round has run yet (runs/trunk-repair.rst).
- Trunk macros: the trunk was built with the earlier tile's LEF, whose
  obstructions followed the occupied shapes, and sign-off finds 11
  differences from the repaired tile's LEF. The abstracts now obstruct the
  whole die on the routing layers (commit 3d79364), and the trunk must be
  rebuilt from its floorplan on them.
- The ECO revision at 1.125 GHz: its rounds, sign-off configurations, cell
  count and `make views` exist, and edit-only rounds ran at both levels
  (runs/eco-rounds.rst); no routed ECO round has finished, so neither its
  sign-off nor the views of either revision have been built.
- `make signoff` has not been run again since the repair rounds, and flat
  timing has not been run on the repaired layouts. `make port-clocks` on
  the two sign-off runs above passes (tile 33.5 ps from the mean at SS and
  30.0 ps at FF against 44.4 ps; the trunk's latest port register at 912.0
  ps against 1,000 ps).
- Mutant survivors at both levels (five each): each was traced to the ports
  and found equivalent there, so no bench check can catch it; no formal
  proof of the project backs the verdicts, and they stay counted as
  survivors (runs/mutant-survivors.rst). Both bars are met.

## Targets and results

Tile figures come from the signed-off tile (the recorded tile of commit
b98b9d4's flow with the repair rounds of commit 3d79364, and its `signoff
run --record` from a clone of commit 7f6b6dd), and trunk figures from the
repaired trunk's sign-off run (the trunk of commit 5952f99's flow on the
clean build's tile views, with its repair round, signed off on the views of
the tile after its first round), unless the row says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, base | 1.08 GHz (925.9 ps) at SS | tile: setup WNS +13.0 ps, hold +21.6 ps at SS and +9.1 ps at FF; trunk: `core_clk` meets setup, hold -2.5 ps at FF on one scan input path | runs/tile-repair.rst, runs/trunk-repair.rst |
| Core clock, ECO | 1.125 GHz (888.9 ps) | no routed ECO round; the signed-off tile reads -24.0 ps at SS at 888.9 ps in its flow report (5 endpoints), and the SRAM paths keep at least 158.1 ps | runs/tile-repair.rst |
| Fabric clock | 800 MHz | trunk: AXI data inputs into their W groups -36.5 ps at SS (129 endpoints, TNS -1.38 ns), `axn_wvalid` into the outer W groups -31.1 ps in the flow's report | runs/trunk-repair.rst |
| Throughput | at most 288 cycles per pixel at 8 lanes (2,304 / `MAC_LANES`) | 288 cycles per pixel, tile and trunk benches | `make bench-tile`, `make bench-trunk` |
| Tile cells | 28,000 estimated, at most 84,000 synthesized | 47,937 synthesized, 61,056 placed | runs/tile-repair.rst |
| Trunk cells, own | 12,000 estimated, at most 36,000 synthesized | 26,968 synthesized, 34,542 placed | runs/trunk-repair.rst |
| SLVT share | at most 32% per level, about 20% at base | tile 3.5%; trunk 0.7% | runs/tile-repair.rst, runs/trunk-repair.rst |
| Tile utilization at start | 53% | 52.8% at the start, 57.4% after the first repair round | runs/tile-control-trees.rst, runs/tile-repair.rst |
| Channels between tiles | at most 12 um | 12.00 um | runs/trunk-place.rst |
| Routing layers | tile M1 to M5, trunk M1 to M7 | tile routed in M2 to M5, trunk in M2 to M7 | runs/signoff-first.rst, runs/trunk-route.rst |
| Static IR drop | 1.0% tile, 2.0% trunk | tile 0.73%; trunk 0.52% VDD and 0.55% VSS | runs/tile-repair.rst, runs/trunk-repair.rst |
| DRC, LVS | no class beyond a stock block's | tile and trunk: DRC passes, LVS passes, 0 router violations | runs/tile-repair.rst, runs/trunk-repair.rst |
| Outline | trunk 1.8 to 2.2 times as wide as tall and at most 352,000 um2, tile at most 36,000 um2 | trunk 832.48 x 417.22 um, 1.995 to 1, 347,327 um2; tile 88.56 x 401.22 um, 35,532 um2, both routed | runs/tile-outline.rst, runs/trunk-outline.rst |
| Mutants | 26 of 30, 14 of 20 in control logic | tile 93% and 85%; trunk meets both bars | `make bench-tile`, `make bench-trunk` |
| Coverage | 90% of lines and branches | tile 100% of lines, 99.6% of branches; trunk 99.1% and 98.7% | runs/signoff-first.rst, `signoff run --only coverage` |

`MAC_LANES` was set to 8 after the first synthesis (55,431 tile cells at 16
lanes, 30,080 of them in the lanes), the value within 8 to 16 nearest the
28,000-cell estimate. A tile then takes 288 cycles per pixel, 3.75 Mpixel/s
at 1.08 GHz, which serves two of the four cameras at 30 fps.

The clean build ran on a fresh clone of commit 7a0b7c2 from an empty build
folder, and its tile equals the earlier recorded tile, whose stages had come
from the flows of commits e4996c6, 97eccb8 and 08b1b49. The recorded tile
restarts that build at the clock tree with the flow of commit b98b9d4, and
its two repair rounds run on it with the flow of commit 3d79364. The
trunk's repair round runs on the trunk of runs/trunk-axi-inputs.rst with
the round script of commit b2e5451, and its sign-off run comes from a clone
of commit 1b97a02. All runs are on the frozen RTL.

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
| `make bench-tile`, `make bench-trunk` | `signoff run --only lock,design,bench` at each level |
| `make early-tile`, `make early-trunk` | `signoff run --early` at each level |
| `make xprop`, `make scan-sim-tile`, `make scan-sim-trunk` | four-state reset run, scan shift simulation |
| `make flat-timing`, `make port-clocks`, `make ir-tiles` | flat timing across the hierarchy, clocks at port registers, static IR drop of the trunk with the tiles' current spread over their pins |
| `make tile-restart-floorplan` (`-place`, `-cts`, `-grt`, `-route`, `-finish`), `make trunk-restart-place` (`-cts`, `-grt`, `-route`, `-finish`) | one stage again on the saved database before it |
| `make tile-repair`, `make trunk-repair` | the base revision's last stage: one repair round on the routed database |
| `make tile-eco`, `make trunk-eco`, `make eco-count-tile`, `make eco-count-trunk`, `make eco-count-fault` | the ECO revision's rounds at 888.9 ps on the repaired base, the cell counts against the frozen base and the count's fault |
| `make views`, `make views-base`, `make views-eco` | hand-off views of both levels (GDS, LEF, Liberty at each corner, netlist, SPEF at each corner, SDC of each mode) below `build/views` |
| `make signoff` | every level of both revisions from an empty build folder to GDS, `signoff run` at each, every own check and its fault, then the views; a level fails unless its verdict is `SIGNOFF PASS` |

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
