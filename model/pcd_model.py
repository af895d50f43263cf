import os
import sys
from dataclasses import dataclass

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from lz77 import Lz77  # noqa: E402

NUM_SLICES = 6
NUM_STREAMS = 2 * NUM_SLICES
REGION_ENTRIES = 8192
MAX_COPY_LENGTH = 2097151
MAX_LITERAL_BLOCK_TYPES = 64
INITIAL_RING = (4, 11, 15, 16)

KIND_LITERAL = 0
KIND_COPY = 1
KIND_STATUS = 2

ST_STREAM_END = 1
ST_STOP = 2
ST_STOP_BYTES = 3
ST_STOP_DIST = 4
ST_DROPPED = 5
ST_TEST = 6
ST_CONFIG_ERROR = 7

RSN_TABLES = 1
RSN_BLOCK_TYPES = 2
RSN_MALFORMED = 3
RSN_TRUNCATED = 4
RSN_DICTIONARY = 5
RSN_LENGTH = 6

REASON_NAMES = {
    RSN_TABLES: "TABLES",
    RSN_BLOCK_TYPES: "BLOCK_TYPES",
    RSN_MALFORMED: "MALFORMED",
    RSN_TRUNCATED: "TRUNCATED",
    RSN_DICTIONARY: "DICTIONARY",
    RSN_LENGTH: "LENGTH",
}

OP_OPEN = 0x01

# kinds of drop.hex entries
DROP_STALL = 0
DROP_HOLD = 1
DROP_BURST = 2
DROP_STALLED = 3
DROP_TEST = 4

# RFC 7932, section 5
INSERT_BASE = (0, 1, 2, 3, 4, 5, 6, 8, 10, 14, 18, 26, 34, 50, 66, 98, 130, 194,
               322, 578, 1090, 2114, 6210, 22594)
INSERT_EXTRA = (0, 0, 0, 0, 0, 0, 1, 1, 2, 2, 3, 3, 4, 4, 5, 5, 6, 7, 8, 9, 10, 12,
                14, 24)
COPY_BASE = (2, 3, 4, 5, 6, 7, 8, 9, 10, 12, 14, 18, 22, 30, 38, 54, 70, 102, 134,
             198, 326, 582, 1094, 2118)
COPY_EXTRA = (0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 2, 2, 3, 3, 4, 4, 5, 5, 6, 7, 8, 9, 10,
              24)
COMMAND_CELLS = ((0, 0), (0, 8), (0, 0), (0, 8), (8, 0), (8, 8), (0, 16), (16, 0),
                 (8, 16), (16, 8), (16, 16))

# RFC 7932, section 6
BLOCK_COUNT_BASE = (1, 5, 9, 13, 17, 25, 33, 41, 49, 65, 81, 97, 113, 145, 177, 209,
                    241, 305, 369, 497, 753, 1265, 2289, 4337, 8433, 16625)
BLOCK_COUNT_EXTRA = (2, 2, 2, 2, 3, 3, 3, 3, 4, 4, 4, 4, 5, 5, 5, 5, 6, 6, 7, 8, 9,
                     10, 11, 12, 13, 24)

# RFC 7932, section 4: (ring index, delta) of distance codes 0..15
SHORT_DISTANCE = ((0, 0), (1, 0), (2, 0), (3, 0), (0, -1), (0, 1), (0, -2), (0, 2),
                  (0, -3), (0, 3), (1, -1), (1, 1), (1, -2), (1, 2), (1, -3), (1, 3))

# RFC 7932, section 3.5
CODE_LENGTH_ORDER = (1, 2, 3, 4, 0, 5, 17, 6, 16, 7, 8, 9, 10, 11, 12, 13, 14, 15)

# RFC 7932, section 7.1
CONTEXT_LSB6 = 0
CONTEXT_MSB6 = 1
CONTEXT_UTF8 = 2
CONTEXT_SIGNED = 3

