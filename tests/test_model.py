#!/usr/bin/env python3
"""Model self-checks: decode equals encode, line budget, error bound, loop form."""

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))
import fbc_model as model  # noqa: E402

results = {"passed": 0, "failed": 0}


def check(name, condition, detail=""):
    if condition:
        results["passed"] += 1
        print(f"PASS {name}")
    else:
        results["failed"] += 1
        print(f"FAIL {name} {detail}")


def round_trip(frame, settings):
    """Codes a frame and decodes it again; returns the list of problems found."""
    problems = []
    coded, recon = model.encode_frame(frame, settings)
    above = None
    for index, (bits, line) in enumerate(zip(coded, recon)):
        if len(bits) > settings.budget:
            problems.append(f"line {index} has {len(bits)} bits over {settings.budget}")
        decoded, position, steps = model.decode_line(bits, above, index, settings)
        if decoded != line or position != len(bits):
            problems.append(f"line {index} decodes differently")
        for column, pixel in enumerate(frame[index]):
            source = model.rgb_to_ycocg(*pixel)
            for component in range(3):
                error = abs(decoded[column][component] - source[component])
                if error > model.half(steps[column // 3]):
                    problems.append(f"line {index} column {column} error {error}")
        above = decoded
    return problems


def noise(width, height, rng):
    return [[tuple(rng.randrange(1024) for _ in range(3)) for _ in range(width)] for _ in range(height)]


def edges(width, height):
    pattern = ((1023, 0, 0), (0, 1023, 400), (0, 0, 0))
    return [[pattern[(column + line) % 3] for column in range(width)] for line in range(height)]


def flat(width, height):
    return [[(300, 600, 900)] * width for _ in range(height)]


# colour transform is lossless
rng = random.Random(7)
ok = True
for _ in range(20000):
    pixel = tuple(rng.randrange(1024) for _ in range(3))
    if model.ycocg_to_rgb(*model.rgb_to_ycocg(*pixel)) != pixel:
        ok = False
check("colour transform round trip", ok)

# worst-case table against the specification's figures
check("worst set table", model.WORST_SET == [193, 178, 163, 148, 133, 118, 103, 93, 90, 87, 84, 82, 80, 76])
check("first step at W 64, bpp 6", model.min_first_step(64, 6) == 5)

# every legal width and bpp has a first step
ok = True
for width in range(model.WIDTH_MIN, model.WIDTH_MAX + 1):
    for bpp in range(model.BPP_MIN, model.BPP_MAX + 1):
        try:
            model.min_first_step(width, bpp)
        except ValueError:
            ok = False
check("first step exists for all settings", ok)

# round trips over content, widths and settings
cases = [
    ("edges W64 bpp6 start0", edges(64, 3), model.Settings(64, 3, 6, 0, 0)),
    ("noise W64 bpp6 start0", noise(64, 3, rng), model.Settings(64, 3, 6, 0, 15)),
    ("noise W65 bpp12", noise(65, 3, rng), model.Settings(65, 3, 12, 0, 4)),
    ("edges W1022 bpp7 start12", edges(1022, 2), model.Settings(1022, 2, 7, 12, 3)),
    ("edges W1024 bpp12 start13", edges(1024, 2), model.Settings(1024, 2, 12, 13, 6)),
    ("noise W1024 bpp6", noise(1024, 2, rng), model.Settings(1024, 2, 6, 2, 6)),
    ("flat W67 bpp9", flat(67, 3), model.Settings(67, 3, 9, 2, 6)),
]
for name, frame, settings in cases:
    problems = round_trip(frame, settings)
    check(f"round trip {name}", not problems, "; ".join(problems[:3]))

# the check itself fails on a damaged stream
frame = noise(64, 2, rng)
settings = model.Settings(64, 2, 8, 2, 6)
coded, recon = model.encode_frame(frame, settings)
damaged = list(coded[0])
damaged[40] ^= 1
try:
    decoded, _, _ = model.decode_line(damaged + [1] * 400, None, 0, settings)
    caught = decoded != recon[0]
except (IndexError, ValueError):
    caught = True
check("damaged stream is detected", caught)

print(f"{results['passed']} passed, {results['failed']} failed")
sys.exit(1 if results["failed"] else 0)
