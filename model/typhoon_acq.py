# Typhoon-ACQ port-level model

import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import channel as chan

import corr as unit_corr
import estimators as unit_est
import seed as unit_seed
import track as unit_track

LANES = 12
D_MIN = 192
D_MAX = 512
D_RESET = 256

def package_value(name):
    # Latencies that the units set are read from the shared package.
    path = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "rtl", "acq_pkg.sv")
    for line in open(path):
        words = line.replace(";", " ").split()
        if len(words) >= 5 and words[0] == "localparam" and words[2] == name:
            return int(words[4])
    raise KeyError(name)


E = package_value("E")
T = package_value("T")
L_CORR = package_value("L_CORR")
L_EST = package_value("L_EST")
L_SOLVE = package_value("L_SOLVE")

ID_VALUE = 0x7AC10001
CORR_RESET = 144
LOOP_RESET = 0x00000564
LIMITS_RESET = 0x00100040

A_ID = 0x00
A_CTRL = 0x01
A_DELAY = 0x02
A_STATUS = 0x03
A_CORR = 0x04
A_LOOP = 0x05
A_LIMITS = 0x06
A_CNT_DSC = 0x08
A_CNT_HIT = 0x09
A_CNT_MISS = 0x0A
A_CNT_SEED = 0x0B
A_BIST_CTRL = 0x10
A_BIST_STAT = 0x11
A_MEM_SEL = 0x20
A_MEM_CMD = 0x21
A_MEM_WDATA0 = 0x22
A_MEM_RDATA0 = 0x26

KIND_SEED = 1
KIND_UPDATE = 2

MEM_WIDTH = (128, 64, 32)
MASK32 = 0xFFFFFFFF


def clamp_delay(value):
    return min(max(value, D_MIN), D_MAX)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def seed_word(kind, onu, m, freq, phase, seq, flags):
    return ((kind & 3) << 190) | ((onu & 0xFF) << 182) | ((m & ((1 << 128) - 1)) << 54) \
        | ((freq & MASK32) << 22) | ((phase & 0xFFFF) << 6) | ((seq & 3) << 4) | (flags & 0xF)


def seed_fields(word):
    m = (word >> 54) & ((1 << 128) - 1)
    entries = []
    for index in range(4):
        entry = (m >> (32 * index)) & MASK32
        entries.append(complex(signed(entry, 16), signed(entry >> 16, 16)))
    return {
        "kind": (word >> 190) & 3,
        "onu": (word >> 182) & 0xFF,
        "m": np.array([[entries[0], entries[1]], [entries[2], entries[3]]]) / 16384.0,
        "freq": signed(word >> 22, 32),
        "phase": (word >> 6) & 0xFFFF,
        "seq": (word >> 4) & 3,
        "flags": word & 0xF,
    }


# Correlator and estimators

def correlate(words, thresh):
    """Hit flag and phase of every valid word since the enable."""
    unit = unit_corr.SignCorrelator()
    hits = []
    phases = []
    for word in words:
        best, phase = unit.push(word)
        hits.append(best >= thresh)
        phases.append(phase)
    return hits, phases


def estimate(words, w0):
    half_a = words[w0 + 1:w0 + 32]
    half_b = words[w0 + 33:w0 + 64]
    sums = unit_est.stokes_sums(half_a, half_b, E)
    dr, di = unit_est.diff_sums(half_a, half_b, E)
    return list(sums[:4]), list(sums[4:]), dr, di


# Solver

def pack_matrix(m):
    word = 0
    for index, value in enumerate((m[0][0], m[0][1], m[1][0], m[1][1])):
        re = int(np.clip(np.round(value.real * 16384), -32768, 32767)) & 0xFFFF
        im = int(np.clip(np.round(value.imag * 16384), -32768, 32767)) & 0xFFFF
        word |= ((im << 16) | re) << (32 * index)
    return word


def solve(sa, sb, dr, di, weak_thr):
    m, f, weak = unit_seed.solve(sa, sb, dr, di, weak_thr)
    return m, f & MASK32, int(weak)


# Tracking loop

def new_track():
    return unit_track.Track()


# Block model