UTF8_LAST = (
    [0, 0, 0, 0, 0, 0, 0, 0, 0, 4, 4, 0, 0, 4, 0, 0]
    + [0] * 16
    + [8, 12, 16, 12, 12, 20, 12, 16, 24, 28, 12, 12, 32, 12, 36, 12]
    + [44] * 10 + [32, 32, 24, 40, 28, 12]
    + [12, 48, 52, 52, 52, 48, 52, 52, 52, 48, 52, 52, 52, 52, 52, 48]
    + [52, 52, 52, 52, 52, 48, 52, 52, 52, 52, 52, 24, 12, 28, 12, 12]
    + [12, 56, 60, 60, 60, 56, 60, 60, 60, 56, 60, 60, 60, 60, 60, 56]
    + [60, 60, 60, 60, 60, 56, 60, 60, 60, 60, 60, 24, 12, 28, 12, 0]
    + [0, 1] * 32
    + [2, 3] * 32
)
UTF8_BEFORE = (
    [0] * 32
    + [0] + [1] * 15
    + [2] * 10 + [1] * 6
    + [1] + [2] * 15
    + [2] * 11 + [1] * 5
    + [1] + [3] * 15
    + [3] * 11 + [1] * 4 + [0]
    + [0] * 96
    + [2] * 32
)
SIGNED = [0] + [1] * 15 + [2] * 48 + [3] * 64 + [4] * 64 + [5] * 48 + [6] * 15 + [7]


def literal_context(mode, last, before):
    if mode == CONTEXT_LSB6:
        return last & 0x3F
    if mode == CONTEXT_MSB6:
        return last >> 2
    if mode == CONTEXT_UTF8:
        return UTF8_LAST[last] | UTF8_BEFORE[before]
    return (SIGNED[last] << 3) | SIGNED[before]


def distance_context(copy_length):
    return min(copy_length, 5) - 2


def split_command(symbol):
    insert_high, copy_high = COMMAND_CELLS[symbol >> 6]
    insert_code = insert_high + ((symbol >> 3) & 7)
    copy_code = copy_high + (symbol & 7)
    return insert_code, copy_code, symbol < 128


def pad4(count):
    return (count + 3) & ~3


class Fault(Exception):
    def __init__(self, reason):
        super().__init__(REASON_NAMES[reason])
        self.reason = reason


@dataclass
class Record:
    kind: int
    value: int = 0
    length: int = 0
    distance: int = 0
    payload: int = 0
    nsym: int = 0
    ret: int = 0
    end_bit: int = 0

    def word(self, slot):
        data = (slot & 1) << 47 | self.kind << 45
        if self.kind == KIND_LITERAL:
            data |= self.value
        elif self.kind == KIND_COPY:
            data |= self.length << 24 | self.distance
        else:
            data |= self.value << 40 | self.payload
        return data

    def __str__(self):
        if self.kind == KIND_LITERAL:
            return f"literal {self.value:#04x} nsym {self.nsym}"
        if self.kind == KIND_COPY:
            return f"copy {self.length} @ {self.distance} nsym {self.nsym}"
        return f"status {self.value} payload {self.payload:#x}"


