#!/usr/bin/env python3
"""Unit tests of the reference model, with expected values worked by hand."""

import glob
import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import mce_model as model  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def b_config(changes=None):
    regs = {
        model.CTRL: 0x0D,                  # RUN, TMVP_ENABLE, SLICE_B
        model.PIC_SIZE: 192 | 192 << 16,
        model.NUM_REF: 0x11,
        model.POC_L0_LO: 0x0201,           # 1, 2
        model.POC_L1_LO: 0xFEFF,           # -1, -2
        model.LAMBDA: 0x0100,
    }
    regs.update(changes or {})
    return model.Config(regs)


class FakeCtu:
    """Just enough of a decoded CTU for the list builder."""

    def __init__(self, ctu_x, ctu_y, col=None):
        self.ctu_x = ctu_x
        self.ctu_y = ctu_y
        self.col = {(bx, by): (model.ZERO_HALF, model.ZERO_HALF) for bx in range(5) for by in range(4)}
        if col:
            self.col.update(col)


def fill(engine, x, y, size, motion):
    word = model.pack_motion(motion)
    for by in range(y >> 2, (y + size) >> 2):
        for bx in range(x >> 2, (x + size) >> 2):
            engine.final[(bx, by)] = word


M1 = ((1, 5, -3, 0), (1, -7, 2, 1))
M2 = ((1, 9, 1, 1), model.ZERO_HALF)
M3 = (model.ZERO_HALF, (1, 4, 4, 0))
M4 = ((1, -2, 6, 0), (1, 3, 3, 0))


class ReferenceAndInterpolation(unittest.TestCase):

    def test_reference_formula(self):
        # t = 3*7 + 2*13 + (6 >> 3) + 41 + 97 = 185, 185 ^ 5 = 188
        self.assertEqual(model.reference_sample(1, 1, 3, 2, 64, 64), 188)
        # clamped to (0, 63): t = 819, 819 ^ 25 = 810, & 255 = 42
        self.assertEqual(model.reference_sample(0, 0, -5, 70, 64, 64), 42)

    def test_horizontal_half_pel(self):
        # row 0 from x = -3 is 0 0 0 0 7 14 21 28 after clamping:
        # -11*14 + 40*7 + 4*21 - 28 = 182, (182 + 32) >> 6 = 3
        # next sample: 0 0 0 7 14 21 28 34 gives 687, (687 + 32) >> 6 = 11
        refs = model.References(64, 64)
        row = refs.predict(((1, 2, 0, 0), model.ZERO_HALF), 0, 0, 16)[0]
        self.assertEqual(row[:2], [3, 11])

    def test_vertical_quarter_pel(self):
        # column 0 from y = -3 is 0 0 0 0 13 26 38 53:
        # 17*13 - 5*26 + 38 = 129, (129 + 32) >> 6 = 2
        refs = model.References(64, 64)
        self.assertEqual(refs.predict(((1, 0, 1, 0), model.ZERO_HALF), 0, 0, 16)[0][0], 2)

    def test_two_dimensional_half_pel(self):
        # horizontal pass on rows -3..4: 182 182 182 182 1019 1791 2694 3509
        # vertical half-pel filter: 34150 >> 6 = 533, (533 + 32) >> 6 = 8
        refs = model.References(64, 64)
        self.assertEqual(refs.interpolate(0, 0, 2, 2, 0, 0, 16)[0][0], 533)
        self.assertEqual(refs.predict(((1, 2, 2, 0), model.ZERO_HALF), 0, 0, 16)[0][0], 8)

    def test_against_sample_equations(self):
        # one sample at a time, as the standard writes it, over every fractional position
        rng = random.Random(5)
        refs = model.References(48, 32)
        taps = model.LUMA_FILTER

        def ref(x, y):
            return model.reference_sample(0, 1, x, y, 48, 32)

        for _ in range(40):
            mvx = rng.randint(-300, 300)
            mvy = rng.randint(-300, 300)
            x0 = rng.choice((0, 16, 32))
            y0 = rng.choice((0, 16))
            got = refs.interpolate(0, 1, mvx, mvy, x0, y0, 16)
            for yl, xl in ((0, 0), (5, 11), (15, 15)):
                xi = x0 + (mvx >> 2) + xl
                yi = y0 + (mvy >> 2) + yl
                fx = mvx & 3
                fy = mvy & 3
                if fx == 0 and fy == 0:
                    want = ref(xi, yi) << 6
                elif fy == 0:
                    want = sum(taps[fx][i] * ref(xi + i - 3, yi) for i in range(8))
                elif fx == 0:
                    want = sum(taps[fy][i] * ref(xi, yi + i - 3) for i in range(8))
                else:
                    temp = [sum(taps[fx][i] * ref(xi + i - 3, yi + n - 3) for i in range(8))
                            for n in range(8)]
                    want = sum(taps[fy][i] * temp[i] for i in range(8)) >> 6
                self.assertEqual(got[yl][xl], want, (mvx, mvy, x0, y0, xl, yl))

    def test_bi_prediction_average(self):
        # samples 46 (list 0) and 148 (list 1): (46*64 + 148*64 + 64) >> 7 = 97
        refs = model.References(64, 64)
        self.assertEqual(refs.predict(((1, 0, 0, 0), (1, 0, 0, 0)), 3, 2, 16)[0][0], 97)


