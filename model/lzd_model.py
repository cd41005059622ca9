from dataclasses import dataclass, field

CAUSE_NONE = 0
CAUSE_MALFORMED = 3
CAUSE_TRUNCATED = 4

REVISIONS = ("base", "delta")

MAX_OUT_LEN = 4096
MAX_CMD_LEN = 4096
MIN_MATCH = 4

# HEADER FIELDS
FIELD_MASK = 0x1FFF
OUT_SHIFT = 0
LIT_SHIFT = 16
CMD_SHIFT = 32
DELTA_BIT = 48
USED_MASK = (FIELD_MASK << OUT_SHIFT) | (FIELD_MASK << LIT_SHIFT) | (FIELD_MASK << CMD_SHIFT) | (1 << DELTA_BIT)
RESERVED_MASK = ((1 << 64) - 1) & ~USED_MASK

# FAULTS
FAULT_RESERVED = "reserved header bit set"
FAULT_OUT_LEN = "out_len not in 1 to 4096"
FAULT_LIT_LEN = "lit_len above out_len"
FAULT_CMD_LEN = "cmd_len not in 1 to 4096"
FAULT_DELTA_FLAG = "delta flag in revision base"
FAULT_END_FIELD = "match field set on the ending token"
FAULT_OFFSET_HIGH = "offset bits 15:12 set"
FAULT_OFFSET_ZERO = "offset zero"
FAULT_OFFSET_FAR = "offset above bytes produced"
FAULT_LIT_PAST_END = "literal run passes out_len"
FAULT_MATCH_PAST_END = "match passes out_len"
FAULT_LIT_SHORT = "literal stream runs out"
FAULT_CMD_SHORT = "command stream runs out"
FAULT_CMD_LEFT = "command bytes left over"
FAULT_LIT_LEFT = "literal bytes left over"
FAULT_SOURCE_HEADER = "source ends inside a header"
FAULT_SOURCE_STREAMS = "source ends inside the chunk streams"


def pad8(count):
    return (count + 7) & ~7


@dataclass(frozen=True)
class Header:
    out_len: int
    lit_len: int
    cmd_len: int
    delta: bool
    reserved: int

    @property
    def size(self):
        return 8 + pad8(self.lit_len) + pad8(self.cmd_len)


def parse_header(word):
    return Header(
        out_len=(word >> OUT_SHIFT) & FIELD_MASK,
        lit_len=(word >> LIT_SHIFT) & FIELD_MASK,
        cmd_len=(word >> CMD_SHIFT) & FIELD_MASK,
        delta=bool((word >> DELTA_BIT) & 1),
        reserved=word & RESERVED_MASK,
    )


def header_fault(header, revision="base"):
    if revision not in REVISIONS:
        raise ValueError(f"unknown revision {revision}")
    if header.reserved:
        return FAULT_RESERVED
    if not 1 <= header.out_len <= MAX_OUT_LEN:
        return FAULT_OUT_LEN
    if header.lit_len > header.out_len:
        return FAULT_LIT_LEN
    if not 1 <= header.cmd_len <= MAX_CMD_LEN:
        return FAULT_CMD_LEN
    if header.delta and revision == "base":
        return FAULT_DELTA_FLAG
    return None


@dataclass(frozen=True)
class Token:
    literals: int
    offset: int
    length: int


@dataclass
class ChunkResult:
    output: bytes
    fault: str = None
    tokens: list = field(default_factory=list)


class Malformed(Exception):
    pass


class _Reader:
    def __init__(self, data, limit, fault):
        self.data = data
        self.limit = limit
        self.fault = fault
        self.position = 0

    def byte(self):
        if self.position >= self.limit:
            raise Malformed(self.fault)
        value = self.data[self.position]
        self.position += 1
        return value

    def extension(self):
        total = 0
        while True:
            value = self.byte()
            total += value
            if value != 255:
                return total


