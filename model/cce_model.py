#!/usr/bin/env python3
# ClearCodec slice reference model

import random
import sys

POLYNOMIAL = 0x42F0E1EBA9EA3693
ALL_ONES = (1 << 64) - 1

GLYPH_INDEX = 0x01
GLYPH_HIT = 0x02
CACHE_RESET = 0x04

GLYPH_SETS = 1000
GLYPH_SLOTS = 4000
GLYPH_LIMIT = 1024
BAR_SLOTS = 32768
SHORT_SLOTS = 16384
BAND_HEIGHT = 32
INDEX_SETS = 256
WAYS = 4
SWEEP_SETS = 4
CLIENT_BAND_LIMIT = 52

# ID of each revision. Revision 3 changes only the slice's clocking, so its
# messages are those of revision 2 and the model serves both.
REVISION_ID = {1: 0x4343_4501, 2: 0x4343_4502, 3: 0x4343_4503}

VBAR_CACHE_HIT = "vbar_hit"
SHORT_VBAR_CACHE_HIT = "short_hit"
SHORT_VBAR_CACHE_MISS = "short_miss"


class ModelError(Exception):
    pass


class DecodeError(Exception):
    pass


# Signatures

def _crc_table():
    table = []
    for byte in range(256):
        register = byte << 56
        for _ in range(8):
            if register >> 63:
                register = ((register << 1) & ALL_ONES) ^ POLYNOMIAL
            else:
                register = (register << 1) & ALL_ONES
        table.append(register)
    return table


CRC_TABLE = _crc_table()


def crc_bytes(data, register=ALL_ONES):
    for byte in data:
        register = ((register << 8) & ALL_ONES) ^ CRC_TABLE[(register >> 56) ^ byte]
    return register


def signature(pixels, length):
    # The length word is taken as a 24-bit word like the pixels, so every
    # word is three whole bytes and the byte table applies.
    register = ALL_ONES
    table = CRC_TABLE
    for word in pixels:
        register = ((register << 8) & ALL_ONES) ^ table[(register >> 56) ^ ((word >> 16) & 0xFF)]
        register = ((register << 8) & ALL_ONES) ^ table[(register >> 56) ^ ((word >> 8) & 0xFF)]
        register = ((register << 8) & ALL_ONES) ^ table[(register >> 56) ^ (word & 0xFF)]
    for shift in (16, 8, 0):
        register = ((register << 8) & ALL_ONES) ^ table[(register >> 56) ^ ((length >> shift) & 0xFF)]
    return register


def signature_bitwise(pixels, length):
    register = ALL_ONES
    for word in list(pixels) + [length]:
        for bit in range(23, -1, -1):
            feedback = (register >> 63) ^ ((word >> bit) & 1)
            register = (register << 1) & ALL_ONES
            if feedback:
                register ^= POLYNOMIAL
    return register


def glyph_length(width, height):
    return (width - 1) << 6 | (height - 1)


def glyph_set(signature_value):
    return ((signature_value & 0x3FF) * GLYPH_SETS) >> 10


def glyph_tag(signature_value):
    return (signature_value >> 10) & ((1 << 31) - 1)


# Indexes

class Entry:
    __slots__ = ("tag", "stamp", "origin")

    def __init__(self, tag, stamp, origin):
        self.tag = tag
        self.stamp = stamp
        self.origin = origin


class GlyphIndex:
    def __init__(self):
        self.clear()

    def clear(self):
        self.sets = [[None] * WAYS for _ in range(GLYPH_SETS)]
        self.counter = 0

    def lookup(self, signature_value):
        ways = self.sets[glyph_set(signature_value)]
        tag = glyph_tag(signature_value)
        for way in range(WAYS):
            if ways[way] is not None and ways[way] == tag:
                return way
        return None

    def insert(self, signature_value):
        ways = self.sets[glyph_set(signature_value)]
        for way in range(WAYS):
            if ways[way] is None:
                ways[way] = glyph_tag(signature_value)
                return way, False
        way = self.counter
        self.counter = (self.counter + 1) % WAYS
        ways[way] = glyph_tag(signature_value)
        return way, True


