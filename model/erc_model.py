import dataclasses
import fractions
import math

CONFIG = 1
MASKTABLE = 2
PATTERN = 3
EXPECT = 4
MASK = 5
END = 6
STREAM = 7

PAYLOAD_LIMITS = {
    CONFIG: (1, 1),
    MASKTABLE: (1, 128),
    PATTERN: (0, 0),
    EXPECT: (1, 16),
    MASK: (1, 16),
    END: (0, 0),
    STREAM: (1, 16),
}

HOLD = 0
SET = 1
CLEAR = 2
LOAD = 3

CHAINS = 64
WORD_MASK = (1 << 64) - 1
LINE_MASK = (1 << 128) - 1
TABLE_ENTRIES = 256
TABLE_LINES = TABLE_ENTRIES // 2
PREFETCH_WORDS = 512
CODEWORD_QUEUE = 64
PATTERN_QUEUE = 4
PACKET_LINES = 16
CODEWORDS_PER_LINE = 8
EXPECT_LEAD = 510
LOG_RECORDS = 512
COUNTER_LIMIT = 0xFFFF
COUNTER_LINES = 8
DUMP_LINES = 392
PARTIAL_LINE = 7
CODEWORD_LEAD_MIN = 6
PATTERN_LEAD_MIN = 1
LINES_PER_CYCLE = {"fast": fractions.Fraction(6, 5), "slow": fractions.Fraction(5, 2)}


def header(kind, length=0, field_a=0, field_b=0):
    return kind | (length << 8) | (field_a << 32) | (field_b << 64)


def config_payload(enables, log_address, pattern_count):
    return enables | (log_address << 64) | (pattern_count << 96)


def pattern_line(number, shift_length):
    return header(PATTERN, 0, number | (shift_length << 16))


def hold(count):
    return (HOLD << 14) | count


def set_chain(chain):
    return (SET << 14) | chain


def clear_chain(chain):
    return (CLEAR << 14) | chain


def load(index):
    return (LOAD << 14) | index


def opcode(codeword):
    return (codeword >> 14) & 3


def pack_words(values, width):
    line = 0
    for slot, value in enumerate(values):
        line |= value << (width * slot)
    return line


class ProgramError(Exception):
    pass


@dataclasses.dataclass
class Program:
    length: int = 0
    enables: int = 0
    log_address: int = 0
    pattern_count: int = 0
    table: list = dataclasses.field(default_factory=lambda: [0] * TABLE_ENTRIES)
    table_lines: int = 0
    shift_lengths: list = dataclasses.field(default_factory=list)
    words: list = dataclasses.field(default_factory=list)
    codewords: list = dataclasses.field(default_factory=list)
    tags: list = dataclasses.field(default_factory=list)
    packets: list = dataclasses.field(default_factory=list)
    error: tuple = None


def parse_program(lines):
    program = Program()

    def line_at(index):
        return lines[index] if index < len(lines) else 0

    def malformed(index, reason):
        program.error = (index, reason)
        return program

    # configuration
    first = line_at(0)
    if first & 0xFF != CONFIG or (first >> 8) & 0xFFFFFF != 1:
        return malformed(0, "first line is not a CONFIG header with one payload line")
    program.length = (first >> 32) & 0xFFFFFFFF
    program.packets.append((0, CONFIG, 1))
    if program.length < 2:
        return malformed(0, "packet runs past the program length")
    payload = line_at(1)
    program.enables = payload & WORD_MASK
    program.log_address = (payload >> 64) & 0xFFFFFFFF
    program.pattern_count = (payload >> 96) & 0xFFFF
    program.tags.append((1, CONFIG))
    if program.log_address % 16:
        return malformed(1, "log address not 16-byte aligned")
    if program.pattern_count == 0:
        return malformed(1, "pattern count zero")

    # packets
    index = 2
    while index < program.length:
        line = line_at(index)
        kind = line & 0xFF
        count = (line >> 8) & 0xFFFFFF
        field_a = (line >> 32) & 0xFFFFFFFF
        if kind not in PAYLOAD_LIMITS:
            return malformed(index, "unknown packet type")
        if kind == CONFIG:
            return malformed(index, "CONFIG after the first packet")
        low, high = PAYLOAD_LIMITS[kind]
        if count < low or count > high:
            return malformed(index, "payload length out of range")
        if index + count > program.length - 1:
            return malformed(index, "packet runs past the program length")
        program.packets.append((index, kind, count))

        if kind == END:
            if index != program.length - 1:
                return malformed(index, "END is not the last line")
            program.tags.append((index, END))
            return program

        if kind == MASKTABLE:
            if program.shift_lengths:
                return malformed(index, "MASKTABLE after a PATTERN")
            if program.table_lines + count > TABLE_LINES:
                return malformed(index, "MASKTABLE loads more than 256 masks")
            for offset in range(1, count + 1):
                payload = line_at(index + offset)
                entry = 2 * program.table_lines
                program.table[entry] = payload & WORD_MASK
                program.table[entry + 1] = payload >> 64
                program.table_lines += 1
                program.tags.append((index + offset, MASKTABLE))

        elif kind == PATTERN:
            number = field_a & 0xFFFF
            shift_length = field_a >> 16
            if shift_length == 0:
                return malformed(index, "PATTERN shift length zero")
            if number != len(program.shift_lengths):
                return malformed(index, "PATTERN number out of order")
            program.shift_lengths.append(shift_length)
            program.tags.append((index, PATTERN))

        else:
            line_map = 0
            if kind == MASK:
                line_map = (1 << count) - 1
            elif kind == STREAM:
                line_map = field_a & 0xFFFF
                if line_map >> count:
                    return malformed(index, "STREAM line map bit at or above the payload length")
            for offset in range(count):
                payload = line_at(index + 1 + offset)
                if line_map >> offset & 1:
                    for slot in range(CODEWORDS_PER_LINE):
                        program.codewords.append((payload >> (16 * slot)) & 0xFFFF)
                    program.tags.append((index + 1 + offset, MASK))
                else:
                    program.words.append(payload & WORD_MASK)
                    program.words.append(payload >> 64)
                    program.tags.append((index + 1 + offset, EXPECT))

        index += count + 1

    return malformed(program.length - 1, "END is not the last line")


