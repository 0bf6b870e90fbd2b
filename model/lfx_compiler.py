import argparse
import json
import sys
from dataclasses import dataclass, field

from params import NFA_STATES

MAX_FIELDS = 8
MAX_ALTERNATIVES = 4
MAX_CLASSES = 16

FIELD_TYPES = {"string": 0, "decimal": 1, "hex": 2}

PREV = 0x01
SELF = 0x02
SKIP = 0x04
ENTRY = 0x08
ANCHOR_START = 0x10
ANCHOR_END = 0x20
CAP_OPEN = 0x40
CAP_IN = 0x80

CLASSIFIER_BASE = 0x000
REACH_BASE = 0x040
STRUCTURE_BASE = 0x100
SLOT_WORD = 0x180

ALL_BYTES = frozenset(range(256))
DIGITS = frozenset(range(0x30, 0x3A))
WORD = frozenset(DIGITS | set(range(0x41, 0x5B)) | set(range(0x61, 0x7B)) | {0x5F})
SPACE = frozenset({0x20, 0x09, 0x0A, 0x0B, 0x0C, 0x0D})
SHORTHAND = {
    "d": DIGITS,
    "w": WORD,
    "s": SPACE,
    "D": ALL_BYTES - DIGITS,
    "W": ALL_BYTES - WORD,
    "S": ALL_BYTES - SPACE,
}
CONTROL_ESCAPES = {"n": 0x0A, "t": 0x09, "r": 0x0D, "f": 0x0C, "v": 0x0B}


class CompileError(ValueError):
    pass


@dataclass
class Atom:
    bytes: frozenset
    quantifier: str
    text: str

    @property
    def optional(self):
        return self.quantifier in ("?", "*")

    @property
    def repeats(self):
        return self.quantifier in ("*", "+")


@dataclass
class Alternative:
    text: str
    atoms: list
    capture_first: int
    capture_last: int
    anchor_start: bool
    anchor_end: bool
    capture_offset: int
    capture_header: str


@dataclass
class Field:
    name: str
    kind: str
    pattern: str
    alternatives: list = field(default_factory=list)


@dataclass
class Placement:
    field: int
    alternative: int
    slot: int
    first_state: int


def slot_state(field_number, slot, states):
    quarter = states // 4
    return slot * quarter + quarter - 1 - ((7 - field_number) * states) // 32


def check_states(states):
    if states % 8 or not 48 <= states <= 80:
        raise CompileError(f"NFA_STATES must be a multiple of 8 from 48 to 80, not {states}")


# pattern parsing

def split_alternatives(pattern):
    parts = []
    depth = 0
    in_class = False
    start = 0
    index = 0
    while index < len(pattern):
        char = pattern[index]
        if char == "\\":
            index += 2
            continue
        if in_class:
            if char == "]" and index > class_open:
                in_class = False
        elif char == "[":
            in_class = True
            class_open = index + 1
            if pattern[index + 1:index + 2] == "^":
                class_open += 1
        elif char == "(":
            depth += 1
        elif char == ")":
            depth -= 1
        elif char == "|":
            if depth:
                raise CompileError(f"alternation inside a group is not supported: {pattern!r}")
            parts.append(pattern[start:index])
            start = index + 1
        index += 1
    parts.append(pattern[start:])
    return parts


