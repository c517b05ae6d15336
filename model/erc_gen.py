import argparse
import dataclasses
import os
import random
import sys

import erc_model as model

LEAD_LIMIT = model.EXPECT_LEAD
X_LIMIT = 8
NO_ERROR = 0xFFFFFFFF
FILL = int("a8" * 16, 16)


def random_table(rng, entries=model.TABLE_ENTRIES):
    table = []
    for index in range(entries):
        mask = 0
        for _ in range(rng.randrange(0, 11)):
            mask |= 1 << rng.randrange(model.CHAINS)
        table.append(mask)
    table[0] = 0
    if entries > 1:
        table[-1] = model.WORD_MASK
    return table


class MaskWriter:
    def __init__(self, rng, table):
        self.rng = rng
        self.table = table
        self.mask = 0
        self.codewords = []
        self.masks = []

    def emit(self, codeword):
        self.codewords.append(codeword)
        self.mask, _ = model.apply_group(self.mask, [codeword], self.table or [0] * model.TABLE_ENTRIES)

    def change(self, allow_load):
        rng = self.rng
        if allow_load and self.table and rng.random() < 0.2:
            return model.load(rng.randrange(len(self.table)))
        count = self.mask.bit_count()
        if count and (count >= X_LIMIT or rng.random() < 0.45):
            chains = [chain for chain in range(model.CHAINS) if self.mask >> chain & 1]
            return model.clear_chain(rng.choice(chains))
        if rng.random() < 0.1:
            return model.clear_chain(rng.randrange(model.CHAINS))
        return model.set_chain(rng.randrange(model.CHAINS))

    def operations(self, count, load_first=False):
        loaded = load_first
        for position in range(count):
            if position == 0 and load_first:
                codeword = model.load(self.rng.randrange(len(self.table)))
            else:
                codeword = self.change(allow_load=not loaded)
            if model.opcode(codeword) == model.LOAD:
                loaded = True
            self.emit(codeword)

    def hold(self, beats):
        while beats > 0:
            span = min(beats, 0x4000)
            self.emit(model.hold(span - 1))
            self.masks.extend([self.mask] * span)
            beats -= span

    def group(self, count, beats):
        self.operations(count)
        if count == 4:
            self.masks.append(self.mask)
            self.hold(beats - 1)
        else:
            self.hold(beats)

    def load_chain(self, groups, beats):
        for number in range(groups):
            self.operations(self.rng.randrange(1, 4), load_first=True)
            if number < groups - 1:
                self.masks.append(self.mask)
        self.hold(beats - groups + 1)

    def sparse(self, beats, low=10, high=16):
        while beats > 0:
            span = min(beats, self.rng.randint(low, high))
            self.group(self.rng.choice((1, 1, 2)), span)
            beats -= span

    def dense(self, beats):
        for _ in range(beats):
            self.group(4, 1)

    def mixed(self, beats):
        rng = self.rng
        while beats > 0:
            choice = rng.random()
            if choice < 0.35:
                span = min(beats, rng.randint(4, 60))
                self.group(rng.randint(0, 3), span)
            elif choice < 0.65:
                span = 1
                self.group(rng.randint(1, 4), span)
            elif choice < 0.75 and self.table and beats >= 4:
                span = min(beats, rng.randint(3, 8))
                self.load_chain(rng.randint(2, min(span, 4)), span)
            else:
                span = min(beats, rng.randint(2, 8))
                self.group(rng.randint(1, 2), span)
            beats -= span

    def finish(self):
        # split the last HOLD until the last line is full, because a spare codeword would act as a group
        while len(self.codewords) % model.CODEWORDS_PER_LINE:
            for index in range(len(self.codewords) - 1, -1, -1):
                codeword = self.codewords[index]
                if model.opcode(codeword) == model.HOLD and codeword & 0x3FFF:
                    self.codewords[index:index + 1] = [model.hold(0), model.hold((codeword & 0x3FFF) - 1)]
                    break
            else:
                raise ValueError("no HOLD to split for padding")


@dataclasses.dataclass
class Stimulus:
    enables: int
    table: list
    table_packets: list
    shift_lengths: list
    words: list
    codewords: list
    masks: list
    data: list = None
    flips: dict = None


def make_stimulus(rng, shift_lengths, segments, enables=model.WORD_MASK, table=None, table_packets=()):
    total = sum(shift_lengths)
    writer = MaskWriter(rng, table)
    for style, beats in segments:
        getattr(writer, style)(beats)
    if len(writer.masks) != total:
        raise ValueError(f"segments cover {len(writer.masks)} beats of {total}")
    writer.finish()
    words = [rng.getrandbits(64) for _ in range(total)]
    return Stimulus(enables, table, list(table_packets), list(shift_lengths), words,
                    writer.codewords, writer.masks)