class TemporalScaling(unittest.TestCase):

    def test_scale_by_hand(self):
        # td 3, tb 1: tx = 16385 / 3 = 5461, scale = (5461 + 32) >> 6 = 85
        # 85 * 37 = 3145 -> (3145 + 127) >> 8 = 12; 85 * -22 = -1870 -> -(1997 >> 8) = -7
        self.assertEqual(model.scale_vector(37, 3, 1), 12)
        self.assertEqual(model.scale_vector(-22, 3, 1), -7)
        # td -2, tb 3: tx = -8192, scale = (-24576 + 32) >> 6 = -384
        # -384 * -100 = 38400 -> 150; -384 * 5 = -1920 -> -7
        self.assertEqual(model.scale_vector(-100, -2, 3), 150)
        self.assertEqual(model.scale_vector(5, -2, 3), -7)

    def test_equal_distances_skip_the_scaling(self):
        # at td = tb = 72 the formula gives tx = 228 and scale 257, so 1000 would become 1004
        self.assertEqual(model.scale_vector(1000, 72, 72), 1004)
        cfg = b_config({model.POC_L0_LO: 0x48, model.CTRL: 0x05})
        ctu = FakeCtu(0, 0, {(1, 1): ((1, 1000, -1000, 72), model.ZERO_HALF),
                             (2, 2): ((1, 40, 40, 0), model.ZERO_HALF)})
        cand = model.temporal_candidate(cfg, ctu.col, 0, 0, 0, 0, 16)
        self.assertEqual(cand.motion[0], (1, 1000, -1000, 0))
        cand = model.temporal_candidate(cfg, ctu.col, 0, 0, 16, 16, 16)
        self.assertEqual(cand.motion[0], (1, 40, 40, 0))

    def test_temporal_candidate_overflows_the_word(self):
        # td -1: list 0 (tb 1) scales by -256, list 1 (tb -2) by 512, so (0, -1200) gives
        # (0, 1200) and (0, -2400); only the list 1 half is flagged
        cfg = b_config({model.POC_L1_LO: 0xFFFE})
        ctu = FakeCtu(0, 0, {(2, 2): ((1, 0, -1200, -1), model.ZERO_HALF)})
        cand = model.temporal_candidate(cfg, ctu.col, 0, 0, 16, 16, 16)
        self.assertEqual(cand.motion, ((1, 0, 1200, 0), (1, 0, -2400, 0)))
        self.assertEqual(cand.flagged, (False, True))

    def test_list0_half_overflows_the_word(self):
        # list 0 at distance 2 with td 1 scales by 512: 4500 gives 9000, flagged; list 1 (tb -1)
        # scales by -256 and fits
        cfg = b_config({model.POC_L0_LO: 0x0102})
        ctu = FakeCtu(0, 0, {(2, 2): ((1, 4500, 8, 1), model.ZERO_HALF)})
        cand = model.temporal_candidate(cfg, ctu.col, 0, 0, 16, 16, 16)
        self.assertEqual(cand.motion, ((1, 9000, 16, 0), (1, -4500, -8, 0)))
        self.assertEqual(cand.flagged, (True, False))

    def test_bottom_right_then_center(self):
        cfg = b_config()
        center = ((1, 8, 8, 1), model.ZERO_HALF)
        ctu = FakeCtu(0, 0, {(1, 1): center})
        # the bottom-right block (2, 2) is intra, so the center block (1, 1) is used, unscaled
        cand = model.temporal_candidate(cfg, ctu.col, 0, 0, 16, 16, 16)
        self.assertEqual(cand.motion[0], (1, 8, 8, 0))
        # for a CU on the CTU's bottom row the bottom-right block lies in the next CTU row
        ctu = FakeCtu(0, 0, {(1, 3): center, (2, 0): ((1, 4, 4, 1), model.ZERO_HALF)})
        cand = model.temporal_candidate(cfg, ctu.col, 0, 0, 16, 48, 16)
        self.assertEqual(cand.motion[0], (1, 8, 8, 0))

    def test_p_slice_takes_collocated_list1(self):
        # a list 1 only block serves a P slice too: (8, 8) at td -1 scales by -256 to tb 1
        cfg = b_config({model.CTRL: 0x15})
        ctu = FakeCtu(0, 0, {(1, 1): (model.ZERO_HALF, (1, 8, 8, -1))})
        cand = model.temporal_candidate(cfg, ctu.col, 0, 0, 16, 16, 16)
        self.assertEqual(cand.motion, ((1, -8, -8, 0), model.ZERO_HALF))


