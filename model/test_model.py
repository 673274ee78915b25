import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_vectors
import tce_model as m

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KEY = 0x2B7E151628AED2A6ABF7158809CF4F3C
BASE = 0x200000000


def commit_key(model, realm, key):
    model.reg_write(m.REG_KEY_REALM, realm)
    for index in range(3):
        model.reg_write(m.REG_KEY0 + 4 * index, (key >> (32 * index)) & 0xFFFFFFFF)
    model.reg_write(m.REG_KEY3, key >> 96)


def commit_base(model, base):
    model.reg_write(m.REG_BASE_LO, base & 0xFFFFFFFF)
    model.reg_write(m.REG_BASE_HI, base >> 32)


def enable(model, realm, key=KEY):
    commit_key(model, realm, key)
    low = model.reg_read(m.REG_REALM_EN_LO) | (1 << realm if realm < 32 else 0)
    high = model.reg_read(m.REG_REALM_EN_HI) | (1 << (realm - 32) if realm >= 32 else 0)
    model.reg_write(m.REG_REALM_EN_LO, low)
    model.reg_write(m.REG_REALM_EN_HI, high)


def word(type, id, address, color, realm):
    return m.Request.make(type, id, address, color, realm).word


def only(response):
    assert len(response.outcomes) == 1, response.outcomes
    return response.outcomes[0]


class AesTest(unittest.TestCase):
    def test_appendix_b(self):
        result = m.aes128_encrypt(bytes.fromhex("2b7e151628aed2a6abf7158809cf4f3c"),
                                  bytes.fromhex("3243f6a8885a308d313198a2e0370734"))
        self.assertEqual(result.hex(), "3925841d02dc09fbdc118597196a0b32")

    def test_appendix_c1(self):
        result = m.aes128_encrypt(bytes.fromhex("000102030405060708090a0b0c0d0e0f"),
                                  bytes.fromhex("00112233445566778899aabbccddeeff"))
        self.assertEqual(result.hex(), "69c4e0d86a7b0430d8cdb78070b4c55a")

    def test_sbox(self):
        self.assertEqual(m.SBOX[0x00], 0x63)
        self.assertEqual(m.SBOX[0x53], 0xED)
        self.assertEqual(sorted(m.SBOX), list(range(256)))

    def test_vector_byte_order(self):
        result = m.encrypt(0x000102030405060708090A0B0C0D0E0F, 0x00112233445566778899AABBCCDDEEFF)
        self.assertEqual(result, 0x69C4E0D86A7B0430D8CDB78070B4C55A)

    def test_plaintext_layout(self):
        plaintext = m.tweak_plaintext(0x3_0000_0001, 0x4321, 0x25)
        self.assertEqual(plaintext & m.LINE_MASK, 0x3_0000_0001)
        for granule, color in enumerate((1, 2, 3, 4)):
            self.assertEqual((plaintext >> (34 + 4 * granule)) & 0xF, color)
        self.assertEqual((plaintext >> 50) & 0x3F, 0x25)
        self.assertEqual(plaintext >> 56, 0)


