#!/usr/bin/env python3
import argparse
import copy
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import brotli  # noqa: E402

from brotli_writer import (BitWriter, Code, CodeSpec, Command, MetaBlock, StreamWriter,  # noqa: E402
                           command_symbol, distance_symbol, make_code, prefix_of,
                           random_lengths, write_code, write_complex, write_count)
from lz77 import Lz77, apply_records  # noqa: E402
from pcd_model import (BLOCK_COUNT_BASE, BLOCK_COUNT_EXTRA, KIND_COPY, KIND_LITERAL,  # noqa: E402
                       KIND_STATUS, NUM_SLICES, REASON_NAMES, REGION_ENTRIES, RSN_BLOCK_TYPES,
                       RSN_DICTIONARY, RSN_LENGTH, RSN_MALFORMED, RSN_TABLES, RSN_TRUNCATED,
                       SHORT_DISTANCE,
                       DROP_BURST, DROP_HOLD, DROP_STALL, DROP_STALLED, DROP_TEST, ST_STOP,
                       Beat, PrefixCode, StreamDecoder, data_beats, drop_places, drop_word,
                       open_beat, record_words, top_records, write_hex)

CASES = ROOT / "tests" / "cases"
LETTERS = "etaoinshrdlucmfwypvbgkqjxz"

# set by --slices; runs use streams 0 to STREAMS-1 only
SLICES = NUM_SLICES
STREAMS = 2 * SLICES


def text(rng, size, letters=LETTERS, skew=1.3):
    weights = [1 / (rank + 1) ** skew for rank in range(len(letters))]
    words = ["".join(rng.choices(letters, weights, k=rng.randint(1, 8))) for _ in range(60)]
    out = []
    while sum(map(len, out)) < size:
        out.append(rng.choice(words))
        out.append(rng.choice("  ,.\n"))
    return "".join(out).encode()[:size]


def greedy_commands(data, history=b"", window=4096):
    """Plain LZ77 parse of data after history, ending in a copy or in literals."""
    joined = bytes(history) + bytes(data)
    start = len(history)
    table = {}
    for position in range(max(0, start - window), start):
        table.setdefault(joined[position:position + 4], []).append(position)
    commands = []
    literals = bytearray()
    position = start
    while position < len(joined):
        best_length = 0
        best_distance = 0
        for candidate in reversed(table.get(joined[position:position + 4], [])[-8:]):
            distance = position - candidate
            if distance > window:
                break
            length = 0
            while (position + length < len(joined) and length < 200
                   and joined[candidate + length] == joined[position + length]):
                length += 1
            if length > best_length:
                best_length, best_distance = length, distance
        if best_length >= 4:
            commands.append(Command(bytes(literals), best_length, best_distance))
            literals = bytearray()
            for step in range(best_length):
                table.setdefault(joined[position + step:position + step + 4],
                                 []).append(position + step)
            position += best_length
        else:
            literals.append(joined[position])
            table.setdefault(joined[position:position + 4], []).append(position)
            position += 1
    if literals:
        commands.append(Command(bytes(literals), 0))
    return commands


def stops(records):
    return [r for r in records if r.kind == KIND_STATUS and r.value == ST_STOP]


def verify(data, reason=None):
    """Decodes a stream with the model and, where it is valid, with the brotli package."""
    decoder = StreamDecoder(data, Lz77())
    finished = decoder.run()
    output = apply_records(decoder.records)
    stop = stops(decoder.records)
    found = stop[0].payload >> 32 if stop else None
    if found != reason:
        names = [REASON_NAMES.get(r, "none") for r in (reason, found)]
        raise AssertionError(f"expected stop {names[0]}, model gives {names[1]}")
    if reason is None:
        if not finished or brotli.decompress(data) != output:
            raise AssertionError("model and brotli package disagree")
    elif reason in (RSN_TRUNCATED, RSN_TABLES, RSN_BLOCK_TYPES, RSN_DICTIONARY,
                    RSN_LENGTH):
        # these stop streams that are valid as far as they go
        try:
            reference = brotli.decompress(data)
        except brotli.error:
            if reason != RSN_TRUNCATED:
                raise AssertionError("a stream that stops for a limit must be valid")
        else:
            if reason == RSN_TRUNCATED:
                raise AssertionError("a truncated stream decodes")
            if not reference.startswith(output):
                raise AssertionError("output before the stop differs")
    else:
        try:
            brotli.decompress(data)
        except brotli.error:
            pass
        else:
            raise AssertionError("a malformed stream decodes in the brotli package")
    return decoder


class Case:
    def __init__(self, name):
        self.name = name
        self.queues = [[] for _ in range(STREAMS)]
        self.strays = []
        self.drops = []
        self.pending_marks = []

    def stream(self, stream, data, reason=None, last=True, tail=b""):
        verify(data, reason)
        beats = [open_beat(stream)] + data_beats(stream, data + tail, last)
        self.queues[stream] += beats
        return beats

    def raw(self, stream, beats):
        self.queues[stream] += beats

    def stray(self, fraction, beat):
        """A beat whose tid names no stream, placed at this fraction of the host stream."""
        assert beat.tid >= STREAMS
        self.strays.append((fraction, beat))

    def drop(self, kind, beat, count=1):
        """An entry of drop.hex: kind, the beat it names and the beats that must be dropped."""
        self.drops.append((kind, beat, count))

    def mark(self, table, stream, first_bit, last_bit):
        """Marks the records of the meta-block between two bit positions of a stream."""
        self.pending_marks.append((table, stream, first_bit, last_bit))

    def write(self):
        # round robin over the streams, one beat each
        beats = []
        queues = [list(queue) for queue in self.queues]
        while any(queues):
            for queue in queues:
                if queue:
                    beats.append(queue.pop(0))
        base = len(beats)
        for fraction, beat in sorted(self.strays, key=lambda item: -item[0]):
            beats.insert(int(fraction * base), beat)
        index = {id(beat): position for position, beat in enumerate(beats)}
        drop_words = [drop_word(kind, count, index[id(beat)]) for kind, beat, count in self.drops]
        per_stream = top_records(beats, drops=drop_places(beats, drop_words), streams=STREAMS)
        assert all(stream < STREAMS for stream in per_stream)

        tables = {"marks.hex": [], "literals.hex": []}
        for table, stream, first_bit, last_bit in self.pending_marks:
            records = per_stream[stream]
            inside = [i for i, r in enumerate(records)
                      if r.kind in (KIND_LITERAL, KIND_COPY) and first_bit < r.end_bit <= last_bit]
            if table == "marks":
                tables["marks.hex"].append((stream, inside[0], inside[-1]))
            elif table == "literals":
                inside = [i for i in inside if records[i].kind == KIND_LITERAL]
                tables["literals.hex"].append((stream, inside[0], inside[-1]))
            else:
                # a copy whose next record is a literal of the same meta-block
                members = set(inside)
                for i in inside:
                    if (records[i].kind == KIND_COPY and i + 1 in members
                            and records[i + 1].kind == KIND_LITERAL):
                        tables["marks.hex"].append((stream, i, i))

        folder = CASES / self.name
        folder.mkdir(parents=True, exist_ok=True)
        for old in folder.glob("*.hex"):
            old.unlink()
        write_hex(folder / "beats.hex", 296, [beat.word() for beat in beats])
        write_hex(folder / "records.hex", 72, record_words(per_stream))
        for name, entries in tables.items():
            if entries:
                write_hex(folder / name, 64, [stream << 56 | first << 32 | last
                                              for stream, first, last in sorted(entries)])
        if drop_words:
            write_hex(folder / "drop.hex", 32, drop_words)
        total = sum(len(records) for records in per_stream.values())
        symbols = sum(r.nsym for records in per_stream.values() for r in records)
        print(f"{self.name:13s} {len(beats):6d} beats {total:6d} records {symbols:6d} symbols")
        return per_stream