class MergeList(unittest.TestCase):

    def test_small_neighborhood(self):
        # CU 16x16 at (64, 64), CTU (1, 1):
        # A1 (63, 79) = M1, B1 (79, 63) = M2, B0 (80, 63) = M2 pruned against B1,
        # A0 (63, 80) = M1 pruned against A1, B2 (63, 63) = M3 enters as only two are in.
        # temporal: bottom-right block (80, 80) is local (1, 1), td equal to tb, unscaled.
        # combined (0, 1) pairs M1's list 0 with M2's list 1, which is empty, so it is skipped;
        # (1, 0) pairs M2's list 0 (1, 9, 1, ref 1) with M1's list 1 (-7, 2, ref 1).
        engine = model.Engine(b_config())
        fill(engine, 48, 64, 16, M1)
        fill(engine, 48, 80, 16, M1)
        fill(engine, 64, 48, 16, M2)
        fill(engine, 80, 48, 16, M2)
        fill(engine, 48, 48, 16, M3)
        ctu = FakeCtu(1, 1, {(1, 1): ((1, 6, 6, 1), (1, -6, -6, -1))})
        cands = engine.merge_list(ctu, 64, 64, 16, {})
        self.assertEqual([c.kind for c in cands], ["A1", "B1", "B2", "col", "comb10"])
        self.assertEqual(cands[3].motion, ((1, 6, 6, 0), (1, -6, -6, 0)))
        self.assertEqual(cands[4].motion, (M2[0], M1[1]))

    def test_b0_pruned_against_pruned_b1(self):
        # B1 equals A1 and drops out, but B0 is still compared with B1 and drops too
        engine = model.Engine(b_config({model.CTRL: 0x09}))
        fill(engine, 48, 64, 16, M1)
        fill(engine, 64, 48, 32, M1)
        cands = engine.merge_list(FakeCtu(1, 1), 64, 64, 16, {})
        self.assertEqual([c.kind for c in cands], ["A1", "zero", "zero", "zero", "zero"])
        self.assertEqual([c.motion[0][3] for c in cands[1:]], [0, 1, 0, 0])

    def test_b2_left_out_when_four_are_in(self):
        engine = model.Engine(b_config({model.CTRL: 0x09}))
        fill(engine, 48, 64, 16, M1)
        fill(engine, 48, 80, 16, M4)
        fill(engine, 64, 48, 16, M2)
        fill(engine, 80, 48, 16, M3)
        fill(engine, 48, 48, 16, ((1, 1, 1, 0), model.ZERO_HALF))
        cands = engine.merge_list(FakeCtu(1, 1), 64, 64, 16, {})
        self.assertEqual([c.kind for c in cands], ["A1", "B1", "B0", "A0", "comb10"])

    def test_zscan_and_picture_edges(self):
        # CU 3 of quadrant 0 sees no B0 (quadrant 1 comes later) and no A0 (quadrant 2)
        engine = model.Engine(b_config({model.CTRL: 0x09}))
        siblings = {}
        for bx in range(8):
            for by in range(8):
                siblings[(bx, by)] = model.pack_motion(M1 if bx < 4 else M2)
        fill(engine, 32, 0, 32, M3)
        fill(engine, 0, 32, 32, M4)
        cands = engine.merge_list(FakeCtu(0, 0), 16, 16, 16, siblings)
        self.assertEqual([c.kind for c in cands[:3]], ["A1", "B1", "comb10"])
        # the picture's top-left CU has nothing but zero candidates
        cands = engine.merge_list(FakeCtu(0, 0), 0, 0, 64, {})
        self.assertEqual([c.kind for c in cands], ["zero"] * 5)

    def test_combined_same_picture_and_vector_dropped(self):
        # list 0 reference 1 and list 1 reference 0 are one picture (distance 2)
        cfg = b_config({model.POC_L1_LO: 0x0402})
        engine = model.Engine(cfg)
        fill(engine, 48, 64, 16, ((1, 3, 3, 1), model.ZERO_HALF))
        fill(engine, 64, 48, 32, (model.ZERO_HALF, (1, 3, 3, 0)))
        cands = engine.merge_list(FakeCtu(1, 1), 64, 64, 16, {})
        self.assertEqual([c.kind for c in cands], ["A1", "B1", "zero", "zero", "zero"])
        self.assertEqual(engine.combined_dropped, 1)

    def test_second_combined_takes_list1_from_temporal(self):
        # A1 has list 0 only, so (1, 0) is skipped and the second combined candidate is (0, 2):
        # A1's list 0 with the temporal candidate's list 1 (6, 6 at td 1 scaled by -256 to tb -1)
        engine = model.Engine(b_config())
        a1 = ((1, 5, -3, 0), model.ZERO_HALF)
        b1 = ((1, 9, 1, 1), (1, -7, 2, 1))
        fill(engine, 48, 64, 16, a1)
        fill(engine, 64, 48, 16, b1)
        ctu = FakeCtu(1, 1, {(1, 1): ((1, 6, 6, 1), (1, -6, -6, -1))})
        cands = engine.merge_list(ctu, 64, 64, 16, {})
        self.assertEqual([c.kind for c in cands], ["A1", "B1", "col", "comb01", "comb02"])
        self.assertEqual(cands[3].motion, (a1[0], b1[1]))
        self.assertEqual(cands[4].motion, (a1[0], (1, -6, -6, 0)))

    def test_flag_inherited_by_combined(self):
        engine = model.Engine(b_config({model.POC_L1_LO: 0xFFFE}))
        fill(engine, 0, 0, 16, M1)
        ctu = FakeCtu(0, 0, {(2, 2): ((1, 0, -1200, -1), model.ZERO_HALF)})
        cands = engine.merge_list(ctu, 16, 16, 16, {(3, 3): model.pack_motion(M1)})
        kinds = [(c.kind, c.flagged) for c in cands]
        self.assertEqual(kinds[:4], [("B2", (False, False)), ("col", (False, True)),
                                     ("comb01", (False, True)), ("comb10", (False, False))])


