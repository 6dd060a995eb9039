import random
import unittest
from pathlib import Path

import numpy as np

import gen_cases
import npu_model as model

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"

LS = model.LINE_SHORT
LL = model.LINE_LONG
FS = model.FRAME_SHORT
FL = model.FRAME_LONG
PD = model.PACKET_DROPPED
PB = model.PACKET_BAD
GB = model.GEOMETRY_BAD
CL = model.CLOSED


# second implementation of the tile, written directly on arrays

def wrap(values):
    return ((values + (1 << 23)) & ((1 << 24) - 1)) - (1 << 23)


def direct_requant(values, scale, shift):
    round_term = np.where(shift > 0, np.left_shift(1, np.maximum(shift - 1, 0)), 0)
    return np.clip(np.right_shift(values * scale + round_term, shift), -128, 127)


def direct_convolve(frame, weights, bias):
    height, width, _ = frame.shape
    padded = np.pad(frame, ((1, 1), (1, 1), (0, 0)))
    total = np.zeros((height, width, 16), dtype=np.int64) + bias
    for dy in range(3):
        for dx in range(3):
            total += padded[dy:dy + height, dx:dx + width, :] @ weights[dy * 3 + dx]
    return wrap(total)


def word_bytes(word, signed):
    return np.frombuffer(word.to_bytes(16, "little"), dtype=np.int8 if signed else np.uint8).astype(np.int64)


class DirectTile:

    def __init__(self):
        self.words = [{}, {}]
        self.reset()

    def reset(self):
        self.parameters = [[0] * 6, [0] * 6]
        self.held = [0, 0, 0]
        self.relu = 0
        self.offset = 483
        self.skip_shift = 0

    def write(self, target, address, data):
        if target == 0 and address == 0:
            self.relu = data & 1
        elif target == 0 and address == 1:
            self.offset = data & 511
            self.skip_shift = (data >> 16) & 7
        elif target in (1, 2):
            word, part = address >> 2, address & 3
            if part < 3:
                self.held[part] = data
                return
            value = self.held[0] | self.held[1] << 32 | self.held[2] << 64 | data << 96
            self.words[target - 1][word] = value
            if 144 <= word <= 149:
                self.parameters[target - 1][word - 144] = value

    def write_word(self, target, word, value):
        for part in range(4):
            self.write(target, word * 4 + part, (value >> (32 * part)) & 0xFFFFFFFF)

    def arrays(self, index):
        weights = np.zeros((9, 16, 16), dtype=np.int64)
        for tap in range(9):
            for channel in range(16):
                weights[tap, channel, :] = word_bytes(self.words[index][tap * 16 + channel], True)
        parameters = self.parameters[index]
        packed = parameters[0] | parameters[1] << 128 | parameters[2] << 256
        bias = np.array([model.to_signed(packed >> (24 * k), 24) for k in range(16)], dtype=np.int64)
        scale = word_bytes(parameters[3], False)
        shift = word_bytes(parameters[4], False) & 31
        mult = word_bytes(parameters[5], False)
        return weights, bias, scale, shift, mult

    def process(self, frame, skip_delay=0):
        weights1, bias1, scale1, shift1, _ = self.arrays(0)
        weights2, bias2, scale2, shift2, mult2 = self.arrays(1)
        branch = direct_requant(direct_convolve(frame, weights1, bias1), scale1, shift1)
        if self.relu:
            branch = np.maximum(branch, 0)
        skip = frame.reshape(-1, 16)
        if skip_delay:
            skip = np.concatenate([np.zeros((skip_delay, 16), dtype=np.int64), skip[:-skip_delay]])
        skip = skip.reshape(frame.shape)
        total = wrap(direct_convolve(branch, weights2, bias2) + ((skip * mult2) << self.skip_shift))
        return direct_requant(total, scale2, shift2)


# case files

def read_hex(path):
    return [int(line, 16) for line in path.read_text().split("\n")
            if line and not line.startswith("//")]


def split_word(value):
    return (value >> 130) & 1, (value >> 129) & 1, (value >> 128) & 1, value & model.WORD_MASK


