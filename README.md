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

The recorded tile as routed at full size, 88.56 x 401.22 um (flow of
commit b98b9d4, picture scaled from its flow report's layout image with
`flow/lib/scale_image.py`): two macro columns back to back with pins facing
outward, three gaps between the macros of each column, the west logic strip
(input stage, conv1, skip FIFO write side) and the east strip (conv2, skip
add, output stage).

## Status

The RTL is frozen from commit 8833aa5, the RTL of the benches, mutants,
coverage and both flows' runs below. From that commit on, an RTL change
needs a reason from a report, a review or a failing test.

The design is **not signed off**. `make signoff` has run once end to end
from an empty build folder, on a fresh clone of commit 7a0b7c2: it rebuilt
both levels to GDS and ran the command at both and every own check in 4
hours 56 minutes, and neither level reached `SIGNOFF PASS`. It ended with
19 steps passed and 3 failed (the trunk's sign-off, `port-clocks` and
`flat-timing`); the tile's open verdict was then counted as a pass, which a
level's step no longer is (runs/signoff-clean.rst). The tile it built is
identical to the tile recorded before it (runs/tile-outline.rst). Its
trunk, the first built on the routed tile's views, misses setup at SS by 95.2 ps on AXI inputs
and hold at FF by 41.1 ps, and fails the command's record check, because
the recorded trunk was built on views of the tile from its global route.

Since that run, the tile's clock tree stage rebuilds every broadcast
control net as a tree (commit b98b9d4). Restarted at the tree from the
clean build's placement, the routed tile misses setup at SS by 73.3 ps
instead of 94.7 ps (51 endpoints instead of 132) and hold at FF by 9.0 ps,
and its recorded sign-off run is open on slack, clocks and electrical
(runs/tile-control-trees.rst). A balance of the gated clock
groups after the tree was tried and not adopted
(runs/tile-clock-balance.rst). The trunk's north AXI inputs now have their
port buffers at the pins (commit 5952f99); restarted at
placement from the clean build, the routed trunk's worst AXI data input
reads -46.0 ps in the flow's report against -96.4 ps, still short because
the routed crossing is slower than its estimate
(runs/trunk-axi-inputs.rst). A repair round on the clean build's routed
trunk took hold at FF from -41.1 to +4.5 ps
by estimate, but its detailed route was ended by the OOM killer once and
crashed once (runs/eco-rounds.rst). Every open item stands in
`signoff/pending` with its figure.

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
- Tile: scan, clock tree with the SRAM early branch, fanout trees for the
  broadcast control nets, routing in M1 to M5 and GDS, DRC, LVS and IR drop
  (0.72% against 1.0%); its hand-off views (`make tile-views`: LEF,
  Liberty at each corner written one corner a session, netlist, SPEF, GDS
  and constraints).
- Trunk: scan chains through the eight tiles and its own chains by clock,
  `core_clk` and `fabric_clk` spines with a tap and a head in each
  position, balanced against the tile's register insertion, AXI repeaters
  and port buffers at the pins, routing in M1 to M7, and GDS with the
  routed tile merged in; scan shift simulation through every chain of the
  clean build's routed trunk.
- Own checks: scan shift simulation, four-state reset run, SLVT share,
  floorplan and scan targets, flat timing, port-register clocks and a static
  IR drop with the tiles' current spread over their pins, each with a fault
  that must fail; `make signoff` runs them after the command, and a level's
  step there fails on any verdict but `SIGNOFF PASS`.

Open:

- Tile timing: setup -73.3 ps at SS on conv2's closing flag into the skip
  add's byte selects (`u_conv2/last3`), hold -9.0 ps at FF on 65 scan
  inputs, and 136 slew pins on long single wires into the skip add; the
  routed tile reads about 60 ps worse than its global route. At 888.9 ps
  setup reads -110.3 ps.
- Tile clocks: the register tree takes about 383 ps at SS and 242 ps at FF,
  not the 300 ps aimed at; the tree builder leaves the gated groups from
  57 ps early to 54 ps late at SS, and a balance on placement parasitics
  did not survive routing.
  Two port registers stand up to 62.9 ps from the mean at SS against 46.3
  ps, and the clock slew at TT is 60.5 ps on two pins against 60 ps. The
  SRAM branch leads by 36.5 to 70.4 ps at FF after routing (64 ps as
  built), with a hold miss of -4.1 ps on a skip bank's write data.
