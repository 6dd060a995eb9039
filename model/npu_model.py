from operator import mul

CHANNELS = 16
TAPS = 9
TILE_COUNT = 8
STORE_WORDS = 256
WEIGHT_WORDS = TAPS * CHANNELS
PARAMETER_BASE = 144
PARAMETER_WORDS = 6
WORD_MASK = (1 << 128) - 1
DATA_MASK = (1 << 32) - 1

RESET_WIDTH = 240
RESET_HEIGHT = 256
RESET_BYPASS = 0xFF
RESET_SKIP_OFFSET = 483

DEST_TRUNK = 8
DEST_EVERY_TILE = 15

TARGET_REGISTERS = 0
TARGET_CONV1 = 1
TARGET_CONV2 = 2

REGISTER_CTRL = 0
REGISTER_SKIP = 1
REGISTER_WIDTH = 0
REGISTER_HEIGHT = 1
REGISTER_BYPASS = 2

LINE_SHORT = 1 << 0
LINE_LONG = 1 << 1
FRAME_SHORT = 1 << 2
FRAME_LONG = 1 << 3
PACKET_DROPPED = 1 << 4
PACKET_BAD = 1 << 5
GEOMETRY_BAD = 1 << 6
CLOSED = 1 << 7


class ModelError(Exception):
    pass


# arithmetic

def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def wrap24(value):
    return to_signed(value, 24)


def sat8(value):
    return max(-128, min(127, value))


def requant(value, scale, shift):
    # exact integers: v * scale + round needs 33 bits at shift 31
    round_term = 1 << (shift - 1) if shift > 0 else 0
    return sat8((value * scale + round_term) >> shift)


def pack_pixel(channels):
    word = 0
    for k, value in enumerate(channels):
        word |= (value & 0xFF) << (8 * k)
    return word


def unpack_pixel(word):
    return [to_signed(word >> (8 * k), 8) for k in range(CHANNELS)]


def pack_fields(values, bits):
    word = 0
    for k, value in enumerate(values):
        word |= (value & ((1 << bits) - 1)) << (bits * k)
    return word


def unpack_fields(word, bits, count, signed=False):
    mask = (1 << bits) - 1
    fields = [(word >> (bits * k)) & mask for k in range(count)]
    if signed:
        return [to_signed(field, bits) for field in fields]
    return fields


def convolve(frame, weights, bias):
    """weights[k] lists the 144 weights of output channel k in store word order"""
    height = len(frame)
    width = len(frame[0])
    zero = [0] * CHANNELS
    result = []
    for y in range(height):
        row = []
        for x in range(width):
            taps = []
            for dy in (-1, 0, 1):
                for dx in (-1, 0, 1):
                    line = y + dy
                    column = x + dx
                    if 0 <= line < height and 0 <= column < width:
                        taps.extend(frame[line][column])
                    else:
                        taps.extend(zero)
            row.append([wrap24(bias[k] + sum(map(mul, weights[k], taps)))
                        for k in range(CHANNELS)])
        result.append(row)
    return result


# tile

class Convolution:

    def __init__(self):
        # unwritten macro words are unknown, so using one is an error
        self.store = [None] * STORE_WORDS
        self.parameters = [0] * PARAMETER_WORDS

    def reset(self):
        self.parameters = [0] * PARAMETER_WORDS

    def write_word(self, index, value):
        self.store[index] = value & WORD_MASK
        if PARAMETER_BASE <= index < PARAMETER_BASE + PARAMETER_WORDS:
            self.parameters[index - PARAMETER_BASE] = value & WORD_MASK

    def weights(self):
        words = self.store[:WEIGHT_WORDS]
        if None in words:
            raise ModelError("weight word %d used before it was written"
                             % words.index(None))
        return [[to_signed(word >> (8 * k), 8) for word in words]
                for k in range(CHANNELS)]

    def bias(self):
        packed = (self.parameters[0]
                  | self.parameters[1] << 128
                  | self.parameters[2] << 256)
        return unpack_fields(packed, 24, CHANNELS, signed=True)

    def scale(self):
        return unpack_fields(self.parameters[3], 8, CHANNELS)

    def shift(self):
        return [field & 0x1F for field in unpack_fields(self.parameters[4], 8, CHANNELS)]

    def mult(self):
        return unpack_fields(self.parameters[5], 8, CHANNELS)

    def accumulate(self, frame):
        return convolve(frame, self.weights(), self.bias())


