import argparse
import random
import sys
from pathlib import Path

import lzd_model as model
from lzd_encode import Step, build_streams, encode, token_bytes

ROOT = Path(__file__).resolve().parents[1]
failures = []


def check(name, condition, detail=""):
    if condition:
        print(f"PASS {name}")
    else:
        failures.append(name)
        print(f"FAIL {name} {detail}".rstrip())


# HAND-BUILT CHUNKS
def raw_chunk(out_len, literals, commands, lit_len=None, cmd_len=None, extra=0):
    lit_len = len(literals) if lit_len is None else lit_len
    cmd_len = len(commands) if cmd_len is None else cmd_len
    word = out_len | lit_len << 16 | cmd_len << 32 | extra
    literal_stream = bytes(literals).ljust(model.pad8(len(literals)), b"\0")
    command_stream = bytes(commands).ljust(model.pad8(len(commands)), b"\0")
    return word.to_bytes(8, "little") + literal_stream + command_stream


GOOD = raw_chunk(12, b"ABCDEFGH", bytes([0x40, 4, 0, 0x40]))
GOOD_OUTPUT = b"ABCDABCDEFGH"


def random_data(rng, size):
    data = bytearray()
    while len(data) < size:
        kind = rng.randrange(3)
        if kind == 0 or not data:
            data += rng.randbytes(rng.randint(1, 80))
        elif kind == 1:
            data += bytes([rng.randrange(256)]) * rng.randint(1, 300)
        else:
            offset = rng.randint(1, min(len(data), 5000))
            for _ in range(rng.randint(4, 600)):
                data.append(data[-offset])
    return bytes(data[:size])


def random_sizes(rng, total):
    sizes = []
    while sum(sizes) < total:
        sizes.append(rng.choice((rng.randint(1, 20), rng.randint(1, 4096), 4096)))
    return sizes


# ROUND TRIPS
def test_round_trip():
    rng = random.Random("round trip")
    base_ok = True
    delta_ok = True
    cross_ok = True
    for trial in range(24):
        data = random_data(rng, rng.randint(1, 40000))
        sizes = random_sizes(rng, len(data))
        options = {"lazy": bool(trial % 2), "min_match": 4 + trial % 5, "depth": rng.choice((1, 8, 32))}

        source = encode(data, sizes, **options)
        result = model.decode_job(source, "base")
        base_ok &= result.output == data and result.cause == 0 and result.chunks == len(model_split(sizes, len(data)))
        other = model.decode_job(source, "delta")
        cross_ok &= other.output == data and other.cause == 0

        source = encode(data, sizes, delta=lambda index: index % 3 != 1, **options)
        result = model.decode_job(source, "delta")
        delta_ok &= result.output == data and result.cause == 0
        base = model.decode_job(source, "base")
        cross_ok &= base.cause == model.CAUSE_MALFORMED and base.fault == model.FAULT_DELTA_FLAG
    check("round trip, revision base", base_ok)
    check("round trip, revision delta with delta chunks", delta_ok)
    check("base streams decode alike in delta, delta chunks rejected in base", cross_ok)


def model_split(sizes, total):
    pieces = []
    start = 0
    for size in sizes:
        if start >= total:
            break
        pieces.append(size)
        start += size
    return pieces


# FORMAT DETAILS
def test_header_fields():
    header = model.parse_header(0x0001_0010_0020_0030)
    check("header fields", (header.out_len, header.lit_len, header.cmd_len, header.delta, header.reserved) == (0x30, 0x20, 0x10, True, 0))
    header = model.parse_header(1 << 13 | 1 << 29 | 1 << 45 | 1 << 63)
    check("header reserved bits", header.reserved == (1 << 13 | 1 << 29 | 1 << 45 | 1 << 63) and header.out_len == 0)


def test_extensions():
    expected = {
        (0, 18, 5): bytes([0x0E, 5, 0]),
        (0, 19, 5): bytes([0x0F, 5, 0, 0]),
        (0, 270, 1): bytes([0x0F, 1, 0, 251]),
        (0, 274, 1): bytes([0x0F, 1, 0, 255, 0]),
        (0, 4000, 1): bytes([0x0F, 1, 0]) + bytes([255] * 15) + bytes([156]),
        (14, 0, 0): bytes([0xE0]),
        (15, 0, 0): bytes([0xF0, 0]),
        (270, 0, 0): bytes([0xF0, 255, 0]),
        (4096, 0, 0): bytes([0xF0]) + bytes([255] * 16) + bytes([1]),
    }
    for arguments, value in expected.items():
        check(f"token bytes {arguments}", token_bytes(*arguments) == value, token_bytes(*arguments).hex())


def test_good_chunk():
    result = model.decode_job(GOOD)
    check("hand-built good chunk", result.output == GOOD_OUTPUT and result.cause == 0 and result.chunks == 1)
    result = model.decode_job(b"")
    check("empty source", result.output == b"" and result.cause == 0 and result.chunks == 0)