def load_case(folder, tile):
    counts = read_hex(folder / "count.hex")
    phases = []
    for number in range(counts[0]):
        reset, writes, inputs, outputs = counts[1 + 4 * number:5 + 4 * number]
        phase = {"reset": reset,
                 "inputs": [split_word(value) for value in read_hex(folder / ("in_%d.hex" % number))],
                 "outputs": [split_word(value) for value in read_hex(folder / ("out_%d.hex" % number))],
                 "configuration": []}
        if tile:
            phase["configuration"] = [((value >> 42) & 3, (value >> 32) & 1023, value & 0xFFFFFFFF)
                                      for value in read_hex(folder / ("cfg_%d.hex" % number))]
        assert len(phase["inputs"]) == inputs and len(phase["outputs"]) == outputs
        assert len(phase["configuration"]) == (writes if tile else 0)
        phases.append(phase)
    return phases


def pixel_array(words, width, height):
    return np.array([word_bytes(word[3], True) for word in words]).reshape(height, width, 16)


def array_words(frame):
    return [model.pack_pixel([int(value) for value in pixel]) for pixel in frame.reshape(-1, 16)]


def tile_frames(words):
    frames = []
    start = 0
    for position, word in enumerate(words):
        if word[0]:
            width = next(index for index, item in enumerate(words[start:]) if item[1]) + 1
            height = (position + 1 - start) // width
            frames.append((start, width, height))
            start = position + 1
    return frames


def direct_trunk(phases):
    """pixel outputs of well-formed trunk streams, every frame complete"""
    tiles = [DirectTile() for _ in range(8)]
    results = []
    for phase in phases:
        if phase["reset"]:
            for tile in tiles:
                tile.reset()
            width, height, bypass = 240, 256, 0xFF
        words = phase["inputs"]
        output = []
        position = 0
        while position < len(words):
            packet, _, _, data = words[position]
            if packet:
                dest, target, start, count = data & 15, (data >> 4) & 3, (data >> 8) & 255, (data >> 16) & 511
                for index in range(count):
                    payload = words[position + 1 + index][3]
                    if dest == 8:
                        value = payload & 0xFFFFFFFF
                        if start + index == 0:
                            width = value
                        elif start + index == 1:
                            height = value
                        else:
                            bypass = value & 0xFF
                        continue
                    for tile in (tiles if dest == 15 else [tiles[dest]]):
                        if target == 0:
                            tile.write(0, start + index, payload & 0xFFFFFFFF)
                        else:
                            tile.write_word(target, start + index, payload)
                position += 1 + count
                continue
            pixels = words[position:position + width * height]
            frame = pixel_array(pixels, width, height)
            for index in range(8):
                if not (bypass >> index) & 1:
                    frame = tiles[index].process(frame)
            output.extend(array_words(frame) if bypass != 0xFF else [word[3] for word in pixels])
            position += width * height
        results.append(output)
    return results


def status_words(phase):
    return [word[3] for word in phase["outputs"] if word[0]]


class RequantTest(unittest.TestCase):

    def test_values(self):
        self.assertEqual(model.requant(100, 1, 0), 100)
        self.assertEqual(model.requant(3, 1, 1), 2)
        self.assertEqual(model.requant(-3, 1, 1), -1)
        self.assertEqual(model.requant(-5, 1, 1), -2)
        self.assertEqual(model.requant(1000, 255, 0), 127)
        self.assertEqual(model.requant(-1000, 255, 0), -128)
        self.assertEqual(model.requant(-(1 << 23), 255, 31), -1)
        # 8388607 * 255 + 2 ** 30 is above 2 ** 31, the sum is taken exactly
        self.assertEqual(model.requant((1 << 23) - 1, 255, 31), 1)
        self.assertEqual(model.requant(12345, 0, 7), 0)

    def test_wrap(self):
        self.assertEqual(model.wrap24(1 << 23), -(1 << 23))
        self.assertEqual(model.wrap24(-(1 << 23) - 1), (1 << 23) - 1)
        self.assertEqual(model.wrap24(5), 5)


