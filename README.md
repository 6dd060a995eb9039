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

The design is **not signed off**. The build folder that held every
database of the runs below was lost with the machine that held it, and the
levels are being built again from an empty folder with the committed flow
(runs/rebuild.rst). The tile is rebuilt and signed off again in the base
revision; its ECO revision, the trunk and the trunk's ECO revision are not
yet rebuilt to sign-off, so their figures below are those of the earlier
layouts, each with its run and commit. `make signoff` has run once end to
end from an empty build folder, on a fresh clone of commit 7a0b7c2 (4 hours
56 minutes, 19 steps passed and 3 failed, runs/signoff-clean.rst), and has
not been run again since each level gained its repair and ECO rounds. Its
longest chain is now the tile's flow and two repair rounds, the trunk's
flow, its three repair rounds, its ECO round and the ECO sign-off run: the
stage times measured in the rebuild add up to about 10 hours at 8
threads, so the stages are run by their own make targets, each from the
saved database of the stage before.

Tile, base revision at 925.9 ps: **`SIGNOFF PASS`** (28 checks passed;
setup +26.0 ps at SS, hold +10.7 ps at FF, port-register skew 35.2 ps, no
slew misses, IR drop 0.73%), on the tile rebuilt from an empty build folder
with the flow of commit 8918f8a and its two repair rounds (`make
tile-repair`), recorded by `signoff run --record` from the checkout at
commit 71d713c (runs/rebuild.rst). The rebuild equals the earlier
signed-off tile up to its first repair round's route and differs from
there (61,101 cells against 61,056). The earlier tile's `--release` run
(checkout at commit 54923be) gave `SIGNOFF PASS` with 29 checks passed; no
release run has read the rebuilt tile.

Tile, ECO revision at 888.9 ps, on the earlier base: **`SIGNOFF PASS`** (29 checks passed,
`frozen` and `equiv` against the base among them; setup +1.2 ps at SS, hold
+11.5 ps at FF, 0.57% of cells added and 0.36% moved, SLVT 5.4%, 66.9 mW),
after three ECO rounds on the signed-off base (`make tile-eco`, flow of
commit 6f5a698, runs/eco-rounds.rst). The first two rounds each came out
about 50 ps below their estimate on one skip-add path, where a gate drove 97
um of wire alone; the third buffers such nets beside their drivers.
`signoff run signoff/tile_eco.toml --release` (checkout at commit 54923be)
gives `SIGNOFF PASS` (30 checks passed). On the rebuilt base the same
three rounds end at -13.3 ps at SS by the flow's extraction, on conv1's
`pass4` into the lane accumulators, since each round routes the tile afresh
and lost 23 to 40 ps against its estimate; a fourth round of pin swaps read
-22.0 ps routed afresh and was not kept, and the ECO tile on the rebuilt
base has no sign-off run (runs/rebuild.rst).

Trunk, base revision: rebuilt from synthesis on the views of the signed-off
tile with the flow of commit bd3aae9 (runs/trunk-grid-rail.rst), then three
repair rounds on its routed database (`make trunk-repair`, flow of commit
8918f8a). The third round splits every net with more than 24 loads whose
routed slew is above half the limit, since the scan enable columns' slew is
set by their route (runs/trunk-slew-split.rst). Its `signoff run --record`
(checkout at commit 8918f8a) gives `SIGNOFF FAIL` with 27 checks passed, DRC,
LVS, routing, clocks, `macros` and `levels` among them: setup +22.1 ps at
SS, hold +9.9 ps at FF and no slew miss at any corner, but the electrical
check failed on the pending row of the previous layout's slew misses,
which was still listed and is now removed. With the row removed, `signoff run --only electrical` on the same layout
passes all 13 items. The IR check stays
open as a tool row (5.38% and 5.74%, the same as before to the digit).
Its stand-in, `make ir-tiles`, passes on both rails (0.398% VDD, 0.394%
VSS), and port-register clocks, the scan shift simulation of all 16
chains, the SLVT share (0.94%) and the floorplan targets pass on that
layout. Flat timing was started on it and did not finish: the machine
that held the build folder was replaced during the run.

