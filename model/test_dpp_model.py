import contextlib
import io
import random
import unittest
from pathlib import Path
from unittest import mock

import dpp_model as model
from dpp_model import Config

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


def argb(alpha, red, green, blue):
    return alpha << 24 | red << 16 | green << 8 | blue


def rgb30(red, green, blue):
    return red << 20 | green << 10 | blue


def pack(words):
    return sum(word << 32 * index for index, word in enumerate(words))


def write(address, value):
    return (model.TAG_WRITE, value << 32 | address)


def read(address):
    return (model.TAG_READ, address)


def flat_frame(width, height, word):
    data = pack([word] * 8)
    return [(model.TAG_FIRST if index == 0 else model.TAG_PIXEL, data) for index in range(width * height // 8)]


def base_frame(width, height, seed):
    generator = random.Random(seed)
    return [
        (generator.getrandbits(30), int(x == 0 and y == 0), int(x == width - 1))
        for y in range(height)
        for x in range(width)
    ]


def random_image(width, height, seed):
    generator = random.Random(seed)
    return [[model.random_pixel(generator) for _ in range(width)] for _ in range(height)]


def identity_config(width, height, htaps):
    config = Config(src_width=width, src_height=height, out_width=width, out_height=height)
    config.v_coef = [[0, 0x100, 0, 0] for _ in range(16)]
    config.h_coef = [[0] * 8 for _ in range(16)]
    for phase in config.h_coef:
        phase[(htaps - 1) >> 1] = 0x100
    return config


def identity_writes(htaps):
    beats = [write(model.V_COEF + 4 * phase + 1, 0x100) for phase in range(16)]
    beats += [write(model.H_COEF + 8 * phase + ((htaps - 1) >> 1), 0x100) for phase in range(16)]
    return beats


def layer_setup(window_x, window_y, width=8, height=8):
    return [
        write(model.CTRL, 0x2),
        write(model.SRC_SIZE, height << 16 | width),
        write(model.OUT_SIZE, height << 16 | width),
        write(model.WINDOW, window_y << 16 | window_x),
    ] + identity_writes(4)


OPAQUE = argb(0xFF, 0x40, 0x80, 0xFF)
OPAQUE_OUT = rgb30(257, 514, 1023)


class ArithmeticTest(unittest.TestCase):
    def test_widen(self):
        self.assertEqual([model.widen(c) for c in (0x00, 0x01, 0x40, 0x80, 0xFF)], [0, 4, 257, 514, 1023])

    def test_signed_coefficients(self):
        self.assertEqual(
            [model.signed_coef(raw) for raw in (0x100, 0x300, 0x1FF, 0x200, 0x380, 0x000)],
            [256, -256, 511, -512, -128, 0],
        )

    def check_alpha_endpoints(self):
        pixel = (1023, 514, 100, 1)
        self.assertEqual(model.apply_plane_alpha(pixel, 255), pixel)
        self.assertEqual(model.apply_plane_alpha(pixel, 0), (0, 0, 0, 0))
        self.assertEqual(model.apply_plane_alpha(pixel, 128), (515, 259, 50, 1))

    def test_alpha_endpoints(self):
        self.check_alpha_endpoints()

    def test_blend_opaque_and_transparent(self):
        base = rgb30(700, 300, 5)
        self.assertEqual(model.blend_pixel(base, (1023, 10, 20, 30)), rgb30(10, 20, 30))
        self.assertEqual(model.blend_pixel(base, (0, 0, 0, 0)), base)

    def test_blend_half(self):
        self.assertEqual(model.blend_pixel(rgb30(1000, 0, 1023), (512, 300, 0, 0)), rgb30(799, 0, 511))

    def test_blend_clamps_to_full_scale(self):
        self.assertEqual(model.blend_pixel(rgb30(1023, 1, 0), (0, 1023, 1023, 0)), rgb30(1023, 1023, 0))

    def test_rounding_half_up_of_negative_sums(self):
        sums = (-640, -641, -384, -129, -128, 127, 128, 384)
        self.assertEqual([model.round_sum(total) for total in sums], [-2, -3, -1, -1, 0, 0, 1, 2])

    def test_filter_clamps_to_range(self):
        white = (1023, 1023, 1023, 1023)
        gain_two = [0, model.signed_coef(0x1FF), model.signed_coef(0x1FF), 0]
        self.assertEqual(model.filter_pixel([white] * 4, gain_two), white)

        negative = [0, model.signed_coef(0x300), 0, 0]
        self.assertEqual(model.filter_pixel([(512, 100, 3, 0)] * 4, negative), (0, 0, 0, 0))

    def test_colour_limited_to_alpha(self):
        window = [(1023, 0, 0, 0), (600, 600, 0, 0), (0, 0, 0, 0), (0, 0, 0, 0)]
        sharpen = [-128, 384, 0, 0]
        self.assertEqual(model.filter_pixel(window, sharpen), (389, 389, 0, 0))


class RotationTest(unittest.TestCase):
    def one_tile(self, rotate_270):
        beats = [pack([16 * beat + pixel for pixel in range(8)]) for beat in range(8)]
        return model.rotate_tiles(beats, 8, 8, rotate_270)

    def check_one_tile(self):
        rotated = self.one_tile(0)
        self.assertEqual(rotated[0], [0x70, 0x60, 0x50, 0x40, 0x30, 0x20, 0x10, 0x00])
        self.assertEqual(rotated[7], [0x77, 0x67, 0x57, 0x47, 0x37, 0x27, 0x17, 0x07])
        self.assertEqual([line[7] for line in rotated], [0x00, 0x01, 0x02, 0x03, 0x04, 0x05, 0x06, 0x07])

        rotated = self.one_tile(1)
        self.assertEqual(rotated[0], [0x07, 0x17, 0x27, 0x37, 0x47, 0x57, 0x67, 0x77])
        self.assertEqual(rotated[7], [0x00, 0x10, 0x20, 0x30, 0x40, 0x50, 0x60, 0x70])
        self.assertEqual([line[0] for line in rotated], [0x07, 0x06, 0x05, 0x04, 0x03, 0x02, 0x01, 0x00])

    def test_one_tile(self):
        self.check_one_tile()

    def test_tiles_and_bands(self):
        beats = [pack([index << 8 | pixel for pixel in range(8)]) for index in range(32)]
        rotated = model.rotate_tiles(beats, 16, 16, 0)
        self.assertEqual(rotated[0][15], 8 << 8)
        self.assertEqual(rotated[11][7], 16 << 8 | 3)
        self.assertEqual(rotated[15][8], 31 << 8 | 7)

        rotated = model.rotate_tiles(beats, 16, 16, 1)
        self.assertEqual(rotated[7][8], 8 << 8)
        self.assertEqual(rotated[12][0], 16 << 8 | 3)
        self.assertEqual(rotated[8][15], 31 << 8 | 7)


class FilterTest(unittest.TestCase):
    def setUp(self):
        self.image = random_image(16, 16, 7)
        self.source = [[model.widen_pixel(word) for word in line] for line in self.image]

    def test_identity_reproduces_widened_source(self):
        for htaps, centre in ((3, 1), (4, 1), (5, 2), (6, 2)):
            with self.subTest(htaps=htaps):
                config = identity_config(16, 16, htaps)
                self.assertEqual((htaps - 1) >> 1, centre)
                self.assertEqual(model.scale_layer(self.image, config, htaps), self.source)

    def test_tap_offsets_for_every_htaps(self):
        for htaps, centre in ((3, 1), (4, 1), (5, 2), (6, 2)):
            for tap in range(htaps):
                with self.subTest(htaps=htaps, tap=tap):
                    config = identity_config(16, 16, htaps)
                    config.h_coef = [[0x100 if index == tap else 0 for index in range(8)] for _ in range(16)]
                    layer = model.scale_layer(self.image, config, htaps)
                    for x in range(16):
                        self.assertEqual(layer[5][x], self.source[5][min(max(x - centre + tap, 0), 15)])

    def test_edge_replication(self):
        config = identity_config(16, 16, 4)
        config.h_coef = [[0x100, 0, 0, 0, 0, 0, 0, 0] for _ in range(16)]
        layer = model.scale_layer(self.image, config, 4)
        self.assertEqual([layer[3][x] for x in range(3)], [self.source[3][0], self.source[3][0], self.source[3][1]])

        config.h_coef = [[0, 0, 0, 0x100, 0, 0, 0, 0] for _ in range(16)]
        layer = model.scale_layer(self.image, config, 4)
        self.assertEqual([layer[3][x] for x in (12, 13, 14, 15)], [self.source[3][14]] + [self.source[3][15]] * 3)

        config = identity_config(16, 16, 4)
        config.v_coef = [[0x100, 0, 0, 0] for _ in range(16)]
        layer = model.scale_layer(self.image, config, 4)
        self.assertEqual(layer[:3], [self.source[0], self.source[0], self.source[1]])

        config.v_coef = [[0, 0, 0, 0x100] for _ in range(16)]
        layer = model.scale_layer(self.image, config, 4)
        self.assertEqual(layer[12:], [self.source[14]] + [self.source[15]] * 3)

    def test_two_to_one_average(self):
        image = [
            [argb(0xFF, 0x40 if x % 2 == 0 else 0x80, 0x40 if y % 2 == 0 else 0x80, 0xFF) for x in range(16)]
            for y in range(16)
        ]
        config = Config(src_width=16, src_height=16, out_width=8, out_height=8, h_step=0x8000, v_step=0x8000)
        config.v_coef = [[0, 0x80, 0x80, 0] for _ in range(16)]
        config.h_coef = [[0, 0x80, 0x80, 0, 0, 0, 0, 0] for _ in range(16)]
        layer = model.scale_layer(image, config, 4)
        self.assertEqual(layer, [[(1023, 386, 386, 1023)] * 8 for _ in range(8)])

    def test_every_phase(self):
        expected = [64, 128, 192, 256, 320, 384, 448, 512, 575, 639, 703, 767, 831, 895, 959, 1023]
        white = [[argb(0xFF, 0xFF, 0xFF, 0xFF)] * 16 for _ in range(16)]
        gains = [16 * (phase + 1) for phase in range(16)]

        for start in range(4):
            config = identity_config(16, 16, 4)
            config.h_step = 0x1000
            config.h_phase = start << 10
            config.h_coef = [[0, gain, 0, 0, 0, 0, 0, 0] for gain in gains]
            layer = model.scale_layer(white, config, 4)
            for x in range(4):
                with self.subTest(direction="h", phase=start + 4 * x):
                    self.assertEqual(layer[0][x], (expected[start + 4 * x],) * 4)

            config = identity_config(16, 16, 4)
            config.v_step = 0x1000
            config.v_phase = start << 10
            config.v_coef = [[0, gain, 0, 0] for gain in gains]
            layer = model.scale_layer(white, config, 4)
            for y in range(4):
                with self.subTest(direction="v", phase=start + 4 * y):
                    self.assertEqual(layer[y][0], (expected[start + 4 * y],) * 4)

    def test_initial_phase_selects_coefficients(self):
        image = [[argb(0xFF, 0x80, 0x40, 0x00)] * 16 for _ in range(16)]
        config = identity_config(16, 16, 4)
        config.h_step = 0x1000
        config.h_phase = 0x1000
        config.h_coef = [[0, 0x100 if phase == 0 else 0x80 if phase == 4 else 0, 0, 0, 0, 0, 0, 0] for phase in range(16)]
        layer = model.scale_layer(image, config, 4)
        self.assertEqual(layer[0][0], (512, 257, 129, 0))
        self.assertEqual(layer[0][3], (1023, 514, 257, 0))


class RegisterTest(unittest.TestCase):
    def responses(self, beats, htaps=4):
        return model.run(htaps, beats, []).status_words

    def test_reset_values(self):
        addresses = [0x00, 0x01, 0x02, 0x03, 0x04, 0x05, 0x06, 0x07, 0x08, 0x40, 0x80]
        self.assertEqual(
            self.responses([read(address) for address in addresses], htaps=5),
            [0, 8 << 16 | 720, 8 << 16 | 8, 0x4000, 0x4000, 0, 255, 0, 5, 0, 0],
        )

    def test_staged_values_and_unused_bits(self):
        beats = [
            write(model.CTRL, 0xFFFFFFFF),
            write(model.WINDOW, 0xFFFFFFFF),
            write(model.PLANE_ALPHA, 0xFFFFFF12),
            write(model.V_COEF + 4 * 15 + 3, 0xFFFFF300),
            write(model.PARAMS, 0xF),
            write(0x09, 0x1234),
            write(0x3F, 0x1234),
        ]
        addresses = [model.CTRL, model.WINDOW, model.PLANE_ALPHA, 0x7F, model.PARAMS, 0x09, 0x3F]
        self.assertEqual(
            self.responses(beats + [read(address) for address in addresses]),
            [0x3, 0x0FFF0FFF, 0x12, 0x300, 4, 0, 0],
        )

    def test_horizontal_taps_beyond_htaps(self):
        for htaps in (3, 4, 5, 6):
            with self.subTest(htaps=htaps):
                phase = model.H_COEF + 8 * 9
                beats = [write(phase + tap, 0x100 + tap) for tap in range(8)]
                beats += [read(phase + tap) for tap in range(8)]
                expected = [0x100 + tap if tap < htaps else 0 for tap in range(8)]
                self.assertEqual(self.responses(beats, htaps), expected)

    def test_step_clamping_and_flags(self):
        beats = [
            write(model.H_SCALE, 0x0123_0800),
            read(model.H_SCALE),
            read(model.STATUS),
            write(model.V_SCALE, 0x0000_9000),
            read(model.V_SCALE),
            read(model.STATUS),
            write(model.H_SCALE, 0x1000),
            write(model.V_SCALE, 0x8000),
            read(model.STATUS),
            write(model.STATUS, 0x1),
            read(model.STATUS),
            write(model.STATUS, 0x2),
            read(model.STATUS),
        ]
        self.assertEqual(self.responses(beats), [0x0123_1000, 0x1, 0x8000, 0x3, 0x3, 0x2, 0x0])

    def test_size_clamping_and_flag(self):
        cases = [
            (model.SRC_SIZE, 16 << 16 | 16, 16 << 16 | 16, 0),
            (model.SRC_SIZE, 4088 << 16 | 720, 4088 << 16 | 720, 0),
            (model.SRC_SIZE, 13 << 16 | 725, 8 << 16 | 720, model.SIZE_CLAMPED),
            (model.SRC_SIZE, 0 << 16 | 5, 8 << 16 | 8, model.SIZE_CLAMPED),
            (model.SRC_SIZE, 4095 << 16 | 17, 4088 << 16 | 16, model.SIZE_CLAMPED),
            (model.SRC_SIZE, 16 << 16 | 728, 16 << 16 | 720, model.SIZE_CLAMPED),
            (model.SRC_SIZE, 16 << 16 | 0x3FF, 16 << 16 | 720, model.SIZE_CLAMPED),
            (model.OUT_SIZE, 4095 << 16 | 1, 4095 << 16 | 1, 0),
            (model.OUT_SIZE, 0 << 16 | 9, 1 << 16 | 9, model.SIZE_CLAMPED),
            (model.OUT_SIZE, 5 << 16 | 0, 5 << 16 | 1, model.SIZE_CLAMPED),
        ]
        for address, value, held, flag in cases:
            with self.subTest(address=address, value=hex(value)):
                beats = [write(address, value), read(address), read(model.STATUS)]
                self.assertEqual(self.responses(beats), [held, flag])


class FrameTest(unittest.TestCase):
    def test_layer_disabled_passes_base(self):
        beats = layer_setup(0, 0) + [write(model.CTRL, 0x0)] + flat_frame(8, 8, OPAQUE)
        base = base_frame(16, 16, 1)
        result = model.run(4, beats, base)
        self.assertEqual(result.output, base)
        self.assertEqual(result.status, 0)

    def test_window_inside(self):
        base = base_frame(16, 16, 2)
        result = model.run(4, layer_setup(4, 2) + flat_frame(8, 8, OPAQUE), base)
        for index, (pixel, sof, eol) in enumerate(base):
            y, x = divmod(index, 16)
            inside = 4 <= x < 12 and 2 <= y < 10
            self.assertEqual(result.output[index], (OPAQUE_OUT if inside else pixel, sof, eol))
        self.assertEqual(result.status, 0)

    def test_window_overhanging_right(self):
        base = base_frame(16, 16, 3)
        result = model.run(4, layer_setup(12, 2) + flat_frame(8, 8, OPAQUE), base)
        covered = [index for index, entry in enumerate(result.output) if entry[0] != base[index][0]]
        self.assertEqual(covered, [16 * y + x for y in range(2, 10) for x in range(12, 16)])
        self.assertEqual(result.status, model.CLIPPED)
        self.assertEqual(result.clip_frames, [0] * 8)

    def test_window_overhanging_bottom(self):
        beats = layer_setup(0, 12) + flat_frame(8, 8, OPAQUE)
        first = base_frame(16, 16, 4)
        result = model.run(4, beats, first)
        self.assertEqual(result.status, 0)
        self.assertEqual([pixel for pixel, _, _ in result.output[12 * 16 :: 16]], [OPAQUE_OUT] * 4)

        beats += layer_setup(0, 0) + flat_frame(8, 8, argb(0xFF, 0, 0, 0))
        second = base_frame(16, 16, 5)
        result = model.run(4, beats, first + second)
        self.assertEqual(result.status, model.CLIPPED)
        self.assertEqual(result.clip_frames, [1])
        self.assertEqual(result.output[256][0], rgb30(0, 0, 0))
        self.assertEqual(result.output[256 + 8], second[8])

    def test_window_at_the_edges(self):
        for window_x, window_y, clip_frames in ((8, 8, []), (9, 0, [0] * 8), (0, 9, [1])):
            with self.subTest(x=window_x, y=window_y):
                beats = layer_setup(window_x, window_y) + flat_frame(8, 8, OPAQUE)
                beats += layer_setup(0, 0) + flat_frame(8, 8, OPAQUE)
                first = base_frame(16, 16, 19)
                result = model.run(4, beats, first + base_frame(16, 16, 20))
                covered = [index for index, entry in enumerate(result.output[:256]) if entry[0] != first[index][0]]
                self.assertEqual(
                    covered,
                    [16 * y + x for y in range(window_y, min(window_y + 8, 16)) for x in range(window_x, min(window_x + 8, 16))],
                )
                self.assertEqual(result.clip_frames, clip_frames)
                self.assertEqual(result.status, model.CLIPPED if clip_frames else 0)

    def test_window_wholly_outside(self):
        for window_x, window_y, clip_frames, unseen_frames in ((20, 0, [0] * 8, [0]), (0, 20, [1], [1])):
            with self.subTest(x=window_x, y=window_y):
                beats = layer_setup(window_x, window_y) + flat_frame(8, 8, OPAQUE)
                beats += layer_setup(8, 8) + flat_frame(8, 8, OPAQUE)
                first = base_frame(16, 16, 6)
                second = base_frame(16, 16, 7)
                result = model.run(4, beats, first + second)
                self.assertEqual(result.output[:256], first)
                self.assertEqual(result.clip_frames, clip_frames)
                self.assertEqual(result.unseen_frames, unseen_frames)
                self.assertEqual(result.status, model.CLIPPED | model.UNSEEN)
                self.assertEqual(result.output[256 + 16 * 8 + 8][0], OPAQUE_OUT)
                self.assertEqual(result.output[256 + 16 * 8 + 7], second[16 * 8 + 7])

    def test_disabled_layer_is_not_clipped(self):
        beats = layer_setup(12, 12) + [write(model.CTRL, 0)] + flat_frame(8, 8, OPAQUE)
        beats += layer_setup(0, 0) + flat_frame(8, 8, OPAQUE)
        first = base_frame(16, 16, 21)
        result = model.run(4, beats, first + base_frame(16, 16, 22))
        self.assertEqual(result.output[:256], first)
        self.assertEqual(result.clip_frames, [])
        self.assertEqual(result.status, 0)

    def test_configuration_between_frames(self):
        beats = layer_setup(0, 0) + flat_frame(8, 8, OPAQUE)
        beats = beats[:-3] + [write(model.PLANE_ALPHA, 0), write(model.V_COEF + 1, 0)] + beats[-3:]
        beats += flat_frame(8, 8, OPAQUE)
        beats += [write(model.PLANE_ALPHA, 255), write(model.CTRL, 0)]
        beats += flat_frame(8, 8, OPAQUE)
        first = base_frame(8, 8, 8)
        second = base_frame(8, 8, 9)
        third = base_frame(8, 8, 10)
        result = model.run(4, beats, first + second + third)
        self.assertEqual([pixel for pixel, _, _ in result.output[:64]], [OPAQUE_OUT] * 64)
        self.assertEqual(result.output[64:], second + third)

    def test_plane_alpha_taken_with_frame(self):
        beats = layer_setup(0, 0) + [write(model.PLANE_ALPHA, 128)] + flat_frame(8, 8, argb(0xFF, 0xFF, 0, 0))
        base = [(rgb30(0, 1023, 0), sof, eol) for _, sof, eol in base_frame(8, 8, 11)]
        result = model.run(4, beats, base)
        self.assertEqual(result.output[0][0], rgb30(515, 508, 0))

    def test_pixel_beats_outside_frame_dropped(self):
        stray = [(model.TAG_PIXEL, pack([argb(0xFF, 0xFF, 0xFF, 0xFF)] * 8))] * 5
        first = layer_setup(0, 0) + flat_frame(8, 8, OPAQUE)
        second = flat_frame(8, 8, argb(0x80, 0x10, 0x20, 0x30))
        base = base_frame(8, 8, 12) + base_frame(8, 8, 13)
        clean = model.run(4, first + second, base)
        dirty = model.run(4, stray + first + stray + second + stray, base)
        self.assertEqual(dirty.output, clean.output)
        self.assertNotEqual(clean.output[64:], base[64:])

    def test_base_frames_pair_with_tile_frames(self):
        beats = layer_setup(0, 0) + flat_frame(8, 8, argb(0xFF, 0xFF, 0, 0)) + flat_frame(8, 8, argb(0xFF, 0, 0, 0xFF))
        base = base_frame(8, 8, 14) + base_frame(8, 8, 15)
        result = model.run(4, beats, base)
        self.assertEqual(result.output[63][0], rgb30(1023, 0, 0))
        self.assertEqual(result.output[64][0], rgb30(0, 0, 1023))
        with self.assertRaises(ValueError):
            model.run(4, beats, base + base_frame(8, 8, 16))

    def test_first_beat_inside_frame_rejected(self):
        beats = layer_setup(0, 0) + flat_frame(8, 8, OPAQUE)
        with self.assertRaises(ValueError):
            model.run(4, beats[:-1] + flat_frame(8, 8, OPAQUE), [])

    def test_hidden_frame_abandoned(self):
        beats = layer_setup(0, 12, 8, 16) + flat_frame(8, 16, OPAQUE)
        beats += layer_setup(0, 0, 16, 8) + [write(model.PLANE_ALPHA, 0)] + flat_frame(16, 8, OPAQUE)
        first = base_frame(16, 10, 23)
        second = base_frame(16, 16, 24)
        result = model.run(4, beats, first + second)
        self.assertEqual(result.output[:160], first)
        self.assertEqual(result.output[160:], second)
        self.assertEqual(result.clip_frames, [1])
        self.assertEqual(result.unseen_frames, [1])
        self.assertEqual(result.status, model.CLIPPED | model.UNSEEN)
        self.assertEqual(result.held_starts, [model.HeldStart(1, 16, 16 + model.HIDDEN_START_CLOCKS)])

    def test_disabled_frame_may_be_abandoned(self):
        beats = layer_setup(0, 0) + [write(model.CTRL, 0)] + flat_frame(8, 8, OPAQUE)
        beats += layer_setup(0, 0) + flat_frame(8, 8, OPAQUE)
        result = model.run(4, beats, base_frame(16, 16, 25) + base_frame(16, 16, 26))
        self.assertEqual(result.clip_frames, [])
        self.assertEqual(result.held_starts, [model.HeldStart(1, 8, 8 + model.HIDDEN_START_CLOCKS)])
        self.assertEqual(result.output[256][0], OPAQUE_OUT)

    def test_visible_frame_starts_are_not_held(self):
        beats = layer_setup(0, 8) + flat_frame(8, 8, OPAQUE) + layer_setup(0, 0) + flat_frame(8, 8, OPAQUE)
        result = model.run(4, beats, base_frame(16, 16, 27) + base_frame(16, 16, 28))
        self.assertEqual(result.clip_frames, [])
        self.assertEqual(result.held_starts, [])

    def test_clipped_read_and_clear(self):
        beats = [read(model.STATUS)] + layer_setup(12, 0) + flat_frame(8, 8, OPAQUE)
        beats += [read(model.STATUS), write(model.STATUS, model.CLIPPED), read(model.STATUS)]
        beats += layer_setup(0, 0) + flat_frame(8, 8, OPAQUE)
        base = base_frame(16, 16, 17) + base_frame(16, 16, 18)
        result = model.run(4, beats, base)
        self.assertEqual(result.status_words, [0, model.CLIPPED, 0])
        self.assertEqual(result.status, 0)


class UnseenTest(unittest.TestCase):
    # Layer frame at (window_x, window_y), then an 8 x 8 frame at the origin whose sof ends a frame whose
    # rows reach below the 16 x 16 base frame
    def two_frames(self, window_x, window_y, enable=1, out_size=None):
        beats = layer_setup(window_x, window_y) + [write(model.CTRL, enable << 1)]
        if out_size:
            beats.append(write(model.OUT_SIZE, out_size[1] << 16 | out_size[0]))
        beats += flat_frame(8, 8, OPAQUE)
        beats += layer_setup(0, 0) + flat_frame(8, 8, OPAQUE)
        return model.run(4, beats, base_frame(16, 16, 30) + base_frame(16, 16, 31))

    def check_rows(self):
        rows = (
            ("inside", (4, 2), {}, False, False),
            ("cut at the right", (12, 2), {}, True, False),
            ("cut at the bottom, hidden after some pixels shown", (2, 12), {}, True, False),
            ("wholly right of the lines", (16, 0), {}, True, True),
            ("wholly below the last line", (0, 16), {}, True, True),
            ("rows below, shown rows right of the lines, hidden before any pixel shown", (20, 12), {}, True, True),
            ("disabled inside", (4, 2), {"enable": 0}, False, False),
            ("disabled right", (20, 0), {"enable": 0}, False, False),
            ("disabled below", (0, 20), {"enable": 0}, False, False),
            ("1 x 1 covered by the first base pixel", (0, 0), {"out_size": (1, 1)}, False, False),
        )
        for name, window, options, clipped, unseen in rows:
            with self.subTest(name):
                result = self.two_frames(*window, **options)
                self.assertEqual(bool(result.clip_frames), clipped)
                self.assertEqual(bool(result.unseen_frames), unseen)
                self.assertEqual(result.status & model.UNSEEN, model.UNSEEN if unseen else 0)

    def test_table(self):
        self.check_rows()

    def test_counted_where_the_frame_ends(self):
        self.assertEqual(self.two_frames(16, 0).unseen_frames, [0])
        self.assertEqual(self.two_frames(0, 16).unseen_frames, [1])

    def test_frame_below_after_frame_inside(self):
        beats = layer_setup(4, 4) + flat_frame(8, 8, OPAQUE)
        beats += layer_setup(0, 16) + flat_frame(8, 8, OPAQUE)
        beats += layer_setup(0, 0) + flat_frame(8, 8, OPAQUE)
        base = base_frame(16, 16, 32) + base_frame(16, 16, 33) + base_frame(16, 16, 34)
        self.assertEqual(model.run(4, beats, base).unseen_frames, [2])

    def test_frame_right_after_a_one_pixel_frame(self):
        beats = layer_setup(0, 0) + [write(model.OUT_SIZE, 1 << 16 | 1)] + flat_frame(8, 8, OPAQUE)
        beats += layer_setup(16, 4) + flat_frame(8, 8, OPAQUE)
        result = model.run(4, beats, base_frame(16, 16, 35) + base_frame(16, 16, 36))
        self.assertEqual(result.output[0][0], OPAQUE_OUT)
        self.assertEqual(result.unseen_frames, [1])
        self.assertEqual(result.status, model.CLIPPED | model.UNSEEN)

    def test_last_frame_below_is_not_ended(self):
        result = model.run(4, layer_setup(0, 16) + flat_frame(8, 8, OPAQUE), base_frame(16, 16, 37))
        self.assertEqual(result.unseen_frames, [])
        self.assertEqual(result.status, 0)

    def test_read_and_clear(self):
        beats = layer_setup(16, 0) + flat_frame(8, 8, OPAQUE)
        beats += [read(model.STATUS), write(model.STATUS, model.CLIPPED), read(model.STATUS)]
        beats += [write(model.STATUS, 0x7), read(model.STATUS), write(model.STATUS, model.UNSEEN), read(model.STATUS)]
        beats += layer_setup(20, 0) + flat_frame(8, 8, OPAQUE)
        beats += [read(model.STATUS)]
        beats += layer_setup(0, 0) + flat_frame(8, 8, OPAQUE)
        base = base_frame(16, 16, 38) + base_frame(16, 16, 39) + base_frame(16, 16, 40)
        result = model.run(4, beats, base)
        self.assertEqual(result.status_words, [model.CLIPPED | model.UNSEEN, model.UNSEEN, model.UNSEEN, 0,
                                               model.CLIPPED | model.UNSEEN])
        self.assertEqual(result.status, model.CLIPPED | model.UNSEEN)


def source_word(pixel_beats, width, rotate_270, column, line):
    band, row = divmod(line, 8)
    tile, offset = divmod(column, 8)
    beat = 7 - offset if not rotate_270 else offset
    pixel = row if not rotate_270 else 7 - row
    return pixel_beats[band * width + 8 * tile + beat] >> 32 * pixel & 0xFFFFFFFF


def opaque_out(word):
    return rgb30(*(model.widen(word >> shift & 0xFF) for shift in (16, 8, 0)))


class BandMaxTest(unittest.TestCase):
    def source_size(self, width, band_max, height=8):
        beats = [write(model.SRC_SIZE, height << 16 | width), read(model.SRC_SIZE), read(model.STATUS)]
        return model.run(4, beats, [], band_max).status_words

    def check_widths(self):
        cases = (
            (1016, 1016, 0),
            (1024, 1024, 0),
            (1032, 1032, 0),
            (1088, 1088, 0),
            (1096, 1088, model.SIZE_CLAMPED),
            (2047, 1088, model.SIZE_CLAMPED),
            (1031, 1024, model.SIZE_CLAMPED),
            (720, 720, 0),
            (3, 8, model.SIZE_CLAMPED),
        )
        for written, held, flag in cases:
            with self.subTest(width=written):
                self.assertEqual(self.source_size(written, 1088), [8 << 16 | held, flag])

    def test_widths_at_1088(self):
        self.check_widths()

    def test_bit_10_ignored_at_720(self):
        cases = (
            (1088, 64, 0),
            (1096, 72, 0),
            (1024 + 720, 720, 0),
            (2047, 720, model.SIZE_CLAMPED),
            (728, 720, model.SIZE_CLAMPED),
        )
        for written, held, flag in cases:
            with self.subTest(width=written):
                self.assertEqual(self.source_size(written, 720), [8 << 16 | held, flag])

    def test_reset_width(self):
        for band_max in model.BAND_MAXES:
            with self.subTest(band_max=band_max):
                self.assertEqual(model.run(4, [read(model.SRC_SIZE)], [], band_max).status_words, [8 << 16 | band_max])

    def test_other_band_max_refused(self):
        with self.assertRaises(ValueError):
            model.Registers(4, 1024)

    # Opaque identity frames, so every output pixel is the widened source pixel of its place in R
    def tail_frame(self, rotate_270, width, v_step=0x4000, out_height=8):
        beats = [
            write(model.CTRL, 0x2 | rotate_270),
            write(model.SRC_SIZE, 8 << 16 | width),
            write(model.OUT_SIZE, out_height << 16 | width),
            write(model.V_SCALE, v_step),
        ] + identity_writes(4)
        generator = random.Random(width + rotate_270)
        pixel_beats = [pack([argb(0xFF, *(generator.randrange(256) for _ in range(3))) for _ in range(8)])
                       for _ in range(width)]
        beats += [(model.TAG_FIRST if index == 0 else model.TAG_PIXEL, data) for index, data in enumerate(pixel_beats)]
        result = model.run(4, beats, base_frame(width, out_height, width), 1088)
        return pixel_beats, result

    def test_tail_columns_of_both_rotations(self):
        for width in (1016, 1024, 1032, 1088):
            for rotate_270 in (0, 1):
                with self.subTest(width=width, rotate_270=rotate_270):
                    pixel_beats, result = self.tail_frame(rotate_270, width)
                    self.assertEqual(result.status, 0)
                    self.assertEqual(len(result.output), 8 * width)
                    for line in range(8):
                        for column in range(width - 16, width):
                            word = source_word(pixel_beats, width, rotate_270, column, line)
                            self.assertEqual(result.output[line * width + column][0], opaque_out(word))

    def test_tail_lines_read_again_at_upscale(self):
        pixel_beats, result = self.tail_frame(1, 1088, v_step=0x2000, out_height=16)
        for line in range(16):
            for column in (0, 1023, 1024, 1025, 1087):
                word = source_word(pixel_beats, 1088, 1, column, line // 2)
                self.assertEqual(result.output[line * 1088 + column][0], opaque_out(word))


class PacingTest(unittest.TestCase):
    CLOCKS = 400

    def panel(self):
        # out_ready one clock in four, and a base source that offers one pixel in four, just ahead of it
        ready = [clock % 4 == 3 for clock in range(self.CLOCKS)]
        offers = [clock % 4 == 2 for clock in range(self.CLOCKS)]
        return offers, ready

    def test_late_start_paced_holds_the_pipe_no_more(self):
        # two pixels came into the base skid while the start waited
        offers, ready = self.panel()
        free = model.base_side(2, offers, ready, paced=False)
        paced = model.base_side(2, offers, ready, paced=True)
        self.assertLessEqual(paced.held_clocks, free.held_clocks)
        self.assertEqual(paced.missed_slots, 0)
        self.assertEqual(len(paced.output_clocks), len(free.output_clocks))

    def test_base_ahead_without_pacing_holds_the_pipe_three_clocks_in_four(self):
        # a base source that always has its next pixel
        ready = self.panel()[1]
        offers = [True] * self.CLOCKS
        free = model.base_side(0, offers, ready, paced=False)
        paced = model.base_side(0, offers, ready, paced=True)
        self.assertGreater(free.held_clocks, 0.7 * self.CLOCKS)
        self.assertLess(paced.held_clocks, 0.4 * self.CLOCKS)
        self.assertEqual(paced.missed_slots, 0)
        self.assertEqual(len(paced.output_clocks), len(free.output_clocks))

    def test_output_that_holds_nothing_is_not_paced(self):
        # ready on every clock, and ready only from clock 4 on with nothing to hold before
        offers = [True] * self.CLOCKS
        for ready in ([True] * self.CLOCKS, [clock >= 4 for clock in range(self.CLOCKS)]):
            paced = model.base_side(0, offers, ready, paced=True)
            free = model.base_side(0, offers, ready, paced=False)
            self.assertEqual(paced.output_clocks, free.output_clocks)


class CaseFileTest(unittest.TestCase):
    def test_rot90_identity(self):
        htaps, beats, base = model.load_case(CASES / "rot90_identity.json")
        result = model.run(htaps, beats, base)
        self.assertEqual(result.status_words, [4])
        self.assertEqual(len(result.output), 256)

        pixel_beats = [data for tag, data in beats if tag in (model.TAG_FIRST, model.TAG_PIXEL)]
        for index, (pixel, sof, eol) in enumerate(result.output):
            y, x = divmod(index, 16)
            beat = 16 * (y // 8) + 8 * (x // 8) + 7 - x % 8
            word = pixel_beats[beat] >> 32 * (y % 8) & 0xFFFFFFFF
            alpha, red, green, blue = (model.widen(word >> shift & 0xFF) for shift in (24, 16, 8, 0))
            under = base[index][0]
            remaining = 1023 - alpha
            factor = remaining + (remaining >> 9)
            mixed = [
                min(1023, colour + ((((under >> shift) & 0x3FF) * factor + 512) >> 10))
                for colour, shift in ((red, 20), (green, 10), (blue, 0))
            ]
            self.assertEqual((pixel, sof, eol), (rgb30(*mixed), base[index][1], base[index][2]))

    def test_rot270_downscale(self):
        htaps, beats, base = model.load_case(CASES / "rot270_downscale.json")
        result = model.run(htaps, beats, base)
        self.assertEqual(result.status_words, [model.CLIPPED, 0x8000])
        self.assertEqual(result.status, model.CLIPPED)
        self.assertEqual(result.clip_frames, [0] * 8)
        for index, (pixel, sof, eol) in enumerate(result.output):
            frame, offset = divmod(index, 256)
            y, x = divmod(offset, 16)
            window_x = 12 if frame == 0 else 4
            if not (window_x <= x < window_x + 8 and 4 <= y < 12):
                self.assertEqual((pixel, sof, eol), base[index])
            self.assertEqual((sof, eol), base[index][1:])

    def test_rot270_tail_1088(self):
        path = CASES / "rot270_tail_1088.json"
        htaps, beats, base = model.load_case(path)
        self.assertEqual(model.case_band_max(path), 1088)
        result = model.run(htaps, beats, base, model.case_band_max(path))
        self.assertEqual(result.status_words, [8 << 16 | 1088, 0])
        self.assertEqual(len(result.output), 16 * 1088)
        pixel_beats = [data for tag, data in beats if tag in (model.TAG_FIRST, model.TAG_PIXEL)]
        for line in range(16):
            for column in range(1016, 1088):
                word = source_word(pixel_beats, 1088, 1, column, line // 2)
                alpha, red, green, blue = (model.widen(word >> shift & 0xFF) for shift in (24, 16, 8, 0))
                index = line * 1088 + column
                under = base[index][0]
                mixed = [
                    min(1023, colour + model.scale_alpha(under >> shift & 0x3FF, 1023 - alpha, 10))
                    for colour, shift in ((red, 20), (green, 10), (blue, 0))
                ]
                self.assertEqual(result.output[index], (rgb30(*mixed), base[index][1], base[index][2]))

        # dpp reads the same stream as a 64-pixel band, since it ignores bit 10 of the width
        self.assertEqual(model.run(htaps, beats, base).status_words, [8 << 16 | 64, 0])

    def test_command_line_digest(self):
        path = CASES / "rot270_downscale.json"
        printed = io.StringIO()
        with contextlib.redirect_stdout(printed):
            self.assertEqual(model.main([str(path), "--pixels"]), 0)
        lines = printed.getvalue().splitlines()
        result = model.run(*model.load_case(path))
        self.assertEqual(lines[:4], [
            "output_pixels 512",
            f"output_sha256 {model.output_digest(result.output)}",
            "status_words 0x00000008 0x00008000",
            "status 0x8",
        ])
        self.assertEqual(len(lines), 4 + 512)
        self.assertEqual([int(line, 16) for line in lines[4:]], [model.output_word(*entry) for entry in result.output])
        self.assertEqual(int(lines[4], 16) >> 31, 1)


class MutationTest(unittest.TestCase):
    def test_wrong_alpha_scale_is_caught(self):
        def without_correction(value, alpha, bits):
            return (value * alpha + (1 << (bits - 1))) >> bits

        with mock.patch.object(model, "scale_alpha", without_correction):
            with self.assertRaises(AssertionError):
                ArithmeticTest("test_alpha_endpoints").check_alpha_endpoints()

    def test_swapped_rotation_is_caught(self):
        original = model.tile_position

        def swapped(rotate_270, band, tile, beat, pixel):
            return original(1 - rotate_270, band, tile, beat, pixel)

        with mock.patch.object(model, "tile_position", swapped):
            with self.assertRaises(AssertionError):
                RotationTest("test_one_tile").check_one_tile()

    def test_unseen_without_enable_is_caught(self):
        with mock.patch.object(model, "frame_unseen", lambda config, shown: not shown):
            with self.assertRaises(AssertionError):
                UnseenTest("test_table").check_rows()

    def test_band_width_bit_10_ignored_is_caught(self):
        with mock.patch.object(model, "width_field", lambda value, band_max: value & 0x3FF):
            with self.assertRaises(AssertionError):
                BandMaxTest("test_widths_at_1088").check_widths()

    def test_unseen_of_shown_frames_is_caught(self):
        with mock.patch.object(model, "frame_unseen", lambda config, shown: config.layer_enable == 1):
            with self.assertRaises(AssertionError):
                UnseenTest("test_table").check_rows()


if __name__ == "__main__":
    unittest.main()