class Tile:

    def __init__(self):
        self.convolutions = (Convolution(), Convolution())
        self.offset_mismatches = 0
        self.reset()

    def reset(self):
        self.relu_en = 0
        self.skip_offset = RESET_SKIP_OFFSET
        self.skip_shift = 0
        self.assembly = [0, 0, 0]
        for convolution in self.convolutions:
            convolution.reset()

    def configure(self, target, address, data):
        data &= DATA_MASK
        if target == TARGET_REGISTERS:
            if address == REGISTER_CTRL:
                self.relu_en = data & 1
            elif address == REGISTER_SKIP:
                self.skip_offset = data & 0x1FF
                self.skip_shift = (data >> 16) & 0x7
        elif target in (TARGET_CONV1, TARGET_CONV2):
            word = (address >> 2) & 0xFF
            part = address & 0x3
            if part < 3:
                self.assembly[part] = data
            else:
                value = (data << 96
                         | self.assembly[2] << 64
                         | self.assembly[1] << 32
                         | self.assembly[0])
                self.convolutions[target - 1].write_word(word, value)

    def process(self, frame):
        """one frame of pixels (rows of 16 signed channels) through the block"""
        width = len(frame[0])
        if self.skip_offset != 2 * width + 3:
            self.offset_mismatches += 1

        first, second = self.convolutions
        scale1 = first.scale()
        shift1 = first.shift()
        scale2 = second.scale()
        shift2 = second.shift()
        mult2 = second.mult()

        conv1 = first.accumulate(frame)
        branch = []
        for row in conv1:
            branch_row = []
            for values in row:
                pixel = [requant(values[k], scale1[k], shift1[k]) for k in range(CHANNELS)]
                if self.relu_en:
                    pixel = [max(value, 0) for value in pixel]
                branch_row.append(pixel)
            branch.append(branch_row)

        conv2 = second.accumulate(branch)
        result = []
        for y, row in enumerate(conv2):
            result_row = []
            for x, values in enumerate(row):
                source = frame[y][x]
                pixel = []
                for k in range(CHANNELS):
                    total = wrap24(values[k] + ((source[k] * mult2[k]) << self.skip_shift))
                    pixel.append(requant(total, scale2[k], shift2[k]))
                result_row.append(pixel)
            result.append(result_row)
        return result

    def run(self, words):
        """tile stream words (last, line, frame, data) in, output words out"""
        output = []
        for frame in split_tile_stream(words):
            result = self.process(frame)
            output.extend(tile_stream(result))
        return output


def split_tile_stream(words):
    frames = []
    frame = None
    row = []
    for last, line, first, data in words:
        if first:
            if frame is not None or row:
                raise ModelError("tin_frame inside a frame")
            frame = []
        if frame is None:
            raise ModelError("pixel outside a frame")
        row.append(unpack_pixel(data))
        if line:
            if frame and len(row) != len(frame[0]):
                raise ModelError("lines of different width")
            frame.append(row)
            row = []
        if last:
            if row or not line:
                raise ModelError("tin_last without tin_line")
            frames.append(frame)
            frame = None
    if frame is not None or row:
        raise ModelError("stream ends inside a frame")
    return frames


def tile_stream(frame):
    height = len(frame)
    width = len(frame[0])
    words = []
    for y in range(height):
        for x in range(width):
            words.append((int(x == width - 1 and y == height - 1),
                          int(x == width - 1),
                          int(x == 0 and y == 0),
                          pack_pixel(frame[y][x])))
    return words


# trunk

def packet_header(dest, target, start, count, ignored=0):
    return (ignored & ~0x1FFFFFF & WORD_MASK) | count << 16 | start << 8 | target << 4 | dest


def header_malformed(dest, target, start, count):
    if 9 <= dest <= 14 or target == 3:
        return True
    if dest == DEST_TRUNK and target != TARGET_REGISTERS:
        return True
    if count == 0:
        return True
    if target != TARGET_REGISTERS:
        limit = STORE_WORDS
    elif dest == DEST_TRUNK:
        limit = 3
    else:
        limit = 2
    return start + count > limit


def status_word(number, flags, width, height):
    return (height & 0xFFFF) << 64 | (width & 0xFFFF) << 48 | (flags & 0xFFFF) << 32 | number & DATA_MASK


class OpenFrame:

    def __init__(self, number, width, height, flags):
        self.number = number
        self.width = width
        self.height = height
        self.flags = flags
        self.pixels = []

    def position(self):
        return len(self.pixels) % self.width, len(self.pixels) // self.width

    def complete(self):
        return len(self.pixels) == self.width * self.height


class Packet:

    def __init__(self, dest, target, start, count, apply):
        self.dest = dest
        self.target = target
        self.start = start
        self.count = count
        self.apply = apply
        self.received = 0