class PrefixCode:
    """Canonical prefix code (RFC 7932, section 3.2) and its table-store footprint."""

    def __init__(self, lengths, single=None):
        self.single = single
        self.lengths = lengths
        if single is not None:
            self.max_length = 0
            return
        self.max_length = max(lengths)
        self.counts = [0] * 16
        for length in lengths:
            if length:
                self.counts[length] += 1
        self.symbols = sorted((length, symbol) for symbol, length in enumerate(lengths)
                              if length)
        self.symbols = [symbol for _, symbol in self.symbols]

    def decode(self, reader):
        if self.single is not None:
            return self.single
        code = 0
        first = 0
        index = 0
        for length in range(1, 16):
            code |= reader.read(1)
            count = self.counts[length]
            if code - first < count:
                return self.symbols[index + code - first]
            index += count
            first = (first + count) << 1
            code <<= 1
        raise AssertionError("incomplete prefix code")

    def codes(self):
        """(symbol, length, code) in canonical order, code read first bit first."""
        result = []
        code = 0
        position = 0
        for length in range(1, 16):
            for _ in range(self.counts[length]):
                result.append((self.symbols[position], length, code))
                position += 1
                code += 1
            code <<= 1
        return result

    def entries(self):
        if self.single is not None:
            return 4
        root_bits = min(8, self.max_length)
        total = pad4(1 << root_bits)
        if self.max_length > 8:
            longest = {}
            for _, length, code in self.codes():
                if length > 8:
                    prefix = code >> (length - 8)
                    longest[prefix] = max(longest.get(prefix, 0), length)
            for length in longest.values():
                total += pad4(1 << (length - 8))
        return total


class BitReader:
    def __init__(self, data):
        self.data = bytes(data) + b"\0" * 8
        self.size = 8 * len(data)
        self.position = 0

    def read(self, count):
        position = self.position
        if position + count > self.size:
            raise Fault(RSN_TRUNCATED)
        start = position >> 3
        chunk = int.from_bytes(self.data[start:start + 5 + (count >> 3)], "little")
        self.position = position + count
        return (chunk >> (position & 7)) & ((1 << count) - 1)


