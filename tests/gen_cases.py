#!/usr/bin/env python3
import argparse
import math
import random
import shutil
import struct
import sys
from dataclasses import dataclass
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import lzd_model as model
from lzd_encode import (
    Step,
    build_chunk,
    build_streams,
    chunk_bytes,
    encode,
    encode_chunk,
    parse,
    token_bytes,
)

ASSET_BYTES = 256 * 1024
MEDIUM_BYTES = 32 * 1024
ASSET_MIN_RATIO = 2.0
ASSET_MIN_BYTES_PER_TOKEN = 6.0
SIZE_LIMIT = 3 * 1000 * 1000


@dataclass
class Case:
    name: str
    source: bytes
    output: bytes
    revision: str = "base"
    cause: int = model.CAUSE_NONE
    fault: str = None
    workload: bool = False


class Job:
    def __init__(self):
        self.source = bytearray()
        self.output = bytearray()

    def steps(self, steps, delta=False):
        chunk, output = build_chunk(steps, delta)
        self.source += chunk
        self.output += output

    def data(self, data, delta=False, **options):
        self.source += encode_chunk(data, delta, **options)
        self.output += data

    def case(self, name, **fields):
        return Case(name, bytes(self.source), bytes(self.output), **fields)


# SYNTHETIC ASSET DATA
WORDS = (
    "iron steel silver golden ancient cursed blessed rusty heavy light sword axe bow staff "
    "shield helmet boots gloves ring amulet potion scroll key map torch arrow bolt herb ore "
    "gem restores health mana stamina grants bonus to strength agility wisdom fire frost "
    "poison damage resistance for seconds when equipped used by the of a an and with while "
    "in combat"
).split()


def wave(position, period, amplitude):
    # Integer sine approximation, so that the data does not depend on the host's libm.
    degrees = position * 360 // period % 360
    sign = 1
    if degrees >= 180:
        degrees -= 180
        sign = -1
    product = degrees * (180 - degrees)
    return sign * amplitude * 4 * product // (40500 - product)


