Specification
=============

Neptunite-NPU is the residual CNN trunk of the surround-view camera companion
chip. Eight fused INT8 residual blocks run in a chain from the stem block to
the detection head. Each block is one hardened tile, a single master
``npu_tile`` placed eight times in a row from west to east (``u_tile_0``, the
stem, to ``u_tile_7``, the head), so the data flow follows the die. The top
level ``npu_trunk`` holds the configuration parser, the frame sequencer, the
stream slices between tiles with the chain bypass, and a pass-through of the
image processor's AXI4 write channels on their own clock. The kit is ASAP7
with its ``fakeram_256x128`` macro.

Ports, registers, packets, the status word and the resets are specified in the
Interface chapter. This chapter gives the design behind them, its timing,
floorplan and clocking, and derives the main sizes and margins.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Cells (estimate)
     - SRAMs
   * - ``tile``
     - ``npu_tile``
     - ``u_tile_0`` to ``u_tile_7``
     - 28,000
     - 8
   * - ``trunk``
     - ``npu_trunk``
     - top
     - 12,000 own, 236,000 with the tiles
     - 64, all inside the tiles

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Reaches
   * - ``core_clk``
     - 925.9 ps (1.08 GHz) in the base revision, 888.9 ps (1.125 GHz) in the
       ECO revision
     - every tile and all trunk logic except the AXI slices
   * - ``fabric_clk``
     - 1250 ps (800 MHz), asynchronous to ``core_clk``
     - the AXI AW and W slices only
   * - shift clock
     - 10 ns (100 MHz) on both clock ports
     - every scan flop, in mode ``shift``

The modes are ``func`` and ``shift``. In ``shift`` the constraints hold
``scan_en`` at 1 by case analysis, and in ``func`` at 0. Capture runs at the
functional clocks and is timed in ``func``. No data signal crosses between
``core_clk`` and ``fabric_clk``, so the only asynchronous inputs are the two
resets.

Tile datapath
-------------

A tile contains two convolutions (``u_conv1`` and ``u_conv2``), a skip FIFO,
the skip add with its requantizers, and a two-entry skid buffer on each stream
port.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Input stage
     - ``npu_skid``
     - two-entry skid buffer on ``tin_*``
   * - Slot sequencer
     - ``npu_tile_seq``
     - slot, tap and channel counters, x and y of each convolution, padding
       masks, flush, start of a slot
   * - Convolution
     - ``npu_conv``
     - row buffer, tap delay line, tap register, weight store, parameter
       registers, MAC array, hold register
   * - Row buffer
     - ``npu_rowbuf``
     - two macros holding lines y-1 and y, alternating by line parity
   * - MAC lane
     - ``npu_mac_lane``
     - 8 x 8 signed multiply into a 24-bit accumulator, ``MAC_LANES`` a
       convolution
   * - Requantizer
     - ``npu_requant``
     - scale, round, shift, saturate to INT8, optional ReLU
   * - Skip FIFO
     - ``npu_skip_fifo``
     - 512-word circular buffer over two macros
   * - Skip add
     - ``npu_skip_add``
     - skip multiply and shift, addition to conv2's sum, four requantizers
   * - Output stage
     - ``npu_skid``
     - two-entry skid buffer on ``tout_*``
   * - Configuration
     - ``npu_tile_cfg``
     - tile registers, word assembly and macro writes from ``cfg_*``

Arithmetic
~~~~~~~~~~

The function that the datapath computes, with every width and rounding rule,
is given in the Interface chapter, section Tile stream function. The hardware
computes it as follows.

Each lane multiplies the broadcast input byte (signed) by its weight byte
(signed) into a 16-bit product register. The accumulator adds the product in
the next cycle and wraps in 24-bit two's complement. With the first product of
a slot the accumulator adds the channel's bias from the parameter registers
instead of its old sum, so the bias costs no cycle. The accumulate loop is one
adder and one register and closes in one cycle.

The requantizer is a three-stage pipeline. It registers the 24-bit sum, forms
the product with the unsigned 8-bit scale and the rounding constant in one
multiply-add, exact in 33 bits with sign, and then shifts arithmetically by 0
to 31 and saturates to -128 to 127. Conv1's result passes through one
requantizer unit, a channel a cycle, and ReLU clamps it at zero when
``relu_en`` is set. ReLU is never applied to the tile's output.

The skip pixel is read from the skip FIFO before conv2 closes. Each of its 16
signed bytes is multiplied by that channel's unsigned 8-bit ``mult`` from
conv2's word 149 and shifted left by ``skip_shift``. The product lies between
-32,640 and 32,385, and after a shift of 7 it needs 23 bits with sign, so it
is added to the 24-bit sum exactly. The term of each group of four channels is
registered one cycle ahead of its add, the first group's at the edge at which
conv2 closes, so the multiply adds nothing to the six cycles below.

Each convolution holds its biases, scales and shifts in parameter registers,
because its weight macro is read in every cycle of a slot and cannot serve
them. Conv1 keeps 592 bits (16 x 24 + 16 x 8 + 16 x 5) and conv2 720 bits,
which adds the 16 multipliers. The registers are written through whenever
words 144 to 149 are written, and core reset clears them to zero. Software
restores them after every core reset, as the Interface chapter, section Weight
stores, requires.

Slot schedule
~~~~~~~~~~~~~

A 3 x 3 convolution from 16 to 16 channels takes 9 x 16 x 16 = 2,304
multiply-accumulates per output pixel. With ``MAC_LANES`` lanes, each lane
owning one output channel, this is one slot of 2,304 / ``MAC_LANES`` cycles,
which is 144 cycles at 16 lanes and 288 at 8. Both convolutions run
concurrently, one slot per pixel each.

