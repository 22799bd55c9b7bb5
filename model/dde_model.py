# ==============================================================
# dde_model.py : bit-exact reference model of tamworth_dde
# ==============================================================

from dataclasses import dataclass

# ==============================================================
# Constants
# ==============================================================

RADIUS          = 3
OFFSETS         = range(-RADIUS, RADIUS + 1)
WINDOW_AREA     = 49
EPSILON_SCALE   = 2401

PIXEL_BITS      = 14
PIXEL_MASK      = (1 << PIXEL_BITS) - 1
OUTPUT_MAX      = 4095
BASE_MAX        = 262143

DIVISOR_BITS    = 18
GAIN_ONE        = 16384
GAIN_MAX        = 16383
MEAN_RECIPROCAL = 21400

KNOTS           = 128
BINS            = 256
CURVE_FULL      = 65520
TOTAL_BITS      = 16
IDENTITY_STEP   = 512

RESET_EPSILON   = 0x010000
RESET_GAIN      = 0x10
RESET_LIMIT     = 0x100
RESET_PLATEAU   = 0

# ==============================================================
# Frame settings
# ==============================================================


@dataclass(frozen=True)
class Settings:
    stream: int
    width: int
    height: int
    count: int
    epsilon: int = RESET_EPSILON
    gain: int = RESET_GAIN
    limit: int = RESET_LIMIT
    plateau: int = RESET_PLATEAU

    def __post_init__(self):
        checks = [
            ("stream",  self.stream in (0, 1)),
            ("width",   32 <= self.width <= 256 and self.width % 4 == 0),
            ("height",  16 <= self.height <= 4096),
            ("count",   1 <= self.count <= 64),
            ("epsilon", 0 <= self.epsilon < 1 << 24),
            ("gain",    0 <= self.gain < 1 << 8),
            ("limit",   0 <= self.limit < 1 << 12),
            ("plateau", 0 <= self.plateau < 1 << 24),
        ]
        for name, legal in checks:
            if not legal:
                raise ValueError(f"illegal {name} in {self}")

    def register_fields(self):
        # STRIP_HEIGHT holds 4096 as 0 and STRIP_COUNT holds 64 as 0
        return [
            self.stream,
            self.width,
            self.height % 4096,
            self.count % 64,
            self.epsilon,
            self.gain,
            self.limit,
            self.plateau,
        ]


# ==============================================================
# Window sums
# ==============================================================


def mirror(index, size):
    if index < 0:
        return -index
    if index > size - 1:
        return 2 * (size - 1) - index
    return index


def box_sum(plane):
    height = len(plane)
    width = len(plane[0])
    row_taps = [[mirror(y + d, height) for d in OFFSETS] for y in range(height)]
    column_taps = [[mirror(x + d, width) for d in OFFSETS] for x in range(width)]
    return [
        [sum(plane[r][c] for r in rows for c in columns) for columns in column_taps]
        for rows in row_taps
    ]


def map_planes(function, *planes):
    return [[function(*values) for values in zip(*rows)] for rows in zip(*planes)]


# ==============================================================
# First pass and coefficients
# ==============================================================


def first_pass(strip):
    s1 = box_sum(strip)
    s2 = box_sum([[pixel * pixel for pixel in row] for row in strip])
    v = map_planes(lambda sum1, sum2: WINDOW_AREA * sum2 - sum1 * sum1, s1, s2)
    return s1, s2, v


def gain_coefficient(v, epsilon):
    d = v + EPSILON_SCALE * epsilon
    if d == 0:
        return 0
    shift = max(0, d.bit_length() - DIVISOR_BITS)
    quotient = ((v >> shift) * GAIN_ONE) // (d >> shift)
    return min(GAIN_MAX, quotient)


def window_mean(s1):
    return (s1 * MEAN_RECIPROCAL) >> 16


def offset_coefficient(a, s1):
    return ((GAIN_ONE - a) * window_mean(s1)) >> 14


def coefficients(s1, v, epsilon):
    a = map_planes(lambda variance: gain_coefficient(variance, epsilon), v)
    b = map_planes(offset_coefficient, a, s1)
    return a, b


# ==============================================================
# Second pass
# ==============================================================


def base_value(ma, mb, pixel):
    return min(BASE_MAX, ((ma * pixel) >> 10) + mb)