class TileTest(unittest.TestCase):

    def random_tile(self, randomness):
        tile = model.Tile()
        direct = DirectTile()
        writes = []
        for target in (1, 2):
            for word in range(150):
                for part in range(4):
                    writes.append((target, word * 4 + part, randomness.getrandbits(32)))
        writes.append((0, 0, randomness.getrandbits(32)))
        writes.append((0, 1, randomness.getrandbits(32)))
        for write in writes:
            tile.configure(*write)
            direct.write(*write)
        return tile, direct

    def test_random_parameters(self):
        # full-range words: every bias, scale, shift and mult value is fair
        for seed in range(12):
            randomness = random.Random(seed)
            tile, direct = self.random_tile(randomness)
            width = randomness.randint(3, 9)
            height = randomness.randint(2, 5)
            frame = [[[randomness.randint(-128, 127) for _ in range(16)] for _ in range(width)]
                     for _ in range(height)]
            expected = direct.process(np.array(frame, dtype=np.int64))
            self.assertEqual(np.array(tile.process(frame)).tolist(), expected.tolist())

    def test_convolution(self):
        randomness = random.Random(99)
        frame = [[[randomness.randint(-128, 127) for _ in range(16)] for _ in range(7)] for _ in range(4)]
        weights = [[randomness.randint(-128, 127) for _ in range(144)] for _ in range(16)]
        bias = [randomness.randint(-(1 << 23), (1 << 23) - 1) for _ in range(16)]
        array = np.array([[weights[k][tap * 16 + channel] for k in range(16)]
                          for tap in range(9) for channel in range(16)], dtype=np.int64).reshape(9, 16, 16)
        expected = direct_convolve(np.array(frame, dtype=np.int64), array, np.array(bias, dtype=np.int64))
        self.assertEqual(model.convolve(frame, weights, bias), expected.tolist())

    def test_reset_keeps_store(self):
        randomness = random.Random(5)
        tile, _ = self.random_tile(randomness)
        stored = list(tile.convolutions[1].store)
        tile.reset()
        self.assertEqual(tile.convolutions[1].store, stored)
        self.assertEqual(tile.convolutions[1].scale(), [0] * 16)
        self.assertEqual(tile.convolutions[0].bias(), [0] * 16)
        self.assertEqual((tile.relu_en, tile.skip_offset, tile.skip_shift), (0, 483, 0))
        frame = [[[randomness.randint(-128, 127) for _ in range(16)] for _ in range(4)] for _ in range(3)]
        self.assertEqual(tile.process(frame), [[[0] * 16] * 4] * 3)

    def test_assembly(self):
        tile = model.Tile()
        for part, data in enumerate((0x11111111, 0x22222222, 0x33333333)):
            tile.configure(2, 147 << 2 | part, data)
        self.assertEqual(tile.convolutions[1].scale(), [0] * 16)
        tile.configure(2, 147 << 2 | 3, 0x44444444)
        self.assertEqual(tile.convolutions[1].store[147], 0x44444444333333332222222211111111)
        self.assertEqual(tile.convolutions[1].scale(), [0x11] * 4 + [0x22] * 4 + [0x33] * 4 + [0x44] * 4)


