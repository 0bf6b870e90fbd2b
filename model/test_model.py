import functools
import os
import random
import re
import shutil

import pytest

import gen_cases
from lfx_compiler import (CAP_IN, CAP_OPEN, ENTRY, PREV, SELF, SKIP, STRUCTURE_BASE, CompileError,
                          Tables, compile_fields, python_pattern, slot_state)
from lfx_model import (FLAG_CONVERT, FLAG_OVERLONG, FLAG_TLAST, Line, TileModel, convert,
                       pack_stream, record_beats, record_items, run_stream, split_lines)
from params import NFA_STATES

SIZES = (48, 56, 64, 72, 80)
CASES_FOLDER = os.path.join(gen_cases.ROOT, "tests", "cases")


def compare_with_re(tables, lines, tile=None):
    """Return the lines where the tile disagrees with the re module."""
    tile = tile or TileModel(dict(tables.table_writes()), tables.states)
    expressions = [re.compile(python_pattern(entry).encode(), re.DOTALL) for entry in tables.fields]
    mismatches = []
    for line in lines:
        results = tile.run(line)
        for number, expression in enumerate(expressions):
            match = expression.search(line)
            expected = (False, 0, 0)
            if match:
                group = next(name for name, value in match.groupdict().items() if value is not None)
                expected = (True, match.start(group), match.end(group))
            if results[number] != expected:
                mismatches.append((number, line, expected, results[number]))
    return mismatches


def mutate(rng, line, alphabet):
    data = bytearray(line)
    for _ in range(rng.randint(0, 4)):
        if data and rng.random() < 0.5:
            del data[rng.randrange(len(data))]
        else:
            data.insert(rng.randint(0, len(data)), rng.choice(alphabet))
    return bytes(data)


# compiler rejections

@pytest.mark.parametrize("pattern, message", [
    (r"a?b?(?P<f>c)", "two optional atoms in a row"),
    (r"(?P<f>a)x*\d?", "two optional atoms in a row"),
    (r"(?P<f>a?b)", "must begin with an atom that is not optional"),
    (r"(?P<f>a*)", "must begin with an atom that is not optional"),
    (r"(?P<f>a)(?P<f>b)", "only one capture group"),
    (r"a(?P<f>b|c)", "alternation inside a group"),
    (r"a{2}(?P<f>b)", "counted repetition"),
    (r"(?P<f>a+?)", "lazy, possessive or stacked"),
    (r"(?P<f>a++)", "lazy, possessive or stacked"),
    (r"\b(?P<f>a)", "unsupported escape"),
    (r"(?P<f>a)\1", "unsupported escape"),
    (r"x(?:a)(?P<f>b)", r"only \(\.\.\.\) and \(\?P<name>\.\.\.\) groups"),
    (r"(?i)(?P<f>a)", r"only \(\.\.\.\) and \(\?P<name>\.\.\.\) groups"),
    (r"a$(?P<f>b)", r"\$ is accepted only at the end"),
    (r"a^(?P<f>b)", r"\^ is accepted only at the start"),
    (r"(?P<f>a$)", r"\$ is accepted only at the end"),
    (r"(?P<f>a)+", "quantifiers on a group"),
    (r"(?P<f>(a))", "nested groups"),
    (r"[z-a](?P<f>b)", "bad range"),
    (r"[^\x00-\xff](?P<f>a)", "matches no byte"),
    (r"[\d-z](?P<f>a)", "range cannot start at a shorthand"),
    (r"[a-\d](?P<f>a)", "range cannot end at a shorthand"),
    (r"[[a]](?P<f>a)", "nested sets"),
    (r"[ab](?P<f>a", "unterminated capture group"),
    (r"[ab(?P<f>a)", "unterminated bracket class"),
    (r"(?P<f>)", "empty capture group"),
    (r"abc", "no capture group"),
    (r"a)(?P<f>b)", "unbalanced parenthesis"),
    (r"*(?P<f>a)", "nothing to repeat"),
    (r"(?P<g>a)", "differs from the field name"),
    ("(?P<f>\u00e9)", "only printable ASCII"),
    (r"(?P<f>a)|", "empty alternative"),
    (r"(?P<f>a)|(?P<f>b)|(?P<f>c)|(?P<f>d)|(?P<f>e)", "at most 4"),
    (r"(?P<f>\xZZ)", "needs two hex digits"),
])
def test_rejects(pattern, message):
    with pytest.raises(CompileError, match=message):
        compile_fields([("f", "string", pattern)])


