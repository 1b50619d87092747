"""Checks of the reference model against the interface specification"""

import json
import random
import sys
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import vlsu_model as model  # noqa: E402
from vlsu_model import LOAD, STORE, Stream  # noqa: E402

CASES = ROOT / "tests" / "cases"


def stream_from(fields, number=0):
    return Stream(number, fields.get("kind", LOAD), fields["base"], fields["stride"], fields["width"],
                  fields["count"])


def covered_elements(stream, group):
    elements = []
    for request in model.requests(stream, group):
        elements.extend(request.elements())
    return elements


class RateTable(unittest.TestCase):

    def test_unit_stride_rows(self):
        shares = {1: 50, 2: 67, 4: 80, 8: 89}
        for row in model.rate_table(groups=64):
            width = row["width_bits"] // 8
            with self.subTest(width_bits=row["width_bits"]):
                self.assertEqual(row["aligned_lines_per_group"], width)
                self.assertEqual(row["aligned_share_pct"], 100)
                self.assertEqual(row["unaligned_lines_per_group"], width + 1)
                self.assertEqual(row["unaligned_share_pct"], shares[width])
                self.assertEqual(row["aligned_line_pct"], 100)

    def test_case_file(self):
        cases = json.loads((CASES / "rates.json").read_text())
        for case in cases:
            stream = stream_from(case)
            with self.subTest(case["name"]):
                self.assertEqual(model.lines_per_group(stream, case["group"]), case["lines_per_group"])
                if "share_pct" in case:
                    self.assertEqual(round(100 * model.new_data_share(stream)), case["share_pct"])
                if "read_cycles" in case:
                    self.assertEqual(model.read_cycles(stream), case["read_cycles"])

    def test_line_shared_by_two_groups(self):
        stream = Stream(0, LOAD, 8, 8, 8, 128)
        first = model.requests(stream, 0)
        second = model.requests(stream, 1)
        self.assertEqual(first[-1].line, second[0].line)
        self.assertEqual(len(first), 9)

    def test_short_group_costs_one_cycle(self):
        full = Stream(0, LOAD, 0, 8, 8, 128)
        short = Stream(0, LOAD, 0, 8, 8, 120)
        self.assertEqual(model.read_cycles(full), 16)
        self.assertEqual(model.read_cycles(short), 16)


class Requests(unittest.TestCase):

    def test_unit_stride_one_request_per_line(self):
        for width in (1, 2, 4, 8):
            for base in (0, width, 64 - width, 4096 + 24 * width):
                for stride in (width, -width):
                    stream = Stream(1, LOAD, base + 65536, stride, width, 200)
                    for group in range(stream.groups):
                        with self.subTest(width=width, base=base, stride=stride, group=group):
                            lines = [request.line for request in model.requests(stream, group)]
                            self.assertEqual(len(lines), len(set(lines)))
                            self.assertEqual(covered_elements(stream, group),
                                             list(range(stream.group_size(group))))

    def test_other_strides_carry_at_most_eight_elements(self):
        for width in (1, 2, 4, 8):
            for multiple in (0, 2, 3, 5, 16, -3, 1000):
                stream = Stream(2, LOAD, 1 << 20, multiple * width, width, 64)
                requests = model.requests(stream, 0)
                with self.subTest(width=width, stride=stream.stride):
                    self.assertGreaterEqual(len(requests), 8)
                    self.assertLessEqual(len(requests), 64)
                    self.assertEqual(covered_elements(stream, 0), list(range(64)))
                    for request in requests:
                        self.assertLessEqual(request.count, 8)
                        for element in request.elements():
                            self.assertEqual(stream.address(element) >> 6, request.line)

    def test_request_fields(self):
        stream = Stream(3, LOAD, 4096 + 40, 8, 8, 64)
        requests = model.requests(stream, 0)
        self.assertEqual([request.index for request in requests], list(range(9)))
        self.assertEqual(requests[0].line, 64)
        self.assertEqual(requests[0].offset, 40)
        self.assertEqual((requests[0].first, requests[0].count), (0, 3))
        self.assertEqual((requests[1].first, requests[1].count), (3, 8))
        self.assertEqual([request.last for request in requests], [False] * 8 + [True])

    def test_tags(self):
        request = model.requests(Stream(2, LOAD, 0, 8, 8, 128), 1)[5]
        self.assertEqual(request.read_tag(slot=37), (2 << 12) | (37 << 6) | 5)
        self.assertEqual(request.write_tag(pool_index=41), (2 << 12) | 41)
        self.assertEqual(request.write_tag(pool_index=41) >> 12, request.stream)
        self.assertLess(request.read_tag(slot=63), 1 << 14)