class Trunk:

    def __init__(self):
        self.tiles = [Tile() for _ in range(TILE_COUNT)]
        self.reset()

    def reset(self):
        for tile in self.tiles:
            tile.reset()
        self.width = RESET_WIDTH
        self.height = RESET_HEIGHT
        self.bypass = RESET_BYPASS
        self.frame_number = 0
        self.pending_flags = 0
        self.frame = None
        self.packet = None
        self.line_discard = False
        self.frame_discard = False
        self.output = []
        self.history = []

    def flag(self, flags):
        if self.frame is not None:
            self.frame.flags |= flags
        else:
            self.pending_flags |= flags

    # parser

    def push(self, packet, line, first, data):
        if packet:
            if self.packet is None:
                self.start_packet(data)
            else:
                self.continue_packet(data)
            return
        if self.packet is not None:
            self.packet = None
            self.flag(PACKET_BAD)
        self.take_pixel(data, first, line)

    def start_packet(self, header):
        dest = header & 0xF
        target = (header >> 4) & 0x3
        start = (header >> 8) & 0xFF
        count = (header >> 16) & 0x1FF
        apply = True
        if header_malformed(dest, target, start, count):
            apply = False
            self.flag(PACKET_BAD)
        elif self.frame is not None and dest != DEST_TRUNK:
            apply = False
            self.flag(PACKET_DROPPED)
        elif self.frame is not None:
            self.frame.flags |= FRAME_SHORT | CLOSED
            self.pad_frame()
            self.frame_discard = True
        if count > 0:
            self.packet = Packet(dest, target, start, count, apply)

    def continue_packet(self, data):
        packet = self.packet
        if packet.apply:
            self.write(packet.dest, packet.target, packet.start + packet.received, data)
        packet.received += 1
        if packet.received == packet.count:
            self.packet = None

    def write(self, dest, target, index, data):
        if dest == DEST_TRUNK:
            self.write_register(index, data & DATA_MASK)
            return
        tiles = self.tiles if dest == DEST_EVERY_TILE else [self.tiles[dest]]
        for tile in tiles:
            if target == TARGET_REGISTERS:
                tile.configure(target, index, data & DATA_MASK)
            else:
                for part in range(4):
                    tile.configure(target, index << 2 | part, (data >> (32 * part)) & DATA_MASK)

    def write_register(self, index, value):
        if index == REGISTER_WIDTH:
            if 3 <= value <= 240:
                self.width = value
            else:
                self.flag(GEOMETRY_BAD)
        elif index == REGISTER_HEIGHT:
            if 2 <= value <= 1023:
                self.height = value
            else:
                self.flag(GEOMETRY_BAD)
        elif index == REGISTER_BYPASS:
            self.bypass = value & 0xFF

    # frame sequencer

    def take_pixel(self, data, first, line):
        if self.frame_discard:
            if not first:
                return
            self.frame_discard = False
        if first:
            if self.frame is not None:
                self.frame.flags |= FRAME_SHORT
                self.pad_frame()
            self.open_frame()
        elif self.frame is None:
            self.pending_flags |= FRAME_LONG
            return
        elif self.line_discard:
            if line:
                self.line_discard = False
            return

        frame = self.frame
        column, row = frame.position()
        frame.pixels.append(data & WORD_MASK)
        if frame.complete():
            self.close_frame()
        elif column == frame.width - 1:
            if not line:
                frame.flags |= LINE_LONG
                self.line_discard = True
        elif line:
            frame.flags |= LINE_SHORT
            frame.pixels.extend([0] * (frame.width - 1 - column))
            if frame.complete():
                self.close_frame()

    def open_frame(self):
        self.frame = OpenFrame(self.frame_number, self.width, self.height, self.pending_flags)
        self.frame_number += 1
        self.pending_flags = 0
        self.line_discard = False

    def pad_frame(self):
        frame = self.frame
        frame.pixels.extend([0] * (frame.width * frame.height - len(frame.pixels)))
        self.close_frame()

    def close_frame(self):
        frame = self.frame
        self.frame = None
        self.line_discard = False
        width = frame.width
        height = frame.height
        active = [index for index in range(TILE_COUNT) if not (self.bypass >> index) & 1]
        self.history.append((frame.number, frame.flags, width, height, active))
        if active:
            pixels = [[unpack_pixel(frame.pixels[y * width + x]) for x in range(width)]
                      for y in range(height)]
            for index in active:
                pixels = self.tiles[index].process(pixels)
            words = [pack_pixel(pixel) for row in pixels for pixel in row]
        else:
            words = frame.pixels
        for position, word in enumerate(words):
            column = position % width
            self.output.append((0, int(column == width - 1), int(position == 0), word))
        self.output.append((1, 0, 0, status_word(frame.number, frame.flags, width, height)))

    def run(self, words):
        """trunk stream words (packet, line, frame, data) in, output words out"""
        self.output = []
        for word in words:
            self.push(*word)
        if self.frame is not None or self.packet is not None:
            raise ModelError("input ends inside a frame or a packet")
        return self.output