def test_overlap_copy():
    source = raw_chunk(10, b"xy", bytes([0x24, 2, 0]))
    check("match longer than its offset", model.decode_job(source).output == b"xyxyxyxyxy")


def test_delta():
    # match of offset 1 on 0x10, then eight coded literals of 1
    source = raw_chunk(13, bytes([0x10] + [1] * 8), bytes([0x10, 1, 0, 0x80]), extra=1 << 48)
    result = model.decode_job(source, "delta")
    check("delta literals after offset 1", result.output == bytes([0x10] * 5 + list(range(0x11, 0x19))), result.output.hex())

    source = raw_chunk(10, bytes([5, 6, 7, 1, 1, 1]), bytes([0x30, 2, 0, 0x30]), extra=1 << 48)
    result = model.decode_job(source, "delta")
    check("delta literals after offset 2", result.output == bytes([5, 6, 7, 6, 7, 6, 7, 7, 8, 8]), result.output.hex())

    source = raw_chunk(9, bytes([5, 6, 7, 8, 9]), bytes([0x50, 5, 0]), extra=1 << 48)
    result = model.decode_job(source, "delta")
    check("delta literals before the first match", result.output == bytes([5, 6, 7, 8, 9, 5, 6, 7, 8]))

    literals, commands, output = build_streams([Step(b"\x10", 1, 4), Step(bytes(range(0x11, 0x19)))], True)
    check("delta encoder codes the review example", literals == bytes([0x10] + [1] * 8) and output[-1] == 0x18)


# MALFORMED CHUNKS
def malformed_chunks():
    delta = 1 << 48
    return [
        ("out_len 0", raw_chunk(0, b"", bytes([0x10])), model.FAULT_OUT_LEN),
        ("out_len 4097", raw_chunk(4097, b"A" * 8, bytes([0x80])), model.FAULT_OUT_LEN),
        ("lit_len above out_len", raw_chunk(8, b"A" * 9, bytes([0x80])), model.FAULT_LIT_LEN),
        ("cmd_len 0", raw_chunk(8, b"A" * 8, b""), model.FAULT_CMD_LEN),
        ("cmd_len 4097", raw_chunk(8, b"A" * 8, bytes([0x80]) + bytes(4096)), model.FAULT_CMD_LEN),
        ("reserved bit 13", raw_chunk(8, b"A" * 8, bytes([0x80]), extra=1 << 13), model.FAULT_RESERVED),
        ("reserved bit 63", raw_chunk(8, b"A" * 8, bytes([0x80]), extra=1 << 63), model.FAULT_RESERVED),
        ("delta flag in base", raw_chunk(8, b"A" * 8, bytes([0x80]), extra=delta), model.FAULT_DELTA_FLAG),
        ("offset zero", raw_chunk(12, b"A" * 8, bytes([0x40, 0, 0, 0x40])), model.FAULT_OFFSET_ZERO),
        ("offset above produced", raw_chunk(12, b"A" * 8, bytes([0x40, 5, 0, 0x40])), model.FAULT_OFFSET_FAR),
        ("offset bit 12", raw_chunk(12, b"A" * 8, bytes([0x40, 4, 0x10, 0x40])), model.FAULT_OFFSET_HIGH),
        ("offset bit 15", raw_chunk(12, b"A" * 8, bytes([0x40, 4, 0x80, 0x40])), model.FAULT_OFFSET_HIGH),
        ("match passes out_len", raw_chunk(12, b"A" * 8, bytes([0x45, 4, 0, 0x40])), model.FAULT_MATCH_PAST_END),
        ("literal run passes out_len", raw_chunk(12, b"A" * 9, bytes([0x40, 4, 0, 0x50])), model.FAULT_LIT_PAST_END),
        ("literal stream runs out", raw_chunk(12, b"A" * 7, bytes([0x40, 4, 0, 0x40])), model.FAULT_LIT_SHORT),
        ("command stream runs out in an offset", raw_chunk(12, b"A" * 8, bytes([0x40, 4])), model.FAULT_CMD_SHORT),
        ("command stream runs out before a token", raw_chunk(12, b"A" * 8, bytes([0x40, 4, 0])), model.FAULT_CMD_SHORT),
        ("command stream runs out in an extension", raw_chunk(300, b"A" * 8, bytes([0x4F, 4, 0, 255])), model.FAULT_CMD_SHORT),
        ("command bytes left over", raw_chunk(12, b"A" * 8, bytes([0x40, 4, 0, 0x40, 0])), model.FAULT_CMD_LEFT),
        ("literal bytes left over", raw_chunk(12, b"A" * 9, bytes([0x40, 4, 0, 0x40])), model.FAULT_LIT_LEFT),
        ("match field on the ending token", raw_chunk(12, b"A" * 8, bytes([0x40, 4, 0, 0x41])), model.FAULT_END_FIELD),
    ]


