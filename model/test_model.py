import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import unimak_cse_model as model
from unimak_cse_model import ERROR, OKAY


class ArithmeticTest(unittest.TestCase):
    def test_coordinate_saturates_at_six(self):
        self.assertEqual(model.coordinate(0x0000), (0, 0))
        self.assertEqual(model.coordinate(0x0100), (1, 0))
        self.assertEqual(model.coordinate(0x04FF), (4, 255))
        self.assertEqual(model.coordinate(0x0500), (5, 0))
        self.assertEqual(model.coordinate(0x0600), (5, 256))
        self.assertEqual(model.coordinate(0x0601), (5, 256))
        self.assertEqual(model.coordinate(0x07FF), (5, 256))

    def test_coordinate_ignores_upper_bits(self):
        self.assertEqual(model.coordinate(0xF9FF), (1, 255))
        self.assertEqual(model.coordinate(0x0800), (0, 0))

    def test_ties_keep_channel_order(self):
        self.assertEqual(model.fraction_order([5, 5, 5, 5]), [0, 1, 2, 3])
        self.assertEqual(model.fraction_order([3, 7, 7, 1]), [1, 2, 0, 3])
        self.assertEqual(model.fraction_order([0, 256, 0, 256]), [1, 3, 0, 2])

    def test_simplex_walk(self):
        vertices, weights, order = model.simplex([2, 0, 5, 1], [64, 192, 128, 0])
        self.assertEqual(order, [1, 2, 0, 3])
        self.assertEqual(weights, [192, 128, 64, 0])
        self.assertEqual(vertices, [(2, 0, 5, 1), (2, 1, 5, 1), (2, 1, 6, 1), (3, 1, 6, 1), (3, 1, 6, 2)])

    def test_lane_rounds_half_up(self):
        self.assertEqual(model.ink_lane([0, 1, 1, 1, 1], [128, 0, 0, 0]), 1)
        self.assertEqual(model.ink_lane([0, 1, 1, 1, 1], [127, 0, 0, 0]), 0)
        # 0 + 192*20 + 128*30 + 64*10 = 8320, which is 32.5 in units of 256
        self.assertEqual(model.ink_lane([0, 20, 50, 60, 100], [192, 128, 64, 0]), 33)

    def test_lane_full_weight_reaches_last_vertex(self):
        self.assertEqual(model.ink_lane([0, 1023, 0, 1023, 1023], [256, 256, 256, 256]), 1023)
        self.assertEqual(model.ink_lane([1023, 0, 1023, 0, 0], [256, 256, 256, 256]), 0)

    def test_limiter_at_zero_limit(self):
        self.assertEqual(model.limit_inks([1, 2, 3, 4, 5, 6], 0), ([0, 0, 0, 0, 0, 0], True))
        self.assertEqual(model.limit_inks([0, 0, 0, 0, 0, 0], 0), ([0, 0, 0, 0, 0, 0], False))
        self.assertEqual(model.limit_inks([0, 0, 0, 1, 0, 0], 0), ([0, 0, 0, 0, 0, 0], True))

    def test_limiter_order(self):
        self.assertEqual(model.limit_inks([100, 100, 100, 100, 0, 50], 450), ([100, 100, 100, 100, 0, 50], False))
        self.assertEqual(model.limit_inks([100, 100, 100, 100, 0, 50], 449), ([100, 100, 100, 100, 0, 49], True))
        self.assertEqual(model.limit_inks([1023] * 6, 100), ([0, 0, 0, 100, 0, 0], True))
        self.assertEqual(model.limit_inks([1023] * 6, 6138), ([1023] * 6, False))
        self.assertEqual(model.limit_inks([10, 20, 30, 40, 50, 60], 160), ([10, 20, 30, 40, 0, 60], True))
        self.assertEqual(model.limit_inks([10, 20, 30, 40, 50, 60], 95), ([5, 20, 30, 40, 0, 0], True))

    def test_out_curve_identity(self):
        for knots in (9, 17, 33):
            curve = model.identity_knots(knots)
            self.assertEqual(curve[-1], 1024)
            self.assertEqual([model.out_curve(v, curve) for v in range(1024)], list(range(1024)))

    def test_out_curve_rounding(self):
        curve = model.identity_knots(17)
        curve[3] = curve[2] + 1
        self.assertEqual(model.out_curve(128 + 31, curve), 128)
        self.assertEqual(model.out_curve(128 + 32, curve), 129)
        curve[3] = curve[2] - 1
        self.assertEqual(model.out_curve(128 + 32, curve), 128)
        self.assertEqual(model.out_curve(128 + 33, curve), 127)

    def test_last_knot_above_full_scale(self):
        curve = model.identity_knots(17)
        curve[15] = 900
        curve[16] = 1030
        self.assertEqual(model.out_curve(1008, curve), 998)
        self.assertEqual(model.out_curve(1023, curve), 1023)
        curve[16] = 1023
        self.assertEqual(model.out_curve(1023, curve), 1021)

    def test_out_curve_saturates(self):
        curve = [0] * 16 + [2047]
        self.assertEqual(model.out_curve(1023, curve), 1023)
        self.assertEqual(model.out_curve(960, curve), 0)
        curve = [2047] + [0] * 16
        self.assertEqual(model.out_curve(0, curve), 1023)
        self.assertEqual(model.out_curve(63, curve), 32)