class BarIndex:
    """Bar or short-bar index. Stamps are kept unwrapped so that the sweep can be checked."""

    def __init__(self, name, stamp_bits, slots, tag_bits):
        self.name = name
        self.stamp_range = 1 << stamp_bits
        self.slots = slots
        self.tag_mask = (1 << tag_bits) - 1
        self.clear()

    def clear(self):
        self.sets = [[None] * WAYS for _ in range(INDEX_SETS)]
        self.counter = 0
        self.cursor = 0

    def split(self, signature_value):
        return signature_value & 0xFF, (signature_value >> 8) & self.tag_mask

    def can_hit(self, entry):
        age = (self.cursor - entry.stamp) % self.stamp_range
        live = 1 <= age <= self.slots
        true_live = 1 <= self.cursor - entry.stamp <= self.slots

        # Judge by the wrapped stamp as the slice does, and stop if the sweep
        # has let an entry's age wrap, since then the message depends on the
        # sweep's phase.
        if live != true_live:
            raise ModelError(f"{self.name} entry with stamp {entry.stamp} wrapped at cursor {self.cursor}")
        return live

    def lookup(self, signature_value):
        index_set, tag = self.split(signature_value)
        stale = False
        for way, entry in enumerate(self.sets[index_set]):
            if entry is not None and entry.tag == tag:
                if self.can_hit(entry):
                    return way, entry, stale
                stale = True
        return None, None, stale

    def insert(self, signature_value, origin):
        index_set, tag = self.split(signature_value)
        ways = self.sets[index_set]
        chosen = None
        for way, entry in enumerate(ways):
            if entry is None or not self.can_hit(entry):
                chosen = way
                break
        evicted = chosen is None
        if evicted:
            chosen = self.counter
            self.counter = (self.counter + 1) % WAYS
        ways[chosen] = Entry(tag, self.cursor, origin)
        self.cursor += 1
        return index_set, chosen, evicted

    def slot(self, entry):
        return entry.stamp % self.slots

    def sweep(self, first_set):
        for index_set in range(first_set, first_set + SWEEP_SETS):
            ways = self.sets[index_set % INDEX_SETS]
            for way in range(WAYS):
                if ways[way] is not None and not self.can_hit(ways[way]):
                    ways[way] = None


# Tile analysis

class BarRecord:
    __slots__ = ("band", "column", "kind", "slot", "age", "origin", "stale_bar", "stale_short",
                 "bar_evicted", "short_evicted", "bar_signature", "short_signature", "y_on", "y_off")


class TileReport:
    def __init__(self, number, x, y, width, height):
        self.number = number
        self.x = x
        self.y = y
        self.width = width
        self.height = height
        self.glyph = None
        self.glyph_index = None
        self.glyph_evicted = False
        self.glyph_off = False
        self.layer = None
        self.sizes = None
        self.bars = []
        self.committed = False
        self.flags = 0
        self.sequence = 0
        self.bar_cursor_before = 0
        self.short_cursor_before = 0


def bands_of(height):
    return [(top, min(top + BAND_HEIGHT, height)) for top in range(0, height, BAND_HEIGHT)]


def run_length_bytes(length):
    if length < 255:
        return bytes([length])
    return bytes([0xFF]) + length.to_bytes(2, "little")


def color_bytes(pixel):
    return bytes([pixel & 0xFF, (pixel >> 8) & 0xFF, (pixel >> 16) & 0xFF])


def raster_runs(pixels):
    runs = []
    start = 0
    for index in range(1, len(pixels) + 1):
        if index == len(pixels) or pixels[index] != pixels[start]:
            runs.append((pixels[start], index - start))
            start = index
    return runs


def residual_layer(pixels):
    out = bytearray()
    for color, length in raster_runs(pixels):
        out += color_bytes(color)
        out += run_length_bytes(length)
    return bytes(out)


def subcodec_layer(width, height, pixels):
    palette = {}
    for pixel in pixels:
        if pixel not in palette:
            palette[pixel] = len(palette)
    raw = bytearray()
    for pixel in pixels:
        raw += color_bytes(pixel)
    data = bytes(raw)
    codec = 0
    if len(palette) <= 64:
        rlex = bytearray([len(palette)])
        for color in palette:
            rlex += color_bytes(color)
        for color, length in raster_runs(pixels):
            rlex.append(palette[color])
            rlex += run_length_bytes(length - 1)
        if len(rlex) <= len(raw):
            data = bytes(rlex)
            codec = 2
    header = bytearray()
    for value in (0, 0, width, height):
        header += value.to_bytes(2, "little")
    header += len(data).to_bytes(4, "little")
    header.append(codec)
    return bytes(header) + data, codec


