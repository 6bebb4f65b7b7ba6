#!/usr/bin/env python3
# Test case generator

import os
import random
import sys
from collections import Counter

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from cce_model import (BAR_SLOTS, CACHE_RESET, GLYPH_HIT, GLYPH_INDEX, GLYPH_SLOTS, SHORT_SLOTS, SHORT_VBAR_CACHE_HIT,
                       SHORT_VBAR_CACHE_MISS, VBAR_CACHE_HIT, DecodeError, Decoder, Encoder,
                       glyph_length, glyph_set, glyph_tag, pack_message, signature, unpack_message)

CASE_FOLDER = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")


class CaseError(Exception):
    pass


def expect(condition, case, text):
    if not condition:
        raise CaseError(f"case {case.name} does not exercise its target: {text}")
    if text not in case.targets:
        case.targets.append(text)
        print(f"  {case.name}: {text}", flush=True)


# Case recording

class Case:
    def __init__(self, name, seed):
        self.name = name
        self.random = random.Random(seed)
        self.filler = random.Random(seed + 1000)
        self.encoder = Encoder()
        self.decoder = Decoder()
        self.pixel_lines = []
        self.beat_lines = []
        self.tile_lines = []
        self.reports = []
        self.tiles = []
        self.used_colors = set()
        self.targets = []
        self.most_bar_inserts = 0
        self.most_short_inserts = 0

    def unique_color(self):
        while True:
            color = self.random.getrandbits(24)
            if color not in self.used_colors:
                self.used_colors.add(color)
                return color

    def send(self, width, height, pixels):
        number = len(self.reports)
        x = (number % 60) * 64
        y = (number // 60 % 33) * 64
        pixels = list(pixels)
        if len(pixels) != width * height or any(pixel >> 24 for pixel in pixels):
            raise CaseError(f"case {self.name} tile {number}: bad pixel list")
        message = self.encoder.encode_tile(x, y, width, height, pixels)
        report = self.encoder.last

        # Check beats and decoded pixels
        beats = pack_message(x, y, width, height, message)
        if unpack_message(beats) != (x, y, width, height, message):
            raise CaseError(f"case {self.name} tile {number}: beats do not unpack to the message")
        try:
            decoded = self.decoder.decode(message, width, height)
        except DecodeError as error:
            raise CaseError(f"case {self.name} tile {number}: decoder rejects the message: {error}")
        if decoded != pixels:
            wrong = next(index for index in range(len(pixels)) if decoded[index] != pixels[index])
            raise CaseError(f"case {self.name} tile {number}: pixel {wrong} decodes to "
                            f"{decoded[wrong]:06x}, tile has {pixels[wrong]:06x}")

        # Record lines
        tuser = x | y << 12 | (width - 1) << 24 | (height - 1) << 30
        first_pixel = len(self.pixel_lines)
        first_beat = len(self.beat_lines)
        for index, pixel in enumerate(pixels):
            last = 1 if index == len(pixels) - 1 else 0
            ignored = self.filler.getrandbits(8)
            self.pixel_lines.append(last << 68 | tuser << 32 | ignored << 24 | pixel)
        for data, keep, last in beats:
            self.beat_lines.append(last << 72 | keep << 64 | data)
        self.tile_lines.append(first_pixel << 96 | len(pixels) << 64 | first_beat << 32 | len(beats))
        report.beats = len(beats)
        report.message = message
        self.reports.append(report)
        self.tiles.append((width, height, pixels))
        self.most_bar_inserts = max(self.most_bar_inserts, self.encoder.bar_index.cursor)
        self.most_short_inserts = max(self.most_short_inserts, self.encoder.short_index.cursor)
        return report

    def cache_reset(self):
        self.encoder.cache_reset()

    def set_glyph_off(self, value):
        self.encoder.glyph_off = value

    def write(self, folder):
        for suffix, lines, digits in (("pix", self.pixel_lines, 18), ("enc", self.beat_lines, 20),
                                      ("tile", self.tile_lines, 32)):
            path = os.path.join(folder, f"{self.name}.{suffix}.hex")
            with open(path, "w") as out:
                out.write(f"{len(lines):0{digits}x}\n")
                for line in lines:
                    out.write(f"{line:0{digits}x}\n")

    # Statistics
    def statistics(self):
        pixels = sum(report.width * report.height for report in self.reports)
        beats = sum(report.beats for report in self.reports)
        cycles = sum(max(report.width * report.height, report.beats) for report in self.reports)
        layers = Counter(report.layer for report in self.reports)
        glyphs = Counter(report.glyph for report in self.reports if report.glyph)
        glyph_evictions = sum(1 for report in self.reports if report.glyph_evicted)
        sent = Counter(record.kind for report in self.reports if report.committed for record in report.bars)
        looked = Counter(record.kind for report in self.reports for record in report.bars)
        evictions = sum(record.bar_evicted + record.short_evicted
                        for report in self.reports if report.committed for record in report.bars)
        stale = sum(record.stale_bar + record.stale_short for report in self.reports for record in report.bars)
        return {
            "tiles": len(self.reports), "pixels": pixels, "beats": beats, "cycles": cycles,
            "layers": layers, "glyphs": glyphs, "glyph_evictions": glyph_evictions,
            "sent": sent, "looked": looked, "evictions": evictions, "stale": stale,
            "bar_laps": self.most_bar_inserts // BAR_SLOTS, "short_laps": self.most_short_inserts // SHORT_SLOTS,
        }


# Tile content

def raster(columns, height):
    return [columns[column][row] for row in range(height) for column in range(len(columns))]


def noise(case, width, height):
    return [case.random.getrandbits(24) for _ in range(width * height)]


def flat(width, height, color):
    return [color] * (width * height)


def palette_tile(case, width, height, count, longest=6):
    colors = [case.unique_color() for _ in range(count)]
    pixels = list(colors)
    while len(pixels) < width * height:
        pixels += [case.random.choice(colors)] * case.random.randrange(1, longest + 1)
    return pixels[:width * height]


def residual_tile(case, width, height):
    colors = [case.unique_color() for _ in range(160)]
    pixels = []
    for _ in range(height):
        row = []
        while len(row) < width:
            row += [case.random.choice(colors)] * case.random.choice((1, 2, 2, 3))
        pixels += row[:width]
    return pixels


def spotted_column(case, background, height, first=False, index_set=None, bar_avoid=()):
    # Take a fresh color for each try, so that every column found has its own short bar.
    while True:
        column = [background] * height
        if height > 1:
            column[case.random.randrange(1 if first else 0, height)] = case.unique_color()
        else:
            column[0] = case.unique_color() if not first else background
        bar_set = signature(column, height) & 0xFF
        if index_set is not None and bar_set != index_set:
            continue
        if bar_set in bar_avoid:
            continue
        return column


def spotted_tile(case, width, height, background=None):
    background = case.unique_color() if background is None else background
    bands = []
    for top in range(0, height, 32):
        rows = min(32, height - top)
        bands.append([spotted_column(case, background, rows, column == 0) for column in range(width)])
    return [bands[row // 32][column][row % 32] for row in range(height) for column in range(width)]


def make_font(generator, count):
    font = []
    while len(font) < count:
        bitmap = [[0] * 6 for _ in range(9)]
        for _ in range(3):
            if generator.random() < 0.5:
                column = generator.randrange(5)
                for row in range(generator.randrange(3), generator.randrange(5, 9)):
                    bitmap[row][column] = 1
            else:
                row = generator.randrange(9)
                for column in range(generator.randrange(2), generator.randrange(3, 5)):
                    bitmap[row][column] = 1
        if bitmap not in font:
            font.append(bitmap)
    return font


def text_tile(case, width, height, font, background, ink, line_top=11, pitch=32):
    """Text lines at a fixed row of each band, so equal characters give equal bars."""
    pixels = [background] * (width * height)
    for band_top in range(0, height, pitch):
        top = band_top + line_top
        if top + 9 > min(band_top + pitch, height):
            continue
        left = 1
        while left + 6 <= width:
            glyph = case.random.choice(font)
            for row in range(9):
                for column in range(6):
                    if glyph[row][column]:
                        pixels[(top + row) * width + left + column] = ink
            left += 7
    return pixels


def lines_tile(width, height, background, lines):
    """Horizontal lines given as (row, first column, color)."""
    pixels = [background] * (width * height)
    for row, first, color in lines:
        for column in range(first, width):
            pixels[row * width + column] = color
    return pixels


def columns_of(pixels, width, height, top=0, rows=32):
    rows = min(rows, height - top)
    return [[pixels[(top + row) * width + column] for row in range(rows)] for column in range(width)]


def bars_at(report, band=None):
    return [record for record in report.bars if band is None or record.band == band]


# Workload

def build_workload():
    case = Case("workload", 1)
    font = make_font(case.random, 24)
    kinds = ["raw"] * 14 + ["text"] * 3 + ["palette"] * 3 + ["residual"] * 2 + ["spotted"] * 2
    case.random.shuffle(kinds)
    kinds = ["raw"] + kinds
    for kind in kinds:
        if kind == "raw":
            pixels = noise(case, 64, 64)
        elif kind == "text":
            pixels = text_tile(case, 64, 64, font, 0xF4F4F0, 0x202830)
        elif kind == "palette":
            pixels = palette_tile(case, 64, 64, 64)
        elif kind == "residual":
            pixels = residual_tile(case, 64, 64)
        else:
            pixels = spotted_tile(case, 64, 64)
        case.send(64, 64, pixels)

    layers = Counter(report.layer for report in case.reports)
    expect(all(report.width == 64 and report.height == 64 for report in case.reports), case, "64x64 tiles only")
    expect(layers["raw"] >= 12, case, f"mostly raw tiles ({layers['raw']} of {len(case.reports)})")
    for layer in ("rlex", "residual", "bands"):
        expect(layers[layer] >= 1, case, f"a {layer} tile")
    expect(any(report.sizes[0] > 4096 and report.layer == "residual" for report in case.reports), case,
           "a residual layer over 4 KB")
    return case


# Mixed sizes and contents

MIXED_PLAN = [
    (1, 1, "noise"), (64, 64, "noise"), (3, 5, "noise"), (17, 33, "text"), (1, 1, "repeat0"),
    (64, 32, "spotted"), (64, 64, "palette"), (63, 63, "residual"), (64, 1, "noise"), (1, 64, "noise"),
    (13, 7, "palette"), (64, 64, "text"), (64, 64, "repeat11"), (33, 31, "spotted"), (33, 31, "repeat13"),
    (64, 16, "lines"), (50, 37, "flat"), (5, 64, "text"), (64, 64, "spotted"), (31, 47, "noise"),
    (64, 64, "variant11"), (7, 3, "flat"), (64, 33, "spotted"), (63, 64, "text"), (2, 2, "noise"),
    (64, 64, "residual"), (9, 61, "palette"), (64, 64, "noise"), (1, 1, "repeat0"), (45, 45, "lines"),
    (64, 64, "text"), (37, 63, "spotted"), (16, 64, "text"), (64, 63, "palette"), (11, 11, "noise"),
    (64, 64, "repeat30"), (61, 29, "residual"), (64, 64, "spotted"), (3, 3, "repeat24"), (62, 2, "noise"),
    (64, 64, "flat"), (29, 64, "spotted"), (64, 5, "text"), (53, 59, "noise"), (64, 64, "variant30"),
]


def build_mixed(name="mixed", count=None):
    case = Case(name, 2)
    font = make_font(case.random, 16)
    plan = MIXED_PLAN if count is None else MIXED_PLAN[:count]
    for width, height, kind in plan:
        if kind.startswith("repeat"):
            width, height, pixels = case.tiles[int(kind[6:])]
        elif kind.startswith("variant"):
            width, height, pixels = case.tiles[int(kind[7:])]
            pixels = list(pixels)
            pixels[-1] ^= 0x010101
        elif kind == "noise":
            pixels = noise(case, width, height)
        elif kind == "text":
            pixels = text_tile(case, width, height, font, 0xFFFFFF, 0x000000, line_top=min(11, max(0, height - 9)))
        elif kind == "palette":
            pixels = palette_tile(case, width, height, min(40, width * height // 2))
        elif kind == "residual":
            pixels = residual_tile(case, width, height)
        elif kind == "spotted":
            pixels = spotted_tile(case, width, height)
        elif kind == "lines":
            lines = [(row, case.random.randrange(width), case.unique_color()) for row in range(3, height, 7)]
            pixels = lines_tile(width, height, case.unique_color(), lines)
        else:
            pixels = flat(width, height, case.unique_color())
        case.send(width, height, pixels)

    # Check coverage of sizes and contents
    reports = case.reports
    layers = Counter(report.layer for report in reports)
    kinds = Counter(record.kind for report in reports if report.committed for record in report.bars)
    expect(any(report.width == 1 and report.height == 1 for report in reports), case, "a 1x1 tile")
    expect(any(report.width == 64 and report.height == 64 for report in reports), case, "a 64x64 tile")
    expect(any(report.width % 4 and report.height % 4 for report in reports), case, "sizes not a multiple of 4")
    for layer in ("residual", "bands", "rlex", "raw", "glyph_hit"):
        expect(layers[layer] >= 1, case, f"a {layer} message")
    for kind in (VBAR_CACHE_HIT, SHORT_VBAR_CACHE_HIT, SHORT_VBAR_CACHE_MISS):
        expect(kinds[kind] >= 1, case, f"a sent {kind}")
    return case


# Glyph index

def glyph_colors(case, per_set, extra_sets):
    """Return, for every glyph set, fresh 1x1 colors that map to it."""
    buckets = [[] for _ in range(1000)]
    wanted = [per_set + (1 if index_set < extra_sets else 0) for index_set in range(1000)]
    missing = sum(wanted)
    while missing:
        color = case.unique_color()
        index_set = glyph_set(signature([color], 0))
        if len(buckets[index_set]) < wanted[index_set]:
            buckets[index_set].append(color)
            missing -= 1
    return buckets


def free_set_glyphs(case, count):
    """Fresh 1x1 glyphs that all fall in one glyph set that holds no entry yet."""
    sets = case.encoder.glyphs.sets
    colors = []
    target = None
    while len(colors) < count:
        color = case.unique_color()
        index_set = glyph_set(signature([color], glyph_length(1, 1)))
        if target is None and all(way is None for way in sets[index_set]):
            target = index_set
        if index_set == target:
            colors.append(color)
    return target, colors


def tag_bit_partner(case, width, height, bit):
    """Return two tiles whose glyph signatures differ in signature bit `bit` alone among bits 0 to `bit`.

    The signature is a CRC, so for tiles of one size the change in the signature is linear in the change of the
    pixels. Solve for a pixel change that flips `bit` and keeps every lower bit, then apply it to a random tile."""
    length = glyph_length(width, height)
    count = width * height * 24
    zero = signature([0] * (width * height), length)

    def change_of(bits):
        pixels = [(bits >> (24 * index)) & 0xFFFFFF for index in range(width * height)]
        return signature(pixels, length) ^ zero

    # Eliminate over the pixel bits, keeping the signature bits 0 to `bit`
    mask = (1 << (bit + 1)) - 1
    rows = {}
    for position in range(count):
        image = change_of(1 << position) & mask
        combination = 1 << position
        for pivot in sorted(rows, reverse=True):
            if image >> pivot & 1:
                image ^= rows[pivot][0]
                combination ^= rows[pivot][1]
        if image:
            rows[image.bit_length() - 1] = (image, combination)
    target = 1 << bit
    combination = 0
    for pivot in sorted(rows, reverse=True):
        if target >> pivot & 1:
            target ^= rows[pivot][0]
            combination ^= rows[pivot][1]
    if target:
        raise CaseError(f"no {width}x{height} pixel change flips signature bit {bit} alone")
    while True:
        first = [case.unique_color() for _ in range(width * height)]
        second = [pixel ^ (combination >> (24 * index)) & 0xFFFFFF for index, pixel in enumerate(first)]
        if not (set(second) - set(first)) & case.used_colors:
            case.used_colors.update(second)
            return first, second


def build_glyph():
    case = Case("glyph", 3)
    font = make_font(case.random, 10)

    # Directed glyphs
    small = text_tile(case, 8, 8, font, 0xFFFFFF, 0x000000, line_top=0)
    other = text_tile(case, 8, 8, font, 0xFFFFFF, 0x0000C0, line_top=0)
    first = case.send(8, 8, small)
    again = case.send(8, 8, small)
    case.send(8, 8, other)
    later = case.send(8, 8, small)
    reshaped = case.send(16, 4, small)
    expect(first.glyph == "miss" and again.glyph == "hit" and later.glyph == "hit", case,
           "back-to-back and later glyph hits")
    expect(again.glyph_index == first.glyph_index, case, "a hit names the slot of its insert")
    expect(reshaped.glyph == "miss", case, "equal pixels in another shape miss")

    for width, height in ((32, 32), (64, 16), (16, 64), (33, 31)):
        if width == 33:
            pixels = noise(case, width, height)
        else:
            pixels = text_tile(case, width, height, font, 0xFFFFFF, 0x000000)
        miss = case.send(width, height, pixels)
        hit = case.send(width, height, pixels)
        expect(miss.glyph == "miss" and hit.glyph == "hit", case, f"{width}x{height} glyph miss then hit")
    # Two glyphs of one set whose tags differ in the top bit alone
    first_pixels, second_pixels = tag_bit_partner(case, 3, 1, 40)
    first_signature = signature(first_pixels, glyph_length(3, 1))
    second_signature = signature(second_pixels, glyph_length(3, 1))
    expect(glyph_set(first_signature) == glyph_set(second_signature)
           and glyph_tag(first_signature) ^ glyph_tag(second_signature) == 1 << 30, case,
           "two glyphs in one set with tags differing in bit 40 of G alone")
    pair = [case.send(3, 1, pixels) for pixels in (first_pixels, second_pixels, first_pixels, second_pixels)]
    expect([report.glyph for report in pair] == ["miss", "miss", "hit", "hit"]
           and pair[0].glyph_index != pair[1].glyph_index
           and [pair[2].glyph_index, pair[3].glyph_index] == [pair[0].glyph_index, pair[1].glyph_index], case,
           "glyphs differing in the top tag bit get their own slots and hit them")

    large = noise(case, 32, 33)
    for _ in range(2):
        report = case.send(32, 33, large)
        expect(report.glyph is None and not report.flags & 0x01, case, "no glyph index above 1,024 pixels")

    # Fill three ways of one set, then hit way 2 before and after way 3 is taken
    way_set, (first_color, second_color, third_color, fourth_color) = free_set_glyphs(case, 4)
    order = [first_color, second_color, third_color, third_color, fourth_color, third_color, fourth_color]
    ways = [case.send(1, 1, [color]) for color in order]
    expect([report.glyph for report in ways] == ["miss"] * 3 + ["hit", "miss", "hit", "hit"]
           and [report.glyph_index - 4 * way_set for report in ways] == [0, 1, 2, 2, 3, 2, 3], case,
           f"three glyphs in ways 0 to 2 of set {way_set}, a hit in way 2, then way 3 taken and hits in ways 2 and 3")

    # Fill every set, one more insert in the first sets
    buckets = glyph_colors(case, 4, 60)
    early = []
    for way in range(5):
        for index_set in range(1000):
            if way < len(buckets[index_set]):
                report = case.send(1, 1, [buckets[index_set][way]])
                expect(report.glyph == "miss", case, "fresh 1x1 glyphs miss")
                if way == 0:
                    early.append(buckets[index_set][way])

    # Re-send early glyphs
    resent = []
    for color in early[:40] + early[500:540]:
        resent.append(case.send(1, 1, [color]))
    for _ in range(2):
        case.send(8, 8, small)

    inserts = sum(1 for report in case.reports if report.glyph == "miss")
    slots = {report.glyph_index for report in case.reports if report.glyph == "miss"}
    outcomes = Counter(report.glyph for report in resent)
    expect(inserts > 4000, case, f"more than 4,000 glyph inserts ({inserts})")
    expect(slots == set(range(GLYPH_SLOTS)), case, "every glyph slot 0 to 3,999 used, none above")
    expect(outcomes["hit"] > 0 and outcomes["miss"] > 0, case,
           f"re-sent early glyphs hit {outcomes['hit']} and miss {outcomes['miss']} times")
    expect(any(report.glyph_evicted for report in case.reports), case, "glyph replacement counter used")
    return case


# Bar and short-bar indexes

def kinds(records):
    return [record.kind for record in records]


def has_hit(report, kind, tile=None, band=None, origin_band=None):
    for record in report.bars:
        if record.kind != kind:
            continue
        if tile is not None and record.origin[0] != tile.number:
            continue
        if band is not None and record.band != band:
            continue
        if origin_band is not None and record.origin[1] != origin_band:
            continue
        return True
    return False


def empty_set(index):
    return next(number for number, ways in enumerate(index.sets) if all(entry is None for entry in ways))


def dot_column(background, row, color, height=32):
    column = [background] * height
    column[row] = color
    return column


def build_bars():
    case = Case("bars", 4)
    generator = case.random
    bar_index = case.encoder.bar_index
    short_index = case.encoder.short_index

    def spots(background, count, **options):
        return [spotted_column(case, background, 32, **options) for _ in range(count)]

    # Repeat bars inside one tile
    background = case.unique_color()
    patterns = [spotted_column(case, background, 32, first=True)] + spots(background, 7)
    source_row = next(row for row in range(32) if patterns[0][row] != background)
    moved = dot_column(background, (source_row + 7) % 32 or 1, patterns[0][source_row])
    order = list(range(8)) + [generator.randrange(8) for _ in range(55)]
    order.insert(20, 8)
    columns = [(patterns + [moved])[index] for index in order]
    same_tile = case.send(64, 32, raster(columns, 32))
    expect(same_tile.layer == "bands", case, "repeat tile sends bands")
    expect(has_hit(same_tile, VBAR_CACHE_HIT, tile=same_tile), case, "a bar hit on an insert of the same tile")
    expect(has_hit(same_tile, SHORT_VBAR_CACHE_HIT, tile=same_tile), case,
           "a short-bar hit on an insert of the same tile")

    # Repeat bars in the next tile
    choices = patterns[1:] + spots(background, 4)
    columns = [patterns[0]] + [generator.choice(choices) for _ in range(63)]
    next_tile = case.send(64, 32, raster(columns, 32))
    expect(next_tile.layer == "bands", case, "next tile sends bands")
    expect(has_hit(next_tile, VBAR_CACHE_HIT, tile=same_tile), case, "a bar hit on the tile just before")

    # Repeat bars across bands and tiles
    upper = [patterns[0]] + spots(background, 20)
    upper += [generator.choice(upper) for _ in range(43)]
    lower = upper[:1] + spots(background, 10) + upper[16:] + upper[1:6]
    two_bands = case.send(64, 64, raster(upper, 32) + raster(lower, 32))
    expect(two_bands.layer == "bands", case, "two-band tile sends bands")
    expect(has_hit(two_bands, VBAR_CACHE_HIT, tile=two_bands, band=1, origin_band=0), case,
           "a bar hit in band 1 on band 0 of the same tile")
    upper = [patterns[0]] + lower[:0:-1]
    swapped = case.send(64, 64, raster(upper, 32) + raster(columns, 32))
    expect(has_hit(swapped, VBAR_CACHE_HIT, tile=two_bands, band=0, origin_band=1), case,
           "a bar hit in band 0 on band 1 of the tile before")

    # Fill one bar set past its four ways
    background = case.unique_color()
    bar_set = empty_set(bar_index)
    crowded = spots(background, 5, index_set=bar_set)
    short_set = empty_set(short_index)
    pair_colors = []
    while len(pair_colors) < 2:
        color = case.unique_color()
        if signature([color], 1) & 0xFF == short_set:
            pair_colors.append(color)
    pair = [dot_column(background, 3, color) for color in pair_colors]
    expect(all(signature(column, 32) & 0xFF != bar_set for column in pair), case, "short pair outside the bar set")
    first_column = spotted_column(case, background, 32, first=True, bar_avoid=(bar_set,))
    columns = [first_column] + crowded + pair + spots(background, 56, bar_avoid=(bar_set,))
    full_set = case.send(64, 32, raster(columns, 32))
    crowded_records = full_set.bars[1:6]
    expect(full_set.layer == "bands", case, "crowded-set tile sends bands")
    expect(kinds(crowded_records) == [SHORT_VBAR_CACHE_MISS] * 5, case, "five misses in one bar set")
    expect([record.bar_evicted for record in crowded_records] == [False] * 4 + [True], case,
           "the fifth bar of a set replaces a way by the counter")

    # Hit the four bars left in the set and two short bars of one set
    held = [column for column in crowded if bar_index.lookup(signature(column, 32))[1] is not None]
    replaced = [column for column in crowded if column not in held]
    moved_pair = [dot_column(background, 9, color) for color in pair_colors]
    columns = [first_column] + held + replaced + moved_pair + spots(background, 56)
    reuse = case.send(64, 32, raster(columns, 32))
    crowded_kinds = kinds(reuse.bars[1:6])
    short_pair = reuse.bars[6:8]
    expect(len(held) == 4 and crowded_kinds[:4] == [VBAR_CACHE_HIT] * 4 and crowded_kinds[4] != VBAR_CACHE_HIT,
           case, "the four bars left in a set hit and the replaced one misses")
    expect(kinds(short_pair) == [SHORT_VBAR_CACHE_HIT] * 2 and short_pair[0].slot != short_pair[1].slot, case,
           "two short bars of one set hit with their own slots")

    # Drop the bars of a glyph hit
    background = case.unique_color()
    lines = [(5, 0, case.unique_color()), (12, 10, case.unique_color()), (20, 20, case.unique_color())]
    glyph = lines_tile(32, 32, background, lines)
    first = case.send(32, 32, glyph)
    hit = case.send(32, 32, glyph)
    expect(first.glyph == "miss" and first.layer == "residual", case, "glyph tile sends residual first")
    expect(hit.glyph == "hit" and SHORT_VBAR_CACHE_MISS in kinds(hit.bars), case, "a glyph hit whose bars miss")
    glyph_columns = columns_of(glyph, 32, 32)
    columns = glyph_columns + spots(background, 32)
    after = case.send(64, 64, raster(columns, 32) + spotted_tile(case, 64, 32, background))
    expect(after.layer == "bands", case, "tile after the glyph hit sends bands")
    expect(kinds(after.bars[0:21:10]) == [SHORT_VBAR_CACHE_MISS] * 3, case, "dropped glyph-hit bars miss afterwards")
    columns = [glyph_columns[0]] + [generator.choice(glyph_columns) for _ in range(20)] + spots(background, 43)
    then = case.send(64, 64, raster(columns, 32) + spotted_tile(case, 64, 32, background))
    expect(has_hit(then, VBAR_CACHE_HIT, tile=after), case, "bars hit the inserts made after the drop")

    # Drop the bars of a tile whose bands lose
    font = make_font(generator, 20)
    background = case.unique_color()
    text = text_tile(case, 64, 32, font, background, 0x000000, line_top=2, pitch=12)
    losing = case.send(64, 32, text)
    expect(losing.layer != "bands" and SHORT_VBAR_CACHE_MISS in kinds(losing.bars), case,
           "a text tile whose bands lose")
    text_columns = columns_of(text, 64, 32)
    chosen = []
    for column in text_columns[1:]:
        if column not in chosen and any(pixel != background for pixel in column):
            chosen.append(column)
    chosen = chosen[:5]
    columns = [text_columns[0]] + chosen + spots(background, 58)
    following = case.send(64, 64, raster(columns, 32) + spotted_tile(case, 64, 32, background))
    expect(following.layer == "bands", case, "tile after the losing tile sends bands")
    expect(len(chosen) == 5 and VBAR_CACHE_HIT not in kinds(following.bars[1:6]), case,
           "bars of a tile whose bands lost miss afterwards")
    columns = columns[:6] + chosen + spots(background, 53)
    repeat = case.send(64, 64, raster(columns, 32) + spotted_tile(case, 64, 32, background))
    expect(has_hit(repeat, VBAR_CACHE_HIT, tile=following), case, "bars hit after a dropped tile")

    # Lose entries replaced by a dropped tile
    background = case.unique_color()
    victim_set = empty_set(bar_index)
    victims = spots(background, 4, index_set=victim_set)
    columns = [spotted_column(case, background, 32, first=True, bar_avoid=(victim_set,))] + victims
    columns += spots(background, 59, bar_avoid=(victim_set,))
    owner = case.send(64, 32, raster(columns, 32))
    expect(owner.layer == "bands", case, "victim tile sends bands")
    plain = case.unique_color()
    while signature([plain] * 32, 32) & 0xFF == victim_set:
        plain = case.unique_color()
    intruders = spots(plain, 4, index_set=victim_set)
    flat_column = [plain] * 32
    intruding = case.send(64, 32, raster([flat_column] * 10 + intruders + [flat_column] * 50, 32))
    expect(intruding.layer == "residual", case, "intruding tile sends residual")
    expect(sum(record.bar_evicted for record in intruding.bars) == 4, case, "a dropped tile replaces four entries")
    lost = case.send(64, 32, raster(columns, 32))
    expect(lost.layer == "bands" and VBAR_CACHE_HIT not in kinds(lost.bars[1:5]), case,
           "entries replaced by a dropped tile stay lost")
    found = case.send(64, 32, raster(columns, 32))
    expect(set(kinds(found.bars)) == {VBAR_CACHE_HIT}, case, "bars hit again once inserted again")

    # Send text that bands win
    for _ in range(3):
        case.send(64, 64, text_tile(case, 64, 64, font[:8], 0xF8F8F8, 0x102040))
    expect([report.layer for report in case.reports[-3:]] == ["bands"] * 3, case, "aligned text sends bands")
    return case


# Cursor laps

class LapBuilder:
    """Tiles of 64x2 with one fresh pixel in each column, all bars inserted."""

    def __init__(self, case, bar_reserved, short_reserved):
        self.case = case
        self.bar_reserved = bar_reserved
        self.short_reserved = short_reserved

    def filler(self, background, row):
        while True:
            color = self.case.unique_color()
            column = [background, background]
            column[row] = color
            if signature([color], 1) & 0xFF in self.short_reserved:
                continue
            if signature(column, 2) & 0xFF in self.bar_reserved:
                continue
            return column

    def probe(self, background, row, short_set=None, bar_set=None):
        """A column with one fresh pixel that lands in the given reserved set and in no other."""
        while True:
            color = self.case.unique_color()
            column = [background, background]
            column[row] = color
            short_in = signature([color], 1) & 0xFF
            bar_in = signature(column, 2) & 0xFF
            if short_in != short_set and (short_set is not None or short_in in self.short_reserved):
                continue
            if bar_in != bar_set and (bar_set is not None or bar_in in self.bar_reserved):
                continue
            return column

    def moved(self, colors, row):
        """Columns that carry the given colors on another background, each with a bar outside the reserved sets."""
        while True:
            background = self.case.unique_color()
            columns = []
            for color in colors:
                column = [background, background]
                column[row] = color
                columns.append(column)
            if all(signature(column, 2) & 0xFF not in self.bar_reserved for column in columns):
                return background, columns

    def tile(self, background, specials=None, width=64):
        # Keep the check text fixed so that it is listed once for all lap tiles.
        specials = specials or {}
        columns = []
        for index in range(width):
            if index in specials:
                columns.append(specials[index])
            else:
                columns.append(self.filler(background, 1 if index % 2 == 0 else 0))
        report = self.case.send(width, 2, raster(columns, 2))
        expect(report.layer == "bands", self.case, "every lap tile sends bands")
        return report

    def advance(self, cursor_of, target, offset):
        """Send fillers until the next tile's column `offset` looks up at cursor `target`."""
        while True:
            remaining = target - cursor_of() - offset
            if remaining < 0:
                raise CaseError(f"lap case overshot its target by {-remaining}")
            if remaining == 0:
                return
            if remaining >= 69 or remaining == 64:
                width = 64
            elif remaining > 64:
                width = 32
            elif remaining >= 5:
                width = remaining
            else:
                raise CaseError("lap case cannot step by fewer than 5 inserts")
            self.tile(self.case.unique_color(), width=width)


def build_lap():
    case = Case("lap", 5)
    bar_reserved = {0x5A, 0xC3}
    short_reserved = {0xA5, 0x3C}
    builder = LapBuilder(case, bar_reserved, short_reserved)
    bars = case.encoder.bar_index
    shorts = case.encoder.short_index

    # Plant the probes
    background = case.unique_color()
    while True:
        short_color = case.unique_color()
        short_column = [short_color, background]
        short_set = signature([short_color], 1) & 0xFF
        if short_set == 0xA5 and signature(short_column, 2) & 0xFF not in bar_reserved:
            break
    while True:
        bar_color = case.unique_color()
        bar_column = [bar_color, background]
        bar_set = signature(bar_column, 2) & 0xFF
        if bar_set == 0x5A and signature([bar_color], 1) & 0xFF not in short_reserved:
            break
    quiet_column = builder.probe(background, 0, short_set=0x3C)
    planted = builder.tile(background, {1: short_column, 3: bar_column, 5: quiet_column})
    short_stamp = planted.short_cursor_before + 1
    bar_stamp = planted.bar_cursor_before + 3
    quiet_stamp = planted.short_cursor_before + 5

    # Plant a short-bar pair beside the probe half a lap later
    offset = 32
    builder.advance(lambda: shorts.cursor, short_stamp + SHORT_SLOTS // 2, offset)
    pair_background = case.unique_color()
    short_pair = [builder.probe(pair_background, 0, short_set=short_set) for _ in range(2)]
    late_pair = [builder.probe(pair_background, 1, bar_set=0xC3) for _ in range(2)]
    short_pair_tile = builder.tile(pair_background, {offset: short_pair[0], offset + 2: short_pair[1],
                                                     offset + 8: late_pair[0], offset + 9: late_pair[1]})
    late_stamp = short_pair_tile.bar_cursor_before + offset + 8
    ways = shorts.sets[short_set]
    expect(ways[0].origin == (planted.number, 0, 1)
           and [ways[1].origin, ways[2].origin] == [(short_pair_tile.number, 0, offset),
                                                    (short_pair_tile.number, 0, offset + 2)]
           and ways[3] is None, case, "short-bar probe in way 0 of its set, a later pair in ways 1 and 2")

    # Short-bar boundary
    builder.advance(lambda: shorts.cursor, short_stamp + SHORT_SLOTS, offset)
    while True:
        probe_background = case.unique_color()
        first_probe = [probe_background, short_color]
        second_probe = [short_color, probe_background]
        if all(signature(column, 2) & 0xFF not in bar_reserved for column in (first_probe, second_probe)):
            break
    short_probe = builder.tile(probe_background, {offset: first_probe, offset + 2: second_probe})
    at_limit = short_probe.bars[offset]
    past_limit = short_probe.bars[offset + 2]
    expect(at_limit.kind == SHORT_VBAR_CACHE_HIT and at_limit.age == SHORT_SLOTS and
           at_limit.slot == short_stamp % SHORT_SLOTS, case, "short bar hits at age 16,384")
    expect(past_limit.kind == SHORT_VBAR_CACHE_MISS and past_limit.stale_short, case,
           "short bar whose slot was reused misses at age 16,385")

    # The expired probe and the empty way 3 are free, the pair between them is live
    ways = shorts.sets[short_set]
    expect(ways[0].origin == (short_probe.number, 0, offset + 2)
           and [ways[1].origin[0], ways[2].origin[0]] == [short_pair_tile.number] * 2
           and shorts.can_hit(ways[1]) and shorts.can_hit(ways[2]) and ways[3] is None, case,
           "a short-bar insert with ways 0 and 3 free takes way 0")

    # Hit the short pair, then plant a bar pair beside the bar probe and hit it in the same tile
    hit_background, moved_pair = builder.moved([column[0] for column in short_pair], 1)
    bar_pair = [builder.probe(hit_background, 0, bar_set=bar_set) for _ in range(2)]
    specials = {offset: moved_pair[0], offset + 2: moved_pair[1], offset + 4: bar_pair[0], offset + 6: bar_pair[1],
                offset + 8: bar_pair[0], offset + 10: bar_pair[1]}
    bar_pair_tile = builder.tile(hit_background, specials)
    short_hits = bar_pair_tile.bars[offset:offset + 3:2]
    bar_hits = bar_pair_tile.bars[offset + 8:offset + 11:2]
    expect(kinds(short_hits) == [SHORT_VBAR_CACHE_HIT] * 2
           and [record.origin[0] for record in short_hits] == [short_pair_tile.number] * 2
           and all(record.slot >= SHORT_SLOTS // 2 for record in short_hits), case,
           "short-bar hits in ways 1 and 2 on slots of 8,192 and above")
    expect(kinds(bar_hits) == [VBAR_CACHE_HIT] * 2 and all(record.slot >= BAR_SLOTS // 2 for record in bar_hits), case,
           "bar hits on slots of 16,384 and above")
    ways = bars.sets[bar_set]
    expect(ways[0].origin == (planted.number, 0, 3)
           and [ways[1].origin, ways[2].origin] == [(bar_pair_tile.number, 0, offset + 4),
                                                    (bar_pair_tile.number, 0, offset + 6)]
           and ways[3] is None, case, "bar probe in way 0 of its set, a later pair in ways 1 and 2")

    # Bar boundary
    builder.advance(lambda: bars.cursor, bar_stamp + BAR_SLOTS, offset)
    bar_probe = builder.tile(background, {offset: bar_column, offset + 2: bar_column})
    at_limit = bar_probe.bars[offset]
    past_limit = bar_probe.bars[offset + 2]
    expect(at_limit.kind == VBAR_CACHE_HIT and at_limit.age == BAR_SLOTS and at_limit.slot == bar_stamp % BAR_SLOTS,
           case, "bar hits at age 32,768")
    expect(past_limit.kind == SHORT_VBAR_CACHE_MISS and past_limit.stale_bar, case,
           "bar whose slot was reused misses at age 32,769")
    ways = bars.sets[bar_set]
    expect(ways[0].origin == (bar_probe.number, 0, offset + 2)
           and [ways[1].origin[0], ways[2].origin[0]] == [bar_pair_tile.number] * 2
           and bars.can_hit(ways[1]) and bars.can_hit(ways[2]) and ways[3] is None, case,
           "a bar insert with ways 0 and 3 free takes way 0")
    bar_pair_again = builder.tile(hit_background, {offset: bar_pair[0], offset + 2: bar_pair[1]})
    expect(kinds(bar_pair_again.bars[offset:offset + 3:2]) == [VBAR_CACHE_HIT] * 2, case,
           "bar hits in ways 1 and 2 after that insert")

    # Look up two bar entries one insert apart just after a tile of 64 new bars
    builder.advance(lambda: bars.cursor, late_stamp + BAR_SLOTS + 1 - 64, 0)
    full_tile = builder.tile(case.unique_color())
    late_probe = builder.tile(pair_background, {0: late_pair[1], 1: late_pair[0]})
    at_limit, past_limit = late_probe.bars[0], late_probe.bars[1]
    expect(late_probe.bar_cursor_before - full_tile.bar_cursor_before == 64, case, "a tile of 64 bar inserts")
    expect(at_limit.kind == VBAR_CACHE_HIT and at_limit.age == BAR_SLOTS
           and at_limit.origin == (short_pair_tile.number, 0, offset + 9), case,
           "bar hits at age 32,768 counting the previous tile's inserts")
    expect(past_limit.kind == SHORT_VBAR_CACHE_MISS and past_limit.stale_bar, case,
           "bar one insert older misses at age 32,769 counting the previous tile's inserts")

    # Re-send the quiet short bar once its wrapped stamp looks young again
    stamp_range = 2 * SHORT_SLOTS
    builder.advance(lambda: shorts.cursor, quiet_stamp + stamp_range + SHORT_SLOTS * 3 // 4, 0)
    expect(all(way is None or way.origin == (planted.number, 0, 5) for way in shorts.sets[0x3C]), case,
           "no insert in the quiet short-bar set since the plant")
    quiet_probe = builder.tile(background, {1: quiet_column})
    quiet = quiet_probe.bars[1]
    unwrapped_age = quiet_probe.short_cursor_before + 1 - quiet_stamp
    expect(stamp_range < unwrapped_age < stamp_range + SHORT_SLOTS and quiet.kind == SHORT_VBAR_CACHE_MISS, case,
           "short bar in a quiet set misses when its wrapped age is back in the hit window")

    # Re-send early tiles
    for number in (1, 2, 3):
        width, height, pixels = case.tiles[number]
        pixels = list(pixels)
        pixels[width - 1] ^= 0x000001
        report = case.send(width, height, pixels)
        expect(report.layer == "bands" and set(kinds(report.bars[:-1])) == {SHORT_VBAR_CACHE_MISS}, case,
               "bars of early tiles miss after the laps")
    expect(case.most_bar_inserts > BAR_SLOTS and case.most_short_inserts > 2 * SHORT_SLOTS, case,
           "both cursors lap")
    return case


# Palette and run lengths

def rlex_tie(case, extra):
    """Search a 3x9 tile of 10 colors whose RLEX data is `extra` bytes longer than raw.

    RLEX data of this tile has odd length, so the nearest longer one is two bytes longer.
    Each candidate is tried on a spare encoder, which sees no hits from fresh colors."""
    while True:
        colors = [case.random.getrandbits(24) for _ in range(10)]
        pixels = list(colors)
        while len(pixels) < 27:
            pixels.append(case.random.choice(colors))
        case.random.shuffle(pixels)
        runs = 1 + sum(1 for index in range(1, 27) if pixels[index] != pixels[index - 1])
        if 1 + 30 + 2 * runs != 81 + extra or set(colors) & case.used_colors:
            continue
        trial = Encoder()
        trial.encode_tile(0, 0, 3, 9, pixels)
        if trial.last.layer == ("rlex" if extra == 0 else "raw"):
            case.used_colors.update(colors)
            return pixels


def build_palette():
    case = Case("palette", 6)
    generator = case.random

    # Color counts
    colors = [case.unique_color() for _ in range(65)]
    over = colors + [generator.choice(colors) for _ in range(4096 - 65)]
    generator.shuffle(over)
    expect(case.send(64, 64, over).layer == "raw", case, "65 colors send raw")
    colors = colors[:64]
    exact = colors + [generator.choice(colors) for _ in range(4096 - 64)]
    generator.shuffle(exact)
    expect(case.send(64, 64, exact).layer == "rlex", case, "64 colors send RLEX")
    distinct = [case.unique_color() for _ in range(64)]
    expect(case.send(8, 8, distinct).layer == "raw", case, "RLEX longer than raw sends raw")
    tie = case.send(3, 9, rlex_tie(case, 0))
    expect(tie.layer == "rlex" and tie.sizes[2] == 13 + 81, case, "RLEX equal to raw sends RLEX")
    longer = case.send(3, 9, rlex_tie(case, 2))
    expect(longer.layer == "raw" and longer.sizes[2] == 13 + 81, case, "RLEX longer than raw sends raw")

    # Long runs
    residual = residual_tile(case, 64, 64)
    report = case.send(64, 64, residual)
    expect(report.layer == "residual" and report.sizes[0] > 4096, case, "residual layer over 4 KB")
    expect(case.send(64, 64, flat(64, 64, case.unique_color())).layer == "residual", case, "flat tile")
    pixels = []
    for length in (254, 255, 256, 1, 300, 2, 511, 512):
        pixels += [case.unique_color()] * length
    pixels += [case.unique_color()] * (4096 - len(pixels))
    report = case.send(64, 64, pixels)
    expect(report.layer == "residual", case, "run lengths around 255 in residual")
    colors = [case.unique_color() for _ in range(48)]
    pixels = []
    for length in (255, 256, 300):
        pixels += [colors[len(pixels) % 48]] * length
    while len(pixels) < 4096:
        pixels += [generator.choice(colors)] * generator.choice((1, 2))
    report = case.send(64, 64, pixels[:4096])
    expect(report.layer == "rlex", case, "RLEX run factors around 255")

    # One-pixel and thin tiles
    for color in (0x000000, 0xFFFFFF, 0x000000, 0x123456):
        case.send(1, 1, [color])
    expect([report.glyph for report in case.reports[-4:]] == ["miss", "miss", "hit", "miss"], case,
           "1x1 glyph misses and hit")
    case.send(64, 1, palette_tile(case, 64, 1, 20, 3))
    case.send(1, 64, palette_tile(case, 1, 64, 20, 3))
    case.send(2, 64, noise(case, 2, 64))
    layers = Counter(report.layer for report in case.reports)
    expect(layers["raw"] >= 2 and layers["rlex"] >= 2 and layers["residual"] >= 3, case, "every subcodec layer")
    return case


# Cache reset

def build_cache_reset():
    case = Case("cache_reset", 7)
    font = make_font(case.random, 12)
    glyph = text_tile(case, 16, 16, font, 0xFFFFFF, 0x000000, line_top=3)
    background = case.unique_color()
    columns = [spotted_column(case, background, 32, first=(index == 0)) for index in range(40)]
    columns += columns[1:25]
    bars_tile = raster(columns, 32)
    shuffled = columns[:1] + columns[1:][::-1]
    bars_again = raster(shuffled, 32)
    lower_band = spotted_tile(case, 64, 32, background)
    big = raster(shuffled, 32) + lower_band
    tiles = [(16, 16, glyph), (16, 16, glyph), (64, 32, bars_tile), (64, 32, bars_again), (1, 1, [0x445566]),
             (64, 64, big)]
    before = [case.send(*tile) for tile in tiles + [(64, 32, lower_band)]]
    case.cache_reset()
    after = [case.send(*tile) for tile in tiles]

    expect(before[0].flags & CACHE_RESET and not any(report.flags & CACHE_RESET for report in before[1:]), case,
           "first message carries CACHE_RESET")
    expect(after[0].flags & CACHE_RESET and not any(report.flags & CACHE_RESET for report in after[1:]), case,
           "first message after the cache reset carries CACHE_RESET")
    expect(after[0].sequence == 7, case, "seqNumber runs on through a cache reset")
    expect(before[1].glyph == "hit" and after[0].glyph == "miss" and after[1].glyph == "hit", case,
           "glyph index emptied by the cache reset")
    expect(any(record.kind == VBAR_CACHE_HIT for record in before[3].bars), case, "bar hits before the cache reset")
    expect(not any(record.kind != SHORT_VBAR_CACHE_MISS for record in after[2].bars[:40]), case,
           "bar index emptied by the cache reset")
    expect(before[5].bar_cursor_before > 0 and after[0].bar_cursor_before == 0, case, "cursors restart at 0")
    expect(has_hit(after[3], VBAR_CACHE_HIT, tile=after[2]), case, "bars hit again after the cache reset")

    # Tile 5 must leave dozens of inserts that tile 6, sent before the cache reset, hits
    inserts = before[6].bar_cursor_before - before[5].bar_cursor_before
    expect(before[5].committed and inserts >= 24, case, f"tile 5 commits dozens of bar inserts ({inserts})")
    expect(has_hit(before[6], VBAR_CACHE_HIT, tile=before[5], origin_band=1), case,
           "tile 6 hits the bars of tile 5's second band")
    return case


# Core reset

def build_reset_a():
    case = Case("reset_a", 8)
    font = make_font(case.random, 12)
    glyph = text_tile(case, 24, 24, font, 0xFFFFFF, 0x000000, line_top=5)
    background = case.unique_color()
    columns = [spotted_column(case, background, 32, first=(index == 0)) for index in range(48)]
    columns += columns[1:17]
    case.send(24, 24, glyph)
    case.send(64, 64, noise(case, 64, 64))
    case.send(64, 32, raster(columns, 32))
    case.send(24, 24, glyph)
    case.send(64, 64, text_tile(case, 64, 64, font, 0xEEEEEE, 0x101010))
    case.send(64, 32, raster(columns[:1] + columns[1:][::-1], 32))
    case.send(64, 64, palette_tile(case, 64, 64, 50))
    case.send(64, 64, residual_tile(case, 64, 64))
    case.send(64, 64, noise(case, 64, 64))
    case.send(40, 40, spotted_tile(case, 40, 40))
    layers = Counter(report.layer for report in case.reports)
    expect(layers["glyph_hit"] >= 1 and layers["bands"] >= 2 and layers["raw"] >= 2, case, "mixed traffic")
    return case, (glyph, columns)


def build_reset_b(reset_a_content):
    case = Case("reset_b", 9)
    glyph, columns = reset_a_content
    first = case.send(24, 24, glyph)
    bars_tile = case.send(64, 32, raster(columns, 32))
    case.send(64, 64, noise(case, 64, 64))
    case.send(24, 24, glyph)
    again = case.send(64, 32, raster(columns, 32))
    case.send(64, 64, spotted_tile(case, 64, 64))
    case.send(5, 9, noise(case, 5, 9))
    expect(first.glyph == "miss" and case.reports[3].glyph == "hit", case,
           "a glyph of the case before the reset misses, then hits")
    expect(kinds(bars_tile.bars[:48]) == [SHORT_VBAR_CACHE_MISS] * 48, case, "bars of the case before the reset miss")
    expect(all(record.kind == VBAR_CACHE_HIT for record in again.bars), case, "bars hit after their insert")
    return case


def build_reset_c():
    case = Case("reset_c", 10)
    background = case.unique_color()
    stripe = case.unique_color()
    small = case.send(8, 1, [background if column % 2 == 0 else stripe for column in range(8)])
    band = case.send(64, 32, spotted_tile(case, 64, 32))
    expect(small.layer == "bands" and small.flags & CACHE_RESET and small.sequence == 0, case,
           "an 8x1 bands tile opens the case")
    expect(band.layer == "bands" and band.height == 32, case, "a one-band tile follows")
    return case


# Scan shift

def build_scan_shift():
    case = Case("scan_shift", 11)
    background = case.unique_color()
    stripe = case.unique_color()
    small = case.send(4, 4, [background if index % 4 in (0, 2) else stripe for index in range(16)])
    expect(small.width == 4 and small.height == 4 and small.flags & CACHE_RESET and small.sequence == 0, case,
           "one 4x4 tile after a reset")
    return case


# Latency

def missing_bars_tile(case):
    # Alternate each column's short bar between rows 1 to 31 and rows 0 to 30, so that every group of four
    # columns differs from the background in all 32 rows and the engines read each band twice.
    pixels = []
    for top in (0, 32):
        background = case.unique_color()
        columns = []
        for column in range(64):
            spot = [case.unique_color() for _ in range(32)]
            spot[0 if column % 2 == 0 else 31] = background
            columns.append(spot)
        pixels.append(raster(columns, 32))
    return pixels[0] + pixels[1]


def short_runs_tile(case, last_color_at_end):
    colors = [case.unique_color() for _ in range(64)]
    if last_color_at_end:
        pixels = colors[:63]
        while len(pixels) < 4095:
            pixels.append(case.random.choice([color for color in colors[:63] if color != pixels[-1]]))
        pixels.append(colors[63])
    else:
        pixels = list(colors)
        while len(pixels) < 4096:
            pixels.append(case.random.choice([color for color in colors if color != pixels[-1]]))
    return pixels


LATENCY_PLAN = ["raw", "missing_bars", "short_runs_late", "raw", "missing_bars", "short_runs_early", "spotted",
                "missing_bars", "raw", "short_runs_late", "missing_bars", "raw", "short_runs_late", "short_runs_early"]


def build_latency():
    case = Case("latency", 11)
    for kind in LATENCY_PLAN:
        if kind == "raw":
            pixels = noise(case, 64, 64)
        elif kind == "missing_bars":
            pixels = missing_bars_tile(case)
        elif kind == "spotted":
            pixels = spotted_tile(case, 64, 64)
        else:
            pixels = short_runs_tile(case, kind == "short_runs_late")
        case.send(64, 64, pixels)

    reports = case.reports
    expect(reports[0].layer == "raw" and reports[0].flags & CACHE_RESET, case, "a raw tile opens the case")
    for kind, report in zip(LATENCY_PLAN, reports):
        if kind in ("raw", "missing_bars", "spotted"):
            expect(len(report.bars) == 128 and all(record.kind == SHORT_VBAR_CACHE_MISS for record in report.bars),
                   case, "every bar of the raw, missing-bar and spotted tiles misses")
        if kind == "raw":
            expect(report.layer == "raw", case, "noise tiles send raw")
        elif kind == "missing_bars":
            expect(report.layer == "bands" and report.sizes[1] > 12000, case,
                   "missing-bar tiles send bands of over 12,000 bytes")
            expect(all(record.y_off - record.y_on == 31 for record in report.bars), case,
                   "every short bar of a missing-bar tile is 31 pixels")
        elif kind == "spotted":
            expect(report.layer == "bands", case, "spotted tiles send bands")
        else:
            expect(report.layer == "rlex" and len(set(case.tiles[report.number][2])) == 64, case,
                   "64-color tiles send RLEX")
    pixels = case.tiles[LATENCY_PLAN.index("short_runs_late")][2]
    expect(all(pixels[index] != pixels[index - 1] for index in range(1, 4096)) and pixels[4095] not in pixels[:4095],
           case, "runs of one pixel, the last color new on the last pixel")
    return case


# Revision 2: GLYPH_CONTROL

def one_set_glyphs(case, count):
    """Fresh 1x1 glyphs that all fall in the glyph set of the first one."""
    colors = []
    target = None
    while len(colors) < count:
        color = case.unique_color()
        index_set = glyph_set(signature([color], glyph_length(1, 1)))
        if target is None:
            target = index_set
        if index_set == target:
            colors.append(color)
    return target, colors


def glyph_flags(report):
    return report.flags & (GLYPH_INDEX | GLYPH_HIT)


# Tile numbers of the register events in glyph_control, which the revision's
# testbench applies at the same tiles
CONTROL_EVENTS = {
    11: "GLYPH_OFF set during tile 10, first pixel held until bvalid",
    19: "GLYPH_OFF cleared with the slice idle",
    28: "set, bvalid at the first-pixel edge",
    30: "cleared, bvalid one edge before the first pixel",
    31: "set, bvalid one edge after the first pixel",
    33: "cleared, bvalid at the first-pixel edge",
    35: "set, bvalid one edge before the first pixel",
    36: "cleared, bvalid one edge after the first pixel",
    38: "set while the slice idles with its clock gates closed",
    40: "cache reset requested with GLYPH_OFF set",
    42: "cleared during tile 41",
    44: "set with the slice idle, register port reset during tile 44",
    47: "core reset in tile 48 and message 47",
}

# Tiles and the GLYPH_OFF value of each, in groups between the events
CONTROL_PLAN = [
    (0, ["A", "B", "C", "D", "s1", "s2", "s3", "s4", "s5", "text", "A"]),
    (1, ["A", "B", "C", "D", "s6", "E", "noise", "A"]),
    (0, ["A", "B", "C", "D", "E", "s7", "s6", "s5", "E"]),
    (0, ["A"]),
    (1, ["A"]),
    (0, ["B"]),
    (0, ["B"]),
    (1, ["B"]),
    (1, ["C"]),
    (0, ["C"]),
    (1, ["D"]),
    (1, ["D"]),
    (0, ["D"]),
    (1, ["A", "F"]),
    (1, ["A", "spotted"]),
    (0, ["A", "A"]),
    (1, ["noise", "A", "text"]),
    (1, ["noise", "noise", "noise"]),
]


def build_glyph_control():
    case = Case("glyph_control", 21)
    font = make_font(case.random, 12)
    glyph_set_number, singles = one_set_glyphs(case, 7)
    tiles = {
        "A": (16, 16, text_tile(case, 16, 16, font, 0xFFFFFF, 0x000000, line_top=3)),
        "B": (32, 32, text_tile(case, 32, 32, font, 0xFFFFFF, 0x000000)),
        "C": (64, 16, text_tile(case, 64, 16, font, 0xF0F0F0, 0x203040, line_top=3)),
        "D": (33, 31, noise(case, 33, 31)),
        "E": (24, 24, text_tile(case, 24, 24, font, 0xFFFFFF, 0x800000, line_top=5)),
        "F": (12, 20, text_tile(case, 12, 20, font, 0xFFFFFF, 0x000000, line_top=5)),
        "text": (64, 64, text_tile(case, 64, 64, font, 0xEEEEEE, 0x101010)),
        "noise": (64, 64, noise(case, 64, 64)),
        "spotted": (64, 64, spotted_tile(case, 64, 64)),
    }
    for number, color in enumerate(singles, start=1):
        tiles[f"s{number}"] = (1, 1, [color])

    # Send the plan, with the cache reset before tile 40
    names = []
    for value, group in CONTROL_PLAN:
        case.set_glyph_off(value == 1)
        for name in group:
            if len(names) == 40:
                case.cache_reset()
            names.append(name)
            case.send(*tiles[name])
    reports = case.reports

    def looked_up(first, last):
        return [reports[number].glyph for number in range(first, last + 1)]

    expect(set(CONTROL_EVENTS) <= set(range(len(reports))), case, "every event falls on a tile of the case")
    expect(all(report.width * report.height <= 1024 for name, report in zip(names, reports) if len(name) < 3), case,
           "glyph-sized tiles up to 32x32, 64x16 and 33x31")
    expect(all(glyph_flags(report) == 0 and report.glyph is None for report in reports if report.glyph_off), case,
           "no glyph flag on any tile encoded with GLYPH_OFF")
    expect(looked_up(0, 10) == ["miss"] * 4 + ["miss"] * 5 + [None, "hit"], case, "glyphs inserted before GLYPH_OFF")
    expect(reports[8].glyph_evicted and reports[8].glyph_index == 4 * glyph_set_number, case,
           "a full set replaces way 0 and moves its counter to 1")
    expect(looked_up(19, 27) == ["hit"] * 4 + ["miss", "miss", "miss", "hit", "hit"], case,
           "after GLYPH_OFF clears, hits only on glyphs held before it was set")
    expect(reports[24].glyph_index == 4 * glyph_set_number + 1 and reports[25].glyph_index == 4 * glyph_set_number + 2,
           case, "the replacement counter did not move while GLYPH_OFF was set")
    expect([glyph_flags(reports[number]) != 0 for number in range(28, 38)]
           == [True, False, True, True, False, False, True, False, False, True], case,
           "tiles at the write's edges take the old value at and before bvalid, the new one after")
    expect(reports[40].flags & CACHE_RESET and reports[40].glyph is None, case,
           "GLYPH_OFF holds through a cache reset")
    expect(looked_up(42, 43) == ["miss", "hit"] and not reports[42].flags & CACHE_RESET, case,
           "the cache reset emptied the glyph index, and clearing GLYPH_OFF requests no cache reset")
    expect(reports[45].glyph is None and reports[44].layer == "raw", case, "GLYPH_OFF holds through a register port reset")
    return case, tiles


def build_glyph_restart(control_tiles):
    case = Case("glyph_restart", 22)
    first = case.send(*control_tiles["A"])
    again = case.send(*control_tiles["A"])
    case.send(*control_tiles["text"])
    case.send(*control_tiles["E"])
    expect(first.glyph == "miss" and first.flags & CACHE_RESET and first.sequence == 0 and again.glyph == "hit", case,
           "a core reset cleared GLYPH_OFF and the glyph index")
    return case


WORKLOAD_GLYPH_PLAN = ["raw", "g0", "g1", "text", "g2", "g3", "g0", "raw", "g4", "g5", "palette", "g6", "g1", "g7",
                       "spotted", "g2", "g3", "raw", "g4", "g0", "residual", "g5", "g6", "text", "g7", "g1",
                       "spotted", "g2", "g3", "g4", "raw", "g5", "g6", "g7", "raw"]


def build_glyph_workload():
    case = Case("glyph_workload", 23)
    font = make_font(case.random, 24)
    sizes = [(16, 16), (24, 24), (32, 32), (32, 16), (16, 32), (20, 12), (8, 8), (28, 28)]
    glyphs = [(width, height, text_tile(case, width, height, font, 0xF4F4F0, 0x202830, line_top=max(0, min(5, height - 9))))
              for width, height in sizes]

    # Draw the large tiles once, so that both halves send the same pixels
    plan = []
    for kind in WORKLOAD_GLYPH_PLAN:
        if kind.startswith("g"):
            plan.append(glyphs[int(kind[1:])])
        elif kind == "raw":
            plan.append((64, 64, noise(case, 64, 64)))
        elif kind == "text":
            plan.append((64, 64, text_tile(case, 64, 64, font, 0xF4F4F0, 0x202830)))
        elif kind == "palette":
            plan.append((64, 64, palette_tile(case, 64, 64, 64)))
        elif kind == "residual":
            plan.append((64, 64, residual_tile(case, 64, 64)))
        else:
            plan.append((64, 64, spotted_tile(case, 64, 64)))
    for value in (False, True):
        case.set_glyph_off(value)
        for tile in plan:
            case.send(*tile)

    half = len(plan)
    first, second = case.reports[:half], case.reports[half:]
    expect(plan[-1][0] == 64 and plan[0][0] == 64, case, "each half starts and ends with a 64x64 tile")
    expect(sum(report.glyph == "hit" for report in first) >= 12, case, "glyph hits in the first half")
    expect(all(report.glyph is None for report in second), case, "no glyph lookup in the second half")
    for layer in ("raw", "rlex", "residual", "bands"):
        expect(all(any(report.layer == layer for report in reports) for reports in (first, second)), case,
               f"{layer} tiles in both halves")
    return case


def main_revision_2(arguments):
    folder = arguments[0] if arguments else os.path.join(CASE_FOLDER, "rev2")
    os.makedirs(folder, exist_ok=True)
    print("gen_cases: building glyph_control", flush=True)
    control, control_tiles = build_glyph_control()
    print("gen_cases: building glyph_restart", flush=True)
    restart = build_glyph_restart(control_tiles)
    print("gen_cases: building glyph_workload", flush=True)
    workload = build_glyph_workload()
    cases = {case.name: case for case in (control, restart, workload)}

    for case in cases.values():
        case.write(folder)
        count = verify_files(folder, case.name)
        print(f"gen_cases: read back {case.name}, {count} tiles decode to their pixels", flush=True)

    # Report
    print()
    for case in cases.values():
        print(summary_line(case))
        off = sum(report.glyph_off for report in case.reports)
        print(f"{'':12s} {off} of {len(case.reports)} tiles with GLYPH_OFF")
    print(f"gen_cases: wrote {3 * len(cases)} files to {folder}")


# File check

def read_hex(path):
    with open(path) as source:
        values = [int(line, 16) for line in source if line.strip()]
    if not values or values[0] != len(values) - 1:
        raise CaseError(f"{path}: count line does not match the data lines")
    return values[1:]


def verify_files(folder, name):
    """Read a case back as the testbench does and decode every message again."""
    pixel_words = read_hex(os.path.join(folder, f"{name}.pix.hex"))
    beat_words = read_hex(os.path.join(folder, f"{name}.enc.hex"))
    tile_words = read_hex(os.path.join(folder, f"{name}.tile.hex"))
    decoder = Decoder()
    next_pixel = 0
    next_beat = 0
    for number, word in enumerate(tile_words):
        where = f"{name} tile {number}"
        first_pixel = word >> 96
        pixel_count = word >> 64 & 0xFFFFFFFF
        first_beat = word >> 32 & 0xFFFFFFFF
        beat_count = word & 0xFFFFFFFF
        if first_pixel != next_pixel or first_beat != next_beat:
            raise CaseError(f"{where}: tile lines are not contiguous")
        pixels = pixel_words[first_pixel:first_pixel + pixel_count]
        beats = beat_words[first_beat:first_beat + beat_count]
        next_pixel += pixel_count
        next_beat += beat_count

        # Check pixel beats
        tuser = pixels[0] >> 32 & ((1 << 36) - 1)
        width = (tuser >> 24 & 0x3F) + 1
        height = (tuser >> 30) + 1
        if width * height != pixel_count or len(pixels) != pixel_count:
            raise CaseError(f"{where}: descriptor size does not match the pixel lines")
        for index, pixel in enumerate(pixels):
            last = pixel >> 68 & 1 == (index == pixel_count - 1)
            if pixel >> 69 or pixel >> 32 & ((1 << 36) - 1) != tuser or not last:
                raise CaseError(f"{where}: pixel line {first_pixel + index} has a wrong tuser or tlast")

        # Decode the expected beats
        if any(beat >> 73 for beat in beats):
            raise CaseError(f"{where}: beat line with bits set above tlast")
        triples = [(beat & ((1 << 64) - 1), beat >> 64 & 0xFF, beat >> 72 & 1) for beat in beats]
        try:
            x, y, message_width, message_height, message = unpack_message(triples)
            decoded = decoder.decode(message, width, height)
        except DecodeError as error:
            raise CaseError(f"{where}: {error}")
        if (x, y, message_width, message_height) != (tuser & 0xFFF, tuser >> 12 & 0xFFF, width, height):
            raise CaseError(f"{where}: descriptor beat does not match tuser")
        if decoded != [pixel & 0xFFFFFF for pixel in pixels]:
            raise CaseError(f"{where}: message read back does not decode to its tile")
    if next_pixel != len(pixel_words) or next_beat != len(beat_words):
        raise CaseError(f"{name}: lines left over after the last tile")
    return len(tile_words)


# Main

def summary_line(case):
    stats = case.statistics()
    layers = stats["layers"]
    sent = stats["sent"]
    looked = stats["looked"]
    return (f"{case.name:12s} {stats['tiles']:6d} {stats['pixels']:8d} {stats['beats']:7d} {stats['cycles']:8d}  "
            f"glyph {stats['glyphs']['hit']}/{stats['glyphs']['miss']}/{stats['glyph_evictions']}  "
            f"bar {sent[VBAR_CACHE_HIT]}/{looked[VBAR_CACHE_HIT]} short {sent[SHORT_VBAR_CACHE_HIT]}/"
            f"{looked[SHORT_VBAR_CACHE_HIT]} miss {sent[SHORT_VBAR_CACHE_MISS]}/{looked[SHORT_VBAR_CACHE_MISS]} "
            f"evict {stats['evictions']} stale {stats['stale']}  "
            f"layers r{layers['residual']} b{layers['bands']} x{layers['rlex']} u{layers['raw']} "
            f"g{layers['glyph_hit']}  laps {stats['bar_laps']}/{stats['short_laps']}")


RUNS = [
    ("workload", ["workload"]), ("backpressure", ["mixed"]), ("glyph", ["glyph"]), ("bars", ["bars"]),
    ("lap", ["lap"]), ("palette", ["palette"]), ("axil", ["mixed_short", "cache_reset"]),
    ("reset_core", ["reset_a", "reset_b", "reset_c*65"]), ("reset_axil", ["mixed_short"]),
    ("reset_both", ["reset_a", "reset_b"]), ("latency", ["latency"]), ("scan_shift", ["scan_shift"]),
]


def main():
    if sys.argv[1:2] == ["--rev2"]:
        main_revision_2(sys.argv[2:])
        return
    folder = sys.argv[1] if len(sys.argv) > 1 else CASE_FOLDER
    os.makedirs(folder, exist_ok=True)
    builders = [
        ("workload", build_workload), ("mixed", build_mixed), ("mixed_short", lambda: build_mixed("mixed_short", 20)),
        ("glyph", build_glyph), ("bars", build_bars), ("lap", build_lap), ("palette", build_palette),
        ("cache_reset", build_cache_reset), ("latency", build_latency),
    ]
    cases = {}
    for name, builder in builders:
        print(f"gen_cases: building {name}", flush=True)
        cases[name] = builder()
    print("gen_cases: building reset_a and reset_b", flush=True)
    cases["reset_a"], reset_a_content = build_reset_a()
    cases["reset_b"] = build_reset_b(reset_a_content)
    print("gen_cases: building reset_c", flush=True)
    cases["reset_c"] = build_reset_c()
    print("gen_cases: building scan_shift", flush=True)
    cases["scan_shift"] = build_scan_shift()

    # Check the short case against the prefix of mixed
    short = cases["mixed_short"]
    mixed = cases["mixed"]
    beats = len(short.beat_lines)
    pixels = len(short.pixel_lines)
    if short.beat_lines != mixed.beat_lines[:beats] or short.pixel_lines != mixed.pixel_lines[:pixels]:
        raise CaseError("mixed_short is not the first 20 tiles of mixed")

    for case in cases.values():
        case.write(folder)
        count = verify_files(folder, case.name)
        print(f"gen_cases: read back {case.name}, {count} tiles decode to their pixels", flush=True)

    # Report
    print()
    print("case           tiles   pixels   beats   cycles  glyph hit/miss/evict  "
          "sent/looked-up bars  layers  laps bar/short")
    for case in cases.values():
        print(summary_line(case))
    print()
    total = 0
    for run, names in RUNS:
        # A name with a count is a case that the run sends again after each of its resets
        cycles = 0
        for name in names:
            case_name, _, times = name.partition("*")
            cycles += cases[case_name].statistics()["cycles"] * int(times or 1)
        total += cycles
        print(f"run {run:12s} {'+'.join(names):26s} {cycles:8d} cycles")
    print(f"all runs {total} cycles, one pixel or one beat a cycle, before gaps and per-tile latency")
    print(f"gen_cases: wrote {3 * len(cases)} files to {folder}")


if __name__ == "__main__":
    try:
        main()
    except CaseError as error:
        print(f"gen_cases: FAIL: {error}", file=sys.stderr)
        sys.exit(1)