def second_pass(a, b, strip):
    sa = box_sum(a)
    sb = box_sum(b)
    ma = map_planes(lambda total: (total * MEAN_RECIPROCAL) >> 20, sa)
    mb = map_planes(lambda total: (total * MEAN_RECIPROCAL) >> 20, sb)
    q = map_planes(base_value, ma, mb, strip)
    return sa, sb, ma, mb, q


def guided_filter(strip, epsilon):
    s1, _, v = first_pass(strip)
    a, b = coefficients(s1, v, epsilon)
    return second_pass(a, b, strip)[4]


# ==============================================================
# Tone curve
# ==============================================================


def identity_curve():
    return [(IDENTITY_STEP * k, IDENTITY_STEP) for k in range(KNOTS)]


def tone_lookup(curve, q):
    value, slope = curve[q >> 11]
    return value + ((slope * (q & 2047)) >> 11)


def histogram(base_strips):
    bins = [0] * BINS
    for strip in base_strips:
        for row in strip:
            for q in row:
                bins[q >> 10] += 1
    return bins


def build_curve(bins, plateau):
    clipped = list(bins) if plateau == 0 else [min(count, plateau) for count in bins]
    total = sum(clipped)
    if total == 0:
        return identity_curve()

    cumulative = [sum(clipped[:2 * k]) for k in range(KNOTS + 1)]
    shift = max(0, total.bit_length() - TOTAL_BITS)
    reciprocal = (CURVE_FULL * 65536) // (total >> shift)
    values = [((cum >> shift) * reciprocal) >> 16 for cum in cumulative]
    return [(values[k], values[k + 1] - values[k]) for k in range(KNOTS)]


# ==============================================================
# Detail and output
# ==============================================================


def output_pixel(pixel, q, tone, gain, limit):
    detail = 16 * pixel - q
    gained = (detail * gain) >> 6
    bound = 16 * limit
    limited = min(bound, max(-bound, gained))
    return min(OUTPUT_MAX, max(0, (tone + limited + 8) >> 4))


def enhance_strip(strip, q, curve, gain, limit):
    return map_planes(
        lambda pixel, base: output_pixel(pixel, base, tone_lookup(curve, base), gain, limit),
        strip,
        q,
    )


# ==============================================================
# Stream beats
# ==============================================================


def pack_beats(strips, stream):
    beats = []
    for strip in strips:
        for row in strip:
            last = len(row) // 4 - 1
            for j in range(last + 1):
                data = 0
                for lane in range(4):
                    data |= row[4 * j + lane] << (16 * lane)
                user = (1 | stream << 1) if not beats else 0
                beats.append(user << 65 | int(j == last) << 64 | data)
    return beats


# ==============================================================
# Frames and sessions
# ==============================================================


@dataclass
class FrameResult:
    settings: Settings
    curve: list
    base: list
    output: list
    bins: list
    input_beats: list
    output_beats: list


class Session:
    def __init__(self):
        self.curves = [identity_curve(), identity_curve()]

    def run_frame(self, settings, fields):
        if len(fields) != settings.count:
            raise ValueError("strip count differs from STRIP_COUNT")
        for strip in fields:
            if len(strip) != settings.height or any(len(row) != settings.width for row in strip):
                raise ValueError("strip size differs from STRIP_WIDTH and STRIP_HEIGHT")

        # pixels come from bits 13:0 of each 16-bit field
        strips = [[[field & PIXEL_MASK for field in row] for row in strip] for strip in fields]
        curve = self.curves[settings.stream]

        base = [guided_filter(strip, settings.epsilon) for strip in strips]
        output = [
            enhance_strip(strip, q, curve, settings.gain, settings.limit)
            for strip, q in zip(strips, base)
        ]

        # the frame's own histogram sets its stream's next curve
        bins = histogram(base)
        self.curves[settings.stream] = build_curve(bins, settings.plateau)

        return FrameResult(
            settings=settings,
            curve=curve,
            base=base,
            output=output,
            bins=bins,
            input_beats=pack_beats(fields, settings.stream),
            output_beats=pack_beats(output, settings.stream),
        )

    def run(self, frames):
        return [self.run_frame(settings, fields) for settings, fields in frames]
