#!/usr/bin/env python3
# ==========================================================================
# test_model.py
# Self-checks of the tracker reference model
# ==========================================================================

import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import make_cases
import olt_model as model
from olt_model import Request, RingWrite, Wait

# --------------------------------------------------------------------------
# Independent references
# --------------------------------------------------------------------------

# Byte-wise table over the same polynomial, written out here on purpose
_TABLE = []
for _byte in range(256):
    _value = _byte << 24
    for _ in range(8):
        _value = ((_value << 1) ^ 0x04C11DB7 if _value & 0x80000000 else _value << 1) & 0xFFFFFFFF
    _TABLE.append(_value)


def table_crc32(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc = ((crc << 8) & 0xFFFFFFFF) ^ _TABLE[(crc >> 24) ^ byte]
    return crc


def closed_form(request, retry_limit):
    failures = request.lose + request.bad
    if failures > retry_limit:
        if request.lose > retry_limit:
            return model.ABANDON_TIMEOUT, retry_limit, retry_limit, 0, 0
        return model.ABANDON_CRC, retry_limit, request.lose, retry_limit + 1 - request.lose, 0
    return model.DONE, failures, request.lose, request.bad, int(request.duplicate)


# --------------------------------------------------------------------------
# CRC, answer function and payloads
# --------------------------------------------------------------------------

class PayloadTest(unittest.TestCase):

    def test_crc_check_value(self):
        message = int.from_bytes(b"123456789", "big")
        self.assertEqual(model.crc32(message, 72), 0x0376E6E7)

    def test_crc_against_table(self):
        generator = random.Random(7)
        bodies = [0, (1 << 144) - 1, 1, 1 << 143] + [generator.getrandbits(144) for _ in range(300)]
        for body in bodies:
            self.assertEqual(model.crc32(body, 144), table_crc32(body.to_bytes(18, "big")), hex(body))

    def test_result_crc_field(self):
        generator = random.Random(8)
        for _ in range(100):
            result = generator.getrandbits(128)
            ctx = generator.getrandbits(10)
            gen = generator.getrandbits(6)
            data = model.build_result(result, ctx, gen)
            self.assertEqual(data & 0xFFFFFFFF, table_crc32((data >> 32).to_bytes(18, "big")))
            self.assertTrue(model.result_crc_ok(data))
            self.assertFalse(model.result_crc_ok(model.build_result(result, ctx, gen, crc_error=True)))
            self.assertFalse(model.result_crc_ok(data ^ 1 << generator.randrange(176)))

    def test_issue_round_trip(self):
        generator = random.Random(9)
        cases = [(0, 0, 0, 0), ((1 << 160) - 1, 15, 1023, 63)]
        cases += [(generator.getrandbits(160), generator.getrandbits(4), generator.getrandbits(10),
                   generator.getrandbits(6)) for _ in range(100)]
        for key, local_table, ctx, gen in cases:
            data = model.build_issue(key, local_table, ctx, gen)
            self.assertLess(data, 1 << 180)
            self.assertEqual(tuple(model.parse_issue(data)), (key, local_table, ctx, gen))
        self.assertEqual(model.build_issue(0, 0, 1, 0), 1 << 6)
        self.assertEqual(model.build_issue(1, 0, 0, 0), 1 << 20)

    def test_result_round_trip(self):
        generator = random.Random(10)
        for _ in range(100):
            result = generator.getrandbits(128)
            ctx = generator.getrandbits(10)
            gen = generator.getrandbits(6)
            fields = model.parse_result(model.build_result(result, ctx, gen))
            self.assertEqual((fields.result, fields.ctx, fields.gen), (result, ctx, gen))

    def test_widths_rejected(self):
        with self.assertRaises(ValueError):
            model.build_issue(1 << 160, 0, 0, 0)
        with self.assertRaises(ValueError):
            model.build_result(0, 1024, 0)
        with self.assertRaises(ValueError):
            model.encode(Request(table=0, tag=0, key=0, lose=16))

    def test_answer_hand_worked(self):
        key = 0x89ABCDEF_00000000_11111111_22222222_33333333
        self.assertEqual(model.answer(key, 1, 2), 0x89ABCDEF_98BADCFE_AB89EFCD_BA98FE5D)
        self.assertEqual(model.answer(0, 15, 3), 0xCF)

    def test_status_layout(self):
        self.assertEqual(model.status(model.ABANDON_CRC, 1, 3), 0x36)
        self.assertEqual(model.status(model.DONE, 3, 15), 0xFC)


# --------------------------------------------------------------------------
# Registers
# --------------------------------------------------------------------------

class RegisterTest(unittest.TestCase):

    def test_reset_values(self):
        registers = model.RegisterFile()
        expected = {0x000: 0x4F4C5401, 0x001: 0x0400, 0x002: 3, 0x003: 0, 0x004: 0x100,
                    0x100: 0x00, 0x101: 0x10, 0x104: 0x01, 0x13F: 0x3F, 0x1FF: 0x3F}
        for address, value in expected.items():
            self.assertEqual(registers.read(address), (value, False), hex(address))
        for address in range(0x010, 0x018):
            self.assertEqual(registers.read(address), (0, False))

    def test_masks_and_errors(self):
        registers = model.RegisterFile()
        self.assertFalse(registers.write(0x002, 0xFFFFFFF5))
        self.assertEqual(registers.read(0x002), (5, False))
        self.assertFalse(registers.write(0x105, 0xFFFFFFE6))
        self.assertEqual(registers.route(0x05), (2, 6))
        for address in (0x000, 0x011, 0x017, 0x005, 0x018, 0x0FF, 0x200, 0x305, 0x3FF):
            self.assertTrue(registers.write(address, 0x11), hex(address))
        self.assertEqual(registers.route(0x05), (2, 6))
        self.assertEqual(registers.read(0x205), (0, True))

    def test_final_registers(self):
        registers = model.RegisterFile(model.FINAL)
        self.assertEqual(registers.read(0x000), (0x4F4C5402, False))
        for address in (0x018, 0x019, 0x01A, 0x01B, 0x200, 0x2A5, 0x2FF):
            self.assertEqual(registers.read(address), (0, False), hex(address))
        for address in (0x005, 0x00F, 0x01C, 0x0FF, 0x300, 0x3FF):
            self.assertEqual(registers.read(address), (0, True), hex(address))
        self.assertFalse(registers.write(0x2A5, 0xFFFFFFF6))
        self.assertEqual(registers.read(0x2A5), (6, False))
        self.assertEqual(registers.candidates(0xA5, 0), 0x7)
        self.assertEqual(registers.candidates(0xA6, 3), 0x8)
        for address in (0x018, 0x01B, 0x01C, 0x300):
            self.assertTrue(registers.write(address, 0x1), hex(address))
        self.assertEqual(registers.read(0x018), (0, False))

    def test_base_keeps_final_addresses_unmapped(self):
        registers = model.RegisterFile()
        for address in (0x018, 0x01B, 0x200, 0x2FF):
            self.assertEqual(registers.read(address), (0, True), hex(address))
            self.assertTrue(registers.write(address, 0x1), hex(address))
        self.assertEqual(registers.candidates(0x05, 1), 0x2)

    def test_timeout_clamp(self):
        registers = model.RegisterFile()
        registers.write(0x001, 0x9000)
        self.assertEqual(registers.read(0x001), (0x9000, False))
        self.assertEqual(registers.timeout_cycles(), 0x8000)
        registers.write(0x003, 1)
        self.assertEqual(registers.timeout_cycles(), 0x10000)


# --------------------------------------------------------------------------
# Tracker decisions
# --------------------------------------------------------------------------

class TrackerTest(unittest.TestCase):

    def test_hand_worked_case(self):
        key = 0x89ABCDEF_00000000_11111111_22222222_33333333
        operations = [
            RingWrite(0x001, 0x80),
            Wait(128),
            Request(table=0x06, tag=0x0042, key=key, delay=16, lose=1, bad=1),
            Request(table=0x27, tag=0x0043, key=1, lose=4),
            Request(table=0x01, tag=0x0044, key=2, bad=4),
            Request(table=0x02, tag=0x0045, key=3, duplicate=True),
        ]
        outcome = model.predict(operations)
        responses = {response.tag: (response.result, response.status) for response in outcome.responses}

        # Table 06 is coprocessor 2, local table 1, done after two reissues
        self.assertEqual(responses[0x0042], (0x89ABCDEF_98BADCFE_AB89EFCD_BA98FE5D, 0x28))

        # Table 27 is coprocessor 3, abandoned after timeouts at retry 3
        self.assertEqual(responses[0x0043], (0, 0x3D))

        # Table 01 is coprocessor 1, abandoned after CRC failures at retry 3
        self.assertEqual(responses[0x0044], (0, 0x36))

        # Table 02 is coprocessor 2, local table 0, key 3
        self.assertEqual(responses[0x0045], (3 ^ 0x80, 0x08))

        self.assertEqual(outcome.counters, {
            "REQUEST_COUNT": 4, "DONE_COUNT": 2, "ABANDON_COUNT": 2, "TIMEOUT_COUNT": 4,
            "CRC_ERROR_COUNT": 5, "STALE_COUNT": 1, "CRC_DROP_COUNT": 0, "OUTSTANDING": 0,
        })

    def test_choice(self):
        # Fewest outstanding, then the home, then the lowest index
        self.assertEqual(model.choose(0b1011, 1, [4, 3, 0, 5]), 1)
        self.assertEqual(model.choose(0b1011, 1, [3, 3, 0, 3]), 1)
        self.assertEqual(model.choose(0b1011, 1, [2, 3, 0, 2]), 0)
        self.assertEqual(model.choose(0b1100, 2, [0, 0, 7, 6]), 3)
        self.assertEqual(model.choose(0b0100, 2, [0, 0, 9, 0]), 2)
        with self.assertRaises(ValueError):
            model.choose(0b0011, 2, [0, 0, 0, 0])

    def test_final_hand_worked_moves(self):
        operations = [
            RingWrite(0x001, 0x80),
            RingWrite(0x205, 0x1),
            RingWrite(0x206, 0xB),
            Wait(128),
            Request(table=0x05, tag=0x0050, key=5, lose=1),
            Wait(3000),
            Request(table=0x06, tag=0x0051, key=6, lose=4),
        ]
        outcome = model.predict(operations, model.FINAL)
        responses = {response.tag: (response.result, response.status) for response in outcome.responses}

        # Table 05 is home 1, local table 1; it counts on 1, so it moves to 0
        self.assertEqual(responses[0x0050], (5 ^ 0x01, 0x10))

        # Table 06 is home 2; it moves 2 to 0 to 2 to 0, then is abandoned on 0
        self.assertEqual(responses[0x0051], (0, 0x31))
        self.assertEqual(outcome.counters["OUTSTANDING_0"], 0)
        self.assertEqual(outcome.counters["TIMEOUT_COUNT"], 4)

        # The base sends both home
        responses = {response.tag: response.status for response in model.predict(operations).responses}
        self.assertEqual(responses, {0x0050: 0x14, 0x0051: 0x39})

    def test_final_count_changes(self):
        changes = []

        class Recording(model.Tracker):
            def _count(self, cycle, context, link, change):
                changes.append((context.tag, link, change))
                super()._count(cycle, context, link, change)

        Recording(model.FINAL).run([RingWrite(0x001, 0x80), RingWrite(0x206, 0xB), Wait(128),
                                    Request(table=0x06, tag=0x0061, key=1, lose=4)])
        self.assertEqual(changes, [
            (0x0061, 2, +1),
            (0x0061, 2, -1), (0x0061, 0, +1),
            (0x0061, 0, -1), (0x0061, 2, +1),
            (0x0061, 2, -1), (0x0061, 0, +1),
            (0x0061, 0, -1),
        ])

    def test_final_base_cases_unchanged(self):
        for name, build in make_cases.CASES.items():
            _, operations = build()
            base = model.predict(operations)
            final = model.predict(operations, model.FINAL)
            self.assertEqual(base.responses, final.responses, name)

    def test_guard_map_write_near_reissue(self):
        with self.assertRaises(model.CaseError):
            model.predict([RingWrite(0x001, 0x80), RingWrite(0x205, 0x1), Wait(128),
                           Request(table=0x05, tag=1, key=1, lose=2), Wait(1000),
                           RingWrite(0x205, 0x0)], model.FINAL)

        # Another table's entry may be written
        model.predict([RingWrite(0x001, 0x80), RingWrite(0x205, 0x1), Wait(128),
                       Request(table=0x05, tag=1, key=1, lose=2), Wait(1000),
                       RingWrite(0x206, 0x0)], model.FINAL)

    def test_guard_close_choice(self):
        with self.assertRaises(model.CaseError):
            model.predict([RingWrite(0x001, 0x80), RingWrite(0x205, 0x1), Wait(128),
                           Request(table=0x05, tag=1, key=1, lose=1), Wait(1000),
                           Request(table=0x04, tag=2, key=2)], model.FINAL)

    def test_guard_delay_near_timeout(self):
        with self.assertRaises(model.CaseError):
            model.predict([Request(table=0, tag=1, key=1, delay=600)])

    def test_guard_ring_spacing(self):
        with self.assertRaises(model.CaseError):
            model.predict([Request(table=0, tag=1, key=1), RingWrite(0x105, 0)])
        with self.assertRaises(model.CaseError):
            model.predict([RingWrite(0x105, 0), Request(table=0, tag=1, key=1)])

    def test_guard_configuration_while_busy(self):
        with self.assertRaises(model.CaseError):
            model.predict([Request(table=0, tag=1, key=1, bad=2), Wait(128), RingWrite(0x002, 0)])

    def test_guard_unique_keys_and_tags(self):
        with self.assertRaises(model.CaseError):
            model.predict([Request(table=0, tag=1, key=1), Request(table=1, tag=2, key=1)])
        with self.assertRaises(model.CaseError):
            model.predict([Request(table=0, tag=1, key=1), Request(table=1, tag=1, key=2)])


# --------------------------------------------------------------------------
# Committed cases
# --------------------------------------------------------------------------

class CaseFileTest(unittest.TestCase):

    def test_word_round_trip(self):
        operations = [
            Request(table=0xA5, tag=0xBEEF, key=(1 << 160) - 3, delay=0xFFFF, lose=15, bad=15, duplicate=True),
            RingWrite(0x3FF, 0xFFFFFFFF),
            Wait(0xFFFFFFFF),
            model.Expect(tag=0x1234, result=(1 << 128) - 1, status=0xFF),
        ]
        for operation in operations:
            self.assertEqual(model.decode(model.encode(operation)), operation)
        self.assertIsNone(model.decode(model.encode(None)))

    def test_cases_up_to_date(self):
        self.assertEqual(make_cases.check(make_cases.CASE_DIRECTORY), [])

    def test_cases_against_closed_form(self):
        paths = sorted(path for path in make_cases.CASE_DIRECTORY.glob("*.mem")
                       if not path.name.startswith(make_cases.FINAL_PREFIX))
        self.assertEqual(len(paths), len(make_cases.CASES))
        for path in paths:
            text = path.read_text()
            self.assertTrue(text.startswith("//"), path)
            operations, expects = model.read_case(text)
            self.assertLess(len(operations) + len(expects) + 1, model.CASE_WORDS)

            registers = model.RegisterFile()
            by_tag = {expect.tag: expect for expect in expects}
            totals = [0, 0, 0, 0]
            requests = 0
            for operation in operations:
                if isinstance(operation, RingWrite):
                    registers.write(operation.address, operation.data)
                if not isinstance(operation, Request):
                    continue
                requests += 1
                coprocessor, local_table = registers.route(operation.table)
                code, retries, timeouts, crc_errors, stale = closed_form(operation, registers.retry_limit)
                result = 0 if code else model.answer(operation.key, local_table, coprocessor)
                expect = by_tag.pop(operation.tag)
                self.assertEqual(expect.status, model.status(code, coprocessor, retries), f"{path.name} {operation}")
                self.assertEqual(expect.result, result, f"{path.name} {operation}")
                totals = [total + value for total, value in zip(totals, (timeouts, crc_errors, stale, code != 0))]
            self.assertEqual(by_tag, {}, path.name)

            outcome = model.predict(operations)
            self.assertEqual(outcome.counters["REQUEST_COUNT"], requests, path.name)
            self.assertEqual(outcome.counters["ABANDON_COUNT"], totals[3], path.name)
            self.assertEqual(outcome.counters["DONE_COUNT"], requests - totals[3], path.name)
            self.assertEqual(outcome.counters["TIMEOUT_COUNT"], totals[0], path.name)
            self.assertEqual(outcome.counters["CRC_ERROR_COUNT"], totals[1], path.name)
            self.assertEqual(outcome.counters["STALE_COUNT"], totals[2], path.name)
            self.assertEqual(outcome.counters["OUTSTANDING"], 0, path.name)

    # Worked by hand from the replica rule, with the lookup counting on its own target
    FINAL_EXPECTED = {
        "final_replica_steering.mem": {
            0x7000: (0, 0, 1), 0x7001: (0, 0, 1), 0x7002: (0, 0, 1), 0x7003: (0, 0, 2),
            0x7004: (0, 3, 1), 0x7005: (0, 0, 2), 0x7006: (1, 0, 3), 0x7007: (2, 0, 3),
        },
        "final_replica_withdrawn.mem": {
            0x7100: (0, 1, 2), 0x7101: (0, 1, 1), 0x7102: (0, 2, 1), 0x7103: (0, 3, 1),
        },
    }

    def test_final_cases_hand_worked(self):
        paths = sorted(make_cases.CASE_DIRECTORY.glob(make_cases.FINAL_PREFIX + "*.mem"))
        self.assertEqual([path.name for path in paths], sorted(self.FINAL_EXPECTED))
        for path in paths:
            operations, expects = model.read_case(path.read_text())
            keys = {operation.tag: operation for operation in operations if isinstance(operation, Request)}
            registers = model.RegisterFile(model.FINAL)
            for operation in operations:
                if isinstance(operation, RingWrite) and operation.address in model.CONFIGURATION:
                    registers.write(operation.address, operation.data)
            for expect in expects:
                code, coprocessor, retries = self.FINAL_EXPECTED[path.name][expect.tag]
                request = keys[expect.tag]
                local_table = registers.route(request.table)[1]
                result = 0 if code else model.answer(request.key, local_table, coprocessor)
                self.assertEqual(expect.status, model.status(code, coprocessor, retries), f"{path.name} {expect.tag:04x}")
                self.assertEqual(expect.result, result, f"{path.name} {expect.tag:04x}")
            self.assertEqual(len(expects), len(self.FINAL_EXPECTED[path.name]), path.name)
            outcome = model.predict(operations, model.FINAL)
            for link in range(model.COPROCESSORS):
                self.assertEqual(outcome.counters[f"OUTSTANDING_{link}"], 0, path.name)


if __name__ == "__main__":
    unittest.main()
