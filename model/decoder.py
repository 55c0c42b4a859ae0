from dataclasses import dataclass, field

from .codec import (HELD_LIMIT, STEPS, WINDOW_BITS, WORD_BITS, block_qp, dequantize, inverse_transform, neighbours,
                    next_fullness, pack_pixel, parse_code, predict, reconstruct, step_position)


class Stall(Exception):
    """The last frame of a stream needs words that have not been sent."""


@dataclass
class Block:
    modes: list
    levels: list
    qp: int
    bits: int = 0


@dataclass
class SliceFrame:
    lines: list = None
    blocks: list = None
    underrun: bool = False
    surplus: bool = False
    code_error: bool = False
    underrun_block: int = -1
    underrun_step: int = -1
    words_used: int = 0


# SPLITTER

def split(stream, settings, enable=None):
    """Frames as [slice 0 words, slice 1 words], from (sof, word) pairs."""
    frames = []
    active = False
    chunk = 1
    count = 0
    target = 0
    for index, (sof, word) in enumerate(stream):
        enabled = settings.enable if enable is None else enable[index]
        if not enabled:
            active = False
            continue
        if sof:
            active = True
            chunk = max(settings.chunk_words, 1)
            count = 0
            target = 0
            frames.append([[], []])
        if not active:
            continue
        frames[-1][target].append(word)
        count += 1
        if count == chunk:
            count = 0
            target ^= 1
    return frames


# ENTROPY DECODING

class Substreams:
    """The three component substreams of one slice frame, filled by the request rule."""

    def __init__(self, words):
        self.words = words
        self.owned = [[], [], []]
        self.next_word = 0
        self.position = [0, 0, 0]

    def request(self):
        while True:
            requested = False
            for c in range(3):
                if WORD_BITS * len(self.owned[c]) - self.position[c] < HELD_LIMIT:
                    self.owned[c].append(self.next_word)
                    self.next_word += 1
                    requested = True
            if not requested:
                return

    def window_present(self, c):
        last = (self.position[c] + WINDOW_BITS - 1) // WORD_BITS
        return self.owned[c][last] < len(self.words)

    def window(self, c):
        position = self.position[c]
        first = position // WORD_BITS
        pair = self.words[self.owned[c][first]] << WORD_BITS
        if position % WORD_BITS > WORD_BITS - WINDOW_BITS:
            pair |= self.words[self.owned[c][first + 1]]
        shift = 2 * WORD_BITS - WINDOW_BITS - position % WORD_BITS
        return (pair >> shift) & 0xFFFFFFFF


def decode_blocks(words, settings, bounded):
    """Entropy-decode one slice frame. bounded is False when no next frame start limits the words."""
    result = SliceFrame(blocks=[])
    block_count = (settings.width // 8) * (settings.height // 2)
    streams = Substreams(words)
    fullness = settings.rc_init
    last_windows = [0, 0, 0]
    last_consumed = [0, 0, 0]

    for b in range(block_count):
        if result.underrun:
            result.blocks.append(Block([0, 0, 0], [[0] * 16 for _ in range(3)], 0))
            continue
        block = Block([0, 0, 0], [[0] * 16 for _ in range(3)], block_qp(fullness, settings))
        coded = [0, 0, 0]

        for s in range(STEPS):
            streams.request()
            if not all(streams.window_present(c) for c in range(3)):
                if not bounded:
                    raise Stall(f"block {b} step {s}")
                result.underrun = True
                result.underrun_block = b
                result.underrun_step = s
                if s == 0:
                    block.modes = [0, 0, 0]
                break

            for c in range(3):
                window = streams.window(c)
                consumed = 0
                field_bits = window
                if s == 0:
                    block.modes[c] = window >> 30
                    coded[c] = (window >> 29) & 1
                    consumed = 3
                    field_bits = (window << 3) & 0xFFFFFFFF
                if coded[c]:
                    level, length, code_error = parse_code(field_bits)
                    block.levels[c][step_position(s)] = level
                    consumed += length
                    result.code_error |= code_error
                streams.position[c] += consumed
                block.bits += consumed
                last_windows[c] = window
                last_consumed[c] = consumed

        result.blocks.append(block)
        fullness = next_fullness(fullness, block.bits, settings)

    # Surplus bits in the last windows
    if not result.underrun:
        for c in range(3):
            remaining = WINDOW_BITS - last_consumed[c]
            if last_windows[c] & ((1 << remaining) - 1):
                result.surplus = True
    result.words_used = streams.next_word
    return result


# RECONSTRUCTION

def reconstruct_frame(blocks, settings):
    width = settings.width
    height = settings.height
    columns = width // 8
    planes = [[[0] * width for _ in range(height)] for _ in range(3)]
    for index, block in enumerate(blocks):
        row, column = divmod(index, columns)
        for c in range(3):
            above, left = neighbours(planes[c], column, row, width)
            prediction = predict(block.modes[c], above, left)
            residual = inverse_transform(dequantize(block.levels[c], block.qp, settings))
            pixels = reconstruct(prediction, residual)
            for y in range(2):
                planes[c][2 * row + y][8 * column:8 * column + 8] = pixels[y]
    return [[pack_pixel(planes[0][y][x], planes[1][y][x], planes[2][y][x]) for x in range(width)]
            for y in range(height)]


def decode_slice_frame(words, settings, bounded=True):
    result = decode_blocks(words, settings, bounded)
    result.lines = reconstruct_frame(result.blocks, settings)
    return result


# STREAM

@dataclass
class Decoded:
    frames: list = field(default_factory=list)
    stalled: bool = False

    def lane_pixels(self, lane):
        """(line, pixel) in lane order over all complete frames."""
        out = []
        for frame in self.frames:
            for line, pixels in enumerate(frame[lane].lines):
                out.extend((line, p) for p in pixels)
        return out

    def flags(self, engine):
        underrun = any(f[engine].underrun for f in self.frames)
        surplus = any(f[engine].surplus for f in self.frames)
        code_error = any(f[engine].code_error for f in self.frames)
        return underrun, surplus, code_error

    def status(self):
        value = 0
        for engine in range(2):
            underrun, surplus, code_error = self.flags(engine)
            value |= (underrun | surplus << 1 | code_error << 2) << (4 * engine)
        return value


def decode_stream(stream, settings, enable=None):
    frames = split(stream, settings, enable)
    decoded = Decoded()
    for index, frame in enumerate(frames):
        bounded = index + 1 < len(frames)
        try:
            decoded.frames.append([decode_slice_frame(frame[s], settings, bounded) for s in range(2)])
        except Stall:
            decoded.stalled = True
    return decoded
