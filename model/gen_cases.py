#!/usr/bin/env python3
# ==============================================================
# gen_cases.py : generates the testbench case files
# ==============================================================

import argparse
import filecmp
import random
import sys
import tempfile
from math import isqrt
from pathlib import Path

from dde_model import PIXEL_MASK, Session, Settings

ROOT = Path(__file__).resolve().parent.parent
PIXEL_TOP = PIXEL_MASK

# ==============================================================
# Scene layers
# ==============================================================
# Every layer uses integer arithmetic only, so the files do not depend on
# the platform's floating-point library.


class Scene:
    def __init__(self, width, height, level):
        self.width = width
        self.height = height
        self.plane = [[level] * width for _ in range(height)]

    def add(self, function):
        for y, row in enumerate(self.plane):
            for x in range(self.width):
                row[x] += function(x, y)

    def ramp(self, horizontal, vertical):
        self.add(lambda x, y: horizontal * x // self.width + vertical * y // self.height)

    def disk(self, centre_x, centre_y, radius, offset, soft=0):
        # edge falls off linearly over `soft` pixels, in 1/16 pixel steps
        inner = 16 * radius
        outer = 16 * (radius + soft)

        def layer(x, y):
            distance = isqrt(256 * ((x - centre_x) ** 2 + (y - centre_y) ** 2))
            if distance <= inner:
                return offset
            if distance >= outer:
                return 0
            return offset * (outer - distance) // (outer - inner)

        self.add(layer)

    def box(self, left, top, right, bottom, offset):
        self.add(lambda x, y: offset if left <= x < right and top <= y < bottom else 0)

    def texture(self, rng, cell, amplitude, region=None):
        columns = self.width // cell + 2
        rows = self.height // cell + 2
        grid = [[rng.randint(-amplitude, amplitude) for _ in range(columns)] for _ in range(rows)]
        left, top, right, bottom = region or (0, 0, self.width, self.height)

        def layer(x, y):
            if not (left <= x < right and top <= y < bottom):
                return 0
            row, fraction_y = divmod(y, cell)
            column, fraction_x = divmod(x, cell)
            upper = grid[row][column] * (cell - fraction_x) + grid[row][column + 1] * fraction_x
            lower = grid[row + 1][column] * (cell - fraction_x) + grid[row + 1][column + 1] * fraction_x
            return (upper * (cell - fraction_y) + lower * fraction_y) // (cell * cell)

        self.add(layer)

    def noise(self, rng, amplitude):
        self.add(lambda x, y: (rng.randint(-amplitude, amplitude) + rng.randint(-amplitude, amplitude)) >> 1)

    def pattern(self, function):
        for y, row in enumerate(self.plane):
            for x in range(self.width):
                row[x] = function(x, y)

    def pixels(self):
        return [[min(PIXEL_TOP, max(0, value)) for value in row] for row in self.plane]


# ==============================================================
# Scene kinds
# ==============================================================


def visible_scene(rng, width, height):
    scene = Scene(width, height, rng.randint(2500, 5000))
    scene.ramp(rng.randint(2000, 7000), rng.randint(-1500, 1500))
    for _ in range(max(2, width // 48)):
        scene.disk(
            rng.randrange(width),
            rng.randrange(height),
            rng.randint(3, 9),
            rng.choice([-1, 1]) * rng.randint(1500, 4000),
            rng.randint(0, 3),
        )
    left = rng.randrange(width // 2)
    scene.box(left, rng.randrange(height // 2), left + rng.randint(8, 40), height, rng.randint(2000, 3500))
    scene.texture(rng, 8, 700)
    scene.texture(rng, 2, 400, (width // 3, 0, 2 * width // 3, height))
    scene.noise(rng, 90)
    return scene.pixels()


def thermal_scene(rng, width, height):
    scene = Scene(width, height, rng.randint(7200, 7800))
    scene.ramp(rng.randint(-300, 300), rng.randint(100, 400))
    for _ in range(max(1, width // 64)):
        scene.disk(
            rng.randrange(width),
            rng.randrange(height),
            rng.randint(3, 7),
            rng.randint(500, 1000),
            rng.randint(2, 5),
        )
    scene.texture(rng, 16, 120)
    scene.noise(rng, 25)
    return scene.pixels()


def peaked_scene(rng, width, height, level):
    scene = Scene(width, height, level)
    scene.noise(rng, 20)
    scene.box(0, 0, width // 8, height, rng.randint(-4000, -3000))
    scene.disk(3 * width // 4, height // 2, 3, rng.randint(5000, 7000), 1)
    return scene.pixels()


def runs_scene(rng, width, height):
    # long runs stay inside one histogram bin (base 4992 to 5055)
    scene = Scene(width, height, 5000)
    scene.box(0, 0, width, height // 2, 20)
    scene.texture(rng, 4, 1500, (3 * width // 4, 0, width, height))
    scene.texture(rng, 2, 600, (0, 3 * height // 4, width // 4, height))
    scene.noise(rng, 6)
    return scene.pixels()


def checker_scene(width, height):
    def pixel(x, y):
        left = x < width // 2
        top = y < height // 2
        if top and left:
            return PIXEL_TOP * ((x + y) % 2)
        if top:
            return PIXEL_TOP
        if left:
            return 0
        return PIXEL_TOP * ((x // 2 + y // 2) % 2)

    scene = Scene(width, height, 0)
    scene.pattern(pixel)
    return scene.pixels()


def step_scene(width, height):
    def pixel(x, y):
        if y < height // 4:
            return PIXEL_TOP if x >= width // 2 else 0
        if y < height // 2:
            return PIXEL_TOP if x + y >= width // 2 else 0
        if y == 3 * height // 4 and x == width // 4:
            return PIXEL_TOP
        if y < height - 2 or x < width // 2:
            return 0
        return PIXEL_TOP

    scene = Scene(width, height, 0)
    scene.pattern(pixel)
    return scene.pixels()


def two_bin_strip(width, height):
    # flat rows above and below a ramp band, in base bins 101 and 60
    band = height // 2 - 2

    def pixel(x, y):
        if y < band:
            return 6496
        if y < band + 4:
            return PIXEL_TOP * x // (width - 1)
        return 3872

    scene = Scene(width, height, 0)
    scene.pattern(pixel)
    return scene.pixels()


class RepeatedStrips(list):
    """Strips of a frame that are all one strip, which the case holds once."""


def split_strips(image, width):
    return [[row[left:left + width] for row in image] for left in range(0, len(image[0]), width)]


def frame(settings, image):
    return settings, split_strips(image, settings.width)


def scene_frame(settings, scene, rng, *options):
    image = scene(rng, settings.width * settings.count, settings.height, *options)
    return frame(settings, image)


def with_high_bits(rng, strips):
    # bits 15:14 of every input field carry noise that the engine must ignore
    return [[[pixel | rng.randrange(4) << 14 for pixel in row] for row in strip] for strip in strips]


# ==============================================================
# Cases
# ==============================================================


def case_workload(rng):
    settings = Settings(0, 256, 128, 2)
    return [scene_frame(settings, visible_scene, rng) for _ in range(2)]


def case_streams(rng):
    visible = Settings(0, 64, 16, 2, epsilon=0x004000, gain=0x18, limit=0x080, plateau=40)
    thermal = Settings(1, 128, 20, 1, epsilon=0x040000, gain=0x0C, limit=0x200, plateau=0)
    return [
        scene_frame(visible, visible_scene, rng),
        scene_frame(thermal, thermal_scene, rng),
        scene_frame(visible, visible_scene, rng),
        scene_frame(thermal, thermal_scene, rng),
    ]


def case_narrow(rng):
    first = Settings(0, 32, 16, 3, epsilon=0x000001, gain=0x20, limit=0x200)
    second = Settings(0, 32, 16, 3, epsilon=0x000100, gain=0x14, limit=0x040)
    frames = [scene_frame(first, visible_scene, rng), scene_frame(second, visible_scene, rng)]
    return [(settings, with_high_bits(rng, strips)) for settings, strips in frames]


def case_flat(rng):
    settings = Settings(0, 64, 16, 1)
    flat = [[5000] * 64 for _ in range(16)]
    return [
        frame(settings, flat),
        scene_frame(settings, runs_scene, rng),
        scene_frame(settings, visible_scene, rng),
    ]


def case_plateau(rng):
    return [
        scene_frame(Settings(0, 64, 16, 1, plateau=plateau), peaked_scene, rng, level)
        for plateau, level in [(0, 6000), (1, 9000), (0, 3000)]
    ]


def case_extremes(rng):
    checkers = Settings(0, 32, 16, 2, epsilon=0)
    widest = Settings(1, 32, 16, 1, epsilon=0xFFFFFF)
    loudest = Settings(0, 32, 16, 2, gain=0xFF, limit=0xFFF)
    silent = Settings(1, 32, 16, 1, gain=0, limit=0)

    mixed = visible_scene(rng, 32, 16)
    for row in mixed:
        for x in range(0, 32, 3):
            row[x] = PIXEL_TOP - row[x]

    return [
        (checkers, [checker_scene(32, 16), step_scene(32, 16)]),
        scene_frame(widest, visible_scene, rng),
        (loudest, [mixed, step_scene(32, 16)]),
        scene_frame(silent, visible_scene, rng),
    ]


def case_midframe(rng):
    plan = [
        (Settings(0, 64, 16, 1, epsilon=0x002000, gain=0x30, limit=0x0C0, plateau=0), visible_scene),
        (Settings(1, 64, 16, 2, epsilon=0x080000, gain=0x08, limit=0x300, plateau=12), thermal_scene),
        (Settings(0, 64, 16, 2, epsilon=0x300000, gain=0x1C, limit=0x020, plateau=24), visible_scene),
        (Settings(1, 64, 16, 1, epsilon=0x000400, gain=0x40, limit=0x015, plateau=0), thermal_scene),
    ]
    return [scene_frame(settings, scene, rng) for settings, scene in plan]


def case_large(rng):
    return [
        scene_frame(Settings(0, 256, 128, 2), visible_scene, rng),
        scene_frame(Settings(0, 64, 16, 1), visible_scene, rng),
    ]


def case_counters(rng):
    tall = Settings(0, 32, 4096, 1, epsilon=0x0000A7, gain=0x18, limit=0x0C0)
    thermal = Settings(1, 64, 16, 1, epsilon=0x00002B, gain=0x14, limit=0x100)
    wide = Settings(0, 256, 48, 64, plateau=200000)
    small = Settings(0, 32, 16, 1, plateau=3)
    repeated = visible_scene(rng, 32, 16)
    return [
        scene_frame(tall, visible_scene, rng),
        scene_frame(thermal, thermal_scene, rng),
        (wide, RepeatedStrips([two_bin_strip(256, 48)] * 64)),
        frame(small, repeated),
        frame(small, repeated),
    ]


def case_reset(rng):
    return [
        scene_frame(Settings(0, 32, 16, 1), visible_scene, rng),
        scene_frame(Settings(1, 32, 16, 1), thermal_scene, rng),
    ]


CASES = [
    ("workload", 101, case_workload,
     "two visible frames of two 256 x 128 strips, back to back"),
    ("streams",  102, case_streams,
     "alternating visible and low-contrast thermal frames"),
    ("narrow",   103, case_narrow,
     "three 32-wide strips a frame, noise in input bits 15:14"),
    ("flat",     104, case_flat,
     "flat field, runs in one bin, then a normal image"),
    ("plateau",  105, case_plateau,
     "peaked histograms with PLATEAU 0, 1 and 0"),
    ("extremes", 106, case_extremes,
     "checkerboards and steps, setting extremes, mixed streams"),
    ("midframe", 107, case_midframe,
     "alternating streams with new settings every frame"),
    ("reset",    108, case_reset,
     "first frame of each stream with reset settings"),
    ("large",    109, case_large,
     "a frame of 65,536 pixels, whose curve build shifts the total"),
    ("counters", 110, case_counters,
     "a 4096-row strip, 64 strips with two bins over 2^18, a frame to repeat"),
]

# ==============================================================
# Case files
# ==============================================================

SETTING_NAMES = ["Stream", "W", "H", "Count", "EPSILON", "GAIN", "LIMIT", "PLATEAU"]


def write_words(path, words, digits):
    path.write_text("".join(f"{word:0{digits}x}\n" for word in words))


def stored_beats(beats, strips):
    # A repeated strip is held once. Its copies differ from it only in
    # the frame-start TUSER bits of the first beat.
    if not isinstance(strips, RepeatedStrips):
        return beats
    length = len(beats) // len(strips)
    first = beats[:length]
    plain = [first[0] & ~(3 << 65)] + first[1:]
    for index in range(1, len(strips)):
        if beats[index * length:(index + 1) * length] != plain:
            raise ValueError("the strips of a repeated frame give different beats")
    return first


def write_case(folder, frames):
    results = Session().run(frames)
    folder.mkdir(parents=True, exist_ok=True)

    settings_words = [word for result in results for word in result.settings.register_fields()]
    write_words(folder / "settings.hex", settings_words, 8)

    inputs = [stored_beats(result.input_beats, strips) for result, (_, strips) in zip(results, frames)]
    outputs = [stored_beats(result.output_beats, strips) for result, (_, strips) in zip(results, frames)]

    lengths = [len(results)]
    for input_beats, output_beats in zip(inputs, outputs):
        lengths += [len(input_beats), len(output_beats)]
    write_words(folder / "lengths.hex", lengths, 8)

    write_words(folder / "input.hex", [beat for beats in inputs for beat in beats], 17)
    write_words(folder / "output.hex", [beat for beats in outputs for beat in beats], 17)
    return results


def table(columns, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(columns, *rows)]
    rule = "   " + "  ".join("=" * width for width in widths)
    lines = [rule, "   " + "  ".join(f"{cell:<{w}}" for cell, w in zip(columns, widths)), rule]
    lines += ["   " + "  ".join(f"{str(cell):<{w}}" for cell, w in zip(row, widths)) for row in rows]
    lines.append(rule)
    return "\n".join(line.rstrip() for line in lines)


def readme_text(summary):
    case_rows = []
    frame_rows = []
    for name, description, results in summary:
        beats = sum(len(result.input_beats) for result in results)
        case_rows.append((name, len(results), beats, description))
        for index, result in enumerate(results):
            settings = result.settings
            frame_rows.append((
                name, index, settings.stream, settings.width, settings.height, settings.count,
                f"0x{settings.epsilon:06X}", f"0x{settings.gain:02X}", f"0x{settings.limit:03X}",
                settings.plateau,
            ))

    return f"""\
.. ==============================================================
.. README.rst : generated stimulus and expected output
.. ==============================================================

=============================
TAMWORTH-DDE Test Cases
=============================

Every folder here holds one case for the top-level testbench, written by the
reference model in ``model/``. The files are generated and are not edited by
hand. They are rebuilt from the repository root with::

   python3 model/gen_cases.py

and ``python3 model/gen_cases.py --check`` fails when the committed files
differ from a fresh run.

1 Cases
=======

Each case starts after a core reset, so the first frame of each stream uses
the identity curve and every later frame uses the curve built from the
previous frame of its stream. The cases are listed below with the number of
input beats that the testbench sends.

.. table:: Cases

{table(["Case", "Frames", "Beats", "Content"], case_rows)}

2 Frame settings
================

The settings of every frame are those of its stream's bank as copied at the
frame's start. They are given below as values, and in ``settings.hex`` as
register fields.

.. table:: Frame settings

{table(["Case", "Frame"] + SETTING_NAMES, frame_rows)}

3 Files
=======

Every file holds hex words, one a line, for ``$readmemh``. Beats are 67-bit
words {{tuser[1:0], tlast, tdata[63:0]}}. TUSER bit 0 and the stream in bit 1
are set on each frame's first beat and are 0 on every other beat. TLAST is set
on the last beat of every row.

A frame whose two counts in ``lengths.hex`` are those of a single strip holds
that strip once, and the testbench sends it and expects its output for every
strip of the frame. Only the first copy carries the frame-start TUSER bits.
Frame 2 of the counters case is held this way.

.. table:: Case files

{table(["File", "Content"], [
    ("settings.hex", "8 words a frame: stream, STRIP_WIDTH, STRIP_HEIGHT, STRIP_COUNT fields,"),
    ("", "EPSILON, DETAIL_GAIN, DETAIL_LIMIT, PLATEAU"),
    ("lengths.hex", "frame count, then input and output beat counts of each frame"),
    ("input.hex", "every input beat of every frame in order"),
    ("output.hex", "every expected output beat of every frame in order"),
])}
"""


def generate(out):
    summary = []
    for name, seed, build, description in CASES:
        frames = build(random.Random(seed))
        summary.append((name, description, write_case(out / name, frames)))
    (out / "README.rst").write_text(readme_text(summary))


def differences(expected, actual):
    found = []
    comparison = filecmp.dircmp(expected, actual)
    stack = [(comparison, Path())]
    while stack:
        node, prefix = stack.pop()
        found += [f"missing {prefix / name}" for name in node.left_only]
        found += [f"extra {prefix / name}" for name in node.right_only]
        found += [f"differs {prefix / name}" for name in node.common_files
                  if not filecmp.cmp(Path(node.left) / name, Path(node.right) / name, shallow=False)]
        found += [f"differs {prefix / name}" for name in node.common_funny]
        stack += [(child, prefix / name) for name, child in node.subdirs.items()]
    return sorted(found)


# ==============================================================
# Command line
# ==============================================================


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases")
    parser.add_argument("--check", action="store_true")
    arguments = parser.parse_args()

    if not arguments.check:
        generate(arguments.out)
        return 0

    if not arguments.out.is_dir():
        print(f"gen_cases: {arguments.out} not found", file=sys.stderr)
        return 1
    with tempfile.TemporaryDirectory() as scratch:
        generate(Path(scratch))
        found = differences(Path(scratch), arguments.out)
    for line in found:
        print(f"gen_cases: {line}", file=sys.stderr)
    print("gen_cases: check " + ("FAILED" if found else "passed"))
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main())
