Interface
=========

The trunk has four interfaces: the feature stream in on the west edge, the
feature stream out on the east edge, the AXI4 write-address and write-data
pass-through from the north edge to the south edge, and scan. A tile has the
tile stream in and out, the configuration bus, one status output and scan.
Every port of both levels is synchronous to one clock or is an asynchronous
reset.

Conventions
-----------

A stream transfers one word in every cycle in which ``valid`` and ``ready``
are both high at the rising clock edge. A source holds ``valid``, data and
sideband stable until the transfer. ``ready`` may rise and fall at any time.

A pixel is one 128-bit word of 16 channels. Channel ``c`` is the signed INT8
in bits ``8c+7`` to ``8c``. Pixels of a frame arrive in raster order, line 0
first, column 0 first in each line. ``W`` is the frame width in pixels and
``H`` its height in lines.

Trunk ports
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - trunk and tile clock, 925.9 ps (base) or 888.9 ps (ECO revision)
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``fabric_clk``
     - in
     - 1
     -
     - AXI slice clock, 1250 ps, asynchronous to ``core_clk``
   * - ``fabric_rst_n``
     - in
     - 1
     - async
     - fabric reset, active low
   * - ``fin_valid``, ``fin_ready``
     - in, out
     - 1, 1
     - core
     - feature stream in, handshake
   * - ``fin_data``
     - in
     - 128
     - core
     - pixel, packet header or packet payload
   * - ``fin_frame``
     - in
     - 1
     - core
     - first pixel of a frame
   * - ``fin_line``
     - in
     - 1
     - core
     - last pixel of a line
   * - ``fin_packet``
     - in
     - 1
     - core
     - word belongs to a configuration packet
   * - ``fout_valid``, ``fout_ready``
     - out, in
     - 1, 1
     - core
     - feature stream out, handshake
   * - ``fout_data``
     - out
     - 128
     - core
     - output pixel or status word
   * - ``fout_frame``, ``fout_line``
     - out
     - 1, 1
     - core
     - first pixel of a frame, last pixel of a line
   * - ``fout_packet``
     - out
     - 1
     - core
     - word is a status word
   * - ``axn_awvalid``, ``axn_awready``
     - in, out
     - 1, 1
     - fabric
     - AW channel from the image processor
   * - ``axn_awid``, ``axn_awaddr``, ``axn_awlen``, ``axn_awsize``,
       ``axn_awburst``, ``axn_awlock``, ``axn_awcache``, ``axn_awprot``,
       ``axn_awqos``, ``axn_awregion``
     - in
     - 8, 40, 8, 3, 2, 1, 4, 3, 4, 4
     - fabric
     - AW payload (77 bits)
   * - ``axn_wvalid``, ``axn_wready``
     - in, out
     - 1, 1
     - fabric
     - W channel from the image processor
   * - ``axn_wdata``, ``axn_wstrb``, ``axn_wlast``
     - in
     - 512, 64, 1
     - fabric
     - W payload (577 bits)
   * - ``axs_*``
     - out (``axs_awready``, ``axs_wready`` in)
     - as ``axn_*``
     - fabric
     - the same channels towards the memory controller
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - both
     - chains 0 to 7 through the tiles, 8 to 13 on ``core_clk``, 14 and 15
       on ``fabric_clk``

Tile ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``
     - in
     - 1
     - clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``tin_valid``, ``tin_ready``
     - in, out
     - 1, 1
     - tile stream in, handshake
   * - ``tin_data``
     - in
     - 128
     - input pixel
   * - ``tin_frame``, ``tin_line``, ``tin_last``
     - in
     - 1, 1, 1
     - first pixel of a frame, last pixel of a line, last pixel of a frame
   * - ``tout_valid``, ``tout_ready``
     - out, in
     - 1, 1
     - tile stream out, handshake
   * - ``tout_data``
     - out
     - 128
     - output pixel
   * - ``tout_frame``, ``tout_line``, ``tout_last``
     - out
     - 1, 1, 1
     - sideband of the output pixel
   * - ``cfg_valid``
     - in
     - 1
     - one configuration write in this cycle
   * - ``cfg_target``
     - in
     - 2
     - 0 registers, 1 conv1 weight store, 2 conv2 weight store
   * - ``cfg_addr``
     - in
     - 10
     - register index, or weight word (bits 9 to 2) and part (bits 1 to 0)
   * - ``cfg_data``
     - in
     - 32
     - write data
   * - ``sts_idle``
     - out
     - 1
     - the tile holds no pixel of any frame
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - the tile's eight chains

