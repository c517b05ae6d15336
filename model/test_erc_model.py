import os
import random
import unittest

import erc_gen as generator
import erc_model as model
from erc_model import clear_chain, hold, load, set_chain

ONES = model.WORD_MASK
PAYLOAD_KINDS = (model.EXPECT, model.MASK, model.STREAM)


def program(*body, enables=ONES, log_address=0x1000, pattern_count=1, length=None):
    lines = [model.header(model.CONFIG, 1, 0), model.config_payload(enables, log_address, pattern_count)]
    lines += list(body) + [model.header(model.END)]
    lines[0] = model.header(model.CONFIG, 1, len(lines) if length is None else length)
    return lines


def expect(*words):
    words = list(words) + [0] * (len(words) % 2)
    payload = [words[index] | (words[index + 1] << 64) for index in range(0, len(words), 2)]
    lines = []
    for first in range(0, len(payload), model.PACKET_LINES):
        chunk = payload[first:first + model.PACKET_LINES]
        lines += [model.header(model.EXPECT, len(chunk))] + chunk
    return lines


def masks(*codewords):
    codewords = list(codewords)
    codewords += [hold(0)] * (-len(codewords) % 8)
    payload = [model.pack_words(codewords[index:index + 8], 16) for index in range(0, len(codewords), 8)]
    return [model.header(model.MASK, len(payload))] + payload


def beats(*data, last_at=None):
    last_at = len(data) - 1 if last_at is None else last_at
    return [(0, index == last_at, value) for index, value in enumerate(data)]


class Codewords(unittest.TestCase):
    def setUp(self):
        self.table = [0] * model.TABLE_ENTRIES
        self.table[1] = 0xF0
        self.table[2] = 0x0F00
        self.table[3] = 0b111

    def decompress(self, *codewords):
        return model.decompress(list(codewords), self.table)

    def test_hold(self):
        self.assertEqual(self.decompress(hold(2)), [0, 0, 0])
        self.assertEqual(self.decompress(set_chain(0), hold(0), hold(3)), [1] * 5)

    def test_set_and_clear(self):
        self.assertEqual(self.decompress(set_chain(3), hold(1)), [8, 8])
        self.assertEqual(self.decompress(set_chain(3), set_chain(5), clear_chain(3), hold(0)), [0x20])
        self.assertEqual(self.decompress(set_chain(63), hold(0)), [1 << 63])

    def test_load(self):
        self.assertEqual(self.decompress(load(1), hold(0)), [0xF0])
        self.assertEqual(self.decompress(load(3), clear_chain(1), hold(0)), [0b101])

    def test_unused_bits_ignored(self):
        self.assertEqual(self.decompress(0x4000 | 0x3FC0 | 5, hold(0)), [0x20])
        self.assertEqual(self.decompress(0xC000 | 0x3F00 | 1, hold(0)), [0xF0])

    def test_fourth_codeword_ends_group(self):
        codewords = [set_chain(0), set_chain(1), set_chain(2), set_chain(3), hold(1)]
        self.assertEqual([len(group) for group in model.split_groups(codewords)], [4, 1])
        self.assertEqual(self.decompress(*codewords), [0xF, 0xF, 0xF])

    def test_second_load_starts_group(self):
        codewords = [load(1), set_chain(4), load(2), hold(1)]
        self.assertEqual([len(group) for group in model.split_groups(codewords)], [2, 2])
        self.assertEqual(self.decompress(*codewords), [0xF0 | 0x10, 0x0F00, 0x0F00])

    def test_load_after_fourth_codeword(self):
        codewords = [set_chain(1), set_chain(2), set_chain(3), load(1), load(2), hold(0)]
        self.assertEqual([len(group) for group in model.split_groups(codewords)], [4, 2])
        self.assertEqual(self.decompress(*codewords), [0xF0, 0x0F00])

    def test_load_overwrites_earlier_set(self):
        self.assertEqual(self.decompress(set_chain(9), load(1), set_chain(4), hold(0)), [0xF0 | 0x10])

    def test_hold_ends_group_early(self):
        codewords = [set_chain(0), hold(0), set_chain(1), hold(0)]
        self.assertEqual([len(group) for group in model.split_groups(codewords)], [2, 2])
        self.assertEqual(self.decompress(*codewords), [1, 3])

    def test_group_spans(self):
        codewords = [set_chain(0), hold(4), load(1), load(2), set_chain(1), set_chain(2), set_chain(3)]
        self.assertEqual(model.group_spans(codewords), [(0, 2, 0, 5), (2, 1, 5, 1), (3, 4, 6, 1)])