def split_groups(codewords):
    groups = []
    group = []
    loaded = False
    for codeword in codewords:
        operation = opcode(codeword)

        # a second LOAD starts the next group
        if operation == LOAD and loaded:
            groups.append(group)
            group = []
            loaded = False

        group.append(codeword)
        if operation == LOAD:
            loaded = True
        if operation == HOLD or len(group) == 4:
            groups.append(group)
            group = []
            loaded = False

    # a trailing partial group gives its mask to one beat
    if group:
        groups.append(group)
    return groups


def apply_group(mask, group, table):
    beats = 1
    for codeword in group:
        operation = opcode(codeword)
        if operation == HOLD:
            beats = (codeword & 0x3FFF) + 1
        elif operation == SET:
            mask |= 1 << (codeword & 0x3F)
        elif operation == CLEAR:
            mask &= ~(1 << (codeword & 0x3F)) & WORD_MASK
        else:
            mask = table[codeword & 0xFF]
    return mask, beats


def group_spans(codewords):
    spans = []
    first_codeword = 0
    first_beat = 0
    for group in split_groups(codewords):
        _, beats = apply_group(0, group, [0] * TABLE_ENTRIES)
        spans.append((first_codeword, len(group), first_beat, beats))
        first_codeword += len(group)
        first_beat += beats
    return spans


def decompress(codewords, table, limit=None):
    masks = []
    mask = 0
    for group in split_groups(codewords):
        mask, beats = apply_group(mask, group, table)
        masks.extend([mask] * beats)
        if limit is not None and len(masks) >= limit:
            return masks[:limit]
    return masks


def first_stop_line(program):
    words = 0
    codewords = 0
    patterns = 0
    for index, tag in program.tags:
        if tag == EXPECT:
            words += 2
            if words > PREFETCH_WORDS:
                return index
        elif tag == MASK:
            codewords += CODEWORDS_PER_LINE
            if codewords > CODEWORD_QUEUE:
                return index
        elif tag == PATTERN:
            patterns += 1
            if patterns > PATTERN_QUEUE:
                return index
        elif tag == END:
            return index
    return None


def record_value(record):
    pattern, beat, vector = record
    return (pattern & 0xFFFF) | ((beat & 0xFFFF) << 16) | (vector << 32)