class Encoder:
    def __init__(self):
        self.glyphs = GlyphIndex()
        self.bar_index = BarIndex("bar", 16, BAR_SLOTS, 47)
        self.short_index = BarIndex("short bar", 15, SHORT_SLOTS, 48)
        self.tile_number = 0
        self.reset()

    def reset(self):
        self.sequence = 0
        self.glyph_off = False
        self.clear_caches()

    def cache_reset(self):
        self.clear_caches()

    def clear_caches(self):
        self.glyphs.clear()
        self.bar_index.clear()
        self.short_index.clear()
        self.sweep_pointer = 0
        self.cache_reset_pending = True

    def look_up_bars(self, report, width, pixels):
        inserted = []
        bands = bytearray()
        for band, (top, bottom) in enumerate(bands_of(report.height)):
            height = bottom - top
            background = pixels[top * width]
            bands += (0).to_bytes(2, "little")
            bands += (width - 1).to_bytes(2, "little")
            bands += top.to_bytes(2, "little")
            bands += (bottom - 1).to_bytes(2, "little")
            bands += color_bytes(background)
            for column in range(width):
                bar = pixels[top * width + column:bottom * width:width]
                differing = [row for row in range(height) if bar[row] != background]
                if differing:
                    y_on = differing[0]
                    y_off = differing[-1] + 1
                else:
                    y_on = 0
                    y_off = 0
                short = bar[y_on:y_off]
                record = BarRecord()
                record.band = band
                record.column = column
                record.y_on = y_on
                record.y_off = y_off
                record.bar_signature = signature(bar, height)
                record.short_signature = signature(short, y_off - y_on)
                record.age = None
                record.origin = None
                record.bar_evicted = False
                record.short_evicted = False
                record.stale_short = False
                origin = (report.number, band, column)

                # Try the bar index
                way, entry, record.stale_bar = self.bar_index.lookup(record.bar_signature)
                if entry is not None:
                    record.kind = VBAR_CACHE_HIT
                    record.slot = self.bar_index.slot(entry)
                    record.age = (self.bar_index.cursor - entry.stamp) % self.bar_index.stamp_range
                    record.origin = entry.origin
                    bands += (0x8000 | record.slot).to_bytes(2, "little")
                    report.bars.append(record)
                    continue

                # Try the short-bar index
                way, entry, record.stale_short = self.short_index.lookup(record.short_signature)
                if entry is not None:
                    record.kind = SHORT_VBAR_CACHE_HIT
                    record.slot = self.short_index.slot(entry)
                    record.age = (self.short_index.cursor - entry.stamp) % self.short_index.stamp_range
                    record.origin = entry.origin
                    bands += (0x4000 | record.slot).to_bytes(2, "little")
                    bands.append(y_on)
                else:
                    record.kind = SHORT_VBAR_CACHE_MISS
                    record.slot = None
                    index_set, way, record.short_evicted = self.short_index.insert(record.short_signature, origin)
                    inserted.append((self.short_index, index_set, way))
                    bands += (y_on | y_off << 8).to_bytes(2, "little")
                    for pixel in short:
                        bands += color_bytes(pixel)
                index_set, way, record.bar_evicted = self.bar_index.insert(record.bar_signature, origin)
                inserted.append((self.bar_index, index_set, way))
                report.bars.append(record)
        return bytes(bands), inserted

    def encode_tile(self, x, y, width, height, pixels):
        if not (1 <= width <= 64 and 1 <= height <= 64):
            raise ModelError(f"tile size {width}x{height} out of range")
        if len(pixels) != width * height:
            raise ModelError("pixel count does not match the tile size")
        pixels = [pixel & 0xFFFFFF for pixel in pixels]
        report = TileReport(self.tile_number, x, y, width, height)
        self.tile_number += 1
        report.bar_cursor_before = self.bar_index.cursor
        report.short_cursor_before = self.short_index.cursor

        # Look up the glyph, unless revision 2's GLYPH_OFF is set
        report.glyph_off = self.glyph_off
        is_glyph = width * height <= GLYPH_LIMIT and not self.glyph_off
        glyph_signature = None
        glyph_way = None
        if is_glyph:
            glyph_signature = signature(pixels, glyph_length(width, height))
            glyph_way = self.glyphs.lookup(glyph_signature)

        # Look up every bar, also for a glyph hit
        bands, inserted = self.look_up_bars(report, width, pixels)
        residual = residual_layer(pixels)
        subcodec, codec = subcodec_layer(width, height, pixels)
        report.sizes = (len(residual), len(bands), len(subcodec))

        # Choose the layer
        flags = 0
        message = bytearray()
        if glyph_way is not None:
            report.glyph = "hit"
            report.layer = "glyph_hit"
            report.glyph_index = 4 * glyph_set(glyph_signature) + glyph_way
            flags |= GLYPH_INDEX | GLYPH_HIT
        else:
            smallest = min(report.sizes)
            if len(residual) == smallest:
                report.layer = "residual"
                payload = (residual, b"", b"")
            elif len(bands) == smallest:
                report.layer = "bands"
                payload = (b"", bands, b"")
            else:
                report.layer = "rlex" if codec == 2 else "raw"
                payload = (b"", b"", subcodec)
            if is_glyph:
                way, report.glyph_evicted = self.glyphs.insert(glyph_signature)
                report.glyph = "miss"
                report.glyph_index = 4 * glyph_set(glyph_signature) + way
                flags |= GLYPH_INDEX

        # Commit or drop the inserts
        report.committed = report.layer == "bands"
        if not report.committed:
            for index, index_set, way in inserted:
                index.sets[index_set][way] = None
            self.bar_index.cursor = report.bar_cursor_before
            self.short_index.cursor = report.short_cursor_before

        # Sweep four sets of each index
        self.bar_index.sweep(self.sweep_pointer)
        self.short_index.sweep(self.sweep_pointer)
        self.sweep_pointer = (self.sweep_pointer + SWEEP_SETS) % INDEX_SETS

        # Assemble the message
        if self.cache_reset_pending:
            flags |= CACHE_RESET
            self.cache_reset_pending = False
        message.append(flags)
        message.append(self.sequence)
        if flags & GLYPH_INDEX:
            message += report.glyph_index.to_bytes(2, "little")
        if not flags & GLYPH_HIT:
            for layer in payload:
                message += len(layer).to_bytes(4, "little")
            for layer in payload:
                message += layer
        report.flags = flags
        report.sequence = self.sequence
        self.sequence = (self.sequence + 1) % 256
        self.last = report
        return bytes(message)