class Compare(unittest.TestCase):
    def run_one(self, body, data, **options):
        return model.run(program(*body, **options), data)

    def test_pass_and_fail(self):
        body = [model.pattern_line(0, 3)] + expect(0xA, 0xB, 0xC) + masks(hold(2))
        result = self.run_one(body, beats(0xA, 0xB, 0xC))
        self.assertEqual(result.pattern_fail, [False])
        self.assertTrue(result.test_done)

        result = self.run_one(body, beats(0xA, 0xB ^ 0x30, 0xC))
        self.assertEqual(result.pattern_fail, [True])
        self.assertEqual(result.records, [(0, 1, 0x30)])
        self.assertEqual(result.counters[4:6], [1, 1])
        self.assertFalse(result.seq_error)

    def test_enables_and_mask(self):
        body = [model.pattern_line(0, 2)] + expect(0, 0) + masks(set_chain(2), hold(1))
        result = self.run_one(body, beats(0b110, 0b1), enables=ONES & ~0b10)
        self.assertEqual(result.records, [(0, 1, 0b1)])
        self.assertEqual(result.failing_cycles, 1)

    def test_hold_across_patterns(self):
        body = ([model.pattern_line(0, 3), model.pattern_line(1, 3)] + expect(*[0] * 6)
                + masks(set_chain(0), hold(5)))
        data = beats(0, 1, 0) + beats(0, 0, 1)
        result = self.run_one(body, data, pattern_count=2)
        self.assertEqual(result.pattern_fail, [False, False])

    def test_record_fields(self):
        body = ([model.pattern_line(0, 2), model.pattern_line(1, 4)] + expect(*[0] * 6) + masks(hold(5)))
        data = beats(0, 0) + beats(0, 0, 0, 1 << 40)
        result = self.run_one(body, data, pattern_count=2)
        self.assertEqual(result.records, [(1, 3, 1 << 40)])
        self.assertEqual(result.pattern_fail, [False, True])

    def test_counter_saturates(self):
        array = model.CompareArray(ONES, [0] * 3, [0] * 3, [3], 1)
        array.result.counters[7] = model.COUNTER_LIMIT - 1
        for last in (False, False, True):
            array.unload(last, 1 << 7)
        self.assertEqual(array.result.counters[7], model.COUNTER_LIMIT)
        self.assertEqual(array.result.failing_cycles, 3)

    def test_log_limit_and_overflow(self):
        count = model.LOG_RECORDS + 3
        array = model.CompareArray(ONES, [0] * count, [0] * count, [count], 1)
        for beat in range(count):
            array.unload(beat == count - 1, 1 << (beat % 64))
        result = array.result
        self.assertEqual(len(result.records), model.LOG_RECORDS)
        self.assertTrue(result.overflow)
        self.assertEqual(result.records[-1], (0, model.LOG_RECORDS - 1, 1 << ((model.LOG_RECORDS - 1) % 64)))
        self.assertEqual(sum(result.counters), count)

    def test_exactly_full_log_does_not_overflow(self):
        count = model.LOG_RECORDS
        array = model.CompareArray(ONES, [0] * count, [0] * count, [count], 1)
        for beat in range(count):
            array.unload(beat == count - 1, 1)
        self.assertFalse(array.result.overflow)
        self.assertEqual(array.result.counters[0], count)