A slot walks the nine taps, and within each tap the 16 input channels. The
tap's pixel word comes from the row buffer for rows y-1 and y (six reads a
slot) or from a three-pixel delay line holding the newest input pixels for row
y+1. The word is held in the 128-bit tap register for 16 cycles, and the
current channel's byte is registered and broadcast to every lane. The weight
macro is read in every cycle at address ``tap * 16 + channel``, and byte ``k``
of the word is registered at lane ``k``. At 8 lanes the walk runs twice, first
for output channels 0 to 7 and then for 8 to 15, so every weight word is read
twice. The weight layout is the same for both lane counts.

At the end of the slot the sums move to the hold register. The incoming pixel
is written into the row-buffer macro of the older line two slots late, after
its address has been read for the last time. The delay line keeps the pixel
until then.

Output (x, y) of a convolution needs input pixels up to (x+1, y+1). In raster
order that pixel is W + 1 positions later, so each convolution closes output
``n`` in the slot in which its own input ``n + W + 1`` arrives. Taps outside
the frame read as zero through the sequencer's masks.

The skip offset follows from the lags along the branch. With one input pixel
per slot, counting in slots after input pixel ``n`` enters:

.. list-table::
   :header-rows: 1

   * - Step
     - Lag in slots
     - Total
   * - conv1 closes output ``n`` once input ``n + W + 1`` is in
     - W + 1
     - W + 1
   * - conv1's result is requantized and handed to conv2's row buffer and
       delay line in the following slot
     - 1
     - W + 2
   * - conv2 closes output ``n`` once conv1's result ``n + W + 1`` is in
     - W + 1
     - 2W + 3

Conv2 therefore closes output ``n`` in the slot in which input ``n + 2W + 3``
enters, and the skip add runs in the slot after it. The skip FIFO writes the
input pixel in every slot, so the pixel that the add needs was written 2W + 3
slots earlier, which gives ``skip_offset`` = 2W + 3. For W = 240 the offset is 483, which fits the FIFO's
512 words and the 9-bit ``SKIP`` field. For W = 3 it is 9. An offset of 2W + 4
adds input ``n - 1`` instead of ``n``, and the reading 2W + 6 adds (x - 3, y),
or a pixel of the previous line for x < 3.

Flush and frame overlap
~~~~~~~~~~~~~~~~~~~~~~~

A tile holds no frame geometry. It takes each line's end from ``tin_line`` and
the frame's end from ``tin_last``, which the trunk's sequencer regenerates on
every pixel. After the last input pixel of a frame the last 2W + 3 outputs are
still owed, so the tile runs 2W + 3 further slots without input, the flush.
Each flush slot emits one output pixel.

A frame that follows immediately overlaps that flush without a bubble. Every
slot, with or without input, advances the row-buffer and skip FIFO positions
by one pixel, so the offsets above hold across the frame boundary. A flush
slot runs without input only while no pixel of the next frame has entered the
tile. Once one has, every slot waits for an input pixel, and the remaining
outputs of the old frame leave in the slots of the new frame's first pixels.
At the camera load input arrives slightly slower than the slot rate (about 293
cycles a pixel against a slot of 288 at 8 lanes, 146.5 against 144 at 16), and
without this rule input-less flush slots would mix with the new frame's
pixels, shift the skip pixel and let row-buffer writes overtake their last
reads.

Back-pressure acts at slot boundaries. A slot starts only when the output
stage can take its result and an input pixel is present or the tile is
flushing, and a started slot never stops, so the MAC loop needs no stall path.
The tile raises ``sts_idle`` when it holds no pixel of any frame.

Skip add and SKIP_LATENCY
~~~~~~~~~~~~~~~~~~~~~~~~~

``SKIP_LATENCY`` is six cycles, counted from edge 0, the clock edge at which
conv2's accumulators take the last product of the slot. Four requantizer units
take a group of four channels a cycle through three stages, the skip add, the
scale product, and the shift and saturation into the output register. The
first group goes to the first stage straight from the accumulators in the
cycle after edge 0, while the other twelve channels are held for their turn,
and the later groups follow one a cycle. The skip bytes are picked a cycle
before the close, so that each group's skip term is registered by the time its
sum arrives.

.. list-table::
   :header-rows: 1

   * - Edge
     - Skip add
     - Scale product
     - Output register
   * - 0
     - conv2's accumulators take the last product
     -
     -
   * - 1
     - group 0, from the accumulators
     -
     -
   * - 2
     - group 1
     - group 0
     -
   * - 3
     - group 2
     - group 1
     - group 0
   * - 4
     - group 3
     - group 2
     - group 1
   * - 5
     -
     - group 3
     - group 2
   * - 6
     -
     -
     - group 3, completing the pixel

Group ``g`` enters the first stage at edge ``g + 1`` and lands at edge ``g +
3``, so the last group lands at edge 6. At 16 lanes the groups are channels 0
to 3, 4 to 7, 8 to 11 and 12 to 15 in that order. At 8 lanes the accumulators
close on the second pass, so the order is 8 to 11, 12 to 15, 0 to 3 and 4 to
7, the first pass having waited in the hold register. An assertion in the skip
add checks that the output register is complete ``SKIP_LATENCY`` cycles after
conv2's close. The count is part of the programming model and must not change
with the implementation. Six cycles lie far inside the next slot at either
lane count, which is why the offset holds for both.

