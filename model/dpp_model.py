"""Bit-exact port-level model of the dpp display pipe."""

import argparse
import copy
import dataclasses
import hashlib
import json
import random
import sys

CTRL = 0x00
SRC_SIZE = 0x01
OUT_SIZE = 0x02
H_SCALE = 0x03
V_SCALE = 0x04
WINDOW = 0x05
PLANE_ALPHA = 0x06
STATUS = 0x07
PARAMS = 0x08
V_COEF = 0x40
H_COEF = 0x80

REGISTER_NAMES = {
    "CTRL": CTRL,
    "SRC_SIZE": SRC_SIZE,
    "OUT_SIZE": OUT_SIZE,
    "H_SCALE": H_SCALE,
    "V_SCALE": V_SCALE,
    "WINDOW": WINDOW,
    "PLANE_ALPHA": PLANE_ALPHA,
    "STATUS": STATUS,
    "PARAMS": PARAMS,
}

H_STEP_CLAMPED = 1 << 0
V_STEP_CLAMPED = 1 << 1
SIZE_CLAMPED = 1 << 2
CLIPPED = 1 << 3
UNSEEN = 1 << 4

TAG_PIXEL = 0
TAG_FIRST = 1
TAG_WRITE = 2
TAG_READ = 3

STEP_MIN = 0x1000
STEP_MAX = 0x8000
MAX_HEIGHT = 4088
CHANNEL_MAX = 1023

# BAND_MAX of dpp (the phone part) and of dpp1088. The band width field of SRC_SIZE is as wide as
# BAND_MAX needs, so dpp ignores bit 10, and it resets to BAND_MAX.
BAND_MAXES = (720, 1088)


def clamp(value, low, high):
    return max(low, min(high, value))


# Configuration

@dataclasses.dataclass
class Config:
    rotate_270: int = 0
    layer_enable: int = 0
    src_width: int = 720
    src_height: int = 8
    out_width: int = 8
    out_height: int = 8
    h_step: int = 0x4000
    h_phase: int = 0
    v_step: int = 0x4000
    v_phase: int = 0
    window_x: int = 0
    window_y: int = 0
    plane_alpha: int = 255
    v_coef: list = dataclasses.field(default_factory=lambda: [[0] * 4 for _ in range(16)])
    h_coef: list = dataclasses.field(default_factory=lambda: [[0] * 8 for _ in range(16)])


def width_field(value, band_max):
    return value & (1 << band_max.bit_length()) - 1


class Registers:
    def __init__(self, htaps, band_max=720):
        if not 3 <= htaps <= 6:
            raise ValueError(f"HTAPS {htaps} outside 3 to 6")
        if band_max not in BAND_MAXES:
            raise ValueError(f"BAND_MAX {band_max} is neither 720 nor 1088")
        self.htaps = htaps
        self.band_max = band_max
        self.staged = Config(src_width=band_max)
        self.status = 0

    def snapshot(self):
        return copy.deepcopy(self.staged)

    def write(self, address, value):
        staged = self.staged
        if address == CTRL:
            staged.rotate_270 = value & 1
            staged.layer_enable = value >> 1 & 1
        elif address == SRC_SIZE:
            width = width_field(value, self.band_max)
            height = value >> 16 & 0xFFF
            staged.src_width = clamp(width & ~7, 8, self.band_max)
            staged.src_height = clamp(height & ~7, 8, MAX_HEIGHT)
            if (staged.src_width, staged.src_height) != (width, height):
                self.status |= SIZE_CLAMPED
        elif address == OUT_SIZE:
            width = value & 0xFFF
            height = value >> 16 & 0xFFF
            staged.out_width = max(width, 1)
            staged.out_height = max(height, 1)
            if width == 0 or height == 0:
                self.status |= SIZE_CLAMPED
        elif address in (H_SCALE, V_SCALE):
            step = value & 0xFFFF
            phase = value >> 16 & 0x3FFF
            clamped = clamp(step, STEP_MIN, STEP_MAX)
            if clamped != step:
                self.status |= H_STEP_CLAMPED if address == H_SCALE else V_STEP_CLAMPED
            if address == H_SCALE:
                staged.h_step, staged.h_phase = clamped, phase
            else:
                staged.v_step, staged.v_phase = clamped, phase
        elif address == WINDOW:
            staged.window_x = value & 0xFFF
            staged.window_y = value >> 16 & 0xFFF
        elif address == PLANE_ALPHA:
            staged.plane_alpha = value & 0xFF
        elif address == STATUS:
            self.status &= ~value
        elif V_COEF <= address < H_COEF:
            phase, tap = divmod(address - V_COEF, 4)
            staged.v_coef[phase][tap] = value & 0x3FF
        elif H_COEF <= address <= 0xFF:
            phase, tap = divmod(address - H_COEF, 8)
            if tap < self.htaps:
                staged.h_coef[phase][tap] = value & 0x3FF

    def read(self, address):
        staged = self.staged
        if address == CTRL:
            return staged.rotate_270 | staged.layer_enable << 1
        if address == SRC_SIZE:
            return staged.src_width | staged.src_height << 16
        if address == OUT_SIZE:
            return staged.out_width | staged.out_height << 16
        if address == H_SCALE:
            return staged.h_step | staged.h_phase << 16
        if address == V_SCALE:
            return staged.v_step | staged.v_phase << 16
        if address == WINDOW:
            return staged.window_x | staged.window_y << 16
        if address == PLANE_ALPHA:
            return staged.plane_alpha
        if address == STATUS:
            return self.status
        if address == PARAMS:
            return self.htaps
        if V_COEF <= address < H_COEF:
            phase, tap = divmod(address - V_COEF, 4)
            return staged.v_coef[phase][tap]
        if H_COEF <= address <= 0xFF:
            phase, tap = divmod(address - H_COEF, 8)
            return staged.h_coef[phase][tap]
        return 0


