"""Self-test of the Lynden-TAE reference model"""

import unittest

import tae_model as tm


def post(tag, address, counter, threshold, opcode=tm.FETCH_ADD, operand=1, **fields):
    return tm.Command(opcode, address, operand, tag=tag, post=True,
                      trigger_counter=counter, threshold=threshold, **fields)


class AluTest(unittest.TestCase):

    def test_arithmetic_wraps(self):
        self.assertEqual(tm.alu(tm.FETCH_ADD, tm.MASK64, 2, 0), 1)

    def test_signed_and_unsigned_compare(self):
        negative = 0xFFFF_FFFF_FFFF_FFFE
        self.assertEqual(tm.alu(tm.SIGNED_MIN, 5, negative, 0), negative)
        self.assertEqual(tm.alu(tm.SIGNED_MAX, 5, negative, 0), 5)
        self.assertEqual(tm.alu(tm.UNSIGNED_MIN, 5, negative, 0), 5)
        self.assertEqual(tm.alu(tm.UNSIGNED_MAX, 5, negative, 0), negative)

    def test_compare_and_swap(self):
        self.assertEqual(tm.alu(tm.COMPARE_SWAP, 7, 9, 7), 9)
        self.assertEqual(tm.alu(tm.COMPARE_SWAP, 7, 9, 8), 7)

    def test_logic_and_swap(self):
        self.assertEqual(tm.alu(tm.AND, 0xF0, 0x3C, 0), 0x30)
        self.assertEqual(tm.alu(tm.OR, 0xF0, 0x0F, 0), 0xFF)
        self.assertEqual(tm.alu(tm.XOR, 0xFF, 0x0F, 0), 0xF0)
        self.assertEqual(tm.alu(tm.SWAP, 1, 2, 0), 2)


class EncodingTest(unittest.TestCase):

    def test_command_round_trip(self):
        command = tm.Command(9, 0x1234_5678_9AB8, 0x1111, 0x2222, tag=0xBEEF, post=True,
                             trigger_counter=0xA5, threshold=0xDEAD_BEEF, completion_enable=True,
                             completion_counter=0x5A, reserved=0x2AA)
        self.assertEqual(tm.Command.decode(command.encode()), command)

    def test_field_positions(self):
        word = tm.Command(0, 0, tag=1).encode()
        self.assertEqual(word, 1 << 180)
        self.assertEqual(tm.encode_event(3, 5), 0x0300_0005)
        response = tm.Response(1, 0x1234, 9, 2, 1, 0)
        self.assertEqual(response.encode(), (0x1234 << 64) | (9 << 80) | (2 << 84) | (1 << 87))


class DueRuleTest(unittest.TestCase):

    def test_wrap(self):
        self.assertFalse(tm.is_due(0xFFFF_FF00, 0xFFFF_FFF0))
        self.assertTrue(tm.is_due(0x0000_0100, 0xFFFF_FFF0))
        self.assertFalse(tm.is_due(0xFFFF_FF00, 0x0000_0010))
        self.assertTrue(tm.is_due(0x0000_0010, 0x0000_0010))

    def test_far_threshold_is_reached(self):
        self.assertFalse(tm.is_due(0, 0x7FFF_FFFF))
        self.assertTrue(tm.is_due(0, 0x8000_0001))


class ListTest(unittest.TestCase):

    def test_head_blocks_list(self):
        model = tm.TaeModel()
        self.assertEqual(model.command(post(1, 0x100, 5, 10)), [])
        self.assertEqual(model.command(post(2, 0x108, 5, 1)), [])
        self.assertEqual(model.event(5, 9), [])
        released = model.event(5, 1)
        self.assertEqual([r.tag for r in released], [1, 2])
        self.assertTrue(all(r.stream == 1 and r.source == 1 for r in released))

    def test_post_to_reached_threshold_releases_at_once(self):
        model = tm.TaeModel()
        model.event(9, 3)
        released = model.command(post(4, 0x200, 9, 2))
        self.assertEqual([r.tag for r in released], [4])

    def test_completion_cascade(self):
        model = tm.TaeModel()
        model.command(post(1, 0x300, 6, 1, completion_enable=True, completion_counter=7))
        model.command(post(2, 0x308, 7, 1))
        released = model.event(6, 1)
        self.assertEqual([r.tag for r in released], [1, 2])

    def test_release_enable(self):
        model = tm.TaeModel()
        model.ring_write(tm.REG_CONTROL, 0x2)
        self.assertEqual(model.command(post(1, 0x400, 1, 0)), [])
        self.assertEqual(model.ring_read(tm.REG_STATUS) & 0x3FF, 1)
        self.assertEqual([r.tag for r in model.ring_write(tm.REG_CONTROL, 0x3)], [1])

    def test_completion_enable(self):
        model = tm.TaeModel()
        model.ring_write(tm.REG_CONTROL, 0x1)
        model.command(tm.Command(0, 0x500, 1, tag=1, completion_enable=True, completion_counter=2))
        self.assertEqual(model.counters[2], 0)
        model.ring_write(tm.REG_CONTROL, 0x3)
        model.command(tm.Command(0, 0x500, 1, tag=2, completion_enable=True, completion_counter=2))
        self.assertEqual(model.counters[2], 1)


class ErrorTest(unittest.TestCase):

    def test_checks_at_acceptance(self):
        model = tm.TaeModel()
        for opcode in range(10, 16):
            response, = model.command(post(opcode, 0x600, 0, 0, opcode=opcode))
            self.assertEqual((response.stream, response.status, response.source), (0, 1, 0))
        response, = model.command(tm.Command(0, 0x604, 1, tag=20, completion_enable=True))
        self.assertEqual((response.status, response.old_value), (2, 0))
        self.assertEqual(model.counters[0], 0)
        self.assertEqual(model.ring_read(tm.REG_ERRORS), 7)

    def test_table_full(self):
        model = tm.TaeModel()
        for index in range(tm.TABLE_ENTRIES):
            model.command(post(index, 0x1000 + 8 * index, 3, 1))
        response, = model.command(post(600, 0x8000, 3, 0))
        self.assertEqual((response.stream, response.status), (0, tm.STATUS_TABLE_FULL))
        released = model.command(tm.Command(0, 0x9000, 1, tag=601, completion_enable=True,
                                            completion_counter=3))
        self.assertEqual(len(released), 1 + tm.TABLE_ENTRIES)
        self.assertEqual(model.table_used, 0)


class CacheTest(unittest.TestCase):

    def test_two_ways_per_set(self):
        model = tm.TaeModel()
        first = tm.make_address(1, 7, 1)
        second = tm.make_address(1, 7, 2)
        for tag, address in enumerate([first, second, first, second]):
            model.command(tm.Command(0, address, 1, tag=tag))
        self.assertEqual(model.ring_read(tm.REG_MISSES), 2)
        self.assertTrue(model.misses_exact())
        model.command(tm.Command(0, tm.make_address(1, 7, 3), 1, tag=9))
        self.assertFalse(model.misses_exact())

    def test_core_reset_loses_cached_words(self):
        model = tm.TaeModel()
        model.command(tm.Command(0, 0x700, 5, tag=1))
        model.core_reset()
        response, = model.command(tm.Command(0, 0x700, 0, tag=2))
        self.assertEqual(response.old_value, tm.initial_word(0x700))
        self.assertEqual(model.ring_read(tm.REG_STATUS) >> 25, 1)


if __name__ == "__main__":
    unittest.main()