class AlternativeParser:
    def __init__(self, text, name):
        self.text = text
        self.name = name
        self.pos = 0

    def fail(self, message):
        raise CompileError(f"{message} at offset {self.pos} of {self.text!r}")

    def peek(self, length=1):
        return self.text[self.pos:self.pos + length]

    def escape_byte(self):
        # after the backslash, outside the shorthand classes
        char = self.peek()
        if not char:
            self.fail("pattern ends in a backslash")
        if char in CONTROL_ESCAPES:
            self.pos += 1
            return CONTROL_ESCAPES[char]
        if char == "x":
            digits = self.text[self.pos + 1:self.pos + 3]
            if len(digits) != 2 or any(d not in "0123456789abcdefABCDEF" for d in digits):
                self.fail("\\x needs two hex digits")
            self.pos += 3
            return int(digits, 16)
        if char.isalnum():
            self.fail(f"unsupported escape \\{char}")
        if ord(char) > 0x7E:
            self.fail("only ASCII characters are accepted")
        self.pos += 1
        return ord(char)

    def literal_byte(self):
        char = self.peek()
        if ord(char) > 0x7E or ord(char) < 0x20:
            self.fail("only printable ASCII characters are accepted, use \\xHH")
        self.pos += 1
        return ord(char)

    def bracket(self):
        self.pos += 1
        negate = False
        if self.peek() == "^":
            negate = True
            self.pos += 1
        members = set()
        first = True
        while True:
            char = self.peek()
            if not char:
                self.fail("unterminated bracket class")
            if char == "]" and not first:
                self.pos += 1
                break
            if char == "[" or self.peek(2) in ("&&", "||", "~~", "--"):
                self.fail("nested sets and set operations are not supported")
            first = False
            if char == "\\":
                self.pos += 1
                letter = self.peek()
                if letter in SHORTHAND:
                    self.pos += 1
                    if self.peek() == "-" and self.peek(2) != "-]":
                        self.fail("a range cannot start at a shorthand class")
                    members |= SHORTHAND[letter]
                    continue
                low = self.escape_byte()
            else:
                low = self.literal_byte()
            if self.peek() == "-" and self.text[self.pos + 1:self.pos + 2] not in ("]", ""):
                self.pos += 1
                if self.peek() == "\\":
                    self.pos += 1
                    if self.peek() in SHORTHAND:
                        self.fail("a range cannot end at a shorthand class")
                    high = self.escape_byte()
                else:
                    high = self.literal_byte()
                if high < low:
                    self.fail("bad range in bracket class")
                members |= set(range(low, high + 1))
            else:
                members.add(low)
        result = ALL_BYTES - members if negate else frozenset(members)
        if not result:
            self.fail("bracket class matches no byte")
        return frozenset(result)

    def atom(self):
        start = self.pos
        char = self.peek()
        if char == ".":
            self.pos += 1
            members = ALL_BYTES
        elif char == "[":
            members = self.bracket()
        elif char == "\\":
            self.pos += 1
            letter = self.peek()
            if letter in SHORTHAND:
                self.pos += 1
                members = SHORTHAND[letter]
            else:
                members = frozenset({self.escape_byte()})
        elif char == "{":
            self.fail("counted repetition is not supported")
        elif char in "*+?":
            self.fail("quantifier with nothing to repeat")
        else:
            members = frozenset({self.literal_byte()})
        quantifier = ""
        if self.peek() in ("?", "*", "+") and self.peek():
            quantifier = self.peek()
            self.pos += 1
            if self.peek() in ("?", "*", "+") and self.peek():
                self.fail("lazy, possessive or stacked quantifiers are not supported")
        if self.peek() == "{":
            self.fail("counted repetition is not supported")
        return Atom(members, quantifier, self.text[start:self.pos])

    def parse(self):
        atoms = []
        anchor_start = False
        anchor_end = False
        capture_first = None
        capture_last = None
        capture_offset = None
        capture_header = None
        in_capture = False
        if self.peek() == "^":
            anchor_start = True
            self.pos += 1
        while self.pos < len(self.text):
            char = self.peek()
            if char == "$":
                if self.pos != len(self.text) - 1:
                    self.fail("$ is accepted only at the end of an alternative")
                anchor_end = True
                self.pos += 1
                break
            if char == "^":
                self.fail("^ is accepted only at the start of an alternative")
            if char == "(":
                if in_capture:
                    self.fail("nested groups are not supported")
                if capture_first is not None:
                    self.fail("only one capture group per alternative")
                capture_offset = self.pos
                if self.text.startswith("(?P<", self.pos):
                    close = self.text.find(">", self.pos)
                    if close < 0:
                        self.fail("unterminated group name")
                    name = self.text[self.pos + 4:close]
                    if name != self.name:
                        self.fail(f"capture name {name!r} differs from the field name {self.name!r}")
                    self.pos = close + 1
                elif self.peek(2) == "(?":
                    self.fail("only (...) and (?P<name>...) groups are supported")
                else:
                    self.pos += 1
                capture_header = self.text[capture_offset:self.pos]
                in_capture = True
                capture_first = len(atoms)
                continue
            if char == ")":
                if not in_capture:
                    self.fail("unbalanced parenthesis")
                if len(atoms) == capture_first:
                    self.fail("empty capture group")
                self.pos += 1
                if self.peek() and self.peek() in "?*+{":
                    self.fail("quantifiers on a group are not supported")
                in_capture = False
                capture_last = len(atoms) - 1
                continue
            atoms.append(self.atom())
        if in_capture:
            self.fail("unterminated capture group")
        if capture_first is None:
            self.fail("no capture group")
        if atoms[capture_first].optional:
            self.fail("the capture group must begin with an atom that is not optional")
        for index in range(1, len(atoms)):
            if atoms[index - 1].optional and atoms[index].optional:
                raise CompileError(
                    f"two optional atoms in a row ({atoms[index - 1].text}{atoms[index].text}) "
                    f"would need a fifth predecessor in {self.text!r}")
        return Alternative(self.text, atoms, capture_first, capture_last, anchor_start,
                           anchor_end, capture_offset, capture_header)