# Rotation

def tile_position(rotate_270, band, tile, beat, pixel):
    if rotate_270:
        return 8 * tile + beat, 8 * band + 7 - pixel
    return 8 * tile + 7 - beat, 8 * band + pixel


def rotate_tiles(beats, width, height, rotate_270):
    rotated = [[0] * width for _ in range(height)]
    for index, data in enumerate(beats):
        band, offset = divmod(index, width)
        tile, beat = divmod(offset, 8)
        for pixel in range(8):
            column, line = tile_position(rotate_270, band, tile, beat, pixel)
            rotated[line][column] = data >> 32 * pixel & 0xFFFFFFFF
    return rotated


# Pixel arithmetic

def widen(channel):
    return channel << 2 | channel >> 6


def widen_pixel(word):
    return tuple(widen(word >> shift & 0xFF) for shift in (24, 16, 8, 0))


def signed_coef(raw):
    return raw - 0x400 if raw & 0x200 else raw


def round_sum(total):
    return (total + 128) >> 8


def limit_to_alpha(pixel):
    alpha = pixel[0]
    return (alpha,) + tuple(min(colour, alpha) for colour in pixel[1:])


def filter_pixel(window, coefs):
    channels = []
    for channel in range(4):
        total = sum(coef * pixel[channel] for coef, pixel in zip(coefs, window))
        channels.append(clamp(round_sum(total), 0, CHANNEL_MAX))
    return limit_to_alpha(channels)


def filter_line(samples, coefs, phase, step, count):
    taps = len(coefs[0])
    centre = (taps - 1) >> 1
    last = len(samples) - 1
    line = []
    for index in range(count):
        position = phase + index * step
        whole = position >> 14
        fraction = position >> 10 & 15
        window = [samples[clamp(whole - centre + tap, 0, last)] for tap in range(taps)]
        line.append(filter_pixel(window, coefs[fraction]))
    return line


def scale_alpha(value, alpha, bits):
    return (value * (alpha + (alpha >> (bits - 1))) + (1 << (bits - 1))) >> bits


def apply_plane_alpha(pixel, plane_alpha):
    return tuple(scale_alpha(channel, plane_alpha, 8) for channel in pixel)


def blend_pixel(base, layer):
    remaining = CHANNEL_MAX - layer[0]
    result = 0
    for shift, colour in zip((20, 10, 0), layer[1:]):
        below = base >> shift & 0x3FF
        result |= min(CHANNEL_MAX, colour + scale_alpha(below, remaining, 10)) << shift
    return result