def dump_image(counters, records):
    lines = []
    for line in range(COUNTER_LINES):
        lines.append(pack_words(counters[8 * line:8 * line + 8], 16))

    for group in range(LOG_RECORDS // 4):
        bits = 0
        for slot in range(4):
            number = 4 * group + slot
            if number < len(records):
                bits |= record_value(records[number]) << (96 * slot)
        for part in range(3):
            lines.append((bits >> (128 * part)) & LINE_MASK)
    return lines


@dataclasses.dataclass
class Result:
    pattern_fail: list = dataclasses.field(default_factory=list)
    pattern_error: list = dataclasses.field(default_factory=list)
    seq_error: bool = False
    ctl_error: bool = False
    test_done: bool = False
    counters: list = dataclasses.field(default_factory=lambda: [0] * CHAINS)
    records: list = dataclasses.field(default_factory=list)
    overflow: bool = False
    failing_cycles: int = 0
    ending: tuple = None

    def dump(self):
        return dump_image(self.counters, self.records)


class CompareArray:
    def __init__(self, enables, words, masks, shift_lengths, pattern_count, missing=()):
        self.enables = enables
        self.words = words
        self.masks = masks
        self.shift_lengths = shift_lengths
        self.pattern_count = pattern_count
        self.missing = set(missing)
        self.result = Result()
        self.pattern = 0
        self.beat = 0
        self.first_beat = 0
        self.failed = False
        self.errored = False

    def beat_error(self):
        self.errored = True
        self.result.seq_error = True

    def compare(self, number, data):
        vector = self.enables & ~self.masks[number] & (data ^ self.words[number]) & WORD_MASK
        if not vector:
            return
        self.failed = True
        self.result.failing_cycles += 1
        counters = self.result.counters
        for chain in range(CHAINS):
            if vector >> chain & 1 and counters[chain] < COUNTER_LIMIT:
                counters[chain] += 1
        if len(self.result.records) < LOG_RECORDS:
            self.result.records.append((self.pattern, self.beat, vector))
        else:
            self.result.overflow = True

    def unload(self, last, data):
        if self.result.test_done:
            return
        if self.pattern >= len(self.shift_lengths):
            raise ProgramError(f"pattern {self.pattern} has no PATTERN line")
        length = self.shift_lengths[self.pattern]

        if self.beat < length:
            number = self.first_beat + self.beat
            available = number < len(self.words) and number < len(self.masks)
            if available and number not in self.missing:
                self.compare(number, data)
            else:
                self.beat_error()
        else:
            self.beat_error()

        if not last:
            self.beat += 1
            return

        # pattern end
        if self.beat < length - 1:
            self.beat_error()
        self.result.pattern_fail.append(self.failed or self.errored)
        self.result.pattern_error.append(self.errored)
        self.first_beat += length
        self.pattern += 1
        self.beat = 0
        self.failed = False
        self.errored = False
        if self.pattern == self.pattern_count:
            self.result.test_done = True


def end_test(result, index, reason):
    result.ending = (index, reason)
    result.seq_error = True
    result.ctl_error = True
    result.test_done = True
    return result


def run(lines, beats, rresp_line=None, missing=()):
    program = parse_program(lines)

    # ending errors
    ending = program.error
    if rresp_line is not None and (ending is None or rresp_line < ending[0]):
        if rresp_line < max(program.length, 1):
            ending = (rresp_line, "RRESP error")
    if ending is not None:
        stop = first_stop_line(program)
        if stop is not None and ending[0] >= stop:
            raise ProgramError("ending error after seq_ready may rise, so the beats it cuts depend on timing")
        return end_test(Result(), *ending)

    # beats
    total = sum(program.shift_lengths)
    masks = decompress(program.codewords, program.table, limit=total)
    array = CompareArray(program.enables, program.words, masks, program.shift_lengths,
                         program.pattern_count, missing)
    for _, last, data in beats:
        array.unload(last, data)
    return array.result


def first_use_violations(lines, lead, pattern_lead):
    program = parse_program(lines)
    if program.error:
        return [f"malformed at line {program.error[0]}: {program.error[1]}"]
    problems = []

    # leads
    if lead < CODEWORD_LEAD_MIN:
        problems.append(f"codeword lead {lead} below {CODEWORD_LEAD_MIN}")
    if pattern_lead < PATTERN_LEAD_MIN:
        problems.append(f"pattern lead {pattern_lead} below {PATTERN_LEAD_MIN}")

    # positions in stream order
    spans = group_spans(program.codewords)
    span_of_codeword = {}
    for first_codeword, size, first_beat, _ in spans:
        for offset in range(size):
            span_of_codeword[first_codeword + offset] = first_beat
    rank = {EXPECT: 0, PATTERN: 1, MASK: 2}
    keys = []
    expect_line = 0
    mask_line = 0
    pattern = 0
    beat = 0
    for index, tag in program.tags:
        if tag == EXPECT:
            keys.append(((2 * expect_line - EXPECT_LEAD, rank[EXPECT], expect_line), index))
            expect_line += 1
        elif tag == PATTERN:
            keys.append(((beat - pattern_lead, rank[PATTERN], pattern), index))
            beat += program.shift_lengths[pattern]
            pattern += 1
        elif tag == MASK:
            first_beat = span_of_codeword[CODEWORDS_PER_LINE * mask_line]
            keys.append(((first_beat - lead, rank[MASK], mask_line), index))
            mask_line += 1
    for (previous, _), (key, index) in zip(keys, keys[1:]):
        if key < previous:
            problems.append(f"line {index} is out of first-use order")

    # packing
    line_tags = dict(program.tags)
    packets = [packet for packet in program.packets if packet[1] in (EXPECT, MASK, STREAM)]
    for index, kind, count in packets:
        kinds = {line_tags[index + offset] for offset in range(1, count + 1)}
        if kind == STREAM and len(kinds) == 1:
            problems.append(f"STREAM packet at line {index} holds one kind of line")
    for (index, _, count), following in zip(packets, packets[1:]):
        if following[0] == index + count + 1 and count < PACKET_LINES:
            problems.append(f"packet at line {index} ends short of {PACKET_LINES} lines without a PATTERN line")
    return problems


def codeword_lead_fits(codewords, shift_lengths, lead, margin=1):
    if lead < CODEWORD_LEAD_MIN:
        return False
    total = sum(shift_lengths)
    per_beat = [0] * (total + 1)
    for _, size, first_beat, _ in group_spans(codewords):
        per_beat[min(first_beat, total)] += size
    window = lead + 1 + margin
    running = 0
    for beat in range(total + 1):
        running += per_beat[beat]
        if beat >= window:
            running -= per_beat[beat - window]
        if running + PARTIAL_LINE > CODEWORD_QUEUE:
            return False
    return True


def pattern_lead_fits(shift_lengths, lead):
    if lead < PATTERN_LEAD_MIN:
        return False
    starts = []
    beat = 0
    for length in shift_lengths:
        starts.append(beat)
        beat += length
    for number in range(len(starts) - PATTERN_QUEUE):
        if starts[number + PATTERN_QUEUE] - starts[number] <= lead:
            return False
    return True


def pattern_idle_cycles(lines, rate):
    program = parse_program(lines)
    if program.error:
        raise ProgramError(f"malformed at line {program.error[0]}: {program.error[1]}")
    bounds = [index for index, tag in program.tags if tag == PATTERN] + [program.length - 1]
    cycles = []
    for number, length in enumerate(program.shift_lengths):
        needed = fractions.Fraction(bounds[number + 1] - bounds[number]) / LINES_PER_CYCLE[rate]
        cycles.append(max(0, math.ceil(needed) - length))
    return cycles


def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def check_case(directory):
    def load_file(name):
        return read_hex(f"{directory}/{name}.hex")

    case = load_file("case")
    memory = load_file("memory")
    marks = load_file("patterns")
    start = (case[2] - case[0]) // 16
    lines = memory[start:start + case[3]]
    beats = [(value >> 72, bool(value >> 64 & 1), value & WORD_MASK) for value in load_file("beats")]
    rresp_line = None if case[13] == 0xFFFFFFFF else case[13]
    result = run(lines, beats, rresp_line=rresp_line)

    problems = []
    if len(memory) != case[1] or len(beats) != case[10]:
        problems.append("file sizes differ from case.hex")
    if result.ending is None:
        # the result of a pattern marked with a beat error depends on fabric timing
        for number, (failed, error) in enumerate(zip(result.pattern_fail, result.pattern_error)):
            if not marks[number] & 2 and marks[number] != int(failed) | (int(error) << 1):
                problems.append(f"pattern {number} result")
        if len(result.pattern_fail) != len(marks):
            problems.append("pattern count")
    expected = [len(result.records), int(result.overflow), int(result.seq_error), int(result.ctl_error)]
    if expected != [case[7], case[8], case[11], case[12]]:
        problems.append(f"case words {expected}")
    if result.dump() != load_file("dump"):
        problems.append("dump image")

    # extra programs, each malformed at its stated line
    try:
        extra = load_file("programs")
    except FileNotFoundError:
        extra = []
    for number in range(0, len(extra), 4):
        address, window, index, beats = extra[number:number + 4]
        start = (address - case[0]) // 16
        lines = memory[start:start + window]
        error = parse_program(lines).error
        if error is None or error[0] != index:
            problems.append(f"program at {address:x} malformed at {error}")
            continue
        try:
            ending = run(lines, []).ending
        except ProgramError:
            ending = None
        if (ending is None) != (beats != 0):
            problems.append(f"program at {address:x} ends before seq_ready: {ending is not None}")
    return problems


if __name__ == "__main__":
    import sys

    failures = 0
    for directory in sys.argv[1:]:
        problems = check_case(directory)
        failures += bool(problems)
        print(directory, "ok" if not problems else ", ".join(problems))
    sys.exit(1 if failures else 0)
