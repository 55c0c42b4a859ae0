import random
import sys
from pathlib import Path

from .codec import Settings, forward_transform, inverse_transform, level_to_code, pack_pixel, parse_code
from .decoder import decode_stream
from .encoder import Options, encode_frame, flip_substream_bits, request_order

failures = []


def check(name, condition):
    print(("pass " if condition else "FAIL ") + name)
    if not condition:
        failures.append(name)


def random_planes(rng, settings, spread):
    planes = []
    for _ in range(2):
        slice_planes = []
        for c in range(3):
            base = rng.randrange(1024)
            slice_planes.append([[min(max(base + 3 * x - 5 * y + rng.randint(-spread, spread), 0), 1023)
                                  for x in range(settings.width)] for y in range(settings.height)])
        planes.append(slice_planes)
    return planes


def packed_lines(planes, settings):
    return [[pack_pixel(planes[0][y][x], planes[1][y][x], planes[2][y][x]) for x in range(settings.width)]
            for y in range(settings.height)]


# CODES

def test_codes():
    table = {0: '1', 1: '010', -1: '011', 2: '00100', -2: '00101'}
    check("code table", all(level_to_code(level) == code for level, code in table.items()))
    ok = True
    for level in list(range(-300, 301)) + [8191, 8192, -8192, 16383, -16383]:
        code = level_to_code(level)
        decoded, length, error = parse_code(int(code.ljust(32, '0'), 2))
        ok &= decoded == level and length == len(code) and not error
    check("code round trip", ok)
    check("longest code 29 bits", len(level_to_code(16383)) == 29 and len(level_to_code(-16383)) == 29)
    check("saturated detector", parse_code(0x00010000)[1:] == (29, True) and parse_code(0x00020000)[1:] == (29, False))


# TRANSFORM

def test_transform():
    rng = random.Random(3)
    ok = True
    for _ in range(500):
        residual = [[rng.randint(-1023, 1023) for _ in range(8)] for _ in range(2)]
        ok &= inverse_transform(forward_transform(residual)) == residual
    check("transform round trip", ok)


# REQUEST RULE

def test_request_rule():
    consumption = [[4, 4, 32]] + [[1, 1, 29]] * 15
    steps = []
    owners = request_order(consumption, steps)
    check("worked example order", owners[:10] == [0, 1, 2, 0, 1, 2, 0, 1, 2, 2])
    check("worked example steps", steps[:10] == [0, 0, 0, 0, 0, 0, 1, 1, 1, 5])


# ROUND TRIP

def test_round_trip():
    rng = random.Random(5)
    for width, height, chunk in ((64, 8, 4), (8, 6, 1), (24, 2, 0), (128, 4, 16)):
        settings = Settings(enable=1, width=width, height=height, chunk_words=chunk,
                            rc_thresh=[150 * (i + 1) for i in range(15)], rc_init=1000)
        settings.qshift = [rng.randrange(4) for _ in range(16)]
        planes = random_planes(rng, settings, 40)
        stream, slices = encode_frame(planes, settings)
        decoded = decode_stream(stream, settings)
        ok = len(decoded.frames) == 1 and decoded.status() == 0
        for s in range(2):
            ok &= decoded.frames[0][s].lines == packed_lines(slices[s].reconstruction, settings)
        check(f"round trip {width}x{height} chunk {chunk}", ok)


def test_lossless():
    rng = random.Random(7)
    settings = Settings(enable=1, width=32, height=6, qscale=[1] * 16, qshift=[0] * 16)
    planes = random_planes(rng, settings, 500)
    stream, _ = encode_frame(planes, settings)
    decoded = decode_stream(stream, settings)
    exact = all(decoded.frames[0][s].lines == packed_lines(planes[s], settings) for s in range(2))
    check("lossless at unit step", exact)


# ERRORS

def test_errors():
    rng = random.Random(9)
    settings = Settings(enable=1, width=32, height=4, chunk_words=4)
    planes = random_planes(rng, settings, 30)
    stream, slices = encode_frame(planes, settings)
    closing, _ = encode_frame(planes, settings)

    cut = stream[:len(stream) // 2]
    decoded = decode_stream(cut + closing, settings)
    check("truncated frame underruns", decoded.frames[0][0].underrun and decoded.frames[1][0].underrun is False)

    end = len(slices[1].substreams[2])
    flipped = flip_substream_bits(stream, settings.chunk_words, 1, slices[1], 2, end, 1)
    decoded = decode_stream(flipped, settings)
    check("surplus bit", decoded.status() == 0x20)

    block, step, bit = slices[0].code_starts[1][40]
    zeroed = flip_substream_bits(stream, settings.chunk_words, 0, slices[0], 1, bit, 16, value=0)
    decoded = decode_stream(zeroed + closing, settings)
    check("code error", decoded.frames[0][0].code_error)

    options = Options(surplus_words=300, surplus_fill=(1 << 128) - 1)
    padded, _ = encode_frame(planes, settings, (options, None))
    decoded = decode_stream(padded + closing, settings)
    check("surplus words skipped", decoded.status() == 0 and len(decoded.frames) == 2)


# CASE FILES

def read_hex(path):
    values = []
    for line in path.read_text().splitlines():
        line = line.split("//")[0]
        values.extend(int(token, 16) for token in line.split())
    return values


def test_case_files():
    cases = Path(__file__).resolve().parent.parent / "tests" / "cases"
    for folder in sorted(p for p in cases.glob("*") if (p / "stream.hex").exists()):
        settings = Settings()
        writes = read_hex(folder / "settings.hex")
        for i in range(writes[0]):
            settings.write(writes[1 + 2 * i], writes[2 + 2 * i])
        words = read_hex(folder / "stream.hex")
        stream = [(word >> 128, word & ((1 << 128) - 1)) for word in words[1:1 + words[0]]]
        decoded = decode_stream(stream, settings)
        ok = len(words) == words[0] + 1 and not decoded.stalled
        for lane in range(2):
            pixels = read_hex(folder / f"lane{lane}.hex")
            ok &= pixels[1:] == [(line << 30) | data for line, data in decoded.lane_pixels(lane)]
            ok &= pixels[0] == len(pixels) - 1
        status = read_hex(folder / "status.hex")
        ok &= status[0] == decoded.status()
        check(f"case files {folder.name}", ok)


def main():
    test_codes()
    test_transform()
    test_request_rule()
    test_round_trip()
    test_lossless()
    test_errors()
    test_case_files()
    print(f"{len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