def scale_layer(rotated, config, htaps):
    source = [[widen_pixel(word) for word in line] for line in rotated]
    v_coefs = [[signed_coef(raw) for raw in phase] for phase in config.v_coef]
    h_coefs = [[signed_coef(raw) for raw in phase[:htaps]] for phase in config.h_coef]

    columns = [
        filter_line(column, v_coefs, config.v_phase, config.v_step, config.out_height)
        for column in zip(*source)
    ]
    vertical = [list(line) for line in zip(*columns)]
    layer = [filter_line(line, h_coefs, config.h_phase, config.h_step, config.out_width) for line in vertical]
    return [[apply_plane_alpha(pixel, config.plane_alpha) for pixel in line] for line in layer]


# Frames

@dataclasses.dataclass
class TileFrame:
    config: Config
    beats: list = dataclasses.field(default_factory=list)

    @property
    def length(self):
        return self.config.src_width * self.config.src_height // 8

    @property
    def complete(self):
        return len(self.beats) == self.length

    def layer(self, htaps):
        rotated = rotate_tiles(self.beats, self.config.src_width, self.config.src_height, self.config.rotate_270)
        return scale_layer(rotated, self.config, htaps)


def covered(config, x, y):
    return (
        config.layer_enable == 1
        and config.window_x <= x < config.window_x + config.out_width
        and config.window_y <= y < config.window_y + config.out_height
    )


# A disabled layer is dropped whole without counting as clipped.
def line_clipped(config, y, line_width):
    in_window = config.window_y <= y < config.window_y + config.out_height
    return config.layer_enable == 1 and in_window and config.window_x + config.out_width > line_width


def bottom_clipped(config, lines):
    return config.layer_enable == 1 and config.window_y + config.out_height > lines


# Hidden layer frames. A layer frame whose rows reach below its base frame, or a disabled one, can still
# be running when the next base_sof arrives. The block then abandons it: none of its pixels reach the
# output, the rest of its tile beats are still accepted, and the next base_sof leaves the block within
# W + 64 clocks of the last beat of its own tile frame's first band, W being that frame's band width.
HIDDEN_START_CLOCKS = 64


def rest_hidden(config, lines):
    return config.layer_enable == 0 or config.window_y + config.out_height > lines


# An enabled layer frame that ends with none of its pixels blended is unseen. It ends inside its own base
# frame, or at the next base_sof when its rows reach below the base frame.
def frame_unseen(config, shown):
    return config.layer_enable == 1 and not shown


@dataclasses.dataclass
class HeldStart:
    frame: int
    band_beats: int
    limit: int


# Pacing. The blend's base side, clock by clock: the base skid, four stages and the two-entry output
# skid, whose full flag holds the whole pipe. While the output has held a pixel in the last five clocks, a
# pixel leaves the base skid only while no more pixels are in the stages and the output skid than the
# output was ready on in those clocks, one at least.
BLEND_STAGES = 4
SKID_ENTRIES = 2
PACE_WINDOW = 5


@dataclasses.dataclass
class BaseSide:
    held_clocks: int
    missed_slots: int
    output_clocks: list


def base_side(held_pixels, offers, ready, paced):
    """Runs the base side for len(ready) clocks from the release of a base_sof, with held_pixels in the
    base skid, paced or not. offers[t] is True where the base source offers its next pixel, which it then
    holds until taken; ready[t] is out_ready. held_clocks counts clocks with a full output skid, and
    missed_slots the ready clocks with no pixel to give once the first has left."""
    base_skid = held_pixels
    offered = False
    stages = [False] * BLEND_STAGES
    skid = 0
    readies = [False] * PACE_WINDOW
    holds = [False] * PACE_WINDOW
    held_clocks = missed_slots = 0
    output_clocks = []
    for clock, out_ready in enumerate(ready):
        offered = offered or offers[clock]
        pipe_en = skid < SKID_ENTRIES
        held_clocks += not pipe_en
        on_the_way = sum(stages) + skid
        pace_ok = not paced or not any(holds) or on_the_way <= max(1, sum(readies))
        issue = base_skid > 0 and pipe_en and pace_ok
        pop = out_ready and skid > 0
        if out_ready and skid == 0 and output_clocks:
            missed_slots += 1
        if pop:
            output_clocks.append(clock)
        holds = holds[1:] + [skid > 0 and not out_ready]
        readies = readies[1:] + [out_ready]
        skid -= pop
        if pipe_en:
            skid += stages[-1]
            stages = [issue] + stages[:-1]
            base_skid -= issue
        if offered and base_skid < SKID_ENTRIES:
            base_skid += 1
            offered = False
    return BaseSide(held_clocks, missed_slots, output_clocks)