Trunk, ECO revision at 888.9 ps: one `setup` round on that base, on the ECO
tile's views (`make trunk-eco`, flow of commit 8918f8a), with the base's
sign-off parasitics: setup from -7.0 to +4.8 ps at SS and hold +12.6 ps at
FF by the flow, 15 cells added (0.04%), none moved, no flop added, and one
slew miss by 0.8 ps at the far end of one 149 um net (`net1713`, 13 loads).
`make eco-count-trunk` passes. Its `signoff run --record` was cut off in
DRC when the machine was replaced, so the trunk's ECO revision has no
sign-off verdict. The databases of every run above were lost with that
machine's build folder, and make rebuilds them from the committed flow.

Every open item stands in `signoff/pending` with its figure.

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
- Tile, base revision: `SIGNOFF PASS` at 925.9 ps on the rebuilt tile, and
  the ECO revision's `SIGNOFF PASS` at 888.9 ps on the earlier base. Scan,
  clock tree with the SRAM early branch, fanout trees for the broadcast
  control nets, repair rounds that also correct the port registers' clock
  arrivals, ECO rounds of Vt swaps, sizing and buffering within the frozen
  base, routing in M1 to M5 and GDS, DRC, LVS and IR drop; its views for the
  trunk (`make tile-views`) and the hand-off views of both revisions.
- Trunk: scan chains through the eight tiles and its own chains by clock
  (scan shift simulation passes on every chain of the rebuilt trunk),
  `core_clk` and `fabric_clk` spines with a tap and a head in each position,
  balanced against the tile's register insertion, the W handshake state at
  the centre, AXI repeaters and port buffers at the pins, routing in M1 to
  M7 and GDS with the signed-off tile merged in, and a block abstract whose
  obstructions no round changes (sign-off's `macros` check passes).
- Own checks: scan shift simulation, four-state reset run, SLVT share,
  floorplan and scan targets, flat timing, port-register clocks and a static
  IR drop with the tiles' current spread over their pins, each with a fault
  that must fail; `make signoff` runs them after the command, and a level's
  step there fails on any verdict but `SIGNOFF PASS`.

Open:

- The rebuild from an empty build folder: the tile's ECO revision (-13.3
  ps at 888.9 ps by the flow on the rebuilt base), the trunk's third repair
  round (its second reads +10.2 ps setup, +9.3 ps hold and no slew miss by
  the flow), the trunk's ECO round and every trunk sign-off run on
  the rebuilt layouts, their views and own checks.
- Trunk, both revisions: the IR check's tool row (5.38% VDD and 5.74% VSS
  on the base, because the command's solver puts each tile's current into
  one node in the middle of each supply pin); its stand-in passes.
- Trunk, ECO revision: no sign-off verdict (the run was cut off), the
  slew miss on `net1713` by the flow's extraction (a second round that
  splits or buffers it has not run), its hand-off views and release.
- `signoff run --release` at the trunk, base and ECO revision: not run,
  since an open item fails the release bars and the IR row is open.
- Tile clocks: the register tree takes about 382 ps at SS and 242 ps at FF,
  not the 300 ps aimed at, and the SRAM branch leads the registers by 26.1
  to 70.8 ps at FF (runs/tile-repair.rst).
- `make signoff` has not been run end to end since the repair and ECO
  rounds were added.
- Mutant survivors at both levels (five each): each was traced to the ports
  and found equivalent there, so no bench check can catch it; no formal
  proof of the project backs the verdicts, and they stay counted as
  survivors (runs/mutant-survivors.rst). Both bars are met.

## Targets and results