Every tile output is driven by a register. Every tile input is captured by a
register, except ``tout_ready``, which is used in the same cycle by the
output stage's skid buffer only.

Because ``tin_ready`` comes from a register, it is still high at the first
edge at which ``rst_n`` is low, and a word offered there is taken and lost
with the tile's state. The sender must stop offering by that edge. In the
trunk the slice that drives ``tin_*`` is reset one cycle before its tile.

Tile stream function
--------------------

A tile computes one fused residual block per pixel:

#. ``a = conv1(in)``, a 3x3 convolution of the input frame with conv1's
   weights and biases, with taps outside the frame read as zero.
#. ``b = requant(a, scale1, shift1)``, and ``b = max(b, 0)`` when
   ``relu_en`` is set.
#. ``v2 = conv2(b)``, the same with conv2's weights and biases.
#. ``v = v2 + ((in * mult2) << skip_shift)``, with ``in`` the block's input
   pixel at the same position, channel by channel.
#. ``out = requant(v, scale2, shift2)``.

For output channel ``k`` at column ``x`` and line ``y``::

   conv(p)[k] = bias[k] + sum over dy, dx in {-1, 0, 1} and c in 0..15 of
                W[(dy + 1) * 3 + (dx + 1)][c][k] * p(x + dx, y + dy)[c]

   requant(v, scale, shift)[k] = sat8((v[k] * scale[k] + round[k]) >> shift[k])
   round[k] = 2 ** (shift[k] - 1) if shift[k] > 0, else 0

``W[t][c][k]`` is byte ``k`` of weight word ``t * 16 + c``, signed. Biases,
accumulators and ``v`` are 24-bit two's complement and wrap. ``scale``,
``mult`` and ``skip_shift`` are unsigned. The product ``v * scale`` and the
sum with ``round`` are exact (33 bits with sign), ``>>`` is an arithmetic
shift and ``sat8`` clamps to -128 to 127.
``(in * mult2) << skip_shift`` is at most 23 bits with sign, so it is exact.

The output pixel stream has exactly the input's geometry. The tile outputs
``W x H`` pixels for each frame, with ``tout_frame`` on pixel (0, 0),
``tout_line`` on every pixel of column ``W - 1`` and ``tout_last`` on pixel
(``W - 1``, ``H - 1``). The tile learns ``W`` from the position of the first
``tin_line`` of each frame and ``H`` from ``tin_last``. Its input must
satisfy ``W`` from 3 to 240 and ``H`` from 2 to 1023, and carry the same
``W`` in every line, which the trunk's sequencer guarantees.

Tile timing
-----------

A slot is ``9 * 16 * 16 / MAC_LANES`` cycles: 144 at 16 lanes, 288 at 8.
Every slot advances the row buffer and skip FIFO positions by one pixel. A
slot starts when the output stage can take its result and either an input
pixel is present or the tile is flushing. The flush is the ``2W + 3`` slots
after a frame's last input pixel. A flush slot runs without input only while
no pixel of the next frame has entered the tile; once one has, every slot
waits for input. Output pixel ``n`` of a frame (in raster order) leaves the
tile in the slot after input pixel ``n + 2W + 3`` entered, or in the
corresponding flush slot.

Output (x, y) of conv2 closes at the end of a slot. Let edge 0 be the clock
edge at which conv2's accumulators take the last product of that slot. The
output register holds all 16 channels of the output pixel at edge 6
(``SKIP_LATENCY``). This constant does not depend on ``MAC_LANES``. Because
``SKIP_LATENCY`` is shorter than a slot, the skip add lands in the slot after
conv2 closes, which gives ``skip_offset`` = 2W + 3.

The tile raises ``sts_idle`` when it holds no pixel of any frame: its input
stage and output stage are empty and no slot is running or due. In steady
state a tile takes and emits one pixel per slot.

Back-pressure acts at slot boundaries only. A slot never stops once it has
started, and the output stage's two entries hold its result until
``tout_ready`` takes it.

Tile registers
--------------

Writes with ``cfg_target`` = 0. Indices not listed are ignored.