class CostAndDecision(unittest.TestCase):

    def test_rate_rounds_half_up(self):
        # LAMBDA 4 is 0.25: index 0 gives (4 + 8) >> 4 = 0, index 1 gives (8 + 8) >> 4 = 1
        engine = model.Engine(b_config({model.LAMBDA: 4}))
        source = [[0] * 64 for _ in range(64)]
        cands = [model.Candidate(((1, 0, 0, 0), (1, 0, 0, 0)))] * 2
        costs, best, _ = engine.evaluate(cands, source, 0, 0, 16)
        self.assertEqual(costs[1] - costs[0], 1)
        self.assertEqual(best, 0)

    def test_tie_goes_to_lower_index(self):
        # LAMBDA 16.0: indices 3 and 4 both cost 4 bins (64), so identical motion ties and
        # index 3 wins
        engine = model.Engine(b_config({model.LAMBDA: 0x0100}))
        worse = model.Candidate(((1, 40, 40, 1), model.ZERO_HALF))
        good = model.Candidate(((1, 0, 0, 0), model.ZERO_HALF))
        source = [[0] * 64 for _ in range(64)]
        for k, row in enumerate(engine.refs.predict(good.motion, 0, 0, 16)):
            source[k][:16] = row
        costs, best, _ = engine.evaluate([worse, worse, worse, good, good], source, 0, 0, 16)
        self.assertEqual(costs[3:], [64, 64])
        self.assertEqual(best, 3)
        flagged = model.Candidate(((1, 0, 0, 0), model.ZERO_HALF), (True, False))
        costs, best, _ = engine.evaluate([flagged, good, good, good, good], source, 0, 0, 16)
        self.assertIsNone(costs[0])
        self.assertEqual(best, 1)

    def test_partition_rule(self):
        def cu(skip, cost):
            return {"skip": skip, "cost": cost}
        self.assertTrue(model.keeps(cu(True, 100), [25, 25, 25, 25]))
        self.assertFalse(model.keeps(cu(True, 101), [25, 25, 25, 25]))
        # a no-skip 32x32 CU costs its residual, which equals the sum of its no-skip
        # children, and the tie keeps the split
        self.assertFalse(model.keeps(cu(False, 100), [25, 25, 25, 25]))
        self.assertFalse(model.keeps(cu(False, 90), [25, 25, 25, 25]))
        self.assertFalse(model.keeps(None, [25, 25]))