Tile figures come from the signed-off tile of each revision: the base
(the recorded tile of commit b98b9d4's flow with the repair rounds of commit
3d79364, and its `signoff run --record` from a clone of commit 7f6b6dd) and
the ECO revision (its three rounds with the flow of commit 6f5a698, and its
`signoff run --record` from the checkout at commit 3535f2a). Trunk figures come
from the trunk of commit bd3aae9's flow on the signed-off tile's views with
its three repair rounds of commit 8918f8a, and its `signoff run --record`
from the checkout at commit 8918f8a, unless the row says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, base | 1.08 GHz (925.9 ps) at SS | tile: setup +26.0 ps, hold +26.0 ps at SS and +10.7 ps at FF; trunk: setup +22.1 ps at SS, hold +9.9 ps at FF | runs/rebuild.rst, runs/trunk-slew-split.rst |
| Core clock, ECO | 1.125 GHz (888.9 ps) | tile: setup +1.2 ps at SS, hold +11.5 ps at FF, `SIGNOFF PASS`; trunk: setup +4.8 ps at SS, hold +12.6 ps at FF by the flow's extraction, no sign-off verdict | runs/eco-rounds.rst |
| ECO changes | at most 2% of cells added and 5% moved, no flop added | tile: 0.57% added, 0.36% moved, no flop added; trunk: 0.04% added (15 cells), none moved, no flop added | runs/eco-rounds.rst |
| Fabric clock | 800 MHz | trunk: met (part of the setup and hold figures above) | runs/trunk-slew-split.rst |
| Throughput | at most 288 cycles per pixel at 8 lanes (2,304 / `MAC_LANES`) | 288 cycles per pixel, tile and trunk benches | `make bench-tile`, `make bench-trunk` |
| Tile cells | 28,000 estimated, at most 84,000 synthesized | 47,937 synthesized, 61,101 placed (61,403 in the earlier tile's ECO revision) | runs/rebuild.rst, runs/eco-rounds.rst |
| Trunk cells, own | 12,000 estimated, at most 36,000 synthesized | 26,968 synthesized, 37,460 placed | runs/trunk-slew-split.rst |
| SLVT share | at most 32% per level | tile 3.5% (ECO revision 5.4%); trunk 0.94% (ECO revision 0.95%) | runs/rebuild.rst, runs/eco-rounds.rst, runs/trunk-slew-split.rst |
| Tile utilization at start | 53% | 52.8% at the start, 57.4% after the first repair round | runs/tile-control-trees.rst, runs/tile-repair.rst |
| Channels between tiles | at most 12 um | 12.00 um | `make signoff-floorplan` on the final layouts |
| Routing layers | tile M1 to M5, trunk M1 to M7 | tile routed in M2 to M5, trunk in M2 to M7 | runs/signoff-first.rst, runs/trunk-route.rst |
| Static IR drop | 1.0% tile, 2.0% trunk | tile 0.73% (ECO revision passes too); trunk: sign-off's solver 5.38% VDD and 5.74% VSS (tool row), `make ir-tiles` 0.398% VDD and 0.394% VSS | runs/rebuild.rst, runs/trunk-slew-split.rst |
| DRC, LVS | no class beyond a stock block's | tile (both revisions) and trunk: DRC passes, LVS passes, 0 router violations | runs/tile-repair.rst, runs/eco-rounds.rst, runs/trunk-slew-split.rst |
| Outline | trunk 1.8 to 2.2 times as wide as tall and at most 352,000 um2, tile at most 36,000 um2 | trunk 832.48 x 417.22 um, 1.995 to 1, 347,327 um2; tile 88.56 x 401.22 um, 35,532 um2, both routed | runs/tile-outline.rst, runs/trunk-outline.rst |
| Power | (no limit) | tile 65.0 mW (66.9 mW at 888.9 ps); trunk 537.6 mW, each tile with its own run; the trunk's ECO revision has no sign-off power figure | sign-off runs above |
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
its two repair rounds run on it with the flow of commit 3d79364. The ECO
tile's rounds start from that signed-off tile. The trunk was rebuilt from
synthesis on the signed-off tile's views with the flow of commit bd3aae9.
All runs are on the frozen RTL.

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