def parse_field(name, kind, pattern):
    if not name.isidentifier() or not name.isascii():
        raise CompileError(f"field name {name!r} is not an identifier")
    if kind not in FIELD_TYPES:
        raise CompileError(f"field {name}: type must be string, decimal or hex, not {kind!r}")
    if not pattern:
        raise CompileError(f"field {name}: empty expression")
    parts = split_alternatives(pattern)
    if len(parts) > MAX_ALTERNATIVES:
        raise CompileError(f"field {name}: {len(parts)} alternatives, at most {MAX_ALTERNATIVES}")
    alternatives = []
    for part in parts:
        if not part:
            raise CompileError(f"field {name}: empty alternative in {pattern!r}")
        alternatives.append(AlternativeParser(part, name).parse())
    return Field(name, kind, pattern, alternatives)


# byte classes

def byte_classes(fields):
    atom_sets = []
    for entry in fields:
        for alternative in entry.alternatives:
            for atom in alternative.atoms:
                if atom.bytes not in atom_sets:
                    atom_sets.append(atom.bytes)
    signatures = {}
    classifier = []
    for value in range(256):
        signature = tuple(value in members for members in atom_sets)
        if signature not in signatures:
            signatures[signature] = len(signatures)
        classifier.append(signatures[signature])
    if len(signatures) > MAX_CLASSES:
        raise CompileError(
            f"the atoms split the byte values into {len(signatures)} classes, at most {MAX_CLASSES}")
    return classifier, len(signatures)


# placement

def place(fields, states):
    lengths = [[len(alternative.atoms) for alternative in entry.alternatives] for entry in fields]
    options = []
    for number, atom_counts in enumerate(lengths):
        choices = []
        for slots in combinations(range(4), len(atom_counts)):
            mask = 0
            fits = True
            for slot, count in zip(slots, atom_counts):
                end = slot_state(number, slot, states)
                begin = end - count
                span = ((1 << (count + 1)) - 1) << begin if begin >= 0 else 0
                if begin < 0 or mask & span:
                    fits = False
                    break
                mask |= span
            if fits:
                choices.append((slots, mask))
        if not choices:
            raise CompileError(f"field {fields[number].name} does not fit {states} states")
        options.append(choices)

    order = sorted(range(len(fields)), key=lambda number: -sum(lengths[number]))
    needed = [0] * (len(order) + 1)
    for position in range(len(order) - 1, -1, -1):
        number = order[position]
        needed[position] = needed[position + 1] + sum(count + 1 for count in lengths[number])
    chosen = {}

    def search(position, used):
        if position == len(order):
            return True
        if states - bin(used).count("1") < needed[position]:
            return False
        number = order[position]
        for slots, mask in options[number]:
            if used & mask:
                continue
            chosen[number] = slots
            if search(position + 1, used | mask):
                return True
        return False

    if not search(0, 0):
        total = sum(count + 1 for counts in lengths for count in counts)
        raise CompileError(
            f"the expressions need {total} states and cannot be placed on the result slots "
            f"of {states} states")
    placements = []
    for number, entry in enumerate(fields):
        for index, slot in enumerate(chosen[number]):
            end = slot_state(number, slot, states)
            placements.append(Placement(number, index, slot, end - len(entry.alternatives[index].atoms)))
    return placements