# Stream beats

def pack_message(x, y, width, height, message):
    if len(message) > 0xFFFF:
        raise ModelError("message longer than the descriptor can count")
    descriptor = x | y << 16 | width << 32 | height << 40 | len(message) << 48
    beats = [(descriptor, 0xFF, 0)]
    for offset in range(0, len(message), 8):
        chunk = message[offset:offset + 8]
        data = int.from_bytes(chunk, "little")
        keep = (1 << len(chunk)) - 1
        last = 1 if offset + 8 >= len(message) else 0
        beats.append((data, keep, last))
    return beats


def unpack_message(beats):
    if len(beats) < 2:
        raise DecodeError("a message needs a descriptor beat and at least one data beat")
    descriptor, keep, last = beats[0]
    if keep != 0xFF or last:
        raise DecodeError("descriptor beat must keep every byte and not be last")
    x = descriptor & 0xFFFF
    y = (descriptor >> 16) & 0xFFFF
    width = (descriptor >> 32) & 0xFF
    height = (descriptor >> 40) & 0xFF
    count = descriptor >> 48
    message = bytearray()
    for number, (data, keep, last) in enumerate(beats[1:], start=1):
        final = number == len(beats) - 1
        if last != final:
            raise DecodeError(f"tlast wrong on beat {number}")
        if not final and keep != 0xFF:
            raise DecodeError(f"tkeep {keep:02x} on a beat that is not last")
        if keep == 0 or keep & (keep + 1):
            raise DecodeError(f"tkeep {keep:02x} does not keep the low bytes")
        size = keep.bit_length()
        if data >> (8 * size):
            raise DecodeError(f"bytes beyond tkeep are not zero on beat {number}")
        message += data.to_bytes(8, "little")[:size]
    if len(message) != count:
        raise DecodeError(f"descriptor counts {count} bytes, beats carry {len(message)}")
    return x, y, width, height, bytes(message)


# Client decoder

