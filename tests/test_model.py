import os
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import remora_model as rm


def crc_by_division(word, polynomial):
    remainder = word << 8
    divisor = (0x100 | polynomial) << 31
    for bit in range(39, 7, -1):
        if (remainder >> bit) & 1:
            remainder ^= divisor
        divisor >>= 1
    return remainder


def crc_of_bytes(data, polynomial):
    word = 0
    for byte in data:
        word = (word << 8) | byte
    remainder = word << 8
    for bit in range(len(data) * 8 + 7, 7, -1):
        if (remainder >> bit) & 1:
            remainder ^= (0x100 | polynomial) << (bit - 8)
    return remainder


def config(cir=0, eir=0, cbs=0, ebs=0):
    return rm.pack_config(cir, eir, cbs, ebs)


def policed_slice(policer, setting, trust=0, bypass=rm.BYPASS_DEPTH, refresh=True):
    slice_model = rm.Slice(0, refresh=refresh, bypass=bypass)
    key = 7 << 24
    row = rm.bucket_row(0, rm.KEY_PORT, key)
    slice_model.buckets[0][row] = rm.pack_entry(rm.KEY_PORT, key, service=42, policer=policer, police=1, trust=trust)
    slice_model.config[policer] = setting
    return slice_model


def frame(length, color=0):
    return rm.pack_descriptor(port=7, length=length, color=color)


class HashTest(unittest.TestCase):
    def test_crc_catalogue(self):
        # the three polynomials with init 0 and no reflection are the catalogued
        # CRC-8/SMBUS, CRC-8/GSM-A and CRC-8/OPENSAFETY
        check = b"123456789"
        self.assertEqual(crc_of_bytes(check, 0x07), 0xF4)
        self.assertEqual(crc_of_bytes(check, 0x1D), 0x37)
        self.assertEqual(crc_of_bytes(check, 0x2F), 0x3E)

    def test_crc_of_key(self):
        self.assertEqual(rm.crc8(1, 0x07), 0x07)
        self.assertEqual(rm.crc8(2, 0x07), 0x0E)
        word = (rm.KEY_SINGLE << 30) | (5 << 24) | (100 << 12)
        self.assertEqual(word, 0x45064000)
        self.assertEqual(rm.crc8(word, 0x07), 0xF3)
        self.assertEqual(rm.crc8(word, 0x1D), 0xA8)
        for polynomial in rm.POLYNOMIALS:
            self.assertEqual(rm.crc8(word, polynomial), crc_by_division(word, polynomial))
        self.assertEqual(rm.bucket_row(0, rm.KEY_SINGLE, word & 0x3FFFFFFF), 0xF3)


class KeyTest(unittest.TestCase):
    def setUp(self):
        self.data = rm.pack_descriptor(port=9, stag=1, ctag=1, mpls=1, ovid=0x123, ivid=0x456, label=0xABCDE)

    def test_four_kinds(self):
        self.assertEqual(rm.build_key(self.data, 2), (rm.KEY_DOUBLE, 0x09123456))
        self.assertEqual(rm.build_key(self.data, 1), (rm.KEY_SINGLE, 0x09123000))
        self.assertEqual(rm.build_key(self.data, 3), (rm.KEY_MPLS, 0x090ABCDE))
        self.assertEqual(rm.build_key(self.data, 0), (rm.KEY_PORT, 0x09000000))

    def test_precedence(self):
        outer_only = rm.pack_descriptor(port=9, stag=1, ovid=0x123, ivid=0x456)
        self.assertEqual(rm.build_key(outer_only, 2), (rm.KEY_SINGLE, 0x09123000))
        inner_only = rm.pack_descriptor(port=9, ctag=1, mpls=0, ovid=0x123, ivid=0x456, label=5)
        self.assertEqual(rm.build_key(inner_only, 2), (rm.KEY_PORT, 0x09000000))
        self.assertEqual(rm.build_key(inner_only, 3), (rm.KEY_PORT, 0x09000000))
        tagged_mpls = rm.pack_descriptor(port=9, stag=1, mpls=1, ovid=0x123, label=5)
        self.assertEqual(rm.build_key(tagged_mpls, 3), (rm.KEY_MPLS, 0x09000005))


