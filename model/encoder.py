from dataclasses import dataclass, field

from .codec import (HELD_LIMIT, MAX_LEVEL, STEPS, WORD_BITS, WORD_MASK, block_qp, dequantize, forward_transform,
                    inverse_transform, level_to_code, neighbours, next_fullness, predict, reconstruct, step_position)


@dataclass
class Options:
    """Encoder choices. Callbacks get (frame-local block index, column, row, component)."""
    mode: object = None          # returns a forced mode or None
    levels: object = None        # returns 16 raw levels by position p, or None
    surplus_words: int = 0       # extra words after the slice's requested words
    surplus_fill: int = 0        # value of each extra word


@dataclass
class EncodedSlice:
    words: list
    owners: list                 # component of each requested word
    substreams: list             # bit strings
    code_starts: list = field(default_factory=list)   # per component, (block, step, bit position)
    modes: list = field(default_factory=list)
    reconstruction: list = None
    bits: int = 0


def quantize(value, step):
    if step == 0:
        return 0
    magnitude = (abs(value) + step // 2) // step
    magnitude = min(magnitude, MAX_LEVEL)
    return magnitude if value >= 0 else -magnitude


def encode_component(source, prediction, qp, settings):
    residual = [[source[y][x] - prediction[y][x] for x in range(8)] for y in range(2)]
    spectrum = forward_transform(residual)
    levels = [0] * 16
    for p in range(16):
        step = settings.qscale[qp] << settings.qshift[p]
        levels[p] = quantize(spectrum[p >> 3][p & 7], step)
    return levels


def residual_energy(source, prediction):
    return sum((source[y][x] - prediction[y][x]) ** 2 for y in range(2) for x in range(8))


def longest_code_burst(first, count):
    """Levels callback that gives blocks first..first+count-1 a 29-bit code at every position."""
    def levels(b, column, row, c):
        if not first <= b < first + count:
            return None
        return [(1 if (p + b + c) % 2 else -1) * (8192 + (b * 977 + p * 131 + c * 37) % 8192) for p in range(16)]
    return levels


# REQUEST RULE

def request_order(consumption, steps=None):
    """Owner of each mux word. consumption[step] holds the three components' bits of that step.
    When steps is a list, it receives the step before which each word was requested."""
    held = [0, 0, 0]
    owners = []
    for step, bits in enumerate(consumption):
        while True:
            requested = False
            for c in range(3):
                if held[c] < HELD_LIMIT:
                    held[c] += WORD_BITS
                    owners.append(c)
                    if steps is not None:
                        steps.append(step)
                    requested = True
            if not requested:
                break
        for c in range(3):
            held[c] -= bits[c]
    return owners


def mux(substreams, owners):
    taken = [0, 0, 0]
    words = []
    for c in owners:
        start = WORD_BITS * taken[c]
        chunk = substreams[c][start:start + WORD_BITS]
        chunk = chunk + '0' * (WORD_BITS - len(chunk))
        words.append(int(chunk, 2))
        taken[c] += 1
    for c in range(3):
        assert len(substreams[c]) <= WORD_BITS * taken[c]
    return words


# SLICE ENCODER

def encode_slice(planes, settings, options=None):
    """planes[c][line][x], 10-bit source of one slice frame."""
    options = options or Options()
    width = settings.width
    height = settings.height
    columns = width // 8
    recon = [[[0] * width for _ in range(height)] for _ in range(3)]
    substreams = [[], [], []]
    lengths = [0, 0, 0]
    consumption = []
    code_starts = [[], [], []]
    modes_used = []
    fullness = settings.rc_init
    total_bits = 0

    for b in range(columns * (height // 2)):
        row, column = divmod(b, columns)
        qp = block_qp(fullness, settings)
        step_bits = [[0, 0, 0] for _ in range(STEPS)]
        block_bits = 0
        block_modes = []

        for c in range(3):
            source = [line[8 * column:8 * column + 8] for line in
                      (planes[c][2 * row], planes[c][2 * row + 1])]
            above, left = neighbours(recon[c], column, row, width)

            # Mode choice
            mode = options.mode(b, column, row, c) if options.mode else None
            if mode is None:
                energies = [residual_energy(source, predict(m, above, left)) for m in range(4)]
                mode = energies.index(min(energies))
            prediction = predict(mode, above, left)

            levels = options.levels(b, column, row, c) if options.levels else None
            if levels is None:
                levels = encode_component(source, prediction, qp, settings)

            # Local reconstruction
            residual = inverse_transform(dequantize(levels, qp, settings))
            pixels = reconstruct(prediction, residual)
            for y in range(2):
                recon[c][2 * row + y][8 * column:8 * column + 8] = pixels[y]

            # Header and codes
            coded = int(any(levels))
            header = format(mode, '02b') + str(coded)
            substreams[c].append(header)
            lengths[c] += 3
            step_bits[0][c] += 3
            if coded:
                for s in range(STEPS):
                    code = level_to_code(levels[step_position(s)])
                    code_starts[c].append((b, s, lengths[c]))
                    substreams[c].append(code)
                    lengths[c] += len(code)
                    step_bits[s][c] += len(code)
            block_bits += sum(step_bits[s][c] for s in range(STEPS))
            block_modes.append(mode)

        consumption.extend(step_bits)
        modes_used.append(block_modes)
        fullness = next_fullness(fullness, block_bits, settings)
        total_bits += block_bits

    bit_strings = [''.join(parts) for parts in substreams]
    owners = request_order(consumption)
    words = mux(bit_strings, owners)
    words += [options.surplus_fill & WORD_MASK] * options.surplus_words
    return EncodedSlice(words, owners, bit_strings, code_starts, modes_used, recon, total_bits)


# FRAME ASSEMBLY

def interleave(slice_words, chunk_words):
    """Pad both slices to the same whole number of chunks and alternate them, slice 0 first."""
    chunk = max(chunk_words, 1)
    chunks = max((len(w) + chunk - 1) // chunk for w in slice_words)
    padded = [w + [0] * (chunks * chunk - len(w)) for w in slice_words]
    stream = []
    for i in range(chunks):
        for s in range(2):
            stream.extend(padded[s][i * chunk:(i + 1) * chunk])
    return [(int(i == 0), word) for i, word in enumerate(stream)]


def encode_frame(slice_planes, settings, options=(None, None)):
    slices = [encode_slice(slice_planes[s], settings, options[s]) for s in range(2)]
    return interleave([e.words for e in slices], settings.chunk_words), slices


# STREAM EDITS

def slice_word_position(chunk_words, slice_index, word_index):
    """Stream index of a slice's word within one frame's stream."""
    chunk = max(chunk_words, 1)
    number, offset = divmod(word_index, chunk)
    return (2 * number + slice_index) * chunk + offset


def substream_bit_location(encoded, component, bit):
    """(slice word index, bit within the word counted from bit 127) of a substream bit."""
    word_of_component, offset = divmod(bit, WORD_BITS)
    seen = -1
    for index, owner in enumerate(encoded.owners):
        if owner == component:
            seen += 1
            if seen == word_of_component:
                return index, offset
    raise ValueError("bit beyond the requested words")


def flip_substream_bits(stream, chunk_words, slice_index, encoded, component, first_bit, count, value=None):
    """Flip, or force to value, count substream bits of one component within one frame's stream."""
    stream = list(stream)
    for bit in range(first_bit, first_bit + count):
        word_index, offset = substream_bit_location(encoded, component, bit)
        position = slice_word_position(chunk_words, slice_index, word_index)
        sof, word = stream[position]
        mask = 1 << (WORD_BITS - 1 - offset)
        if value is None:
            word ^= mask
        elif value:
            word |= mask
        else:
            word &= ~mask
        stream[position] = (sof, word)
    return stream
