"""Demura engine reference model"""

from collections import namedtuple

PIXELS = 270
GROUPS = 135
BEATS = 135
WORDS = 270
SLICES = 4
LANES = 4
CODE_MAX = 4095

CONFIG_NAMES = (
    "WEIGHT_R", "WEIGHT_G", "WEIGHT_B",
    "ANCHOR_R_LO", "ANCHOR_R_HI",
    "ANCHOR_G_LO", "ANCHOR_G_HI",
    "ANCHOR_B_LO", "ANCHOR_B_HI",
    "RECIP_R_01", "RECIP_R_2",
    "RECIP_G_01", "RECIP_G_2",
    "RECIP_B_01", "RECIP_B_2",
    "MAP_EVEN", "MAP_ODD",
)

RESET_CONFIG = (
    0x00408040, 0x00408040, 0x00408040,
    0x04000000, 0x0C000800,
    0x04000000, 0x0C000800,
    0x04000000, 0x0C000800,
    0x00400040, 0x00000040,
    0x00400040, 0x00000040,
    0x00400040, 0x00000040,
    0x171A0500, 0x17120508,
)

# Bits that a register holds, the rest read 0
CONFIG_MASKS = (
    (0x00FFFFFF,) * 3
    + (0x0FFF0FFF,) * 6
    + (0xFFFFFFFF, 0x0000FFFF) * 3
    + (0x1F1F1F1F,) * 2
)

Config = namedtuple("Config", "weights anchors recips lane_map")
Lane = namedtuple("Lane", "slot colour base")
Emitter = namedtuple("Emitter", "samples total level segment fraction offset code")


# Configuration words

def decode_config(words):
    if len(words) != len(CONFIG_NAMES):
        raise ValueError(f"expected {len(CONFIG_NAMES)} configuration words, got {len(words)}")
    weights = []
    anchors = []
    recips = []
    for colour in range(3):
        weight = words[colour]
        weights.append(tuple((weight >> shift) & 0xFF for shift in (0, 8, 16)))

        low = words[3 + 2 * colour]
        high = words[4 + 2 * colour]
        anchors.append((low & 0xFFF, (low >> 16) & 0xFFF, high & 0xFFF, (high >> 16) & 0xFFF))

        recip_01 = words[9 + 2 * colour]
        recip_2 = words[10 + 2 * colour]
        recips.append((recip_01 & 0xFFFF, (recip_01 >> 16) & 0xFFFF, recip_2 & 0xFFFF))

    lane_map = []
    for word in words[15:17]:
        fields = [(word >> (8 * lane)) & 0x1F for lane in range(LANES)]
        lane_map.append(tuple(Lane(field & 3, (field >> 2) & 3, (field >> 4) & 1) for field in fields))
    return Config(tuple(weights), tuple(anchors), tuple(recips), tuple(lane_map))


def encode_config(weights, anchors, recips, lane_map):
    words = []
    for w0, w1, w2 in weights:
        words.append(_field(w0, 8) | _field(w1, 8) << 8 | _field(w2, 8) << 16)
    for a0, a1, a2, a3 in anchors:
        words.append(_field(a0, 12) | _field(a1, 12) << 16)
        words.append(_field(a2, 12) | _field(a3, 12) << 16)
    for r0, r1, r2 in recips:
        words.append(_field(r0, 16) | _field(r1, 16) << 16)
        words.append(_field(r2, 16))
    for lanes in lane_map:
        word = 0
        for index, (slot, colour, base) in enumerate(lanes):
            word |= (_field(slot, 2) | _field(colour, 2) << 2 | _field(base, 1) << 4) << (8 * index)
        words.append(word)
    return words


def _field(value, width):
    if not 0 <= value < (1 << width):
        raise ValueError(f"{value} does not fit in {width} bits")
    return value


# Rendering

def colour_set(colour):
    """Index of the weights, anchors and reciprocals (colours 2 and 3 are both blue)."""
    return min(colour, 2)


def sample(pixel, colour):
    shift = (20, 10, 0, 0)[colour]
    return (pixel >> shift) & 0x3FF


def weighted_sum(samples, weights):
    return sum(weight * level for weight, level in zip(weights, samples))


