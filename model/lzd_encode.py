from dataclasses import dataclass

from lzd_model import (
    CMD_SHIFT,
    DELTA_BIT,
    FIELD_MASK,
    LIT_SHIFT,
    MAX_OUT_LEN,
    MIN_MATCH,
    OUT_SHIFT,
    pad8,
)

MAX_OFFSET = 4095
HASH_BITS = 14
HASH_MULTIPLIER = 2654435761


@dataclass(frozen=True)
class Step:
    literals: bytes
    offset: int = 0
    length: int = 0


# TOKEN AND HEADER BYTES
def extension(count):
    return bytes([255] * (count // 255) + [count % 255])


def token_bytes(literal_count, match_length=0, offset=0, match_field=None):
    literal_field = min(literal_count, 15)
    if match_field is None:
        match_field = min(match_length - MIN_MATCH, 15) if match_length else 0
    data = bytearray([literal_field << 4 | match_field])
    if literal_field == 15:
        data += extension(literal_count - 15)
    if match_length:
        data += (offset & 0xFFFF).to_bytes(2, "little")
        if match_field == 15:
            data += extension(match_length - MIN_MATCH - 15)
    return bytes(data)


def header_word(out_len, lit_len, cmd_len, delta=False, reserved=0):
    for value in (out_len, lit_len, cmd_len):
        if not 0 <= value <= FIELD_MASK:
            raise ValueError(f"header field value {value} does not fit 13 bits")
    word = out_len << OUT_SHIFT | lit_len << LIT_SHIFT | cmd_len << CMD_SHIFT
    if delta:
        word |= 1 << DELTA_BIT
    return word | reserved


def chunk_bytes(out_len, literals, commands, delta=False, lit_len=None, cmd_len=None, reserved=0):
    lit_len = len(literals) if lit_len is None else lit_len
    cmd_len = len(commands) if cmd_len is None else cmd_len
    word = header_word(out_len, lit_len, cmd_len, delta, reserved)

    # Streams are laid out at their declared lengths, so a header that claims more bytes than
    # the tokens use gets zero filler and one that claims fewer cuts the stream short.
    literal_stream = bytes(literals[:lit_len]).ljust(pad8(lit_len), b"\0")
    command_stream = bytes(commands[:cmd_len]).ljust(pad8(cmd_len), b"\0")
    return word.to_bytes(8, "little") + literal_stream + command_stream


# FORCED TOKENS
def build_streams(steps, delta=False, max_out_len=MAX_OUT_LEN):
    output = bytearray()
    literals = bytearray()
    commands = bytearray()
    last_offset = 0
    for index, step in enumerate(steps):
        final = index == len(steps) - 1
        if not step.length and not final:
            raise ValueError(f"step {index} has no match but is not the last")
        if step.length and not MIN_MATCH <= step.length:
            raise ValueError(f"step {index} match length {step.length} below {MIN_MATCH}")
        for value in step.literals:
            if delta and last_offset:
                literals.append((value - output[-last_offset]) & 255)
            else:
                literals.append(value)
            output.append(value)
        commands += token_bytes(len(step.literals), step.length, step.offset)
        if step.length:
            if not 1 <= step.offset <= min(len(output), MAX_OFFSET):
                raise ValueError(f"step {index} offset {step.offset} with {len(output)} bytes produced")
            for _ in range(step.length):
                output.append(output[-step.offset])
            last_offset = step.offset
    if not 1 <= len(output) <= max_out_len:
        raise ValueError(f"chunk output of {len(output)} bytes")
    return bytes(literals), bytes(commands), bytes(output)


def build_chunk(steps, delta=False):
    literals, commands, output = build_streams(steps, delta)
    return chunk_bytes(len(output), literals, commands, delta), output


# MATCH FINDER
def _hash(data, position):
    value = int.from_bytes(data[position:position + 4], "little")
    return ((value * HASH_MULTIPLIER) & 0xFFFFFFFF) >> (32 - HASH_BITS)


class _Matcher:
    def __init__(self, data, depth, max_offset):
        self.data = data
        self.depth = depth
        self.max_offset = max_offset
        self.head = {}
        self.chain = [-1] * len(data)
        self.inserted = 0

    def insert_until(self, position):
        limit = min(position, len(self.data) - 3)
        while self.inserted < limit:
            key = _hash(self.data, self.inserted)
            self.chain[self.inserted] = self.head.get(key, -1)
            self.head[key] = self.inserted
            self.inserted += 1

    def longest(self, position):
        data = self.data
        end = len(data)
        if position + MIN_MATCH > end:
            return 0, 0
        self.insert_until(position)
        best_length = 0
        best_offset = 0
        candidate = self.head.get(_hash(data, position), -1)
        tries = self.depth
        while candidate >= 0 and tries:
            offset = position - candidate
            if offset > self.max_offset:
                break
            if data[candidate + best_length:candidate + best_length + 1] == data[position + best_length:position + best_length + 1]:
                length = 0
                while position + length < end and data[candidate + length] == data[position + length]:
                    length += 1
                if length > best_length:
                    best_length = length
                    best_offset = offset
                    if position + length == end:
                        break
            candidate = self.chain[candidate]
            tries -= 1
        return best_length, best_offset


def parse(data, min_match=MIN_MATCH, lazy=True, depth=32, max_offset=MAX_OFFSET):
    if min_match < MIN_MATCH:
        raise ValueError(f"minimum match {min_match} below {MIN_MATCH}")
    matcher = _Matcher(bytes(data), depth, max_offset)
    steps = []
    literal_start = 0
    position = 0
    while position < len(data):
        length, offset = matcher.longest(position)
        if length >= min_match and lazy:
            next_length, next_offset = matcher.longest(position + 1)
            if next_length > length + 1:
                position += 1
                length = next_length
                offset = next_offset
        if length < min_match:
            position += 1
            continue
        steps.append(Step(bytes(data[literal_start:position]), offset, length))
        position += length
        literal_start = position
    if literal_start < len(data) or not steps:
        steps.append(Step(bytes(data[literal_start:])))
    return steps


# CHUNKS AND JOBS
def encode_chunk(data, delta=False, **options):
    chunk, output = build_chunk(parse(data, **options), delta)
    if output != bytes(data):
        raise AssertionError("encoder output differs from its input")
    return chunk


def split(data, sizes=MAX_OUT_LEN):
    if isinstance(sizes, int):
        sizes = [sizes] * ((len(data) + sizes - 1) // sizes)
    pieces = []
    start = 0
    for size in sizes:
        if start >= len(data):
            break
        pieces.append(bytes(data[start:start + size]))
        start += size
    if start < len(data):
        raise ValueError("chunk sizes do not cover the data")
    return pieces


def encode(data, sizes=MAX_OUT_LEN, delta=False, **options):
    source = bytearray()
    for index, piece in enumerate(split(data, sizes)):
        chunk_delta = delta(index) if callable(delta) else delta
        source += encode_chunk(piece, chunk_delta, **options)
    return bytes(source)