class TileCaseTest(unittest.TestCase):

    def cases(self):
        folders = sorted((CASES / "tile").iterdir())
        self.assertEqual([folder.name for folder in folders], sorted(gen_cases.TILE_CASES))
        return folders

    def test_against_direct(self):
        for folder in self.cases():
            with self.subTest(case=folder.name):
                tile = DirectTile()
                for phase in load_case(folder, True):
                    if phase["reset"]:
                        tile.reset()
                    for write in phase["configuration"]:
                        tile.write(*write)
                    words = phase["inputs"]
                    self.assertEqual([word[:3] for word in phase["outputs"]], [word[:3] for word in words])
                    for start, width, height in tile_frames(words):
                        frame = pixel_array(words[start:start + width * height], width, height)
                        expected = array_words(tile.process(frame))
                        got = [word[3] for word in phase["outputs"][start:start + width * height]]
                        self.assertEqual(got, expected)

    def test_identity(self):
        phase = load_case(CASES / "tile" / "t_identity", True)[0]
        self.assertEqual(phase["outputs"], phase["inputs"])

    def test_wrong_offset(self):
        workload = load_case(CASES / "tile" / "t_workload", True)[0]
        wrong = load_case(CASES / "tile" / "t_wrong_offset", True)[0]
        self.assertEqual(wrong["outputs"], workload["outputs"][:len(wrong["outputs"])])
        tile = DirectTile()
        for write in wrong["configuration"]:
            tile.write(*write)
        self.assertEqual(tile.offset, 2 * 16 + 4)
        # one slot more of skip delay reads the previous pixel
        frame = pixel_array(wrong["inputs"], 16, 6)
        shifted = array_words(tile.process(frame, skip_delay=1))
        differ = sum(a != b[3] for a, b in zip(shifted[1:], wrong["outputs"][1:]))
        self.assertGreater(differ, 80)

    def test_skip_mult(self):
        phase = load_case(CASES / "tile" / "t_skip_mult", True)[0]
        tile = DirectTile()
        for write in phase["configuration"]:
            tile.write(*write)
        _, _, scale, shift, mult = tile.arrays(1)
        self.assertEqual((scale[0], scale[1], shift[0], shift[1], mult[0], mult[1]), (128, 64, 14, 14, 1, 2))
        for word in phase["outputs"]:
            pixel = model.unpack_pixel(word[3])
            self.assertEqual(pixel[0], pixel[1])

    def test_reset_params(self):
        phases = load_case(CASES / "tile" / "t_reset_params", True)
        self.assertEqual([phase["reset"] for phase in phases], [1, 1, 1])
        rewritten = {address >> 2 for target, address, _ in phases[1]["configuration"] if target}
        self.assertEqual(rewritten, set(range(144, 150)))
        self.assertTrue(all(word[3] == 0 for word in phases[2]["outputs"]))
        self.assertNotEqual(phases[0]["outputs"], phases[1]["outputs"])

    def test_saturate_edges(self):
        phase = load_case(CASES / "tile" / "t_saturate", True)[0]
        tile = DirectTile()
        for write in phase["configuration"]:
            tile.write(*write)
        weights1, bias1, scale1, shift1, _ = tile.arrays(0)
        weights2, bias2, scale2, shift2, mult2 = tile.arrays(1)
        self.assertIn(0, shift2)
        self.assertIn(31, shift2)
        self.assertIn(255, scale2)
        frame = pixel_array(phase["inputs"][:18], 6, 3)
        padded = np.pad(frame, ((1, 1), (1, 1), (0, 0)))
        exact = bias1 + sum(padded[dy:dy + 3, dx:dx + 6, :] @ weights1[dy * 3 + dx]
                            for dy in range(3) for dx in range(3))
        self.assertTrue(((exact >= 1 << 23) | (exact < -(1 << 23))).any())
        branch = direct_requant(wrap(exact), scale1, shift1)
        total = direct_convolve(branch, weights2, bias2) + ((frame * mult2) << tile.skip_shift)
        self.assertTrue(((total >= 1 << 23) | (total < -(1 << 23))).any())
        # outputs that a 32-bit sum of product and round would get wrong
        values = wrap(total)
        summed = values * scale2 + np.where(shift2 > 0, np.left_shift(1, np.maximum(shift2 - 1, 0)), 0)
        truncated = ((summed + (1 << 31)) & ((1 << 32) - 1)) - (1 << 31)
        self.assertTrue((np.right_shift(summed, shift2) != np.right_shift(truncated, shift2)).any())