Throughput and sizing
---------------------

The tile and the chain emit one pixel per slot in steady state. A camera at 30
fps with 256 lines of 240 pixels gives 1.84 Mpixel/s, so four cameras need
7.37 Mpixel/s. The pending sensor mode with 266 lines needs 1.92 Mpixel/s a
camera, 7.66 for four.

.. list-table::
   :header-rows: 1

   * - ``MAC_LANES``
     - Cycles per pixel
     - At 1.08 GHz
     - At 1.125 GHz
     - Cameras at 30 fps, 256 lines
     - Cameras at 30 fps, 266 lines
   * - 16 (planned)
     - 144
     - 7.50 Mpixel/s
     - 7.81 Mpixel/s
     - four, in both revisions
     - four, in the ECO revision only
   * - 8 (accepted, in the design)
     - 288
     - 3.75 Mpixel/s
     - 3.91 Mpixel/s
     - two, in both revisions
     - two, in the ECO revision only

``MAC_LANES`` is the sizing parameter in the package, 16 planned and 8
accepted. It was set to 8 after the first synthesis, because 16 lanes gave
about twice the tile's estimate of 28,000 cells and 8 lanes came nearest to
it. The figures are in the synthesis run record. At 8 lanes the trunk serves
two cameras, not the four of the camera load. The base revision then has 1.7%
to spare (1.08 GHz against the 1.062 GHz that 3.69 Mpixel/s x 288 needs), and
only the ECO revision serves the 266-line mode, with 2.0% to spare (1.125 GHz
against 1.103 GHz). Four cameras need 16 lanes.

The weight layout, the schedule above and ``skip_offset`` are the same for
both values, so the choice changes no software. The testbench prints ``FIGURE
pixel_cycles N`` (the mean cycles between output pixels in the workload's
steady state) and ``FIGURE mac_lanes N``, and the specification's goals hold
``pixel_cycles`` to at most 288 and ``pixel_cycles x mac_lanes`` to at most
2,304. The workload run of both testbenches fails when that mean exceeds one
slot, since its input comes at full rate and every tile must then take and
emit one pixel a slot.

A chain of eight active tiles lags its input by 8 x (2W + 4) slots, which at W
= 240 is 3,872 slots, or 1,115,136 cycles and 1.03 ms at 1.08 GHz with 8
lanes. A frame of 61,440 pixels takes 16.38 ms at the base clock against 16.67
ms between frames at two cameras, so a configuration packet between frames,
which waits for the chain to drain, costs more than the 0.28 ms of spare time
per frame.

Memories
--------

All 64 memories are ``fakeram_256x128``, 16.72 x 84.0 um, with one read-write
port, a read delay of 218 ps and 50 ps setup and hold on every input. The kit
gives only a typical view, so the timing carries a 10% derate on them. Every
pin is on the macro's left edge on M4, the read data along the lower 37 um and
the write data above it. The kit's Verilog model ORs a write into the old
word, so the project uses its own model with plain writes. Each macro stands
behind the wrapper ``npu_sram_256x128``.

.. list-table::
   :header-rows: 1

   * - Instance in each tile
     - Use
     - Accesses per slot at 16 lanes
   * - ``u_conv1`` row 0 and row 1
     - lines y-1 and y of the tile input
     - 3 reads each, 1 write to the older line
   * - ``u_conv1`` weight
     - weights, biases, scales, shifts
     - 144 reads (every cycle)
   * - ``u_conv2`` row 0 and row 1
     - lines y-1 and y of conv1's result
     - 3 reads each, 1 write to the older line
   * - ``u_conv2`` weight
     - as conv1, plus the skip multipliers
     - 144 reads (every cycle)
   * - skip 0 and skip 1
     - 512-word skip FIFO, words 0 to 255 and 256 to 511
     - 1 write and 1 read over the pair

At 8 lanes the slot of 288 cycles makes two passes of 144 cycles. The weight
and row-buffer reads repeat in the second pass, while the row-buffer write and
the skip FIFO's write and read stay at one a slot. The weight macros are busy
in every cycle of a running slot, which is why configuration writes reach a
tile only while it is idle and why the parameter registers exist. Read data is
unknown in every cycle without a read, so it is captured only in the cycle
after a read.

The RTL is pipelined for the ECO period, because no function may be added
after the netlist freezes. At 888.9 ps an SRAM read leaves 888.9 - 30 - 240 -
28 = 590 ps for the wire from the macro's pin to its capturing register,
taking the 30 ps setup uncertainty, the 218 ps read with its 10% derate and a
scan flop's setup of 24 to 28 ps at SS. Every macro output is therefore
registered next to the macro. The lanes spread along the weight macro's pin
edge beyond the 37 um of read-data pins, which adds about 50 um of wire on
some weight bytes, inside that budget.

Tile floorplan
--------------