class Conversion(unittest.TestCase):

    def test_eight_by_eight_rule_and_map(self):
        cfg = b_config({model.MAP_L0_LO: 0x76543201, model.CTRL: 0x05})
        words = [0] * model.MOTION_WORDS_PER_CTU
        words[1] = 100 << 1
        halves = []
        for block in range(16):
            l0 = (1, block, -block, (block >> 3) & 1)
            l1 = (1, 3, 3, 0)
            halves.append((l0, l1))
        for pair in range(8):
            word = 2 << 126
            for slot in range(2):
                l0, l1 = halves[2 * pair + slot]
                bits = 0
                for shift, (flag, mvx, mvy, ref) in ((0, l0), (31, l1)):
                    bits |= ((mvx & 0x3FFF) | (mvy & 0xFFF) << 14 | ref << 26 | flag << 30) << shift
                word |= bits << (62 * slot)
            words[2 + pair] = word
        ctu = model.CtuInput(words)
        incoming = model.convert_motion(ctu, cfg)
        # blocks 0, 2, 8 and 10 lead their 8x8; H.264 index 0 maps to 1 and 1 to 0; P drops list 1
        self.assertEqual(model.unpack_motion(incoming[(1, 1)]), ((1, 0, 0, 1), model.ZERO_HALF))
        self.assertEqual(model.unpack_motion(incoming[(3, 0)]), ((1, 2, -2, 1), model.ZERO_HALF))
        self.assertEqual(model.unpack_motion(incoming[(1, 3)]), ((1, 8, -8, 0), model.ZERO_HALF))
        self.assertEqual(model.unpack_motion(incoming[(3, 3)]), ((1, 10, -10, 0), model.ZERO_HALF))
        self.assertEqual(ctu.residual[0], 100)

    def test_motion_word_layout(self):
        word = model.pack_motion(((1, -1, -1, 5), (1, 8191, -2048, 7)))
        self.assertEqual(word, 0x3FFF | 0xFFF << 14 | 5 << 26 | 1 << 29
                         | 8191 << 30 | 0x800 << 44 | 7 << 56 | 1 << 59)
        self.assertEqual(model.pack_motion(model.ZERO_MOTION), 0)


class Cases(unittest.TestCase):

    def test_case_records_and_early_termination(self):
        directories = sorted(os.path.dirname(path) for path in
                             glob.glob(os.path.join(ROOT, "tests", "cases", "*", "dec.hex")))
        self.assertTrue(directories, "no cases")
        for directory in directories:
            expected = model.read_hex(os.path.join(directory, "dec.hex"))
            for early in (False, True):
                records, _ = model.run_case(directory, early_termination=early)
                self.assertEqual(records, expected, directory)


if __name__ == "__main__":
    unittest.main()
