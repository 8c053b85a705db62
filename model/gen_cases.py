#!/usr/bin/env python3
"""Test case generator"""

import argparse
import random
import re
import sys
from pathlib import Path

import dmu_model as model

SEED = 0x44D0
CASE_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"

PIXEL_DIGITS = 15
COEF_DIGITS = 64
CODE_DIGITS = 12
WORD_DIGITS = 8


class Case:

    def __init__(self, name, seed, config, pixels, coefs, config_b=None):
        self.name = name
        self.seed = seed
        self.config = list(config)
        self.pixels = pixels
        self.coefs = coefs
        self.config_b = None if config_b is None else list(config_b)
        self.frames = len(pixels)
        self.lines = len(pixels[0])


# Random stimulus

def random_level(rng):
    draw = rng.random()
    if draw < 0.06:
        return 0
    if draw < 0.12:
        return 1023
    if draw < 0.24:
        return rng.randrange(24)
    return rng.randrange(1024)


def random_streams(rng):
    return [[model.pack_pixel(random_level(rng), random_level(rng), random_level(rng))
             for _ in range(model.PIXELS)] for _ in range(model.SLICES)]


def random_coef_line(rng):
    return [[rng.getrandbits(64) for _ in range(model.WORDS)] for _ in range(model.SLICES)]