class BeatAlignment(unittest.TestCase):
    def setUp(self):
        self.body = ([model.pattern_line(0, 4), model.pattern_line(1, 2)] + expect(*[0] * 6)
                     + masks(hold(3), set_chain(0), hold(1)))

    def test_early_last(self):
        data = beats(0, 1 << 5, last_at=1) + beats(1, 0)
        result = model.run(program(*self.body, pattern_count=2), data)
        self.assertEqual(result.pattern_fail, [True, False])
        self.assertEqual(result.pattern_error, [True, False])
        self.assertEqual(result.records, [(0, 1, 1 << 5)])
        self.assertTrue(result.seq_error)

    def test_long_pattern(self):
        data = beats(0, 0, 0, 0, 1 << 9) + beats(0, 1 << 3)
        result = model.run(program(*self.body, pattern_count=2), data)
        self.assertEqual(result.pattern_error, [True, False])
        self.assertEqual(result.records, [(1, 1, 1 << 3)])

    def test_missing_entry(self):
        data = beats(0, 0, 0, 0) + beats(0, 1 << 3)
        result = model.run(program(*self.body, pattern_count=2), data, missing=[1])
        self.assertEqual(result.pattern_fail, [True, True])
        self.assertEqual(result.pattern_error, [True, False])

    def test_program_short_of_masks(self):
        body = [model.pattern_line(0, 3)] + expect(0, 0, 0) + masks(*[hold(0)] * 2)
        result = model.run(program(*body), beats(0, 0, 0))
        self.assertEqual(result.pattern_error, [False])
        body = [model.pattern_line(0, 9)] + expect(*[0] * 9) + masks(*[hold(0)] * 8)
        result = model.run(program(*body), beats(*[0] * 9))
        self.assertEqual(result.pattern_error, [True])

    def test_beats_after_test_done(self):
        data = beats(0, 0, 0, 0) + beats(0, 0) + beats(1)
        result = model.run(program(*self.body, pattern_count=2), data)
        self.assertEqual(len(result.pattern_fail), 2)
        self.assertFalse(result.seq_error)


def stream(*lines):
    kinds = [kind for kind, _ in lines]
    line_map = sum(1 << line for line, kind in enumerate(kinds) if kind == model.MASK)
    return [model.header(model.STREAM, len(lines), line_map)] + [payload for _, payload in lines]


def words_line(low, high):
    return model.EXPECT, low | (high << 64)


def codewords_line(*codewords):
    codewords = list(codewords) + [hold(0)] * (8 - len(codewords))
    return model.MASK, model.pack_words(codewords, 16)


class Stream(unittest.TestCase):
    def setUp(self):
        self.codewords = [set_chain(1), hold(1), set_chain(2), hold(1), hold(0), hold(0), hold(0), hold(0)]
        self.body = [model.pattern_line(0, 4)] + stream(words_line(0xA0, 0xB0), codewords_line(*self.codewords),
                                                        words_line(0xC0, 0xD0))

    def test_line_map(self):
        parsed = model.parse_program(program(*self.body))
        self.assertIsNone(parsed.error)
        self.assertEqual(parsed.packets[2], (3, model.STREAM, 3))
        self.assertEqual(parsed.words, [0xA0, 0xB0, 0xC0, 0xD0])
        self.assertEqual(parsed.codewords, self.codewords)
        self.assertEqual(parsed.tags[2:5], [(4, model.EXPECT), (5, model.MASK), (6, model.EXPECT)])

    def test_compare(self):
        data = beats(0xA0 | 0b10, 0xB0 | 0b1, 0xC0 | 0b110, 0xD0 | 0b1000)
        result = model.run(program(*self.body), data)
        self.assertEqual(result.records, [(0, 1, 0b1), (0, 3, 0b1000)])
        self.assertEqual(result.pattern_fail, [True])

    def test_map_of_one_kind(self):
        lines = [words_line(index, index) for index in range(16)]
        body = [model.pattern_line(0, 32)] + stream(*lines)
        parsed = model.parse_program(program(*body))
        self.assertIsNone(parsed.error)
        self.assertEqual(len(parsed.words), 32)
        self.assertEqual((parsed.packets[2][1], parsed.packets[2][2]), (model.STREAM, 16))

        body = [model.header(model.STREAM, 16, 0xFFFF)] + [0] * 16
        parsed = model.parse_program(program(*body))
        self.assertIsNone(parsed.error)
        self.assertEqual(len(parsed.codewords), 128)
        self.assertEqual(parsed.words, [])

    def test_upper_field_bits_unchecked(self):
        body = [model.pattern_line(0, 4), model.header(model.STREAM, 3, 0b010 | (0xFFFF << 16))] + self.body[2:]
        parsed = model.parse_program(program(*body))
        self.assertIsNone(parsed.error)
        self.assertEqual(parsed.codewords, self.codewords)

    def test_packing_rule(self):
        # a lead of 510 puts EXPECT and MASK lines of one beat at one position
        lead = model.EXPECT_LEAD
        words = words_line(0, 0)
        mask = codewords_line(*[set_chain(chain) for chain in range(8)])
        head = [model.header(model.EXPECT, 1), words[1], model.pattern_line(0, 4)]
        body = head + stream(mask, words, mask)
        self.assertEqual(model.first_use_violations(program(*body), lead, lead), [])
        parsed = model.parse_program(program(*body))
        self.assertEqual(parsed.packets[3], (5, model.STREAM, 3))
        self.assertEqual([tag for _, tag in parsed.tags[3:6]], [model.MASK, model.EXPECT, model.MASK])

        body = head + stream(mask) + stream(words, mask)
        problems = model.first_use_violations(program(*body), lead, lead)
        self.assertEqual(problems, ["STREAM packet at line 5 holds one kind of line",
                                    "packet at line 5 ends short of 16 lines without a PATTERN line"])