def pick_fails(rng, stimulus, beats):
    flips = {}
    for beat in beats:
        candidates = stimulus.enables & ~stimulus.masks[beat] & model.WORD_MASK
        chains = [chain for chain in range(model.CHAINS) if candidates >> chain & 1]
        if not chains:
            continue
        vector = 0
        for chain in rng.sample(chains, min(len(chains), rng.choice((1, 1, 2, 3)))):
            vector |= 1 << chain
        flips[beat] = vector
    return flips


def unload_data(rng, stimulus, flips):
    stimulus.flips = flips
    stimulus.data = []
    for beat, word in enumerate(stimulus.words):
        ignored = stimulus.masks[beat] | (~stimulus.enables & model.WORD_MASK)
        stimulus.data.append(word ^ (rng.getrandbits(64) & ignored) ^ flips.get(beat, 0))


def pattern_starts(shift_lengths):
    starts = []
    beat = 0
    for length in shift_lengths:
        starts.append(beat)
        beat += length
    return starts


def largest(fits, low, high):
    if not fits(low):
        return None
    while low < high:
        middle = (low + high + 1) // 2
        if fits(middle):
            low = middle
        else:
            high = middle - 1
    return low


def choose_leads(codewords, shift_lengths):
    lead = largest(lambda value: model.codeword_lead_fits(codewords, shift_lengths, value),
                   model.CODEWORD_LEAD_MIN, LEAD_LIMIT)
    if lead is None:
        raise ValueError("no codeword lead fits")
    pattern_lead = largest(lambda value: model.pattern_lead_fits(shift_lengths, value), model.PATTERN_LEAD_MIN, lead)
    if pattern_lead is None:
        raise ValueError("no pattern lead fits")
    return lead, pattern_lead


def mask_line_beats(codewords):
    first_beat = {}
    for first_codeword, size, beat, _ in model.group_spans(codewords):
        for offset in range(size):
            first_beat[first_codeword + offset] = beat
    return [first_beat[index] for index in range(0, len(codewords), model.CODEWORDS_PER_LINE)]


def run_header(kinds):
    if len(set(kinds)) == 1:
        return model.header(kinds[0], len(kinds))
    line_map = sum(1 << line for line, kind in enumerate(kinds) if kind == model.MASK)
    return model.header(model.STREAM, len(kinds), line_map)