The tile is 88.56 x 401.22 um. Its core of 84.24 x 396.9 um (1,560 sites of
0.054 um by 1,470 rows of 0.27 um) lies inside a margin of 2.16 um, eight
rows, on every side. The core's area is set by the placed 8-lane netlist at
the specification's utilization of 53%, counted as (cells + macros) / core.
The tile's height is set by the trunk, because eight tiles with the seven
channels of 12 um, the two end strips of 20 um and the margins of 8 um at
the north and south edges must form a die twice as wide as tall. With ``w``
and ``h`` the tile's width and height:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - macro area
     - 8 x 16.72 x 84.0 um
     - 11,236 um\ :sup:`2`
   * - cell area
     - the placed 8-lane netlist (run record on the nets through the macro
       gap)
     - 6,470 um\ :sup:`2`
   * - core area at 53%
     - (6,470 + 11,236) / 0.53
     - 33,407 um\ :sup:`2`
   * - die width of the trunk
     - 2 x 20 + 8 x ``w`` + 7 x 12 um
     - 8 ``w`` + 124 um
   * - die height of the trunk
     - ``h`` + 2 x 8 um
     - ``h`` + 16 um
   * - tile height for a 2 to 1 die
     - 8 ``w`` + 124 = 2 x (``h`` + 16)
     - ``h`` = 4 ``w`` + 46 um
   * - core at that height
     - (``w`` - 4.32) x (4 ``w`` + 41.68) = 33,407 um\ :sup:`2`
     - 84.32 x 396.22 um
   * - core width
     - 84.32 / 0.054 = 1,561.4 sites, rounded down to an even count
     - 1,560 sites, 84.24 um
   * - core height
     - 33,407 / 84.24 = 396.58 um, 1,468.8 rows, rounded up to an even
       count
     - 1,470 rows, 396.9 um
   * - core
     - 84.24 x 396.9 um
     - 33,435 um\ :sup:`2`, 52.96% at 6,470 um\ :sup:`2` of cells
   * - tile
     - the core and 2 x 2.16 um in each direction
     - 88.56 x 401.22 um, 35,532 um\ :sup:`2`

The width is rounded down to an even number of sites, so that the core's
centre line, on which the two macro columns meet, lies on a site edge and the
two logic strips are equal. At that width an exact 2 to 1 die would leave the
core 395.92 um tall (1,466.4 rows, 33,352 um\ :sup:`2`), less than the
netlist needs at 53%, so the area sets the row count. The count is made even
so that the core spans whole periods of the 0.54 um followpin pattern and
begins and ends on the same rail. The tile's area of 35,532 um\ :sup:`2` is
within the specification's 36,000 um\ :sup:`2`, and the die that follows is
summed in section Trunk floorplan.

The eight macros stand in two columns of four at the core's centre, back to
back. The bottom macros stand on the core's south edge and every macro
origin is on the 0.048 um M4 grid, so that the SRAM pins stand on track. The west column is placed as the macro is drawn, with its pins facing
west, and the east column is mirrored so that its pins face east. From north
to south each column holds a row-buffer macro (row 0), the skip macro, the
weight macro and the second row-buffer macro (row 1). The height that the
macros leave free is split into three gaps in whole rows, one between each
pair of neighbouring macros.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - macros of a column
     - 4 x 84.0 um
     - 336.0 um
   * - free height of a column
     - 396.9 - 336.0 um
     - 60.9 um, 225.6 rows
   * - south gap (row 1 to weight)
     - 60.9 / 3 = 20.3 um, rounded down to whole rows and the M4 grid
     - 20.256 um
   * - middle gap (weight to skip) and north gap (skip to row 0)
     - the top two macros one M4 pitch below flush, so that the grid does
       not lift row 0 beyond the core
     - 20.208 and 20.400 um
   * - macro origins (y)
     - on the M4 grid
     - 2.160, 106.416, 210.624 and 315.024 um
   * - each logic strip
     - (84.24 - 2 x 16.72) / 2
     - 25.4 um
   * - rows of a strip outside the macro keep-out
     - 25.4 - 2.16 um
     - 23.24 um

The middle gap spans about 190.4 to 210.6 um, around the tile's mid-height of
200.61 um, where the stream pins stand. The west logic strip holds the input
stage, the slot sequencer, conv1 and the write side of the skip FIFO. The
east strip holds conv2, the skip add and the output stage. Conv1 uses the
west column with skip bank 0, and conv2 the east column with skip bank 1.
Each MAC array lies along its weight macro's pin edge. The input stream,
configuration, clock, reset and scan inputs are on the west edge and the
output stream, ``sts_idle`` and scan outputs on the east edge, both centred
at mid-height on M4 at a pitch of 0.192 um, with ``core_clk`` between the two
halves of ``tin_data``.

Tiles route horizontally only on M2 and M4, and the macros block M1 to M4,
so the three gaps are the only west-to-east routes through the macro
columns. A net between the strips crosses in the gap nearest its pins,
through a buffer placed in that gap. The gaps carry the following nets (the
plan's estimate, except for conv1's result, which the RTL fixes at 14 nets).
The synthesized netlist of the run on the nets through the macro gap has 130
of them.

.. list-table::
   :header-rows: 1

   * - Signals
     - Nets
   * - conv1's result, one byte a cycle, with its channel index and strobes
     - 14
   * - skip write data to bank 1, 32 bits a cycle over four cycles
     - 32
   * - skip read data from bank 0, 32 bits a cycle over four cycles
     - 32
   * - bank 1 address and enables
     - 12
   * - conv2's configuration (data, word, part, target, strobe)
     - 45
   * - slot control to conv2 and the skip add
     - 15
   * - reset, scan, back-pressure and idle
     - 13
   * - total
     - about 160

A gap of about 20.25 um holds 75 rows of seven M2 tracks, of which the followpin
rails take one a row and leave 450, and 421 M4 tracks at 0.048 um, about 870
in all. If pin access and the vias to the M5 straps take a quarter of them,
about 650 remain in each gap, so the estimate above would use a quarter of
one gap and under a tenth of all three. Tracks did not limit the single
16.08 um gap of the earlier outline either, where the crossing used about
31% of the usable tracks. That gap stood at mid-height, up to about 176 um
along the columns from the ends of the strips, and every crossing, scan link
and SRAM pin access near it shared the same 16 um. The global-route probe of
the run on the nets through the macro gap overflowed by 11,918 over the
columns, and the routed tile kept four M4 spacing violations at SRAM pins.
The three gaps spread those nets, the scan crossings and the router's access
to the SRAM pins, and no point of a strip lies more than about 95 um from a
gap.