class Dump(unittest.TestCase):
    def test_layout(self):
        counters = list(range(1, 65))
        records = [(number, 100 + number, (0xAB << 8) | number + 1) for number in range(6)]
        lines = model.dump_image(counters, records)
        self.assertEqual(len(lines), model.DUMP_LINES)
        self.assertEqual(lines[0] & 0xFFFF, 1)
        self.assertEqual((lines[1] >> 16) & 0xFFFF, 10)
        self.assertEqual(lines[7] >> 112, 64)

        # records 0 to 3 fill lines 8 to 10
        bits = lines[8] | (lines[9] << 128) | (lines[10] << 256)
        for number in range(4):
            value = (bits >> (96 * number)) & ((1 << 96) - 1)
            self.assertEqual(value, model.record_value(records[number]))
        self.assertEqual(lines[8] & 0xFFFFFFFF, 100 << 16)
        self.assertEqual(lines[8] >> 96, 1 | (101 << 16))
        self.assertEqual(lines[9] & ONES, (0xAB << 8) | 2)
        self.assertEqual(lines[10] >> 32, model.record_value(records[3]))
        self.assertEqual(lines[11] & 0xFFFFFFFF, 4 | (104 << 16))
        self.assertEqual(lines[12] >> 64, 0)
        self.assertTrue(all(line == 0 for line in lines[13:]))

    def test_full_log(self):
        records = [(0, number, 1 << (number % 64)) for number in range(model.LOG_RECORDS)]
        lines = model.dump_image([0] * 64, records)
        self.assertEqual(lines[-1] >> 32, model.record_value(records[-1]))