class TrunkCaseTest(unittest.TestCase):

    expected_flags = {
        "k_reset_bypass": [0],
        "k_workload": [0, 0, 0, 0],
        "k_single": [0, 0],
        "k_bringup": [0],
        "k_identity": [0, 0],
        "k_wrong_offset": [0, 0],
        "k_malformed": [FL, PB, PB, PB, PB, PB, PB, PB, PB, 0, PB, LS, LS, LS, LL, FS, 0, 0, FL, FL,
                        LL | FS, 0],
        "k_packet_in_frame": [PD, 0, 0],
        "k_geometry": [0, 0, 0, 0, GB, GB],
        "k_close_by_packet": [FS, FS | CL, 0, FS | CL, 0],
        "k_flags": [0, FL, 0, LS | PD, FL],
        "k_reset_params": [0, 0, 0],
    }

    expected_geometry = {
        "k_malformed": [(4, 3)] * 4 + [(4, 2)] * 6 + [(5, 3)] * 12,
        "k_packet_in_frame": [(40, 30), (8, 3), (8, 3)],
        "k_geometry": [(8, 266), (8, 256), (240, 2)] + [(3, 2)] * 3,
        "k_close_by_packet": [(4, 8), (4, 8), (4, 6), (4, 6), (4, 6)],
        "k_reset_bypass": [(240, 256)],
    }

    def test_status_words(self):
        folders = sorted((CASES / "trunk").iterdir())
        self.assertEqual([folder.name for folder in folders], sorted(gen_cases.TRUNK_CASES))
        for folder in folders:
            with self.subTest(case=folder.name):
                flags = []
                geometry = []
                number = 0
                for phase in load_case(folder, False):
                    if phase["reset"]:
                        number = 0
                    for word in status_words(phase):
                        self.assertEqual(word & 0xFFFFFFFF, number)
                        number += 1
                        self.assertEqual(word >> 80, 0)
                        flags.append((word >> 32) & 0xFFFF)
                        geometry.append(((word >> 48) & 0xFFFF, (word >> 64) & 0xFFFF))
                    pixels = 0
                    for word in phase["outputs"]:
                        if word[0]:
                            self.assertEqual(word[1:3], (0, 0))
                            width, height = (word[3] >> 48) & 0xFFFF, (word[3] >> 64) & 0xFFFF
                            self.assertEqual(pixels, width * height)
                            pixels = 0
                        else:
                            pixels += 1
                self.assertEqual(flags, self.expected_flags[folder.name])
                if folder.name in self.expected_geometry:
                    self.assertEqual(geometry, self.expected_geometry[folder.name])

    def test_sideband(self):
        for folder in sorted((CASES / "trunk").iterdir()):
            with self.subTest(case=folder.name):
                for phase in load_case(folder, False):
                    frame = []
                    for word in phase["outputs"]:
                        if not word[0]:
                            frame.append(word)
                            continue
                        width = (word[3] >> 48) & 0xFFFF
                        self.assertEqual([item[2] for item in frame], [1] + [0] * (len(frame) - 1))
                        self.assertEqual([item[1] for item in frame],
                                         [int(position % width == width - 1) for position in range(len(frame))])
                        frame = []
                    self.assertEqual(frame, [])

    def test_reset_bypass(self):
        phase = load_case(CASES / "trunk" / "k_reset_bypass", False)[0]
        self.assertEqual(len(phase["inputs"]), 240 * 256)
        self.assertEqual([word[3] for word in phase["outputs"][:-1]], [word[3] for word in phase["inputs"]])
        self.assertEqual(phase["outputs"][-1], (1, 0, 0, 256 << 64 | 240 << 48))

    def test_identity(self):
        phase = load_case(CASES / "trunk" / "k_identity", False)[0]
        inputs = [word[3] for word in phase["inputs"] if not word[0]]
        outputs = [word[3] for word in phase["outputs"] if not word[0]]
        self.assertEqual(outputs, inputs)

    def test_against_direct(self):
        for name in ("k_workload", "k_single", "k_bringup", "k_identity", "k_wrong_offset", "k_reset_params"):
            with self.subTest(case=name):
                phases = load_case(CASES / "trunk" / name, False)
                for phase, expected in zip(phases, direct_trunk(phases)):
                    got = [word[3] for word in phase["outputs"] if not word[0]]
                    self.assertEqual(got, expected)