class PolicerArithmeticTest(unittest.TestCase):
    def test_fill(self):
        rate = (3 << 12) | 1000
        self.assertEqual(rm.fill(5, rate), 625)
        self.assertEqual(rm.fill(1, rate), 125)
        self.assertEqual(rm.fill(1, 63), 0)
        self.assertEqual(rm.fill(3, 63), 2)
        self.assertEqual(rm.fill(65535, 0xFFFF), (65535 * 4095 << 15) >> 6)
        # the stamp's phase: 63 x 10 = 630 leaves 54 below 1/256 byte
        self.assertEqual(rm.fill(1, 63, 10), 1)
        self.assertEqual(rm.fill(1, 63, 64), 0)

    def test_fill_adds_up(self):
        # one update in every unit gets the configured rate, also where each unit's fill is below 1/256 byte
        for rate in (1, 40, 63, 127, (2 << 12) | 127, (5 << 12) | 4095):
            for start in (0, 7, 65500):
                total = sum(rm.fill(1, rate, (start + unit) & 0xFFFF) for unit in range(1000))
                exact = 1000 * ((rate & 0xFFF) << (rate >> 12)) / 64
                self.assertLess(abs(total - exact), 1)

    def test_refill_and_clip(self):
        setting = config(cir=(3 << 12) | 1000, eir=63, cbs=2, ebs=100)
        self.assertEqual(rm.refill((0x100, 0, 10), setting, 15), (512, 5))
        self.assertEqual(rm.refill((0x100, 0, 10), setting, 11), (0x100 + 125, 1))
        self.assertEqual(rm.refill((0, 0, 65530), setting, 6), (512, 11))
        self.assertEqual(rm.refill((rm.MASK_24, rm.MASK_24, 3), setting, 3), (512, 25600))

    def test_colors(self):
        self.assertEqual(rm.mark(1000 * 256, 0, 1000, rm.GREEN), (rm.GREEN, 0, 0))
        self.assertEqual(rm.mark(999 * 256, 1000 * 256, 1000, rm.GREEN), (rm.YELLOW, 999 * 256, 0))
        self.assertEqual(rm.mark(999 * 256, 999 * 256, 1000, rm.GREEN), (rm.RED, 999 * 256, 999 * 256))
        self.assertEqual(rm.mark(5000 * 256, 5000 * 256, 1000, rm.YELLOW), (rm.YELLOW, 5000 * 256, 4000 * 256))
        self.assertEqual(rm.mark(5000 * 256, 5000 * 256, 1000, rm.RED), (rm.RED, 5000 * 256, 5000 * 256))
        self.assertEqual(rm.mark(0, 0, 0, rm.GREEN), (rm.GREEN, 0, 0))

    def test_result_fields(self):
        entry = rm.unpack_entry(rm.pack_entry(rm.KEY_DOUBLE, 0x3FFFFFFF, rm.ACTION_L3, 0x1FFF, 0x1FF, 1, 1))
        self.assertEqual(rm.pack_result(entry, rm.RED), 0x1FFEFFFB)
        self.assertEqual(rm.pack_result(None, rm.GREEN), 0x00000004)


class PolicerPipelineTest(unittest.TestCase):
    def test_start_full(self):
        slice_model = policed_slice(3, config(cbs=2000, ebs=1000))
        outcomes = slice_model.run([(1, frame(1500)), (1, frame(600)), (1, frame(800)), (1, frame(300))])
        self.assertEqual([o.color for o in outcomes], [rm.GREEN, rm.YELLOW, rm.RED, rm.GREEN])

    def test_close_frames(self):
        # a refill of 125 bytes per time unit at most, far below the 500 bytes missing
        setting = config(cir=(3 << 12) | 1000, cbs=1500)
        for distance in range(1, 8):
            slice_model = policed_slice(5, setting)
            outcomes = slice_model.run([(1, frame(1000)), (distance, frame(1000))])
            self.assertEqual(outcomes[1].accepted - outcomes[0].accepted, distance)
            self.assertEqual(outcomes[0].color, rm.GREEN)
            self.assertNotEqual(outcomes[1].color, rm.GREEN, distance)

    def test_missing_bypass(self):
        setting = config(cir=(3 << 12) | 1000, cbs=1500)
        colors = {}
        for bypass in (rm.BYPASS_DEPTH, 1):
            slice_model = policed_slice(5, setting, bypass=bypass)
            colors[bypass] = slice_model.run([(1, frame(1000)), (3, frame(1000))])[1].color
        self.assertEqual(colors[rm.BYPASS_DEPTH], rm.RED)
        self.assertEqual(colors[1], rm.GREEN)

    def test_state_read_write(self):
        slice_model = policed_slice(9, config(cbs=0x1000, ebs=0x20))
        read = rm.TableOp(rm.OP_READ, rm.TABLE_STATE, 9)
        write = rm.TableOp(rm.OP_WRITE, rm.TABLE_STATE, 9, 0x123 | (0x45 << 24))
        stream = [(1, frame(0x100)), (1, frame(0x100))]
        outcomes = slice_model.run(stream, [(2, read), (30, write)])
        self.assertEqual([o.accepted for o in outcomes], [1, 3])
        self.assertEqual(read.read_data & 0xFFFFFFFFFFFF, (0x1000 - 0x100) * 256 | (0x20 * 256) << 24)
        self.assertEqual(read.read_data >> 48, (read.counter >> 3) & 0xFFFF)
        outcomes = slice_model.run([(1, frame(2))])
        self.assertEqual(outcomes[0].color, rm.RED)
        self.assertEqual(slice_model.banks.peek(9)[:2], (0x123, 0x45))

    def test_refresh_bubbles(self):
        slice_model = policed_slice(2, config(cir=0x1000, eir=0x1000, cbs=100, ebs=100))
        stream = [(1, frame(64))] * 3000
        outcomes = slice_model.run(stream)
        # the request at counter 256 finds no free slot, so the one at 512 takes a bubble
        self.assertEqual(slice_model.bubbles[:3], [448, 704, 960])
        self.assertEqual(outcomes[446].accepted, 447)
        self.assertEqual(outcomes[447].accepted, 449)
        self.assertEqual(outcomes[-1].accepted, 3000 + len(slice_model.bubbles))
        self.assertEqual([cycle for cycle, _ in slice_model.refreshes[:3]], [453, 709, 965])

    def test_refresh_in_free_slots(self):
        slice_model = policed_slice(2, config(cir=0x1000, cbs=100))
        slice_model.wait(1000)
        self.assertEqual(slice_model.refreshes, [(192, 0), (448, 1), (704, 2), (960, 3)])
        self.assertEqual(slice_model.banks.peek(2), (100 * 256, 0, (768 >> 3)))