class Malformed(unittest.TestCase):
    def valid_body(self):
        return [model.pattern_line(0, 2)] + expect(0, 0) + masks(hold(1))

    def assertMalformed(self, lines, index, reason):
        parsed = model.parse_program(lines)
        self.assertEqual(parsed.error, (index, reason))
        result = model.run(lines, beats(0, 0))
        self.assertTrue(result.ctl_error and result.seq_error and result.test_done)
        self.assertEqual(result.pattern_fail, [])

    def test_valid(self):
        parsed = model.parse_program(program(*self.valid_body()))
        self.assertIsNone(parsed.error)
        self.assertEqual([tag for _, tag in parsed.tags], [1, 3, 4, 5, 6])

    def test_first_line(self):
        lines = program(*self.valid_body())
        self.assertMalformed([model.header(model.EXPECT, 1, len(lines))] + lines[1:], 0,
                             "first line is not a CONFIG header with one payload line")
        self.assertMalformed([model.header(model.CONFIG, 2, len(lines))] + lines[1:], 0,
                             "first line is not a CONFIG header with one payload line")

    def test_short_program_length(self):
        self.assertMalformed(program(length=1), 0, "packet runs past the program length")
        self.assertMalformed(program(*self.valid_body(), length=2), 1, "END is not the last line")

    def test_unknown_type(self):
        for kind in (0, 8, 0xFF):
            self.assertMalformed(program(model.header(kind, 0), *self.valid_body()), 2, "unknown packet type")

    def test_second_config(self):
        self.assertMalformed(program(model.header(model.CONFIG, 1), 0, *self.valid_body()), 2,
                             "CONFIG after the first packet")

    def test_payload_length(self):
        reason = "payload length out of range"
        for kind, count in ((model.EXPECT, 0), (model.MASK, 0), (model.MASKTABLE, 0), (model.EXPECT, 17),
                            (model.MASK, 17), (model.MASKTABLE, 129), (model.PATTERN, 1), (model.END, 1),
                            (model.STREAM, 0), (model.STREAM, 17)):
            body = [model.header(kind, count)] + [0] * 20 + self.valid_body()
            self.assertMalformed(program(*body), 2, reason)

    def test_runs_past_length(self):
        lines = program(*self.valid_body())
        lines[3] = model.header(model.EXPECT, 5)
        self.assertMalformed(lines, 3, "packet runs past the program length")

    def test_masktable_after_pattern(self):
        body = self.valid_body() + [model.header(model.MASKTABLE, 1), 0]
        self.assertMalformed(program(*body), 7, "MASKTABLE after a PATTERN")

    def test_masktable_over_256(self):
        body = ([model.header(model.MASKTABLE, 128)] + [0] * 128 + [model.header(model.MASKTABLE, 1), 0]
                + self.valid_body())
        self.assertMalformed(program(*body), 131, "MASKTABLE loads more than 256 masks")

        body = [model.header(model.MASKTABLE, 100)] + [5] * 100 + [model.header(model.MASKTABLE, 28)] + [7] * 28
        parsed = model.parse_program(program(*body, *self.valid_body()))
        self.assertIsNone(parsed.error)
        self.assertEqual(parsed.table[255], 0)
        self.assertEqual(parsed.table[254], 7)

    def test_stream_map_above_length(self):
        body = [model.pattern_line(0, 2), model.header(model.STREAM, 2, 0b101), 0, 0]
        self.assertMalformed(program(*body), 3, "STREAM line map bit at or above the payload length")
        body = [model.pattern_line(0, 2), model.header(model.STREAM, 2, 1 << 15), 0, 0]
        self.assertMalformed(program(*body), 3, "STREAM line map bit at or above the payload length")

    def test_pattern_fields(self):
        body = [model.pattern_line(0, 0)] + self.valid_body()[1:]
        self.assertMalformed(program(*body), 2, "PATTERN shift length zero")
        body = [model.pattern_line(1, 2)] + self.valid_body()[1:]
        self.assertMalformed(program(*body), 2, "PATTERN number out of order")
        body = self.valid_body() + [model.pattern_line(0, 2)]
        self.assertMalformed(program(*body, pattern_count=2), 7, "PATTERN number out of order")

    def test_end_placement(self):
        body = self.valid_body() + [model.header(model.END)] + [model.header(model.EXPECT, 1), 0]
        self.assertMalformed(program(*body), 7, "END is not the last line")
        lines = program(*self.valid_body())[:-1]
        lines[0] = model.header(model.CONFIG, 1, len(lines))
        self.assertMalformed(lines, len(lines) - 1, "END is not the last line")

    def test_config_payload(self):
        self.assertMalformed(program(*self.valid_body(), log_address=0x1008), 1, "log address not 16-byte aligned")
        self.assertMalformed(program(*self.valid_body(), pattern_count=0), 1, "pattern count zero")

    def test_error_after_ready_is_not_modeled(self):
        body = expect(*[0] * 600) + [model.header(9, 0)]
        with self.assertRaises(model.ProgramError):
            model.run(program(*body), [])

    def test_rresp(self):
        lines = program(*self.valid_body())
        result = model.run(lines, beats(0, 0), rresp_line=3)
        self.assertEqual(result.ending, (3, "RRESP error"))
        self.assertEqual(result.pattern_fail, [])
        self.assertTrue(result.ctl_error and result.test_done)

        body = expect(*[0] * 600)
        with self.assertRaises(model.ProgramError):
            model.run(program(*body), [], rresp_line=300)