A few control registers drive a whole array: the slot's first-cycle flag
into every lane's accumulator, the hand-off channel into conv1's
requantizer and the skip add's step into all four requantizer units, each
a few hundred loads over up to 280 um of a strip. Placement repair buffers
such a net as a chain of about 40 loads a buffer, which routed about 70 ps
slower than global routing read it. After the clock tree, every net whose
repair buffers stand two or more deep over 64 loads is rebuilt as a tree by
bisection, with leaves of at most 24 loads within 30 um.

Trunk floorplan
---------------

The die is 832.48 x 417.22 um, 1.995 times as wide as tall, and the core
lies 1.08 um inside it. The eight tiles stand in one row with ``u_tile_0``
at the west and ``u_tile_7`` at the east, 12 um apart, with end strips of
20 um and margins of 8 um at the north and south edges. The flow sums the
die from the tile's outline, so it follows the tile.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - width
     - 20 + 8 x 88.56 + 7 x 12 + 20 um
     - 832.48 um
   * - height
     - 401.22 um tile + 8 um at the north and south edges
     - 417.22 um
   * - aspect
     - 832.48 / 417.22
     - 1.995, within the specification's 1.8 to 2.2
   * - die area
     - 832.48 x 417.22 um
     - 347,327 um\ :sup:`2`, within the specification's 352,000
   * - channel between tiles
     - the specification's limit
     - 12 um
   * - end strips
     - west and east
     - 20 um each
   * - margins
     - north and south
     - 8 um each
   * - tile area
     - 8 x 88.56 x 401.22 um
     - 284,256 um\ :sup:`2`, 82% of the die

The first layouts used a tile of 99.468 x 356.4 um, four macros and one
16.08 um gap tall and as wide as the first synthesis needed at 53%. Eight of
them made a die of 919.74 x 372.4 um, 2.47 to 1, outside the specification's
outline, and the routed trunk of that outline still has it. The tile's
height is therefore derived from the die's aspect (section Tile floorplan).

The trunk's logic is placed by position. Global placement holds each
position's cells, and the buffers of the pins above it, to a region from the
core's south edge to its north edge, and the regions are then released for
repair and legalization. The west strip holds the parser, the sequencer, S0
and the core reset synchronizer. Hop ``i`` (the slice S(i+1) with its bypass
multiplexer, the configuration bus stage, the reset stage and the idle stage)
stands in the channel east of tile ``i``, and the last hop stands in the east
strip with the status word and output stage. The two gates of hop ``i`` that
join bypass bit ``i`` with S(i)'s valid into tile ``i``'s ``tin_valid``, and
tile ``i``'s ``tin_ready`` into S(i)'s ready, stand in the channel west of
tile ``i``, beside S(i). Only registered signals then cross over a tile, and
each such net is driven by a buffer of at least BUFx4 strength beside its
launching register, because a flop's own output cannot drive 90 um of wire
within the slew limit at SS. Each position also holds its share of the AXI
slices. The margins north and south of the tiles carry the pin access and
the trunk's horizontal routing to the pin groups.

The trunk's own cells are estimated at 12,000, with about 4,900 flops: 2,358
in the stream slices S0 to S8 (9 x 2 x 131), 1,308 in the AXI slices (2 x
654), about 360 in the configuration bus and about 800 in the parser,
sequencer and output stage. Spread over the channels and strips they fill only
a few per cent of them, so the channel width is set by routing and by the
limit, not by area.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
     - Layer and pitch
   * - west, mid-height
     - ``fin_*``, ``core_rst_n``, ``scan_en``, ``scan_in[15:0]``
     - 151
     - M4, 0.192 um
   * - east, mid-height
     - ``fout_*``, ``scan_out[15:0]``
     - 149
     - M4, 0.192 um
   * - north
     - ``axn_*`` in nine groups, ``fabric_clk`` and ``fabric_rst_n`` at the
       centre
     - 660
     - M5, 0.144 um
   * - south
     - ``axs_*`` in the same nine groups, ``core_clk`` at the centre
     - 659
     - M5, 0.144 um

The AXI pins stand in nine groups, one centred over each channel and end
strip, so that every group lies over the slice registers that serve it. The
centre group, over the channel between ``u_tile_3`` and ``u_tile_4`` at x =
416.24 um, carries the AW channel and the W channel's handshake and ``wlast``,
with the clock and reset pins in its middle. The other eight each carry one
64-bit lane of ``wdata`` with its eight strobe bits, and the registers and
multiplexers of each bit are placed in that lane's position.

The slice registers stand in a band along the south edge, so a north input
crosses the whole die height within the 575 ps that its 675 ps input delay
leaves. Its port buffer, a BUFx6f, therefore stands at the pin, and four
more BUFx6f stand about 77 um apart below it in the same channel, so the
port itself sees only the buffer's input. Drawn towards its slice by the
placer, the buffer left up to 37 fF of wire on the port and 0.43 ns of slew
on its own output, and the repair's own repeaters stood about 170 um apart,
at 77 to 116 ps a segment once routed on M3 and M5.