class WrapTest(unittest.TestCase):
    # 1,500 bytes refill in about 20,000 time units (160,000 cycles)
    setting = config(cir=1229, cbs=1500)
    idle = 600000

    def second_color(self, refresh):
        slice_model = policed_slice(0, self.setting, refresh=refresh)
        outcomes = slice_model.run([(10, frame(1500)), (self.idle, frame(1500))])
        self.assertEqual(outcomes[0].color, rm.GREEN)
        self.assertEqual(outcomes[1].accepted - outcomes[0].accepted, self.idle)
        return outcomes[1].color, (outcomes[1].time - outcomes[0].time) & 0xFFFF

    def test_idle_past_wrap(self):
        color, elapsed = self.second_color(refresh=True)
        self.assertEqual(elapsed, 75000 - 65536)
        self.assertEqual(color, rm.GREEN)

    def test_idle_past_wrap_without_refresh(self):
        # the stamp difference wraps to 75,000 - 65,536 units, about 710 bytes of refill
        color, _ = self.second_color(refresh=False)
        self.assertEqual(rm.fill(75000 - 65536, 1229) // 256, 709)
        self.assertEqual(color, rm.RED)


class RegisterTest(unittest.TestCase):
    def test_flags_and_status(self):
        model = rm.RemoraAcc()
        self.assertEqual(model.read(rm.REG_ID), 0x52414343)
        model.write(rm.REG_CMD, rm.OP_WRITE)
        self.assertEqual(model.read(rm.REG_STATUS), 3)
        model.write(rm.REG_STATUS, 1)
        self.assertEqual(model.read(rm.REG_STATUS), 2)
        model.write(rm.REG_STATUS, 2)
        self.assertEqual(model.read(rm.REG_STATUS), 0)
        model.write(rm.REG_MASK, 0x3)
        model.write(rm.REG_ADDR, (rm.TABLE_PORT_MODE << 16) | 4)
        model.write(rm.REG_CMD, rm.OP_READ)
        self.assertEqual(model.read(rm.REG_STATUS), 2)
        model.write(rm.REG_CMD, rm.OP_WRITE)
        self.assertEqual(model.read(rm.REG_STATUS), 3)
        model.write(rm.REG_ROW[0], 2)
        model.write(rm.REG_CMD, rm.OP_WRITE)
        self.assertEqual([s.port_mode[4] for s in model.slices], [2, 2, 0, 0])
        model.write(rm.REG_ADDR, (6 << 16) | 4)
        model.write(rm.REG_CMD, rm.OP_READ)
        self.assertEqual(model.read(rm.REG_STATUS), 7)
        model.write(rm.REG_STATUS, 5)
        self.assertEqual(model.read(rm.REG_STATUS), 2)
        model.core_reset()
        self.assertEqual(model.read(rm.REG_STATUS), 0)
        self.assertEqual(model.slices[1].port_mode[4], 2)
        self.assertFalse(model.registers.is_written(rm.REG_ROW[0]))

    def test_clear(self):
        model = rm.RemoraAcc()
        model.slices[2].buckets[1][7] = 123
        model.write(rm.REG_MASK, 0x4)
        model.write(rm.REG_CMD, rm.OP_CLEAR)
        self.assertEqual(model.slices[2].buckets[1][7], 0)
        self.assertEqual(model.read(rm.REG_STATUS), 0)


if __name__ == "__main__":
    unittest.main()
