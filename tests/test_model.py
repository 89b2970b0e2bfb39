import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import tse_model as m  # noqa: E402


def bits(*positions):
    value = 0
    for p in positions:
        value |= 1 << p
    return value


class HashTest(unittest.TestCase):
    def test_zero_record(self):
        self.assertEqual(m.record_bitmap(0, 0, 0), bits(0x00, 0x5A, 0x21, 0x6C, 0x47, 0x13))

    def test_address_positions(self):
        self.assertEqual(m.positions("address", 1), [0x01, 0x58])
        self.assertEqual(m.positions("address", 1 << 63), [0x01, 0x5B])

    def test_id_and_opcode_positions(self):
        self.assertEqual(m.positions("id", 1), [0x01, 0x64])
        self.assertEqual(m.positions("opcode", 0xFF), [0x28, 0x6E])

    def test_term_mask_fields(self):
        self.assertEqual(m.term_mask(1, 1, 0xFF, 0), 0)
        self.assertEqual(m.term_mask(1, 1, 0xFF, 1), bits(0x01, 0x58))
        self.assertEqual(m.term_mask(1, 1, 0xFF, 6), bits(0x01, 0x64, 0x28, 0x6E))

    def test_record_packing(self):
        r = m.Record(address=0x1122334455667788, tid=0xBEEF, opcode=0x5A, link=2,
                     timestamp=0xCAFE0001, reserved=0x3F)
        word = r.pack()
        self.assertEqual(word >> 96, 0xCAFE0001)
        self.assertEqual(word >> 88 & 3, 2)
        self.assertEqual(m.Record.unpack(word), r)


class SurviveTest(unittest.TestCase):
    def test_subset_or(self):
        table = [0] * 8
        table[0b011] = 1
        survive = m.survive_table(table, 3)
        self.assertEqual([p for p in range(8) if survive[p]], [0b011, 0b111])


SEQ_ERR, OVERFLOW = 1 << 28, 1 << 29


def capture(newest, oldest, sticky=0):
    return newest | oldest << 16 | 1 << 26 | int(oldest > newest) << 27 | sticky


def rec(link=0, ts=10, address=0):
    return m.Record(address=address, link=link, timestamp=ts)


class IndexTest(unittest.TestCase):
    def test_sequence_and_seq_err(self):
        index = m.Index()
        for n, cycle in ((7, 0), (8, 10), (9, 20)):
            index.record(rec())
            self.assertEqual(index.close(n, cycle), "stored")
        self.assertEqual((index.oldest, index.newest, index.count), (7, 9, 3))
        self.assertEqual(index.close(30, 40), "seq_err")
        self.assertEqual((index.oldest, index.newest, index.count, index.seq_err), (30, 30, 1, True))

    def test_overflow_rule(self):
        index = m.Index()
        self.assertEqual([index.close(n, c) for n, c in ((0, 0), (1, 1), (2, 2))],
                         ["stored", "stored", "overflow"])
        self.assertFalse(index.valid)
        index = m.Index()
        self.assertEqual([index.close(n, c) for n, c in ((0, 0), (1, 4), (2, 8), (3, 12))],
                         ["stored", "stored", "stored", "overflow"])
        index = m.Index()
        self.assertEqual([index.close(n, c) for n, c in ((0, 0), (1, 1), (2, 10))],
                         ["stored"] * 3)
        index = m.Index()
        self.assertEqual({index.close(n, 8 * n) for n in range(100)}, {"stored"})

    def test_status_takes_seq_err_with_the_restart(self):
        index = m.Index()
        for n, cycle in ((7, 0), (8, 10), (30, 20), (31, 30)):
            index.close(n, cycle)
        self.assertEqual(index.states(), [0, capture(7, 7), capture(8, 7), capture(30, 30, SEQ_ERR),
                                          capture(31, 30, SEQ_ERR)])

    def test_status_after_a_core_reset(self):
        index = m.Index()
        index.close(7, 0)
        index.core_reset()
        index.close(500, 100)
        index.close(20, 108)
        self.assertEqual(index.states(), [0, 0, capture(500, 500), capture(20, 20, SEQ_ERR)])

    def test_overflow_drops_a_waiting_restart(self):
        index = m.Index()
        for n in range(4):
            index.close(0x50 + n, 8 * n)
        self.assertEqual([index.close(n, c) for n, c in ((0x300, 32), (0x301, 33), (0x302, 34))],
                         ["seq_err", "stored", "overflow"])
        self.assertEqual(index.states()[-2:], [capture(0x53, 0x50), SEQ_ERR | OVERFLOW])
        self.assertEqual(index.capture_word(), SEQ_ERR | OVERFLOW)
        index.close(0x100, 60)
        self.assertEqual(index.states()[-1], capture(0x100, 0x100, SEQ_ERR | OVERFLOW))

    def test_overflow_after_a_committed_restart(self):
        index = m.Index()
        for n, cycle in ((0x50, 0), (0x51, 8), (0x300, 16), (0x301, 24), (0x302, 25), (0x303, 26)):
            index.close(n, cycle)
        self.assertEqual(index.states()[-3:], [capture(0x51, 0x50), capture(0x300, 0x300, SEQ_ERR),
                                               SEQ_ERR | OVERFLOW])

    def test_empty_block_summary(self):
        index = m.Index()
        index.close(0, 0)
        summary = index.sram[0]
        self.assertEqual((summary.bitmap, summary.ts_min, summary.ts_max), (0, 0xFFFF_FFFF, 0))

    def test_pointers_and_heads(self):
        index = m.Index()
        for n in range(8):
            if n in (1, 5):
                index.record(rec(link=1))
            index.close(n, 8 * n)
        self.assertEqual(index.sram[1].pointers, [0, 0, 0, 0])
        self.assertEqual(index.sram[5].pointers, [1, 0, 1, 1])
        self.assertEqual(index.heads[1][1], 1)
        self.assertIsNone(index.heads[1][0])

    def test_wrap_and_latched_chain(self):
        index = m.Index()
        cycle = 0
        for n in list(range(1024)) + list(range(41)):
            if n in (1002, 502, 6):
                index.record(rec(link=2))
            index.close(n, cycle)
            cycle += 8
        self.assertEqual((index.oldest, index.newest, index.wrapped), (41, 40, True))
        self.assertEqual(index.latched[2][2], 250)
        # The latched chain ends above the cut, and the current chain is walked after it.
        self.assertEqual(index.chain_blocks(0, 1023, 2), {1002, 502, 6})
        self.assertEqual(index.chain_blocks(41, 1023, 2), {1002, 502})
        self.assertEqual(index.chain_blocks(0, 40, 2), {6})

    def test_forced_superblock(self):
        index = m.Index()
        for n, cycle in zip(list(range(1024)) + [0, 1, 2], range(0, 10000, 8)):
            index.close(n, cycle)
        self.assertEqual(index.forced_superblock(), 0)
        index = m.Index()
        for n, cycle in zip(range(20, 40), range(0, 10000, 8)):
            index.close(n, cycle)
        self.assertIsNone(index.forced_superblock())