class ScenarioTest(unittest.TestCase):
    def setUp(self):
        self.model = m.TceModel()
        commit_base(self.model, BASE)
        enable(self.model, 7)

    def test_recolor_then_check(self):
        address = 0x12_3456_7840
        store = self.model.accept(word(m.TAG_STORE, 1, address, 0xA, 7))
        self.assertEqual(only(store).verdict, m.STORED)
        self.model.release(1)

        check = only(self.model.accept(word(m.WRITE, 2, address + 0x3F, 0xA, 7)))
        self.assertEqual(check.verdict, m.PASS)
        self.assertEqual(check.tags, 0xAAAA)
        self.assertEqual(check.tweak, m.tweak(KEY, address >> 6, 0xAAAA, 7))

        wrong = only(self.model.accept(word(m.READ, 3, address, 0xB, 7)))
        self.assertEqual(wrong.verdict, m.MISMATCH)
        self.assertEqual(wrong.tweak, check.tweak)

        neighbour = only(self.model.accept(word(m.READ, 4, address + 0x40, 0x0, 7)))
        self.assertEqual(neighbour.verdict, m.PASS)
        self.assertEqual(neighbour.tags, 0)

    def test_tags_from_carve_out(self):
        address = 0x00_0000_1A40
        tag_line = BASE + (address >> 11)
        slot = (address >> 6) & 31
        self.model.memory[tag_line] = 0x9876 << (16 * slot)
        outcome = only(self.model.accept(word(m.READ, 5, address, 0x6, 7)))
        self.assertEqual(outcome.tags, 0x9876)
        self.assertEqual(outcome.verdict, m.MISMATCH)

    def test_id_reuse_dropped(self):
        first = self.model.accept(word(m.READ, 9, 0x1000, 0, 7))
        self.assertIsNotNone(first)
        self.assertIsNone(self.model.accept(word(m.TAG_STORE, 9, 0x1000, 5, 7)))
        self.assertEqual(self.model.reg_read(m.REG_ERROR), m.ERROR_ID_REUSE)
        self.assertIs(self.model.pending[9], first)
        self.assertEqual(only(self.model.accept(word(m.READ, 10, 0x1000, 0, 7))).verdict, m.PASS)
        self.assertEqual(self.model.reg_read(m.REG_STATUS), 2)

        self.assertIsNone(self.model.accept(word(m.RESERVED, 11, 0x1000, 0, 7)))
        self.assertNotIn(11, self.model.pending)
        self.assertEqual(self.model.reg_read(m.REG_ERROR), m.ERROR_ID_REUSE | m.ERROR_BAD_TYPE)
        self.model.reg_write(m.REG_ERROR, m.ERROR_ID_REUSE)
        self.assertEqual(self.model.reg_read(m.REG_ERROR), m.ERROR_BAD_TYPE)

        self.model.release(9)
        self.assertIsNotNone(self.model.accept(word(m.READ, 9, 0x1000, 0, 7)))

    def test_disabled_realm(self):
        address = 0x40_0000_0000 - 0x40
        self.model.reg_write(m.REG_REALM_EN_LO, 1 << 8)
        for realm in (8, 9):
            for type, id in ((m.READ, 1), (m.WRITE, 2)):
                outcome = only(self.model.accept(word(type, id, address, 3, realm)))
                self.assertEqual((outcome.verdict, outcome.tweak), (m.DISABLED, 0))
                self.model.release(id)
            store = only(self.model.accept(word(m.TAG_STORE, 3, address, 3, realm)))
            self.assertEqual(store.verdict, m.DISABLED)
            self.model.release(3)
        self.assertEqual(self.model.line_tags(address >> 6), [0])
        read = self.model.accept(word(m.READ, 4, address, 3, 8))
        self.assertEqual(read.data, 0)

    def test_realm_fault(self):
        self.assertEqual(self.model.reg_read(m.REG_ID), 0x54434502)
        self.assertEqual(self.model.reg_read(m.REG_REALM_FAULT), 0)
        self.model.accept(word(m.WRITE, 1, 0x1000, 3, 12))
        self.model.accept(word(m.READ, 2, 0x2000, 3, 40))
        self.assertEqual(self.model.reg_read(m.REG_REALM_FAULT), (12 << 8) | 1)
        self.model.reg_write(m.REG_REALM_FAULT, 0)
        self.assertEqual(self.model.reg_read(m.REG_REALM_FAULT), (12 << 8) | 1)
        self.model.reg_write(m.REG_REALM_FAULT, 1)
        self.assertEqual(self.model.reg_read(m.REG_REALM_FAULT), 0)
        self.model.accept(word(m.RESERVED, 3, 0x1000, 3, 5))
        self.assertEqual(self.model.reg_read(m.REG_REALM_FAULT), 0)
        self.model.accept(word(m.TAG_STORE, 4, 0x1000, 3, 5))
        self.assertEqual(self.model.reg_read(m.REG_REALM_FAULT), (5 << 8) | 1)
        self.model.core_reset()
        self.assertEqual(self.model.reg_read(m.REG_REALM_FAULT), 0)

    def test_base_change(self):
        address = 0x5_5555_5540
        self.model.accept(word(m.TAG_STORE, 1, address, 0xC, 7))
        with self.assertRaises(RuntimeError):
            commit_base(self.model, BASE + 0x100)
        self.model.release(1)
        self.assertIsNone(self.model.line_data(BASE + (address >> 11)))

        commit_base(self.model, BASE + 0x100)
        self.assertEqual(self.model.reg_read(m.REG_BASE_LO), 0x100)
        self.assertEqual(self.model.reg_read(m.REG_BASE_HI), 2)
        tag_line = BASE + (address >> 11)
        slot = (address >> 6) & 31
        self.assertEqual(self.model.memory[tag_line] >> (16 * slot), 0xCCCC)
        self.assertEqual(self.model.line_tags(address >> 6), [0])

        commit_base(self.model, BASE)
        self.assertEqual(self.model.line_tags(address >> 6), [0xCCCC])
        self.assertEqual(self.model.accept(word(m.READ, 2, tag_line << 6, 0, 7)).data,
                         0xCCCC << (16 * slot))

    def test_staged_base_not_visible(self):
        self.model.reg_write(m.REG_BASE_LO, 0x1234)
        self.assertEqual(self.model.reg_read(m.REG_BASE_LO), 0)
        self.model.reg_write(m.REG_KEY0, 0xFFFF)
        self.assertEqual(self.model.reg_read(m.REG_KEY0), 0)

    def test_core_reset_leaves_recolor_open(self):
        address = 0x77_0000_0000
        self.model.accept(word(m.TAG_STORE, 1, address, 0x3, 7))
        self.model.release(1)
        self.model.accept(word(m.TAG_STORE, 2, address, 0x4, 7))
        self.model.core_reset()
        self.assertEqual(self.model.pending, {})
        self.assertEqual(self.model.reg_read(m.REG_KEY_VALID_LO), 0)
        self.assertEqual(only(self.model.accept(word(m.READ, 2, address, 0x4, 7))).verdict, m.DISABLED)
        self.model.release(2)

        commit_base(self.model, BASE)
        enable(self.model, 7)
        self.assertEqual(self.model.line_tags(address >> 6), [0, 0x3333, 0x4444])
        response = self.model.accept(word(m.WRITE, 3, address, 0x4, 7))
        self.assertEqual([o.verdict for o in response.outcomes], [m.MISMATCH, m.MISMATCH, m.PASS])
        self.model.settle(response, response.outcomes[1])
        self.assertEqual(self.model.line_tags(address >> 6), [0x3333])
        with self.assertRaises(ValueError):
            self.model.settle(response, m.Outcome(m.PASS, 0, 0x4444))

    def test_realm_enable_window(self):
        self.model.reg_write_issued(m.REG_REALM_EN_LO, 0)
        response = self.model.accept(word(m.READ, 1, 0x800, 0, 7))
        self.assertEqual(sorted(o.verdict for o in response.outcomes), [m.PASS, m.DISABLED])
        self.model.release(1)
        self.model.reg_write(m.REG_REALM_EN_LO, 0)
        self.assertEqual(only(self.model.accept(word(m.READ, 1, 0x800, 0, 7))).verdict, m.DISABLED)


