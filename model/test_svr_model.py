"""Unit tests of the reference model and the case files."""

import itertools
import os
import sys
import unittest
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases  # noqa: E402
import svr_model as svr  # noqa: E402
from svr_model import Predicate  # noqa: E402


def counting_rows(count, base=0):
    """Rows whose columns are easy to recognise in a beat."""
    return [tuple(((base + row) << 8) | (column << 4) | 0xA
                  for column in range(4)) for row in range(count)]


def passing_rows(program, rows):
    return [i for i, row in enumerate(rows)
            if all(p.passes_row(row) for p in program if p.enable)]


class LoadBeats(unittest.TestCase):

    def test_round_trip(self):
        rng = gen_cases.SplitMix64(1)
        for count in (0, 1, 7, 8, 9, 13, 16, 100, 1023, 1024):
            rows = rng.random_rows(count)
            beats = svr.rows_to_beats(rows)
            self.assertEqual(len(beats), max(1, 2 * -(-count // 8)))
            self.assertEqual(svr.beats_to_rows(beats, count), rows)
            words = [w for beat in beats for w in svr.beat_words(beat)]
            rebuilt = [svr.words_to_beat(words[16 * n:16 * n + 16])
                       for n in range(len(beats))]
            self.assertEqual(rebuilt, beats)

    def test_row_limit(self):
        rows = gen_cases.SplitMix64(2).random_rows(1024)
        self.assertEqual(svr.batch_rows(2047), 1024)
        self.assertEqual(svr.beat_count(2047), 256)
        self.assertEqual(svr.beat_count(0), 1)
        beats = svr.rows_to_beats(rows, 2047)
        self.assertEqual(svr.beats_to_rows(beats, 2047), rows)

    def test_13_row_layout(self):
        rows = counting_rows(16)
        beats = svr.rows_to_beats(rows, 13)
        self.assertEqual(len(beats), 4)

        # beat n, lane b: row 8(n >> 1) + b, columns 2(n & 1) and up
        for n, beat in enumerate(beats):
            for lane in range(8):
                row = 8 * (n >> 1) + lane
                lane_value = (beat >> (64 * lane)) & (2**64 - 1)
                self.assertEqual(lane_value & 0xFFFFFFFF,
                                 rows[row][2 * (n & 1)])
                self.assertEqual(lane_value >> 32,
                                 rows[row][2 * (n & 1) + 1])

        # rows 13 to 15 are ignored
        decoded = svr.beats_to_rows(beats, 13)
        self.assertEqual(decoded, rows[:13])
        self.assertEqual(svr.rows_to_beats(rows[:13], 13)[2] >> (64 * 5),
                         0)


class Bounds(unittest.TestCase):

    def test_unsigned(self):
        pred = Predicate(True, False, 0, 0x10, 0x80000000)
        self.assertFalse(pred.passes(0x0F))
        self.assertTrue(pred.passes(0x10))
        self.assertTrue(pred.passes(0x7FFFFFFF))
        self.assertTrue(pred.passes(0x80000000))
        self.assertFalse(pred.passes(0x80000001))
        self.assertFalse(pred.passes(0xFFFFFFFF))

    def test_signed(self):
        pred = Predicate(True, True, 0, 0xFFFFFFF0, 0x10)
        self.assertTrue(pred.passes(0xFFFFFFF0))
        self.assertTrue(pred.passes(0xFFFFFFFF))
        self.assertTrue(pred.passes(0))
        self.assertTrue(pred.passes(0x10))
        self.assertFalse(pred.passes(0x11))
        self.assertFalse(pred.passes(0xFFFFFFEF))
        self.assertFalse(pred.passes(0x80000000))
        self.assertFalse(pred.passes(0x7FFFFFFF))

    def test_extremes(self):
        values = (0, 1, 0x7FFFFFFF, 0x80000000, 0xFFFFFFFF)
        full_signed = Predicate(True, True, 0, 0x80000000, 0x7FFFFFFF)
        full_unsigned = Predicate(True, False, 0, 0, 0xFFFFFFFF)
        for value in values:
            self.assertTrue(full_signed.passes(value))
            self.assertTrue(full_unsigned.passes(value))

        # the same bounds unsigned are low above high
        swapped = Predicate(True, False, 0, 0x80000000, 0x7FFFFFFF)
        for value in values:
            self.assertFalse(swapped.passes(value))

        negative = Predicate(True, True, 0, 0x80000000, 0x80000000)
        self.assertTrue(negative.passes(0x80000000))
        self.assertFalse(negative.passes(0x7FFFFFFF))
        self.assertFalse(negative.passes(0x80000001))

        top = Predicate(True, True, 0, 0x7FFFFFFF, 0x7FFFFFFF)
        self.assertTrue(top.passes(0x7FFFFFFF))
        self.assertFalse(top.passes(0x80000000))

    def test_low_above_high(self):
        rows = gen_cases.SplitMix64(3).random_rows(200)
        for signed in (False, True):
            pred = Predicate(True, signed, 1, 6, 5)
            program = svr.make_program([pred])
            self.assertEqual(svr.survivors(program, rows), [])
            self.assertFalse(pred.passes(5))
            self.assertFalse(pred.passes(6))

    def test_column_select(self):
        row = (1, 2, 3, 4)
        for column in range(4):
            pred = Predicate(True, False, column, column + 1, column + 1)
            self.assertTrue(pred.passes_row(row))
            other = Predicate(True, False, column, column + 2, column + 2)
            self.assertFalse(other.passes_row(row))

    def test_empty_program_passes_all(self):
        rows = gen_cases.SplitMix64(4).random_rows(100)
        junk = Predicate(False, True, 2, 5, 4, 9)
        program = svr.make_program([junk, junk, Predicate(), junk])
        self.assertEqual(svr.enabled(program), [])
        rows_left, counts = svr.run_passes(program, rows, [])
        self.assertEqual(rows_left, list(range(100)))
        self.assertEqual(counts, {})
        cluster = svr.Cluster()
        cluster.commit(program)
        self.assertEqual(cluster.read(svr.ADDR_ORDER), 0)
        self.assertEqual(cluster.run_batch(rows).rows_left, list(range(100)))


class Passes(unittest.TestCase):

    def setUp(self):
        self.program = svr.make_program([
            Predicate(True, False, 0, 0, 0x7FFFFFFF, 1),
            Predicate(),
            Predicate(True, True, 3, 0xC0000000, 0x3FFFFFFF, 2),
            Predicate(True, False, 1, 0x40000000, 0xFFFFFFFF, 3),
        ])
        self.rows = gen_cases.SplitMix64(5).random_rows(500)

    def test_order_changes_counts_only(self):
        expected = passing_rows(self.program, self.rows)
        for order in ([0, 2, 3], [3, 2, 0], [2, 0, 3]):
            rows_left, counts = svr.run_passes(self.program, self.rows,
                                               order)
            self.assertEqual(rows_left, expected)
            self.assertEqual(sorted(counts), [0, 2, 3])
            self.assertEqual(counts[order[0]][0], 500)
            for first, second in zip(order, order[1:]):
                self.assertEqual(counts[second][0], counts[first][1])
            self.assertEqual(counts[order[-1]][1], len(expected))

    def test_counts_by_index(self):
        _, counts = svr.run_passes(self.program, self.rows, [3, 0, 2])
        high = sum(1 for row in self.rows if row[1] >= 0x40000000)
        self.assertEqual(counts[3], (500, high))
        self.assertEqual(counts[0][0], high)

    def test_order_must_be_permutation(self):
        with self.assertRaises(ValueError):
            svr.run_passes(self.program, self.rows, [0, 2])
        with self.assertRaises(ValueError):
            svr.run_passes(self.program, self.rows, [0, 1, 2, 3])


class PassTiming(unittest.TestCase):

    def test_worked_example(self):
        rows = [0, 1, 2, 3, 4, 5, 6, 7, 9, 12, 17, 20, 26]
        self.assertEqual(svr.issue_groups(rows),
                         [[0, 1, 2, 3, 4, 5, 6, 7], [9, 12], [17, 20, 26]])
        self.assertEqual(svr.pass_cycles(rows), 12)

    def test_documented_passes(self):
        self.assertEqual(svr.pass_cycles([]), 10)
        self.assertEqual(svr.pass_cycles([5]), 10)
        self.assertEqual(svr.pass_cycles(list(range(1024))), 137)
        self.assertEqual(svr.pass_cycles(list(range(3, 1024, 8))), 137)
        self.assertEqual(svr.pass_cycles(list(range(1024)), lanes=6),
                         171 + 9)
        self.assertEqual(svr.pass_cycles([8, 16, 24]), 12)

    def test_workload_figures(self):
        # the workload run's idle latencies, last load beat to last result
        # beat, with one and with two predicates that pass every row
        one = svr.make_program([Predicate(True, False, 0, 0, 0xFFFFFFFF)])
        two = svr.make_program([Predicate(True, False, 0, 0, 0xFFFFFFFF),
                                Predicate(True, False, 1, 0, 0xFFFFFFFF)])
        latency = {}
        for name, program in (("one", one), ("two", two)):
            for count in (1, 1024):
                rows = [(row % 256,) * 4 for row in range(count)]
                beats = len(svr.result_beats(list(range(count)), 0))
                latency[name, count] = svr.first_result_cycles(
                    program, svr.enabled(program), rows) + beats - 1
        self.assertEqual([latency["one", 1], latency["two", 1],
                          latency["one", 1024], latency["two", 1024]],
                         [21, 31, 275, 412])
        turnaround = latency["two", 1] - latency["one", 1]
        growth = latency["two", 1024] - latency["one", 1024]
        self.assertEqual(turnaround, 10)
        self.assertEqual(growth - turnaround + 1, 128)

    def test_group_bounds(self):
        # with eight lanes a group never starts twice in one block of
        # eight rows, so no pass of a batch issues for more than 128 cycles
        rng = gen_cases.SplitMix64(11)
        for trial in range(400):
            density = rng.between(1, 100)
            rows = [row for row in range(1024) if rng.below(100) < density]
            groups = svr.issue_groups(rows)
            self.assertEqual([row for group in groups for row in group], rows)
            self.assertLessEqual(len(groups), min(len(rows), 128))
            self.assertGreaterEqual(len(groups), -(-len(rows) // 8))
            for group in groups:
                self.assertLessEqual(len(group), 8)
                self.assertEqual(len({row & 7 for row in group}), len(group))
            starts = [group[0] >> 3 for group in groups]
            self.assertEqual(len(starts), len(set(starts)))

    def test_input_follows_earlier_set(self):
        program = svr.make_program([
            Predicate(True, False, 0, 0, 0x7FFFFFFF),
            Predicate(True, False, 1, 0x40000000, 0xFFFFFFFF),
            Predicate(True, True, 2, 0xC0000000, 0x3FFFFFFF),
        ])
        rows = gen_cases.SplitMix64(12).random_rows(300)
        first = svr.pass_inputs(program, [0, 1, 2], rows)
        second = svr.pass_inputs(program, [1, 0, 2], rows)
        self.assertEqual(first[0], list(range(300)))
        self.assertEqual(first[2], second[2])
        self.assertNotEqual(first[1], second[1])
        self.assertEqual(svr.batch_pass_cycles(program, [0, 1, 2], rows)[2],
                         svr.batch_pass_cycles(program, [1, 0, 2], rows)[2])

    def test_range_over_orders(self):
        rng = gen_cases.SplitMix64(13)
        for trial in range(30):
            predicates = []
            for p in range(rng.between(0, 5)):
                low = rng.word()
                predicates.append(Predicate(True, False, rng.below(4),
                                            low, low | rng.word()))
            program = svr.make_program(predicates)
            rows = rng.random_rows(rng.between(0, 200))
            sums = [sum(svr.batch_pass_cycles(program, list(order), rows))
                    for order in itertools.permutations(svr.enabled(program))]
            self.assertEqual(svr.pass_cycle_range(program, rows),
                             (min(sums), max(sums)))

    def test_overhead(self):
        rows = [(row,) * 4 for row in range(20)]
        program = svr.make_program([Predicate(True, False, 0, 0, 9)])
        none = svr.make_program([Predicate(True, False, 0, 100, 200)])
        # three groups of 8, 8 and 4 rows
        self.assertEqual(svr.first_result_cycles(program, [0], rows), 23)
        self.assertEqual(svr.first_result_cycles(program, [0], rows, 2), 24)
        self.assertEqual(svr.first_result_cycles(none, [0], rows, 7), 21)
        empty = svr.make_program([])
        self.assertEqual(svr.first_result_cycles(empty, [], rows), 11)
        self.assertEqual(svr.first_result_cycles(empty, [], []), 8)
        self.assertEqual(svr.pass_cycle_range(empty, rows), (0, 0))


class Results(unittest.TestCase):

    def test_13_row_batch(self):
        program = svr.make_program([Predicate(True, False, 2, 0, 0x7FFFFFFF)])
        rows = [(0, 0, 0x80000000 if row in (3, 7) else row, 0)
                for row in range(13)]
        cluster = svr.Cluster()
        cluster.commit(program)
        for _ in range(5):
            cluster.run_batch(counting_rows(1))
        result = cluster.run_batch(rows)
        self.assertEqual(result.slice_number, 5)
        expected = [0, 1, 2, 4, 5, 6, 8, 9, 10, 11, 12]
        self.assertEqual(result.rows_left, expected)
        self.assertEqual(len(result.beats), 2)
        self.assertEqual([last for _, last in result.beats], [False, True])

        first, second = result.beats[0][0], result.beats[1][0]
        self.assertEqual(first & 0xFFFF, 0x8000 | (5 << 10) | 0)
        self.assertEqual((first >> 16 * 7) & 0xFFFF, 0x8000 | (5 << 10) | 9)
        self.assertEqual(second & 0xFFFF, 0x8000 | (5 << 10) | 10)
        self.assertEqual(second >> 16 * 3, 0)
        self.assertEqual(svr.decode_result_beats(result.beats),
                         [(5, row) for row in expected])

    def test_no_survivor_beat(self):
        self.assertEqual(svr.result_beats([], 3), [(0, True)])

    def test_beat_counts(self):
        for count in (1, 7, 8, 9, 16, 17, 1024):
            beats = svr.result_beats(list(range(count)), 0)
            self.assertEqual(len(beats), -(-count // 8))
            self.assertEqual(sum(last for _, last in beats), 1)
            self.assertTrue(beats[-1][1])

    def test_slice_follows_batch_number(self):
        cluster = svr.Cluster()
        slices = [cluster.run_batch(counting_rows(1)).slice_number
                  for _ in range(19)]
        self.assertEqual(slices, [k % 8 for k in range(19)])
        cluster.core_reset()
        self.assertEqual(cluster.run_batch(counting_rows(1)).slice_number, 0)
        self.assertEqual(cluster.read(svr.ADDR_BATCHES), 1)


def sort(counts, costs, order):
    program = svr.make_program(
        [Predicate(True, False, 0, 0, 0, costs.get(i, 0))
         if i in order else Predicate() for i in range(8)])
    return svr.sort_order(program, order, counts)


def reference_sort(counts, costs, order):
    def key(index):
        evaluated, passed = counts.get(index, (0, 0))
        if evaluated == 0:
            return (2, 0)
        if evaluated == passed:
            return (1, 0)
        return (0, Fraction(costs[index] * evaluated, evaluated - passed))
    return sorted(order, key=key)


class Reorder(unittest.TestCase):

    def test_interface_example(self):
        # predicate 0 rejects 1 in 2, predicate 1 rejects 9 in 10
        program = [Predicate(True, False, 0, 0, 0, cost=1),
                   Predicate(True, False, 1, 0, 0, cost=1)]
        rows = [(row % 2, row // 2 % 10, 0, 0) for row in range(40)]
        cluster = svr.Cluster()
        cluster.commit(program)
        self.assertEqual(cluster.read(svr.ADDR_ORDER), 0x02000008)

        for _ in range(15):
            self.assertEqual(cluster.run_batch(rows).order, [0, 1])
        self.assertEqual(cluster.order, [0, 1])
        cluster.run_batch(rows)
        self.assertEqual(cluster.order, [1, 0])
        self.assertEqual(cluster.read(svr.ADDR_SORTS), 1)

        for _ in range(48):
            result = cluster.run_batch(rows)
            self.assertEqual(result.order, [1, 0])
            self.assertEqual(result.counts, {1: (40, 4), 0: (4, 2)})
        self.assertEqual(cluster.order, [1, 0])
        self.assertEqual(cluster.read(svr.ADDR_ORDER), 0x02000001)
        self.assertEqual(cluster.read(svr.ADDR_SORTS), 4)

    def test_evaluated_none_sorts_last(self):
        counts = {0: (0, 0), 1: (100, 100), 2: (100, 1), 3: (0, 0)}
        costs = {0: 1, 1: 1, 2: 60000, 3: 1}
        self.assertEqual(sort(counts, costs, [0, 1, 2, 3]), [2, 1, 0, 3])
        self.assertEqual(sort(counts, costs, [3, 0, 2, 1]), [2, 1, 3, 0])

    def test_rejected_none_after_rejected_some(self):
        counts = {0: (100, 100), 1: (50, 49), 2: (100, 100)}
        costs = {0: 0, 1: 65535, 2: 1}
        self.assertEqual(sort(counts, costs, [0, 1, 2]), [1, 0, 2])
        self.assertEqual(sort(counts, costs, [2, 0, 1]), [1, 2, 0])

    def test_ties_keep_order(self):
        # keys 4, 4, 4 and 2
        counts = {1: (100, 50), 4: (100, 0), 5: (30, 15), 6: (100, 0)}
        costs = {1: 2, 4: 4, 5: 2, 6: 2}
        self.assertEqual(sort(counts, costs, [1, 4, 5, 6]), [6, 1, 4, 5])
        self.assertEqual(sort(counts, costs, [5, 4, 6, 1]), [6, 5, 4, 1])
        self.assertEqual(sort(counts, costs, [4, 1, 5, 6]), [6, 4, 1, 5])

    def test_fractional_keys(self):
        # 5/2 against 2 and 5/3 against 3/2 tie when rounded down
        counts = {0: (100, 60), 1: (100, 50)}
        costs = {0: 1, 1: 1}
        self.assertEqual(sort(counts, costs, [0, 1]), [1, 0])
        counts = {0: (5, 2), 1: (3, 1)}
        self.assertEqual(sort(counts, costs, [0, 1]), [1, 0])

    def test_zero_cost_first(self):
        counts = {0: (100, 90), 1: (100, 99)}
        self.assertEqual(sort(counts, {0: 1, 1: 0}, [0, 1]), [1, 0])

    def test_always_permutation(self):
        rng = gen_cases.SplitMix64(6)
        for _ in range(2000):
            size = rng.between(0, 8)
            indices = list(range(8))
            rng.shuffle(indices)
            order = indices[:size]
            counts, costs = {}, {}
            for index in order:
                evaluated = rng.between(0, 3) * rng.between(0, 16384) // 3
                passed = evaluated - min(evaluated, rng.below(4)
                                         * rng.between(0, evaluated) // 3)
                counts[index] = (evaluated, passed)
                costs[index] = rng.between(0, 3) * rng.between(0, 65535) // 3
            result = sort(counts, costs, order)
            self.assertEqual(sorted(result), sorted(order))
            self.assertEqual(result, reference_sort(counts, costs, order))

    def test_commit_restarts_window(self):
        program = [Predicate(True, False, 0, 0, 0, cost=1),
                   Predicate(True, False, 1, 0, 0, cost=1)]
        rows = [(row % 2, row // 2 % 10, 0, 0) for row in range(40)]
        cluster = svr.Cluster()
        cluster.commit(program)
        for _ in range(15):
            cluster.run_batch(rows)
        cluster.commit(program)
        for _ in range(15):
            cluster.run_batch(rows)
        self.assertEqual(cluster.order, [0, 1])
        cluster.run_batch(rows)
        self.assertEqual(cluster.order, [1, 0])
        cluster.commit()
        self.assertEqual(cluster.order, [0, 1])

    def test_uncounted_batches(self):
        program = [Predicate(True, False, 0, 0, 0, cost=1),
                   Predicate(True, False, 1, 0, 0, cost=1)]
        rows = [(row % 2, row // 2 % 10, 0, 0) for row in range(40)]
        cluster = svr.Cluster()
        cluster.commit(program)
        for _ in range(20):
            cluster.run_batch(rows, counted=False)
        self.assertEqual(cluster.order, [0, 1])

        # a batch may run an older order than the current one
        result = cluster.run_batch(rows, order=[1, 0])
        self.assertEqual(result.counts, {1: (40, 4), 0: (4, 2)})


class Registers(unittest.TestCase):

    def test_order_encoding(self):
        self.assertEqual(svr.encode_order([]), 0)
        self.assertEqual(svr.encode_order([1, 0]), 0x02000001)
        self.assertEqual(svr.encode_order(list(range(8))),
                         0x08000000 | 0o76543210)
        value = svr.encode_order([7, 2, 5])
        self.assertEqual(value, 0x03000000 | 7 | 2 << 3 | 5 << 6)
        self.assertEqual(value & 0x00FFFE00, 0)
        self.assertEqual(svr.decode_order(value), [7, 2, 5])

    def test_fixed_values(self):
        cluster = svr.Cluster()
        self.assertEqual(cluster.read(svr.ADDR_ID), 0x53565241)
        self.assertEqual(cluster.read(svr.ADDR_CONFIG), 0x888)
        self.assertEqual(svr.Cluster(lanes=6).read(svr.ADDR_CONFIG), 0x886)
        self.assertEqual(cluster.read(svr.ADDR_COMMIT), 0)
        self.assertEqual(cluster.read(0x200), 0)
        self.assertEqual(cluster.read(0x0FC), 0)

    def test_predicate_registers(self):
        cluster = svr.Cluster()
        cluster.write(svr.pred_address(3, svr.PRED_CTRL), 0xFFFFFFFF)
        cluster.write(svr.pred_address(3, svr.PRED_COST), 0x12345678)
        cluster.write(svr.pred_address(3, svr.PRED_LOW), 0xAABBCCDD)
        cluster.write(svr.pred_address(3, svr.PRED_LOW), 0x11223344, 0b0101)
        cluster.write(svr.pred_address(3, svr.PRED_HIGH) | 3, 0x80000000)
        self.assertEqual(cluster.read(0x130), 0xF)
        self.assertEqual(cluster.read(0x13C), 0x5678)
        self.assertEqual(cluster.read(0x134), 0xAA22CC44)
        self.assertEqual(cluster.read(0x138), 0x80000000)

        # nothing runs until the commit
        self.assertEqual(cluster.read(svr.ADDR_ORDER), 0)
        cluster.write(svr.ADDR_COMMIT, 0)
        self.assertEqual(cluster.read(svr.ADDR_ORDER), 0)
        cluster.write(svr.ADDR_COMMIT, 1)
        self.assertEqual(cluster.read(svr.ADDR_ORDER), 0x01000003)
        pred = cluster.program[3]
        self.assertEqual((pred.enable, pred.signed, pred.column),
                         (True, True, 3))

    def test_ctrl_fields(self):
        pred = Predicate(True, True, 2, 0, 0, 0)
        self.assertEqual(pred.ctrl_word(), 0b1011)
        self.assertEqual(Predicate.from_registers(0b0110, 0, 0, 0),
                         Predicate(False, True, 1, 0, 0, 0))

    def test_table_image(self):
        program = svr.make_program([
            Predicate(True, False, 1, 10, 20),
            Predicate(),
            Predicate(True, True, 3, 0xFFFFFFFF, 5),
        ])
        words = svr.table_image(program, [2, 0])
        self.assertEqual(words[0:4], [0b1111 | 2 << 4, 0xFFFFFFFF, 5, 0])
        self.assertEqual(words[4:8], [0b0101, 10, 20, 0])
        self.assertEqual(words[8:], [0] * 24)


class LoadErrors(unittest.TestCase):
    """ECO 1: malformed batches and their count."""

    def test_malformed(self):
        # one beat short and one beat long, and by more
        for rows in (1, 8, 9, 13, 100, 1023):
            due = svr.beat_count(rows)
            self.assertFalse(svr.batch_malformed(rows, due))
            for beats in (1, due - 1, due + 1, due + 2, 2 * due + 5):
                if beats >= 1 and beats != due:
                    self.assertTrue(svr.batch_malformed(rows, beats),
                                    (rows, beats))
        # R = 0 is one beat; two is one too many
        self.assertFalse(svr.batch_malformed(0, 1))
        self.assertTrue(svr.batch_malformed(0, 2))
        # R = min(ld_rows, 1024): 256 beats
        for ld_rows in (1024, 1025, 2047):
            self.assertFalse(svr.batch_malformed(ld_rows, 256))
            self.assertTrue(svr.batch_malformed(ld_rows, 255))
            self.assertTrue(svr.batch_malformed(ld_rows, 257))
        with self.assertRaises(ValueError):
            svr.batch_malformed(8, 0)

    def test_counter(self):
        counter = svr.LoadErrorCounter()
        self.assertEqual(counter.count, 0)
        self.assertFalse(counter.batch(13, 4))
        self.assertTrue(counter.batch(13, 3))
        self.assertTrue(counter.batch(13, 5))
        self.assertTrue(counter.batch(0, 2))
        self.assertTrue(counter.batch(1024, 255))
        self.assertTrue(counter.batch(1024, 257))
        self.assertFalse(counter.batch(0, 1))
        self.assertEqual(counter.count, 5)
        # ld_rows of later beats does not matter
        for n, rows in enumerate((16, 0, 2047, 5)):
            self.assertFalse(counter.beat(rows, n == 3))
        self.assertEqual(counter.count, 5)

    def test_wrap(self):
        counter = svr.LoadErrorCounter()
        counter.count = 0xFFFE
        counter.batch(8, 1)
        self.assertEqual(counter.count, 0xFFFF)
        counter.batch(8, 3)
        self.assertEqual(counter.count, 0)
        counter.batch(8, 3)
        self.assertEqual(counter.count, 1)

    def test_core_reset(self):
        # the count clears and the batch in flight is forgotten: the rest of
        # an interrupted batch is a batch of its own, judged by its first
        # beat's ld_rows
        counter = svr.LoadErrorCounter()
        counter.batch(16, 3)
        for _ in range(2):
            counter.beat(16, False)
        counter.core_reset()
        self.assertEqual((counter.count, counter.in_batch), (0, False))
        self.assertTrue(counter.batch(16, 2))
        self.assertEqual(counter.count, 1)
        # had the batch been kept, the same beats would have been well formed
        kept = svr.LoadErrorCounter()
        for n in range(4):
            kept.beat(16, n == 3)
        self.assertEqual(kept.count, 0)
        # the rest is not counted when its own ld_rows gives its beat count
        counter.core_reset()
        counter.beat(16, False)
        counter.core_reset()
        self.assertFalse(counter.batch(3, 2))
        self.assertEqual(counter.count, 0)

    def test_register_reset(self):
        # the count and the batch in flight are kept
        counter = svr.LoadErrorCounter()
        counter.batch(16, 5)
        counter.beat(16, False)
        counter.register_reset()
        self.assertEqual(counter.count, 1)
        for n in range(3):
            counter.beat(2047, n == 2)
        self.assertEqual(counter.count, 1)
        counter.beat(16, False)
        counter.register_reset()
        for n in range(4):
            counter.beat(0, n == 3)
        self.assertEqual(counter.count, 2)

    def test_registers(self):
        released = svr.Cluster()
        eco = svr.Cluster(revision=svr.ECO1_REVISION)
        self.assertEqual(released.read(svr.ADDR_CONFIG), 0x888)
        self.assertEqual(eco.read(svr.ADDR_CONFIG), 0x10888)
        self.assertEqual(svr.Cluster(stepping="b", revision=1)
                         .read(svr.ADDR_CONFIG), 0x12888)
        rows = counting_rows(13)
        for cluster in (released, eco):
            cluster.run_batch(rows)
            self.assertEqual(cluster.malformed_batch(13, 3), 1)
            self.assertEqual(cluster.run_batch(rows).slice_number, 2)
            self.assertEqual(cluster.read(svr.ADDR_BATCHES), 3)
        self.assertEqual(released.read(svr.ADDR_LOAD_ERRORS), 0)
        self.assertEqual(eco.read(svr.ADDR_LOAD_ERRORS), 1)
        with self.assertRaises(ValueError):
            eco.malformed_batch(13, 4)
        # read-only
        eco.write(svr.ADDR_LOAD_ERRORS, 0)
        self.assertEqual(eco.read(svr.ADDR_LOAD_ERRORS), 1)
        eco.register_reset()
        self.assertEqual(eco.read(svr.ADDR_LOAD_ERRORS), 1)
        eco.core_reset()
        self.assertEqual(eco.read(svr.ADDR_LOAD_ERRORS), 0)


def inlist(column, code_list, cost=1, signed=False, low=0, high=0):
    return Predicate(True, signed, column, low, high, cost, True, code_list)


class SteppingB(unittest.TestCase):

    LIST0 = (0x00000000, 0x7FFFFFFF, 0x80000000, 0x12345678)
    LIST1 = (0xFFFFFFFF, 0x0000FFFF, 0xFFFF0000, 0xA5A5A5A5)

    def cluster(self, predicates, codes=()):
        cluster = svr.Cluster(stepping="b")
        cluster.commit(predicates, svr.make_codes(codes))
        return cluster

    def test_registers(self):
        a = svr.Cluster()
        b = svr.Cluster(stepping="b")
        self.assertEqual(b.read(svr.ADDR_ID), 0x53565242)
        self.assertEqual(b.read(svr.ADDR_CONFIG), 0x2888)
        self.assertEqual(svr.Cluster(6, "b").read(svr.ADDR_CONFIG), 0x2886)
        for cluster in (a, b):
            cluster.write(svr.pred_address(2, svr.PRED_CTRL), 0x35)
            cluster.write(svr.code_address(1, 2), 0xAABBCCDD)
            cluster.write(svr.code_address(1, 2), 0x11223344, 0b1010)
            cluster.write(svr.code_address(0, 0) | 1, 0x80000001)
        self.assertEqual(a.read(0x120), 0x5)
        self.assertEqual(b.read(0x120), 0x35)
        self.assertEqual(a.read(0x218), 0)
        self.assertEqual(b.read(0x218), 0x11BB33DD)
        self.assertEqual(b.read(0x200), 0x80000001)
        self.assertEqual(b.read(0x220), 0)
        self.assertEqual(b.read(0x1FC), 0)

        # codes wait for the commit, like the predicates
        self.assertEqual(b.codes, svr.NO_CODES)
        b.write(svr.ADDR_COMMIT, 1)
        self.assertEqual(b.codes, ((0x80000001, 0, 0, 0),
                                   (0, 0, 0x11BB33DD, 0)))
        pred = b.program[2]
        self.assertEqual((pred.enable, pred.column, pred.inlist,
                          pred.code_list), (True, 1, True, 1))
        a.write(svr.ADDR_COMMIT, 1)
        self.assertFalse(a.program[2].inlist)

    def test_ctrl_fields(self):
        pred = inlist(1, 0)
        self.assertEqual(pred.ctrl_word(), 0x15)
        self.assertEqual(inlist(3, 1, signed=True).ctrl_word(), 0x3F)
        self.assertEqual(Predicate.from_registers(0x15, 9, 7, 1),
                         Predicate(True, False, 1, 9, 7, 1, True, 0))

    def test_interface_example(self):
        # PRED_CTRL[2] = 0x15 with codes 7, 9, 9, 9 passes 7 and 9
        cluster = svr.Cluster(stepping="b")
        cluster.write(svr.pred_address(2, svr.PRED_CTRL), 0x15)
        for code, value in enumerate((7, 9, 9, 9)):
            cluster.write(svr.code_address(0, code), value)
        cluster.write(svr.ADDR_COMMIT, 1)
        rows = [(0, value, 0, 0) for value in range(12)]
        self.assertEqual(cluster.run_batch(rows).rows_left, [7, 9])

    def test_code_and_neighbours(self):
        codes = svr.make_codes([self.LIST0, self.LIST1])
        for code_list, values in enumerate(codes):
            pred = inlist(0, code_list)
            for code in values:
                self.assertTrue(pred.passes(code, codes))
                for step in (-1, 1):
                    neighbour = (code + step) & 0xFFFFFFFF
                    self.assertEqual(pred.passes(neighbour, codes),
                                     neighbour in values)

        # the wrapping neighbours of both lists' end codes
        self.assertFalse(inlist(0, 0).passes(0xFFFFFFFF, codes))
        self.assertFalse(inlist(0, 0).passes(0x00000001, codes))
        self.assertFalse(inlist(0, 1).passes(0x00000000, codes))
        self.assertFalse(inlist(0, 1).passes(0xFFFFFFFE, codes))

    def test_signed_and_bounds_ignored(self):
        codes = svr.make_codes([self.LIST0])
        for signed in (False, True):
            for low, high in ((6, 5), (0, 0), (0x80000000, 0x7FFFFFFF)):
                pred = inlist(2, 0, signed=signed, low=low, high=high)
                self.assertTrue(pred.passes(0x7FFFFFFF, codes))
                self.assertTrue(pred.passes(0x80000000, codes))
                self.assertFalse(pred.passes(0x7FFFFFFE, codes))
                self.assertFalse(pred.passes(0x80000001, codes))
                self.assertFalse(pred.passes(6, codes))

    def test_zero_one_two_inlist_predicates(self):
        rows = [(a, b, 0, 0) for a in range(6) for b in range(6)]
        lists = [(1, 2, 2, 2), (2, 3, 4, 5)]

        # zero: the codes play no part
        cluster = self.cluster([Predicate(True, False, 0, 0, 2)], lists)
        self.assertEqual(cluster.run_batch(rows).rows_left,
                         [r for r, row in enumerate(rows) if row[0] <= 2])

        one = self.cluster([Predicate(), inlist(1, 1)], lists)
        self.assertEqual(one.run_batch(rows).rows_left,
                         [r for r, row in enumerate(rows) if row[1] >= 2])

        # two, on both lists and on one
        both = self.cluster([inlist(0, 0), inlist(1, 1)], lists)
        self.assertEqual(both.run_batch(rows).rows_left,
                         [r for r, row in enumerate(rows)
                          if row[0] in (1, 2) and row[1] >= 2])
        same = self.cluster([inlist(0, 1), inlist(1, 1)], lists)
        self.assertEqual(same.run_batch(rows).rows_left,
                         [r for r, row in enumerate(rows)
                          if row[0] >= 2 and row[1] >= 2])

    def test_repeated_codes_and_every_code_matching(self):
        cluster = self.cluster([inlist(3, 0)], [(0xCAFE,) * 4])
        rows = [(0, 0, 0, value) for value in (0xCAFD, 0xCAFE, 0xCAFF)]
        result = cluster.run_batch(rows)
        self.assertEqual(result.rows_left, [1])
        self.assertEqual(result.counts, {0: (3, 1)})

        codes = (0x101, 0x202, 0x303, 0x404)
        cluster = self.cluster([inlist(1, 1)], [(), codes])
        rows = [(0, codes[row % 4] if row % 6 != 5 else 0, 0, 0)
                for row in range(24)]
        left = cluster.run_batch(rows).rows_left
        self.assertEqual(left, [row for row in range(24) if row % 6 != 5])
        self.assertEqual({rows[row][1] for row in left}, set(codes))

    def test_many_inlist_predicates_share_lists(self):
        lists = [(1, 2, 3, 4), (3, 4, 5, 6)]
        program = [inlist(p % 4, p // 4) for p in range(8)]
        cluster = self.cluster(program, lists)
        rng = gen_cases.SplitMix64(11)
        rows = [tuple(rng.between(2, 5) for _ in range(4))
                for _ in range(500)]
        expected = [r for r, row in enumerate(rows)
                    if all(value in (3, 4) for value in row)]
        self.assertTrue(expected)
        self.assertEqual(cluster.run_batch(rows).rows_left, expected)

    def test_empty_list_as_range(self):
        # the planner's empty IN-list is a range with low above high
        cluster = self.cluster([inlist(0, 0),
                                Predicate(True, False, 1, 1, 0)],
                               [self.LIST0])
        rows = [(code, value, 0, 0) for code in self.LIST0
                for value in (0, 1)]
        result = cluster.run_batch(rows)
        self.assertEqual(result.rows_left, [])
        self.assertEqual(result.counts, {0: (8, 8), 1: (8, 0)})

    def test_mixed_reorder(self):
        # IN-list p1 rejects 3 in 4 (key 4/3), range p0 rejects 1 in 2
        # (key 2), so p1 goes first; then p1's column matches everywhere
        # and it goes last
        program = [Predicate(True, False, 0, 0, 1, cost=1), inlist(1, 0)]
        cluster = self.cluster(program, [(7, 7, 7, 7)])
        rows = [(a, b, 0, 0) for a in range(4) for b in (7, 8, 9, 10)]
        for _ in range(svr.WINDOW):
            cluster.run_batch(rows)
        self.assertEqual(cluster.order, [1, 0])
        self.assertEqual(cluster.read(svr.ADDR_ORDER), 0x02000001)
        result = cluster.run_batch(rows)
        self.assertEqual(result.counts, {1: (16, 4), 0: (4, 2)})

        matching = [(a, 7, 0, 0) for a in range(4)]
        for _ in range(svr.WINDOW - 1):
            cluster.run_batch(matching)
        self.assertEqual(cluster.order, [0, 1])
        self.assertEqual(cluster.read(svr.ADDR_SORTS), 2)

        # the IN-list bits move with their entry
        image = cluster.table_image()
        self.assertEqual(image[0], 0x01)
        self.assertEqual(image[4:7], [0x95, 0, 0xFFFFFFFF])

    def test_a_program_on_b(self):
        for name in ("rows.hex", "reorder.hex", "counts.hex"):
            with self.subTest(name=name):
                seen = replay(name, "b")
                self.assertEqual(seen, replay(name, "a"))
                orders = [entry for entry in seen if entry[0] == "order"]
                self.assertTrue(orders)
                for _, order, _, _, expected in orders:
                    self.assertEqual(order, expected)
                batches = [entry for entry in seen if entry[0] == "batch"]
                files = [entry for entry in seen if entry[0] == "file"]
                self.assertEqual([entry[3] for entry in batches],
                                 [entry[1] for entry in files])

    def test_inlist_program_on_a(self):
        # A runs an IN-list predicate as a range on its bounds
        program = [inlist(0, 0, low=2, high=3)]
        rows = [(value, 0, 0, 0) for value in range(6)]
        a = svr.Cluster()
        a.commit(program, None)
        b = self.cluster(program, [(0, 5, 5, 5)])
        self.assertEqual(a.run_batch(rows).rows_left, [2, 3])
        self.assertEqual(b.run_batch(rows).rows_left, [0, 5])

    def test_resets(self):
        cluster = self.cluster([inlist(0, 1)], [(), (4, 5, 6, 7)])
        cluster.write(svr.code_address(1, 0), 9)
        cluster.core_reset()
        self.assertEqual(cluster.codes[1], (4, 5, 6, 7))
        self.assertEqual(cluster.read(svr.code_address(1, 0)), 9)
        cluster.register_reset()
        self.assertEqual(cluster.read(svr.code_address(1, 0)), 0)
        self.assertEqual(cluster.codes[1], (4, 5, 6, 7))
        cluster.core_reset()
        self.assertEqual(cluster.codes, svr.NO_CODES)
        self.assertEqual(cluster.order, [])

    def test_table_image(self):
        program = svr.make_program([
            Predicate(True, True, 1, 10, 20),
            Predicate(),
            inlist(3, 1, signed=True, low=0xFFFFFFFF, high=5),
            inlist(2, 0),
        ])
        codes = svr.make_codes([(1, 2, 3, 4), (5, 6, 7, 8)])
        words = svr.table_image(program, [2, 0, 3], codes, "b")
        self.assertEqual(len(words), 40)
        self.assertEqual(words[0:4], [0x1AD, 0, 0xFFFFFFFF, 0])
        self.assertEqual(words[4:8], [0b0111, 10, 20, 0])
        self.assertEqual(words[8:12], [0x0B9, 0, 0xFFFFFFFF, 0])
        self.assertEqual(words[12:32], [0] * 20)
        self.assertEqual(words[32:40], [1, 2, 3, 4, 5, 6, 7, 8])

        # stepping A's image has 32 words and no IN-list fields
        self.assertEqual(svr.table_image(program, [0, 2], codes),
                         [0b0111, 10, 20, 0, 0x2F, 0xFFFFFFFF, 5, 0]
                         + [0] * 24)

    def test_table_copy(self):
        program = svr.make_program([inlist(0, 1)])
        codes = svr.make_codes([(1, 2, 3, 4), (5, 6, 7, 8)])
        a = svr.table_copy(program, [0])
        b = svr.table_copy(program, [0], codes, "b")
        self.assertEqual(len(a), svr.COPY_CYCLES["a"])
        self.assertEqual(len(b), svr.COPY_CYCLES["b"])
        self.assertEqual([address for address, _ in b],
                         [4 * e + w for e in range(8) for w in range(3)]
                         + list(range(0x20, 0x28)))
        self.assertEqual(b[0], (0, 0x181))
        self.assertEqual(b[24:], list(zip(range(0x20, 0x28),
                                          range(1, 9))))
        with self.assertRaises(ValueError):
            svr.Cluster(stepping="c")


def replay(name, stepping):
    """Register reads, result beats and ORDER reads of a case file replayed
    on a cluster of one stepping."""
    _, records, _ = parse_case(gen_cases.BUILDERS[name]().text())
    cluster = svr.Cluster(stepping=stepping)
    seen = []
    for kind, argument, data in records:
        if kind in (0x01, 0x06):
            for address, word in zip(range(0x100, 0x180, 4), data):
                cluster.write(address, word)
            for address, word in zip(range(0x200, 0x220, 4), data[32:]):
                cluster.write(address, word)
            cluster.write(svr.ADDR_COMMIT, 1)
            seen.append(("registers", [cluster.read(address) for address
                                       in range(0x100, 0x220, 4)]))
        elif kind == 0x02:
            beats = [svr.words_to_beat(data[16 * n:16 * n + 16])
                     for n in range(len(data) // 16)]
            rows = svr.beats_to_rows(beats, argument)
            result = cluster.run_batch(rows, argument)
            seen.append(("batch", result.beats, result.counts,
                         result.rows_left))
        elif kind == 0x03:
            seen.append(("file", data))
        elif kind == 0x04:
            seen.append(("order", cluster.read(svr.ADDR_ORDER),
                         cluster.read(svr.ADDR_SORTS),
                         cluster.read(svr.ADDR_BATCHES), data[0]))
    return seen

def parse_case(text):
    words = [int(line, 16) for line in text.splitlines()
             if line and not line.startswith("//")]
    records = []
    position = 1
    while True:
        kind, argument = words[position] >> 24, words[position] & 0xFFFFFF
        position += 1
        if kind == 0x01:
            size = 32
        elif kind == 0x06:
            size = 40
        elif kind == 0x02:
            rows = min(argument, 1024)
            size = 16 * max(1, 2 * -(-rows // 8))
        elif kind == 0x03:
            size = argument
        elif kind == 0x04:
            size = 1
        else:
            size = 0
        records.append((kind, argument, words[position:position + size]))
        position += size
        if kind == 0xFF:
            break
    return words, records, position


class CaseFiles(unittest.TestCase):
    """Replays every case file with a decoder of its own."""

    ORDERS = {
        "workload.hex": [0x03000150, 0x0300002A],
        "reorder.hex": [0x02000008, 0x02000001, 0x04000688, 0x0400060A,
                        0x030001A1, 0x030001A1, 0, 0],
        "counts.hex": [0x02000010, 0x02000002, 0x04000688, 0x04000053],
        "b_inlist.hex": [0x02000010] + [0x01000001] * 4
        + [0x02000018, 0x02000011, 0x02000008, 0x01000000, 0x030000C8,
           0x06034688, 0x08FAC688, 0x03000088, 0x01000000, 0x02000008,
           0x01000000, 0x02000018, 0x02000018],
        "b_reorder.hex": [0x04000688, 0x040000D1, 0x040000D1, 0x040002D0,
                          0x040002D0, 0x04000888, 0x040000A1, 0x040000A1,
                          0x04000811, 0x04000811],
        "b_workload.hex": [0x04000AC8, 0x040000E9],
    }

    def test_cases(self):
        for name, build in gen_cases.BUILDERS.items():
            with self.subTest(name=name):
                text = build().text()
                self.assertLess(len(text), 2_000_000)
                self.assertTrue(text.startswith(
                    "// Generated by python3 model/gen_cases.py"))
                words, records, used = parse_case(text)
                self.assertEqual(words[0], 0x53564331)
                self.assertEqual(used, len(words))
                self.check_records(records)
                orders = [data[0] for kind, _, data in records if kind == 4]
                if name in self.ORDERS:
                    self.assertEqual(orders, self.ORDERS[name])

                # stepping B's files, and only they, carry the code words
                kinds = {kind for kind, _, _ in records}
                program_kind = 0x06 if name.startswith("b_") else 0x01
                self.assertIn(program_kind, kinds)
                self.assertNotIn(0x07 - program_kind, kinds)

    def test_pass_times(self):
        # every pass of every batch of the committed case files, in the
        # order that the model's cluster runs and over all orders
        folder = os.path.join(gen_cases.REPO, "tests", "cases")
        for name in sorted(gen_cases.BUILDERS):
            with self.subTest(name=name):
                with open(os.path.join(folder, name)) as handle:
                    _, records, _ = parse_case(handle.read())
                cluster = svr.Cluster(stepping="b" if name.startswith("b_")
                                      else "a")
                passes = 0
                since_commit = 0
                for kind, argument, data in records:
                    if kind in (0x01, 0x06):
                        program = svr.program_from_registers(data[:32])
                        codes = svr.codes_from_registers(data[32:40] or
                                                         [0] * 8)
                        cluster.commit(program, codes)
                        since_commit = 0
                    if kind != 0x02:
                        continue
                    beats = [svr.words_to_beat(data[16 * n:16 * n + 16])
                             for n in range(len(data) // 16)]
                    rows = svr.beats_to_rows(beats, argument)
                    result = cluster.run_batch(rows, argument)
                    inputs = svr.pass_inputs(cluster.program, result.order,
                                             rows, cluster.codes)
                    cycles = svr.batch_pass_cycles(
                        cluster.program, result.order, rows, cluster.codes)
                    low, high = svr.pass_cycle_range(cluster.program, rows,
                                                     cluster.codes)
                    self.assertTrue(low <= sum(cycles) <= high)
                    if since_commit < svr.WINDOW:
                        self.assertEqual(result.order,
                                         svr.enabled(cluster.program))
                    if len(result.order) <= 1:
                        self.assertEqual(low, high)
                    for pass_input, time in zip(inputs, cycles):
                        self.assertGreaterEqual(time, -(-len(pass_input) // 8)
                                                + 9)
                        self.assertLessEqual(time, max(min(len(pass_input),
                                                           128), 1) + 9)
                    self.assertEqual(
                        svr.first_result_cycles(cluster.program, result.order,
                                                rows, result.slice_number,
                                                cluster.codes),
                        svr.result_overhead(result.slice_number,
                                            len(result.rows_left))
                        + sum(cycles))
                    passes += len(cycles)
                    since_commit += 1
                self.assertGreater(passes, 0)

    def check_records(self, records):
        program = None
        expected = None
        for kind, argument, data in records:
            self.assertIn(kind, (0x01, 0x02, 0x03, 0x04, 0x05, 0x06, 0xFF))
            if kind in (0x01, 0x06):
                self.assertEqual(argument, 8)
                program = data
            elif kind == 0x02:
                self.assertIsNone(expected)
                expected = self.filter(program, data, min(argument, 1024))
            elif kind == 0x03:
                self.assertEqual(data, expected)
                self.assertEqual(argument, len(expected))
                expected = None

    @staticmethod
    def filter(program, data, rows):
        left = []
        for row in range(rows):
            beat = 2 * (row // 8)
            lane = row % 8
            columns = [data[16 * (beat + half) + 2 * lane + part]
                       for half in (0, 1) for part in (0, 1)]
            keep = True
            for p in range(8):
                ctrl, low, high = program[4 * p:4 * p + 3]
                if not ctrl & 1:
                    continue
                value = columns[(ctrl >> 2) & 3]
                if len(program) == 40 and ctrl & 0x10:
                    first = 32 + 4 * ((ctrl >> 5) & 1)
                    keep = keep and value in program[first:first + 4]
                    continue
                if ctrl & 2:
                    value, low, high = (x - (x >> 31 << 32)
                                        for x in (value, low, high))
                keep = keep and low <= value <= high
            if keep:
                left.append(row)
        return left


if __name__ == "__main__":
    unittest.main()