class StreamDecoder:
    """Decodes one stream from OPEN to the end of its data."""

    def __init__(self, data, engine, limits=True, start_bit=0, produced=0,
                 ring=INITIAL_RING, window_bits=None):
        self.reader = BitReader(data)
        self.reader.position = start_bit
        self.engine = engine
        self.limits = limits
        self.records = []
        self.produced = produced
        self.ring = list(ring)
        self.window_bits = window_bits
        self.symbols = 0

    def run(self):
        """Returns True when the stream ended with STREAM_END, False on a stop."""
        reader = self.reader
        start = (reader.position, self.produced, tuple(self.ring))
        try:
            if self.window_bits is None:
                self.window_bits = self.read_window_bits()
            while True:
                if not self.meta_block():
                    break
                start = (reader.position, self.produced, tuple(self.ring))
        except Fault as fault:
            self.stop(fault.reason, start)
            return False
        self.status(ST_STREAM_END, self.produced & 0xFFFFFFFF)
        return True

    # records

    def emit(self, record):
        record.end_bit = self.reader.position
        self.records.append(record)

    def status(self, code, payload):
        self.emit(Record(KIND_STATUS, code, payload=payload))

    def stop(self, reason, start):
        offset, produced, ring = start
        self.status(ST_STOP, reason << 32 | offset)
        self.status(ST_STOP_BYTES, produced & 0xFFFFFFFF)
        for index, distance in enumerate(ring):
            self.status(ST_STOP_DIST, index << 32 | distance)

    def literal(self, byte, nsym):
        self.engine.literal(byte)
        self.produced += 1
        self.emit(Record(KIND_LITERAL, byte, nsym=nsym))

    def copy(self, length, distance, nsym):
        last, before = self.engine.copy(length, distance)
        self.produced += length
        self.emit(Record(KIND_COPY, length=length, distance=distance, nsym=nsym,
                         ret=last << 8 | before))

    # stream and meta-block headers, RFC 7932, section 9

    def read_window_bits(self):
        read = self.reader.read
        if read(1) == 0:
            return 16
        value = read(3)
        if value:
            return 17 + value
        value = read(3)
        if value == 1:
            raise Fault(RSN_MALFORMED)
        if value:
            return 8 + value
        return 17

    def align(self):
        reader = self.reader
        pad = -reader.position & 7
        if pad and reader.read(pad):
            raise Fault(RSN_MALFORMED)

    def meta_block(self):
        """Decodes one meta-block, returns False after the last one."""
        read = self.reader.read
        last = read(1)
        if last and read(1):
            return False

        nibbles = read(2)
        if nibbles == 3:
            if read(1):
                raise Fault(RSN_MALFORMED)
            skip_bytes = read(2)
            skip = 0
            for index in range(skip_bytes):
                byte = read(8)
                if index == skip_bytes - 1 and skip_bytes > 1 and byte == 0:
                    raise Fault(RSN_MALFORMED)
                skip |= byte << (8 * index)
            if skip_bytes:
                skip += 1
            self.align()
            for _ in range(skip):
                read(8)
            return not last

        nibbles += 4
        mlen = 0
        for index in range(nibbles):
            nibble = read(4)
            if index == nibbles - 1 and nibbles > 4 and nibble == 0:
                raise Fault(RSN_MALFORMED)
            mlen |= nibble << (4 * index)
        mlen += 1

        if not last and read(1):
            self.align()
            for _ in range(mlen):
                self.literal(read(8), 0)
            return True

        self.compressed(mlen)
        return not last

    # prefix codes, RFC 7932, section 3

    def allocate(self, code):
        self.entries += code.entries()
        if self.limits and self.entries > REGION_ENTRIES:
            raise Fault(RSN_TABLES)
        return code

    def read_code(self, alphabet):
        read = self.reader.read
        kind = read(2)
        if kind == 1:
            count = read(2) + 1
            width = (alphabet - 1).bit_length()
            symbols = []
            # each symbol is judged as it is read, so a repeat ahead of the end of the data
            # is MALFORMED
            for _ in range(count):
                symbol = read(width)
                if symbol >= alphabet or symbol in symbols:
                    raise Fault(RSN_MALFORMED)
                symbols.append(symbol)
            if count == 1:
                return self.allocate(PrefixCode(None, single=symbols[0]))
            shapes = {2: (1, 1), 3: (1, 2, 2), 4: (2, 2, 2, 2)}
            shape = shapes[count]
            if count == 4 and read(1):
                shape = (1, 2, 3, 3)
            lengths = [0] * alphabet
            for symbol, length in zip(symbols, shape):
                lengths[symbol] = length
            return self.allocate(PrefixCode(lengths))
        return self.allocate(self.read_complex_code(alphabet, kind))

    def read_code_length_length(self):
        read = self.reader.read
        value = read(2)
        if value < 3:
            return (0, 4, 3)[value]
        if read(1) == 0:
            return 2
        return 5 if read(1) else 1

    def read_complex_code(self, alphabet, skip):
        read = self.reader.read
        space = 32
        used = 0
        code_length_lengths = [0] * 18
        for position in range(skip, 18):
            length = self.read_code_length_length()
            code_length_lengths[CODE_LENGTH_ORDER[position]] = length
            if length:
                space -= 32 >> length
                used += 1
                if space <= 0:
                    break
        if not (used == 1 or space == 0):
            raise Fault(RSN_MALFORMED)
        if used == 1:
            only = next(s for s, n in enumerate(code_length_lengths) if n)
            length_code = PrefixCode(None, single=only)
        else:
            length_code = PrefixCode(code_length_lengths)

        lengths = [0] * alphabet
        symbol = 0
        space = 32768
        previous = 8
        repeat = 0
        repeat_length = 0
        while symbol < alphabet and space > 0:
            value = length_code.decode(self.reader)
            if value < 16:
                repeat = 0
                lengths[symbol] = value
                if value:
                    previous = value
                    space -= 32768 >> value
                symbol += 1
            else:
                extra_bits = 2 if value == 16 else 3
                new_length = previous if value == 16 else 0
                delta = read(extra_bits)
                if repeat_length != new_length:
                    repeat = 0
                    repeat_length = new_length
                old_repeat = repeat
                if repeat > 0:
                    repeat = (repeat - 2) << extra_bits
                repeat += delta + 3
                count = repeat - old_repeat
                if symbol + count > alphabet:
                    raise Fault(RSN_MALFORMED)
                for index in range(symbol, symbol + count):
                    lengths[index] = new_length
                symbol += count
                if new_length:
                    space -= count << (15 - new_length)
            # over-subscription is reported at once, before any further bit is read
            if space < 0:
                raise Fault(RSN_MALFORMED)
        if space != 0:
            raise Fault(RSN_MALFORMED)
        return PrefixCode(lengths)

    def read_count(self):
        read = self.reader.read
        if read(1) == 0:
            return 1
        width = read(3)
        if width == 0:
            return 2
        return (1 << width) + read(width) + 1

    def read_block_count(self, code):
        symbol = code.decode(self.reader)
        return BLOCK_COUNT_BASE[symbol] + self.reader.read(BLOCK_COUNT_EXTRA[symbol])

    # context maps, RFC 7932, section 7.3

    def read_context_map(self, size):
        read = self.reader.read
        trees = self.read_count()
        if trees == 1:
            return trees, [0] * size
        run_max = read(4) + 1 if read(1) else 0
        code = self.read_code(trees + run_max)
        values = []
        while len(values) < size:
            symbol = code.decode(self.reader)
            if symbol == 0:
                values.append(0)
            elif symbol <= run_max:
                run = (1 << symbol) + read(symbol)
                if len(values) + run > size:
                    raise Fault(RSN_MALFORMED)
                values.extend([0] * run)
            else:
                values.append(symbol - run_max)
        if read(1):
            order = list(range(256))
            for index, value in enumerate(values):
                tree = order.pop(value)
                order.insert(0, tree)
                values[index] = tree
        return trees, values

    # compressed meta-block, RFC 7932, sections 9.2 and 9.3

    def compressed(self, mlen):
        reader = self.reader
        read = reader.read
        self.entries = 0

        types = [1, 1, 1]
        type_codes = [None] * 3
        count_codes = [None] * 3
        counts = [None] * 3
        for category in range(3):
            types[category] = self.read_count()
            if self.limits and category == 0 and types[0] > MAX_LITERAL_BLOCK_TYPES:
                raise Fault(RSN_BLOCK_TYPES)
            if types[category] >= 2:
                type_codes[category] = self.read_code(types[category] + 2)
                count_codes[category] = self.read_code(26)
                counts[category] = self.read_block_count(count_codes[category])

        bits = read(6)
        postfix = bits & 3
        direct = (bits >> 2) << postfix
        modes = [read(2) for _ in range(types[0])]
        literal_trees, literal_map = self.read_context_map(64 * types[0])
        distance_trees, distance_map = self.read_context_map(4 * types[2])
        literal_codes = [self.read_code(256) for _ in range(literal_trees)]
        command_codes = [self.read_code(704) for _ in range(types[1])]
        distance_alphabet = 16 + direct + (48 << postfix)
        distance_codes = [self.read_code(distance_alphabet) for _ in range(distance_trees)]

        block_type = [0, 0, 0]
        type_ring = [[1, 0], [1, 0], [1, 0]]

        def block_switch(category):
            symbol = type_codes[category].decode(reader)
            if symbol == 0:
                new_type = type_ring[category][0]
            elif symbol == 1:
                new_type = type_ring[category][1] + 1
            else:
                new_type = symbol - 2
            if new_type >= types[category]:
                new_type -= types[category]
            type_ring[category] = [type_ring[category][1], new_type]
            block_type[category] = new_type
            counts[category] = self.read_block_count(count_codes[category])
            return 2

        max_backward = (1 << self.window_bits) - 16
        remaining = mlen
        while True:
            pending = 0
            if counts[1] is not None:
                if counts[1] == 0:
                    pending += block_switch(1)
                counts[1] -= 1
            symbol = command_codes[block_type[1]].decode(reader)
            pending += 1
            insert_code, copy_code, implicit = split_command(symbol)
            insert = INSERT_BASE[insert_code] + read(INSERT_EXTRA[insert_code])
            length = COPY_BASE[copy_code] + read(COPY_EXTRA[copy_code])
            if insert > remaining:
                raise Fault(RSN_MALFORMED)

            for index in range(insert):
                nsym = 0
                if counts[0] is not None:
                    if counts[0] == 0:
                        nsym += block_switch(0)
                    counts[0] -= 1
                last, before = self.engine.last_two()
                context = literal_context(modes[block_type[0]], last, before)
                tree = literal_map[64 * block_type[0] + context]
                byte = literal_codes[tree].decode(reader)
                nsym += 1
                # a command that ends the meta-block has no copy record to carry it
                if index == insert - 1 and insert == remaining:
                    nsym += pending
                self.literal(byte, nsym)
            remaining -= insert
            if remaining == 0:
                return

            if implicit:
                code = 0
            else:
                if counts[2] is not None:
                    if counts[2] == 0:
                        pending += block_switch(2)
                    counts[2] -= 1
                tree = distance_map[4 * block_type[2] + distance_context(length)]
                code = distance_codes[tree].decode(reader)
                pending += 1
            distance = self.distance(code, postfix, direct)

            if distance > min(max_backward, self.produced):
                raise Fault(RSN_DICTIONARY)
            if length > remaining:
                raise Fault(RSN_MALFORMED)
            if self.limits and length > MAX_COPY_LENGTH:
                raise Fault(RSN_LENGTH)
            if code != 0:
                self.ring = [distance] + self.ring[:3]
            self.copy(length, distance, pending)
            remaining -= length
            if remaining == 0:
                return

    def distance(self, code, postfix, direct):
        if code < 16:
            index, delta = SHORT_DISTANCE[code]
            distance = self.ring[index] + delta
            if distance < 1:
                raise Fault(RSN_MALFORMED)
            return distance
        if code < 16 + direct:
            return code - 15
        value = code - direct - 16
        low = value & ((1 << postfix) - 1)
        high = value >> postfix
        width = (high >> 1) + 1
        offset = ((2 + (high & 1)) << width) - 4
        return ((offset + self.reader.read(width)) << postfix) + low + direct + 1