class SequencerTest(unittest.TestCase):

    def start(self, width, height, bypass=0xFF):
        trunk = model.Trunk()
        words = gen_cases.trunk_registers(0, [width, height, bypass])
        return trunk, words

    def pixels(self, trunk):
        return [word[3] for word in trunk.output if not word[0]]

    def flags(self, trunk):
        return [(word[3] >> 32) & 0xFFFF for word in trunk.output if word[0]]

    def test_long_line_is_cut(self):
        trunk, words = self.start(3, 2)
        words += gen_cases.source_frame([[1, 2, 3, 4, 5], [6, 7, 8]])
        trunk.run(words)
        self.assertEqual(self.pixels(trunk), [1, 2, 3, 6, 7, 8])
        self.assertEqual(self.flags(trunk), [LL])

    def test_short_line_and_frame_are_padded(self):
        trunk, words = self.start(3, 3)
        words += gen_cases.source_frame([[1], [2, 3, 4]])
        words += gen_cases.source_frame([[5, 6, 7], [8, 9, 10], [11, 12, 13]])
        trunk.run(words)
        self.assertEqual(self.pixels(trunk), [1, 0, 0, 2, 3, 4, 0, 0, 0] + list(range(5, 14)))
        self.assertEqual(self.flags(trunk), [LS | FS, 0])

    def test_close_by_trunk_packet(self):
        trunk, words = self.start(3, 3)
        words += gen_cases.source_frame([[1, 2, 3], [4, 5, 6]])
        words += gen_cases.trunk_registers(1, [2])
        words += [(0, 0, 0, 9), (0, 1, 0, 9)]
        words += gen_cases.source_frame([[7, 8, 9], [10, 11, 12]])
        trunk.run(words)
        self.assertEqual(self.pixels(trunk), list(range(1, 7)) + [0, 0, 0] + list(range(7, 13)))
        self.assertEqual(self.flags(trunk), [FS | CL, 0])
        self.assertEqual(trunk.history[1][3], 2)

    def test_tile_packet_in_frame_is_dropped(self):
        trunk, words = self.start(3, 2)
        frame = gen_cases.source_frame([[1, 2, 3], [4, 5, 6]])
        words += frame[:2] + gen_cases.packet(3, 0, 0, [1, 5]) + frame[2:]
        words += gen_cases.packet(3, 0, 1, [7])
        words += frame
        trunk.run(words)
        self.assertEqual(self.flags(trunk), [PD, 0])
        self.assertEqual(self.pixels(trunk), list(range(1, 7)) * 2)
        self.assertEqual((trunk.tiles[3].relu_en, trunk.tiles[3].skip_offset), (0, 7))

    def test_truncated_packet_writes_stand(self):
        trunk, words = self.start(3, 3)
        words += gen_cases.raw_packet(model.packet_header(8, 0, 0, 3), [4, 2])
        words += gen_cases.source_frame([[1, 2, 3, 4], [5, 6, 7, 8]])
        trunk.run(words)
        self.assertEqual(self.pixels(trunk), list(range(1, 9)))
        self.assertEqual(self.flags(trunk), [PB])

    def test_malformed_payload_is_consumed(self):
        trunk, words = self.start(3, 2)
        header = model.packet_header(8, 0, 0, 1)
        words += gen_cases.raw_packet(model.packet_header(12, 0, 0, 2), [header, 4])
        words += gen_cases.source_frame([[1, 2, 3], [4, 5, 6]])
        trunk.run(words)
        self.assertEqual(self.pixels(trunk), list(range(1, 7)))
        self.assertEqual(self.flags(trunk), [PB])

    def test_stray_pixels(self):
        trunk, words = self.start(3, 2)
        words += [(0, 0, 0, 9)]
        words += gen_cases.source_frame([[1, 2, 3], [4, 5, 6], [7, 8, 9]])
        words += gen_cases.source_frame([[1, 2, 3], [4, 5, 6]])
        trunk.run(words)
        self.assertEqual(self.flags(trunk), [FL, FL])

    def test_geometry_refused(self):
        trunk, words = self.start(3, 2)
        words += gen_cases.trunk_registers(0, [2, 1024])
        words += gen_cases.source_frame([[1, 2, 3, 4], [5, 6, 7]])
        trunk.run(words)
        self.assertEqual(self.flags(trunk), [GB | LL])
        self.assertEqual(self.pixels(trunk), [1, 2, 3, 5, 6, 7])

    def test_last_pixel_closes(self):
        trunk, words = self.start(3, 2)
        words += gen_cases.source_frame([[1, 2, 3], [4, 5, 6, 7]])
        words += gen_cases.source_frame([[1, 2, 3], [4, 5, 6]])
        trunk.run(words)
        self.assertEqual(self.flags(trunk), [0, FL])
        self.assertEqual(self.pixels(trunk), list(range(1, 7)) * 2)

    def test_reset(self):
        trunk, words = self.start(3, 2, 0x7F)
        words += gen_cases.packet(2, 0, 0, [1, 0x70011])
        trunk.run(words)
        self.assertEqual((trunk.tiles[2].relu_en, trunk.tiles[2].skip_offset, trunk.tiles[2].skip_shift), (1, 17, 7))
        trunk.reset()
        self.assertEqual((trunk.width, trunk.height, trunk.bypass, trunk.frame_number), (240, 256, 0xFF, 0))
        self.assertEqual((trunk.tiles[2].relu_en, trunk.tiles[2].skip_offset, trunk.tiles[2].skip_shift), (0, 483, 0))


if __name__ == "__main__":
    unittest.main()