def test_malformed():
    covered = set()
    for name, chunk, fault in malformed_chunks():
        result = model.decode_job(GOOD + chunk, "base")
        ok = result.cause == model.CAUSE_MALFORMED and result.fault == fault and result.output == GOOD_OUTPUT and result.chunks == 2
        check(f"malformed: {name}", ok, f"cause {result.cause} fault {result.fault!r}")
        covered.add(fault)
    chunk_faults = {value for key, value in vars(model).items() if key.startswith("FAULT_") and not key.startswith("FAULT_SOURCE")}
    check("every chunk fault has a bad chunk", chunk_faults == covered, str(chunk_faults - covered))

    result = model.decode_job(raw_chunk(8, b"A" * 8, bytes([0x80]), extra=1 << 48), "delta")
    check("delta flag accepted in delta", result.cause == 0 and result.output == b"A" * 8)


def test_truncated():
    cuts = [
        ("inside a header", GOOD + GOOD[:5], model.FAULT_SOURCE_HEADER),
        ("after a header", GOOD + GOOD[:8], model.FAULT_SOURCE_STREAMS),
        ("inside the literal stream", GOOD + GOOD[:12], model.FAULT_SOURCE_STREAMS),
        ("inside the command padding", GOOD + GOOD[:-1], model.FAULT_SOURCE_STREAMS),
        ("inside the first chunk", GOOD[:20], model.FAULT_SOURCE_STREAMS),
    ]
    for name, source, fault in cuts:
        result = model.decode_job(source)
        expected_output = GOOD_OUTPUT if len(source) > len(GOOD) else b""
        ok = result.cause == model.CAUSE_TRUNCATED and result.fault == fault and result.output == expected_output
        check(f"source ends {name}", ok, f"cause {result.cause} fault {result.fault!r}")


def test_hex():
    data = bytes(range(1, 20))
    text = model.words_to_hex(data)
    lines = text.splitlines()
    check("hex packing", lines[0] == "0807060504030201" and lines[2] == "0000000000131211" and model.hex_to_words(text, 19) == data)
    check("hex of no bytes", model.words_to_hex(b"") == "0000000000000000\n")


# CASE FILES
def case_problems(directory, expect_override=None):
    problems = []
    job_lines = (directory / "job.hex").read_text().splitlines()
    if len(job_lines) != 4 or any(len(line) != 16 for line in job_lines):
        return ["job.hex is not four words"]
    source_length, output_length, cause, chunks = (int(line, 16) for line in job_lines)
    source = model.hex_to_words((directory / "source.hex").read_text(), source_length)
    expect_text = expect_override if expect_override is not None else (directory / "expect.hex").read_text()
    expected = model.hex_to_words(expect_text, output_length)
    for name in ("source.hex", "expect.hex", "job.hex"):
        first = (directory / name).read_text().split("\n", 1)[0]
        if len(first) != 16 or any(digit not in "0123456789abcdef" for digit in first):
            problems.append(f"{name} first line {first!r}")

    revision = "delta" if directory.name.startswith("delta_") else "base"
    result = model.decode_job(source, revision)
    if result.output != expected:
        problems.append("output differs from expect.hex")
    if result.cause != cause:
        problems.append(f"cause {result.cause}, job.hex {cause}")
    if result.chunks != chunks:
        problems.append(f"chunks {result.chunks}, job.hex {chunks}")
    return problems


def case_directories(cases):
    if not cases.is_dir():
        return []
    return sorted(path for path in cases.iterdir() if path.is_dir())


def test_cases(cases):
    directories = case_directories(cases)
    check(f"case files present in {cases}", bool(directories))
    for directory in directories:
        problems = case_problems(directory)
        check(f"case {directory.name}", not problems, "; ".join(problems))


def test_wrong_expectation(cases):
    directories = case_directories(cases)
    if not directories:
        check("wrong expected output is caught", False, "no case to try")
        return
    directory = directories[0]
    lines = (directory / "expect.hex").read_text().splitlines()
    lines[0] = f"{int(lines[0], 16) ^ 1:016x}"
    problems = case_problems(directory, "\n".join(lines) + "\n")
    check(f"wrong expected output is caught ({directory.name})", problems == ["output differs from expect.hex"], str(problems))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", type=Path, default=ROOT / "tests" / "cases")
    arguments = parser.parse_args()

    test_header_fields()
    test_extensions()
    test_good_chunk()
    test_overlap_copy()
    test_delta()
    test_malformed()
    test_truncated()
    test_hex()
    test_round_trip()
    test_cases(arguments.cases)
    test_wrong_expectation(arguments.cases)

    if failures:
        print(f"{len(failures)} FAILED")
        sys.exit(1)
    print("all passed")


if __name__ == "__main__":
    main()