class Reader:
    def __init__(self, data, what):
        self.data = data
        self.position = 0
        self.what = what

    def take(self, count):
        if self.position + count > len(self.data):
            raise DecodeError(f"{self.what} ends early at byte {self.position}")
        chunk = self.data[self.position:self.position + count]
        self.position += count
        return chunk

    def integer(self, count):
        return int.from_bytes(self.take(count), "little")

    def color(self):
        blue, green, red = self.take(3)
        return red << 16 | green << 8 | blue

    def run_length(self):
        length = self.integer(1)
        if length == 0xFF:
            length = self.integer(2)
            if length == 0xFFFF:
                length = self.integer(4)
        return length

    def done(self):
        return self.position == len(self.data)


class Decoder:
    """ClearCodec client with its glyph, bar and short-bar caches.

    A CACHE_RESET flag sets the storage cursors to 0 as a client does, and
    also empties the caches, so that a hit on an entry from before the reset
    is reported rather than drawn."""

    def __init__(self):
        self.glyph_cache = [None] * GLYPH_SLOTS
        self.bar_cache = [None] * BAR_SLOTS
        self.short_cache = [None] * SHORT_SLOTS
        self.bar_cursor = 0
        self.short_cursor = 0
        self.next_sequence = None

    def decode(self, message, width, height):
        reader = Reader(message, "message")
        flags = reader.integer(1)
        sequence = reader.integer(1)
        if flags & ~(GLYPH_INDEX | GLYPH_HIT | CACHE_RESET):
            raise DecodeError(f"unknown glyphFlags {flags:02x}")

        # Check the sequence number
        if self.next_sequence is None:
            if not flags & CACHE_RESET or sequence != 0:
                raise DecodeError("first message must carry CACHE_RESET and seqNumber 0")
        elif flags & CACHE_RESET:
            if sequence not in (0, self.next_sequence):
                raise DecodeError(f"seqNumber {sequence} after {self.next_sequence - 1}")
        elif sequence != self.next_sequence:
            raise DecodeError(f"seqNumber {sequence}, expected {self.next_sequence}")
        self.next_sequence = (sequence + 1) % 256

        # Apply a cache reset
        if flags & CACHE_RESET:
            self.glyph_cache = [None] * GLYPH_SLOTS
            self.bar_cache = [None] * BAR_SLOTS
            self.short_cache = [None] * SHORT_SLOTS
            self.bar_cursor = 0
            self.short_cursor = 0

        # Read the glyph index
        glyph_index = None
        if flags & GLYPH_INDEX:
            if width * height > GLYPH_LIMIT:
                raise DecodeError(f"GLYPH_INDEX on a {width}x{height} tile")
            glyph_index = reader.integer(2)
            if glyph_index >= GLYPH_SLOTS:
                raise DecodeError(f"glyphIndex {glyph_index} out of range")
        if flags & GLYPH_HIT:
            if glyph_index is None:
                raise DecodeError("GLYPH_HIT without GLYPH_INDEX")
            if not reader.done():
                raise DecodeError("bytes after a glyph hit")
            glyph = self.glyph_cache[glyph_index]
            if glyph is None:
                raise DecodeError(f"glyph hit on empty slot {glyph_index}")
            if glyph[0] != width or glyph[1] != height:
                raise DecodeError(f"glyph slot {glyph_index} holds a {glyph[0]}x{glyph[1]} glyph")
            return list(glyph[2])

        # Read the composite payload
        counts = [reader.integer(4) for _ in range(3)]
        if len([count for count in counts if count]) != 1:
            raise DecodeError(f"layer byte counts {counts}, exactly one must be present")
        tile = [None] * (width * height)
        layers = [reader.take(count) for count in counts]
        if not reader.done():
            raise DecodeError("trailing bytes after the layers")
        if counts[0]:
            self.decode_residual(Reader(layers[0], "residual layer"), width, height, tile)
        if counts[1]:
            self.decode_bands(Reader(layers[1], "bands layer"), width, height, tile)
        if counts[2]:
            self.decode_subcodecs(Reader(layers[2], "subcodec layer"), width, height, tile)
        if None in tile:
            raise DecodeError(f"pixel {tile.index(None)} not covered")
        if glyph_index is not None:
            self.glyph_cache[glyph_index] = (width, height, tuple(tile))
        return tile

    def decode_residual(self, reader, width, height, tile):
        position = 0
        while not reader.done():
            color = reader.color()
            length = reader.run_length()
            if length == 0 or position + length > width * height:
                raise DecodeError(f"residual run of {length} at pixel {position}")
            tile[position:position + length] = [color] * length
            position += length
        if position != width * height:
            raise DecodeError(f"residual covers {position} of {width * height} pixels")

    def decode_bands(self, reader, width, height, tile):
        covered = [False] * (width * height)
        while not reader.done():
            x_start = reader.integer(2)
            x_end = reader.integer(2)
            y_start = reader.integer(2)
            y_end = reader.integer(2)
            background = reader.color()
            if x_start > x_end or x_end >= width or y_start > y_end or y_end >= height:
                raise DecodeError(f"band {x_start}..{x_end} x {y_start}..{y_end} outside the tile")
            band_height = y_end - y_start + 1
            if band_height > CLIENT_BAND_LIMIT:
                raise DecodeError(f"band of {band_height} rows")
            for column in range(x_start, x_end + 1):
                header = reader.integer(2)
                kind = header & 0xC000
                if header & 0x8000:
                    slot = header & 0x7FFF
                    bar = self.bar_cache[slot]
                    if bar is None:
                        raise DecodeError(f"bar hit on empty slot {slot}")
                    if len(bar) != band_height:
                        raise DecodeError(f"bar slot {slot} holds {len(bar)} rows, band has {band_height}")
                else:
                    if kind == 0x4000:
                        slot = header & 0x3FFF
                        short = self.short_cache[slot]
                        if short is None:
                            raise DecodeError(f"short-bar hit on empty slot {slot}")
                        y_on = reader.integer(1)
                        if y_on + len(short) > band_height:
                            raise DecodeError(f"short bar of {len(short)} at row {y_on} exceeds the band")
                    else:
                        y_on = header & 0xFF
                        y_off = header >> 8
                        if y_off < y_on or y_off > band_height:
                            raise DecodeError(f"vBar header {header:04x} out of range")
                        short = tuple(reader.color() for _ in range(y_off - y_on))
                        self.short_cache[self.short_cursor] = short
                        self.short_cursor = (self.short_cursor + 1) % SHORT_SLOTS
                    tail = band_height - y_on - len(short)
                    bar = (background,) * y_on + tuple(short) + (background,) * tail
                    self.bar_cache[self.bar_cursor] = bar
                    self.bar_cursor = (self.bar_cursor + 1) % BAR_SLOTS
                for row in range(band_height):
                    position = (y_start + row) * width + column
                    if covered[position]:
                        raise DecodeError(f"pixel {position} covered by two bands")
                    covered[position] = True
                    tile[position] = bar[row]

    def decode_subcodecs(self, reader, width, height, tile):
        while not reader.done():
            x_start = reader.integer(2)
            y_start = reader.integer(2)
            sub_width = reader.integer(2)
            sub_height = reader.integer(2)
            count = reader.integer(4)
            codec = reader.integer(1)
            data = Reader(reader.take(count), "subcodec bitmap")
            if sub_width == 0 or sub_height == 0 or x_start + sub_width > width or y_start + sub_height > height:
                raise DecodeError("subcodec rectangle outside the tile")
            pixels = sub_width * sub_height
            if codec == 0:
                if count != 3 * pixels:
                    raise DecodeError(f"uncompressed subcodec of {count} bytes for {pixels} pixels")
                colors = [data.color() for _ in range(pixels)]
            elif codec == 2:
                colors = self.decode_rlex(data, pixels)
            else:
                raise DecodeError(f"subCodecId {codec}")
            for position, color in enumerate(colors):
                row, column = divmod(position, sub_width)
                tile[(y_start + row) * width + x_start + column] = color

    def decode_rlex(self, reader, pixels):
        palette_count = reader.integer(1)
        if palette_count == 0 or palette_count > 127:
            raise DecodeError(f"RLEX paletteCount {palette_count}")
        palette = [reader.color() for _ in range(palette_count)]
        bits = 1 if palette_count == 1 else (palette_count - 1).bit_length()
        colors = []
        while not reader.done():
            segment = reader.integer(1)
            stop = segment & ((1 << bits) - 1)
            depth = segment >> bits
            start = stop - depth
            factor = reader.run_length()
            if start < 0 or stop >= palette_count:
                raise DecodeError(f"RLEX segment {segment:02x} with {palette_count} colors")
            colors += [palette[start]] * factor
            colors += palette[start:stop + 1]
            if len(colors) > pixels:
                raise DecodeError("RLEX data runs past the subcodec")
        if len(colors) != pixels:
            raise DecodeError(f"RLEX covers {len(colors)} of {pixels} pixels")
        return colors