.. list-table::
   :header-rows: 1

   * - Group
     - Position
     - Signals per edge
     - Pins per edge
     - Span
   * - lanes 0 to 3
     - west strip, channels 1 to 3
     - ``wdata[64j+63:64j]``, ``wstrb[8j+7:8j]`` for lane j
     - 72 each
     - 10.2 um
   * - centre
     - channel 4
     - ``aw*`` (79), ``wvalid``, ``wready``, ``wlast``
     - 82, with the clock and reset 84 north and 83 south
     - 12.4 um
   * - lanes 4 to 7
     - channels 5 to 7, east strip
     - lanes 4 to 7
     - 72 each
     - 10.2 um

The AXI slices' handshake control stands in the centre position and drives the
load enables of the other positions, up to about 410 um away. Every W group
has its own copy of the handshake registers, and all nine copies stand in
the centre, where ``wvalid`` comes down and ``wready`` comes in, because the
valid would otherwise cross about 770 um to the end strips within its 575 ps. The enable has
nearly a whole 1250 ps cycle for that distance. The ready path from a south
input to a north output could not close in one cycle, because 675 + 625 ps
exceeds 1250 ps before any wire, so each slice registers ``ready`` as well as
``valid`` and the payload.

Tiles route on M1 to M5 and the trunk on M1 to M7, so the trunk's M6 and M7
routes pass over the tiles.

Clocking
--------

Tile tree
~~~~~~~~~

Each tile has one tree from its ``core_clk`` pin at mid-height on the west
edge. The SRAM clock pins hang on an early branch, about 60 ps ahead of the
registers at FF and about 110 ps at SS. A macro input needs 50 ps of hold,
and with the 8 ps hold uncertainty 58 ps. A launching scan flop gives about
28 ps of clock to output at FF after its 5% early derate, so without the
branch each input would miss hold by about 30 ps and need several delay
buffers. A tile has 1,104 SRAM inputs (138 a macro: 8 address, 128 write
data, write and chip enable), and at about five buffers an input that would
be about 5,500 cells, a fifth of the tile's estimate of 28,000. With the 60
ps lead the inputs meet hold with about 30 ps to spare. The SRAM input paths
lose the lead from their setup budget. With 55 ps of derated setup at the
macro and 70 ps of clock to output at the launching flop, 888.9 - 30 - 110 -
55 - 70 = about 625 ps are left for logic and wire. The read paths gain it.

The branch is built to the register tree's insertion less that offset, never
from the root alone. Driven from the root, it leads by several hundred
picoseconds (the earlier tile's timing model gives 90.5 ps to the branch and
528.9 ps to the register tree at SS, run record on the trunk's clock
balance). Such a lead moves the hold problem onto the 1,024 read-data bits
and takes the same time from every SRAM input's setup, and the ECO cannot
change the tree. The lead is measured at both corners on every SRAM clock
pin of the routed tile.

The register tree is kept short, about 300 ps at SS, because the trunk
matches the tile's insertion with delay buffers in its own tree. A path
between a tile and its hop then carries the 5% derate on the tile's tree and
on the trunk's matching delay, about 30 ps at 300 ps of insertion against
about 53 ps at the earlier tile's 528.9 ps.

Every register behind a tile port must stand within 5% of the period of the
mean clock arrival of the tile's registers (46.3 ps at 925.9 ps). The scan
chains end where placement stitched them, so a chain's first or last flop
can fall in a gated group whose clock arrives early or late. The base
revision's repair round checks every register behind a port at SS. One
more than the window ahead of the mean gets a clock buffer in front of its
clock pin. One more than the window behind takes its clock from the input of
its leaf buffer, one stage earlier, where that driver is a buffer and not a
clock gate. The same round buffers each clock pin that sits far out on its
leaf net, whose wire alone gave 63.7 ps of slew at SS against the 60 ps
limit.

Trunk tree
~~~~~~~~~~

The trunk's ``core_clk`` enters at the centre of the south edge, rises in the
centre channel to mid-height and runs east and west along mid-height on M6
over the tiles, with its buffers in the channels. Each tile's clock pin is driven from the channel or strip to its
west. The tree is balanced against the tile's insertion delay as the tile's
timing model gives it, so that each slice and its neighbouring tile's port
registers see the same edge. The model gives two figures, and the larger
(``max_clock_tree_path``) is the register tree's, while the smaller is the
SRAM branch's. Every tile pin is driven at one time, and every trunk
register one tile insertion later. The balance is set by delay buffers
between each tap and its branch, at the clock tree stage on placement
parasitics and again after global routing on its parasitics, because the
routed spine differs from the estimate.