class NodeMapTest(unittest.TestCase):
    def test_corners(self):
        self.assertEqual(model.node_map(0, 0, 0, 0), (0, 0))
        self.assertEqual(model.node_map(0, 0, 0, 5), (0, 1))
        self.assertEqual(model.node_map(1, 0, 0, 0), (1, 70))
        self.assertEqual(model.node_map(6, 6, 6, 6), (4, 487))

    def test_index_round_trip(self):
        for n in range(model.GRID ** 4):
            self.assertEqual(model.node_index(*model.node_coordinates(n)), n)


class PixelTest(unittest.TestCase):
    def test_worked_pixel(self):
        tables = model.Tables()
        for ch in range(4):
            tables.curves[ch] = [min(x * 6, 1536) for x in range(256)]
        for n in range(model.GRID ** 4):
            i, j, k, l = model.node_coordinates(n)
            cyan = 10 * i + 20 * j + 30 * k + 40 * l
            tables.set_node(i, j, k, l, model.pack_inks([cyan, 0, 0, 0, 0, 1023]))
        pixel = model.pack_pixel([10, 32, 21, 0])
        inks, hit = model.process_pixel(tables, pixel)
        # u = 60, 192, 126, 0 puts M, Y, C first and K last
        expected_cyan = (256 * 0 + 192 * 20 + 126 * 30 + 60 * 10 + 128) >> 8
        self.assertEqual(model.unpack_inks(inks), [expected_cyan, 0, 0, 0, 0, 1023])
        self.assertFalse(hit)
        tables.limit = 1000
        inks, hit = model.process_pixel(tables, pixel)
        self.assertEqual(model.unpack_inks(inks), [expected_cyan, 0, 0, 0, 0, 1000 - expected_cyan])
        self.assertTrue(hit)