class Descriptor:
    def __init__(self, onu, pay_len, win_start, win_len, offer=0):
        self.onu = onu
        self.pay_len = pay_len
        self.win_start = win_start
        self.win_len = win_len
        self.offer = offer

    def word(self):
        return (self.onu & 0xFF) | ((self.pay_len & 0x3FF) << 8) | ((self.win_start & 0x3FF) << 18) | ((self.win_len & 0xF) << 28)


class Found:
    def __init__(self, index, descriptor, w0, phase):
        self.index = index
        self.descriptor = descriptor
        self.w0 = w0
        self.phase = phase


class Segment:
    """Traffic from one enable of the engine: inputs per cycle, counted from
    the first edge at which dsc_ready is sampled high after the enable."""

    def __init__(self, cycles):
        self.cycles = cycles
        self.valid = [0] * cycles
        self.data = [0] * cycles
        self.descriptors = []
        self.stop = None
        self.state_stop = None
        self.quiet = None

    def place(self, words, schedule):
        for word, cycle in zip(words, schedule):
            assert cycle < self.cycles
            self.valid[cycle] = 1
            self.data[cycle] = word


class TyphoonAcq:
    def __init__(self):
        self.rot = [None] * 256
        self.frq = [None] * 256
        self.sta = [None] * 256
        self.reset_core()

    # Registers

    def reset_core(self):
        self.ctrl = 0
        self.delay = D_RESET
        self.applied = D_RESET
        self.corr = CORR_RESET
        self.loop = LOOP_RESET
        self.limits = LIMITS_RESET
        self.cnt = {"dsc": 0, "hit": 0, "miss": 0, "seed": 0}
        self.bist_stat = 0
        self.mem_sel = 0
        self.mem_wdata = [0, 0, 0, 0]
        self.mem_rdata = [0, 0, 0, 0]

    def status(self):
        return (self.applied & 0x3FF) | ((self.ctrl & 1) << 16)

    def read(self, addr):
        if addr == A_ID:
            return ID_VALUE
        if addr == A_CTRL:
            return self.ctrl
        if addr == A_DELAY:
            return self.delay
        if addr == A_STATUS:
            return self.status()
        if addr == A_CORR:
            return self.corr
        if addr == A_LOOP:
            return self.loop
        if addr == A_LIMITS:
            return self.limits
        if addr == A_CNT_DSC:
            return self.cnt["dsc"] & MASK32
        if addr == A_CNT_HIT:
            return self.cnt["hit"] & MASK32
        if addr == A_CNT_MISS:
            return self.cnt["miss"] & MASK32
        if addr == A_CNT_SEED:
            return self.cnt["seed"] & MASK32
        if addr == A_BIST_STAT:
            return self.bist_stat
        if addr == A_MEM_SEL:
            return self.mem_sel
        if addr == A_MEM_CMD:
            return 0
        if A_MEM_WDATA0 <= addr < A_MEM_WDATA0 + 4:
            return self.mem_wdata[addr - A_MEM_WDATA0]
        if A_MEM_RDATA0 <= addr < A_MEM_RDATA0 + 4:
            return self.mem_rdata[addr - A_MEM_RDATA0]
        return 0

    def write(self, addr, value):
        value &= MASK32
        if addr == A_CTRL:
            enable = value & 1
            if enable and not self.ctrl:
                self.applied = clamp_delay(self.delay)
            self.ctrl = enable
        elif addr == A_DELAY:
            self.delay = value & 0x3FF
        elif addr == A_CORR:
            self.corr = value & 0x3FF
        elif addr == A_LOOP:
            self.loop = value & 0xFFF
        elif addr == A_LIMITS:
            self.limits = value
        elif addr == A_BIST_CTRL:
            if value & 1 and not self.ctrl:
                self.bist()
        elif addr == A_MEM_SEL:
            self.mem_sel = value & 0x3FF
        elif addr == A_MEM_CMD:
            self.mem_command(value & 3)
        elif A_MEM_WDATA0 <= addr < A_MEM_WDATA0 + 4:
            self.mem_wdata[addr - A_MEM_WDATA0] = value

    def memory(self, select):
        return (self.rot, self.frq, self.sta)[select]

    def mem_command(self, command):
        onu = self.mem_sel & 0xFF
        select = (self.mem_sel >> 8) & 3
        if select > 2:
            return
        width = MEM_WIDTH[select]
        mem = self.memory(select)
        if command == 1:
            value = mem[onu]
            assert value is not None, "read of an entry that was never written"
            self.mem_rdata = [(value >> (32 * k)) & MASK32 if 32 * k < width else 0 for k in range(4)]
        elif command == 2:
            value = 0
            for k in range(width // 32):
                value |= self.mem_wdata[k] << (32 * k)
            mem[onu] = value

    def bist(self):
        for mem in (self.rot, self.frq, self.sta):
            for onu in range(256):
                mem[onu] = 0
        self.bist_stat = 1 << 16

    # Datapath

    def settings(self):
        return {
            "d": self.applied,
            "thresh": self.corr & 0x3FF,
            "mu_rot": self.loop & 0xF,
            "mu_phase": (self.loop >> 4) & 0xF,
            "mu_freq": (self.loop >> 8) & 0xF,
            "jump": self.limits & 0xFFFF,
            "weak": (self.limits >> 16) & 0xFFFF,
        }

    def run(self, segment):
        """Run one segment and return the expected outputs per cycle, the
        seed bus messages and what each found burst did."""
        cfg = self.settings()
        d = cfg["d"]
        cycles = segment.cycles
        stop = segment.stop if segment.stop is not None else cycles
        effects = min(stop, segment.state_stop if segment.state_stop is not None else cycles)

        # Index the valid words
        valid_cycles = [c for c in range(cycles) if segment.valid[c]]
        words = [segment.data[c] for c in valid_cycles]

        # Find the preambles
        hits, phases = correlate(words, cfg["thresh"])

        # Run the descriptor port, the queue and the input sequencer
        self.current_descriptors = segment.descriptors
        found, misses, windows, ready, accepted = self.input_side(segment, valid_cycles, hits, phases)
        for burst in found:
            assert burst.w0 + 65 + 4 * burst.descriptor.pay_len <= len(words), "stream ends inside a burst"
            burst.hit_cycle = valid_cycles[burst.w0]
            burst.word_cycle = lambda n, base=burst.w0: valid_cycles[base + n]

        # Estimate and solve each burst
        for burst in found:
            sa, sb, dr, di = estimate(words, burst.w0)
            burst.sums = (sa, sb, dr, di)
            burst.m, burst.f, burst.weak = solve(sa, sb, dr, di, cfg["weak"])
            burst.tstart_out = burst.word_cycle(1) + d
            burst.train_end_out = burst.word_cycle(63) + d
            burst.first_word = burst.w0 + 64 + (1 if burst.phase == 11 else 0)
            burst.first_out = valid_cycles[burst.first_word] + d
            burst.lane = (burst.phase + 1) % LANES
            # The solution is ready from the line cycle after sol_done: the
            # last estimator word reaches est_last 2 + L_CORR cycles after it
            # is sampled, the sums are final L_EST cycles later and the solver
            # takes L_SOLVE. The loop starts on the first training word on the
            # line from then on. Cases keep every training word 4 cycles clear
            # of that edge, so the exact drain does not matter, and never let
            # a burst reach a late seed.
            solved = valid_cycles[burst.w0 + 63] + 2 + L_CORR + L_EST + L_SOLVE + 1
            burst.start_j = None
            for j in range(1, 64):
                line = valid_cycles[burst.w0 + j] + d - 2
                assert abs(line - solved) > 4, "loop start too close to the solution"
                if line >= solved:
                    burst.start_j = j
                    break
            assert burst.start_j is not None and burst.start_j < 63, "late seed or start at the seed word"
            burst.partial = int(burst.start_j > 1)

        # Build the output stream
        out_valid = [0] * cycles
        out_data = [0] * cycles
        out_first = [0] * cycles
        out_lane = [0] * cycles
        # Outputs sampled at the stop edge still come from before it
        for c in range(d, min(cycles, stop + 1)):
            if segment.valid[c - d] and c - d < stop:
                out_valid[c] = 1
                out_data[c] = segment.data[c - d]
        for burst in found:
            if burst.first_out <= stop and burst.first_out < cycles:
                out_first[burst.first_out] = 1
                out_lane[burst.first_out] = burst.lane

        # Run the output sequencer and the loop
        messages = self.output_side(segment, found, valid_cycles, words, cfg, stop, effects)

        # Count the events
        events = []
        for edge in accepted:
            events.append(edge)
            if edge < effects:
                self.cnt["dsc"] += 1
        for burst in found:
            events.append(burst.hit_cycle)
            if burst.hit_cycle < effects:
                self.cnt["hit"] += 1
        for k, close_at in misses:
            events.append(close_at)
            if close_at < effects:
                self.cnt["miss"] += 1
        for burst in found:
            events.extend(e for e in (burst.train_end_out, burst.wb_edge) if e is not None)
        if segment.quiet is not None:
            low, high = segment.quiet
            assert not any(low <= e < high for e in events), "an event falls where the stop time is not exact"

        return {
            "d": d,
            "ready": ready,
            "accepted": accepted,
            "valid": out_valid,
            "data": out_data,
            "first": out_first,
            "lane": out_lane,
            "messages": messages,
            "found": found,
            "windows": windows,
        }

    def input_side(self, segment, valid_cycles, hits, phases):
        """Descriptor transfers, queue and search, cycle by cycle. Cycle k is
        the cycle after edge k. Returns the found bursts, the misses, the
        windows, dsc_ready as sampled at each edge and the transfer edges."""
        cycles = segment.cycles
        descriptors = segment.descriptors
        hit_words = [n for n in range(len(valid_cycles)) if hits[n]]

        ready = [0] * cycles
        flop_before = 1
        flop_now = 1
        accepted = []
        windows = []
        found = []
        misses = []
        queue = []
        port = None
        idle_from = 0
        miss_at = None
        head_since = 0
        offered = 0
        for k in range(cycles):
            # dsc_ready sampled at edge k is the flop of cycle k - 1
            ready[k] = flop_before

            # A miss in cycle k - 1 hands over to the queue head when that
            # entry has been the head since cycle k - 4, so its window is
            # staged, and the word on cor_* in the miss cycle is the first one
            # tested for it. Otherwise the sequencer is idle from cycle k.
            if miss_at == k - 1:
                miss_at = None
                if queue and head_since <= k - 4:
                    index = queue.pop(0)
                    head_since = k
                    miss_at, idle_from = self.search(index, k - 2 - L_CORR, k, windows, valid_cycles, hit_words,
                                                     phases, found, misses)
                else:
                    idle_from = k

            # Take the queue head at edge k when the sequencer was idle in
            # cycle k - 1 and the queue held an entry then. The search
            # begins with the word on cor_* in cycle k + 3.
            if queue and miss_at is None and k - 1 >= idle_from:
                index = queue.pop(0)
                head_since = k
                miss_at, idle_from = self.search(index, k + 2 - L_CORR, k + 3, windows, valid_cycles, hit_words,
                                                 phases, found, misses)

            # Move the transfer of edge k - 1 into the queue
            if port is not None:
                if not queue:
                    head_since = k
                queue.append(port)
            port = None

            # Transfer at edge k
            if offered < len(descriptors) and descriptors[offered].offer <= k and ready[k] and k < (segment.stop or cycles):
                dsc = descriptors[offered]
                start = k + 8 * dsc.win_start if not windows else windows[-1][0] + 8 * dsc.win_start
                windows.append((start, start + 8 * (dsc.win_len if dsc.win_len else 16)))
                accepted.append(k)
                port = offered
                offered += 1

            # dsc_ready of cycle k + 1 from the entries held in cycle k
            held = len(queue) + (port is not None)
            flop_before = flop_now
            flop_now = int(held < 3)
        return found, misses, windows, ready, accepted

    def search(self, index, first, earliest, windows, valid_cycles, hit_words, phases, found, misses):
        """Search window index from the word sampled at edge first. Returns
        the miss cycle, which is no earlier than cycle earliest, or None and
        the first cycle in which the sequencer is idle after the hit."""
        dsc = self.current_descriptors[index]
        open_at, close_at = windows[index]
        first = max(open_at, first)
        for n in hit_words:
            cycle = valid_cycles[n]
            if first <= cycle < close_at:
                burst = Found(len(found), dsc, n, int(phases[n]))
                found.append(burst)
                word_f = n + 64 + (1 if burst.phase == 11 else 0)
                return None, valid_cycles[word_f] + 2 + L_CORR
        misses.append((index, close_at))
        return max(close_at + 1 + L_CORR, earliest), None

    def output_side(self, segment, found, valid_cycles, words, cfg, stop, effects):
        d = cfg["d"]
        cycles = segment.cycles
        gains = {"mu_rot": cfg["mu_rot"], "mu_phase": cfg["mu_phase"], "mu_freq": cfg["mu_freq"]}

        # Give every loop word its burst and its index: training words j = 1
        # to 63, then the tracked words n = 1 to 4 pay_len. A word on the
        # line in cycle c + D - 2 is taken by the loop at edge c + D - 1.
        take_at = {}
        spans = []
        for burst in found:
            last = 63 + 4 * burst.descriptor.pay_len
            for j in range(burst.start_j, last + 1):
                take_at[valid_cycles[burst.w0 + j] + d - 1] = (burst, j)
            spans.append((valid_cycles[burst.w0 + burst.start_j] + d - 1, valid_cycles[burst.w0 + last] + d - 1))

        # Run the loop over every edge. trk_run is 1 from the start word
        # through the last tracked word and 0 between bursts.
        track = new_track()
        state = [None] * (cycles + 1)
        span = 0
        for edge in range(min(cycles, stop)):
            while span < len(spans) and edge > spans[span][1]:
                span += 1
            taken = take_at.get(edge)
            if taken is not None:
                burst, j = taken
                track.step(valid=1, lanes=words[burst.w0 + j] & ((1 << (32 * T)) - 1), start=int(j == burst.start_j),
                           m0=burst.m, f0=burst.f, train=int(j <= 63), j=j if j <= 63 else 0,
                           p=burst.phase, run=1, **gains)
            else:
                live = span < len(spans) and spans[span][0] <= edge <= spans[span][1]
                track.step(valid=0, lanes=0, start=0, m0=0, f0=0, train=0, j=0, p=0, run=int(live), **gains)
            state[edge] = (track.trk_m, track.trk_f & MASK32, track.trk_phase & 0xFFFF, track.trk_integ)

        # A message in the cycle of a word that leaves at smp_out at edge x
        # carries the loop registers loaded at edge x - 2.
        def state_for(out_cycle):
            return state[out_cycle - 2]

        messages = []
        seq = 0
        for burst in found:
            burst.wb_edge = None
            if burst.train_end_out > stop:
                continue
            dsc = burst.descriptor

            # Read the stored state
            stored_frq = self.frq[dsc.onu]
            stored_sta = self.sta[dsc.onu]
            assert stored_frq is not None and stored_sta is not None, "ONU state never initialized"

            # Send the seed with the word w0 + 63
            m, f, phase, integ = state_for(burst.train_end_out)
            stored_freq = ((stored_frq >> 40) & 0xFFFFFF) << 8
            jump = int(abs(signed(f - stored_freq, 32)) > cfg["jump"] * 256)
            flags = (jump << 3) | (int(burst.weak) << 2) | (burst.partial << 1)
            burst.seed_flags = flags
            burst.seq = seq
            messages.append((burst.train_end_out, seed_word(KIND_SEED, dsc.onu, m, f, phase, seq, flags)))
            if burst.train_end_out < effects:
                self.cnt["seed"] += 1
            seq = (seq + 1) & 3

            # Send an update with every 32nd tracked word
            for k in range(1, dsc.pay_len // 8 + 1):
                cycle = valid_cycles[burst.w0 + 63 + 32 * k] + d
                if cycle <= stop and cycle < cycles:
                    m, f, phase, integ = state_for(cycle)
                    messages.append((cycle, seed_word(KIND_UPDATE, dsc.onu, m, f, phase, burst.seq, 0)))

            # Write back in the cycle of the last tracked word
            last_out = valid_cycles[burst.w0 + 63 + 4 * dsc.pay_len] + d
            burst.wb_edge = last_out - 2
            if last_out < min(effects, cycles):
                m, f, phase, integ = state_for(last_out)
                self.rot[dsc.onu] = m
                self.frq[dsc.onu] = (((f >> 8) & 0xFFFFFF) << 40) | ((integ & 0xFFFFFF) << 16) | (phase & 0xFFFF)
                bursts = ((stored_sta >> 16) + 1) & 0xFFFF
                counts = [(stored_sta >> (4 * k)) & 0xF for k in range(4)]
                raised = [jump, int(burst.weak), burst.partial, 0]
                counts = [min(counts[k] + raised[k], 15) for k in range(4)]
                self.sta[dsc.onu] = (bursts << 16) | (counts[3] << 12) | (counts[2] << 8) | (counts[1] << 4) | counts[0]
        messages.sort()
        return messages