The trunk's insertion delay is budgeted at 1,000 ps at SS. The tile's
register tree takes about 300 ps of it, and the riser, the spine, the tap
and the delay buffers that balance the positions about 470 ps, which leaves
about 230 ps. On the earlier tile, whose register tree took 528.9 ps, the
second routed trunk clocked its latest port register at 1,020.0 ps (run
record of the trunk's first whole sign-off run). Every trunk register, those
behind ``fin_*`` and ``fout_*`` included, is on this tree within the clocks
check's window of 5% of the period around the mean arrival. The port budgets
count from that mean (section Trunk port budgets), and chip integration
clocks the registers on the other side of ``fin_*`` and ``fout_*`` with the
trunk's insertion, which the integration notes give, as the trunk itself
does with the tile's.

An early branch for the ``fout_*`` and ``fin_ready`` registers, at most
about 355 and 400 ps from the pin, was planned at first. With the tile's
measured insertion the mean arrival lies near 900 ps at SS, so such a
branch would stand about 550 ps ahead of the mean. That is outside the
clocks check's window, and every path into those registers would lose the
lead from its setup budget. The branch was therefore withdrawn.

Fabric clock
~~~~~~~~~~~~

``fabric_clk`` enters at the centre of the north edge and reaches only the
AXI slices and their reset synchronizer. Its riser runs down the centre
channel to the middle of the AXI band at the bottom of the die, and a spine
along the band gives each position a tap and a head for its group's
registers. The groups are balanced to one arrival, since every slice
register is a port register and must stand within 5% of the period (62.5
ps) of the mean.

Clock gating
------------

Clock gates stand behind the wrapper ``npu_clock_gate``, an ICG cell with its
test enable tied to ``scan_en``. They gate the tap storage, the hold
registers, the requantizer pipelines and the MAC arrays of a tile that is idle
or bypassed. The parameter registers and the configuration's word assembly are
gated by their own write strobes. The input stage, the slot sequencer, the
status and the configuration port run on the free clock, so that an idle tile
still takes the next frame's first pixel and every configuration write. Every
gate is forced open while ``rst_n`` is low, so a synchronous reset reaches
every flop, and the minimum reset length covers that.

Scan
----

Scan is full scan with ``SDFH`` flops. They have only an inverting output, so
each chain inverts at every odd position.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Clock
     - Length (estimate)
   * - tile
     - 8
     - ``core_clk``
     - about 825 flops each
   * - trunk, chains 0 to 7
     - 8, each through all eight tiles from west to east
     - ``core_clk``
     - about 6,600 flops each
   * - trunk, chains 8 to 13
     - 6, the trunk's own flops
     - ``core_clk``
     - about 600 each
   * - trunk, chains 14 and 15
     - 2, the AXI slices
     - ``fabric_clk``
     - about 660 each

The tile chains set the shift time, about 6,600 cycles or 66 us a load at 10
ns. No chain ends on a synchronizer's first stage.

Constraints
-----------

The constraints are written by mode, ``func`` and ``shift``, and within each
by clock and interface.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Corners
     - SS 0.63 V 100 C for setup, FF 0.77 V 0 C for hold, TT for power and IR
   * - Derates
     - 5% early and late on cells and nets, 10% on the SRAMs
   * - Uncertainty
     - 30 ps setup, 8 ps hold, every clock and mode
   * - Port driver and load
     - ``BUFx4_ASAP7_75t_R``, 4 fF
   * - Resets
     - ``set_max_delay`` of at most 0.9 ns to the synchronizer, with
       ``set_false_path -hold``

Trunk port budgets
~~~~~~~~~~~~~~~~~~

Budgets count from the mean clock arrival at the registers, so the insertion
delay does not enter them. Every minimum delay is 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
     - At 925.9 ps
     - At 888.9 ps
   * - ``fin_*``, west
     - input and output delay 40% of the period
     - 370.4 ps
     - 355.6 ps
   * - ``fout_*``, east
     - input and output delay 45% of the period
     - 416.7 ps
     - 400.0 ps
   * - ``axn_*`` north, ``axs_*`` south
     - input delay 675 ps, output delay 625 ps on ``fabric_clk``
     - 675 / 625 ps
     - 675 / 625 ps
   * - ``scan_en``, chains 0 to 13
     - 40% of the ``core_clk`` period in ``func``, 40% of 10 ns in
       ``shift``
     - 370.4 ps
     - 355.6 ps
   * - chains 14 and 15
     - 40% of the ``fabric_clk`` period in ``func``, 40% of 10 ns in
       ``shift``
     - 500 ps
     - 500 ps

Tile port budgets
~~~~~~~~~~~~~~~~~

Every tile port meets a register of the trunk's hop in the channel beside the
tile, and the tile's own budgets are derived from that register's timing, the
gates of the hop, the channel wire and the skew between the trunk's tree at
the hop and the tile's tree at its port register. The skew allowance is 30 ps,
the hop register's clock to output 70 ps at SS and its setup 20 ps. Hop ``i``
stands in the channel east of tile ``i``, so the configuration and reset
stages that it drives into tile ``i`` (``cfg_*`` and ``rst_n``) cross over
the tile, for about 80 ps of wire. The bypass gates on ``tin_valid`` and on
the ready that tile ``i`` returns stand west of the tile beside S(i)
(section Trunk floorplan), so those two ports see only the channel wire, and
their budgets below still hold the allowance for a crossing. The budgets
count from the mean clock arrival at the tile's registers and are the same
at both periods.

.. list-table::
   :header-rows: 1

   * - Tile ports
     - Outside the tile
     - Budget
     - Of 888.9 ps
   * - ``tin_data``, ``tin_frame``, ``tin_line``, ``tin_last``
     - skew, clock to output, channel wire
     - input delay 110 ps
     - 12%
   * - ``tin_valid``, ``cfg_*``, ``rst_n``
     - as above, plus the bypass gate (``tin_valid``) or the wire over the
       tile (``cfg_*``, ``rst_n``)
     - input delay 200 ps
     - 23%
   * - ``tout_ready``
     - as the data inputs, plus the bypass gate on the slice's ready
     - input delay 140 ps
     - 16%
   * - ``tout_data``, ``tout_frame``, ``tout_line``, ``tout_last``
     - bypass multiplexer and slice entry (three gate levels), wire, setup,
       skew
     - output delay 150 ps
     - 17%
   * - ``tout_valid``
     - as the data, plus the enables of the slice's 131 registers
     - output delay 250 ps
     - 28%
   * - ``tin_ready``
     - the bypass gate beside the slice west of the tile, and the enables of
       its 131 registers
     - output delay 300 ps
     - 34%
   * - ``sts_idle``
     - one gate of the idle stage, wire, setup, skew
     - output delay 100 ps
     - 11%
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - the tile-to-tile scan wire, which has no register in the channel
     - 40% of the period
     - 40%

Every minimum input delay is 0. The minimum output delay is -25 ps, which asks
the tile's outputs to hold 25 ps past the edge, the hop register's 7 ps of
hold at FF plus the 30 ps of skew less 12 ps of the hop's gates. A tile input
has at least 888.9 - 30 - 200 = 659 ps to its first register, and an output at
least 888.9 - 30 - 300 = 559 ps from its last register. These budgets are
written in the tile's constraints and its sign-off configuration. Whether the
two levels' budgets add up is checked on the flat design, which sign-off does
not judge.

The trunk times each tile on the tile's Liberty views. The timer writes a
view without the constraints' 5% derates, and the trunk can derate only a
view's delay arcs, not the tile's data and clock paths behind an input's
setup or hold constraint. Each input constraint of the views that the
trunk's sign-off and ECO rounds read is therefore moved by the difference
between the worst slack from that input with and without the derates, at
most 35 ps at SS (``tout_ready``, ``rst_n``).

The tile chains' inputs (``scan_in[7:0]``) reach ``u_tile_0``'s first scan
flops through port and hold buffers alone. Flat timing reads the tile's own
tree with its 5% derate and takes the mean clock arrival over the tiles'
registers too, and it read hold on these paths 21.2 ps worse than the trunk
on the tile's timing model. The trunk's flow therefore repairs them with a
minimum input delay of -25 ps, while sign-off keeps the minimum of 0.

Power and IR drop
-----------------

Power and IR are analysed at TT with the workload's activity and 3 mW for each
SRAM, which is 24 mW a tile and 192 mW in all. The specification's limit of 3%
static drop per rail is shared between the levels because their drops add,
1.0% in the tile and 2.0% in the trunk (7.0 and 14.0 mV at 0.70 V). The
first routed layouts read 0.68% in the tile (First sign-off pass) and 1.66%
on VSS in the trunk's own channel rails, with the tiles' current spread over
their pins (second routed trunk, run record of the trunk's first whole
sign-off run). An even split of 1.5% each therefore left part of the tile's
share unused while the trunk missed its own.

Tiles carry their supply on M1 and M2 followpin rails and M5 straps, and the
M5 straps are the tile's supply pins. The macros' M4 supply pins join the M5
straps. The trunk's M6 and M7 straps connect to the tiles' M5 pins, and its M7
straps are the trunk's supply pins. Where the trunk has rows (strips,
channels and the margins above and below the tiles), its own M1 and M2 rails
join M5 straps at a 2.7 um pitch. The rows stop 2 um short of a tile and the
M5 straps 1 um short, so that the rail next to each tile still gets its via
stack.