# Self-test

def check_signatures():
    # Check the byte table against the catalogued CRC-64/ECMA-182 and WE values.
    checks = [
        ("CRC-64/ECMA-182 check", crc_bytes(b"123456789", 0), 0x6C40DF5F0B497347),
        ("CRC-64/WE check", crc_bytes(b"123456789") ^ ALL_ONES, 0x62EC59E3F1A4F00A),
    ]
    generator = random.Random(5)
    for trial in range(200):
        words = [generator.getrandbits(24) for _ in range(generator.randrange(0, 40))]
        length = generator.getrandbits(12)
        checks.append((f"table against bitwise, trial {trial}", signature(words, length),
                       signature_bitwise(words, length)))
    failures = [name for name, got, expected in checks if got != expected]
    for name in failures:
        print(f"selftest: signature mismatch in {name}")
    return not failures


def selftest_tiles():
    generator = random.Random(11)
    background = 0xF0F0F0
    tiles = []

    # Build a text-like 16x8 tile with repeated columns
    columns = []
    for row in (1, 3, 4, 6):
        column = [background] * 8
        column[row] = generator.getrandbits(24)
        columns.append(column)

    # Move the first column's pixel to another row for a short-bar hit
    columns.append([background] * 8)
    columns[4][5] = columns[0][1]
    order = [0, 1, 2, 3, 0, 1, 2, 3, 4, 0, 1, 1, 2, 2, 3, 3]
    tile = [columns[order[column]][row] for row in range(8) for column in range(16)]
    tile[0] = background
    tiles.append((16, 8, tile))
    tiles.append((16, 8, list(tile)))
    tiles.append((16, 16, tile + tile))
    tiles.append((4, 4, [generator.getrandbits(24) for _ in range(16)]))
    return tiles