@dataclass
class Beat:
    tid: int
    data: bytes = b""
    user: int = 0
    last: int = 0

    @property
    def keep(self):
        return (1 << len(self.data)) - 1

    def word(self):
        data = int.from_bytes(self.data, "little")
        return (self.tid << 292 | self.user << 291 | self.last << 290 | self.keep << 256
                | data)


def open_beat(stream):
    return Beat(stream, bytes([OP_OPEN]), user=1, last=1)


def data_beats(stream, data, last=True):
    beats = [Beat(stream, data[index:index + 32]) for index in range(0, len(data), 32)]
    if last and beats:
        beats[-1].last = 1
    return beats


def stream_records(beats, engine_factory=Lz77, drops=()):
    """Records of one stream from its beats in arrival order.

    drops lists indexes into beats: an uncredited copy of each of these beats
    arrives with the buffer full and is dropped.
    """
    records = []
    places = []
    index = 0
    while index < len(beats):
        beat = beats[index]
        if index in drops:
            places.append(len(records))
        if not beat.user:
            index += 1
            continue
        opcode = beat.data[0] if beat.data else 0
        if opcode != OP_OPEN or not beat.last:
            records.append(Record(KIND_STATUS, ST_CONFIG_ERROR, payload=opcode))
            index += 1
            continue

        # the stream's data runs to the first tlast or the next configuration beat, good or
        # bad; a bad one is then dropped from STOPPED (or IDLE) and the stream stays there
        segment = bytearray()
        starts = {}
        index += 1
        while index < len(beats) and not beats[index].user:
            starts[index] = 8 * len(segment)
            segment += beats[index].data
            index += 1
            if beats[index - 1].last:
                break
        decoder = StreamDecoder(bytes(segment), engine_factory())
        decoder.run()

        # the nominal place of DROPPED follows the records decoded from the beats before it
        for drop in drops:
            if drop in starts:
                before = sum(1 for r in decoder.records if r.end_bit <= starts[drop])
                places.append(len(records) + before)
        records += decoder.records

    for place in sorted(places, reverse=True):
        records.insert(place, Record(KIND_STATUS, ST_DROPPED))
    return records