def ordinary(rng, size, window_bits=18, blocks=2, trees=2, mode=2):
    writer = StreamWriter(window_bits)
    data = text(rng, size)
    pieces = [data[i * size // blocks:(i + 1) * size // blocks] for i in range(blocks)]
    for number, piece in enumerate(pieces):
        commands = greedy_commands(piece, writer.history.out)
        literal_map = [context % trees for context in range(64)]
        writer.compressed(MetaBlock(commands, modes=[mode], literal_trees=trees,
                                    literal_map=literal_map, last=number == blocks - 1))
    return writer.data()


def valid_distances(ring, produced, postfix, direct, limit):
    """(code, distance range) for every distance code usable at this point."""
    result = []
    top = min(produced, limit)
    for code in range(16):
        index, delta = SHORT_DISTANCE[code]
        distance = ring[index] + delta
        if 1 <= distance <= top:
            result.append((code, distance, distance))
    for code in range(16, 16 + direct):
        if code - 15 <= top:
            result.append((code, code - 15, code - 15))
    for code in range(16 + direct, 16 + direct + (48 << postfix)):
        value = code - direct - 16
        low = value & ((1 << postfix) - 1)
        high = value >> postfix
        width = (high >> 1) + 1
        offset = ((2 + (high & 1)) << width) - 4
        first = (offset << postfix) + low + direct + 1
        last = ((offset + (1 << width) - 1) << postfix) + low + direct + 1
        if first <= top:
            result.append((code, first, min(last, top)))
    return result


def pick_distance(rng, ring, produced, postfix, direct, limit, codes=None):
    choices = valid_distances(ring, produced, postfix, direct, limit)
    if codes is not None:
        choices = [c for c in choices if c[0] in codes] or choices
    code, first, last = rng.choice(choices)
    if code >= 16 + direct:
        # only distances of this postfix class belong to the code
        step = 1 << postfix
        distance = first + step * rng.randrange((last - first) // step + 1)
        return code, distance
    return code, first


def push(ring, code, distance):
    return ring if code == 0 else [distance] + ring[:3]


def table_entries(lengths):
    return PrefixCode(lengths).entries()


# workload

def workload():
    case = Case("workload")
    for stream in range(STREAMS):
        rng = random.Random(100 + stream)
        writer = StreamWriter(18)

        # run of literals
        literals = text(rng, 64)
        start = writer.compressed(MetaBlock(
            [Command(literals, 8, 5)], modes=[2], literal_trees=2,
            literal_map=[context % 2 for context in range(64)]))

        # literal-free meta-block with root-table codes
        second = writer.writer.position
        commands = []
        ring = list(writer.ring)
        produced = writer.produced
        # long enough that both streams of a slice decode it at once for over 1,000 cycles,
        # although the second waits one header build for the shared parser
        for _ in range(512):
            length = rng.randint(2, 9)
            roll = rng.random()
            if roll < 0.4:
                code, distance = 0, ring[0]
            elif roll < 0.7:
                code, distance = pick_distance(rng, ring, produced, 0, 0, 1 << 17,
                                               range(1, 16))
            else:
                code, distance = pick_distance(rng, ring, produced, 0, 0, 1 << 17,
                                               range(16, 40))
            commands.append(Command(b"", length, distance, code=code))
            ring = push(ring, code, distance)
            produced += length
        block = MetaBlock(commands, command_specs=[CodeSpec(limit=8)],
                          distance_specs=[CodeSpec(limit=8)])
        writer.compressed(block)
        _, command_codes, distance_codes = block.info["codes"]
        for code in command_codes + distance_codes:
            assert code.single is not None or max(code.lengths) <= 8

        # mixed traffic to the end
        third = writer.writer.position
        mixed = text(rng, 120)
        writer.compressed(MetaBlock(greedy_commands(mixed, writer.history.out),
                                    modes=[2], literal_trees=2,
                                    literal_map=[context % 2 for context in range(64)],
                                    last=True))
        case.stream(stream, writer.data())
        case.mark("literals", stream, start, second)
        case.mark("marks", stream, second, third)
    return case.write()


# virus

def virus_block(rng, writer, commands_count, last):
    postfix, direct = 1, 4
    distance_alphabet = 16 + direct + (48 << postfix)
    while True:
        literal_trees = rng.randint(8, 9)
        literal_lengths = [random_lengths(rng, list(range(256)), 256)
                           for _ in range(literal_trees)]
        command_lengths = []
        for _ in range(2):
            # the command symbols in use get the longest codes
            lengths = random_lengths(rng, list(range(704)), 704)
            used = [128 + 16 + code for code in range(8)]
            longest = sorted(range(704), key=lambda s: -lengths[s])[:8]
            for symbol, other in zip(used, longest):
                lengths[symbol], lengths[other] = lengths[other], lengths[symbol]
            command_lengths.append(lengths)
        distance_lengths = [random_lengths(rng, list(range(distance_alphabet)),
                                           distance_alphabet) for _ in range(2)]
        total = sum(map(table_entries, literal_lengths + command_lengths + distance_lengths))
        if total <= REGION_ENTRIES - 400:
            break

    commands = []
    ring = list(writer.ring)
    produced = writer.produced
    for _ in range(commands_count):
        literals = bytes(rng.randrange(256) for _ in range(2))
        produced += 2
        length = rng.randint(2, 9)
        code, distance = pick_distance(rng, ring, produced, postfix, direct, 1 << 21)
        commands.append(Command(literals, length, distance, code=code, implicit=False))
        ring = push(ring, code, distance)
        produced += length
    literal_count = 2 * commands_count
    literal_types = [(i // 7) % 2 for i in range(literal_count)]
    command_types = [(i // 5) % 2 for i in range(commands_count)]
    block = MetaBlock(
        commands, types=(2, 2, 1), literal_types=literal_types,
        command_types=command_types, modes=[3, 2], literal_trees=literal_trees,
        literal_map=[rng.randrange(literal_trees) for _ in range(128)],
        distance_trees=2, distance_map=[0, 1, 1, 0], postfix=postfix, direct=direct,
        literal_specs=[CodeSpec(lengths) for lengths in literal_lengths],
        command_specs=[CodeSpec(lengths) for lengths in command_lengths],
        distance_specs=[CodeSpec(lengths) for lengths in distance_lengths],
        imtf=(True, False), last=last)
    writer.compressed(block)


def virus():
    case = Case("virus")
    for stream in range(STREAMS):
        rng = random.Random(200 + stream)
        writer = StreamWriter(22)
        seed = bytes(rng.randrange(256) for _ in range(16))
        writer.compressed(MetaBlock([Command(seed, 4000, 16)]))
        virus_block(rng, writer, 30, False)
        virus_block(rng, writer, 30, True)
        case.stream(stream, writer.data())
    return case.write()


# literal loop

def literal_loop():
    case = Case("literal_loop")
    for stream in [2 * lane + lane % 2 for lane in range(SLICES)]:
        rng = random.Random(300 + stream)
        writer = StreamWriter(16)
        seed = bytes(rng.randrange(256) for _ in range(64))
        writer.compressed(MetaBlock([Command(seed, 64, 64)]))
        start = writer.writer.position

        trees = 4
        literal_map = [rng.randrange(trees) for _ in range(64)]
        lengths = [random_lengths(rng, list(range(256)), 256) for _ in range(trees)]
        longest = [[s for s in range(256) if lengths[t][s] == 15] for t in range(trees)]
        history = Lz77(writer.history.out)
        commands = []
        for _ in range(40):
            last, _ = history.last_two()
            tree = literal_map[last & 0x3F]
            byte = rng.choice(longest[tree])
            history.literal(byte)
            length = rng.randint(3, 6)
            distance = rng.randint(2, 100)
            history.copy(length, distance)
            commands.append(Command(bytes([byte]), length, distance, implicit=False))
        last, _ = history.last_two()
        final = rng.choice(longest[literal_map[last & 0x3F]])
        commands.append(Command(bytes([final]), 0))
        writer.compressed(MetaBlock(commands, modes=[0], literal_trees=trees,
                                    literal_map=literal_map,
                                    literal_specs=[CodeSpec(n) for n in lengths],
                                    last=True))
        case.stream(stream, writer.data())
        case.mark("loop", stream, start, writer.writer.position)
    return case.write()


# real streams from the brotli package

def real():
    case = Case("real")
    settings = [(0, 10), (1, 16), (2, 18), (3, 12), (4, 22), (5, 24), (6, 16), (7, 20),
                (8, 18), (9, 22), (10, 16), (11, 24), (11, 10), (5, 11), (9, 15), (11, 18)]
    for number, (quality, window) in enumerate(settings):
        rng = random.Random(400 + number)
        stream = number % STREAMS
        if number == 13:
            # real words, so the encoder may reach into the static dictionary
            data = b" ".join(rng.choice([b"the", b"of", b"and", b"time", b"people",
                                         b"world", b"house", b"water"])
                             for _ in range(80))
        elif number % 4 == 3:
            data = bytes(rng.randrange(128, 256) for _ in range(200)) * 2
        else:
            data = text(rng, rng.randint(300, 700), LETTERS[-12:])
        compressed = brotli.compress(data, quality=quality, lgwin=window)
        decoder = StreamDecoder(compressed, Lz77())
        decoder.run()
        found = stops(decoder.records)
        case.stream(stream, compressed, found[0].payload >> 32 if found else None)
    return case.write()


# directed

def simple_codes(case, stream):
    rng = random.Random(500)
    writer = StreamWriter(16)
    # trees of one, two, three and four symbols side by side
    shapes = [
        {0x61: 0},
        {0x62: 1, 0x63: 1},
        {0x64: 1, 0x65: 2, 0x66: 2},
        {0x67: 2, 0x68: 2, 0x69: 2, 0x6A: 2},
        {0x6B: 1, 0x6C: 2, 0x6D: 3, 0x6E: 3},
        {0x6F: 0},
        {0x70: 1, 0x71: 1},
    ]
    specs = []
    for shape in shapes:
        lengths = [0] * 256
        for symbol, length in shape.items():
            lengths[symbol] = length
        specs.append(CodeSpec(lengths if any(lengths) else None))
    literal_map = [rng.randrange(len(shapes)) for _ in range(64)]
    for number in range(3):
        history = Lz77(writer.history.out)
        commands = []
        for _ in range(30):
            literals = bytearray()
            for _ in range(rng.randint(1, 4)):
                last, _ = history.last_two()
                byte = rng.choice(list(shapes[literal_map[last & 0x3F]]))
                literals.append(byte)
                history.literal(byte)
            length = rng.choice([2, 3, 4])
            distance = rng.choice([1, 2]) if len(history.out) > 2 else 1
            history.copy(length, distance)
            commands.append(Command(bytes(literals), length, distance, implicit=False))
        writer.compressed(MetaBlock(commands, modes=[0], literal_trees=len(shapes),
                                    literal_map=literal_map, literal_specs=specs,
                                    last=number == 2))
    case.stream(stream, writer.data())


def complex_codes(case, stream):
    rng = random.Random(501)
    writer = StreamWriter(18)
    # runs for repeat codes 16 and 17
    runs = [0] * 256
    for symbol in range(0x20, 0x7F):
        runs[symbol] = 7
    for symbol in range(0x30, 0x3A):
        runs[symbol] = 6
    for symbol in range(0x41, 0x51):
        runs[symbol] = 8
    assert sum(2 ** (15 - n) for n in runs if n) <= 2 ** 15
    # fill the rest of the code space with 8-bit codes after a long zero run
    space = 2 ** 15 - sum(2 ** (15 - n) for n in runs if n)
    symbol = 0xC0
    while space:
        runs[symbol] = 8
        space -= 2 ** 7
        symbol += 1
    flat = [8] * 256
    deep = random_lengths(rng, list(range(256)), 256)
    # eight 3-bit codes leave code-length symbols 1 and 2 unused (HSKIP 2)
    eight = [0] * 256
    for symbol in b"abcdefgh":
        eight[symbol] = 3
    specs = [CodeSpec(eight, style="complex"),
             CodeSpec(runs, style="complex", repeats=True),
             CodeSpec(flat, style="complex", repeats=False),
             CodeSpec(deep, style="complex", repeats=True, skip=0),
             CodeSpec(runs, style="complex", repeats=False, skip=0),
             CodeSpec(flat, style="complex", repeats=True),
             CodeSpec(deep, style="complex", repeats=False)]
    for number in range(2):
        history = Lz77(writer.history.out)
        commands = []
        for _ in range(30):
            literals = bytearray()
            for _ in range(rng.randint(1, 3)):
                last, _ = history.last_two()
                tree = (last & 0x3F) % len(specs)
                lengths = specs[tree].lengths
                byte = rng.choice([s for s in range(256) if lengths[s]])
                literals.append(byte)
                history.literal(byte)
            length = rng.randint(2, 20)
            distance = rng.randint(1, len(history.out))
            history.copy(length, distance)
            commands.append(Command(bytes(literals), length, distance))
        command_lengths = random_lengths(rng, list(range(704)), 704)
        writer.compressed(MetaBlock(
            commands, modes=[0], literal_trees=len(specs),
            literal_map=[c % len(specs) for c in range(64)], literal_specs=specs,
            command_specs=[CodeSpec(command_lengths)],
            last=number == 1))
    case.stream(stream, writer.data())


def back_to_back(case, stream):
    rng = random.Random(502)
    writer = StreamWriter(20)
    trees = 10
    data = text(rng, 500)
    commands = greedy_commands(data)
    writer.compressed(MetaBlock(
        commands, types=(1, 3, 1), command_types=[(i // 3) % 3 for i in range(len(commands))],
        modes=[2], literal_trees=trees, literal_map=[rng.randrange(trees) for _ in range(64)],
        literal_specs=[CodeSpec(style="complex") for _ in range(trees)],
        command_specs=[CodeSpec(style="complex") for _ in range(3)],
        distance_trees=4, distance_map=[0, 1, 2, 3],
        distance_specs=[CodeSpec(style="complex") for _ in range(4)], last=True))
    case.stream(stream, writer.data())


def many_block_types(case, stream):
    rng = random.Random(503)
    writer = StreamWriter(18)
    for number, (literal_types, command_types, distance_types) in enumerate(
            [(64, 16, 8), (3, 2, 256), (64, 256, 2)]):
        data = text(rng, 320)
        commands = greedy_commands(data, writer.history.out)
        literal_count = sum(len(c.literals) for c in commands)
        literal_sequence = []
        current = 0
        while len(literal_sequence) < literal_count:
            run = rng.choice([1, 2, 5, 17, 40])
            literal_sequence += [current] * run
            roll = rng.random()
            current = (current + 1) % literal_types if roll < 0.4 else rng.randrange(
                literal_types)
        literal_sequence = [0] * 3 + literal_sequence[:literal_count - 3]
        command_sequence = [0] + [rng.randrange(command_types)
                                  for _ in range(len(commands) - 1)]
        distance_sequence = [0] + [rng.randrange(distance_types) for _ in range(len(commands))]
        writer.compressed(MetaBlock(
            commands, types=(literal_types, command_types, distance_types),
            literal_types=literal_sequence, command_types=command_sequence,
            distance_types=distance_sequence,
            modes=[rng.randrange(4) for _ in range(literal_types)], literal_trees=4,
            literal_map=[rng.randrange(4) for _ in range(64 * literal_types)],
            distance_trees=3,
            distance_map=[rng.randrange(3) for _ in range(4 * distance_types)],
            imtf=(True, True), last=number == 2))
    case.stream(stream, writer.data())


def context_maps(case, stream):
    rng = random.Random(504)
    writer = StreamWriter(18)
    for number, (run_max, imtf) in enumerate([(None, (True, True)), (16, (False, True)),
                                               (0, (True, False)), (1, (False, False))]):
        data = text(rng, 160)
        commands = greedy_commands(data, writer.history.out)
        trees = 20
        literal_map = []
        while len(literal_map) < 128:
            if rng.random() < 0.4:
                literal_map += [0] * rng.randint(2, 40)
            else:
                literal_map += [rng.randrange(trees)] * rng.randint(1, 5)
        literal_map = literal_map[:128]
        literal_types = [(i // 9) % 2 for i in range(sum(len(c.literals) for c in commands))]
        writer.compressed(MetaBlock(
            commands, types=(2, 1, 4), literal_types=literal_types,
            distance_types=[(i // 4) % 4 for i in range(len(commands))],
            modes=[1, 2], literal_trees=trees, literal_map=literal_map,
            distance_trees=5, distance_map=[0] * 9 + [3, 4, 1, 0, 0, 0, 2],
            imtf=imtf, run_max=(run_max, run_max), last=number == 3))
    case.stream(stream, writer.data())


def raw_blocks(case, stream):
    rng = random.Random(505)
    writer = StreamWriter(16)
    data = text(rng, 100)
    writer.compressed(MetaBlock(greedy_commands(data)))
    writer.uncompressed(bytes(rng.randrange(256) for _ in range(37)))
    writer.metadata(b"")
    writer.metadata(bytes(range(40)))
    writer.compressed(MetaBlock(greedy_commands(text(rng, 80), writer.history.out)))
    writer.uncompressed(text(rng, 20))
    writer.compressed(MetaBlock(greedy_commands(text(rng, 60), writer.history.out)))
    writer.empty_last()
    case.stream(stream, writer.data())

    writer = StreamWriter(17)
    writer.uncompressed(text(rng, 30))
    writer.compressed(MetaBlock(greedy_commands(text(rng, 50), writer.history.out)))
    writer.metadata(b"xyz", last=True)
    case.stream(stream, writer.data())


def context_modes(case, stream):
    rng = random.Random(506)
    writer = StreamWriter(18)
    source = text(rng, 200) + bytes(rng.randrange(256) for _ in range(200)) + \
        "\u00e9t\u00e9 \u4e2d\u6587 \u0436\u0438".encode() * 8
    commands = greedy_commands(source)
    literal_count = sum(len(c.literals) for c in commands)
    literal_types = [0] * 8 + [(i // 13) % 4 for i in range(literal_count - 8)]
    writer.compressed(MetaBlock(
        commands, types=(4, 1, 1), literal_types=literal_types, modes=[0, 1, 2, 3],
        literal_trees=8, literal_map=[rng.randrange(8) for _ in range(256)], last=True))
    case.stream(stream, writer.data())


def distance_params(case, stream):
    rng = random.Random(507)
    writer = StreamWriter(20)
    seed = text(rng, 200)
    writer.compressed(MetaBlock([Command(seed, 3000, 200)]))
    for number, (postfix, direct) in enumerate([(0, 0), (1, 2), (2, 12), (3, 120), (0, 15),
                                                (3, 8)]):
        ring = list(writer.ring)
        produced = writer.produced
        commands = []
        for position in range(28):
            literals = bytes(rng.randrange(256) for _ in range(rng.randint(0, 2)))
            produced += len(literals)
            if position < 16:
                codes = [position]
            elif position < 24:
                codes = range(16, 16 + direct) if direct else None
            else:
                codes = None
            code, distance = pick_distance(rng, ring, produced, postfix, direct, 1 << 19, codes)
            length = rng.randint(2, 12)
            commands.append(Command(literals, length, distance, code=code, implicit=False))
            ring = push(ring, code, distance)
            produced += length
        writer.compressed(MetaBlock(commands, postfix=postfix, direct=direct,
                                    last=number == 5))
    case.stream(stream, writer.data())


def windows(case, stream):
    rng = random.Random(508)
    for window_bits in (10, 16, 17, 24):
        writer = StreamWriter(window_bits)
        seed = text(rng, 40)
        limit = (1 << window_bits) - 16
        commands = [Command(seed, min(limit, 3000), 40)]
        produced = 40 + min(limit, 3000)
        commands.append(Command(b"k", 10, min(limit, produced + 1)))
        commands.append(Command(b"q", 0))
        writer.compressed(MetaBlock(commands, last=True))
        case.stream(stream, writer.data())


def long_lengths(case, stream):
    rng = random.Random(509)
    writer = StreamWriter(22)
    commands = [Command(text(rng, 100), 70000, 100), Command(b"ab", 2097151, 2),
                Command(bytes(rng.randrange(256) for _ in range(200)), 6, 1),
                Command(b"z", 0)]
    writer.compressed(MetaBlock(commands, last=True))
    case.stream(stream, writer.data())


def ring_codes(case, stream):
    rng = random.Random(510)
    writer = StreamWriter(16)
    seed = text(rng, 100)
    writer.compressed(MetaBlock([Command(seed, 200, 100)]))
    ring = list(writer.ring)
    produced = writer.produced
    commands = []
    for position in range(64):
        code = position % 16
        choices = valid_distances(ring, produced, 0, 0, 1 << 16)
        if code not in [c[0] for c in choices]:
            code, distance = pick_distance(rng, ring, produced, 0, 0, 1 << 16, range(16, 30))
        else:
            distance = [c for c in choices if c[0] == code][0][1]
        length = rng.randint(2, 30)
        commands.append(Command(b"", length, distance, code=code))
        ring = push(ring, code, distance)
        produced += length
    writer.compressed(MetaBlock(commands, last=True))
    case.stream(stream, writer.data())


def mixtures(case, stream, seed):
    rng = random.Random(seed)
    writer = StreamWriter(rng.choice([16, 18, 22]))
    for number in range(3):
        types = (rng.randint(1, 4), rng.randint(1, 3), rng.randint(1, 3))
        commands = greedy_commands(text(rng, 160), writer.history.out)
        literal_count = sum(len(c.literals) for c in commands)
        literal_trees = rng.randint(1, 5)
        distance_trees = rng.randint(1, 3)
        postfix = rng.randrange(4)
        direct = rng.randrange(16) << postfix
        writer.compressed(MetaBlock(
            commands, types=types,
            literal_types=[0] + [rng.randrange(types[0]) for _ in range(literal_count - 1)],
            command_types=[0] + [rng.randrange(types[1]) for _ in range(len(commands) - 1)],
            distance_types=[0] + [rng.randrange(types[2]) for _ in range(len(commands))],
            modes=[rng.randrange(4) for _ in range(types[0])], literal_trees=literal_trees,
            literal_map=[rng.randrange(literal_trees) for _ in range(64 * types[0])],
            distance_trees=distance_trees,
            distance_map=[rng.randrange(distance_trees) for _ in range(4 * types[2])],
            postfix=postfix, direct=direct, imtf=(rng.random() < 0.5, rng.random() < 0.5),
            last=number == 2))
    case.stream(stream, writer.data())


def slice_features(case, stream, seed):
    rng = random.Random(seed)
    writer = StreamWriter(18)
    for number in range(2):
        types = (3, 2, 3)
        commands = greedy_commands(text(rng, 200), writer.history.out)
        literal_count = sum(len(c.literals) for c in commands)
        # block-count codes 6, 7 and 5 bits deep, whose root index is as wide
        count_specs = [CodeSpec(random_lengths(rng, list(range(26)), 26, limit))
                       for limit in (6, 7, 5)]
        # literal codes 9 to 12 bits deep, above the 8-bit root index
        literal_specs = [CodeSpec(random_lengths(rng, list(range(256)), 256, limit))
                         for limit in (9, 10, 11, 12)]
        writer.compressed(MetaBlock(
            commands, types=types,
            literal_types=[0] + [rng.randrange(types[0]) for _ in range(literal_count - 1)],
            command_types=[0] + [rng.randrange(types[1]) for _ in range(len(commands) - 1)],
            distance_types=[0] + [rng.randrange(types[2]) for _ in range(len(commands))],
            modes=[rng.randrange(4) for _ in range(types[0])], literal_trees=4,
            literal_map=[rng.randrange(4) for _ in range(64 * types[0])],
            literal_specs=literal_specs, count_specs=count_specs,
            distance_trees=3, distance_map=[rng.randrange(3) for _ in range(4 * types[2])],
            imtf=(True, True)))

    # 256 four-symbol simple literal trees, each named once by the map, so that
    # every context is decoded from a header made mostly of simple-code symbols
    history = Lz77(writer.history.out)
    literals = bytearray()
    specs = []
    for block_type in range(4):
        for _ in range(64):
            last, _ = history.last_two()
            byte = block_type << 6 | ((last & 0x3F) + 1) & 0x3F
            literals.append(byte)
            history.literal(byte)
        for context in range(64):
            lengths = [0] * 256
            for high in range(4):
                lengths[high << 6 | (context + 1) & 0x3F] = 2
            specs.append(CodeSpec(lengths))
    writer.compressed(MetaBlock(
        [Command(bytes(literals), 0)], types=(4, 1, 1),
        literal_types=[i // 64 for i in range(256)], modes=[0] * 4, literal_trees=256,
        literal_map=list(range(256)), literal_specs=specs, imtf=(True, False)))

    # 256 two-symbol simple literal trees over eight block types. The map names
    # the trees in ascending order for block types 0 to 3 and in descending order
    # for 4 to 7, so inverse move-to-front takes every list position and then
    # reads each one again after its shifts. Every context of every block type
    # is decoded, and each tree codes the two bytes of the contexts it serves.
    def byte_at(position, last):
        return (position // 64 % 4) << 6 | ((last & 0x3F) + 1) & 0x3F

    history = Lz77(writer.history.out)
    literals = bytearray()
    for block_type in range(8):
        for _ in range(64):
            last, _ = history.last_two()
            byte = byte_at(64 * block_type, last)
            literals.append(byte)
            history.literal(byte)
    specs = []
    for tree in range(256):
        lengths = [0] * 256
        for position in (tree, 511 - tree):
            lengths[byte_at(position, position % 64)] = 1
        specs.append(CodeSpec(lengths))
    writer.compressed(MetaBlock(
        [Command(bytes(literals), 0)], types=(8, 1, 1),
        literal_types=[i // 64 for i in range(512)], modes=[0] * 8, literal_trees=256,
        literal_map=list(range(256)) + list(range(255, -1, -1)), literal_specs=specs,
        imtf=(True, False), last=True))
    case.stream(stream, writer.data())


def long_distance_count(case, stream, seed):
    """Two distance block types, the first of 2^21 + k symbols, which outlasts its meta-block.

    The writer derives every block count from the symbols that the meta-block uses, so this
    meta-block is written here field by field."""
    rng = random.Random(seed)
    writer = StreamWriter(16)
    writer.compressed(MetaBlock([Command(text(rng, 80), 0)]))
    produced = writer.produced
    commands = []
    for _ in range(24):
        length = rng.randint(2, 9)
        commands.append((rng.choice(b"etaoin"), length, rng.randint(1, min(produced + 1, 64))))
        produced += 1 + length

    bits = writer.writer
    writer.header(sum(1 + length for _, length, _ in commands), last=True)
    write_count(bits, 1)
    write_count(bits, 1)
    write_count(bits, 2)
    # one-symbol type and count codes, so that a block switch reads only the 24 extra bits
    count_code, count_extra = prefix_of((1 << 21) + rng.randint(1, 8), BLOCK_COUNT_BASE,
                                        BLOCK_COUNT_EXTRA)
    write_code(bits, Code(None, single=1), 4, CodeSpec())
    write_code(bits, Code(None, single=count_code), 26, CodeSpec())
    bits.write(count_extra, BLOCK_COUNT_EXTRA[count_code])
    bits.write(0, 6)
    bits.write(0, 2)
    write_count(bits, 1)
    write_count(bits, 1)

    literal_freq = [0] * 256
    command_freq = [0] * 704
    distance_freq = [0] * 64
    symbols = []
    for byte, length, distance in commands:
        command = command_symbol(1, length - 2, False)
        code, extra, width = distance_symbol(distance, 0, 0)
        literal_freq[byte] += 1
        command_freq[command] += 1
        distance_freq[code] += 1
        symbols.append((command, byte, code, extra, width))
    literal_code = make_code(literal_freq, CodeSpec())
    command_code = make_code(command_freq, CodeSpec())
    distance_code = make_code(distance_freq, CodeSpec())
    write_code(bits, literal_code, 256, CodeSpec())
    write_code(bits, command_code, 704, CodeSpec())
    write_code(bits, distance_code, 64, CodeSpec())
    # insert 1 and copies of 2 to 9 have no extra bits
    for command, byte, code, extra, width in symbols:
        command_code.put(bits, command)
        literal_code.put(bits, byte)
        distance_code.put(bits, code)
        bits.write(extra, width)
    case.stream(stream, writer.data())


def directed():
    case = Case("directed")
    simple_codes(case, 0)
    complex_codes(case, 1)
    back_to_back(case, 2)
    many_block_types(case, 3)
    context_maps(case, 4)
    raw_blocks(case, 5)
    context_modes(case, 6)
    distance_params(case, 7)
    windows(case, 8)
    long_lengths(case, 9)
    ring_codes(case, 10)
    for number in range(11, 16):
        mixtures(case, number % STREAMS, 520 + number)
    # the same features on every slice, since each slice decodes its own headers
    for slice_index in range(SLICES):
        slice_features(case, 2 * slice_index + (slice_index + 1) % 2, 540 + slice_index)
        long_distance_count(case, 2 * slice_index + slice_index % 2, 560 + slice_index)
    return case.write()


# overflow and faults

def big_trees(rng, count):
    return [CodeSpec(random_lengths(rng, list(range(256)), 256)) for _ in range(count)]


def block_entries(writer, block):
    """Table-store entries of block when written after the stream so far."""
    scratch = copy.deepcopy(writer)
    scratch.compressed(copy.deepcopy(block))
    decoder = StreamDecoder(scratch.data(), Lz77(), limits=False)
    decoder.run()
    return decoder.entries


def tables_block(rng, writer, extra_entries, last=False):
    """Literal trees that fill the table store to 8,192 entries plus extra_entries."""
    target = REGION_ENTRIES + extra_entries
    specs = []
    total = 0
    while True:
        spec = CodeSpec(random_lengths(rng, list(range(256)), 256))
        size = table_entries(spec.lengths)
        if total + size > target - 700:
            break
        specs.append(spec)
        total += size
    big = len(specs)

    def build(singles):
        trees = big + singles
        literal_map = [context % trees for context in range(64)]
        history = Lz77(writer.history.out)
        commands = []
        for _ in range(10):
            last_byte, _ = history.last_two()
            tree = literal_map[last_byte & 0x3F]
            byte = rng.randrange(256) if tree < big else 0x41
            history.literal(byte)
            commands.append(Command(bytes([byte]), 4, 1, implicit=False))
            history.copy(4, 1)
        # one-symbol trees of 4 entries make up the rest
        return MetaBlock(commands, modes=[0], literal_trees=trees, literal_map=literal_map,
                         literal_specs=specs + [CodeSpec() for _ in range(singles)],
                         last=last)

    singles = max(64 - big, (target - total - 100) // 4)
    state = rng.getstate()
    singles += (target - block_entries(writer, build(singles))) // 4
    rng.setstate(state)
    block = build(singles)
    assert block_entries(writer, block) == target and big + singles <= 256
    return block


def malformed_streams(rng):
    """(name, data) of streams that must stop with MALFORMED."""
    result = []

    def start():
        writer = BitWriter()
        writer.write(0, 1)
        return writer

    def header(writer, mlen=100, last=False, uncompressed=False):
        writer.write(1 if last else 0, 1)
        if last:
            writer.write(0, 1)
        writer.write(0, 2)
        writer.write(mlen - 1, 16)
        if not last:
            writer.write(1 if uncompressed else 0, 1)

    def plain_header(writer):
        for _ in range(3):
            write_count(writer, 1)
        writer.write(0, 6)
        writer.write(0, 2)
        write_count(writer, 1)
        write_count(writer, 1)

    tail = bytes(rng.randrange(256) for _ in range(40))

    writer = start()
    header(writer)
    plain_header(writer)
    lengths = [0] * 256
    for symbol in range(0x61, 0x61 + 10):
        lengths[symbol] = 3
    write_complex(writer, lengths)
    result.append(("over-subscribed code", writer.data() + tail))

    writer = start()
    header(writer)
    plain_header(writer)
    lengths = [0] * 256
    for symbol in range(0x61, 0x61 + 6):
        lengths[symbol] = 3
    write_complex(writer, lengths, full=True)
    result.append(("incomplete code", writer.data() + tail))

    writer = start()
    header(writer)
    plain_header(writer)
    writer.write(1, 2)
    writer.write(2, 2)
    for symbol in (0x41, 0x42, 0x41):
        writer.write(symbol, 8)
    result.append(("duplicate simple-code symbol", writer.data() + tail))

    writer = start()
    header(writer)
    for _ in range(2):
        write_count(writer, 1)
    write_count(writer, 3)
    writer.write(1, 2)
    writer.write(0, 2)
    writer.write(6, 3)
    result.append(("simple-code symbol beyond the alphabet", writer.data() + tail))

    writer = start()
    header(writer)
    for _ in range(3):
        write_count(writer, 1)
    writer.write(0, 6)
    writer.write(0, 2)
    write_count(writer, 3)
    writer.write(1, 1)
    writer.write(5, 4)
    # code over 3 + 6 symbols: run-length prefix 6 only, 64..127 zeros each
    writer.write(1, 2)
    writer.write(0, 2)
    writer.write(6, 4)
    writer.write(1, 6)
    result.append(("context-map run past the map", writer.data() + tail))

    stream = StreamWriter(16, check_distance=False)
    stream.compressed(MetaBlock([Command(b"abcdef", 4, 1, code=8),
                                 Command(b"g", 4, 0, code=4)], last=True))
    result.append(("ring distance below 1", stream.data()))

    writer = start()
    writer.write(0, 1)
    writer.write(3, 2)
    writer.write(1, 1)
    result.append(("metadata reserved bit", writer.data() + tail))

    writer = BitWriter()
    writer.write(1, 1)
    writer.write(0, 3)
    writer.write(1, 3)
    result.append(("WBITS 0x11", writer.data() + tail))

    writer = start()
    writer.write(0, 1)
    writer.write(1, 2)
    writer.write(0x0123, 20)
    result.append(("MLEN with a zero last nibble", writer.data() + tail))

    stream = StreamWriter(16)
    stream.compressed(MetaBlock([Command(b"abcdefgh", 0)], mlen=5, last=True))
    result.append(("insert beyond MLEN", stream.data()))

    stream = StreamWriter(16)
    stream.compressed(MetaBlock([Command(b"abc", 9, 2)], mlen=6, last=True))
    result.append(("copy beyond MLEN", stream.data()))

    writer = start()
    header(writer, 4, uncompressed=True)
    writer.write((1 << (8 - writer.count)) - 1, 8 - writer.count)
    for byte in b"abcd":
        writer.write(byte, 8)
    result.append(("uncompressed padding not zero", writer.data() + tail))

    writer = start()
    header(writer)
    plain_header(writer)
    writer.write(0, 2)
    for _ in range(3):
        writer.write(3, 3)
    writer.write(7, 4)
    result.append(("code-length code over-subscribed", writer.data() + tail))

    for name, data in result:
        body = data[:-len(tail)] if data.endswith(tail) else data
        decoder = StreamDecoder(body, Lz77())
        decoder.run()
        found = stops(decoder.records)
        if not found or found[0].payload >> 32 != RSN_MALFORMED:
            raise AssertionError(f"{name}: the fault is not where it was written")
    return result


def copy_stop(rng, reason):
    """A copy that stops the stream, followed at once by insert-0 copies on the last distance.

    The writer pushes even a dictionary distance into its ring, so it writes the copies after a
    dictionary stop with that distance, while the decoder takes the last distance before it."""
    writer = StreamWriter(16, check_distance=False)
    lead = text(rng, 40)
    commands = [Command(lead[:24], rng.randint(3, 9), rng.randint(2, 24), implicit=False),
                Command(lead[24:], rng.randint(3, 9), rng.randint(2, 40), implicit=False)]
    produced = len(lead) + sum(c.length for c in commands)
    if reason == RSN_DICTIONARY:
        # a four-byte word of the static dictionary, without a transform
        distance = produced + 1 + rng.randrange(1024)
        commands.append(Command(b"", 4, distance, implicit=False))
    else:
        distance = rng.randint(1, 16)
        commands.append(Command(b"", 2097152, distance, implicit=False))
    for _ in range(4):
        commands.append(Command(b"", rng.randint(2, 9), distance, code=0))
    commands.append(Command(b"e", 0))
    writer.compressed(MetaBlock(commands, last=True))
    return writer.data()


def overflow():
    case = Case("overflow")

    # distances in the stop record differ from the initial ring, then a table overflow
    rng = random.Random(600)
    writer = StreamWriter(18)
    writer.compressed(MetaBlock([Command(text(rng, 50), 30, 37, implicit=False),
                                 Command(b"x", 12, 7, implicit=False),
                                 Command(b"yz", 9, 23, implicit=False)]))
    writer.compressed(tables_block(rng, writer, 4))
    writer.compressed(MetaBlock(greedy_commands(text(rng, 300), writer.history.out),
                                last=True))
    case.stream(0, writer.data(), RSN_TABLES)
    case.stream(0, ordinary(rng, 200))

    # exactly 8,192 entries decode
    writer = StreamWriter(18)
    writer.compressed(MetaBlock([Command(text(rng, 20), 0)]))
    writer.compressed(tables_block(rng, writer, 0, last=True))
    case.stream(0, writer.data())

    # long header build on the other stream of the slice
    writer = StreamWriter(18)
    writer.compressed(MetaBlock([Command(text(rng, 20), 0)]))
    block = tables_block(rng, writer, -600, last=True)
    writer.compressed(block)
    case.stream(1, writer.data())
    case.stream(1, ordinary(rng, 300))

    # NBLTYPESL above 64
    writer = StreamWriter(16)
    writer.compressed(MetaBlock(greedy_commands(text(rng, 100))))
    commands = greedy_commands(text(rng, 200), writer.history.out)
    literal_count = sum(len(c.literals) for c in commands)
    writer.compressed(MetaBlock(commands, types=(65, 1, 1),
                                literal_types=[min(i // 2, 64) for i in range(literal_count)],
                                last=True))
    case.stream(2, writer.data(), RSN_BLOCK_TYPES)
    case.stream(2, ordinary(rng, 150))

    # malformed streams, each reopened
    faults = malformed_streams(rng)
    for position, (_, data) in enumerate(faults):
        case.stream(3 + position % 2, data, RSN_MALFORMED)
    case.stream(3, ordinary(rng, 100))
    case.stream(4, ordinary(rng, 100))

    # early tlast in mid meta-block
    data = ordinary(rng, 600, blocks=3)
    case.stream(5, data[:len(data) * 2 // 3], RSN_TRUNCATED)
    case.stream(5, ordinary(rng, 100))

    # a configuration packet reaches a running stream in mid-header
    writer = StreamWriter(18)
    writer.compressed(MetaBlock(greedy_commands(text(rng, 100)), literal_trees=1))
    header_start = writer.writer.position
    block = MetaBlock(greedy_commands(text(rng, 300), writer.history.out),
                      literal_trees=6, literal_map=[c % 6 for c in range(64)],
                      literal_specs=big_trees(rng, 6), last=True)
    writer.compressed(block)
    data = writer.data()
    cut = (header_start // 8 // 32 + 3) * 32
    decoder = verify(data[:cut], RSN_TRUNCATED)
    assert stops(decoder.records)[0].payload & 0xFFFFFFFF == header_start
    case.stream(6, data[:cut], RSN_TRUNCATED, last=False)
    case.stream(6, ordinary(rng, 100))

    # static-dictionary reference in the first meta-block
    writer = StreamWriter(16, check_distance=False)
    writer.compressed(MetaBlock([Command(b"", 4, 1025)], mlen=5, last=True))
    case.stream(7, writer.data(), RSN_DICTIONARY)
    case.stream(7, ordinary(rng, 100))

    # copy length above 2,097,151
    writer = StreamWriter(22)
    writer.compressed(MetaBlock([Command(b"ab", 2097152, 2), Command(b"c", 0)], last=True))
    case.stream(8, writer.data(), RSN_LENGTH)
    case.stream(8, ordinary(rng, 100))

    # bad configuration packets and data to an idle stream
    case.raw(9, data_beats(9, bytes(range(64)), last=False))
    case.raw(9, [Beat(9, bytes([0x02]), user=1, last=1)])
    case.raw(9, [Beat(9, bytes([0x01]), user=1, last=0)])
    case.stream(9, ordinary(rng, 100))
    case.raw(9, [Beat(9, bytes([0x80]) + bytes(31), user=1, last=1)])

    # a bad packet ends a running stream's data; the rest of that data is discarded
    for bad in (Beat(9, bytes([0x03]), user=1, last=1), Beat(9, bytes([0x01]), user=1, last=0)):
        data = ordinary(rng, 400, blocks=2)
        cut = 64
        verify(data[:cut], RSN_TRUNCATED)
        case.raw(9, [open_beat(9)] + data_beats(9, data[:cut], last=False) + [bad]
                 + data_beats(9, data[cut:]))
        case.stream(9, ordinary(rng, 100))

    # beats of streams that the top does not have vanish
    if STREAMS < 16:
        case.stray(0.2, open_beat(STREAMS))
        case.stray(0.4, Beat(min(STREAMS + 1, 15), bytes(rng.randrange(256) for _ in range(32))))
        case.stray(0.6, Beat(min(STREAMS + 2, 15), bytes([0x02]), user=1, last=1))
        case.stray(0.8, Beat(15, bytes(rng.randrange(256) for _ in range(20)), last=1))

    # other streams decode meanwhile
    for stream in range(10, STREAMS):
        case.stream(stream, ordinary(random.Random(610 + stream), 450, blocks=3))

    # a stopping copy with the next copy behind it in the lookup pipeline, on both slots of
    # every slice
    rng = random.Random(650)
    for stream in range(STREAMS):
        for reason in (RSN_DICTIONARY, RSN_LENGTH):
            case.stream(stream, copy_stop(rng, reason), reason)

    # early tlast inside an uncompressed meta-block, on every slice
    rng = random.Random(640)
    for slice_index in range(SLICES):
        stream = 2 * slice_index + slice_index % 2
        writer = StreamWriter(16)
        writer.compressed(MetaBlock(greedy_commands(text(rng, 60))))
        header_start = writer.writer.position
        writer.uncompressed(bytes(rng.randrange(256) for _ in range(300)))
        writer.compressed(MetaBlock(greedy_commands(text(rng, 60), writer.history.out),
                                    last=True))
        data = writer.data()
        cut = header_start // 8 + 100 + 37 * slice_index % 200
        case.stream(stream, data[:cut], RSN_TRUNCATED)
        case.stream(stream, ordinary(rng, 100))
    return case.write()


# ordinary traffic for stalls, resets, tap

def ordinary_case(name, size, seed, case=None):
    case = case or Case(name)
    for stream in range(STREAMS):
        rng = random.Random(seed + stream)
        case.stream(stream, ordinary(rng, size, blocks=2 if size > 100 else 1))
    return case


def stalls():
    case = Case("stalls")

    # Stream 7 sends one byte of its first header and holds the parser of slice 3, so stream 6
    # waits with a full buffer while bursts of uncredited beats reach it.
    rng = random.Random(740)
    data = ordinary(rng, 200)
    verify(data)
    held = [open_beat(7), Beat(7, data[:1])] + data_beats(7, data[1:])
    case.raw(7, held)
    case.drop(DROP_HOLD, held[1], 0)
    beats = case.stream(6, ordinary(rng, 600))
    assert len(beats) >= 8
    for count in (2, 3, 11):
        case.drop(DROP_BURST, beats[0], count)
    case.drop(DROP_STALLED, beats[0], 36)

    ordinary_case("stalls", 120, 700, case)
    rng = random.Random(720)
    # a long run of short literal codes that fills the buffer behind a stalled lane
    data = text(rng, 900, "abcdefgh", 0.2)
    writer = StreamWriter(16)
    writer.compressed(MetaBlock([Command(data, 0)], last=True))
    beats = case.stream(5, writer.data())
    assert len(beats) >= 12
    case.drop(DROP_STALL, beats[0])

    # the same behind lane 5, where the drops still wait when memory BIST starts on slice 5
    data = text(random.Random(760), 600, "abcdefgh", 0.2)
    writer = StreamWriter(16)
    writer.compressed(MetaBlock([Command(data, 0)], last=True))
    beats = case.stream(11, writer.data())
    assert len(beats) >= 9
    case.drop(DROP_TEST, beats[0], 3)

    # beats of streams that the top does not have vanish
    if STREAMS < 16:
        case.stray(0.3, Beat(STREAMS, bytes(rng.randrange(256) for _ in range(32))))
        case.stray(0.7, open_beat(15))
    return case.write()


def returns():
    case = Case("returns")
    for stream in range(8):
        rng = random.Random(800 + stream)
        writer = StreamWriter(16)
        seed = bytes(rng.randrange(256) for _ in range(200))
        writer.compressed(MetaBlock([Command(seed, 0)]))
        mode = stream % 4
        trees = 6
        lengths = [random_lengths(rng, list(range(256)), 256) for _ in range(trees)]
        history = Lz77(writer.history.out)
        literal_map = [rng.randrange(trees) for _ in range(64)]

        def tree_after(source):
            from pcd_model import literal_context
            last, before = source
            return literal_map[literal_context(mode, last, before)]

        commands = []
        for _ in range(20):
            # copy A, then copy B with no literal between, then the literal
            length_a = rng.randint(2, 8)
            distance_a = rng.randint(2, 150)
            commands.append(Command(b"", length_a, distance_a, implicit=False))
            history.copy(length_a, distance_a)
            after_a = history.last_two()
            for _ in range(50):
                length_b = rng.randint(2, 8)
                distance_b = rng.randint(2, 150)
                probe = Lz77(history.out[-200:])
                after_b = probe.copy(length_b, distance_b)
                if tree_after(after_b) != tree_after(after_a):
                    break
            commands.append(Command(b"", length_b, distance_b, implicit=False))
            history.copy(length_b, distance_b)
            byte = rng.randrange(256)
            history.literal(byte)
            commands.append(Command(bytes([byte]), 2, 1, implicit=False))
            history.copy(2, 1)
        commands.append(Command(b"e", 0))
        writer.compressed(MetaBlock(commands, modes=[mode], literal_trees=trees,
                                    literal_map=literal_map,
                                    literal_specs=[CodeSpec(n) for n in lengths], last=True))
        case.stream(stream, writer.data())
    return case.write()


# lane and return backlogs, stops after metadata and at the end of the data

def lane_backlog_stream(byte, commands):
    """Commands of four literals from a one-symbol tree, each with an implicit copy of 14 at
    distance 6, so every command ends in two lane records from one last literal step."""
    writer = StreamWriter(16)
    writer.compressed(MetaBlock([Command(bytes([byte]) * 8, 14, 6, implicit=False)]))
    block = MetaBlock([Command(bytes([byte]) * 4, 14, 6) for _ in range(commands)], last=True)
    writer.compressed(block)
    literal_codes, command_codes, _ = block.info["codes"]
    assert literal_codes[0].single == byte and command_codes[0].single < 128
    return writer.data()


def return_backlog_stream(rng, outstanding):
    """Copies in this number with no literal between, the last meta-block of them all of insert 0,
    then a literal whose tree only the last copy's return selects."""
    writer = StreamWriter(16)
    # 37 bytes of distinct LSB6 contexts, copied in steps of 5, give 37 last bytes in turn
    seed = bytes(low | rng.randrange(4) << 6 for low in rng.sample(range(64), 37))
    writer.compressed(MetaBlock([Command(seed, 5, 37, implicit=False)]))
    block = MetaBlock([Command(b"", 5, 37, code=0) for _ in range(outstanding - 1)])
    writer.compressed(block)
    assert block.info["codes"][1][0].single is not None

    last, _ = writer.history.last_two()
    literal_map = [0] * 64
    literal_map[last & 0x3F] = 1
    literals = bytes(rng.randrange(1, 256) for _ in range(3))
    writer.compressed(MetaBlock([Command(literals, 4, 37), Command(b"end", 0)], modes=[0],
                                literal_trees=2, literal_map=literal_map, last=True))
    return writer.data()


def stop_at(data, reason, offset):
    decoder = verify(data, reason)
    found = stops(decoder.records)[0].payload & 0xFFFFFFFF
    assert found == offset, f"stop at bit {found}, not {offset}"
    return data


def header_fields(bits, mlen, nibbles=4):
    """A compressed meta-block header up to its literal code: one block type and one tree each."""
    bits.write(0, 1)
    bits.write(nibbles - 4, 2)
    bits.write(mlen - 1, 4 * nibbles)
    bits.write(0, 1)
    for _ in range(3):
        write_count(bits, 1)
    bits.write(0, 6)
    bits.write(0, 2)
    write_count(bits, 1)
    write_count(bits, 1)


def lead_in(modulo):
    """A stream whose first meta-block, of one-bit literals, ends at a bit position of this
    value modulo 8."""
    for count in range(16, 32):
        writer = StreamWriter(16)
        writer.compressed(MetaBlock([Command((b"ab" * 16)[:count], 0)]))
        if writer.writer.position % 8 == modulo:
            return writer
    raise AssertionError("no lead-in fits")


def metadata_stops(rng):
    """Streams that stop in the header of a meta-block that follows metadata meta-blocks."""
    result = []

    def big_block(writer, last=True):
        lengths = random_lengths(rng, list(range(256)), 256)
        commands = greedy_commands(text(rng, 200), writer.history.out)
        return MetaBlock(commands, literal_specs=[CodeSpec(lengths)], last=last)

    # uncompressed, three metadata meta-blocks, then a literal code cut by tlast
    writer = StreamWriter(16)
    writer.uncompressed(bytes(rng.randrange(256) for _ in range(26)))
    assert [writer.metadata(bytes(size)) for size in (18, 4, 17)] == [232, 392, 440]
    assert writer.compressed(big_block(writer)) == 592
    result.append(stop_at(writer.data()[:89], RSN_TRUNCATED, 592))

    # a metadata meta-block first
    writer = StreamWriter(16)
    writer.metadata(bytes(43))
    assert writer.compressed(big_block(writer)) == 360
    result.append(stop_at(writer.data()[:60], RSN_TRUNCATED, 360))

    # a decoded meta-block, two metadata meta-blocks, then an over-subscribed literal code
    writer = StreamWriter(18)
    writer.compressed(MetaBlock(greedy_commands(text(rng, 80))))
    writer.metadata(b"")
    writer.metadata(bytes(5))
    start = writer.writer.position
    header_fields(writer.writer, 100)
    lengths = [0] * 256
    for symbol in range(0x61, 0x61 + 10):
        lengths[symbol] = 3
    write_complex(writer.writer, lengths)
    result.append(stop_at(writer.data() + bytes(16), RSN_MALFORMED, start))

    # metadata, then NBLTYPESL above 64
    writer = StreamWriter(16)
    writer.metadata(bytes(3))
    commands = greedy_commands(text(rng, 150))
    literal_count = sum(len(c.literals) for c in commands)
    start = writer.compressed(MetaBlock(commands, types=(65, 1, 1), last=True,
                                        literal_types=[min(i // 2, 64)
                                                       for i in range(literal_count)]))
    result.append(stop_at(writer.data(), RSN_BLOCK_TYPES, start))

    # a decoded meta-block, a metadata meta-block, then a header cut by tlast
    writer = StreamWriter(18)
    writer.compressed(MetaBlock(greedy_commands(text(rng, 80))))
    writer.metadata(bytes(9))
    start = writer.compressed(big_block(writer))
    result.append(stop_at(writer.data()[:start // 8 + 8], RSN_TRUNCATED, start))
    return result


def end_faults():
    """Streams whose data ends with the last bit of a malformed field."""
    result = []

    # one byte: WBITS 22, then a metadata header with the reserved bit set
    bits = BitWriter()
    bits.write(1, 1)
    bits.write(5, 3)
    bits.write(0, 1)
    bits.write(3, 2)
    bits.write(1, 1)
    result.append(stop_at(bits.data(), RSN_MALFORMED, 0))

    # the same in a later metadata header, without and with ISLAST
    for last, modulo in ((0, 4), (1, 3)):
        writer = lead_in(modulo)
        start = writer.writer.position
        bits = writer.writer
        bits.write(last, 1)
        if last:
            bits.write(0, 1)
        bits.write(3, 2)
        bits.write(1, 1)
        assert bits.count == 0
        result.append(stop_at(writer.data(), RSN_MALFORMED, start))

    # a four-symbol simple literal code whose fourth symbol repeats the second, in the first
    # meta-block (WBITS 10 and five MLEN nibbles bring its end to a byte boundary)
    bits = BitWriter()
    bits.write(1, 1)
    bits.write(0, 3)
    bits.write(2, 3)
    header_fields(bits, 0x10064, nibbles=5)
    bits.write(1, 2)
    bits.write(3, 2)
    for symbol in (0x41, 0x42, 0x43, 0x42):
        bits.write(symbol, 8)
    assert bits.position == 80
    result.append(stop_at(bits.data(), RSN_MALFORMED, 0))

    # a second symbol that repeats the first, with the data ending right after it
    bits = BitWriter()
    bits.write(1, 1)
    bits.write(0, 3)
    bits.write(2, 3)
    header_fields(bits, 0x10064, nibbles=5)
    bits.write(1, 2)
    bits.write(3, 2)
    for symbol in (0x41, 0x41):
        bits.write(symbol, 8)
    assert bits.position == 64
    result.append(stop_at(bits.data(), RSN_MALFORMED, 0))

    # the same in a later meta-block, for the literal code and for a command code
    writer = lead_in(3)
    start = writer.writer.position
    header_fields(writer.writer, 100)
    writer.writer.write(1, 2)
    writer.writer.write(3, 2)
    for symbol in (0x61, 0x62, 0x63, 0x61):
        writer.writer.write(symbol, 8)
    assert writer.writer.count == 0
    result.append(stop_at(writer.data(), RSN_MALFORMED, start))

    writer = lead_in(7)
    start = writer.writer.position
    header_fields(writer.writer, 100)
    write_code(writer.writer, Code(None, single=0x61), 256, CodeSpec())
    writer.writer.write(1, 2)
    writer.writer.write(3, 2)
    for symbol in (130, 131, 132, 130):
        writer.writer.write(symbol, 10)
    assert writer.writer.count == 0
    result.append(stop_at(writer.data(), RSN_MALFORMED, start))
    return result


def backlog():
    case = Case("backlog")

    # both streams of slices 0 to 2 decode while their lanes stall
    rng = random.Random(1000)
    for slice_index in range(3):
        case.stream(2 * slice_index + 1, lane_backlog_stream(0xCA, 100))
        if slice_index == 2:
            case.stream(2 * slice_index, lane_backlog_stream(0x35, 100))
        else:
            case.stream(2 * slice_index, ordinary(rng, 1500, blocks=3))

    # copies awaiting their returns on both slots of slices 3 to 5
    for stream, outstanding in zip(range(6, 12), (64, 65, 128, 200, 127, 256)):
        case.stream(stream, return_backlog_stream(random.Random(1010 + stream), outstanding))

    # stops, each stream reopened by the next
    rng = random.Random(1020)
    faults = metadata_stops(rng) + end_faults()
    for position, data in enumerate(faults):
        stream = 6 + position % 6
        decoder = StreamDecoder(data, Lz77())
        decoder.run()
        case.stream(stream, data, stops(decoder.records)[0].payload >> 32)
    return case.write()


RUNS = {
    "workload": workload,
    "virus": virus,
    "literal_loop": literal_loop,
    "real": real,
    "directed": directed,
    "overflow": overflow,
    "stalls": stalls,
    "resets": lambda: ordinary_case("resets", 60, 900).write(),
    "tap": lambda: ordinary_case("tap", 60, 950).write(),
    "returns": returns,
    "backlog": backlog,
}


def main(argv):
    global SLICES, STREAMS
    parser = argparse.ArgumentParser(description="writes the bench cases into tests/cases")
    parser.add_argument("runs", nargs="*", help="runs to write (default: all)")
    parser.add_argument("--slices", type=int, default=NUM_SLICES,
                        help=f"NUM_SLICES of the design (default {NUM_SLICES})")
    arguments = parser.parse_args(argv[1:])
    if arguments.slices not in (6, 8):
        parser.error("the design has 6 or 8 slices")
    unknown = [name for name in arguments.runs if name not in RUNS]
    if unknown:
        parser.error(f"unknown run {unknown[0]}")
    SLICES = arguments.slices
    STREAMS = 2 * SLICES
    for name in arguments.runs or list(RUNS):
        RUNS[name]()
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