def corrupt_cases(messages):
    """Return (name, index of message, corrupted bytes) for the decoder to reject."""
    cases = []
    for number, (message, report) in enumerate(messages):
        if report.layer != "bands":
            continue
        offset = 2 + (2 if report.flags & GLYPH_INDEX else 0) + 12
        position = offset + 11
        for record in report.bars:
            header = int.from_bytes(message[position:position + 2], "little")
            if record.kind == VBAR_CACHE_HIT and not any(name == "bar slot" for name, _, _ in cases):
                for flipped in (header ^ 0x0001, header ^ 0x0400):
                    changed = bytearray(message)
                    changed[position:position + 2] = flipped.to_bytes(2, "little")
                    cases.append(("bar slot", number, bytes(changed)))
            if record.kind == SHORT_VBAR_CACHE_HIT and not any(name == "short slot" for name, _, _ in cases):
                changed = bytearray(message)
                changed[position:position + 2] = (header ^ 0x0001).to_bytes(2, "little")
                cases.append(("short slot", number, bytes(changed)))
            if record.kind == SHORT_VBAR_CACHE_MISS and record.y_off > record.y_on and \
                    not any(name == "yOff" for name, _, _ in cases):
                changed = bytearray(message)
                changed[position + 1] = 40
                cases.append(("yOff", number, bytes(changed)))
            if record.kind == VBAR_CACHE_HIT:
                position += 2
            elif record.kind == SHORT_VBAR_CACHE_HIT:
                position += 3
            else:
                position += 2 + 3 * (record.y_off - record.y_on)
    first_message = messages[0][0]
    cases.append(("unknown flag", 0, bytes([first_message[0] | 0x08]) + first_message[1:]))
    cases.append(("trailing byte", 0, first_message + b"\x00"))
    cases.append(("truncated", 0, first_message[:-1]))
    cases.append(("sequence", 1, messages[1][0][:1] + bytes([7]) + messages[1][0][2:]))
    for number, (message, report) in enumerate(messages):
        if report.glyph == "hit":
            index = int.from_bytes(message[2:4], "little")
            changed = message[:2] + ((index + 1) % GLYPH_SLOTS).to_bytes(2, "little")
            cases.append(("glyph index", number, changed))
            break
    return cases


def replay(tiles, messages, corrupted_number, corrupted):
    decoder = Decoder()
    for number, ((width, height, pixels), (message, _)) in enumerate(zip(tiles, messages)):
        if number == corrupted_number:
            message = corrupted
        decoded = decoder.decode(message, width, height)
        if decoded != pixels:
            raise DecodeError(f"tile {number} decodes to other pixels")