.. list-table::
   :header-rows: 1

   * - Index
     - Name
     - Bits
     - Reset
     - Function
   * - 0
     - ``CTRL``
     - 0
     - 0
     - ``relu_en``: clamp conv1's requantized result at zero
   * - 1
     - ``SKIP``
     - 8 to 0
     - 483
     - ``skip_offset``: skip FIFO read distance in slots; software writes
       ``2W + 3``, and only 1 to 511 give a defined result. Where input
       ``n + 2W + 3 - skip_offset`` lies outside the frame, output pixel
       ``n`` is undefined
   * -
     -
     - 18 to 16
     - 0
     - ``skip_shift``, 0 to 7

Weight stores
-------------

Each convolution has one weight store of 256 words of 128 bits (one
``fakeram_256x128``).

.. list-table::
   :header-rows: 1

   * - Words
     - Content
   * - 0 to 143
     - ``W[t][c][k]`` at word ``t * 16 + c``, byte ``k``
   * - 144 to 146
     - biases: bias ``k`` is bits ``24k + 23`` to ``24k`` of the 384-bit
       value ``{word 146, word 145, word 144}``
   * - 147
     - scales: byte ``k`` is ``scale[k]``, unsigned
   * - 148
     - shifts: bits 4 to 0 of byte ``k`` are ``shift[k]``
   * - 149
     - skip multipliers: byte ``k`` is ``mult[k]``, unsigned (conv2 only;
       conv1's word 149 is stored and not used)
   * - 150 to 255
     - stored, not used

A 128-bit word is written as four configuration writes to parts 0 to 3 of
its address, with part ``p`` carrying bits ``32p + 31`` to ``32p``. Parts 0
to 2 are held in the tile's assembly register, and the write of part 3
writes the whole word to the macro. Words 144 to 149 are also written through
to the convolution's parameter registers, which the datapath uses.

Core reset clears the parameter registers to zero and does not clear the
macros. After every core reset, software must write words 144 to 149 of both
convolutions again before the tile leaves bypass. The weights at words 0 to
143 survive the reset.

Configuration write against computation
---------------------------------------

A tile takes a configuration write only while ``sts_idle`` is high. A write
that arrives while ``sts_idle`` is low is discarded. In a cycle with a write,
no slot starts, and the slot starts in a later cycle. The trunk sends writes
only with the whole chain drained, so neither case arises in the trunk.

SRAM read during a write
------------------------

Each macro has one port. In a write cycle, and in every cycle without a read,
its read data is unknown. Read data is captured only in the cycle after a
read. A row-buffer write to an address comes after the last read of that
address, and never in the same cycle as a read.

Trunk function
--------------

The parser reads ``fin_*``. A word with ``fin_packet`` low is a pixel and
goes to the frame sequencer. A word with ``fin_packet`` high starts or
continues a configuration packet.

The parser's input stage holds two words. Wherever the parser stops taking
input below (a packet that waits for the drain, padding, a fifth frame), its
input stage takes up to two more words, and ``fin_ready`` is then low until
the parser goes on. A packet that waits has had its header taken.

The frame sequencer passes pixels into the chain with sideband regenerated
from its own geometry, so every frame in the chain has exactly ``W x H``
pixels. The chain is stream slice S0, tile 0, S1, tile 1, through tile 7
and S8. In front of each of S1 to S8 a multiplexer takes tile ``i``'s output
when bit ``i`` of ``BYPASS`` is 0, and S(i)'s output otherwise. A bypassed
tile receives no input. After S8 the output stage appends each frame's
status word after its last pixel.

With its reset configuration (all tiles bypassed, 240 x 256) the trunk
passes 240 x 256 frames unchanged, each followed by its status word.

Frame sequencer
---------------

.. list-table::
   :header-rows: 1

   * - Input
     - Sequencer state
     - Action
   * - pixel, ``fin_frame`` = 1
     - no open frame
     - open a frame; the pixel is (0, 0)
   * - pixel, ``fin_frame`` = 1
     - frame open
     - pad the open frame with zero pixels to ``W x H`` and flag it
       ``FRAME_SHORT``; then open a new frame with this pixel
   * - pixel, ``fin_frame`` = 0
     - no open frame
     - discard; flag ``FRAME_LONG`` on the next frame, unless the last frame
       was closed by a trunk packet
   * - pixel, ``fin_line`` = 1, column below ``W - 1``
     - frame open
     - pass it, then pad the line with zero pixels; flag ``LINE_SHORT``
   * - pixel, ``fin_line`` = 0, column ``W - 1``
     - frame open
     - pass it as the line's last; discard the input up to and including the
       next pixel with ``fin_line`` = 1 (a pixel with ``fin_frame`` = 1 ends
       the discard and is taken as above); flag ``LINE_LONG``
   * - pixel at column ``W - 1`` of line ``H - 1``
     - frame open
     - pass it with ``last``; the frame is closed

The rows apply together. A pixel with both ``fin_frame`` and ``fin_line``
set opens the frame and ends its first line, which is padded and flagged
``LINE_SHORT``. A short last line is flagged ``LINE_SHORT`` alone, not
``FRAME_SHORT``. A pixel with ``fin_frame`` set in mid-line of an open frame
flags that frame ``FRAME_SHORT`` alone, not ``LINE_SHORT``.

Pixels into S0 carry ``frame`` on (0, 0), ``line`` at column ``W - 1`` and
``last`` at (``W - 1``, ``H - 1``), whatever the input's sideband said.
Padding pixels are generated at up to one per cycle, and the parser takes
no pixel meanwhile.

The sequencer keeps a queue of four frames that have opened and whose status
word has not yet been sent. It does not open a fifth frame until the oldest
status word has left.

Configuration packets
---------------------

A packet is a header word and ``count`` payload words, every one with
``fin_packet`` high.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
     - Values
   * - 3 to 0
     - ``dest``
     - 0 to 7 one tile, 8 the trunk's registers, 15 every tile
   * - 5 to 4
     - ``target``
     - 0 registers, 1 conv1 weight store, 2 conv2 weight store
   * - 15 to 8
     - ``start``
     - first register index or weight word
   * - 24 to 16
     - ``count``
     - payload words, 1 to 256

Other header bits are ignored. A header is malformed when ``dest`` is 9 to
14, ``target`` is 3, ``dest`` is 8 with ``target`` other than 0, ``count``
is 0, or ``start + count`` exceeds 256 for a weight store, 2 for tile
registers or 3 for trunk registers. A malformed packet is consumed and
discarded whole, and flagged ``PACKET_BAD``.

For a weight store, payload word ``i`` is written whole to word
``start + i``, as four bus writes of parts 0 to 3. For registers, bits 31 to
0 of payload word ``i`` are written to register ``start + i``.

A packet between frames waits after its header until the chain is drained:
every frame that entered S0 has left S8 and its status word has been sent, and
every active tile has ``sts_idle`` high. Its writes then go out, and the
pixels behind it wait until they have reached the tiles.

A packet for a tile (``dest`` 0 to 7 or 15) that starts inside a frame
(after its first pixel and before its last) is consumed and discarded whole.
The frame goes on, and it is flagged ``PACKET_DROPPED``.

A packet for the trunk's registers (``dest`` 8) that starts inside a frame
closes the frame: the sequencer pads it to ``W x H`` and flags it
``FRAME_SHORT`` and ``CLOSED``, the packet then waits for the drain and is
applied, and the input is discarded up to the next pixel with ``fin_frame``
= 1, without a ``FRAME_LONG`` flag. So a packet for the trunk takes effect
even when the configured height is larger than the camera's.

A word with ``fin_packet`` low before a packet's last payload word ends the
packet. The writes already sent stand, ``PACKET_BAD`` is flagged, and the
word is taken as a pixel.

A malformed header is discarded with its packet and flagged ``PACKET_BAD``
wherever it arrives, and never ``PACKET_DROPPED``. Inside a frame it neither
closes nor pads the frame, whatever its ``dest``. A pixel at column ``W - 1``
of line ``H - 1`` closes its frame even with ``fin_line`` low, and the pixels
after it are surplus (``FRAME_LONG`` on the next frame). Register bits outside
the listed fields are ignored.

Trunk registers
---------------

Writes to ``dest`` 8, ``target`` 0.

.. list-table::
   :header-rows: 1

   * - Index
     - Name
     - Bits
     - Reset
     - Function
   * - 0
     - ``WIDTH``
     - 8 to 0
     - 240
     - frame width ``W``, 3 to 240
   * - 1
     - ``HEIGHT``
     - 9 to 0
     - 256
     - frame height ``H``, 2 to 1023
   * - 2
     - ``BYPASS``
     - 7 to 0
     - 0xFF
     - bit ``i`` set: tile ``i`` is bypassed

A ``WIDTH`` or ``HEIGHT`` write outside its range (in bits 31 to 0 of the
payload) is refused, the register keeps its value and ``GEOMETRY_BAD`` is
flagged. ``BYPASS`` and the geometry change only with the chain drained,
because a packet waits for the drain.

Status word
-----------

After the last pixel of each frame, the output stage sends one word with
``fout_packet`` = 1 and ``fout_frame`` = ``fout_line`` = 0.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31 to 0
     - frame number, counting from 0 after each core reset
   * - 47 to 32
     - flags
   * - 63 to 48
     - ``W`` of the frame
   * - 79 to 64
     - ``H`` of the frame
   * - 127 to 80
     - zero

.. list-table::
   :header-rows: 1

   * - Flag bit
     - Name
     - Set when
   * - 0
     - ``LINE_SHORT``
     - a line of this frame ended early and was padded
   * - 1
     - ``LINE_LONG``
     - a line of this frame was too long and was cut
   * - 2
     - ``FRAME_SHORT``
     - this frame ended early and was padded
   * - 3
     - ``FRAME_LONG``
     - pixels arrived outside a frame before this frame opened (the previous
       frame was too long, or stray pixels) and were discarded
   * - 4
     - ``PACKET_DROPPED``
     - a packet for a tile started inside this frame and was dropped
   * - 5
     - ``PACKET_BAD``
     - a malformed or truncated packet
   * - 6
     - ``GEOMETRY_BAD``
     - a geometry write was refused
   * - 7
     - ``CLOSED``
     - this frame was closed by a packet for the trunk
   * - 15 to 8
     -
     - zero

An event inside an open frame is flagged on that frame. An event between
frames (a malformed packet, a refused geometry write, discarded pixels) is
flagged on the next frame to open. Each frame's flags are queued with its
number, so a status word reports exactly its own frame's events.

AXI pass-through
----------------

Each of the AW and W channels has one full register slice on ``fabric_clk``
with registered ``valid``, ``ready`` and payload. Every transfer on
``axn_*`` appears once on ``axs_*`` in order, one or more cycles later, with
the payload unchanged. The slices take one transfer per cycle when
``axs_*ready`` stays high. They touch no trunk logic.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
     - Leaves running
   * - ``core_rst_n``
     - 32 ``core_clk`` cycles
     - parser, sequencer, slices S0 to S8, configuration bus, output stage,
       every tile's registers and parameter registers, ``BYPASS`` (to 0xFF)
       and the geometry (to 240 x 256)
     - the AXI slices; every SRAM's content
   * - ``fabric_rst_n``
     - 8 ``fabric_clk`` cycles
     - the AXI slices
     - the whole trunk
   * - tile ``rst_n``
     - 4 ``core_clk`` cycles
     - every register of the tile
     - the SRAMs' content

Both trunk resets are asynchronous inputs. Each passes a two-flop
synchronizer in its own domain, so it takes effect two to three cycles after
it falls and ends two to three cycles after it rises. The core reset then
travels along the chain through one register stage per hop and reaches tile
``i`` ``i + 1`` cycles after the west strip. Every clock gate is open while
its reset is active. The minimum lengths cover the synchronizer, the hops,
the tile's own four cycles and the gates.

No port accepts a transfer while the logic behind it is in reset. Counting
the rising edges of a port's own clock after its reset falls, the
synchronized reset clears the parser's input stage and the AXI slices at edge
3, or at edge 4 where the synchronizer's first flop misses the fall.
``fin_ready`` and ``axn_*ready`` fall one edge earlier, so that the last
transfer is taken at edge 2, or at edge 3. ``fout_valid`` and ``axs_*valid``
are low from at most three cycles after the fall.
``fin_ready`` and ``fout_valid`` stay low until at most 24 cycles after
``core_rst_n`` rises, and ``axn_*ready`` and ``axs_*valid`` until at most four
cycles after ``fabric_rst_n`` rises. A transfer offered in the first cycle
after a reset ends waits for ``ready`` and is then taken normally. A transfer
taken before the reset takes effect and not yet passed on is lost. A reset
does not touch the ports of the other domain.

A core reset that falls after the third word behind a configuration packet
has been taken on ``fin_*`` loses none of the packet's writes. The second
word can be taken while the packet's last writes are still on the
configuration bus.

Scan
----

In mode ``shift`` ``scan_en`` is high and both clock ports carry the 10 ns
shift clock. Each chain shifts one bit per cycle from ``scan_in[i]`` to
``scan_out[i]``. The scan flops have only an inverting output, so each flop
inverts, and a chain with an odd count of flops delivers its input inverted.
The flow writes each chain's order and length to ``scan_chains.txt`` beside
the database. In the RTL the scan outputs are tied low, and
the chains are inserted after synthesis.