def test_rejects_field_sets():
    with pytest.raises(CompileError, match="at most 8"):
        compile_fields([(f"f{number}", "string", f"(x{number})") for number in range(9)])
    with pytest.raises(CompileError, match="unique"):
        compile_fields([("f", "string", "(a)"), ("f", "string", "(b)")])
    with pytest.raises(CompileError, match="type must be"):
        compile_fields([("f", "float", "(a)")])
    with pytest.raises(CompileError, match="multiple of 8"):
        compile_fields([("f", "string", "(a)")], 60)
    with pytest.raises(CompileError, match="classes, at most 16"):
        compile_fields([("f", "string", "(" + "".join(chr(0x41 + index) for index in range(16)) + ")")])
    with pytest.raises(CompileError, match="cannot be placed|does not fit"):
        compile_fields([(f"f{number}", "string", "(" + "ab" * 4 + ")") for number in range(8)], 48)


def test_accepts_subset():
    accepted = [
        r"^\[?(?P<f>[A-Z]+)",
        r"(?P<f>\w+)/?$",
        r"k=-?(?P<f>\d+)x*y",
        r"(f)",
        r"\x41\.\t(?P<f>[^\s=]+)",
        r"[]a](?P<f>[a-]+)",
        r"(?P<f>a)|b(?P<f>c)|^(?P<f>d)|(?P<f>e)$",
    ]
    for pattern in accepted:
        compile_fields([("f", "string", pattern)])


# structure and layout

def test_structure_flags():
    tables = compile_fields([("f", "string", r"a?b(?P<f>c+)d?")], 64)
    placement = tables.placements[0]
    first = placement.first_state
    flags = tables.flags[first:first + 5]
    assert flags[0] == ENTRY
    assert flags[1] == ENTRY | PREV
    assert flags[2] == PREV | SELF | CAP_OPEN | CAP_IN
    assert flags[3] == PREV
    assert flags[4] == PREV | SELF | SKIP
    assert first + 4 == slot_state(0, placement.slot, 64)


def test_slot_formula():
    assert [slot_state(field, 0, 64) for field in range(8)] == [1, 3, 5, 7, 9, 11, 13, 15]
    assert slot_state(7, 3, 64) == 63
    assert [slot_state(field, 0, 48) for field in range(8)] == [1, 2, 4, 5, 7, 8, 10, 11]
    for states in SIZES:
        positions = [slot_state(field, slot, states) for field in range(8) for slot in range(4)]
        assert len(set(positions)) == 32
        assert min(positions) >= 0 and max(positions) == states - 1


@pytest.mark.parametrize("states", SIZES)
def test_table_words(states):
    tables = compile_fields(gen_cases.LOG_FIELDS, states)
    writes = tables.table_writes()
    words = [word for word, _ in writes]
    parts = (states + 31) // 32
    assert len(words) == len(set(words)) == 32 + 16 * parts + states // 4 + 1
    assert all(data >> 32 == 0 for _, data in writes)
    data = dict(writes)
    assert data[0x040 + 4 * 15 + parts - 1] >> (states - 32 * (parts - 1)) == 0
    assert max(word for word in words if word >= STRUCTURE_BASE and word < 0x180) == \
        STRUCTURE_BASE + states // 4 - 1


def test_ordered_alternatives_take_rising_slots():
    tables = compile_fields(gen_cases.DIRECTED_FIELDS, 48)
    for number in range(8):
        slots = [placement.slot for placement in tables.placements if placement.field == number]
        assert slots == sorted(slots)


# matching against the re module

def test_leftmost_greedy_example():
    tables = compile_fields([("file", "string", r"path=.+/(?P<file>\w+)")])
    tile = TileModel(dict(tables.table_writes()))
    assert tile.run(b"path=a/b/c")[0] == (True, 9, 10)


# drawn cases have no expression to compile or to give to re, and the tie
# cases come compiled with their alternatives pinned to chosen slots
COMPILED_CASES = sorted(name for name in gen_cases.CASES if name not in gen_cases.DRAWN_CASES)