def top_records(beats, engine_factory=Lz77, drops=(), streams=NUM_STREAMS):
    """Per-stream record lists for the beats of the host stream in order.

    drops lists indexes into beats: an uncredited copy of each of these beats is
    sent just before it while its stream's buffer is full, and must be dropped.
    Beats with a tid of streams or more are dropped by the top without a record.
    """
    per_stream = {}
    local = {}
    for position, beat in enumerate(beats):
        if beat.tid >= streams:
            continue
        per_stream.setdefault(beat.tid, []).append(beat)
        local[position] = (beat.tid, len(per_stream[beat.tid]) - 1)
    result = {}
    for stream, stream_beats in per_stream.items():
        stream_drops = [local[d][1] for d in drops if local[d][0] == stream]
        result[stream] = stream_records(stream_beats, engine_factory, stream_drops)
    return result


def nominal_drop(beats, open_index, data_beats_before=4):
    """Index of the beat before which the DROPPED record of a drop.hex entry is placed."""
    stream = beats[open_index].tid
    seen = 0
    for position in range(open_index + 1, len(beats)):
        if beats[position].tid == stream and not beats[position].user:
            if seen == data_beats_before:
                return position
            seen += 1
    raise ValueError(f"stream {stream} has too few beats after beat {open_index}")