class TraceTest(unittest.TestCase):
    def trace(self, store_color, check_color, verdict):
        key = 0x000102030405060708090A0B0C0D0E0F
        address = 0x1_0000_0080
        line = address >> 6
        tweak = m.tweak(key, line, m.solid(store_color), 1)
        return [
            "regw 30 1", "regw 40 0c0d0e0f", "regw 44 08090a0b", "regw 48 04050607", "regw 4c 00010203",
            "regw 10 2",
            f"req {word(m.TAG_STORE, 4, address, store_color, 1):x}",
            "wv 4 3",
            f"req {word(m.WRITE, 4, address, check_color, 1):x}",
            f"wv 4 {verdict}",
            f"wt 4 {tweak:x}",
            f"req {word(m.READ, 5, address, check_color, 1):x}",
            f"rd 5 1 {verdict} {tweak:x} 0",
            f"rd 5 0 {verdict} {tweak:x} 0",
            "regr 4 0",
        ]

    def test_good_trace(self):
        checker = m.TraceChecker()
        self.assertTrue(checker.run(self.trace(6, 6, m.PASS)), checker.errors)
        self.assertEqual(checker.checked, 6)

    def test_bad_trace(self):
        checker = m.TraceChecker()
        self.assertFalse(checker.run(self.trace(6, 5, m.PASS)))
        self.assertEqual(len(checker.errors), 4)


class VectorFileTest(unittest.TestCase):
    def test_committed_vectors_match_generator(self):
        with open(os.path.join(ROOT, "tests", "cases", "tweak_vectors.txt")) as vectors:
            self.assertEqual(vectors.read(), gen_vectors.text())

    def test_vectors_follow_layout(self):
        for key, plaintext, ciphertext in gen_vectors.vectors():
            self.assertEqual(plaintext >> 56, 0)
            self.assertEqual(m.encrypt(key, plaintext), ciphertext)


if __name__ == "__main__":
    unittest.main()
