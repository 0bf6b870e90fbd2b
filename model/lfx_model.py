from dataclasses import dataclass

from params import NFA_STATES
from lfx_compiler import (ANCHOR_END, ANCHOR_START, CAP_IN, CAP_OPEN, CLASSIFIER_BASE, ENTRY,
                          PREV, REACH_BASE, SELF, SKIP, SLOT_WORD, STRUCTURE_BASE, check_states,
                          slot_state)

MAX_LINE = 2048
BEAT_BYTES = 16
NEWLINE = 0x0A

FLAG_OVERLONG = 1 << 64
FLAG_CONVERT = 1 << 65
FLAG_TLAST = 1 << 66

TYPE_STRING = 0
TYPE_DECIMAL = 1
TYPE_HEX = 2


def bits_of(mask):
    while mask:
        low = mask & -mask
        yield low.bit_length() - 1
        mask ^= low


class TileModel:
    """One tile, built from its table words alone."""

    def __init__(self, words, states=NFA_STATES):
        check_states(states)
        self.states = states
        full = (1 << states) - 1
        self.classifier = [(words.get(CLASSIFIER_BASE + value // 8, 0) >> (4 * (value % 8))) & 0xF
                           for value in range(256)]
        self.reach = []
        for byte_class in range(16):
            mask = 0
            for part in range((states + 31) // 32):
                mask |= (words.get(REACH_BASE + 4 * byte_class + part, 0) & 0xFFFFFFFF) << (32 * part)
            self.reach.append(mask & full)
        self.flags = [(words.get(STRUCTURE_BASE + state // 4, 0) >> (8 * (state % 4))) & 0xFF
                      for state in range(states)]

        def mask_of(bit):
            return sum(1 << state for state in range(states) if self.flags[state] & bit)

        self.prev_mask = mask_of(PREV)
        self.self_mask = mask_of(SELF)
        self.skip_mask = mask_of(SKIP)
        self.entry_mask = mask_of(ENTRY)
        self.anchor_start_mask = mask_of(ANCHOR_START)
        self.anchor_end_mask = mask_of(ANCHOR_END)
        self.open_mask = mask_of(CAP_OPEN)
        self.in_mask = mask_of(CAP_IN)

        slot_word = words.get(SLOT_WORD, 0)
        self.slots = []
        self.close_reach = 0
        for field_number in range(8):
            used = []
            for slot in range(4):
                if slot_word >> (4 * field_number + slot) & 1:
                    state = slot_state(field_number, slot, states)
                    used.append((slot, state))
                    self.close_reach |= 1 << state
            self.slots.append(used)

    def step(self, active, tags, offset, reach, close):
        prev_mask = self.prev_mask
        skip_mask = self.skip_mask
        if not close:
            # ANCHOR_END gates both ways into a result state, PREV and SKIP
            prev_mask &= ~self.anchor_end_mask
            skip_mask &= ~self.anchor_end_mask
        if close:
            entry_mask = 0
        elif offset == 0:
            entry_mask = self.entry_mask
        else:
            entry_mask = self.entry_mask & ~self.anchor_start_mask
        from_prev = (active << 1) & prev_mask
        from_self = active & self.self_mask
        from_skip = (active << 2) & skip_mask
        new_active = (from_prev | from_self | from_skip | entry_mask) & reach
        new_tags = {}
        for state in bits_of(new_active):
            bit = 1 << state
            opens = self.open_mask & bit
            inside = self.in_mask & bit
            candidates = []
            if from_prev & bit:
                candidates.append((tags[state - 1], False))
            if from_self & bit:
                candidates.append((tags[state], True))
            if from_skip & bit:
                candidates.append((tags[state - 2], False))
            if entry_mask & bit:
                candidates.append(((offset, 0, 0), False))
            best = None
            for (match_start, capture_start, capture_end), repeated in candidates:
                if opens and not repeated:
                    capture_start = offset
                if inside:
                    capture_end = offset + 1
                key = (match_start, -capture_start, -capture_end)
                if best is None or key < best[0]:
                    best = (key, (match_start, capture_start, capture_end))
            new_tags[state] = best[1]
        return new_active, new_tags

    def run(self, line):
        """Return (found, start, end) for each of the eight fields."""
        active = 0
        tags = {}
        for offset, value in enumerate(line):
            active, tags = self.step(active, tags, offset, self.reach[self.classifier[value]], False)
        active, tags = self.step(active, tags, len(line), self.close_reach, True)
        if not line:
            active, tags = self.step(active, tags, 0, self.close_reach, True)
        results = []
        for used in self.slots:
            best = None
            for slot, state in used:
                if active >> state & 1:
                    key = (tags[state][0], slot)
                    if best is None or key < best[0]:
                        best = (key, tags[state])
            if best is None:
                results.append((False, 0, 0))
            else:
                results.append((True, best[1][1], best[1][2]))
        return results


# input stream

@dataclass
class Line:
    data: bytes
    tlast: bool

    @property
    def overlong(self):
        return len(self.data) > MAX_LINE


def split_lines(beats):
    """beats: (tlast, tkeep, tdata) tuples."""
    lines = []
    current = bytearray()
    for tlast, tkeep, tdata in beats:
        count = bin(tkeep).count("1")
        if tkeep != (1 << count) - 1:
            raise ValueError(f"tkeep {tkeep:04x} is not contiguous from byte 0")
        for lane in range(count):
            value = (tdata >> (8 * lane)) & 0xFF
            if value == NEWLINE:
                lines.append(Line(bytes(current), False))
                current = bytearray()
            else:
                current.append(value)
        if tlast and current:
            lines.append(Line(bytes(current), True))
            current = bytearray()
    if current:
        raise ValueError("the stream ends inside a line without tlast")
    return lines


def pack_stream(segments):
    """segments: (bytes, end) where end is None, 'tlast' or 'beat' (close a partial beat)."""
    beats = []
    pending = bytearray()

    def flush(tlast):
        while len(pending) > BEAT_BYTES or (len(pending) == BEAT_BYTES and not tlast):
            beats.append(beat_of(bytes(pending[:BEAT_BYTES]), False))
            del pending[:BEAT_BYTES]
        beats.append(beat_of(bytes(pending), tlast))
        pending.clear()

    for data, end in segments:
        pending.extend(data)
        while len(pending) > BEAT_BYTES:
            beats.append(beat_of(bytes(pending[:BEAT_BYTES]), False))
            del pending[:BEAT_BYTES]
        if end == "tlast":
            flush(True)
        elif end == "beat":
            flush(False)
    if pending:
        flush(True)
    return beats


def beat_of(data, tlast):
    return (tlast, (1 << len(data)) - 1, int.from_bytes(data, "little"))


# output records

def convert(text, kind):
    base = 10 if kind == TYPE_DECIMAL else 16
    value = 0
    bad = False
    for char in text:
        if 0x30 <= char <= 0x39:
            digit = char - 0x30
        elif base == 16 and 0x61 <= char <= 0x66:
            digit = char - 0x61 + 10
        elif base == 16 and 0x41 <= char <= 0x46:
            digit = char - 0x41 + 10
        else:
            digit = 0
            bad = True
        value = value * base + digit
    if value >= 1 << 64:
        bad = True
        value &= (1 << 64) - 1
    length = max(1, (value.bit_length() + 7) // 8)
    return value.to_bytes(length, "little"), bad


def field_kind(field_type, number):
    kind = (field_type >> (2 * number)) & 3
    return TYPE_STRING if kind == 3 else kind


def record_items(line, results, field_type):
    """Return the record's bytes as (value, column, start) and its flags."""
    flags = FLAG_TLAST if line.tlast else 0
    items = []
    if line.overlong:
        flags |= FLAG_OVERLONG
        for index, value in enumerate(line.data):
            items.append((value, 0, index == 0))
        return items, flags
    found = [(start, number, end) for number, (hit, start, end) in enumerate(results) if hit]
    for start, number, end in sorted(found):
        text = line.data[start:end]
        kind = field_kind(field_type, number)
        if kind == TYPE_STRING:
            payload = text
        else:
            payload, bad = convert(text, kind)
            if bad:
                flags |= FLAG_CONVERT
        for index, value in enumerate(payload):
            items.append((value, number, index == 0))
    return items, flags


def record_beats(items, flags):
    """Return beats as (tlast, tuser, tkeep, tdata)."""
    if not items:
        return [(True, flags, 0, 0)]
    beats = []
    for first in range(0, len(items), BEAT_BYTES):
        chunk = items[first:first + BEAT_BYTES]
        tuser = 0
        tdata = 0
        for lane, (value, column, start) in enumerate(chunk):
            tdata |= value << (8 * lane)
            tuser |= (column | (8 if start else 0)) << (4 * lane)
        last = first + BEAT_BYTES >= len(items)
        if last:
            tuser |= flags
        beats.append((last, tuser, (1 << len(chunk)) - 1, tdata))
    return beats


@dataclass
class LineResult:
    line: Line
    results: list
    flags: int
    beats: list


def run_stream(words, field_type, in_beats, states=NFA_STATES):
    tile = TileModel(words, states)
    outcome = []
    for line in split_lines(in_beats):
        results = [(False, 0, 0)] * 8 if line.overlong else tile.run(line.data)
        items, flags = record_items(line, results, field_type)
        outcome.append(LineResult(line, results, flags, record_beats(items, flags)))
    return outcome