class RegisterMapTest(unittest.TestCase):
    def setUp(self):
        self.regs = model.RegisterMap()

    def test_reset_values(self):
        self.assertEqual(self.regs.read(0x0000), (0x43534500, OKAY))
        self.assertEqual(self.regs.read(0x0004), (1, OKAY))
        self.assertEqual(self.regs.read(0x0008), (0, OKAY))
        self.assertEqual(self.regs.read(0x000C), (6138, OKAY))
        self.assertEqual(self.regs.read(0x0400 + 0x100 * 5 + 4 * 8), (1024, OKAY))
        self.assertEqual(model.RegisterMap(revision=1).read(0x0000), (0x43534501, OKAY))

    def test_size_alignment_and_holes(self):
        self.assertEqual(self.regs.read(0x0008, size=1), (0, ERROR))
        self.assertEqual(self.regs.read(0x000A), (0, ERROR))
        self.assertEqual(self.regs.write(0x0000, 1), (0, ERROR))
        for address in (0x0010, 0x03FC, 0x0A00, 0x0444, 0x0FFC, 0x2000, 0x7FFC):
            self.assertEqual(self.regs.read(address), (0, ERROR), hex(address))
            self.assertEqual(self.regs.write(address, 0), (0, ERROR), hex(address))

    def test_knot_windows_do_not_alias(self):
        for knots in (9, 17, 33):
            regs = model.RegisterMap(knots=knots)
            for ink in range(6):
                for knot in range(knots):
                    self.assertEqual(regs.write(model.knot_address(ink, knot), 100 * ink + knot), (0, OKAY))
            for ink in range(6):
                for knot in range(64):
                    data, response = regs.read(model.knot_address(ink, knot))
                    if knot < knots:
                        self.assertEqual((data, response), (100 * ink + knot, OKAY))
                    else:
                        self.assertEqual(response, ERROR)

    def test_tables_closed_while_enabled_or_busy(self):
        self.assertEqual(self.regs.write(0x000C, 0xFFFF), (0, OKAY))
        self.assertEqual(self.regs.read(0x000C), (0x1FFF, OKAY))
        self.regs.write(0x0008, 1)
        self.assertEqual(self.regs.write(0x000C, 5), (0, ERROR))
        self.assertEqual(self.regs.write(model.knot_address(0, 0), 5), (0, ERROR))
        self.assertEqual(self.regs.read(model.knot_address(0, 1)), (128, OKAY))
        self.assertEqual(self.regs.write(model.curve_address(0, 0), 5), (0, ERROR))
        self.assertEqual(self.regs.read(model.curve_address(0, 0)), (0, ERROR))
        self.assertEqual(self.regs.read(model.node_address(0, 0, 0, 0)), (0, ERROR))
        self.assertEqual(self.regs.read(0x000C), (0x1FFF, OKAY))
        self.regs.write(0x0008, 0)
        self.regs.pipe_idle = False
        self.assertEqual(self.regs.write(model.curve_address(3, 255), 5), (0, ERROR))
        self.regs.pipe_idle = True
        self.assertEqual(self.regs.write(model.curve_address(3, 255), 0xABCDE), (0, OKAY))
        self.assertEqual(self.regs.read(model.curve_address(3, 255)), (0xBCDE, OKAY))

    def test_node_low_then_high(self):
        low_address = model.node_address(1, 2, 3, 4)
        self.assertEqual(self.regs.write(low_address, 0xC0000001), (0, OKAY))
        self.assertEqual(self.regs.write(low_address + 4, 0x80000002), (0, OKAY))
        self.assertEqual(self.regs.tables.node(1, 2, 3, 4), 0xB000000080000001)
        self.assertEqual(self.regs.read(low_address), (0xC0000001, OKAY))
        self.assertEqual(self.regs.read(low_address + 4), (0x80000002, OKAY))
        self.assertEqual(self.regs.write(low_address + 4, 0x3), (0, ERROR))
        self.assertEqual(self.regs.tables.node(1, 2, 3, 4), 0xB000000080000001)

    def test_node_staging_address_match(self):
        self.regs.write(model.node_address(0, 0, 0, 1), 0x11)
        self.assertEqual(self.regs.write(model.node_address(0, 0, 0, 2, high=True), 0x22), (0, ERROR))
        self.assertEqual(self.regs.tables.node(0, 0, 0, 2), 0)
        self.assertEqual(self.regs.read(model.node_address(5, 5, 5, 5)), (0, OKAY))
        self.assertEqual(self.regs.write(model.node_address(0, 0, 0, 1, high=True), 0x22), (0, OKAY))
        self.assertEqual(self.regs.tables.node(0, 0, 0, 1), (0x22 << 30) | 0x11)

    def test_failed_low_write_clears_staging(self):
        self.regs.write(model.node_address(2, 2, 2, 2), 0x11)
        self.assertEqual(self.regs.write(model.node_address(2, 2, 2, 7), 0x33), (0, ERROR))
        self.assertEqual(self.regs.write(model.node_address(2, 2, 2, 2, high=True), 0x22), (0, ERROR))
        self.regs.write(model.node_address(2, 2, 2, 2), 0x11)
        self.regs.pclk_in_reset = True
        self.regs.reset_pclk()
        self.regs.pclk_in_reset = False
        self.assertEqual(self.regs.write(model.node_address(2, 2, 2, 2, high=True), 0x22), (0, ERROR))
        self.assertEqual(self.regs.tables.node(2, 2, 2, 2), 0)

    def test_field_seven_is_error(self):
        for address in (model.node_address(7, 0, 0, 0), model.node_address(0, 7, 0, 0, high=True),
                        model.node_address(0, 0, 7, 0), model.node_address(0, 0, 0, 7)):
            self.assertEqual(self.regs.read(address), (0, ERROR))

    def test_reset_keeps_tables(self):
        self.regs.write(model.curve_address(1, 7), 0x1234)
        self.regs.write(model.knot_address(2, 3), 0x7FF)
        self.regs.write(0x0008, 1)
        self.regs.reset_pclk()
        self.assertEqual(self.regs.read(0x0008), (0, OKAY))
        self.assertEqual(self.regs.read(model.knot_address(2, 3)), (384, OKAY))
        self.assertEqual(self.regs.read(model.curve_address(1, 7)), (0x1234, OKAY))

    def test_pclk_side_in_reset(self):
        self.regs.pclk_in_reset = True
        self.assertEqual(self.regs.read(0x0000), (0x43534500, OKAY))
        self.assertEqual(self.regs.read(0x0004), (1, OKAY))
        self.assertEqual(self.regs.read(0x0008), (0, ERROR))
        self.assertEqual(self.regs.write(0x0004, 2), (0, ERROR))

    def test_limited_flag_by_revision(self):
        self.regs.record_limit_hit()
        self.assertEqual(self.regs.read(0x0004), (1, OKAY))
        regs = model.RegisterMap(revision=1)
        regs.record_limit_hit()
        self.assertEqual(regs.read(0x0004), (3, OKAY))
        self.assertEqual(regs.write(0x0004, 1), (0, OKAY))
        self.assertEqual(regs.read(0x0004), (3, OKAY))
        self.assertEqual(regs.write(0x0004, 2), (0, OKAY))
        self.assertEqual(regs.read(0x0004), (1, OKAY))


if __name__ == "__main__":
    unittest.main()