def case_tables(name, states):
    fields, segments = gen_cases.case_fields_and_segments(name, states)
    if isinstance(fields, Tables):
        return fields, segments
    return compile_fields(fields, states), segments


@pytest.mark.parametrize("name", COMPILED_CASES)
def test_case_tables_against_re(name):
    rng = random.Random(name)
    tables, segments = case_tables(name, NFA_STATES)
    lines = [line for line in b"".join(data for data, _ in segments).split(b"\n") if len(line) <= 2048]
    lines = lines[:60]
    alphabet = sorted(set(b"".join(lines)) | set(b" =/@.-[]09afAFxz"))
    lines += [mutate(rng, rng.choice(lines), alphabet) for _ in range(200)]
    lines += [bytes(rng.choice(alphabet) for _ in range(rng.randint(0, 30))) for _ in range(200)]
    assert compare_with_re(tables, lines) == []


def test_classes_show_every_classifier_bit():
    tables, segments = gen_cases.case_classes(False, NFA_STATES)
    words = dict(tables.table_writes())
    tile = TileModel(words)
    for data, _ in segments:
        line = data[:-1]
        value = line[0]
        want = tile.run(line)
        for bit in range(4):
            flipped = dict(words)
            flipped[value // 8] ^= 1 << (4 * (value % 8) + bit)
            assert TileModel(flipped).run(line) != want, (value, bit)


def test_anchors_hold_back_every_anchored_edge():
    for on_slots in (False, True):
        tables, segments = gen_cases.case_anchors(on_slots, NFA_STATES)
        words = dict(tables.table_writes())
        unanchored = TileModel(words)
        unanchored.anchor_end_mask = 0
        tile = TileModel(words)
        lines = [data[:-1] for data, _ in segments]
        assert any(tile.run(line) != unanchored.run(line) for line in lines)


class SkipOverRepeat(TileModel):
    """A tile in which these states take the skip candidate over a repeat that is one ahead on the capture end."""

    def __init__(self, words, chosen):
        super().__init__(words)
        self.chosen = chosen

    def step(self, active, tags, offset, reach, close):
        new_active, new_tags = super().step(active, tags, offset, reach, close)
        for state in self.chosen:
            if close or not (new_active >> state & active >> state & active >> (state - 2) & 1):
                continue
            repeat, skipped = tags[state], tags[state - 2]
            if new_tags[state] == repeat and repeat[:2] == skipped[:2] and repeat[2] == skipped[2] + 1:
                new_tags[state] = skipped
        return new_active, new_tags


def test_repeats_decide_every_chain_at_both_places():
    tables, segments = gen_cases.case_repeats(NFA_STATES)
    words = dict(tables.table_writes())
    tile = TileModel(words)
    chains = [number for number in range(8) if tables.slot_word >> (4 * number) & 0xF]
    fourth = [slot_state(number, slot, NFA_STATES) - 1 for number in chains for slot in range(4)
              if tables.slot_word >> (4 * number + slot) & 1]
    changed = SkipOverRepeat(words, fourth)
    places = set()
    for data, _ in segments:
        line = data[:-1]
        want = tile.run(line)
        got = changed.run(line)
        assert all(want[number][0] and got[number] != want[number] for number in chains), line
        places.add((len(line) - 1) % 2)
    assert places == {0, 1}


ATOMS = ["a", "b", "1", "/", "=", ".", r"\w", r"\d", "[ab]", "[^a]", r"\s", r"\S", "[a1]", r"\W"]
QUANTIFIERS = ["", "", "?", "*", "+"]


def random_alternative(rng):
    def atoms(count):
        return "".join(rng.choice(ATOMS) + rng.choice(QUANTIFIERS) for _ in range(count))

    text = atoms(rng.randint(0, 3)) + "(" + atoms(rng.randint(1, 3)) + ")" + atoms(rng.randint(0, 2))
    if rng.random() < 0.2:
        text = "^" + text
    if rng.random() < 0.2:
        text += "$"
    return text


def test_random_expressions_against_re():
    rng = random.Random(7)
    accepted = 0
    while accepted < 250:
        pattern = "|".join(random_alternative(rng) for _ in range(rng.choice([1, 1, 2, 3])))
        try:
            tables = compile_fields([("f", "string", pattern)])
        except CompileError:
            continue
        accepted += 1
        lines = [bytes(rng.choice(b"ab1/= x") for _ in range(rng.randint(0, 14))) for _ in range(60)]
        assert compare_with_re(tables, lines) == [], pattern


def test_comparison_finds_a_broken_table():
    tables = compile_fields(gen_cases.DIRECTED_FIELDS)
    words = dict(tables.table_writes())
    placement = next(item for item in tables.placements if item.field == 2)
    state = slot_state(2, placement.slot, NFA_STATES) - 1
    words[STRUCTURE_BASE + state // 4] &= ~(SELF << (8 * (state % 4)))
    broken = TileModel(words)
    assert compare_with_re(tables, [b"path=a/b/cd", b"path=/x/yy"], broken)


# records

def test_convert():
    assert convert(b"12345", 1) == ((12345).to_bytes(2, "little"), False)
    assert convert(b"0", 1) == (b"\x00", False)
    assert convert(b"000000000000000000000000007", 1) == (b"\x07", False)
    assert convert(b"18446744073709551615", 1) == (b"\xff" * 8, False)
    assert convert(b"18446744073709551616", 1) == (b"\x00", True)
    assert convert(b"18446744073709551617", 1) == (b"\x01", True)
    assert convert(b"12a4", 1) == ((1204).to_bytes(2, "little"), True)
    assert convert(b"DeadBeef", 2) == (bytes.fromhex("efbeadde"), False)
    assert convert(b"ffffffffffffffff", 2) == (b"\xff" * 8, False)
    assert convert(b"10000000000000000", 2) == (b"\x00", True)
    assert convert(b"0x1F", 2) == (b"\x1f", True)
    assert convert(b"g", 2) == (b"\x00", True)
    for digits in range(1, 30):
        text = b"9" * digits
        assert len(convert(text, 1)[0]) <= digits
        assert len(convert(b"f" * digits, 2)[0]) <= digits


def decode(beat):
    tlast, tuser, tkeep, tdata = beat
    return tlast, tuser, tkeep, tdata.to_bytes(16, "little")


def test_record_packing_and_flags():
    assert record_beats([], FLAG_TLAST) == [(True, FLAG_TLAST, 0, 0)]
    items = [(0x41 + index, 3, index == 0) for index in range(16)]
    beats = record_beats(items, FLAG_CONVERT)
    assert len(beats) == 1 and beats[0][0] and beats[0][2] == 0xFFFF
    assert beats[0][1] == FLAG_CONVERT | int("3" * 15 + "b", 16)
    beats = record_beats(items + [(0x7A, 5, True)], FLAG_CONVERT)
    assert [beat[0] for beat in beats] == [False, True]
    assert beats[0][1] >> 64 == 0 and beats[1][1] == FLAG_CONVERT | 0xD
    assert beats[1][2] == 1 and beats[1][3] == 0x7A

    line = Line(b"k=7 n=abc", False)
    results = [(True, 2, 3), (True, 6, 9)] + [(False, 0, 0)] * 6
    items, flags = record_items(line, results, 0b0001)
    assert [item[1] for item in items] == [0, 1, 1, 1]
    assert [item[2] for item in items] == [True, True, False, False]
    assert bytes(item[0] for item in items) == b"\x07abc"
    assert flags == 0
    items, flags = record_items(line, [(True, 6, 9)] + [(False, 0, 0)] * 7, 0b01)
    assert flags == FLAG_CONVERT and [item[0] for item in items] == [0]

    items, flags = record_items(Line(b"z" * 2049, True), [(False, 0, 0)] * 8, 0)
    assert flags == FLAG_OVERLONG | FLAG_TLAST
    assert len(items) == 2049 and items[0] == (0x7A, 0, True) and items[1] == (0x7A, 0, False)


def test_equal_starts_leave_in_field_order():
    line = Line(b"abcd", False)
    results = [(False, 0, 0), (True, 1, 3), (True, 0, 2), (True, 1, 2)] + [(False, 0, 0)] * 4
    items, _ = record_items(line, results, 0)
    assert [(item[1], item[2]) for item in items] == [(2, True), (2, False), (1, True), (1, False),
                                                      (3, True)]


def test_line_splitting():
    beats = pack_stream([(b"\nab\ncd", "tlast"), (b"", "tlast"), (b"ef\n", "beat"), (b"", "tlast"),
                         (b"gh", "beat"), (b"", "tlast")])
    lines = split_lines(beats)
    assert [(line.data, line.tlast) for line in lines] == [
        (b"", False), (b"ab", False), (b"cd", True), (b"ef", False), (b"gh", True)]
    assert beats[1] == (True, 0, 0)
    with pytest.raises(ValueError):
        split_lines([(False, 0b101, 0)])


# vectors

@functools.lru_cache(maxsize=None)
def generated(name):
    return gen_cases.case_files(name, NFA_STATES)


def stale_files(folder):
    stale = []
    for name in gen_cases.CASES:
        for file_name, text in generated(name).items():
            path = os.path.join(folder, name, file_name)
            if not os.path.exists(path):
                stale.append(path)
                continue
            with open(path) as handle:
                if handle.read() != text:
                    stale.append(path)
    return stale


def test_committed_cases_are_fresh():
    assert stale_files(CASES_FOLDER) == [], "regenerate with: python3 model/gen_cases.py"


def test_freshness_check_finds_a_stale_file(tmp_path):
    folder = tmp_path / "cases"
    shutil.copytree(CASES_FOLDER, folder)
    path = folder / "fields" / "out.hex"
    rows = path.read_text().splitlines()
    rows[1] = rows[1][:-1] + ("0" if rows[1][-1] != "0" else "1")
    path.write_text("\n".join(rows) + "\n")
    assert stale_files(str(folder)) == [str(path)]


def read_hex(path, width):
    with open(path) as handle:
        rows = handle.read().splitlines()
    assert rows[0].startswith("// generated by model/gen_cases.py")
    assert rows[-1] == "F" * width
    values = []
    for row in rows[1:-1]:
        assert len(row) == width and re.fullmatch("[0-9A-F]+", row), row
        values.append(int(row, 16))
    return values


@pytest.mark.parametrize("name", sorted(gen_cases.CASES))
def test_vector_files(name):
    folder = os.path.join(CASES_FOLDER, name)
    writes = read_hex(os.path.join(folder, "tables.hex"), 12)
    addresses = [value >> 32 for value in writes]
    assert addresses[-1] == 0x0008
    assert all(0x1000 <= address <= 0x17FC and address % 4 == 0 for address in addresses[:-1])
    words = {((value >> 32) - 0x1000) >> 2: value & 0xFFFFFFFF for value in writes[:-1]}

    beats = [(bool(value >> 144 & 1), value >> 128 & 0xFFFF, value & ((1 << 128) - 1))
             for value in read_hex(os.path.join(folder, "in.hex"), 37)]
    assert all(value >> 145 == 0 for value in read_hex(os.path.join(folder, "in.hex"), 37))
    expected = []
    for result in run_stream(words, writes[-1] & 0xFFFF, beats):
        expected.extend(result.beats)

    outputs = read_hex(os.path.join(folder, "out.hex"), 55)
    got = [(bool(value >> 216 & 1), value >> 144 & ((1 << 72) - 1), value >> 128 & 0xFFFF,
            value & ((1 << 128) - 1)) for value in outputs]
    assert got == expected
    assert all(value >> 217 == 0 for value in outputs)

    record_open = False
    for tlast, tuser, tkeep, tdata in got:
        count = bin(tkeep).count("1")
        assert tkeep == (1 << count) - 1
        assert tdata >> (8 * count) == 0 and (tuser & ((1 << 64) - 1)) >> (4 * count) == 0
        assert tuser >> 67 == 0
        if not tlast:
            assert count == 16 and tuser >> 64 == 0
        elif count == 0:
            assert not record_open
        record_open = not tlast
    assert not record_open


@pytest.mark.parametrize("states", SIZES)
def test_cases_compile_at_every_size(states):
    for name in COMPILED_CASES:
        tables, _ = case_tables(name, states)
        if name == "workload":
            assert all(tables.flags), "the workload uses every state"
