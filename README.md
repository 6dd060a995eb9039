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

![placed tile](doc/figures/tile_placed.png)

The tile as placed at full size (`make tile-place-detail`): two macro columns
back to back with pins facing outward, the west logic strip (input stage,
conv1, skip FIFO write side) and the east strip (conv2, skip add, output
stage), joined through the gap at mid-height.

## Status

Figures below come from the runs that each row names: the placed tile and
the placed trunk on the RTL of commit 02c2751, the benches, mutants and
coverage on the RTL of commit 8833aa5, which is also the RTL of this
revision. The trunk's placement predates the output stage's reset fix of
commit bd95311. The design is **not signed off**: no level has been routed yet, so every
layout, timing and deck check of `signoff run` is open and listed in
`signoff/pending`.

Closed:

- Specification (`doc/plan.rst`, `doc/interface.rst`), review table
  (`doc/design_review.rst`) and integration notes (`doc/integration.rst`).
- Reference model (`model/`) and its generated cases (`tests/cases/`).
- RTL of both levels at full size, `MAC_LANES` = 8 (see below).
- Self-checking benches of both levels: `signoff run --only lock,design,bench`
  passes at both levels.
- Constraints by level and mode (`constraints/`), `signoff run --early`.
- Tile synthesized, floorplanned and placed at full size, timing met at
  925.9 ps at SS with placement parasitics; trunk floorplanned and placed
  with its eight tiles on the placed tile's abstract.
- Mutants and coverage meet their bars at both levels.

Open:

- Clock trees, routing, GDS and every sign-off check after placement (both
  levels).
- Timing of the placed trunk (the W slice's ready and valid across the die)
  and the tile's global route over the macro columns.
- Trunk scan chains, the SRAM early clock branch and the early branch for the
  `fout_*` and `fin_ready` registers.
- The ECO revision at 1.125 GHz.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, base | 1.08 GHz (925.9 ps) at SS | tile placed: setup WNS +21.7 ps, TNS 0 (placement parasitics, ideal clock); trunk placed: the core_clk misses were the output stage's reset path, fixed in the RTL since and not placed again | runs/tile-gap-fix.rst, runs/trunk-place-timing.rst |
| Core clock, ECO | 1.125 GHz (888.9 ps) | not run | |
| Fabric clock | 800 MHz | trunk placed: -351 ps on `axs_wready` to the outer W groups | runs/trunk-place-timing.rst |
| Throughput | at most 288 cycles per pixel at 8 lanes (2,304 / `MAC_LANES`) | 288 cycles per pixel, tile and trunk benches | `make bench-tile`, `make bench-trunk` |
| Tile cells | 28,000 estimated, at most 84,000 synthesized | 47,937 synthesized, 47,895 placed | runs/tile-gap-fix.rst |
| Trunk cells, own | 12,000 estimated, at most 36,000 synthesized | 26,955 synthesized | runs/trunk-synth.rst |
| SLVT share | at most 32% per level, about 20% at base | tile 0.1% placed; trunk not measured after placement | runs/tile-gap-fix.rst |
| Tile utilization at start | 53% | 52.9% | runs/tile-gap-fix.rst |
| Channels between tiles | at most 12 um | 12.00 um | runs/trunk-place.rst |
| Routing layers | tile M1 to M5, trunk M1 to M7 | set in both flows, not routed | |
| Static IR drop | 1.5% tile, 1.5% trunk | not run | |
| Outline | about twice as wide as tall | 940.0 x 372.4 um, 2.52 to 1 (tile 99.5 um wide against the plan's 85) | runs/trunk-place.rst |
| Mutants | 26 of 30, 14 of 20 in control logic | tile and trunk meet both bars | `make bench-tile`, `make bench-trunk` |
| Coverage | 90% of lines and branches | tile 100% of lines, 99.6% of branches; trunk 99.1% and 98.7% | `signoff run --only coverage` |

`MAC_LANES` was set to 8 after the first synthesis (55,431 tile cells at 16
lanes, 30,080 of them in the lanes), the value within 8 to 16 nearest the
28,000-cell estimate. A tile then takes 288 cycles per pixel, 3.75 Mpixel/s
at 1.08 GHz, which serves two of the four cameras at 30 fps.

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
| `make tile-synth`, `make tile-place`, `make tile-place-detail` | tile flow stages |
| `make trunk-synth`, `make trunk-place`, `make trunk-place-detail` | trunk flow stages |
| `make bench-tile`, `make bench-trunk` | `signoff run --only lock,design,bench` at each level |
| `make early-tile`, `make early-trunk` | `signoff run --early` at each level |
| `make xprop` | four-state reset run in Icarus |
| `make signoff` | every level from a clean checkout, and the sign-off |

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