def drop_word(kind, count, beat):
    return kind << 28 | count << 16 | beat


def drop_places(beats, words):
    """Beat indexes before which the DROPPED records of drop.hex entries are placed.

    The drops of a DROP_TEST entry still wait when memory BIST starts, so they have no record.
    """
    drops = []
    for word in words:
        kind = word >> 28
        count = word >> 16 & 0xFFF
        beat = word & 0xFFFF
        if kind == DROP_STALL:
            drops += [nominal_drop(beats, beat)] * count
        elif kind in (DROP_BURST, DROP_STALLED):
            drops += [nominal_drop(beats, beat, 0)] * count
    return drops


def write_hex(path, width, words):
    digits = (width + 3) // 4
    with open(path, "w") as handle:
        handle.write(f"{len(words):0{digits}x}\n")
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def record_words(per_stream):
    words = []
    for stream in sorted(per_stream):
        for record in per_stream[stream]:
            if record.nsym > 15:
                raise ValueError(f"record of stream {stream} with {record.nsym} symbols")
            words.append(stream << 68 | record.nsym << 64 | record.word(stream & 1) << 16
                         | record.ret)
    return words


def read_hex(path):
    with open(path) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    count = int(lines[0], 16)
    words = [int(line, 16) for line in lines[1:]]
    if count != len(words):
        raise ValueError(f"{path}: count {count} but {len(words)} lines")
    return words


def beat_from_word(word):
    keep = (word >> 256) & 0xFFFFFFFF
    size = keep.bit_length()
    data = (word & ((1 << 256) - 1)).to_bytes(32, "little")[:size]
    return Beat(word >> 292, data, (word >> 291) & 1, (word >> 290) & 1)


def main(argv):
    if len(argv) != 2:
        print("usage: pcd_model.py CASE_DIR (reads beats.hex, prints records)")
        return 2
    beats = [beat_from_word(word) for word in read_hex(os.path.join(argv[1], "beats.hex"))]
    drops = []
    drop_path = os.path.join(argv[1], "drop.hex")
    if os.path.exists(drop_path):
        drops = drop_places(beats, read_hex(drop_path))
    per_stream = top_records(beats, drops=drops)
    for stream in sorted(per_stream):
        for index, record in enumerate(per_stream[stream]):
            print(f"{stream:2d} {index:5d} {record}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