class Generator(unittest.TestCase):
    def stimulus(self, seed, segments, shift_lengths, table_entries=256):
        rng = random.Random(seed)
        table = generator.random_table(rng, table_entries)
        packets = [64] * (table_entries // 128) + [table_entries % 128 // 2] * bool(table_entries % 128)
        stimulus = generator.make_stimulus(rng, shift_lengths, segments, ONES & ~(1 << 17), table, packets)
        total = sum(shift_lengths)
        generator.unload_data(rng, stimulus, generator.pick_fails(rng, stimulus, rng.sample(range(total), 20)))
        return rng, stimulus

    def test_round_trip(self):
        shift_lengths = [200, 37, 511, 90, 600]
        total = sum(shift_lengths)
        segments = [("mixed", 400), ("dense", 100), ("sparse", 300), ("mixed", total - 800)]
        rng, stimulus = self.stimulus(11, segments, shift_lengths)
        lead, pattern_lead = generator.choose_leads(stimulus.codewords, stimulus.shift_lengths)
        self.assertEqual((lead, pattern_lead), (12, 12))
        lines = generator.build_program(stimulus, lead, pattern_lead, 0x2000)
        data = generator.unload_beats(rng, stimulus)
        result = model.run(lines, data)
        generator.check_round_trip(stimulus, lines, lead, pattern_lead, result)
        self.assertEqual(result.failing_cycles, len(stimulus.flips))

    def test_first_use_order(self):
        shift_lengths = [300, 300]
        rng, stimulus = self.stimulus(12, [("sparse", 600)], shift_lengths, 16)
        lead, pattern_lead = generator.choose_leads(stimulus.codewords, shift_lengths)
        lines = generator.build_program(stimulus, lead, pattern_lead, 0x2000)
        self.assertEqual(model.first_use_violations(lines, lead, pattern_lead), [])
        self.assertTrue(model.codeword_lead_fits(stimulus.codewords, shift_lengths, lead))
        self.assertFalse(model.codeword_lead_fits(stimulus.codewords, shift_lengths, lead + 1))

        # a MASK line moved late
        late = generator.build_program(stimulus, lead, pattern_lead, 0x2000, 3, 40)
        self.assertEqual(model.parse_program(late).codewords, stimulus.codewords)
        self.assertTrue(any("order" in problem for problem in model.first_use_violations(late, lead, pattern_lead)))

    def test_packing(self):
        rng, stimulus = self.stimulus(13, [("sparse", 100), ("dense", 200), ("sparse", 700)], [1000], 16)
        lines = generator.build_program(stimulus, 12, 12, 0x2000)
        parsed = model.parse_program(lines)
        packets = [(kind, count) for _, kind, count in parsed.packets if kind in PAYLOAD_KINDS]
        self.assertLessEqual(max(count for _, count in packets), model.PACKET_LINES)
        self.assertIn((model.STREAM, model.PACKET_LINES), packets)
        self.assertIn(model.EXPECT, [kind for kind, _ in packets])
        self.assertEqual(model.first_use_violations(lines, 12, 12), [])

    def test_dense_stream_headers(self):
        shift_lengths = [300, 500, 400]
        rng, stimulus = self.stimulus(15, [("dense", 1200)], shift_lengths)
        lead, pattern_lead = generator.choose_leads(stimulus.codewords, shift_lengths)
        lines = generator.build_program(stimulus, lead, pattern_lead, 0x2000)
        parsed = model.parse_program(lines)
        self.assertEqual(parsed.codewords, stimulus.codewords)
        self.assertEqual(model.first_use_violations(lines, lead, pattern_lead), [])

        # EXPECT and MASK lines alternate, yet a header comes about once in 17 lines
        tags = [tag for _, tag in parsed.tags if tag in (model.EXPECT, model.MASK)]
        changes = sum(1 for first, second in zip(tags, tags[1:]) if first != second)
        headers = sum(1 for _, kind, _ in parsed.packets if kind in PAYLOAD_KINDS)
        self.assertGreater(changes, len(tags) // 3)
        self.assertLessEqual(headers, -(-len(tags) // model.PACKET_LINES) + len(shift_lengths))
        self.assertGreater((len(tags) + headers) / headers, 16)

    def test_lead_rule(self):
        self.assertEqual(generator.choose_leads([set_chain(1)] * 4 * 400, [400]), (12, 12))
        sparse = [hold(11)] * 100
        self.assertEqual(generator.choose_leads(sparse, [1200]), (model.EXPECT_LEAD, model.EXPECT_LEAD))
        self.assertEqual(generator.choose_leads(sparse, [8] * 150), (model.EXPECT_LEAD, 31))

        # runs of one-beat patterns hold the pattern lead down, not the codeword lead
        dense = [set_chain(1)] * 4 * 400
        self.assertEqual(generator.choose_leads(dense, [1] * 40 + [360]), (12, 3))
        self.assertFalse(model.pattern_lead_fits([1] * 40 + [360], 4))
        self.assertFalse(model.codeword_lead_fits(dense, [400], model.CODEWORD_LEAD_MIN - 1))
        self.assertFalse(model.pattern_lead_fits([400], model.PATTERN_LEAD_MIN - 1))

    def test_old_positions(self):
        # Short patterns with a group at every beat. Before the codeword lead
        # had a minimum, MASK and PATTERN lines shared one lead, which runs of
        # one-beat patterns held at 3, and their masks reached the compare
        # stage a cycle late.
        shift_lengths = [1] * 8 + [4] * 60 + [2, 3, 16] * 10
        total = sum(shift_lengths)
        rng, stimulus = self.stimulus(16, [("dense", total - 16), ("sparse", 16)], shift_lengths, 16)
        old = generator.build_program(stimulus, 3, 3, 0x2000)
        self.assertIn("codeword lead 3 below 6", model.first_use_violations(old, 3, 3))
        problems = model.first_use_violations(old, model.CODEWORD_LEAD_MIN, model.PATTERN_LEAD_MIN)
        self.assertTrue(problems)
        self.assertTrue(all("order" in problem for problem in problems))

        lines = generator.build_program(stimulus, model.CODEWORD_LEAD_MIN, model.PATTERN_LEAD_MIN, 0x2000)
        self.assertEqual(model.first_use_violations(lines, model.CODEWORD_LEAD_MIN, model.PATTERN_LEAD_MIN), [])

    def test_idle_cycles(self):
        # a one-beat pattern at four codewords a beat takes three lines, a
        # 16-beat one 18, while EXPECT lines still come beside them
        shift_lengths = [100] + [1] * 60 + [16] * 60 + [600]
        total = sum(shift_lengths)
        rng, stimulus = self.stimulus(17, [("dense", total - 16), ("sparse", 16)], shift_lengths, 16)
        lines = generator.build_program(stimulus, 12, 3, 0x2000)
        parsed = model.parse_program(lines)
        patterns = [index for index, tag in parsed.tags if tag == model.PATTERN]
        sizes = [second - first for first, second in zip(patterns, patterns[1:])]
        self.assertEqual(set(sizes[10:50]), {3})
        self.assertEqual(set(sizes[70:110]), {18})

        fast = model.pattern_idle_cycles(lines, "fast")
        slow = model.pattern_idle_cycles(lines, "slow")
        self.assertEqual(set(fast[10:50]), {2})
        self.assertEqual(set(slow[10:50]), {1})
        self.assertEqual(set(fast[70:110]) | set(slow[70:110]), {0})

    def test_padding(self):
        rng = random.Random(14)
        writer = generator.MaskWriter(rng, None)
        writer.sparse(50)
        before = list(writer.masks)
        writer.finish()
        self.assertEqual(len(writer.codewords) % 8, 0)
        self.assertEqual(model.decompress(writer.codewords, [0] * 256), before)


class CaseFiles(unittest.TestCase):
    def test_committed_cases(self):
        root = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
        names = sorted(os.listdir(root)) if os.path.isdir(root) else []
        self.assertEqual(names, sorted(generator.CASES))
        for name in names:
            with self.subTest(case=name):
                self.assertEqual(model.check_case(os.path.join(root, name)), [])


if __name__ == "__main__":
    unittest.main()