def reciprocal(width):
    return min(65535, (2 * 65536 + width) // (2 * width))


def random_config(rng):
    weights = [tuple(rng.randrange(256) for _ in range(3)) for _ in range(3)]
    anchors = [tuple(sorted(rng.sample(range(4096), 4))) for _ in range(3)]

    # Nudge about a quarter of the reciprocals, as software rounding might
    recips = []
    for points in anchors:
        values = []
        for seg in range(3):
            value = reciprocal(points[seg + 1] - points[seg])
            if rng.random() < 0.25:
                value = min(65535, max(0, value + rng.choice((-2, -1, 1, 2))))
            values.append(value)
        recips.append(tuple(values))

    lane_map = []
    for _ in range(2):
        slots = list(range(model.LANES))
        rng.shuffle(slots)
        lane_map.append(tuple((slot, rng.randrange(4), rng.randrange(2)) for slot in slots))
    return model.encode_config(weights, anchors, recips, lane_map)


def random_frames(rng, frames, lines):
    pixels = []
    coefs = []
    for _ in range(frames):
        pixels.append([random_streams(rng) for _ in range(lines)])
        coefs.append([random_coef_line(rng) for _ in range(lines)])
    return pixels, coefs


# Cases

def workload_case(seed):
    rng = random.Random(seed)
    config = random_config(rng)
    pixels, coefs = random_frames(rng, 2, 4)
    return Case("workload", seed, config, pixels, coefs)


# Two sets for the commit run, in which every register bit takes both values
def commit_configs(rng):
    weights = []
    anchors = []
    recips = []
    for _ in range(3):
        # The last tap steers the level onto a target, and both sets reach the top anchor
        while True:
            triple = (rng.randrange(256), rng.randrange(256), rng.randrange(48, 208))
            if 300 <= sum(triple) <= 465:
                break
        weights.append(triple)

        # One anchor in the middle of each 1024-wide quarter, so that flipping the low ten bits keeps them
        # in order and away from the darkest levels
        points = tuple(1024 * quarter + rng.randrange(256, 768) for quarter in range(4))
        anchors.append(points)

        # Reciprocals below the segment width's, so that the offset steps at each anchor
        recips.append(tuple(rng.randrange(32) for _ in range(3)))
    # Odd rows take all four colours, so that both sets render every colour there
    lane_map = []
    for parity in range(2):
        slots = list(range(model.LANES))
        rng.shuffle(slots)
        colours = list(range(4))
        rng.shuffle(colours)
        if parity == 0:
            colours = [rng.randrange(4) for _ in range(model.LANES)]
        lane_map.append(tuple((slot, colour, rng.randrange(2)) for slot, colour in zip(slots, colours)))
    config_a = model.encode_config(weights, anchors, recips, lane_map)

    # Set B holds the complement of every weight, map field and low anchor bit of set A
    weights_b = [tuple(255 - w for w in triple) for triple in weights]
    anchors_b = [tuple(point ^ 0x3FF for point in points) for points in anchors]
    recips_b = [tuple(~r & 0x1F for r in triple) for triple in recips]
    map_b = [tuple((3 - slot, 3 - colour, 1 - base) for slot, colour, base in lanes) for lanes in lane_map]
    config_b = model.encode_config(weights_b, anchors_b, recips_b, map_b)
    return config_a, config_b


def steer(weights, taps, target):
    """Value of the last tap that renders target from the first two, or None."""
    rest = weights[0] * taps[0] + weights[1] * taps[1]
    low = -(-(64 * target - 32 - rest) // weights[2])
    high = (64 * target + 31 - rest) // weights[2]
    low = max(low, 0)
    high = min(high, 1023)
    return None if low > high else (low, high)


def anchor_targets(config):
    """Levels at each anchor and one below it, for each colour set."""
    targets = set()
    for index in range(3):
        for point in config.anchors[index]:
            for level in (point - 1, point):
                if 0 <= level <= model.CODE_MAX:
                    targets.add((index, level))
    return targets


def channel_level(weights, taps):
    return min(model.CODE_MAX, (weights[0] * taps[0] + weights[1] * taps[1] + weights[2] * taps[2] + 32) // 64)


def steered_stream(rng, configs, parity):
    """One stream's pixels whose levels hit the anchors of both sets.

    Groups 1 to 67 aim at the first set and groups 68 to 133 at the second.
    Each group chooses the channels of its pixels 2c+1 and 2c+2 among
    candidates steered onto the remaining targets, keeping the one that hits
    the most of them.
    """
    pixels = [[random_level(rng) for _ in range(3)] for _ in range(model.PIXELS)]
    remaining = [anchor_targets(config) for config in configs]
    for group in range(1, model.GROUPS - 1):
        number = 0 if group < 68 else 1
        config = configs[number]
        for channel in range(3):
            bases = {lane.base for lane in config.lane_map[parity] if model.colour_set(lane.colour) == channel}
            weights = config.weights[channel]
            goals = sorted(level for index, level in remaining[number] if index == channel)
            if not bases or not goals:
                continue
            before = (pixels[2 * group - 1][channel], pixels[2 * group][channel])

            # Candidates: the middle pixel steered for a base-0 lane, or at random or at an end,
            # and the last one steered for a base-1 lane
            middles = [rng.randrange(1024) for _ in range(8)] + [0, 1023]
            if 0 in bases:
                for level in goals:
                    span = steer(weights, before, level)
                    if span is not None:
                        middles.append(rng.randint(*span))
            candidates = []
            for middle in middles:
                if 1 in bases:
                    for level in goals:
                        span = steer(weights, (before[1], middle), level)
                        if span is not None:
                            candidates.append((middle, rng.randint(*span)))
                candidates.append((middle, rng.randrange(1024)))

            # Keep the candidate that hits the most targets. With none in reach, drive both
            # pixels, every other time, towards the end of the range that one of them needs.
            rest = sum(weights) * before[1]
            end = 0 if 64 * rng.choice(goals) < rest else 1023
            best = (set(), end, end) if rng.random() < 0.5 else (set(), *rng.choice(candidates))
            for middle, last in candidates:
                hits = set()
                if 0 in bases:
                    hits.add(channel_level(weights, (before[0], before[1], middle)))
                if 1 in bases:
                    hits.add(channel_level(weights, (before[1], middle, last)))
                hits &= set(goals)
                if len(hits) > len(best[0]):
                    best = (hits, middle, last)
            hits, pixels[2 * group + 1][channel], pixels[2 * group + 2][channel] = best
            remaining[number] -= {(channel, level) for level in hits}
    return [model.pack_pixel(*levels) for levels in pixels]


def anchor_hits(configs, parity, streams, slices=range(model.SLICES)):
    """Targets of each set that a slice of the line misses."""
    missed = []
    for number, config in enumerate(configs):
        targets = anchor_targets(config)
        for k in slices:
            left, right = model.halos(streams, k)
            seen = set()
            for group in range(model.GROUPS):
                taps = model.window(streams[k], left, right, group)
                for lane in range(model.LANES):
                    result = model.emitter(config, parity, lane, taps, (0, 0, 0, 0))
                    seen.add((model.colour_set(config.lane_map[parity][lane].colour), result.level))
            missed += [(number, k, target) for target in targets - seen]
    return missed


def commit_case(seed):
    rng = random.Random(seed)
    config_a, config_b = commit_configs(rng)
    configs = (model.decode_config(config_a), model.decode_config(config_b))
    pixels, coefs = random_frames(rng, 3, 2)

    # Line 1 of each frame puts levels on every anchor and just below it, in every slice
    for frame in pixels:
        streams = []
        for k in range(model.SLICES):
            for attempt in range(50):
                stream = steered_stream(rng, configs, 1)
                if not anchor_hits(configs, 1, [stream] * model.SLICES, [k]):
                    break
            else:
                raise SystemExit(f"commit: slice {k} misses an anchor level")
            streams.append(stream)
        missed = anchor_hits(configs, 1, streams)
        if missed:
            raise SystemExit(f"commit: anchor levels missed, for example {missed[:4]}")
        frame[1] = streams
    return Case("commit", seed, config_a, pixels, coefs, config_b)


def reset_case(seed):
    rng = random.Random(seed)
    pixels, coefs = random_frames(rng, 3, 4)
    return Case("reset", seed, model.RESET_CONFIG, pixels, coefs)


def edge_streams(number):
    streams = []
    for s in range(model.SLICES):
        line = []
        for x in range(model.PIXELS):
            column = s * model.PIXELS + x
            if number == 0:
                levels = (1023, 1023, 1023)
            elif number == 1:
                levels = (0, 0, 0)
            elif number == 2:
                levels = (1023 * (column % 2), 1023 * ((column // 2) % 2), 1023 * (column % 3 == 0))
            elif number == 3:
                red = column * 1023 // (model.SLICES * model.PIXELS - 1)
                levels = (red, 1023 - red, (column * 7) % 1024)
            else:
                # Black with a green 1 every eighth pixel, placed so that the green lane's outer tap
                # meets it and renders level 1 (line 4 even, line 5 odd)
                levels = (0, int(x % 8 == number - 4), 0)
            line.append(model.pack_pixel(*levels))
        streams.append(line)
    return streams


def edges_case(seed):
    rng = random.Random(seed)

    # Red overflows, green and blue have anchors out of order
    weights = ((255, 255, 255), (64, 128, 64), (128, 0, 127))
    anchors = ((100, 1100, 2100, 3100), (3000, 1000, 2000, 3500), (512, 2600, 1800, 3600))
    recips = ((65535, 0, 66), (7, 65, 43), (0, 65535, 36))
    lane_map = (
        ((3, 0, 1), (2, 3, 0), (1, 1, 1), (0, 2, 0)),
        ((0, 1, 0), (1, 0, 0), (2, 2, 1), (3, 3, 1)),
    )
    config = model.encode_config(weights, anchors, recips, lane_map)

    extremes = (-128, 127, -128, 127, 0, 1, -1)
    coef_lines = []
    for _ in range(4):
        slices = []
        for _ in range(model.SLICES):
            words = []
            for _ in range(model.WORDS):
                halves = []
                for _ in range(2):
                    offsets = [rng.choice(extremes) if rng.random() < 0.8 else rng.randrange(-128, 128)
                               for _ in range(4)]
                    halves.append(model.pack_offsets(offsets))
                words.append(model.pack_word(*halves))
            slices.append(words)
        coef_lines.append(slices)

    # Dark lines 4 and 5: o0, the offset at levels 0 and 1 here, cycles through positive, zero
    # and negative values across the groups, so that every slot of every lane meets each sign
    dark_offsets = (127, 1, 0, -1, -128, 5)
    for _ in range(2):
        slices = []
        for _ in range(model.SLICES):
            words = []
            for w in range(model.WORDS):
                halves = []
                for half in range(2):
                    slot = 2 * (w % 2) + half
                    first = dark_offsets[(w // 2 + slot) % len(dark_offsets)]
                    halves.append(model.pack_offsets([first] + [rng.choice(extremes) for _ in range(3)]))
                words.append(model.pack_word(*halves))
            slices.append(words)
        coef_lines.append(slices)

    pixels = [[edge_streams(number) for number in range(6)]]
    return Case("edges", seed, config, pixels, [coef_lines])


CASES = (
    ("workload", workload_case),
    ("edges", edges_case),
    ("commit", commit_case),
    ("reset", reset_case),
)


# Coverage of the correction steps

def statistics(config_words, case):
    config = model.decode_config(config_words)
    counts = dict.fromkeys((
        "segment 0", "segment 1", "segment 2", "at or above A3", "below A0",
        "render limit", "fraction limit", "clamp 0", "clamp 4095",
        "offset -128", "offset 127", "reciprocal 0", "reciprocal 65535",
        "black above 0", "black at 0", "black below 0", "level 1 above 0"), 0)
    for frame in range(case.frames):
        for number in range(case.lines):
            parity = number % 2
            streams = case.pixels[frame][number]
            for k in range(model.SLICES):
                left, right = model.halos(streams, k)
                words = case.coefs[frame][number][k]
                for group in range(model.GROUPS):
                    taps = model.window(streams[k], left, right, group)
                    coefficients = model.group_coefficients(words, group)
                    for lane in range(model.LANES):
                        result = model.emitter(config, parity, lane, taps, coefficients)
                        slot, colour, _ = config.lane_map[parity][lane]
                        anchors = config.anchors[model.colour_set(colour)]
                        recips = config.recips[model.colour_set(colour)]
                        offsets = model.unpack_offsets(coefficients[slot])
                        level = result.level
                        if result.segment == 3:
                            counts["at or above A3"] += 1
                        else:
                            counts[f"segment {result.segment}"] += 1
                            distance = max(0, level - anchors[result.segment])
                            if distance * recips[result.segment] // 16 > 4095:
                                counts["fraction limit"] += 1
                            counts["reciprocal 0"] += recips[result.segment] == 0
                            counts["reciprocal 65535"] += recips[result.segment] == 65535
                        counts["below A0"] += level < anchors[0] and result.segment == 0
                        counts["render limit"] += (result.total + 32) // 64 > 4095
                        counts["clamp 0"] += level + result.offset < 0
                        counts["clamp 4095"] += level + result.offset > 4095
                        counts["offset -128"] += -128 in offsets
                        counts["offset 127"] += 127 in offsets
                        if level == 0:
                            sign = "above" if result.offset > 0 else "at" if result.offset == 0 else "below"
                            counts[f"black {sign} 0"] += 1
                        counts["level 1 above 0"] += level == 1 and result.offset > 0
    return counts


def anchors_out_of_order(config_words):
    config = model.decode_config(config_words)
    return any(list(points) != sorted(points) for points in config.anchors)


def require(case, counts, names):
    missing = [name for name in names if counts[name] == 0]
    if missing:
        raise SystemExit(f"{case.name}: stimulus never reaches {', '.join(missing)}")


# Files

def hex_lines(values, digits):
    return "".join(f"{value:0{digits}x}\n" for value in values)


def pixel_entries(case):
    for frame in case.pixels:
        for streams in frame:
            for line in streams:
                yield from model.pixel_beats(line)


def coef_entries(case):
    for frame in case.coefs:
        for slices in frame:
            yield from model.coef_beats(slices)


def code_entries(codes):
    for frame in codes:
        for slices in frame:
            for groups in slices:
                yield from groups


def write_case(case, folder):
    folder.mkdir(parents=True, exist_ok=True)
    files = {
        "meta.hex": hex_lines((case.frames, case.lines), WORD_DIGITS),
        "config.hex": hex_lines(case.config, WORD_DIGITS),
        "pixels.hex": hex_lines(pixel_entries(case), PIXEL_DIGITS),
        "coef.hex": hex_lines(coef_entries(case), COEF_DIGITS),
    }

    print(f"{case.name}: rendering {case.frames} frames of {case.lines} lines with set A")
    codes = model.codes_for_frames(case.config, case.pixels, case.coefs)
    files["codes.hex"] = hex_lines(code_entries(codes), CODE_DIGITS)

    if case.config_b is not None:
        print(f"{case.name}: rendering {case.frames} frames of {case.lines} lines with set B")
        codes_b = model.codes_for_frames(case.config_b, case.pixels, case.coefs)
        files["config_b.hex"] = hex_lines(case.config_b, WORD_DIGITS)
        files["codes_b.hex"] = hex_lines(code_entries(codes_b), CODE_DIGITS)
        differing = sum(a != b for a, b in zip(code_entries(codes), code_entries(codes_b)))
        print(f"{case.name}: {differing} of {case.frames * case.lines * model.SLICES * model.GROUPS} "
              f"code words differ between sets A and B")
        if differing == 0:
            raise SystemExit(f"{case.name}: sets A and B give the same codes")

    files["README.txt"] = (f"Generated by model/gen_cases.py (case {case.name}, seed {case.seed:#x}). "
                           f"Run python3 model/gen_cases.py to regenerate it.\n")

    for name, text in files.items():
        (folder / name).write_text(text)
        if name.endswith(".hex"):
            print(f"{case.name}: wrote {name}, {text.count(chr(10))} entries")
        else:
            print(f"{case.name}: wrote {name}")


# Reading back

def read_hex(path, digits, count):
    lines = path.read_text().splitlines()
    if len(lines) != count:
        raise ValueError(f"{path}: {len(lines)} lines, expected {count}")
    pattern = re.compile(f"[0-9a-f]{{{digits}}}")
    for number, line in enumerate(lines):
        if not pattern.fullmatch(line):
            raise ValueError(f"{path}:{number + 1}: not {digits} lower-case hex digits: {line!r}")
    return [int(line, 16) for line in lines]


def verify_case(folder):
    frames, lines = read_hex(folder / "meta.hex", WORD_DIGITS, 2)
    config = read_hex(folder / "config.hex", WORD_DIGITS, len(model.CONFIG_NAMES))
    total_lines = frames * lines
    pixel_beats = read_hex(folder / "pixels.hex", PIXEL_DIGITS, total_lines * model.SLICES * model.BEATS)
    coef_beats = read_hex(folder / "coef.hex", COEF_DIGITS, total_lines * model.WORDS)

    pixels = []
    coefs = []
    for frame in range(frames):
        pixel_frame = []
        coef_frame = []
        for number in range(lines):
            line_index = frame * lines + number
            streams = []
            for s in range(model.SLICES):
                start = (line_index * model.SLICES + s) * model.BEATS
                streams.append(model.beat_pixels(pixel_beats[start:start + model.BEATS]))
            pixel_frame.append(streams)
            start = line_index * model.WORDS
            coef_frame.append(model.beat_words(coef_beats[start:start + model.WORDS]))
        pixels.append(pixel_frame)
        coefs.append(coef_frame)

    sets = [("codes.hex", config)]
    if (folder / "config_b.hex").exists():
        sets.append(("codes_b.hex", read_hex(folder / "config_b.hex", WORD_DIGITS, len(model.CONFIG_NAMES))))

    failures = 0
    for name, words in sets:
        expected = read_hex(folder / name, CODE_DIGITS, total_lines * model.SLICES * model.GROUPS)
        codes = list(code_entries(model.codes_for_frames(words, pixels, coefs)))
        wrong = [index for index, (a, b) in enumerate(zip(codes, expected)) if a != b]
        if wrong:
            index = wrong[0]
            print(f"{folder.name}: {name} differs from the model in {len(wrong)} entries, "
                  f"first at entry {index} (file {expected[index]:012x}, model {codes[index]:012x})")
            failures += 1
        else:
            print(f"{folder.name}: {name} matches the model ({len(codes)} code words)")
    return failures


# Command line

def main():
    parser = argparse.ArgumentParser(description="Write or check the case folders of the demura engine.")
    parser.add_argument("--out", type=Path, default=CASE_DIR, help="folder that holds the case folders")
    parser.add_argument("--verify", action="store_true",
                        help="check the existing case folders against the model instead of writing them")
    arguments = parser.parse_args()

    if arguments.verify:
        failures = 0
        for name, _ in CASES:
            try:
                failures += verify_case(arguments.out / name)
            except (OSError, ValueError) as error:
                print(f"{name}: {error}")
                failures += 1
        print("verify: FAIL" if failures else "verify: PASS")
        return 1 if failures else 0

    for index, (name, build) in enumerate(CASES):
        case = build(SEED + index)
        print(f"{name}: seed {case.seed:#x}")

        counts = statistics(case.config, case)
        print(f"{name}: " + ", ".join(f"{key} {value}" for key, value in counts.items()))
        if name == "workload":
            require(case, counts, ("segment 0", "segment 1", "segment 2", "at or above A3", "below A0",
                                   "fraction limit", "clamp 0", "clamp 4095"))
        if name == "edges":
            require(case, counts, ("below A0", "at or above A3", "render limit", "fraction limit",
                                   "clamp 0", "clamp 4095", "offset -128", "offset 127",
                                   "reciprocal 0", "reciprocal 65535", "black above 0", "black at 0",
                                   "black below 0", "level 1 above 0"))
            if not anchors_out_of_order(case.config):
                raise SystemExit("edges: anchors are in order")

        write_case(case, arguments.out / name)
    print(f"wrote {len(CASES)} cases to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