@dataclasses.dataclass
class Result:
    output: list
    status_words: list
    status: int
    clip_frames: list
    held_starts: list = dataclasses.field(default_factory=list)
    unseen_frames: list = dataclasses.field(default_factory=list)


# cleared holds, for CLIPPED and UNSEEN, the tile frame count at the last write that cleared the flag.
def accept_tiles(registers, tile_beats):
    frames = []
    reads = []
    cleared = {CLIPPED: 0, UNSEEN: 0}
    for tag, data in tile_beats:
        address = data & 0xFF
        if tag == TAG_WRITE:
            value = data >> 32 & 0xFFFFFFFF
            registers.write(address, value)
            for flag in cleared:
                if address == STATUS and value & flag:
                    cleared[flag] = len(frames)
        elif tag == TAG_READ:
            reads.append((address, registers.read(address), len(frames), dict(cleared)))
        elif tag == TAG_FIRST:
            if frames and not frames[-1].complete:
                raise ValueError(f"tag 1 beat inside tile frame {len(frames) - 1}")
            frames.append(TileFrame(registers.snapshot(), [data]))
        elif frames and not frames[-1].complete:
            frames[-1].beats.append(data)
    return frames, reads, cleared


def blend_frames(frames, base_pixels, htaps):
    output = []
    clip_frames = []
    unseen_frames = []
    held_starts = []
    frame = -1
    config = None
    layer = None
    shown = False
    x = y = 0

    # Pixels ahead of the first base_sof belong to no frame and pass unchanged.
    for pixel, sof, eol in base_pixels:
        if sof:
            if frame >= 0 and bottom_clipped(config, y):
                clip_frames.append(frame + 1)
            if frame >= 0 and frame_unseen(config, shown):
                unseen_frames.append(frame + 1 if bottom_clipped(config, y) else frame)
            hidden = frame >= 0 and rest_hidden(config, y)
            frame += 1
            if frame >= len(frames) or not frames[frame].complete:
                raise ValueError(f"base frame {frame} has no complete tile frame")
            config = frames[frame].config
            if hidden:
                width = config.src_width
                held_starts.append(HeldStart(frame, width, width + HIDDEN_START_CLOCKS))
            layer = frames[frame].layer(htaps) if config.layer_enable else None
            shown = False
            x = y = 0

        if frame >= 0 and covered(config, x, y):
            pixel = blend_pixel(pixel, layer[y - config.window_y][x - config.window_x])
            shown = True
        output.append((pixel, sof, eol))

        if eol:
            if frame >= 0 and line_clipped(config, y, x + 1):
                clip_frames.append(frame)
            x = 0
            y += 1
        else:
            x += 1

    # The last frame ends within its base frame unless its rows reach below it.
    if frame >= 0 and frame_unseen(config, shown) and not bottom_clipped(config, y):
        unseen_frames.append(frame)
    return output, clip_frames, unseen_frames, held_starts


def clipped_between(clip_frames, first, end):
    return any(first <= frame < end for frame in clip_frames)


def flags_between(events, cleared, end):
    return sum(flag for flag, frames in events.items() if clipped_between(frames, cleared[flag], end))


def run(htaps, tile_beats, base_pixels, band_max=720):
    registers = Registers(htaps, band_max)
    frames, reads, cleared = accept_tiles(registers, tile_beats)
    output, clip_frames, unseen_frames, held_starts = blend_frames(frames, base_pixels, htaps)

    # A clip or unseen event is counted against the base frame during which it is seen (at the next
    # base_sof for a frame whose rows reach below its base frame). Reads and clears of the two flags are
    # ordered against base frames before the tile frame count at that point, which holds once those
    # frames have left the block.
    events = {CLIPPED: clip_frames, UNSEEN: unseen_frames}
    status_words = []
    for address, value, started, cleared_then in reads:
        if address == STATUS:
            value |= flags_between(events, cleared_then, started)
        status_words.append(value)

    status = registers.status | flags_between(events, cleared, len(frames))
    return Result(output, status_words, status, clip_frames, held_starts, unseen_frames)