def build_program(stimulus, lead, pattern_lead, log_address, delayed_line=None, delay=0):
    words = stimulus.words + [0] * (len(stimulus.words) % 2)
    items = []

    # positions
    for line in range(len(words) // 2):
        payload = words[2 * line] | (words[2 * line + 1] << 64)
        items.append((2 * line - model.EXPECT_LEAD, 0, line, model.EXPECT, payload))
    for number, start in enumerate(pattern_starts(stimulus.shift_lengths)):
        payload = model.pattern_line(number, stimulus.shift_lengths[number])
        items.append((start - pattern_lead, 1, number, model.PATTERN, payload))
    floor = None
    for line, beat in enumerate(mask_line_beats(stimulus.codewords)):
        chunk = stimulus.codewords[8 * line:8 * line + 8]
        position = beat - lead
        if line == delayed_line:
            floor = beat + delay
        if floor is not None:
            position = max(position, floor)
        items.append((position, 2, line, model.MASK, model.pack_words(chunk, 16)))
    items.sort()

    # packets
    stream = []
    run = []

    def flush():
        if run:
            stream.append(run_header([kind for kind, _ in run]))
            stream.extend(payload for _, payload in run)
        run.clear()

    for _, _, _, kind, payload in items:
        if kind == model.PATTERN:
            flush()
            stream.append(payload)
            continue
        run.append((kind, payload))
        if len(run) == model.PACKET_LINES:
            flush()
    flush()

    # table and framing
    table_lines = []
    if stimulus.table:
        table = stimulus.table + [0] * (len(stimulus.table) % 2)
        table_lines = [table[2 * index] | (table[2 * index + 1] << 64) for index in range(len(table) // 2)]
    packets = []
    first = 0
    for size in stimulus.table_packets:
        packets.append(model.header(model.MASKTABLE, size))
        packets.extend(table_lines[first:first + size])
        first += size
    if first != len(table_lines):
        raise ValueError("table packets do not cover the table")

    config = model.config_payload(stimulus.enables, log_address, len(stimulus.shift_lengths))
    body = packets + stream + [model.header(model.END)]
    length = 2 + len(body)
    return [model.header(model.CONFIG, 1, length), config] + body


def unload_beats(rng, stimulus, idle_before=None, last_at=None):
    idle_before = idle_before or {}
    last_at = last_at or {}
    beats = []
    for number, start in enumerate(pattern_starts(stimulus.shift_lengths)):
        length = stimulus.shift_lengths[number]
        final = last_at.get(number, length - 1)
        for beat in range(final + 1):
            idle = idle_before.get(number, rng.randint(1, 4)) if beat == 0 else 0
            beats.append((idle, beat == final, stimulus.data[start + beat]))
    return beats


@dataclasses.dataclass
class Case:
    name: str
    stimulus: Stimulus
    lead: int
    pattern_lead: int
    base: int
    size: int
    program_address: int
    log_address: int
    program: list
    beats: list
    result: model.Result
    pattern_marks: list
    rresp_line: int = NO_ERROR
    late_rresp_line: int = 0
    programs: list = dataclasses.field(default_factory=list)


def round4k(value):
    return (value + 0xFFF) & ~0xFFF


def expected_records(stimulus, last_at=None):
    records = []
    counters = [0] * model.CHAINS
    starts = pattern_starts(stimulus.shift_lengths)
    for number, start in enumerate(starts):
        for beat in range(stimulus.shift_lengths[number]):
            if last_at and beat > last_at.get(number, beat):
                break
            vector = stimulus.flips.get(start + beat, 0)
            if vector:
                records.append((number, beat, vector))
                for chain in range(model.CHAINS):
                    if vector >> chain & 1:
                        counters[chain] = min(counters[chain] + 1, model.COUNTER_LIMIT)
    return records, counters


def check_round_trip(stimulus, program, lead, pattern_lead, result, delayed=False, last_at=None, errors=()):
    parsed = model.parse_program(program)
    total = sum(stimulus.shift_lengths)
    assert parsed.error is None, parsed.error
    assert parsed.shift_lengths == stimulus.shift_lengths
    assert parsed.words[:total] == stimulus.words
    assert parsed.codewords == stimulus.codewords
    assert model.decompress(parsed.codewords, parsed.table) == stimulus.masks
    assert parsed.enables == stimulus.enables
    if stimulus.table:
        assert parsed.table[:len(stimulus.table)] == stimulus.table
    if not delayed:
        assert model.first_use_violations(program, lead, pattern_lead) == []

    records, counters = expected_records(stimulus, last_at)
    assert result.records == records[:model.LOG_RECORDS]
    assert result.counters == counters
    assert result.overflow == (len(records) > model.LOG_RECORDS)
    failing = {record[0] for record in records}
    patterns = len(stimulus.shift_lengths)
    assert result.pattern_fail == [number in failing or number in errors for number in range(patterns)]
    assert result.pattern_error == [number in errors for number in range(patterns)]
    assert result.test_done


def assemble(name, rng, stimulus, base, program_offset, lead=None, log_address=None, size=None,
             top=False, log_page_offset=0, idle_before=None, last_at=None, delayed_line=None, delay=0,
             missing=(), errors=(), rresp_line=None, pattern_lead=None):
    if lead is None:
        lead, pattern_lead = choose_leads(stimulus.codewords, stimulus.shift_lengths)
    elif pattern_lead is None:
        pattern_lead = lead
    probe = build_program(stimulus, lead, pattern_lead, 0, delayed_line, delay)
    if top:
        program_address = base + size * 16 - len(probe) * 16
    else:
        program_address = base + program_offset
    if log_address is None:
        log_address = round4k(program_address + 16 * len(probe) + 16) + log_page_offset
    if size is None:
        size = (log_address + 16 * model.DUMP_LINES - base) // 16
    program = build_program(stimulus, lead, pattern_lead, log_address, delayed_line, delay)
    beats = unload_beats(rng, stimulus, idle_before, last_at)
    result = model.run(program, beats, missing=missing)
    check_round_trip(stimulus, program, lead, pattern_lead, result, delayed_line is not None, last_at, errors)
    marks = [int(failed) | (int(error) << 1) for failed, error in zip(result.pattern_fail, result.pattern_error)]

    # the error ends the test before seq_ready, so no beat is sent
    if rresp_line is not None:
        result = model.run(program, beats, rresp_line=rresp_line)
        assert result.ending is not None
        beats = []
        marks = [0] * len(stimulus.shift_lengths)
    return Case(name, stimulus, lead, pattern_lead, base, size, program_address, log_address, program, beats,
                result, marks, NO_ERROR if rresp_line is None else rresp_line)


def case_workload(rng):
    shift_lengths = []
    while sum(shift_lengths) < 7800:
        band = rng.random()
        if band < 0.5:
            shift_lengths.append(rng.randint(40, 250))
        elif band < 0.85:
            shift_lengths.append(rng.randint(250, 511))
        else:
            shift_lengths.append(rng.randint(512, 700))
    total = sum(shift_lengths)
    dense_start = pattern_starts(shift_lengths)[len(shift_lengths) // 2] - 150
    segments = [("mixed", dense_start), ("dense", 400), ("mixed", total - dense_start - 400)]
    enables = model.WORD_MASK
    for chain in rng.sample(range(model.CHAINS), 6):
        enables &= ~(1 << chain)
    stimulus = make_stimulus(rng, shift_lengths, segments, enables, random_table(rng), (64, 64))
    fail_beats = rng.sample(range(total), 36) + rng.sample(range(dense_start, dense_start + 400), 6)
    unload_data(rng, stimulus, pick_fails(rng, stimulus, sorted(set(fail_beats))))
    return assemble("workload", rng, stimulus, 0x80000000, 0x340)


def case_sparse_first(rng):
    shift_lengths = [640, 300, 220]
    stimulus = make_stimulus(rng, shift_lengths, [("sparse", sum(shift_lengths))],
                             table=random_table(rng, 16), table_packets=(8,))
    unload_data(rng, stimulus, pick_fails(rng, stimulus, [37, 600, 700, 1100]))
    return assemble("sparse_first", rng, stimulus, 0x80000000, 0x100)


def case_dense_bursts(rng):
    shift_lengths = [420, 360, 500, 320]
    total = sum(shift_lengths) - 16
    segments = []
    covered = 0
    while covered < total:
        dense = min(total - covered, rng.randint(48, 96))
        segments.append(("dense", dense))
        covered += dense
        rest = min(total - covered, rng.randint(30, 80))
        if rest:
            segments.append(("mixed", rest))
            covered += rest
    segments.append(("sparse", 16))
    stimulus = make_stimulus(rng, shift_lengths, segments, table=random_table(rng), table_packets=(128,))
    dense_beats = []
    beat = 0
    for style, count in segments:
        if style == "dense":
            dense_beats.extend(range(beat, beat + count))
        beat += count
    unload_data(rng, stimulus, pick_fails(rng, stimulus, sorted(rng.sample(dense_beats, 10))))
    return assemble("dense_bursts", rng, stimulus, 0x80000000, 0x200)


def case_short_fails(rng):
    shift_lengths = [rng.randint(40, 510) for _ in range(10)]
    stimulus = make_stimulus(rng, shift_lengths, [("mixed", sum(shift_lengths))],
                             table=random_table(rng, 64), table_packets=(16, 16))
    fail_beats = [start + rng.randrange(length)
                  for start, length in zip(pattern_starts(shift_lengths), shift_lengths)]
    flips = pick_fails(rng, stimulus, fail_beats)
    assert len(flips) == len(shift_lengths)
    unload_data(rng, stimulus, flips)
    return assemble("short_fails", rng, stimulus, 0x80000000, 0x0)


def case_late_mask_early_last(rng):
    shift_lengths = [300] * 8
    early = 2
    late = 5
    starts = pattern_starts(shift_lengths)
    segments = []
    for number, start in enumerate(starts):
        if number == early:
            segments += [("mixed", 120), ("sparse", 180)]
        elif number == late:
            segments.append(("sparse", 300))
        else:
            segments.append(("mixed", 300))
    stimulus = make_stimulus(rng, shift_lengths, segments, table=random_table(rng, 32), table_packets=(16,))

    # one fail in every pattern except the late-mask one
    fail_beats = [start + rng.randrange(20, 110) for number, start in enumerate(starts) if number != late]
    unload_data(rng, stimulus, pick_fails(rng, stimulus, fail_beats))

    line_beats = mask_line_beats(stimulus.codewords)
    delayed_line = next(line for line, beat in enumerate(line_beats) if beat >= starts[late] + 60)
    missing = [line_beats[delayed_line]]
    return assemble("late_mask_early_last", rng, stimulus, 0x80000000, 0x400,
                    idle_before={early + 1: 24, late + 1: 24}, last_at={early: 220},
                    delayed_line=delayed_line, delay=32, missing=missing, errors=(early, late))


def case_top_of_memory(rng):
    shift_lengths = [rng.randint(200, 500) for _ in range(6)]
    stimulus = make_stimulus(rng, shift_lengths, [("mixed", sum(shift_lengths))],
                             table=random_table(rng, 64), table_packets=(32,))
    total = sum(shift_lengths)
    unload_data(rng, stimulus, pick_fails(rng, stimulus, sorted(rng.sample(range(total), 12))))
    return assemble("top_of_memory", rng, stimulus, 0x00010000, 0, log_address=0x00010100,
                    size=4096, top=True)


def case_log_4k(rng):
    shift_lengths = [300, 280, 310, 290]
    total = sum(shift_lengths)
    stimulus = make_stimulus(rng, shift_lengths, [("mixed", total)], table=random_table(rng, 32),
                             table_packets=(16,))
    unload_data(rng, stimulus, pick_fails(rng, stimulus, sorted(rng.sample(range(total), 420))))
    return assemble("log_4k", rng, stimulus, 0x80000000, 0x200, log_page_offset=0xF80)


def case_slverr(rng):
    shift_lengths = [400, 380, 420]
    stimulus = make_stimulus(rng, shift_lengths, [("mixed", sum(shift_lengths))])
    unload_data(rng, stimulus, pick_fails(rng, stimulus, [100, 500]))
    return assemble("slverr", rng, stimulus, 0x80000000, 0x300, rresp_line=40)


def case_slverr_late(rng):
    # the model stops at errors after seq_ready, so the case is written as a
    # passing program and the bench injects the error on late_rresp_line. every
    # fail lies before the earliest beat the error can reach, and pattern 0
    # outlasts the latest, so the outcome does not depend on timing.
    shift_lengths = [1200, 300, 300]
    stimulus = make_stimulus(rng, shift_lengths, [("mixed", sum(shift_lengths))], table=random_table(rng, 32),
                             table_packets=(16,))
    unload_data(rng, stimulus, pick_fails(rng, stimulus, [30, 55, 90]))
    case = assemble("slverr_late", rng, stimulus, 0x80000000, 0x100)

    program = model.parse_program(case.program)
    positions = {}
    for index, tag in program.tags:
        if tag == model.EXPECT:
            positions[index] = 2 * len(positions) - model.EXPECT_LEAD
    late = next(index for index in sorted(positions) if positions[index] >= 300)

    # at most 16 FIFO entries and the skid buffer hold lines the parser has not taken
    earliest = max(position for index, position in positions.items() if index <= late - 32)
    assert late > model.first_stop_line(program) + 32
    assert max(stimulus.flips) + 16 < earliest
    assert positions[late] + model.PREFETCH_WORDS + 64 < shift_lengths[0]
    case.late_rresp_line = late
    return case


def case_overflow(rng):
    shift_lengths = [500, 400, 450, 350]
    total = sum(shift_lengths)
    stimulus = make_stimulus(rng, shift_lengths, [("mixed", total)], table=random_table(rng, 16),
                             table_packets=(8,))
    unload_data(rng, stimulus, pick_fails(rng, stimulus, sorted(rng.sample(range(total), 720))))
    return assemble("overflow", rng, stimulus, 0x80000000, 0x0)


def case_short_patterns(rng):
    shift_lengths = [8] * 100
    writer_segments = [("hold", 8)] * 100
    stimulus = make_stimulus(rng, shift_lengths, writer_segments)
    total = sum(shift_lengths)
    unload_data(rng, stimulus, pick_fails(rng, stimulus, sorted(rng.sample(range(total), 10))))
    case = assemble("short_patterns", rng, stimulus, 0x80000000, 0x0, lead=64)

    # the pattern queue must be the first destination to fill
    program = model.parse_program(case.program)
    stop = model.first_stop_line(program)
    assert dict(program.tags)[stop] == model.PATTERN
    assert sum(2 for index, tag in program.tags if tag == model.EXPECT and index < stop) < model.PREFETCH_WORDS
    return case


def case_pattern_pairs(rng, name="pattern_pairs", tail=9):
    # Long patterns, each followed by a short one. After the last EXPECT
    # line no other line falls between PATTERN lines, and the long patterns
    # keep the pattern queue at two or fewer entries, so the parser takes
    # two PATTERN lines in one cycle. The short lengths differ from pair to
    # pair, so that an entry written in the wrong place leaves a stale
    # length that differs from the right one.
    shift_lengths = []
    for index in range(8):
        shift_lengths += [rng.randint(400, 500), 1 + index % 3]
    # the last patterns of the stream follow the last EXPECT line with no
    # line between them, and the parser takes them two at a time; the
    # second case starts them two ring entries later
    shift_lengths += [rng.randint(60, 120) for _ in range(tail)]
    total = sum(shift_lengths)
    stimulus = make_stimulus(rng, shift_lengths, [("hold", total)])
    starts = pattern_starts(shift_lengths)
    fail_beats = [starts[index] for index in range(1, len(shift_lengths), 2)]
    fail_beats += [start + length - 1 for start, length in zip(starts, shift_lengths)][::2]
    unload_data(rng, stimulus, pick_fails(rng, stimulus, sorted(set(fail_beats))))
    case = assemble(name, rng, stimulus, 0x80000000, 0x180, lead=64)

    program = model.parse_program(case.program)
    tags = dict(program.tags)
    pairs = [index for index in tags if tags[index] == model.PATTERN and tags.get(index + 1) == model.PATTERN]
    assert len(pairs) >= 2, pairs
    return case


def case_pattern_pairs_shifted(rng):
    return case_pattern_pairs(rng, "pattern_pairs_shifted", 10)


def case_long_skips(rng):
    # a one-beat first pattern, an early last whose skip leaves the next
    # pattern's entry late, and a last pattern longer than 16383 beats
    shift_lengths = [1, 300, 700, 400, 300, 300, 16400]
    early = 2
    late = 3
    starts = pattern_starts(shift_lengths)
    segments = [("mixed", sum(shift_lengths[:6]) + 40), ("hold", shift_lengths[6] - 40)]
    stimulus = make_stimulus(rng, shift_lengths, segments, table=random_table(rng, 16), table_packets=(8,))
    fail_beats = [starts[1] + 120, starts[2] + 20, starts[4] + 150, starts[6] + 5, starts[6] + 25]
    flips = pick_fails(rng, stimulus, fail_beats)
    assert len(flips) == len(fail_beats)
    unload_data(rng, stimulus, flips)

    # which beats of the late pattern find their entry depends on fabric
    # timing, so it holds no fail and the model takes all its beats as missing
    missing = range(starts[late], starts[late] + shift_lengths[late])
    return assemble("long_skips", rng, stimulus, 0x80000000, 0x0,
                    idle_before={late: 1, late + 1: 600, late + 2: 24, late + 3: 24},
                    last_at={early: 60, 6: 40}, missing=missing, errors=(early, late, 6))


def case_short_dense(rng):
    # Patterns of 1 to 16 beats with a group of four codewords at every beat,
    # placed at the smallest leads that the rules allow and shifted at the
    # slow rate with only the idle cycles that the rate needs. Runs of
    # one-beat patterns hold the pattern lead at 1 to 3.
    shift_lengths = []
    while sum(shift_lengths) < 2000:
        choice = rng.random()
        if choice < 0.2:
            shift_lengths += [1] * rng.randint(4, 12)
        elif choice < 0.6:
            shift_lengths.append(4)
        else:
            shift_lengths.append(rng.randint(2, 16))
    total = sum(shift_lengths)
    segments = [("dense", total - 16), ("sparse", 16)]
    stimulus = make_stimulus(rng, shift_lengths, segments, table=random_table(rng, 32), table_packets=(16,))
    unload_data(rng, stimulus, pick_fails(rng, stimulus, sorted(rng.sample(range(total - 16), 24))))

    lead = model.CODEWORD_LEAD_MIN
    pattern_lead = model.PATTERN_LEAD_MIN
    assert model.codeword_lead_fits(stimulus.codewords, shift_lengths, lead)
    assert model.pattern_lead_fits(shift_lengths, pattern_lead)
    assert not model.pattern_lead_fits(shift_lengths, 4)

    # idle cycles after a pattern only where its lines outrun the slow rate
    idle = model.pattern_idle_cycles(build_program(stimulus, lead, pattern_lead, 0), "slow")
    idle_before = {0: 0}
    idle_before.update({number + 1: cycles for number, cycles in enumerate(idle)})
    assert max(idle) > 0 and min(idle) == 0
    return assemble("short_dense", rng, stimulus, 0x80000000, 0x0, lead=lead, pattern_lead=pattern_lead,
                    idle_before=idle_before)


def case_long_dense(rng):
    # four codewords at every beat with the leads that the generator chooses,
    # for the bench's read stall in a steady shift at the fast rate
    shift_lengths = [900, 700]
    total = sum(shift_lengths)
    segments = [("dense", total - 16), ("sparse", 16)]
    stimulus = make_stimulus(rng, shift_lengths, segments, table=random_table(rng, 64), table_packets=(32,))
    unload_data(rng, stimulus, pick_fails(rng, stimulus, [100, 599, 601, 640, 1200]))
    case = assemble("long_dense", rng, stimulus, 0x80000000, 0x0, idle_before={0: 0, 1: 0})
    assert case.lead == 12
    return case


def with_length(lines, extra=0):
    lines[0] = model.header(model.CONFIG, 1, len(lines) + extra)
    return lines


def malformed_programs(good):
    parsed = model.parse_program(good)
    packets = {}
    for index, kind, count in parsed.packets:
        packets.setdefault(kind, []).append((index, count))
    patterns = [index for index, tag in parsed.tags if tag == model.PATTERN]
    table_end = packets[model.MASKTABLE][-1][0] + packets[model.MASKTABLE][-1][1] + 1
    short = next(index for index, count in packets[model.EXPECT] if count < model.PACKET_LINES)
    stream, _ = packets[model.STREAM][1]
    length = len(good)
    payload = good[1]
    programs = []

    def add(reason, index, lines, window=None):
        programs.append((reason, index, lines, len(lines) if window is None else window))

    def replaced(index, line):
        lines = list(good)
        lines[index] = line
        return lines

    def inserted(index, extra):
        return with_length(good[:index] + extra + good[index:])

    # header and configuration
    first = "first line is not a CONFIG header with one payload line"
    add(first, 0, replaced(0, model.header(model.EXPECT, 1, length)), 1)
    add(first, 0, replaced(0, model.header(model.CONFIG, 2, length)), 1)
    add("log address not 16-byte aligned", 1, replaced(1, payload | 8 << 64))
    add("pattern count zero", 1, replaced(1, payload & ~(0xFFFF << 96)))
    add("CONFIG after the first packet", table_end,
        inserted(table_end, [model.header(model.CONFIG, 1, length + 2), payload]))

    # packet framing
    add("unknown packet type", stream, replaced(stream, good[stream] & ~0xFF | 8))
    add("payload length out of range", short, replaced(short, model.header(model.EXPECT, 0)))
    add("payload length out of range", stream, replaced(stream, model.header(model.EXPECT, model.PACKET_LINES + 1)))
    add("payload length out of range", stream, replaced(stream, model.header(model.STREAM, model.PACKET_LINES + 1)))
    add("packet runs past the program length", stream, with_length(list(good[:stream + model.PACKET_LINES])),
        stream + model.PACKET_LINES)
    add("STREAM line map bit at or above the payload length", short,
        replaced(short, model.header(model.STREAM, 1, 0b10)))
    add("END is not the last line", patterns[1], inserted(patterns[1], [model.header(model.END)]))

    # mask table
    add("payload length out of range", 2, replaced(2, model.header(model.MASKTABLE, model.TABLE_LINES + 1)))
    extra_lines = model.TABLE_LINES - packets[model.MASKTABLE][-1][1] - 98
    add("MASKTABLE loads more than 256 masks", table_end + 100,
        inserted(table_end, [model.header(model.MASKTABLE, 99)] + [0] * 99
                 + [model.header(model.MASKTABLE, extra_lines)] + [0] * extra_lines))
    add("MASKTABLE after a PATTERN", patterns[0] + 1,
        inserted(patterns[0] + 1, [model.header(model.MASKTABLE, 1), 0]))

    # patterns
    add("PATTERN shift length zero", patterns[1], replaced(patterns[1], model.pattern_line(1, 0)))
    return programs


def case_malformed(rng):
    # a short good program, and after its log area one malformed variant of it for
    # each kind of error, all before the parser's first stop. a last program
    # carries an out-of-order pattern number well past seq_ready, and its first
    # pattern outlasts the latest beat at which the error can arrive.
    shift_lengths = [40, 60, 30]
    stimulus = make_stimulus(rng, shift_lengths, [("mixed", sum(shift_lengths))],
                             table=random_table(rng, 16), table_packets=(8,))
    unload_data(rng, stimulus, pick_fails(rng, stimulus, [5, 70, 120]))
    case = assemble("malformed", rng, stimulus, 0x80000000, 0)

    programs = []
    for reason, index, lines, window in malformed_programs(case.program):
        result = model.run(lines, [])
        assert result.ending == (index, reason), (result.ending, index, reason)
        assert result.seq_error and result.ctl_error and result.test_done
        programs.append((lines, window, index, 0))

    long_lengths = [1200, 300, 300]
    late = make_stimulus(rng, long_lengths, [("sparse", sum(long_lengths))], enables=0)
    lead, pattern_lead = choose_leads(late.codewords, long_lengths)
    lines = build_program(late, lead, pattern_lead, case.log_address)
    parsed = model.parse_program(lines)
    index = [line for line, tag in parsed.tags if tag == model.PATTERN][1]
    lines[index] = model.pattern_line(2, long_lengths[1])
    assert model.parse_program(lines).error == (index, "PATTERN number out of order")
    assert index > model.first_stop_line(parsed) + 32
    assert lead > 64
    programs.append((lines, len(lines), index, long_lengths[0] - 1))

    address = case.log_address + 16 * model.DUMP_LINES
    for lines, window, index, beats in programs:
        case.programs.append((address, window, index, beats, lines))
        address += 16 * len(lines)
    case.size = (address - case.base) // 16
    return case


CASES = {
    "workload": (case_workload, 1),
    "sparse_first": (case_sparse_first, 2),
    "dense_bursts": (case_dense_bursts, 3),
    "short_fails": (case_short_fails, 4),
    "late_mask_early_last": (case_late_mask_early_last, 5),
    "top_of_memory": (case_top_of_memory, 6),
    "log_4k": (case_log_4k, 7),
    "slverr": (case_slverr, 8),
    "overflow": (case_overflow, 9),
    "short_patterns": (case_short_patterns, 10),
    "long_skips": (case_long_skips, 11),
    "slverr_late": (case_slverr_late, 12),
    "malformed": (case_malformed, 13),
    "pattern_pairs": (case_pattern_pairs, 14),
    "pattern_pairs_shifted": (case_pattern_pairs_shifted, 15),
    "short_dense": (case_short_dense, 16),
    "long_dense": (case_long_dense, 17),
}


def case_words(case):
    result = case.result
    return [
        case.base,
        case.size,
        case.program_address,
        len(case.program),
        len(case.stimulus.shift_lengths),
        sum(case.stimulus.shift_lengths),
        case.log_address,
        len(result.records),
        int(result.overflow),
        case.lead,
        len(case.beats),
        int(result.seq_error),
        int(result.ctl_error),
        case.rresp_line,
        NO_ERROR,
        case.late_rresp_line,
    ]


def memory_image(case):
    memory = [0] * case.size
    log = (case.log_address - case.base) // 16
    memory[log:log + model.DUMP_LINES] = [FILL] * model.DUMP_LINES
    start = (case.program_address - case.base) // 16
    if start + len(case.program) > case.size:
        raise ValueError(f"{case.name}: program does not fit the memory")
    if start < log + model.DUMP_LINES and log < start + len(case.program):
        raise ValueError(f"{case.name}: program overlaps the log area")
    memory[start:start + len(case.program)] = case.program
    for address, _, _, _, lines in case.programs:
        start = (address - case.base) // 16
        memory[start:start + len(lines)] = lines
    return memory


def write_hex(path, banner, values, digits):
    with open(path, "w") as handle:
        handle.write(banner + "\n")
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


# programs.hex, written only for cases with extra programs, holds four 32-bit
# words per program: its address, the lines that the fetch unit may read, the
# index of its malformed line, and the beats to unload without unload_last
# while the error is awaited (0 when it comes before seq_ready)
def write_case(out, case, banner):
    directory = os.path.join(out, case.name)
    os.makedirs(directory, exist_ok=True)
    beats = [(idle << 72) | (int(last) << 64) | data for idle, last, data in case.beats]
    idle_digits = 2 if max((idle for idle, _, _ in case.beats), default=0) < 256 else 4
    write_hex(os.path.join(directory, "case.hex"), banner, case_words(case), 8)
    write_hex(os.path.join(directory, "memory.hex"), banner, memory_image(case), 32)
    write_hex(os.path.join(directory, "beats.hex"), banner, beats, 18 + idle_digits)
    write_hex(os.path.join(directory, "patterns.hex"), banner, case.pattern_marks, 8)
    write_hex(os.path.join(directory, "dump.hex"), banner, case.result.dump(), 32)
    if case.programs:
        words = [word for address, window, index, beats, _ in case.programs for word in (address, window, index, beats)]
        write_hex(os.path.join(directory, "programs.hex"), banner, words, 8)


def custom_case(arguments):
    rng = random.Random(arguments.seed)
    shift_lengths = [rng.randint(arguments.min_length, arguments.max_length) for _ in range(arguments.patterns)]
    total = sum(shift_lengths)
    table = random_table(rng) if arguments.table else None
    packets = (64, 64) if arguments.table else ()
    segments = [(arguments.density, total)]
    if arguments.density == "dense":
        segments = [("dense", total - 16), ("sparse", 16)]
    stimulus = make_stimulus(rng, shift_lengths, segments, table=table, table_packets=packets)
    fail_beats = [beat for beat in range(total) if rng.random() < arguments.fail_rate]
    unload_data(rng, stimulus, pick_fails(rng, stimulus, fail_beats))
    return assemble(arguments.custom, rng, stimulus, 0x80000000, 0x0, lead=arguments.lead,
                    pattern_lead=arguments.pattern_lead)


def main():
    parser = argparse.ArgumentParser(description="Loggerhead-ERC test case generator")
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--case", action="append", choices=sorted(CASES))
    parser.add_argument("--custom", metavar="NAME")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--patterns", type=int, default=8)
    parser.add_argument("--min-length", type=int, default=50)
    parser.add_argument("--max-length", type=int, default=600)
    parser.add_argument("--density", choices=("hold", "sparse", "mixed", "dense"), default="mixed")
    parser.add_argument("--fail-rate", type=float, default=0.005)
    parser.add_argument("--table", action=argparse.BooleanOptionalAction, default=True)
    parser.add_argument("--lead", type=int)
    parser.add_argument("--pattern-lead", type=int)
    arguments = parser.parse_args()

    if arguments.custom:
        command = " ".join(["python3 model/erc_gen.py"] + [word for word in sys.argv[1:]])
        case = custom_case(arguments)
        write_case(arguments.out, case, f"// generated by {command}; do not edit")
        return

    banner = "// generated by make cases (python3 model/erc_gen.py); do not edit"
    for name in arguments.case or CASES:
        function, seed = CASES[name]
        case = function(random.Random(seed))
        write_case(arguments.out, case, banner)
        print(f"{name}: {len(case.stimulus.shift_lengths)} patterns, {sum(case.stimulus.shift_lengths)} beats, "
              f"{len(case.beats)} unloads, {len(case.program)} lines, M {case.lead}, P {case.pattern_lead}, "
              f"{len(case.result.records)} records")


if __name__ == "__main__":
    main()