def check_glyph_off():
    encoder = Encoder()
    held = [0x102030 + row for row in range(8) for _ in range(8)]
    fresh = [0x405060 + column for _ in range(8) for column in range(8)]
    encoder.encode_tile(0, 0, 8, 8, held)

    # Send a held glyph and a new one with GLYPH_OFF set
    encoder.glyph_off = True
    index_before = ([list(ways) for ways in encoder.glyphs.sets], encoder.glyphs.counter)
    off_flags = []
    for pixels in (held, fresh):
        message = encoder.encode_tile(0, 0, 8, 8, pixels)
        off_flags.append(message[0] & (GLYPH_INDEX | GLYPH_HIT))
    index_after = ([list(ways) for ways in encoder.glyphs.sets], encoder.glyphs.counter)

    # Clear it and send both again
    encoder.glyph_off = False
    looked_up = []
    for pixels in (held, fresh):
        encoder.encode_tile(0, 0, 8, 8, pixels)
        looked_up.append(encoder.last.glyph)

    # Reset with GLYPH_OFF set
    encoder.glyph_off = True
    encoder.cache_reset()
    kept_by_cache_reset = encoder.glyph_off
    encoder.reset()
    checks = [
        ("no glyph flags with GLYPH_OFF", off_flags == [0, 0]),
        ("glyph index and counter unchanged with GLYPH_OFF", index_before == index_after),
        ("hits only on glyphs held before GLYPH_OFF", looked_up == ["hit", "miss"]),
        ("a cache reset keeps GLYPH_OFF", kept_by_cache_reset),
        ("a core reset clears GLYPH_OFF", not encoder.glyph_off),
    ]
    for name, good in checks:
        print(f"selftest: {name}: {'yes' if good else 'NO'}")
    return all(good for _, good in checks)


def check_revision_ids():
    good = all(REVISION_ID[revision] & 0xFF == revision and REVISION_ID[revision] >> 8 == 0x43_4345
               for revision in REVISION_ID)
    print(f"selftest: ID[7:0] gives the revision in {sorted(REVISION_ID)}: {'yes' if good else 'NO'}")
    return good


def selftest():
    passed = check_signatures()
    print(f"selftest: signatures {'agree' if passed else 'DISAGREE'}")

    tiles = selftest_tiles()
    encoder = Encoder()
    messages = []
    for width, height, pixels in tiles:
        message = encoder.encode_tile(0, 0, width, height, pixels)
        messages.append((message, encoder.last))
        beats = pack_message(0, 0, width, height, message)
        if unpack_message(beats)[4] != message:
            print("selftest: beat packing does not round-trip")
            passed = False
    layers = [report.layer for _, report in messages]
    print(f"selftest: layers {layers}")
    try:
        replay(tiles, messages, None, None)
        print("selftest: clean messages decode to their tiles")
    except DecodeError as error:
        print(f"selftest: clean messages rejected: {error}")
        passed = False

    # Corrupt one message at a time
    cases = corrupt_cases(messages)
    wanted = {"bar slot", "short slot", "yOff", "unknown flag", "trailing byte", "truncated",
              "sequence", "glyph index"}
    missing = wanted - {name for name, _, _ in cases}
    if missing:
        print(f"selftest: no message to corrupt for {sorted(missing)}")
        passed = False
    for name, number, corrupted in cases:
        try:
            replay(tiles, messages, number, corrupted)
            print(f"selftest: corrupted {name} in message {number} NOT caught")
            passed = False
        except DecodeError as error:
            print(f"selftest: corrupted {name} in message {number} caught: {error}")

    # Let an age wrap with no sweep
    index = BarIndex("short bar", 15, SHORT_SLOTS, 48)
    index.insert(0x1234, None)
    index.cursor += index.stamp_range + 1
    try:
        index.lookup(0x1234)
        print("selftest: wrapped short-bar age NOT caught")
        passed = False
    except ModelError as error:
        print(f"selftest: wrapped short-bar age caught: {error}")

    if not check_glyph_off():
        passed = False
    if not check_revision_ids():
        passed = False

    print("selftest: PASS" if passed else "selftest: FAIL")
    return passed


if __name__ == "__main__":
    if sys.argv[1:] == ["--selftest"]:
        sys.exit(0 if selftest() else 1)
    print("usage: cce_model.py --selftest", file=sys.stderr)
    sys.exit(2)