def render(samples, weights):
    return min(CODE_MAX, (weighted_sum(samples, weights) + 32) // 64)


# Correction

def segment(level, anchors):
    """Segment 0 to 2, or 3 when the level is at or above A3."""
    if level >= anchors[3]:
        return 3
    if level >= anchors[2]:
        return 2
    if level >= anchors[1]:
        return 1
    return 0


def fraction(level, seg, anchors, recips):
    distance = max(0, level - anchors[seg])
    return min(4095, distance * recips[seg] // 16)


def offset(level, offsets, anchors, recips):
    seg = segment(level, anchors)
    if seg == 3:
        return offsets[3]
    position = fraction(level, seg, anchors, recips)
    delta = offsets[seg + 1] - offsets[seg]

    # Python's floor division rounds towards minus infinity, as required
    return offsets[seg] + (delta * position + 2048) // 4096


def code(level, offsets, anchors, recips):
    # A black emitter stays dark whatever its offset
    if level == 0:
        return 0
    return min(CODE_MAX, max(0, level + offset(level, offsets, anchors, recips)))


# Coefficients

def unpack_offsets(coefficient):
    """Signed o0 to o3 of a 32-bit coefficient; None (missing) gives zeros."""
    if coefficient is None:
        return (0, 0, 0, 0)
    return tuple((((coefficient >> (8 * j)) & 0xFF) ^ 0x80) - 0x80 for j in range(4))


def pack_offsets(offsets):
    coefficient = 0
    for j, value in enumerate(offsets):
        if not -128 <= value <= 127:
            raise ValueError(f"offset {value} is not signed 8-bit")
        coefficient |= (value & 0xFF) << (8 * j)
    return coefficient


def pack_word(low, high):
    return low | high << 32


def group_coefficients(words, group):
    """The four slot coefficients of a group; a missing word gives None for its two slots."""
    if words is None:
        return (None, None, None, None)
    slots = []
    for word in (words[2 * group], words[2 * group + 1]):
        if word is None:
            slots += [None, None]
        else:
            slots += [word & 0xFFFFFFFF, (word >> 32) & 0xFFFFFFFF]
    return tuple(slots)


# Pixels and halos

def pack_pixel(red, green, blue):
    return _field(red, 10) << 20 | _field(green, 10) << 10 | _field(blue, 10)


def unpack_pixel(pixel):
    return (pixel >> 20) & 0x3FF, (pixel >> 10) & 0x3FF, pixel & 0x3FF


def halos(stream_lines, k):
    """Pixels -1 and 270 of slice k; the panel edges repeat the slice's own edge pixel."""
    left = stream_lines[k - 1][PIXELS - 1] if k > 0 else stream_lines[k][0]
    right = stream_lines[k + 1][0] if k < SLICES - 1 else stream_lines[k][PIXELS - 1]
    return left, right


def window(pixels, left, right, group):
    """Pixels 2c-1 to 2c+2, window positions 0 to 3."""
    taps = []
    for x in range(2 * group - 1, 2 * group + 3):
        if x < 0:
            taps.append(left)
        elif x >= PIXELS:
            taps.append(right)
        else:
            taps.append(pixels[x])
    return taps


# Emitters, groups and lines

def emitter(config, parity, lane, taps, coefficients):
    slot, colour, base = config.lane_map[parity][lane]
    index = colour_set(colour)
    samples = tuple(sample(taps[base + i], colour) for i in range(3))
    total = weighted_sum(samples, config.weights[index])
    level = min(CODE_MAX, (total + 32) // 64)
    anchors = config.anchors[index]
    recips = config.recips[index]
    offsets = unpack_offsets(coefficients[slot])
    seg = segment(level, anchors)
    position = None if seg == 3 else fraction(level, seg, anchors, recips)
    shift = offset(level, offsets, anchors, recips)
    result = code(level, offsets, anchors, recips)
    return Emitter(samples, total, level, seg, position, shift, result)


def pack_code(codes):
    word = 0
    for lane, value in enumerate(codes):
        word |= _field(value, 12) << (12 * lane)
    return word


def unpack_code(word):
    return tuple((word >> (12 * lane)) & 0xFFF for lane in range(LANES))


def group_code(config, parity, taps, coefficients):
    return pack_code(emitter(config, parity, lane, taps, coefficients).code for lane in range(LANES))


def codes_for_line(config, parity, stream_lines, coef_lines=None):
    """Code words [slice][group] of one line.

    stream_lines holds the four streams' 270 pixels. coef_lines holds each
    slice's 270 words, None for a slice with no line chosen, and a word may be
    None when it had not arrived.
    """
    if len(stream_lines) != SLICES or any(len(line) != PIXELS for line in stream_lines):
        raise ValueError("a line needs four streams of 270 pixels")
    codes = []
    for k in range(SLICES):
        left, right = halos(stream_lines, k)
        words = None if coef_lines is None else coef_lines[k]
        slice_codes = []
        for group in range(GROUPS):
            taps = window(stream_lines[k], left, right, group)
            slice_codes.append(group_code(config, parity, taps, group_coefficients(words, group)))
        codes.append(slice_codes)
    return codes


def codes_for_frames(config, pixel_frames, coef_frames):
    """Code words [frame][line][slice][group]; coefficient line P serves pixel line P."""
    if isinstance(config, (list, tuple)) and not isinstance(config, Config):
        config = decode_config(config)
    result = []
    for frame, lines in enumerate(pixel_frames):
        frame_codes = []
        for number, stream_lines in enumerate(lines):
            coef_lines = coef_frames[frame][number] if coef_frames is not None else None
            frame_codes.append(codes_for_line(config, number % 2, stream_lines, coef_lines))
        result.append(frame_codes)
    return result


# Bus beats

def pixel_beats(pixels):
    return [pixels[2 * b] | pixels[2 * b + 1] << 30 for b in range(BEATS)]


def beat_pixels(beats):
    pixels = []
    for beat in beats:
        pixels += [beat & 0x3FFFFFFF, (beat >> 30) & 0x3FFFFFFF]
    return pixels


def coef_beats(slice_words):
    beats = []
    for w in range(WORDS):
        beat = 0
        for k in range(SLICES):
            beat |= slice_words[k][w] << (64 * k)
        beats.append(beat)
    return beats


def beat_words(beats):
    """Per-slice word lists [slice][word] of a line's 270 beats."""
    mask = (1 << 64) - 1
    return [[(beat >> (64 * k)) & mask for beat in beats] for k in range(SLICES)]