def older_from(fields):
    stream = stream_from(fields["stream"], 1)
    if stream.kind == STORE:
        return model.ActiveStore(stream, fields["next_unwritten_group"])
    return model.ActiveLoad(stream, fields["next_unread_group"], fields.get("next_untaken_group"))


class Refusal(unittest.TestCase):

    def test_case_file(self):
        cases = json.loads((CASES / "refusals.json").read_text())
        for case in cases:
            older = [older_from(fields) for fields in case.get("older", [])]
            with self.subTest(case["name"]):
                code = model.refusal(stream_from(case["stream"]), busy=case.get("busy", False),
                                     core_in_reset=case.get("core_in_reset", False), older=older)
                self.assertEqual(code, case["code"])

    def test_ahead_limit_is_4_groups_of_the_load_stride(self):
        for stride in (1, 4, -8):
            width = abs(stride)
            load = Stream(1, LOAD, 1 << 24, stride, width, 64 * 100)
            limit = 4 * 64 * abs(stride)
            for extra, code in ((0, model.ACCEPTED), (width, model.STORE_OVERLAP)):
                base = load.base + (limit + extra) * (1 if stride > 0 else -1)
                store = Stream(0, STORE, base, stride, width, 64)
                with self.subTest(stride=stride, extra=extra):
                    self.assertEqual(model.refusal(store, older=[model.ActiveLoad(load, 0)]), code)

    def test_copies_within_4_groups_always_accepted(self):
        print("refusal: copies below, in place and up to 4 groups above a load, wherever its reads and lanes stand")
        for width in (1, 2, 4, 8):
            for multiple in (1, 3, -1, -5):
                stride = multiple * width
                direction = 1 if stride > 0 else -1
                load = Stream(1, LOAD, 1 << 30, stride, width, 64 * 60)
                for offset in (-40, -1, 0, 1, 4):
                    base = load.base + offset * 64 * stride
                    store = Stream(0, STORE, base, stride, width, 64 * 60)
                    for unread in (0, 7, 59):
                        for untaken in (0, unread // 2, unread):
                            older = [model.ActiveLoad(load, unread, untaken)]
                            with self.subTest(stride=stride, offset=offset, unread=unread, untaken=untaken):
                                self.assertEqual(model.refusal(store, older=older), model.ACCEPTED)
                self.assertEqual(direction * (store.base - load.base), 4 * 64 * abs(stride))

    def test_faster_store_in_the_same_direction(self):
        print("refusal: a store that moves faster than an older stream it overlaps")
        load = Stream(1, LOAD, 1 << 20, 8, 8, 64 * 10)
        for stride, code in ((16, model.STORE_OVERLAP), (8, model.ACCEPTED), (-16, model.ACCEPTED)):
            base = load.base if stride > 0 else load.base + 64 * 8 - 8
            store = Stream(0, STORE, base, stride, 8, 64)
            with self.subTest(stride=stride):
                self.assertEqual(model.refusal(store, older=[model.ActiveLoad(load, 0)]), code)

    def test_load_of_stride_0(self):
        print("refusal: a store over the bytes of an older load of stride 0")
        load = Stream(1, LOAD, 1 << 20, 0, 8, 64 * 3)
        for stride in (8, -8, 64):
            store = Stream(0, STORE, load.base, stride, 8, 16)
            with self.subTest(stride=stride):
                self.assertEqual(model.refusal(store, older=[model.ActiveLoad(load, 0)]), model.STORE_OVERLAP)
        done = model.ActiveLoad(load, 3)
        self.assertEqual(model.refusal(Stream(0, STORE, load.base, 8, 8, 16), older=[done]), model.ACCEPTED)

    def test_store_against_an_older_store(self):
        print("refusal: a store ahead of an older store's next unwritten group")
        older = Stream(1, STORE, 1 << 20, -4, 4, 64 * 10)
        for groups_ahead, code in ((0, model.ACCEPTED), (-3, model.ACCEPTED), (1, model.STORE_OVERLAP)):
            base = older.base - groups_ahead * 64 * 4
            store = Stream(0, STORE, base, -4, 4, 64 * 4)
            with self.subTest(groups_ahead=groups_ahead):
                self.assertEqual(model.refusal(store, older=[model.ActiveStore(older, 0)]), code)
        store = Stream(0, STORE, older.base - 2 * 64 * 4, -4, 4, 64 * 4)
        self.assertEqual(model.refusal(store, older=[model.ActiveStore(older, 2)]), model.ACCEPTED)

    def test_limit_past_either_end_of_the_space(self):
        print("refusal: limits past the top and below the bottom of the 48-bit space")
        top = Stream(1, LOAD, model.ADDRESS_MASK + 1 - 8 * 64 * 3, 8, 8, 64 * 3)
        bottom = Stream(1, LOAD, 8 * (64 * 3 - 1), -8, 8, 64 * 3)
        for load in (top, bottom):
            direction = 1 if load.stride > 0 else -1
            for group in range(3):
                base = load.address(group * 64 + 63)
                store = Stream(0, STORE, base, direction * 8, 8, 1)
                with self.subTest(stride=load.stride, group=group):
                    self.assertEqual(model.refusal(store, older=[model.ActiveLoad(load, 0)]), model.ACCEPTED)


class Packing(unittest.TestCase):

    def test_element_placement(self):
        for width in (1, 2, 4, 8):
            values = [0x0101010101010101 * (element + 1) & ((1 << (8 * width)) - 1) for element in range(64)]
            per_word = 8 // width
            for lane in range(8):
                words = model.pack_lane(values, lane, width)
                with self.subTest(width=width, lane=lane):
                    self.assertEqual(len(words), width)
                    for k in range(8):
                        word, _ = words[k // per_word]
                        field = (word >> (8 * width * (k % per_word))) & ((1 << (8 * width)) - 1)
                        self.assertEqual(field, values[8 * k + lane])

    def test_last_bit_and_word_count(self):
        for width in (1, 2, 4, 8):
            for size in (1, 3, 8, 9, 17, 63, 64):
                values = list(range(1, size + 1))
                for lane in range(8):
                    words = model.pack_lane(values, lane, width)
                    held = len([element for element in range(size) if element % 8 == lane])
                    with self.subTest(width=width, size=size, lane=lane):
                        self.assertEqual(len(words), -(-held * width // 8))
                        self.assertEqual([last for _, last in words],
                                         [index == len(words) - 1 for index in range(len(words))])

    def test_unused_bytes_are_zero(self):
        values = [0xFF] * 9
        words = model.pack_lane(values, 0, 1)
        self.assertEqual(words, [(0xFFFF, True)])
        words = model.pack_lane([0xABCD] * 3, 2, 2)
        self.assertEqual(words, [(0xABCD, True)])
        self.assertEqual(model.pack_lane([1, 2, 3], 5, 4), [])

    def test_round_trip(self):
        rng = random.Random(5)
        for width in (1, 2, 4, 8):
            size = rng.randint(1, 64)
            values = [rng.getrandbits(8 * width) for _ in range(size)]
            for lane in range(8):
                words = model.pack_lane(values, lane, width)
                unpacked = model.unpack_lane(words, lane, width, size)
                with self.subTest(width=width, lane=lane):
                    self.assertEqual(unpacked, {element: values[element] for element in range(lane, size, 8)})

    def test_last_error(self):
        values = list(range(64))
        good = model.pack_lane(values, 1, 4)
        self.assertFalse(model.last_error(good, 1, 4, 64))
        early = [(word, index == 0) for index, (word, _) in enumerate(good)]
        self.assertTrue(model.last_error(early, 1, 4, 64))
        missing = [(word, False) for word, _ in good]
        self.assertTrue(model.last_error(missing, 1, 4, 64))


class Writes(unittest.TestCase):

    def test_masks_cover_element_bytes_only(self):
        stream = Stream(0, STORE, 4096 + 12, 4, 4, 64)
        values = [0x11111111 * (element % 15 + 1) for element in range(64)]
        writes = model.write_requests(stream, 0, values)
        self.assertEqual(len(writes), 5)
        request, data, mask = writes[0]
        self.assertEqual(mask, ((1 << 52) - 1) << 12)
        self.assertEqual(data[:12], bytes(12))
        self.assertEqual(int.from_bytes(data[12:16], "little"), values[0])
        request, data, mask = writes[-1]
        self.assertEqual(mask, (1 << 12) - 1)
        self.assertEqual(data[12:], bytes(52))

    def test_strided_store_mask(self):
        stream = Stream(1, STORE, 8192, 16, 8, 64)
        request, data, mask = model.write_requests(stream, 0, list(range(64)))[0]
        self.assertEqual(request.count, 4)
        self.assertEqual(mask, 0x00FF00FF00FF00FF)


class ProgramOrder(unittest.TestCase):

    def setUp(self):
        self.memory = model.Memory({address: address & 0xFF for address in range(0, 2048)})

    def test_store_then_load(self):
        store = Stream(0, STORE, 256, 8, 8, 16)
        load = Stream(1, LOAD, 256, 8, 8, 16)
        loads = model.run_program([(store, list(range(100, 116))), (load, None)], self.memory)
        self.assertEqual(loads[1], list(range(100, 116)))

    def test_load_then_store(self):
        load = Stream(0, LOAD, 256, 1, 1, 16)
        store = Stream(1, STORE, 256, 1, 1, 16)
        loads = model.run_program([(load, None), (store, [0] * 16)], self.memory)
        self.assertEqual(loads[0], list(range(0, 16)))
        self.assertEqual(self.memory.read(256, 1), 0)

    def test_store_then_store(self):
        older = Stream(0, STORE, 512, 2, 2, 8)
        younger = Stream(1, STORE, 516, 2, 2, 8)
        model.run_program([(older, [1] * 8), (younger, [2] * 8)], self.memory)
        self.assertEqual([self.memory.read(512 + 2 * element, 2) for element in range(10)], [1, 1] + [2] * 8)

    def test_in_place_update(self):
        load = Stream(0, LOAD, 0, 4, 4, 100)
        store = Stream(1, STORE, 0, 4, 4, 100)
        before = [self.memory.read(4 * element, 4) for element in range(100)]
        program = [(load, None), (store, lambda loads: [2 * value for value in loads[0]])]
        by_lines = model.Memory(self.memory.bytes)
        model.run_program(program, self.memory)
        model.run_program_by_lines(program, by_lines)
        self.assertEqual([self.memory.read(4 * element, 4) for element in range(100)],
                         [(2 * value) & 0xFFFFFFFF for value in before])
        self.assertEqual(by_lines.bytes, self.memory.bytes)

    def test_line_path_matches_program_order(self):
        rng = random.Random(11)
        for trial in range(40):
            program = []
            for position in range(3):
                width = rng.choice((1, 2, 4, 8))
                kind = rng.choice((LOAD, STORE))
                stride = width * rng.choice((1, -1, 2, 3, -5, 0))
                if kind == STORE and stride == 0:
                    stride = width
                base = 8192 + width * rng.randint(0, 300)
                count = rng.randint(1, 150)
                data = [rng.getrandbits(8 * width) for _ in range(count)] if kind == STORE else None
                program.append((Stream(position, kind, base, stride, width, count), data))
            initial = {address: rng.getrandbits(8) for address in range(4096, 12288)}
            direct = model.Memory(initial)
            by_lines = model.Memory(initial)
            with self.subTest(trial=trial):
                self.assertEqual(model.run_program(program, direct), model.run_program_by_lines(program, by_lines))
                self.assertEqual(direct.bytes, by_lines.bytes)


class Latency(unittest.TestCase):

    def test_stated_figures(self):
        self.assertEqual(model.LOAD_LATENCY_CYCLES, 8)
        self.assertLessEqual(model.LOAD_LATENCY_CYCLES, model.LOAD_LATENCY_LIMIT)
        release = model.LOAD_LATENCY_CYCLES - 7
        self.assertEqual(release, 1)
        self.assertLessEqual(release, model.RELEASE_LATENCY_LIMIT)
        self.assertEqual(model.load_latency_from_release(release), model.LOAD_LATENCY_CYCLES)


if __name__ == "__main__":
    unittest.main(verbosity=2)
