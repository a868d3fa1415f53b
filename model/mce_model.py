"""Reference model of the merge-candidate engine, bit-exact at the decision records."""

# register offsets
CTRL = 0x000
LAMBDA = 0x004
SKIP_BIAS = 0x008
PIC_SIZE = 0x00C
NUM_REF = 0x010
POC_L0_LO = 0x020
POC_L0_HI = 0x024
POC_L1_LO = 0x028
POC_L1_HI = 0x02C
MAP_L0_LO = 0x030
MAP_L0_HI = 0x034
MAP_L1_LO = 0x038
MAP_L1_HI = 0x03C
STATUS = 0x100

RESET_VALUES = {
    CTRL: 0, LAMBDA: 0, SKIP_BIAS: 0, PIC_SIZE: 0x08700F00, NUM_REF: 0,
    POC_L0_LO: 0, POC_L0_HI: 0, POC_L1_LO: 0, POC_L1_HI: 0,
    MAP_L0_LO: 0x76543210, MAP_L0_HI: 0x76543210,
    MAP_L1_LO: 0x76543210, MAP_L1_HI: 0x76543210,
}

MOTION_WORDS_PER_CTU = 164
SOURCE_WORDS_PER_CTU = 256
MAX_MERGE = 5
COST_ALL_ONES = (1 << 24) - 1

# word kinds, bits 127:126
KIND_CTU = 0
KIND_MB = 1
KIND_PAIR = 2
KIND_COL = 3

LUMA_FILTER = (
    (0, 0, 0, 64, 0, 0, 0, 0),
    (-1, 4, -10, 58, 17, -5, 1, 0),
    (-1, 4, -11, 40, 40, -11, 4, -1),
    (0, 1, -5, 17, 58, -10, 4, -1),
)

# combined bi-predictive pairs (l0CandIdx, l1CandIdx)
COMBINED_ORDER = ((0, 1), (1, 0), (0, 2), (2, 0), (1, 2), (2, 1),
                  (0, 3), (3, 0), (1, 3), (3, 1), (2, 3), (3, 2))

MV_X_MIN, MV_X_MAX = -8192, 8191
MV_Y_MIN, MV_Y_MAX = -2048, 2047


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clip3(low, high, value):
    return low if value < low else high if value > high else value