# Case files

def random_pixel(generator):
    alpha = generator.randrange(256)
    colours = [generator.randint(0, alpha) for _ in range(3)]
    return alpha << 24 | colours[0] << 16 | colours[1] << 8 | colours[2]


def random_beat(generator):
    data = 0
    for pixel in range(8):
        data |= random_pixel(generator) << 32 * pixel
    return data


def register_address(name):
    if isinstance(name, int):
        return name
    return REGISTER_NAMES[name] if name in REGISTER_NAMES else int(name, 0)


def number(value):
    return value if isinstance(value, int) else int(value, 0)


def coefficient_writes(base, stride, taps):
    table = taps if isinstance(taps[0], list) else [taps] * 16
    for phase, row in enumerate(table):
        for tap, coef in enumerate(row):
            yield base + stride * phase + tap, number(coef) & 0x3FF


# A case names its configuration by "band_max" (720 unless given).
# Tile items are ["write", register, value], ["v_coef", taps], ["h_coef", taps], ["read", register]
# and ["frame", seed]. Taps are one list for all 16 phases or a list of 16 lists.
def build_tile_stream(htaps, items, band_max=720):
    registers = Registers(htaps, band_max)
    beats = []

    def write(address, value):
        registers.write(address, value)
        beats.append((TAG_WRITE, value << 32 | address))

    for kind, *arguments in items:
        if kind == "write":
            write(register_address(arguments[0]), number(arguments[1]))
        elif kind == "v_coef":
            for address, value in coefficient_writes(V_COEF, 4, arguments[0]):
                write(address, value)
        elif kind == "h_coef":
            for address, value in coefficient_writes(H_COEF, 8, arguments[0]):
                write(address, value)
        elif kind == "read":
            beats.append((TAG_READ, register_address(arguments[0])))
        elif kind == "frame":
            generator = random.Random(arguments[0])
            length = registers.staged.src_width * registers.staged.src_height // 8
            for index in range(length):
                beats.append((TAG_FIRST if index == 0 else TAG_PIXEL, random_beat(generator)))
        else:
            raise ValueError(f"unknown tile item {kind}")
    return beats


def build_base_stream(frames):
    pixels = []
    for width, height, seed in frames:
        generator = random.Random(seed)
        for y in range(height):
            for x in range(width):
                pixels.append((generator.getrandbits(30), int(x == 0 and y == 0), int(x == width - 1)))
    return pixels


def read_case(path):
    with open(path) as handle:
        return json.load(handle)


def case_band_max(path):
    return read_case(path).get("band_max", 720)


def load_case(path):
    case = read_case(path)
    htaps = case.get("htaps", 4)
    return htaps, build_tile_stream(htaps, case["tile"], case.get("band_max", 720)), build_base_stream(case["base"])


def output_word(pixel, sof, eol):
    return int(sof) << 31 | int(eol) << 30 | pixel


def output_digest(output):
    digest = hashlib.sha256()
    for entry in output:
        digest.update(output_word(*entry).to_bytes(4, "little"))
    return digest.hexdigest()


def main(argv=None):
    parser = argparse.ArgumentParser(description="Expected output of the dpp block for one case file.")
    parser.add_argument("case", help="JSON case file, such as tests/cases/rot90_identity.json")
    parser.add_argument("--pixels", action="store_true", help="also print every output word (sof in bit 31, eol in 30)")
    arguments = parser.parse_args(argv)

    result = run(*load_case(arguments.case), case_band_max(arguments.case))
    print(f"output_pixels {len(result.output)}")
    print(f"output_sha256 {output_digest(result.output)}")
    print(" ".join(["status_words"] + [f"0x{word:08x}" for word in result.status_words]))
    print(f"status 0x{result.status:x}")
    if arguments.pixels:
        for entry in result.output:
            print(f"{output_word(*entry):08x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
