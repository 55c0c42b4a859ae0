from dataclasses import dataclass, field

MAX_LEVEL = 16383
MAX_K = 14
WORD_BITS = 128
WORD_MASK = (1 << WORD_BITS) - 1
HELD_LIMIT = 256
WINDOW_BITS = 32
STEPS = 16
FULLNESS_MAX = 65535
MID_GREY = 512


# REGISTER SETTINGS

@dataclass
class Settings:
    width: int = 1920
    height: int = 2160
    chunk_words: int = 16
    rc_target: int = 192
    rc_init: int = 4096
    rc_thresh: list = field(default_factory=lambda: [1024 * (i + 1) for i in range(15)])
    qscale: list = field(default_factory=lambda: [q + 1 for q in range(16)])
    qshift: list = field(default_factory=lambda: [0] * 16)
    enable: int = 0

    def writes(self):
        """Register writes as (byte address, data), CONTROL last."""
        pairs = [
            (0x010, self.width & 0xFFF),
            (0x014, self.height & 0xFFF),
            (0x018, self.chunk_words & 0xFF),
            (0x020, self.rc_target & 0x3FF),
            (0x024, self.rc_init & 0xFFFF),
        ]
        pairs += [(0x040 + 4 * i, t & 0xFFFF) for i, t in enumerate(self.rc_thresh)]
        pairs += [(0x080 + 4 * q, s & 0xFF) for q, s in enumerate(self.qscale)]
        packed = 0
        for p, shift in enumerate(self.qshift):
            packed |= (shift & 3) << (2 * p)
        pairs.append((0x0C0, packed))
        pairs.append((0x004, 0x77))
        pairs.append((0x000, self.enable & 1))
        return pairs

    def write(self, address, data):
        """Apply one register write."""
        address &= 0xFFC
        if address == 0x000:
            self.enable = data & 1
        elif address == 0x010:
            self.width = data & 0xFFF
        elif address == 0x014:
            self.height = data & 0xFFF
        elif address == 0x018:
            self.chunk_words = data & 0xFF
        elif address == 0x020:
            self.rc_target = data & 0x3FF
        elif address == 0x024:
            self.rc_init = data & 0xFFFF
        elif 0x040 <= address < 0x040 + 4 * 15:
            self.rc_thresh[(address - 0x040) >> 2] = data & 0xFFFF
        elif 0x080 <= address < 0x080 + 4 * 16:
            self.qscale[(address - 0x080) >> 2] = data & 0xFF
        elif address == 0x0C0:
            self.qshift = [(data >> (2 * p)) & 3 for p in range(16)]


# EXPONENTIAL-GOLOMB CODES

def level_to_code(level):
    """Code of one level as a string of '0' and '1'."""
    if level > 0:
        v = 2 * level - 1
    else:
        v = -2 * level
    marker_and_suffix = format(v + 1, 'b')
    return '0' * (len(marker_and_suffix) - 1) + marker_and_suffix


def value_to_level(v):
    if v & 1:
        return (v + 1) >> 1
    return -(v >> 1)


def parse_code(bits32):
    """Decode a code at the top of a 32-bit field. Returns (level, length, code_error)."""
    zeros = WINDOW_BITS - bits32.bit_length()
    code_error = zeros > MAX_K
    k = min(zeros, MAX_K)
    length = 2 * k + 1

    # The marker is not checked on saturation, so the suffix is taken below it either way.
    suffix = (bits32 >> (WINDOW_BITS - length)) & ((1 << k) - 1)
    v = (1 << k) + suffix - 1
    return value_to_level(v), length, code_error


# COEFFICIENT ORDER

def step_position(step):
    u = step >> 1
    v = step & 1
    return 8 * v + u


# RATE CONTROL

def block_qp(fullness, settings):
    return sum(1 for t in settings.rc_thresh if fullness > t)


def next_fullness(fullness, bits, settings):
    return min(max(fullness + bits - settings.rc_target, 0), FULLNESS_MAX)


# DEQUANTIZATION

def sat20(value):
    return min(max(value, -524288), 524287)


def dequantize(levels, qp, settings):
    """levels by position p, result C[v][u]."""
    scale = settings.qscale[qp]
    coefficients = [[0] * 8 for _ in range(2)]
    for p in range(16):
        coefficients[p >> 3][p & 7] = sat20((levels[p] * scale) << settings.qshift[p])
    return coefficients


# TRANSFORM

def butterfly8(x):
    a = [0] * 8
    for j in range(4):
        a[j] = x[j] + x[j + 4]
        a[j + 4] = x[j] - x[j + 4]
    b = [0] * 8
    for j in (0, 1, 4, 5):
        b[j] = a[j] + a[j + 2]
        b[j + 2] = a[j] - a[j + 2]
    y = [0] * 8
    for j in (0, 2, 4, 6):
        y[j] = b[j] + b[j + 1]
        y[j + 1] = b[j] - b[j + 1]
    return y


def butterfly2x8(rows):
    top = [rows[0][u] + rows[1][u] for u in range(8)]
    bottom = [rows[0][u] - rows[1][u] for u in range(8)]
    return [butterfly8(top), butterfly8(bottom)]


def inverse_transform(coefficients):
    y = butterfly2x8(coefficients)
    return [[min(max((y[r][x] + 8) >> 4, -2048), 2047) for x in range(8)] for r in range(2)]


def forward_transform(residual):
    return butterfly2x8(residual)


# PREDICTION

def neighbours(recon, column, row, width):
    """A[0..11] and L[0..1] of one component plane (recon[line][x])."""
    x0 = 8 * column
    if row == 0:
        above = [MID_GREY] * 12
    else:
        line = recon[2 * row - 1]
        above = [line[x0 + i] if x0 + i < width else line[x0 + 7] for i in range(12)]
    if column == 0:
        left = [MID_GREY, MID_GREY]
    else:
        left = [recon[2 * row][x0 - 1], recon[2 * row + 1][x0 - 1]]
    return above, left


def predict(mode, above, left):
    if mode == 0:
        dc = (sum(above[:8]) + 4 * left[0] + 4 * left[1] + 8) >> 4
        return [[dc] * 8 for _ in range(2)]
    if mode == 1:
        return [above[:8] for _ in range(2)]
    if mode == 2:
        return [[left[y]] * 8 for y in range(2)]
    return [[(above[x + y] + 2 * above[x + y + 1] + above[x + y + 2] + 2) >> 2 for x in range(8)] for y in range(2)]


def reconstruct(prediction, residual):
    return [[min(max(prediction[y][x] + residual[y][x], 0), 1023) for x in range(8)] for y in range(2)]


def pack_pixel(c0, c1, c2):
    return (c2 << 20) | (c1 << 10) | c0