def divide_towards_zero(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return quotient if (numerator < 0) == (denominator < 0) else -quotient


# configuration

class Config:
    def __init__(self, regs=None):
        values = dict(RESET_VALUES)
        if regs:
            values.update(regs)
        ctrl = values[CTRL]
        self.run = ctrl & 1
        self.et_enable = (ctrl >> 1) & 1
        self.tmvp_enable = (ctrl >> 2) & 1
        self.slice_b = (ctrl >> 3) & 1
        self.col_from_l0 = (ctrl >> 4) & 1
        self.no_backward = (ctrl >> 5) & 1
        self.lam = values[LAMBDA] & 0xFFFF
        self.skip_bias = values[SKIP_BIAS] & 0xFFFF
        self.width = values[PIC_SIZE] & 0x1FFF
        self.height = (values[PIC_SIZE] >> 16) & 0x1FFF
        self.num_ref = ((values[NUM_REF] & 7) + 1, ((values[NUM_REF] >> 4) & 7) + 1)
        self.poc = (
            [signed(values[POC_L0_LO] >> (8 * i), 8) for i in range(4)]
            + [signed(values[POC_L0_HI] >> (8 * i), 8) for i in range(4)],
            [signed(values[POC_L1_LO] >> (8 * i), 8) for i in range(4)]
            + [signed(values[POC_L1_HI] >> (8 * i), 8) for i in range(4)],
        )
        self.map = (
            [(values[MAP_L0_LO] >> (4 * i)) & 7 for i in range(8)]
            + [(values[MAP_L0_HI] >> (4 * i)) & 7 for i in range(8)],
            [(values[MAP_L1_LO] >> (4 * i)) & 7 for i in range(8)]
            + [(values[MAP_L1_HI] >> (4 * i)) & 7 for i in range(8)],
        )


# motion: a half is (flag, mvx, mvy, ref), a motion is (half0, half1)

ZERO_HALF = (0, 0, 0, 0)
ZERO_MOTION = (ZERO_HALF, ZERO_HALF)


def make_half(flag, mvx, mvy, ref):
    return (1, mvx, mvy, ref) if flag else ZERO_HALF


def half_fits(half):
    return MV_X_MIN <= half[1] <= MV_X_MAX and MV_Y_MIN <= half[2] <= MV_Y_MAX


def is_intra(motion):
    return not motion[0][0] and not motion[1][0]


def pack_motion(motion):
    word = 0
    for lst, half in enumerate(motion):
        flag, mvx, mvy, ref = half
        if not flag:
            continue
        assert half_fits(half), half
        bits = (mvx & 0x3FFF) | ((mvy & 0xFFF) << 14) | ((ref & 7) << 26) | (1 << 29)
        word |= bits << (30 * lst)
    return word


def unpack_motion(word):
    halves = []
    for lst in range(2):
        bits = (word >> (30 * lst)) & ((1 << 30) - 1)
        halves.append(make_half((bits >> 29) & 1, signed(bits, 14), signed(bits >> 14, 12),
                                (bits >> 26) & 7))
    return tuple(halves)


# reference pictures

def reference_sample(lst, ref, x, y, width, height):
    xc = clip3(0, width - 1, x)
    yc = clip3(0, height - 1, y)
    t = xc * 7 + yc * 13 + ((xc * yc) >> 3) + ref * 41 + lst * 97
    return (t ^ (t >> 5)) & 255


class References:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pictures = {}
        self.cache = {}

    def picture(self, lst, ref):
        key = (lst, ref)
        if key not in self.pictures:
            self.pictures[key] = [[reference_sample(lst, ref, x, y, self.width, self.height)
                                   for x in range(self.width)] for y in range(self.height)]
        return self.pictures[key]

    def interpolate(self, lst, ref, mvx, mvy, x0, y0, size):
        """Luma sample interpolation at 14-bit intermediate precision."""
        key = (lst, ref, mvx, mvy, x0, y0, size)
        if key in self.cache:
            return self.cache[key]
        pic = self.picture(lst, ref)
        xi = x0 + (mvx >> 2)
        yi = y0 + (mvy >> 2)
        fx = mvx & 3
        fy = mvy & 3
        xs = [clip3(0, self.width - 1, xi + j - 3) for j in range(size + 7)]
        ys = [clip3(0, self.height - 1, yi + k - 3) for k in range(size + 7)]

        if fx == 0:
            rows = [[pic[y][x] << 6 for x in xs[3:3 + size]] for y in ys]
        else:
            c0, c1, c2, c3, c4, c5, c6, c7 = LUMA_FILTER[fx]
            rows = []
            for y in ys:
                s = [pic[y][x] for x in xs]
                rows.append([c0 * s[j] + c1 * s[j + 1] + c2 * s[j + 2] + c3 * s[j + 3]
                             + c4 * s[j + 4] + c5 * s[j + 5] + c6 * s[j + 6] + c7 * s[j + 7]
                             for j in range(size)])

        if fy == 0:
            result = rows[3:3 + size]
        elif fx == 0:
            # vertical only: filter the samples, not the shifted ones
            c0, c1, c2, c3, c4, c5, c6, c7 = LUMA_FILTER[fy]
            s = [[value >> 6 for value in row] for row in rows]
            result = [[c0 * s[k][j] + c1 * s[k + 1][j] + c2 * s[k + 2][j] + c3 * s[k + 3][j]
                       + c4 * s[k + 4][j] + c5 * s[k + 5][j] + c6 * s[k + 6][j] + c7 * s[k + 7][j]
                       for j in range(size)] for k in range(size)]
        else:
            c0, c1, c2, c3, c4, c5, c6, c7 = LUMA_FILTER[fy]
            s = rows
            result = [[(c0 * s[k][j] + c1 * s[k + 1][j] + c2 * s[k + 2][j] + c3 * s[k + 3][j]
                        + c4 * s[k + 4][j] + c5 * s[k + 5][j] + c6 * s[k + 6][j]
                        + c7 * s[k + 7][j]) >> 6
                       for j in range(size)] for k in range(size)]
        self.cache[key] = result
        return result

    def predict(self, motion, x0, y0, size):
        """Default weighted sample prediction, 8-bit output."""
        half0, half1 = motion
        if half0[0] and half1[0]:
            p0 = self.interpolate(0, half0[3], half0[1], half0[2], x0, y0, size)
            p1 = self.interpolate(1, half1[3], half1[1], half1[2], x0, y0, size)
            return [[clip3(0, 255, (a + b + 64) >> 7) for a, b in zip(r0, r1)]
                    for r0, r1 in zip(p0, p1)]
        lst = 0 if half0[0] else 1
        half = motion[lst]
        p = self.interpolate(lst, half[3], half[1], half[2], x0, y0, size)
        return [[clip3(0, 255, (a + 32) >> 6) for a in row] for row in p]


# stream decoding

def kind_of(word):
    return (word >> 126) & 3


def decode_h264_half(bits):
    return (bits >> 30) & 1, signed(bits, 14), signed(bits >> 14, 12), (bits >> 26) & 15


def decode_col_half(bits):
    return (bits >> 34) & 1, signed(bits, 14), signed(bits >> 14, 12), signed(bits >> 26, 8)


class CtuInput:
    """One CTU's motion words, decoded."""

    def __init__(self, words):
        assert len(words) == MOTION_WORDS_PER_CTU
        header = words[0]
        self.ctu_x = header & 0x7F
        self.ctu_y = (header >> 8) & 0x7F
        self.intra = []
        self.residual = []
        self.blocks = []
        for mb in range(16):
            base = 1 + 9 * mb
            self.intra.append(words[base] & 1)
            self.residual.append((words[base] >> 1) & 0xFFFFF)
            blocks = []
            for pair in range(8):
                word = words[base + 1 + pair]
                for bits in (word & ((1 << 62) - 1), (word >> 62) & ((1 << 62) - 1)):
                    blocks.append((decode_h264_half(bits & ((1 << 31) - 1)),
                                   decode_h264_half(bits >> 31)))
            self.blocks.append(blocks)
        # collocated blocks keyed by 16x16 position relative to the CTU, in 16-pixel units
        self.col = {}
        for index in range(16):
            word = words[145 + index]
            self.col[(index % 4, index // 4)] = (decode_col_half(word & ((1 << 35) - 1)),
                                                 decode_col_half((word >> 35) & ((1 << 35) - 1)))
        for index in range(3):
            word = words[161 + index]
            self.col[(4, index + 1)] = (decode_col_half(word & ((1 << 35) - 1)),
                                        decode_col_half((word >> 35) & ((1 << 35) - 1)))


def convert_motion(ctu, cfg):
    """Incoming motion words of a CTU, keyed by 4x4 position in the CTU (0..15)."""
    words = {}
    for mb in range(16):
        mbx = (mb % 4) * 4
        mby = (mb // 4) * 4
        converted = []
        for block in range(16):
            if ctu.intra[mb]:
                converted.append(ZERO_MOTION)
                continue
            halves = []
            for lst in range(2):
                flag, mvx, mvy, ref = ctu.blocks[mb][block][lst]
                if flag and (lst == 0 or cfg.slice_b):
                    halves.append((1, mvx, mvy, cfg.map[lst][ref]))
                else:
                    halves.append(ZERO_HALF)
            converted.append(tuple(halves))
        # 8x8 rule: every 4x4 block takes its 8x8's top-left block
        for block in range(16):
            row, column = divmod(block, 4)
            corner = (row & 2) * 4 + (column & 2)
            words[(mbx + column, mby + row)] = pack_motion(converted[corner])
    return words


# z-scan

def zscan(bx, by):
    z = 0
    for bit in range(4):
        z |= ((bx >> bit) & 1) << (2 * bit)
        z |= ((by >> bit) & 1) << (2 * bit + 1)
    return z


# candidates carry per-half out-of-range flags: (motion, (flag0, flag1), kind)

class Candidate:
    __slots__ = ("motion", "flagged", "kind")

    def __init__(self, motion, flagged=(False, False), kind=""):
        self.motion = motion
        self.flagged = flagged
        self.kind = kind

    @property
    def evaluable(self):
        return not (self.flagged[0] or self.flagged[1])

    def word(self):
        return pack_motion(self.motion)

    def __repr__(self):
        return "Candidate(%s, %s, %s)" % (self.kind, self.motion, self.flagged)


def scale_vector(mv, td, tb):
    tx = divide_towards_zero(16384 + (abs(td) >> 1), td)
    scale = clip3(-4096, 4095, (tb * tx + 32) >> 6)
    product = scale * mv
    sign = (product > 0) - (product < 0)
    return clip3(-32768, 32767, sign * ((abs(product) + 127) >> 8))


def col_vector(mv, td, tb):
    # equal distances skip the scaling, which would not always return the vector itself
    if td == tb or td == 0:
        return mv
    return scale_vector(mv, td, tb)


def temporal_candidate(cfg, col_blocks, ctu_x, ctu_y, x, y, size):
    """Temporal candidate of a CU at picture position (x, y), or None."""
    if not cfg.tmvp_enable:
        return None
    base_x = ctu_x * 64
    base_y = ctu_y * 64

    def col_at(px, py):
        halves = col_blocks[((px - base_x) >> 4, (py - base_y) >> 4)]
        if not halves[0][0] and not halves[1][0]:
            return None
        return halves

    colpb = None
    xbr = x + size
    ybr = y + size
    if (y >> 6) == (ybr >> 6) and ybr < cfg.height and xbr < cfg.width:
        colpb = col_at((xbr >> 4) << 4, (ybr >> 4) << 4)
    if colpb is None:
        xc = x + size // 2
        yc = y + size // 2
        colpb = col_at((xc >> 4) << 4, (yc >> 4) << 4)
    if colpb is None:
        return None

    halves = []
    flagged = []
    for lst in range(2 if cfg.slice_b else 1):
        if not colpb[0][0]:
            source = colpb[1]
        elif not colpb[1][0]:
            source = colpb[0]
        elif cfg.no_backward:
            source = colpb[lst]
        else:
            source = colpb[cfg.col_from_l0]
        _, mvx, mvy, td = source
        tb = cfg.poc[lst][0]
        half = (1, col_vector(mvx, td, tb), col_vector(mvy, td, tb), 0)
        halves.append(half)
        flagged.append(not half_fits(half))
    if not cfg.slice_b:
        halves.append(ZERO_HALF)
        flagged.append(False)
    return Candidate(tuple(halves), tuple(flagged), "col")


def keeps(large, parts):
    """Partition rule: a larger CU is kept only if evaluated, skip and no dearer than its parts."""
    return large is not None and large["skip"] and large["cost"] <= sum(parts)


class Engine:
    """Runs CTUs in stream order and keeps the neighbor context between them."""

    def __init__(self, cfg, early_termination=None):
        self.cfg = cfg
        self.early_termination = cfg.et_enable if early_termination is None else early_termination
        self.refs = References(cfg.width, cfg.height)
        self.final = {}
        self.trace = []
        self.rows_total = 0
        self.rows_evaluated = 0
        self.combined_dropped = 0

    # neighbor motion

    def neighbor(self, xn, yn, x, y, siblings):
        cfg = self.cfg
        if xn < 0 or yn < 0 or xn >= cfg.width or yn >= cfg.height:
            return None
        if (xn >> 6, yn >> 6) != (x >> 6, y >> 6):
            if (yn >> 6, xn >> 6) > (y >> 6, x >> 6):
                return None
            word = self.final.get((xn >> 2, yn >> 2))
        else:
            if zscan((xn & 63) >> 2, (yn & 63) >> 2) >= zscan((x & 63) >> 2, (y & 63) >> 2):
                return None
            key = (xn >> 2, yn >> 2)
            word = siblings[key] if key in siblings else self.final.get(key)
        if word is None:
            return None
        motion = unpack_motion(word)
        return None if is_intra(motion) else word

    def merge_list(self, ctu, x, y, size, siblings):
        cfg = self.cfg

        def nb(xn, yn):
            return self.neighbor(xn, yn, x, y, siblings)

        a1 = nb(x - 1, y + size - 1)
        b1 = nb(x + size - 1, y - 1)
        b0 = nb(x + size, y - 1)
        a0 = nb(x - 1, y + size)
        b2 = nb(x - 1, y - 1)
        flag_a1 = a1 is not None
        flag_b1 = b1 is not None and not (a1 is not None and a1 == b1)
        flag_b0 = b0 is not None and not (b1 is not None and b1 == b0)
        flag_a0 = a0 is not None and not (a1 is not None and a1 == a0)
        flag_b2 = (b2 is not None and not (a1 is not None and a1 == b2)
                   and not (b1 is not None and b1 == b2)
                   and flag_a0 + flag_a1 + flag_b0 + flag_b1 != 4)

        candidates = []
        for flag, word, name in ((flag_a1, a1, "A1"), (flag_b1, b1, "B1"), (flag_b0, b0, "B0"),
                                 (flag_a0, a0, "A0"), (flag_b2, b2, "B2")):
            if flag:
                candidates.append(Candidate(unpack_motion(word), (False, False), name))

        col = temporal_candidate(cfg, ctu.col, ctu.ctu_x, ctu.ctu_y, x, y, size)
        if col is not None:
            candidates.append(col)

        # combined bi-predictive
        originals = len(candidates)
        if cfg.slice_b and 1 < originals < MAX_MERGE:
            for index, (i, j) in enumerate(COMBINED_ORDER):
                if index == originals * (originals - 1) or len(candidates) == MAX_MERGE:
                    break
                first = candidates[i]
                second = candidates[j]
                half0 = first.motion[0]
                half1 = second.motion[1]
                if not (half0[0] and half1[0]):
                    continue
                same_picture = cfg.poc[0][half0[3]] == cfg.poc[1][half1[3]]
                if same_picture and half0[1:3] == half1[1:3]:
                    self.combined_dropped += 1
                    continue
                candidates.append(Candidate((half0, half1), (first.flagged[0], second.flagged[1]),
                                            "comb%d%d" % (i, j)))

        # zero
        num_ref = min(cfg.num_ref) if cfg.slice_b else cfg.num_ref[0]
        zero_index = 0
        while len(candidates) < MAX_MERGE:
            ref = zero_index if zero_index < num_ref else 0
            half1 = (1, 0, 0, ref) if cfg.slice_b else ZERO_HALF
            candidates.append(Candidate(((1, 0, 0, ref), half1), (False, False), "zero"))
            zero_index += 1
        return candidates

    # cost

    def evaluate(self, candidates, source, x, y, size):
        cfg = self.cfg
        local_x = x & 63
        local_y = y & 63
        costs = []
        best_index = None
        best_cost = None
        for index, cand in enumerate(candidates):
            if not cand.evaluable:
                costs.append(None)
                continue
            rate = (cfg.lam * min(index + 1, 4) + 8) >> 4
            prediction = self.refs.predict(cand.motion, x, y, size)
            row_sads = [sum(abs(p - s) for p, s in zip(prow, source[local_y + k][local_x:local_x + size]))
                        for k, prow in enumerate(prediction)]
            cost = rate + sum(row_sads)
            costs.append(cost)

            # early termination changes the row count only
            self.rows_total += size
            partial = rate
            rows = 0
            for row_sad in row_sads:
                if self.early_termination and best_cost is not None and partial >= best_cost:
                    break
                partial += row_sad
                rows += 1
            self.rows_evaluated += rows
            if self.early_termination and best_cost is not None and rows < size:
                assert cost >= best_cost

            if best_cost is None or cost < best_cost:
                best_cost = cost
                best_index = index
        return costs, best_index, best_cost

    # CTU

    def run_ctu(self, words, source_words):
        cfg = self.cfg
        ctu = CtuInput(words)
        if ctu.ctu_x == 0 and ctu.ctu_y == 0:
            self.final = {}
        base_x = ctu.ctu_x * 64
        base_y = ctu.ctu_y * 64
        incoming = convert_motion(ctu, cfg)

        source = [[0] * 64 for _ in range(64)]
        for k, word in enumerate(source_words):
            row = k // 4
            col = 16 * (k % 4)
            for i in range(16):
                source[row][col + i] = (word >> (8 * i)) & 255

        def inside(x, y, size):
            return x + size <= cfg.width and y + size <= cfg.height

        def residual(lx, ly, size):
            total = 0
            for my in range(ly // 16, (ly + size) // 16):
                for mx in range(lx // 16, (lx + size) // 16):
                    total += ctu.residual[my * 4 + mx]
            return total

        def decide(x, y, size, siblings):
            candidates = self.merge_list(ctu, x, y, size, siblings)
            costs, best_index, best_cost = self.evaluate(candidates, source, x, y, size)
            res = residual(x - base_x, y - base_y, size)
            skip = best_cost is not None and best_cost + cfg.skip_bias < res
            if skip:
                motion = {(bx, by): candidates[best_index].word()
                          for by in range(y >> 2, (y + size) >> 2)
                          for bx in range(x >> 2, (x + size) >> 2)}
            else:
                motion = {(bx, by): incoming[(bx - (base_x >> 2), by - (base_y >> 2))]
                          for by in range(y >> 2, (y + size) >> 2)
                          for bx in range(x >> 2, (x + size) >> 2)}
            return {
                "x": x, "y": y, "size": size, "candidates": candidates, "costs": costs,
                "best_index": best_index, "best_cost": best_cost, "residual": res, "skip": skip,
                "cost": best_cost if skip else res, "motion": motion, "final": False,
            }

        cus = []
        quadrant_costs = []
        for q in range(4):
            qx = base_x + 32 * (q & 1)
            qy = base_y + 32 * (q >> 1)
            siblings = {}
            small = []
            for s in range(4):
                x = qx + 16 * (s & 1)
                y = qy + 16 * (s >> 1)
                if not inside(x, y, 16):
                    continue
                cu = decide(x, y, 16, siblings)
                siblings.update(cu["motion"])
                small.append(cu)
                cus.append(cu)
            large = None
            if inside(qx, qy, 32):
                large = decide(qx, qy, 32, {})
                cus.append(large)
            if keeps(large, [cu["cost"] for cu in small]):
                large["final"] = True
                self.final.update(large["motion"])
                quadrant_costs.append(large["cost"])
            else:
                for cu in small:
                    cu["final"] = True
                    self.final.update(cu["motion"])
                quadrant_costs.append(sum(cu["cost"] for cu in small))

        if inside(base_x, base_y, 64):
            whole = decide(base_x, base_y, 64, {})
            cus.append(whole)
            if keeps(whole, quadrant_costs):
                for cu in cus:
                    cu["final"] = False
                whole["final"] = True
                self.final.update(whole["motion"])

        records = []
        for number, cu in enumerate(cus):
            if cu["best_index"] is None:
                word, cost, index = 0, COST_ALL_ONES, 0
            else:
                word = cu["candidates"][cu["best_index"]].word()
                cost = cu["best_cost"]
                index = cu["best_index"]
            record = (word
                      | cost << 64
                      | index << 88
                      | int(cu["skip"]) << 91
                      | int(cu["final"]) << 92
                      | {16: 0, 32: 1, 64: 2}[cu["size"]] << 93
                      | ((cu["x"] & 63) >> 4) << 95
                      | ((cu["y"] & 63) >> 4) << 97
                      | int(number == len(cus) - 1) << 99
                      | ctu.ctu_x << 100
                      | ctu.ctu_y << 107)
            cu["record"] = record
            records.append(record)
        self.trace.append({"ctu": ctu, "cus": cus, "incoming": incoming})
        return records


def run(regs, motion_words, source_words, early_termination=None):
    """Records for a whole stream under one configuration."""
    cfg = Config(regs)
    engine = Engine(cfg, early_termination)
    count = len(motion_words) // MOTION_WORDS_PER_CTU
    assert len(motion_words) == count * MOTION_WORDS_PER_CTU
    assert len(source_words) == count * SOURCE_WORDS_PER_CTU
    records = []
    for n in range(count):
        records += engine.run_ctu(
            motion_words[n * MOTION_WORDS_PER_CTU:(n + 1) * MOTION_WORDS_PER_CTU],
            source_words[n * SOURCE_WORDS_PER_CTU:(n + 1) * SOURCE_WORDS_PER_CTU])
    return records, engine


# record fields, for checks and listings

def record_fields(record):
    return {
        "motion": record & ((1 << 64) - 1),
        "cost": (record >> 64) & COST_ALL_ONES,
        "index": (record >> 88) & 7,
        "skip": (record >> 91) & 1,
        "final": (record >> 92) & 1,
        "size": (record >> 93) & 3,
        "column": (record >> 95) & 3,
        "row": (record >> 97) & 3,
        "last": (record >> 99) & 1,
        "ctu_x": (record >> 100) & 0x7F,
        "ctu_y": (record >> 107) & 0x7F,
    }


# case files

def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                values.append(int(line, 16))
    return values


def read_regs(path):
    regs = {}
    for value in read_hex(path):
        if value == (1 << 44) - 1:
            break
        regs[value >> 32] = value & 0xFFFFFFFF
    return regs


def run_case(directory, early_termination=None):
    regs = read_regs(directory + "/regs.hex")
    return run(regs, read_hex(directory + "/mot.hex"), read_hex(directory + "/src.hex"),
               early_termination)


if __name__ == "__main__":
    import sys
    for directory in sys.argv[1:]:
        records, _ = run_case(directory)
        expected = read_hex(directory + "/dec.hex")
        status = "match" if records == expected else "MISMATCH"
        print("%s: %d records, %s" % (directory, len(records), status))
        if records != expected:
            sys.exit(1)