def combinations(items, count):
    items = list(items)
    if count == 0:
        yield ()
        return
    for index, item in enumerate(items):
        for rest in combinations(items[index + 1:], count - 1):
            yield (item,) + rest


# tables

@dataclass
class Tables:
    states: int
    classifier: list
    class_count: int
    reach: list
    flags: list
    slot_word: int
    field_type: int
    fields: list
    placements: list

    def table_writes(self):
        writes = []
        for word in range(32):
            data = 0
            for lane in range(8):
                data |= self.classifier[8 * word + lane] << (4 * lane)
            writes.append((CLASSIFIER_BASE + word, data))
        for byte_class in range(16):
            for part in range((self.states + 31) // 32):
                writes.append((REACH_BASE + 4 * byte_class + part,
                               (self.reach[byte_class] >> (32 * part)) & 0xFFFFFFFF))
        for word in range(self.states // 4):
            data = 0
            for lane in range(4):
                data |= self.flags[4 * word + lane] << (8 * lane)
            writes.append((STRUCTURE_BASE + word, data))
        writes.append((SLOT_WORD, self.slot_word))
        return writes


def compile_fields(specs, states=NFA_STATES):
    check_states(states)
    if not specs:
        raise CompileError("no field")
    if len(specs) > MAX_FIELDS:
        raise CompileError(f"{len(specs)} fields, at most {MAX_FIELDS}")
    fields = [parse_field(*spec) for spec in specs]
    names = [entry.name for entry in fields]
    if len(set(names)) != len(names):
        raise CompileError("field names must be unique")
    classifier, class_count = byte_classes(fields)
    placements = place(fields, states)

    flags = [0] * states
    reach = [0] * 16
    slot_word = 0
    for placement in placements:
        alternative = fields[placement.field].alternatives[placement.alternative]
        atoms = alternative.atoms
        for index, atom in enumerate(atoms):
            state = placement.first_state + index
            value = 0
            if index == 0 or (index == 1 and atoms[0].optional):
                value |= ENTRY
                if alternative.anchor_start:
                    value |= ANCHOR_START
            if index >= 1:
                value |= PREV
            if index >= 2 and atoms[index - 1].optional:
                value |= SKIP
            if atom.repeats:
                value |= SELF
            if index == alternative.capture_first:
                value |= CAP_OPEN
            if alternative.capture_first <= index <= alternative.capture_last:
                value |= CAP_IN
            flags[state] = value
            for value_byte in atom.bytes:
                reach[classifier[value_byte]] |= 1 << state
        result = placement.first_state + len(atoms)
        value = PREV | SELF
        if len(atoms) >= 2 and atoms[-1].optional:
            value |= SKIP
        if alternative.anchor_end:
            value |= ANCHOR_END
        flags[result] = value
        for byte_class in range(16):
            reach[byte_class] |= 1 << result
        slot_word |= 1 << (4 * placement.field + placement.slot)

    field_type = 0
    for number, entry in enumerate(fields):
        field_type |= FIELD_TYPES[entry.kind] << (2 * number)
    return Tables(states, classifier, class_count, reach, flags, slot_word, field_type,
                  fields, placements)


def python_pattern(entry):
    # one named group per alternative, for comparison with the re module
    parts = []
    for index, alternative in enumerate(entry.alternatives):
        text = alternative.text
        offset = alternative.capture_offset
        header = alternative.capture_header
        parts.append(text[:offset] + f"(?P<g{index}>" + text[offset + len(header):])
    return "(?:" + "|".join(parts) + ")"


def main():
    parser = argparse.ArgumentParser(description="compile field expressions into tile tables")
    parser.add_argument("spec", help="JSON list of [name, type, expression]")
    parser.add_argument("--states", type=int, default=NFA_STATES)
    arguments = parser.parse_args()
    with open(arguments.spec) as handle:
        specs = json.load(handle)
    try:
        tables = compile_fields([tuple(spec) for spec in specs], arguments.states)
    except CompileError as error:
        print(f"error: {error}", file=sys.stderr)
        return 1
    for word, data in tables.table_writes():
        print(f"{0x1000 + 4 * word:04X} {data:08X}")
    print(f"0008 {tables.field_type:08X}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