- Trunk timing: setup -95.2 ps at SS in the clean build on AXI inputs into
  their slices (the port buffers stood far from the pins; with them at the
  pins the restarted trunk reads -46.0 ps by the flow's extraction) and on
  `axn_wvalid` into the outer W groups (-82.2 ps); hold -41.1 ps at FF on
  254 hop-to-hop paths, with no routed repair round finished;
  83 slew pins on the AXI input buffers. Flat timing fails with the same
  figures. The latest port register stands at 898.5 ps at SS, within the
  1,000 ps budget.
- Static IR drop in the trunk: the sign-off's solver feeds each tile's
  current at the middle of its pins (5.37% and 5.72% on the recorded
  trunk and again on the clean build), listed as a fault of the tool; the stand-in check (`make
  ir-tiles`) passes with 0.58% and 0.52% on the clean build against 2.0%.
- Repair and ECO rounds: a routed round costs a whole detailed route of its
  level; the trunk's round took hold at FF to +4.5 ps by estimate, but
  no routed round has finished (out of memory once, a router crash on a
  port net once). The ECO revision at 1.125 GHz is not built, and
  neither are its views.
- Mutant survivors at both levels (five each): each was traced to the ports
  and found equivalent there, so no bench check can catch it; no formal
  proof of the project backs the verdicts, and they stay counted as
  survivors (runs/mutant-survivors.rst). Both bars are met.

## Targets and results

Tile figures come from the recorded tile (flow of commit b98b9d4 from the
clock tree on, on the placement of the clean build of commit 7a0b7c2, with
its `signoff run --record`), and trunk figures from the trunk of the clean
build of commit 7a0b7c2 (`make signoff`, on that build's routed tile's
views), unless the row says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, base | 1.08 GHz (925.9 ps) at SS | tile: setup WNS -73.3 ps, TNS -0.72 ns, hold +1.1 ps at SS and -9.0 ps at FF; trunk: setup WNS -95.2 ps (AXI inputs on `fabric_clk`), hold -8.2 ps at SS and -41.1 ps at FF | runs/tile-control-trees.rst, runs/signoff-clean.rst |
| Core clock, ECO | 1.125 GHz (888.9 ps) | not built; the recorded tile reads -110.3 ps at SS at 888.9 ps in its flow report, and every SRAM path keeps at least 138 ps | runs/tile-control-trees.rst |
| Fabric clock | 800 MHz | trunk: AXI inputs into their slices up to -95.2 ps at SS, `axn_wvalid` into the outer W groups -82.2 ps; slice registers within 55.8 ps of each other | runs/signoff-clean.rst |
| Throughput | at most 288 cycles per pixel at 8 lanes (2,304 / `MAC_LANES`) | 288 cycles per pixel, tile and trunk benches | `make bench-tile`, `make bench-trunk` |
| Tile cells | 28,000 estimated, at most 84,000 synthesized | 47,937 synthesized, 58,713 routed | runs/tile-control-trees.rst |
| Trunk cells, own | 12,000 estimated, at most 36,000 synthesized | 26,968 synthesized, 33,700 routed | runs/signoff-clean.rst |
| SLVT share | at most 32% per level, about 20% at base | tile 2.4% routed; trunk 0.5% routed | runs/tile-control-trees.rst, runs/signoff-clean.rst |
| Tile utilization at start | 53% | 52.8% at the start, 57.7% routed | runs/tile-control-trees.rst |
| Channels between tiles | at most 12 um | 12.00 um | runs/trunk-place.rst |
| Routing layers | tile M1 to M5, trunk M1 to M7 | tile routed in M2 to M5, trunk in M2 to M7 | runs/signoff-first.rst, runs/trunk-route.rst |
| Static IR drop | 1.0% tile, 2.0% trunk | tile 0.72%; trunk 5.37% VDD and 5.72% VSS as the sign-off's solver models the tiles, 0.58% and 0.52% with their current spread over the strap crossings (`make ir-tiles`) | runs/tile-control-trees.rst, runs/signoff-clean.rst |
| DRC, LVS | no class beyond a stock block's | tile and trunk: DRC passes, LVS passes, 0 router violations | runs/tile-control-trees.rst, runs/signoff-clean.rst |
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
its sign-off run comes from a clone of commit 9680f86. All runs are on the
frozen RTL.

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