Vt
--

LVT is the main flavour. SLVT serves critical paths, up to the specification's
limit of 32% of cells at each level. The base revision keeps SLVT near 20%,
which leaves 12 points of the cells for swaps in the ECO. RVT is loaded for
the port driver and for leakage recovery.

ECO plan
--------

The netlist freezes at 1.08 GHz, and the ECO revision reaches 1.125 GHz by
timing ECO rounds on the routed base without changing function. The period
falls by 37 ps, 4.0%. Since the RTL is pipelined for 888.9 ps from the start,
the rounds only recover the 37 ps on paths that the base closes with less
margin.

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
   * - Frozen
     - RTL function, outline, pins, macro placement, power grid, clock tree,
       scan chains
   * - Added cells
     - at most 2% of the cells, per tile and of the trunk's own cells
   * - Moved cells
     - at most 5% of the cells, per tile and of the trunk's own cells
   * - Flops
     - none added
   * - Equivalence
     - every round equivalent to the frozen RTL
   * - Tiles
     - one tile ECO serves all eight instances

The base revision keeps its placement density below the bound so that the 2%
of added cells can be legalized near their paths, and its SLVT share near 20%
so that Vt swaps remain. The ECO revision has its own sign-off configuration
with the same limits, a table of what is frozen and its own targets.

Both revisions end in rounds of one script on a routed database
(``flow/lib/eco_round.tcl``), with each level's edits in ``flow/tile/eco.tcl``
and ``flow/trunk/eco.tcl``. The base revision's last stage is a repair
round at 925.9 ps on each level: slew, setup by Vt swaps and sizing, hold
with setup slack kept, and a last sizing pass for setup. The tile's round
also corrects its port registers' clock arrivals (section Tile tree), and a
second round on each level settles the hold and slew that routing left. The
trunk's rounds read the repaired tile's views, and its third round splits
every net with more than 24 loads whose routed slew is above half the limit
into groups of at most 24 loads, each behind a BUFx12f at its centre. On
the trunk's scan enable columns (59 to 94 SE pins a net) the route rather
than the driver sets the slew, and the same column read 0.23 ns on one
route and 0.35 ns on the next. The ECO revision's round
starts from the repaired base at 888.9 ps with the tree frozen, and the
trunk's ECO round reads the ECO tile's views. A round keeps port nets out of
its edits and legalizes only added and resized cells. It then routes the
whole level afresh, since the router's first iteration reroutes the level in
any case, and writes its database and a report of slack before and after.
Routing afresh moves slack against the round's estimate (by 47 ps on the
tile's first round), so the tile's rounds aim 50 ps above on setup and 15
ps above on hold.