def decode_chunk(header, literals, commands, revision="base"):
    fault = header_fault(header, revision)
    if fault:
        return ChunkResult(b"", fault)

    output = bytearray()
    tokens = []
    literal_reader = _Reader(literals, header.lit_len, FAULT_LIT_SHORT)
    command_reader = _Reader(commands, header.cmd_len, FAULT_CMD_SHORT)
    last_offset = 0
    try:
        while True:
            # token byte and literal run
            token = command_reader.byte()
            run = token >> 4
            field_value = token & 15
            if run == 15:
                run += command_reader.extension()
            if len(output) + run > header.out_len:
                raise Malformed(FAULT_LIT_PAST_END)
            if literal_reader.position + run > header.lit_len:
                raise Malformed(FAULT_LIT_SHORT)
            for _ in range(run):
                value = literal_reader.byte()
                if header.delta and last_offset:
                    value = (value + output[-last_offset]) & 255
                output.append(value)

            # chunk end after literals
            if len(output) == header.out_len:
                if field_value:
                    raise Malformed(FAULT_END_FIELD)
                tokens.append(Token(run, 0, 0))
                break

            # offset and match
            offset = command_reader.byte()
            offset |= command_reader.byte() << 8
            if offset & 0xF000:
                raise Malformed(FAULT_OFFSET_HIGH)
            if offset == 0:
                raise Malformed(FAULT_OFFSET_ZERO)
            if offset > len(output):
                raise Malformed(FAULT_OFFSET_FAR)
            length = field_value + MIN_MATCH
            if field_value == 15:
                length += command_reader.extension()
            if len(output) + length > header.out_len:
                raise Malformed(FAULT_MATCH_PAST_END)
            for _ in range(length):
                output.append(output[-offset])
            last_offset = offset
            tokens.append(Token(run, offset, length))
            if len(output) == header.out_len:
                break

        # stream ends
        if command_reader.position != header.cmd_len:
            raise Malformed(FAULT_CMD_LEFT)
        if literal_reader.position != header.lit_len:
            raise Malformed(FAULT_LIT_LEFT)
    except Malformed as error:
        return ChunkResult(bytes(output), str(error), tokens)
    return ChunkResult(bytes(output), None, tokens)


@dataclass
class JobResult:
    output: bytes
    cause: int
    fault: str
    chunks: int
    results: list


def decode_job(source, revision="base"):
    output = bytearray()
    results = []
    position = 0
    chunks = 0
    while position < len(source):
        chunks += 1

        # header
        if len(source) - position < 8:
            return JobResult(bytes(output), CAUSE_TRUNCATED, FAULT_SOURCE_HEADER, chunks, results)
        header = parse_header(int.from_bytes(source[position:position + 8], "little"))
        fault = header_fault(header, revision)
        if fault:
            return JobResult(bytes(output), CAUSE_MALFORMED, fault, chunks, results)
        if position + header.size > len(source):
            return JobResult(bytes(output), CAUSE_TRUNCATED, FAULT_SOURCE_STREAMS, chunks, results)

        # streams
        literal_start = position + 8
        command_start = literal_start + pad8(header.lit_len)
        literals = source[literal_start:literal_start + header.lit_len]
        commands = source[command_start:command_start + header.cmd_len]
        result = decode_chunk(header, literals, commands, revision)
        results.append(result)
        if result.fault:
            return JobResult(bytes(output), CAUSE_MALFORMED, result.fault, chunks, results)
        output += result.output
        position += header.size
    return JobResult(bytes(output), CAUSE_NONE, None, chunks, results)


# CASE FILES
def words_to_hex(data):
    padded = bytes(data) + bytes(-len(data) % 8)
    if not padded:
        padded = bytes(8)
    lines = []
    for start in range(0, len(padded), 8):
        lines.append(f"{int.from_bytes(padded[start:start + 8], 'little'):016x}\n")
    return "".join(lines)


def hex_to_words(text, length):
    data = bytearray()
    for line in text.splitlines():
        line = line.strip()
        if not line:
            continue
        if len(line) != 16:
            raise ValueError(f"word line of {len(line)} digits: {line!r}")
        data += int(line, 16).to_bytes(8, "little")
    if length > len(data):
        raise ValueError(f"length {length} above the {len(data)} bytes of the file")
    return bytes(data[:length])