class SearchTest(unittest.TestCase):
    def test_window_edges_and_table(self):
        index = m.Index()
        index.record(m.Record(address=5, timestamp=100))
        index.record(m.Record(address=5, timestamp=200))
        index.close(0, 0)
        index.close(1, 8)                           # empty block
        terms = [m.Term(address=5, fields=1, win_lo=200, win_hi=300),
                 m.Term(address=5, fields=1, win_lo=201)]
        table = [0, 1, 0, 0]
        config = m.LoadedConfig(terms, table)
        self.assertEqual(index.search(config, 0, 1023), [(0, 1)])
        config = m.LoadedConfig(terms, [1, 0, 0, 0])
        self.assertEqual(index.search(config, 0, 1023), [(1, 0)])

    def test_level1_prunes_on_either_half(self):
        index = m.Index()
        for n in range(16):
            index.record(m.Record(address=0x10, timestamp=n))
            index.close(n, 8 * n)
        entry = index.entries[0]
        high = next(a for a in range(1, 1 << 16)
                    if min(m.positions("address", a)) >= 64 and not entry & m.field_bits("address", a))
        low = next(a for a in range(1, 1 << 16)
                   if max(m.positions("address", a)) < 64 and not entry & m.field_bits("address", a))
        config = m.LoadedConfig([m.Term(address=high, fields=1), m.Term(address=low, fields=1)],
                                [0, 1, 1, 1])
        self.assertEqual(index.level1(config, 0, 1023), [])
        index.entries[0] |= ((1 << 64) - 1) << 64
        self.assertEqual(index.level1(config, 0, 1023), [0])


class RegisterTest(unittest.TestCase):
    def test_refusals(self):
        regs = m.Registers(8)
        self.assertTrue(regs.write(m.ADDR_CMD, 2))              # not LOADED
        self.assertTrue(regs.write(m.ADDR_CMD, 3))
        self.assertFalse(regs.write(m.ADDR_CMD, 0))
        self.assertFalse(regs.write(m.ADDR_CMD, 1))
        self.assertTrue(regs.write(m.term_address(0, 0), 1))    # LOCKED
        self.assertTrue(regs.write(m.ADDR_CMD, 1))              # LOADING
        self.assertFalse(regs.write(0x118, 1))                  # not listed
        regs.loading, regs.loaded = False, True
        regs.write(m.ADDR_RANGE, 0x0005_0009)
        self.assertTrue(regs.write(m.ADDR_CMD, 2))              # BLK_HI < BLK_LO
        regs.write(m.ADDR_RANGE, 0x0009_0005)
        self.assertFalse(regs.write(m.ADDR_CMD, 2))
        self.assertTrue(regs.write(m.ADDR_LINK, 0x11))          # BUSY
        self.assertEqual(regs.read(m.ADDR_STATUS)[0], m.ST_LOADED | m.ST_BUSY | m.ST_LOCKED
                         | m.ST_CORE_IDLE)

    def test_reset_values(self):
        regs = m.Registers(8)
        self.assertEqual(regs.read(m.term_address(3, 5))[0], 0xFFFF_FFFF)
        self.assertEqual(regs.read(m.ADDR_PARAM)[0], 8)
        self.assertEqual(regs.read(0x200)[0], 0)

    def test_result_is_read_only(self):
        regs = m.Registers(8)
        self.assertFalse(regs.write(m.ADDR_RESULT, 0xFFFF_FFFF))
        self.assertEqual(regs.read(m.ADDR_RESULT), (0, 0))


if __name__ == "__main__":
    unittest.main()