def terrain_vertices(rng, width, depth):
    data = bytearray()
    phase = rng.randrange(90)
    for z in range(depth):
        for x in range(width):
            height = wave(x + phase, 90, 300) * wave(z + 32, 126, 256) // 256 + rng.randrange(8)
            normal_x = max(-127, min(127, -wave(x + phase + 22, 90, 40) // 2 * 2))
            normal_z = max(-127, min(127, wave(z, 126, 30) // 2 * 2))
            data += struct.pack("<hhhh", x * 64, height, z * 64, 0x7FFF)
            data += struct.pack("<bbbb", normal_x, 120, normal_z, 0)
            data += struct.pack("<HH", x * 512, z * 512)
            data += struct.pack("<bbbb", 127, 0, 0, 127)
            data += bytes((200, 180, 140, 255))
    return bytes(data)


def character_vertices(rng, rings, segments):
    data = bytearray()
    bones = rng.randint(3, 6)
    for ring in range(rings):
        radius = 307 + wave(ring, 16, 51)
        bone = ring * bones // rings
        for segment in range(segments):
            x = wave(segment * 4 + segments, segments * 4, radius) / 1024
            z = wave(segment * 4, segments * 4, radius) / 1024
            data += struct.pack("<fff", x, ring * 51 / 1024, z)
            data += struct.pack("<ff", segment / segments, ring / rings)
            data += bytes((bone, min(bone + 1, bones - 1), 0, 0, 192, 63, 0, 0))
    return bytes(data)


def triangle_indices(width, depth):
    data = bytearray()
    for z in range(depth - 1):
        for x in range(width - 1):
            corner = z * width + x
            data += struct.pack("<HHHHHH", corner, corner + width, corner + 1, corner + 1, corner + width, corner + width + 1)
    return bytes(data)


def bc1_blocks(rng, blocks_x, blocks_y):
    data = bytearray()
    regions = [(rng.randrange(0x10000), rng.randrange(0x10000)) for _ in range(4)]
    for block_y in range(blocks_y):
        for block_x in range(blocks_x):
            region = (block_x // 8 + block_y // 8) % 4
            color0, color1 = regions[region]
            if region == 3:
                data += struct.pack("<HHI", color0 ^ rng.randrange(4), color1, rng.getrandbits(32))
            elif region == 2:
                data += struct.pack("<HHI", (color0 + block_x) & 0xFFFF, (color1 + block_y) & 0xFFFF, 0x55AA55AA)
            else:
                data += struct.pack("<HHI", color0, color0, 0)
    return bytes(data)


def ui_pixels(rng, width, height):
    data = bytearray()
    fill = bytes(rng.randrange(256) for _ in range(3))
    center_x = width // 2
    center_y = height // 2
    radius = width // 3
    for y in range(height):
        for x in range(width):
            distance = math.isqrt(((x - center_x) ** 2 + (y - center_y) ** 2) * 256)
            if distance < (radius - 1) * 16:
                data += fill + b"\xff"
            elif distance < (radius + 1) * 16:
                data += fill + bytes((255 * ((radius + 1) * 16 - distance) // 32,))
            else:
                data += bytes(4)
    return bytes(data)


def string_table(rng, count):
    table = bytearray()
    text = bytearray()
    for index in range(count):
        key = f"item.{rng.choice(WORDS)}.{rng.choice(WORDS)}_{index % 16:02d}.name"
        value = " ".join(rng.choice(WORDS) for _ in range(rng.randint(2, 9))).capitalize()
        table += struct.pack("<II", 0x1000 + index, len(text))
        text += key.encode() + b"=" + value.encode() + b"\0"
    return bytes(table + text)


def asset_package(rng, size):
    parts = [
        terrain_vertices(rng, 64, 32),
        bc1_blocks(rng, 64, 64),
        character_vertices(rng, 32, 32),
        string_table(rng, 600),
        ui_pixels(rng, 64, 64),
        rng.randbytes(16384),
        terrain_vertices(rng, 64, 24),
        bc1_blocks(rng, 64, 64),
        triangle_indices(24, 24),
        ui_pixels(rng, 48, 48),
    ]
    data = b"".join(parts)
    if len(data) < size:
        raise ValueError(f"asset parts give {len(data)} bytes, below {size}")
    return data[:size]


def small_asset_package(rng, size):
    parts = [
        terrain_vertices(rng, 32, 16),
        bc1_blocks(rng, 32, 32),
        character_vertices(rng, 12, 16),
        string_table(rng, 100),
        ui_pixels(rng, 32, 32),
        rng.randbytes(2048),
    ]
    data = b"".join(parts)
    if len(data) < size:
        raise ValueError(f"asset parts give {len(data)} bytes, below {size}")
    return data[:size]


def mixed_data(rng, size):
    data = bytearray()
    while len(data) < size:
        kind = rng.randrange(6)
        if kind == 0:
            data += rng.randbytes(rng.randint(1, 600))
        elif kind == 1:
            data += bytes([rng.randrange(256)]) * rng.randint(1, 900)
        elif kind == 2:
            data += string_table(rng, rng.randint(5, 60))
        elif kind == 3:
            data += terrain_vertices(rng, rng.randint(4, 32), rng.randint(1, 8))
        elif kind == 4:
            data += bc1_blocks(rng, 8, rng.randint(1, 16))
        elif data:
            offset = rng.randint(1, min(len(data), 4000))
            for _ in range(rng.randint(4, 300)):
                data.append(data[-offset])
    return bytes(data[:size])


def varied_sizes(rng, total):
    sizes = []
    while sum(sizes) < total:
        band = rng.randrange(4)
        if band == 0:
            sizes.append(rng.randint(1, 16))
        elif band == 1:
            sizes.append(rng.randint(17, 512))
        elif band == 2:
            sizes.append(rng.randint(513, 4095))
        else:
            sizes.append(4096)
    return sizes


# DIRECTED CHUNKS
def random_steps(rng, first, offset_choice, total, literal_range=(0, 3), length_range=(4, 6)):
    steps = [first]
    produced = len(first.literals) + first.length
    while produced + literal_range[1] + length_range[1] < total:
        literals = rng.randint(*literal_range)
        length = rng.randint(*length_range)
        offset = offset_choice(produced + literals)
        steps.append(Step(rng.randbytes(literals), offset, length))
        produced += literals + length
    steps.append(Step(rng.randbytes(total - produced)))
    return steps


def offset_job(rng, offset):
    job = Job()
    steps = [Step(rng.randbytes(offset + 5), offset, 45)]
    for literals in range(1, 9):
        steps.append(Step(rng.randbytes(literals), offset, 4 + literals % 4))
    steps.append(Step(rng.randbytes(3), offset, 70))
    steps.append(Step(rng.randbytes(7)))
    job.steps(steps)

    job.steps([
        Step(rng.randbytes(offset + 2), offset, 100),
        Step(b"", offset, 4),
        Step(rng.randbytes(5), offset, 41),
        Step(b"", offset, 7),
    ])

    # one short and one long match starting at each byte lane
    steps = []
    produced = 0
    for length in [4 + lane for lane in range(8)] + [40 + 3 * lane for lane in range(8)]:
        lane = len(steps) % 8
        literals = (lane - produced) % 8
        if not steps:
            literals += (offset + 7) // 8 * 8
        steps.append(Step(rng.randbytes(literals), offset, length))
        produced += literals + length
    steps.append(Step(rng.randbytes(3)))
    job.steps(steps)
    return job


def good_chunk(job, rng):
    job.data(mixed_data(rng, rng.randint(200, 700)))


# CASE LIST
def offset_cases():
    cases = []
    for offset in (1, 2, 3, 4, 5, 6, 7, 8, 63, 64, 65):
        rng = random.Random(f"off{offset}")
        cases.append(offset_job(rng, offset).case(f"off{offset}"))

    # No chunk can hold a 4-byte match at an offset above 4092, and a 40-byte match needs an
    # offset of 4056 or less, because out_len is at most 4096.
    rng = random.Random("off4056")
    job = Job()
    job.steps([Step(rng.randbytes(2000), 1990, 56), Step(rng.randbytes(2000), 4056, 40)])
    job.steps([
        Step(rng.randbytes(4000), 3990, 4),
        Step(rng.randbytes(3), 4000, 5),
        Step(rng.randbytes(1), 4005, 4),
        Step(rng.randbytes(2), 4012, 6),
        Step(rng.randbytes(30), 4050, 41),
    ])
    cases.append(job.case("off4056"))

    rng = random.Random("off4092")
    job = Job()
    job.steps([Step(rng.randbytes(2000), 1000, 92), Step(rng.randbytes(2000), 4092, 4)])
    job.steps([Step(rng.randbytes(4080), 4070, 5), Step(rng.randbytes(3), 4088, 4), Step(rng.randbytes(4))])
    cases.append(job.case("off4092"))
    return cases


def size_cases():
    cases = []

    cases.append(Case("empty", b"", b""))

    rng = random.Random("lit4096")
    job = Job()
    for _ in range(3):
        job.steps([Step(rng.randbytes(4096))])
    cases.append(job.case("lit4096"))

    rng = random.Random("cmd_long")
    job = Job()
    steps = [Step(rng.randbytes(4), rng.randint(1, 4), 4)]
    produced = 8
    while produced < 4096:
        steps.append(Step(b"", rng.randint(1, min(produced, 64)), 4))
        produced += 4
    job.steps(steps)
    first = Step(rng.randbytes(8), rng.randint(1, 8), 4)
    job.steps(random_steps(rng, first, lambda produced: rng.randint(1, min(produced, 4095)), 4096))
    cases.append(job.case("cmd_long"))

    rng = random.Random("lengths")
    chunks = {
        1: lambda: [Step(rng.randbytes(1))],
        3: lambda: [Step(rng.randbytes(3))],
        7: lambda: [Step(rng.randbytes(3), 3, 4)],
        8: lambda: [Step(rng.randbytes(2), 2, 6)],
        9: lambda: [Step(rng.randbytes(1), 1, 4), Step(rng.randbytes(4))],
        4096: lambda: parse(mixed_data(rng, 4096)),
    }
    for length, make in chunks.items():
        job = Job()
        job.steps(make())
        cases.append(job.case(f"len{length}"))
    job = Job()
    for length in (1, 3, 7, 8, 9, 4096, 9, 8, 7, 3, 1):
        job.steps(chunks[length]())
    cases.append(job.case("lengths"))

    # one-chunk jobs of up to 16 write beats at any destination alignment
    rng = random.Random("short_jobs")
    for length in (44, 130, 300, 480):
        job = Job()
        job.steps(parse(mixed_data(rng, length)))
        cases.append(job.case(f"len{length}"))

    rng = random.Random("match_ext")
    job = Job()
    job.steps([
        Step(rng.randbytes(7), 5, 19),
        Step(rng.randbytes(3), 20, 18),
        Step(rng.randbytes(2), 9, 20),
        Step(rng.randbytes(1)),
    ])
    job.steps([
        Step(rng.randbytes(30), 30, 270),
        Step(rng.randbytes(4), 100, 274),
        Step(rng.randbytes(6), 1, 273),
        Step(rng.randbytes(2), 64, 275),
        Step(rng.randbytes(5)),
    ])
    job.steps([Step(rng.randbytes(96), 96, 4000)])
    job.steps([Step(rng.randbytes(1), 1, 4000), Step(rng.randbytes(95))])
    cases.append(job.case("match_ext"))

    rng = random.Random("lit_ext")
    job = Job()
    job.steps([
        Step(rng.randbytes(14), 3, 4),
        Step(rng.randbytes(15), 17, 5),
        Step(rng.randbytes(16), 40, 6),
        Step(rng.randbytes(269), 100, 4),
        Step(rng.randbytes(270), 7, 8),
        Step(rng.randbytes(524), 600, 10),
        Step(rng.randbytes(525), 1000, 4),
        Step(rng.randbytes(271)),
    ])
    job.steps([Step(rng.randbytes(4000), 3000, 81), Step(rng.randbytes(15))])
    job.steps([Step(rng.randbytes(10), 10, 10), Step(rng.randbytes(4076))])
    cases.append(job.case("lit_ext"))

    rng = random.Random("queue_short")
    job = Job()
    for _ in range(2):
        job.data(mixed_data(rng, 4096))
        for _ in range(30):
            job.data(mixed_data(rng, rng.randint(1, 48)))
    cases.append(job.case("queue_short"))
    return cases


def workload_cases():
    cases = []

    rng = random.Random("asset")
    data = asset_package(rng, ASSET_BYTES)
    cases.append(Case("asset", encode(data, 4096), data, workload=True))
    cases.append(Case("delta_asset_full", encode(data, 4096, delta=True), data, revision="delta", workload=True))

    rng = random.Random("mixed")
    data = mixed_data(rng, MEDIUM_BYTES)
    cases.append(Case("mixed", encode(data, varied_sizes(rng, len(data))), data, workload=True))

    rng = random.Random("delta_asset")
    data = small_asset_package(rng, MEDIUM_BYTES)
    source = encode(data, varied_sizes(rng, len(data)), delta=lambda index: index % 4 != 3)
    cases.append(Case("delta_asset", source, data, revision="delta", workload=True))
    return cases


def bad_case(name, chunk, fault, cause=model.CAUSE_MALFORMED):
    rng = random.Random(name)
    job = Job()
    good_chunk(job, rng)
    output = bytes(job.output)
    job.source += chunk(rng) if callable(chunk) else chunk
    return Case(name, bytes(job.source), output, cause=cause, fault=fault)


def token_output(token):
    return token[0] + (token[1] if len(token) > 1 else 0)


def token_chunk(rng, tokens, out_len=None, literal_count=None, commands_extra=b"", **fields):
    commands = b"".join(token_bytes(*token) for token in tokens) + commands_extra
    if literal_count is None:
        literal_count = sum(token[0] for token in tokens)
    if out_len is None:
        out_len = sum(token_output(token) for token in tokens)
    return chunk_bytes(out_len, rng.randbytes(literal_count), commands, **fields)


def malformed_cases():
    cases = []

    # header faults
    cases.append(bad_case("bad_hdr_out0", lambda rng: chunk_bytes(0, b"", bytes([0x10])), model.FAULT_OUT_LEN))

    def out4097(rng):
        literals, commands, output = build_streams(parse(mixed_data(rng, 4097)), max_out_len=4097)
        return chunk_bytes(len(output), literals, commands)
    cases.append(bad_case("bad_hdr_out4097", out4097, model.FAULT_OUT_LEN))

    cases.append(bad_case("bad_hdr_lit_len", lambda rng: chunk_bytes(20, rng.randbytes(21), token_bytes(20)), model.FAULT_LIT_LEN))
    cases.append(bad_case("bad_hdr_cmd0", lambda rng: chunk_bytes(16, rng.randbytes(16), b""), model.FAULT_CMD_LEN))

    def cmd4097(rng):
        literals, commands, output = build_streams([Step(rng.randbytes(20), 3, 40), Step(rng.randbytes(5))])
        return chunk_bytes(len(output), literals, commands + bytes(4097 - len(commands)))
    cases.append(bad_case("bad_hdr_cmd4097", cmd4097, model.FAULT_CMD_LEN))

    for bit in (13, 30, 47, 49, 63):
        def reserved(rng, bit=bit):
            literals, commands, output = build_streams([Step(rng.randbytes(12), 5, 30), Step(rng.randbytes(3))])
            return chunk_bytes(len(output), literals, commands, reserved=1 << bit)
        cases.append(bad_case(f"bad_hdr_reserved{bit}", reserved, model.FAULT_RESERVED))

    def delta_flag(rng):
        literals, commands, output = build_streams([Step(rng.randbytes(12), 2, 30), Step(rng.randbytes(9))], True)
        return chunk_bytes(len(output), literals, commands, delta=True)
    cases.append(bad_case("bad_hdr_delta_flag", delta_flag, model.FAULT_DELTA_FLAG))

    # offset faults
    cases.append(bad_case("bad_off0", lambda rng: token_chunk(rng, [(10, 8, 3), (4, 6, 0), (5,)]), model.FAULT_OFFSET_ZERO))
    cases.append(bad_case("bad_off_far", lambda rng: token_chunk(rng, [(10, 8, 3), (4, 6, 23), (5,)]), model.FAULT_OFFSET_FAR))
    cases.append(bad_case("bad_off_bit12", lambda rng: token_chunk(rng, [(10, 8, 3), (4, 6, 0x1000 | 7), (5,)]), model.FAULT_OFFSET_HIGH))
    cases.append(bad_case("bad_off_bit15", lambda rng: token_chunk(rng, [(10, 8, 3), (4, 6, 0x8000 | 7), (5,)]), model.FAULT_OFFSET_HIGH))
    cases.append(bad_case("bad_off4095", lambda rng: token_chunk(rng, [(4095, 4, 4095)], out_len=4096), model.FAULT_MATCH_PAST_END))

    # length and stream faults
    cases.append(bad_case("bad_match_end", lambda rng: token_chunk(rng, [(10, 8, 3), (4, 30, 9)], out_len=51), model.FAULT_MATCH_PAST_END))
    cases.append(bad_case("bad_lit_end", lambda rng: token_chunk(rng, [(10, 8, 3), (6,)], out_len=23), model.FAULT_LIT_PAST_END))
    cases.append(bad_case("bad_lit_short", lambda rng: token_chunk(rng, [(10, 8, 3), (4, 6, 5), (9,)], literal_count=22), model.FAULT_LIT_SHORT))

    def command_cut(tokens, cut):
        def make(rng):
            commands = b"".join(token_bytes(*token) for token in tokens)
            literal_count = sum(token[0] for token in tokens)
            out_len = sum(token_output(token) for token in tokens)
            return chunk_bytes(out_len, rng.randbytes(literal_count), commands[:len(commands) - cut])
        return make
    cases.append(bad_case("bad_cmd_short", command_cut([(10, 8, 3), (4, 6, 5), (3,)], 2), model.FAULT_CMD_SHORT))
    cases.append(bad_case("bad_cmd_short_ext", command_cut([(10, 8, 3), (4, 300, 5), (3,)], 2), model.FAULT_CMD_SHORT))
    cases.append(bad_case("bad_cmd_short_token", lambda rng: token_chunk(rng, [(10, 8, 3), (4, 6, 5)], out_len=40), model.FAULT_CMD_SHORT))
    cases.append(bad_case("bad_cmd_short_ext_offset", command_cut([(10, 8, 3), (20, 6, 5), (3,)], 2), model.FAULT_CMD_SHORT))
    cases.append(bad_case("bad_cmd_short_ext_end", command_cut([(10, 8, 3), (20, 6, 5), (3,)], 3), model.FAULT_CMD_SHORT))

    cases.append(bad_case("bad_cmd_left", lambda rng: token_chunk(rng, [(10, 8, 3), (4, 6, 5), (3,)], commands_extra=b"\0"), model.FAULT_CMD_LEFT))
    cases.append(bad_case("bad_cmd_left_token", lambda rng: token_chunk(rng, [(10, 8, 3), (4, 6, 5)], commands_extra=token_bytes(1)), model.FAULT_CMD_LEFT))
    cases.append(bad_case("bad_lit_left", lambda rng: token_chunk(rng, [(10, 8, 3), (4, 6, 5), (3,)], literal_count=18), model.FAULT_LIT_LEFT))
    cases.append(bad_case("bad_end_field", lambda rng: token_chunk(rng, [(10, 8, 3), (4, 0, 0, 3)], out_len=22), model.FAULT_END_FIELD))

    # The n-th chunk goes to engine n while every engine before it is still fetching 4096 literals,
    # so the fault names engine n.
    for engine in range(6):
        rng = random.Random(f"bad_engine{engine}")
        job = Job()
        for _ in range(engine):
            job.steps([Step(rng.randbytes(4096))])
        output = bytes(job.output)
        job.source += token_chunk(rng, [(10, 8, 3), (4, 6, 23), (5,)])
        cases.append(Case(f"bad_engine{engine}", bytes(job.source), output, cause=model.CAUSE_MALFORMED,
                          fault=model.FAULT_OFFSET_FAR))

    # source ends early
    def cut_chunk(rng, keep):
        chunk = encode_chunk(mixed_data(rng, 300))
        return chunk[:keep(chunk)]
    cases.append(bad_case("trunc_header", lambda rng: cut_chunk(rng, lambda chunk: 5), model.FAULT_SOURCE_HEADER, model.CAUSE_TRUNCATED))
    cases.append(bad_case("trunc_after_header", lambda rng: cut_chunk(rng, lambda chunk: 8), model.FAULT_SOURCE_STREAMS, model.CAUSE_TRUNCATED))
    cases.append(bad_case("trunc_literals", lambda rng: cut_chunk(rng, lambda chunk: 8 + 21), model.FAULT_SOURCE_STREAMS, model.CAUSE_TRUNCATED))

    def padding_cut(rng):
        literals, commands, output = build_streams([Step(rng.randbytes(12), 5, 18), Step(rng.randbytes(3))])
        if len(commands) % 8 == 0 or len(commands) % 8 > 5:
            raise ValueError("padding cut needs at least 3 padding bytes")
        return chunk_bytes(len(output), literals, commands)[:-2]
    cases.append(bad_case("trunc_padding", padding_cut, model.FAULT_SOURCE_STREAMS, model.CAUSE_TRUNCATED))

    rng = random.Random("trunc_first")
    chunk, output = build_chunk([Step(rng.randbytes(300), 100, 50), Step(rng.randbytes(20))])
    cases.append(Case("trunc_first", chunk[:len(chunk) // 2], b"", cause=model.CAUSE_TRUNCATED, fault=model.FAULT_SOURCE_STREAMS))
    return cases


def delta_cases():
    cases = []
    for offset in range(1, 8):
        rng = random.Random(f"delta_off{offset}")
        job = Job()
        steps = [
            Step(rng.randbytes(offset + 2), offset, 4 + offset),
            Step(rng.randbytes(24), offset, 5),
            Step(rng.randbytes(9), offset, 11),
            Step(rng.randbytes(17)),
        ]
        job.steps(steps, delta=True)

        # Every coded literal is 1, so each output byte is one more than the byte at the offset.
        head = bytes(range(0x10, 0x10 + offset))
        output = bytearray(head)
        for _ in range(4):
            output.append(output[-offset])
        for _ in range(16):
            output.append((output[-offset] + 1) & 255)
        job.steps([Step(head, offset, 4), Step(bytes(output[offset + 4:]))], delta=True)
        job.steps(steps, delta=False)
        cases.append(job.case(f"delta_off{offset}", revision="delta"))

    rng = random.Random("delta_start")
    job = Job()
    job.steps([Step(rng.randbytes(20), 5, 10), Step(rng.randbytes(12))], delta=True)
    job.steps([Step(rng.randbytes(40))], delta=True)
    job.steps([Step(rng.randbytes(9), 9, 30), Step(rng.randbytes(8), 3, 4), Step(rng.randbytes(20))], delta=True)
    cases.append(job.case("delta_start", revision="delta"))

    for offset in (8, 64, 65, 1000):
        rng = random.Random(f"delta_long{offset}")
        job = Job()
        first = Step(rng.randbytes(offset + 3), offset, 4)
        steps = random_steps(rng, first, lambda produced: offset, 4096, literal_range=(1, 30), length_range=(4, 40))
        job.steps(steps, delta=True)
        cases.append(job.case(f"delta_long{offset}", revision="delta"))
    return cases


# Engine 0 takes 2056 literals, engine 1 three one- and two-word chunks and
# engines 2, 3 and 0 then copy 4 KiB each from 1592 bytes back, so three
# engines write and read the window while the drain waits on engine 1. The
# testbench holds the write port and sweeps its release.
def bank_cases():
    rng = random.Random("last_write")
    job = Job()
    job.steps([Step(rng.randbytes(2056))])
    for words in (1, 2, 1):
        job.steps([Step(rng.randbytes(8 * words))])
    for _ in range(3):
        job.steps([Step(rng.randbytes(1592), 1592, 4096 - 1592)])
    return [job.case("last_write")]


# A one-chunk job of 24 source bytes, all in the first beat of its 64-byte
# block, so every read of the job holds nothing in its second beat. The job
# behind it has a literal chunk and a chunk with matches.
def owed_beat_cases():
    rng = random.Random("owed_beat")
    job = Job()
    job.steps([Step(rng.randbytes(2))])
    cases = [job.case("owed_first")]

    job = Job()
    job.steps([Step(rng.randbytes(40))])
    job.steps([
        Step(rng.randbytes(20), 7, 40),
        Step(rng.randbytes(12), 64, 60),
        Step(rng.randbytes(5), 100, 150),
        Step(rng.randbytes(13)),
    ])
    cases.append(job.case("owed_next"))
    return cases


def all_cases():
    return (offset_cases() + size_cases() + workload_cases() + malformed_cases() + delta_cases() + bank_cases() +
            owed_beat_cases())


# STATISTICS
def statistics(case, result):
    tokens = [token for chunk in result.results for token in chunk.tokens]
    matches = [token for token in tokens if token.length]
    match_bytes = sum(token.length for token in matches)
    near = [token for token in matches if token.offset <= 64]
    per_chunk = [len(chunk.output) / len(chunk.tokens) for chunk in result.results]
    return {
        "output": len(result.output),
        "source": len(case.source),
        "chunks": result.chunks,
        "ratio": len(result.output) / len(case.source),
        "tokens": len(tokens),
        "bytes_per_token": len(result.output) / len(tokens),
        "min_chunk_bytes_per_token": min(per_chunk),
        "near_offset_share": len(near) / len(matches),
        "near_offset_byte_share": sum(token.length for token in near) / match_bytes,
        "match_byte_share": match_bytes / len(result.output),
        "delta": delta_statistics(case, result) if case.revision == "delta" else None,
    }


# Literal bytes behind a match in delta chunks, by the last offset: under 8
# they run at the offset's rate, above 64 they read the window.
def delta_statistics(case, result):
    flags = []
    position = 0
    while position < len(case.source):
        header = model.parse_header(int.from_bytes(case.source[position:position + 8], "little"))
        flags.append(header.delta)
        position += header.size
    added = {"near": 0, "bypass": 0, "window": 0}
    runs = 0
    for delta, chunk in zip(flags, result.results):
        if not delta:
            continue
        last_offset = 0
        for token in chunk.tokens:
            if last_offset and token.literals:
                runs += 1
                band = "near" if last_offset < 8 else "bypass" if last_offset <= 64 else "window"
                added[band] += token.literals
            if token.length:
                last_offset = token.offset
    return {"delta_chunks": sum(flags), "chunks": len(flags), "split_tokens": runs, **added}


def print_statistics(name, stats):
    print(
        f"STATS {name}: {stats['output']} output bytes, {stats['source']} source bytes, "
        f"ratio {stats['ratio']:.2f}, {stats['chunks']} chunks, {stats['tokens']} tokens, "
        f"{stats['bytes_per_token']:.1f} bytes per token (lowest chunk {stats['min_chunk_bytes_per_token']:.1f}), "
        f"offsets <= 64 {100 * stats['near_offset_share']:.1f}% of matches "
        f"({100 * stats['near_offset_byte_share']:.1f}% of match bytes), "
        f"match bytes {100 * stats['match_byte_share']:.1f}% of output"
    )
    delta = stats["delta"]
    if delta:
        added = delta["near"] + delta["bypass"] + delta["window"]
        print(
            f"STATS {name}: {delta['delta_chunks']} of {delta['chunks']} chunks delta, "
            f"{delta['split_tokens']} tokens with literals after a match, {added} delta-added literal bytes "
            f"({delta['near']} behind offsets under 8, {delta['bypass']} at 8 to 64, {delta['window']} above 64)"
        )


# FILES
def write_case(directory, case, result):
    directory.mkdir(parents=True, exist_ok=True)
    files = {
        "source.hex": model.words_to_hex(case.source),
        "expect.hex": model.words_to_hex(result.output),
        "job.hex": "".join(f"{value:016x}\n" for value in (len(case.source), len(result.output), result.cause, result.chunks)),
    }
    for name, text in files.items():
        with open(directory / name, "w", newline="\n") as handle:
            handle.write(text)


def check_case(case, result):
    problems = []
    if result.cause != case.cause:
        problems.append(f"cause {result.cause}, intended {case.cause}")
    if result.fault != case.fault:
        problems.append(f"fault {result.fault!r}, intended {case.fault!r}")
    if result.output != case.output:
        problems.append("output differs from the builder's")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases")
    arguments = parser.parse_args()

    arguments.out.mkdir(parents=True, exist_ok=True)
    cases = all_cases()
    names = [case.name for case in cases]
    if len(set(names)) != len(names):
        sys.exit("duplicate case names")

    failures = 0
    for case in cases:
        result = model.decode_job(case.source, case.revision)
        problems = check_case(case, result)

        # Base cases must decode alike in the delta revision, apart from the delta flag case.
        if case.revision == "base" and case.name != "bad_hdr_delta_flag":
            other = model.decode_job(case.source, "delta")
            if (other.output, other.cause, other.chunks) != (result.output, result.cause, result.chunks):
                problems.append("revision delta decodes it differently")
        if case.name == "bad_hdr_delta_flag" and model.decode_job(case.source, "delta").cause != model.CAUSE_NONE:
            problems.append("revision delta does not accept it")

        if case.workload:
            stats = statistics(case, result)
            print_statistics(case.name, stats)
            if case.name in ("asset", "delta_asset_full"):
                if stats["ratio"] < ASSET_MIN_RATIO:
                    problems.append(f"ratio {stats['ratio']:.2f} below {ASSET_MIN_RATIO}")
                if stats["min_chunk_bytes_per_token"] < ASSET_MIN_BYTES_PER_TOKEN:
                    problems.append(f"a chunk at {stats['min_chunk_bytes_per_token']:.1f} bytes per token")
        if problems:
            failures += 1
            print(f"FAIL {case.name}: {'; '.join(problems)}")
            continue
        write_case(arguments.out / case.name, case, result)
        print(f"case {case.name:20s} {case.revision:5s} source {len(case.source):6d} output {len(result.output):6d} cause {result.cause} chunks {result.chunks:3d} {result.fault or ''}")

    # stale cases
    for directory in sorted(arguments.out.iterdir()):
        if directory.is_dir() and directory.name not in names and (directory / "job.hex").exists():
            shutil.rmtree(directory)
            print(f"removed stale case {directory.name}")

    total = sum(path.stat().st_size for path in arguments.out.rglob("*") if path.is_file())
    print(f"{len(cases)} cases, {total} bytes in {arguments.out}")
    if total > SIZE_LIMIT:
        failures += 1
        print(f"FAIL case files take {total} bytes, above {SIZE_LIMIT}")
    if failures:
        sys.exit(f"{failures} failures")


if __name__ == "__main__":
    main()
