"""Tracking loop model, bit-exact and cycle-accurate against acq_track."""

import math

M32 = (1 << 32) - 1

LANES_T = 2
BLOCK = 4
ACC_W = 20
GEN_FRAC = 2
GEN_MAX = 511
LANE_DROP = 6
UPDATE_DROP = 8
DEPTH = 4
BLOCK_W = 8
TURN_W = 12
FREQ_LOW = 10
FREQ_W = 17
TABLE = [int(math.floor(127.0 * math.sin(2.0 * math.pi * (k + 0.5) / 256.0) + 0.5))
         for k in range(64)]


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def sat(value, low, high):
    return max(low, min(high, value))


def round_shift(value, shift):
    # floor((value + 2^(shift-1)) / 2^shift), for shift >= 1
    return ((value >> (shift - 1)) + 1) >> 1


def cos_sin(index):
    quadrant = index >> 6
    k = index & 63
    low = TABLE[k]
    high = TABLE[63 - k]
    if quadrant == 0:
        return high, low
    if quadrant == 1:
        return -low, high
    if quadrant == 2:
        return -high, -low
    return low, -high


def lane_fields(word):
    xi = wrap(word, 8)
    xq = wrap(word >> 8, 8)
    yi = wrap(word >> 16, 8)
    yq = wrap(word >> 24, 8)
    return xi, xq, yi, yq


def pack_matrix(m):
    value = 0
    for n, (re, im) in enumerate(m):
        value |= ((re & 0xFFFF) | ((im & 0xFFFF) << 16)) << (32 * n)
    return value


def unpack_matrix(value):
    m = []
    for n in range(4):
        entry = (value >> (32 * n)) & M32
        m.append((wrap(entry, 16), wrap(entry >> 16, 16)))
    return m


def gear(blocks):
    """Right shift of the frequency detector's step after this many blocks."""
    for shift, limit in enumerate((6, 9, 13, 20, 36, 64)):
        if blocks < limit:
            return shift
    return 6


def training_reference(j, p, lane):
    """Return (x sign re, x sign im, half B) of the training symbol on a lane."""
    k = 12 * j + lane - (p + 1)
    phase = k & 3
    neg_re = phase in (1, 2)
    neg_im = phase in (2, 3)
    return neg_re, neg_im, k >= 384


class Track:
    """One acq_track instance. Call step() once per rising edge of clk."""

    def __init__(self, lanes=LANES_T, block=BLOCK):
        self.lanes = lanes
        self.block = block
        self.q_far = block * lanes * 128
        self.reset()

    def reset(self):
        self.m = [(0, 0)] * 4
        self.theta = 0
        self.freq = 0
        self.f_base = 0
        self.f12 = 0
        self.integ = 0
        self.pipe = [None] * DEPTH
        self.word = None
        self.acc = [0] * 5
        self.count = 0
        self.done = False
        self.scale_valid = False
        self.scale = (0, 0, 0, 0, 0, 0, True, True)
        self.gen_valid = False
        self.gen = (0, 0, 0, 0, True)
        self.tokens = [False, False, False]
        self.operand = None
        self.rows = None
        self.history = [0, 0, 0, 0]
        self.fll_step = None
        self.word_train = False
        self.word_turn = 0
        self.word_freq = 0
        self.acc_turn = 0
        self.acc_first = 0
        self.acc_spread = 0
        self.acc_train = False
        self.far_turn = 0
        self.pending = [0, 0]
        self.predict = 0
        self.predict_raw = 0
        self.previous = None
        self.blocks = 0
        self.detect = None
        self.turned = None

    # registered outputs
    @property
    def trk_m(self):
        return pack_matrix(self.m)

    @property
    def trk_f(self):
        return self.freq

    @property
    def trk_phase(self):
        return self.theta >> 16

    @property
    def trk_integ(self):
        return self.integ & 0xFFFFFF

    def step(self, rst=0, valid=0, lanes=0, start=0, m0=0, f0=0, train=0,
             j=0, p=0, run=0, mu_rot=4, mu_phase=6, mu_freq=5):
        if rst:
            self.reset()
            return
        live = bool(run)
        take = bool(valid) and live

        # phase lookup for the word on the input
        theta_sel = 0 if start else self.theta
        freq_sel = f0 if start else self.freq
        pipe = [None] * DEPTH
        history = self.history
        if take:
            index = (theta_sel >> 24) & 0xFF
            advance = ((freq_sel >> 15) & 0xFFF) + ((freq_sel >> 16) & 0xFFF)
            turn = wrap(((index - history[3]) << 4) - advance, TURN_W)
            history = [index] + history[:3]
            items = []
            for lane in range(self.lanes):
                offset = ((lane * freq_sel) & M32) >> 20
                index = (((theta_sel >> 20) + offset) & 0xFFF) >> 4
                c, s = cos_sin(index)
                ref = training_reference(j, p, lane)
                items.append((lane_fields(lanes >> (32 * lane)), c, s, ref))
            pipe[0] = (bool(train), items, (turn, (freq_sel >> FREQ_LOW) & ((1 << FREQ_W) - 1)))
        flowing = live and not start

        # derotate by the carrier phase, rounded to 8 bits
        if self.pipe[0] is not None and flowing:
            train_reg, items, turn = self.pipe[0]
            out = []
            for (xi, xq, yi, yq), c, s, ref in items:
                xr = (xi * c + xq * s + 128) >> 8
                xm = (xq * c - xi * s + 128) >> 8
                yr = (yi * c + yq * s + 128) >> 8
                ym = (yq * c - yi * s + 128) >> 8
                out.append(((xr, xm, yr, ym), ref))
            pipe[1] = (train_reg, out, turn)

        # matrix products on the top 10 bits of M
        if self.pipe[1] is not None and flowing:
            train_reg, items, turn = self.pipe[1]
            m = [(re >> LANE_DROP, im >> LANE_DROP) for re, im in self.m]
            out = []
            for (xr, xm, yr, ym), ref in items:
                v = []
                for row in range(2):
                    a_re, a_im = m[2 * row]
                    b_re, b_im = m[2 * row + 1]
                    re = a_re * xr - a_im * xm + b_re * yr - b_im * ym
                    im = a_re * xm + a_im * xr + b_re * ym + b_im * yr
                    v.append(((re + 64) >> 7, (im + 64) >> 7))
                out.append((v, ref))
            pipe[2] = (train_reg, out, turn)
        if self.pipe[2] is not None and flowing:
            pipe[3] = self.pipe[2]

        # decisions, errors and the word's error terms
        word = None
        word_train = self.word_train
        word_turn = self.word_turn
        word_freq = self.word_freq
        if self.pipe[DEPTH - 1] is not None and flowing:
            train_reg, items, (word_turn, word_freq) = self.pipe[DEPTH - 1]
            word_train = bool(train_reg)
            total = [0] * 5
            for v, (neg_re, neg_im, half_b) in items:
                refs = []
                for pol in range(2):
                    if train_reg:
                        active = pol == 0 or half_b
                        weight = 1 if half_b else 2
                        nr, ni = neg_re, neg_im
                    else:
                        active = True
                        weight = 1
                        nr, ni = v[pol][0] < 0, v[pol][1] < 0
                    sd = complex(-1 if nr else 1, -1 if ni else 1)
                    refs.append((active, weight if active else 0, sd))
                errors = []
                for pol in range(2):
                    active, _, sd = refs[pol]
                    d = 32 * sd if active else 0
                    errors.append(d - complex(v[pol][0], v[pol][1]))
                u = [[0, 0], [0, 0]]
                for a in range(2):
                    for b in range(2):
                        _, weight_b, sd_b = refs[b]
                        u[a][b] = errors[a] * sd_b.conjugate() * weight_b
                y_active = refs[1][0]
                gamma = u[0][0].real + u[1][1].real
                quad = -(u[0][0].imag + u[1][1].imag)
                eta = (u[0][0].imag - u[1][1].imag) if y_active else 0
                kappa_re = u[0][1].real - u[1][0].real
                kappa_im = (u[0][1].imag + u[1][0].imag) if not (train_reg and half_b) else 0
                for n, value in enumerate((gamma, eta, kappa_re, kappa_im, quad)):
                    total[n] += int(value)
            word = total

        # block accumulator
        acc = [0 if self.done else x for x in self.acc]
        acc_turn = 0 if self.done else self.acc_turn
        acc_first = self.acc_first
        acc_spread = 0 if self.done else self.acc_spread
        acc_train = self.acc_train
        count = self.count
        done = False
        if self.word is not None:
            acc = [wrap(x + y, ACC_W) for x, y in zip(acc, self.word)]
            acc_turn = wrap(acc_turn + self.word_turn, TURN_W + 2)
            if count == 0:
                acc_first = self.word_freq
            else:
                acc_spread += wrap(self.word_freq - acc_first, FREQ_W)
            if live and not start:
                acc_train = self.word_train
            done = count == self.block - 1
            count = (count + 1) % self.block
        if start or not live:
            acc = [0] * 5
            acc_turn = 0
            acc_spread = 0
            count = 0
            done = False

        # steps and scaled generator of a finished block, then the rounding
        scale = self.scale
        scale_valid = False
        far_turn = self.far_turn
        pending = self.pending
        previous = self.previous
        blocks = self.blocks
        detect = None
        if self.done and flowing:
            gamma, eta, kappa_re, kappa_im, quad = self.acc
            far = gamma > self.q_far
            # In training, a far phase keeps turning the way it started, so
            # that noise on quad cannot hold it near 180 degrees.
            if far:
                q_eff = -self.q_far if quad < 0 else self.q_far
                if self.acc_train and self.far_turn:
                    q_eff = self.far_turn * self.q_far
                far_turn = (1 if q_eff > 0 else -1) if self.acc_train else 0
            else:
                q_eff = sat(quad, -self.q_far, self.q_far)
                far_turn = 0

            # In training, double the step and take off the steps that have
            # not reached the block yet.
            if self.acc_train:
                q_in = 2 * q_eff if far else q_eff
                q_step = sat(2 * q_in - self.predict, -2 * self.q_far, 2 * self.q_far)
            else:
                q_step = q_eff
            pending = [q_step, self.pending[0]]

            # turn of the block phasor since the previous block
            blk_i = sat((self.q_far - gamma) >> 4, -(1 << (BLOCK_W - 1)), (1 << (BLOCK_W - 1)) - 1)
            blk_q = sat(quad >> 4, -(1 << (BLOCK_W - 1)), (1 << (BLOCK_W - 1)) - 1)
            if self.previous is not None:
                prev_i, prev_q = self.previous
                # The table turns by the centre of a bin, so the part of the
                # derotation's turn that it leaves goes in linearly.
                index = (-self.acc_turn >> 6) & 0xFF
                low = self.acc_turn & 63
                rest = low - 32 if low else 32
                cross = blk_q * prev_i - blk_i * prev_q
                dot = blk_i * prev_i + blk_q * prev_q
                detect = (cross, dot, cos_sin(index), rest, self.acc_first, self.acc_spread >> 2,
                          gear(self.blocks))
            previous = (blk_i, blk_q)
            blocks = min(self.blocks + 1, 64)
            a = sat(round_shift(gamma << GEN_FRAC, mu_rot + 3), -GEN_MAX, GEN_MAX)
            b = sat(round_shift(eta << GEN_FRAC, mu_rot + 1), -GEN_MAX, GEN_MAX)
            cr = sat(round_shift(kappa_re << GEN_FRAC, mu_rot + 1), -GEN_MAX, GEN_MAX)
            ci = sat(round_shift(kappa_im << GEN_FRAC, mu_rot + 1), -GEN_MAX, GEN_MAX)
            phase_step = ((q_step << 24) >> mu_phase) & M32
            freq_step = (q_eff << 12) >> mu_freq
            scale = (a, b, cr, ci, phase_step, freq_step, not far)
            scale_valid = True
        gen = self.gen
        gen_valid = False
        predict = self.predict
        predict_raw = self.predict_raw
        if self.scale_valid and flowing:
            a, b, cr, ci, _, _, enable = self.scale
            gen = (a, b, cr, ci, enable)
            gen_valid = True
            held = self.pending[0] + ((3 * self.pending[1]) >> 2)
            predict_raw = held * 201
        if self.gen_valid and flowing:
            predict = self.predict_raw >> (mu_phase + 2)

        # Turn the cross product by the table's angle, which turns the previous
        # phasor, and take the steps ahead of the block as F stands a cycle
        # after the capture. Then form the step.
        turned = None
        if self.detect is not None and flowing:
            cross, dot, (c, s), rest, first, quarter, shift = self.detect
            target = ((self.f_base + self.integ) >> FREQ_LOW) & ((1 << FREQ_W) - 1)
            ahead = wrap(target - first, FREQ_W) - quarter
            turned = (c * cross - s * dot, rest, ahead, shift)
        fll_step = None
        if self.turned is not None and flowing:
            value, rest, ahead, shift = self.turned
            fll_step = ((value * 217 + rest * 341 * 128 - (ahead << (FREQ_LOW + 3))) >> 3) >> shift

        # matrix update operands, one entry a cycle in the order 00, 10, 01, 11
        issue = [self.gen_valid] + self.tokens
        operand = None
        if flowing:
            for n, active in enumerate(issue):
                if not active:
                    continue
                a, b, cr, ci, enable = self.gen
                row = n & 1
                col = n >> 1
                if row == 0:
                    g0, g1 = (a, b), (cr, ci)
                else:
                    g0, g1 = (-cr, ci), (a, -b)
                top = tuple(x >> UPDATE_DROP for x in self.m[col])
                bottom = tuple(x >> UPDATE_DROP for x in self.m[2 + col])
                operand = (2 * row + col, enable, g0, g1, top, bottom)
        tokens = issue[:3] if flowing else [False] * 3

        # products of the entry
        rows = None
        if self.operand is not None and flowing:
            index, enable, g0, g1, top, bottom = self.operand
            re = g0[0] * top[0] - g0[1] * top[1] + g1[0] * bottom[0] - g1[1] * bottom[1]
            im = g0[0] * top[1] + g0[1] * top[0] + g1[0] * bottom[1] + g1[1] * bottom[0]
            rows = (index, enable, re, im)

        # state registers
        m = list(self.m)
        theta = self.theta
        integ = self.integ
        if start:
            m = unpack_matrix(m0)
            theta = (12 * f0) & M32 if take else 0
            integ = 0
            f_base = f0
            freq = f0
            f12 = (12 * f0) & M32
        else:
            f_base = self.f_base
            freq = (self.f_base + self.integ) & M32
            f12 = (12 * self.freq) & M32
            if live:
                if take:
                    theta = (theta + self.f12) & M32
                if self.scale_valid:
                    theta = (theta + self.scale[4]) & M32
                    if self.scale[6]:
                        integ = sat(integ + self.scale[5], -(1 << 23), (1 << 23) - 1)
                if self.fll_step is not None:
                    f_base = (f_base + self.fll_step) & M32
                if self.rows is not None:
                    index, enable, re, im = self.rows
                    if enable:
                        old_re, old_im = m[index]
                        new_re = sat((4 * old_re + re + 2) >> 2, -32768, 32767)
                        new_im = sat((4 * old_im + im + 2) >> 2, -32768, 32767)
                        m[index] = (new_re, new_im)

        # The detector restarts with every burst, and after a gap in the run.
        if start or not live:
            far_turn = 0
            pending = [0, 0]
            predict = 0
            predict_raw = 0
            previous = None
            detect = None
            turned = None
            fll_step = None
        if start:
            blocks = 0

        # commit
        self.history = history
        self.word_train, self.word_turn = word_train, word_turn
        self.word_freq = word_freq
        self.acc_turn, self.acc_train = acc_turn, acc_train
        self.acc_first, self.acc_spread = acc_first, acc_spread
        self.far_turn = far_turn
        self.pending, self.predict = pending, predict
        self.predict_raw = predict_raw
        self.previous, self.blocks = previous, blocks
        self.detect, self.turned = detect, turned
        self.fll_step = fll_step
        self.pipe, self.word = pipe, word
        self.acc, self.count, self.done = acc, count, done
        self.scale, self.scale_valid = scale, scale_valid
        self.gen, self.gen_valid, self.tokens = gen, gen_valid, tokens
        self.operand, self.rows = operand, rows
        self.m, self.theta, self.integ = m, theta, integ
        self.f_base, self.freq, self.f12 = f_base, freq, f12
