#!/usr/bin/env python3
# XCOR chip reference model

import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from xcor_tile_model import TileModel, operands, address  # noqa: E402

RECEIVERS = 32
TILES = 4
WORDS = 256
FOLD = (0, 0, 1, 1)
BASE_LATENCY = 40
MAX_DELAY = 480
LOAD_SAMPLE = BASE_LATENCY + 481
START_SAMPLE = LOAD_SAMPLE + 128
SWEEP_CYCLES = 512
LOAD_LEAD = 160
FLUSH_CYCLES = 64

ID_VALUE = 0x58434F52
FRAME_LEN_RESET = 1024
FRAME_LEN_MASK = 0x7FFFFF

STATUS_RUNNING = 1 << 16
STATUS_CHANGED = 1 << 17
STATUS_FIRST = 1 << 18
STATUS_OVERFLOW = 1 << 19
STATUS_VALID = 1 << 20


# Register reset values and write rules

def default_row_sel():
    rows = []
    for t in range(TILES):
        if t < 2:
            rows.append([i for i in range(16)])
        elif t == 2:
            rows.append([i for i in range(8)] + [0x20 | i for i in range(8)])
        else:
            rows.append([16 + i for i in range(8)] + [0x20 | (16 + i) for i in range(8)])
    return rows


def default_col_sel():
    return [[16 + j for j in range(8)],
            [24 + j for j in range(8)],
            [8 + j for j in range(8)],
            [24 + j for j in range(8)]]


def stored_delay(value):
    value &= 0xFFFFFFFF
    return MAX_DELAY if value > MAX_DELAY else value


def stored_frame_len(value):
    value &= FRAME_LEN_MASK
    return 1 if value == 0 else value


class Registers:
    """Pending register file as the host sees it."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.ctrl = 0
        self.frame_len = FRAME_LEN_RESET
        self.delays = [0] * RECEIVERS
        self.row_sel = default_row_sel()
        self.col_sel = default_col_sel()

    def write(self, addr, value):
        """Apply one host write; return True if it is a delay or select write."""
        value &= 0xFFFFFFFF
        if addr == 0x0001:
            self.ctrl = value & 1
        elif addr == 0x0003:
            self.frame_len = stored_frame_len(value)
        elif 0x0100 <= addr < 0x0100 + RECEIVERS:
            self.delays[addr - 0x0100] = stored_delay(value)
            return True
        elif 0x0200 <= addr < 0x0240:
            self.row_sel[(addr >> 4) & 3][addr & 15] = value & 0x3F
            return True
        elif 0x0300 <= addr < 0x0320:
            self.col_sel[(addr >> 3) & 3][addr & 7] = value & 0x1F
            return True
        return False

    def read(self, addr, status=0):
        if addr == 0x0000:
            return ID_VALUE
        if addr == 0x0001:
            return self.ctrl
        if addr == 0x0002:
            return status
        if addr == 0x0003:
            return self.frame_len
        if 0x0100 <= addr < 0x0100 + RECEIVERS:
            return self.delays[addr - 0x0100]
        if 0x0200 <= addr < 0x0240:
            return self.row_sel[(addr >> 4) & 3][addr & 15]
        if 0x0300 <= addr < 0x0320:
            return self.col_sel[(addr >> 3) & 3][addr & 7]
        return 0

    def snapshot(self):
        return FrameConfig(self.delays, self.row_sel, self.col_sel, self.frame_len)


class FrameConfig:
    """Active configuration of one frame, taken at its load point."""

    def __init__(self, delays, row_sel, col_sel, frame_len, changed=False):
        self.delays = list(delays)
        self.row_sel = [list(r) for r in row_sel]
        self.col_sel = [list(c) for c in col_sel]
        self.frame_len = frame_len
        self.changed = changed


# Tile operand tables

def lane_tables(fold):
    """Lane indices (row 0-15, col_i 16-23, col_q 24-31) of a, b_i, b_q per word."""
    base = {"row": 0, "col_i": 16, "col_q": 24}
    a_lane = np.zeros(WORDS, dtype=np.int64)
    b_lane = np.zeros(WORDS, dtype=np.int64)
    for r in range(16):
        for c in range(8):
            lane_a, lane_i, lane_q = operands(fold, r, c)
            for kind, lane_b in ((0, lane_i), (1, lane_q)):
                word = address(r, c, kind)
                a_lane[word] = base[lane_a[0]] + lane_a[1]
                b_lane[word] = base[lane_b[0]] + lane_b[1]
    return a_lane, b_lane


LANES = [lane_tables(f) for f in (0, 1)]


# One run from CTRL.RUN = 1 to its stop mark

class Run:
    """Core-input cycle model of one run.

    Cycle o = 0 is the frame 0 mark (sample START_SAMPLE enters).  The valid
    pattern is three cycles in four with cycle 0 valid and cycles o with
    o % 4 == phase invalid.  samples[n] is the 32-bit word of sample n.
    frames lists the configuration of every frame that the stop mark ends.
    """

    def __init__(self, samples, frames, phase):
        if phase not in (1, 2, 3):
            raise ValueError("phase must be 1, 2 or 3")
        self.samples = np.asarray(samples, dtype=np.uint64)
        self.frames = frames
        self.phase = phase

        # Place the marks
        self.first_sweep = []
        sweep = 0
        for frame in frames:
            self.first_sweep.append(sweep)
            sweep += frame.frame_len
        self.stop_sweep = sweep
        self.stop_cycle = SWEEP_CYCLES * sweep
        self.length = self.stop_cycle + SWEEP_CYCLES + FLUSH_CYCLES

        # Valid cycles and sample index per cycle
        o = np.arange(self.length)
        self.valid = ((o % 4) != phase) & (o < self.stop_cycle)
        before = np.concatenate(([0], np.cumsum(self.valid)[:-1]))
        self.sample_index = START_SAMPLE + before

        # Frame of every cycle (configuration switches at the mark)
        self.frame_of = np.zeros(self.length, dtype=np.int64)
        for f, first in enumerate(self.first_sweep):
            self.frame_of[SWEEP_CYCLES * first:] = f

    def sweep_marks(self):
        return set(SWEEP_CYCLES * s for s in range(self.stop_sweep + 1))

    def frame_marks(self):
        return set(SWEEP_CYCLES * s for s in self.first_sweep + [self.stop_sweep])

    def taps(self):
        """tap_i and tap_q at R, as (32, length) bit arrays."""
        delays = np.array([f.delays for f in self.frames], dtype=np.int64)
        d = delays[self.frame_of].T
        index_i = self.sample_index[None, :] - BASE_LATENCY - d
        need = int(index_i.max()) + 2
        if need > len(self.samples):
            raise ValueError("run needs %d samples, %d given" % (need, len(self.samples)))
        shift = np.arange(RECEIVERS, dtype=np.uint64)[:, None]
        tap_i = ((self.samples[index_i] >> shift) & 1).astype(np.uint8)
        tap_q = ((self.samples[index_i + 1] >> shift) & 1).astype(np.uint8)
        tap_i[:, ~self.valid] = 0
        tap_q[:, ~self.valid] = 0
        return tap_i, tap_q

    def frame_range(self, f):
        start = SWEEP_CYCLES * self.first_sweep[f]
        if f + 1 < len(self.frames):
            return start, SWEEP_CYCLES * self.first_sweep[f + 1]
        return start, self.length

    def tile_lanes(self, tile, tap_i, tap_q):
        """The tile's 32 port lanes (row 0-15, col_i 16-23, col_q 24-31) per cycle."""
        both = np.concatenate((tap_i, tap_q))
        lanes = np.zeros((32, self.length), dtype=np.uint8)
        for f, frame in enumerate(self.frames):
            source = [(code >> 5) * RECEIVERS + (code & 0x1F) for code in frame.row_sel[tile]]
            source += list(frame.col_sel[tile])
            source += [RECEIVERS + rx for rx in frame.col_sel[tile]]
            start, end = self.frame_range(f)
            if f == 0:
                start = 0
            lanes[:, start:end] = both[source, start:end]
        return lanes

    def words_direct(self, tile, lanes):
        """Integrator words of every frame, from the window rule."""
        a_lane, b_lane = LANES[FOLD[tile]]
        agree = (lanes[a_lane] == lanes[b_lane]) & self.valid[None, :]
        prefix = np.zeros((WORDS, self.length + 1), dtype=np.int32)
        np.cumsum(agree, axis=1, dtype=np.int32, out=prefix[:, 1:])
        offset = 2 * np.arange(WORDS)
        rows = np.arange(WORDS)
        result = []
        for f, frame in enumerate(self.frames):
            lo = SWEEP_CYCLES * (self.first_sweep[f] - 1) + offset
            hi = lo + SWEEP_CYCLES * frame.frame_len
            lo = np.clip(lo, 0, self.length)
            hi = np.clip(hi, 0, self.length)
            counts = prefix[rows, hi].astype(np.int64) - prefix[rows, lo]
            result.append([int(v) & 0xFFFFFFFF for v in counts])
        return result

    def words_tile_model(self, tile, lanes):
        """Integrator words of every frame, from the tile model."""
        model = TileModel(FOLD[tile])
        weights = (1 << np.arange(32)).astype(np.uint64)
        packed = (lanes.astype(np.uint64) * weights[:, None]).sum(axis=0)
        sweeps = self.sweep_marks()
        frames = self.frame_marks()
        result = []
        for o in range(self.length):
            value = int(packed[o])
            done = model.step(value & 0xFFFF, (value >> 16) & 0xFF, (value >> 24) & 0xFF,
                              int(self.valid[o]), int(o in sweeps), int(o in frames))
            if done is not None:
                result.append(done["words"])
        return result[:len(self.frames)]

    def words(self, tiles=range(TILES), engine="direct"):
        """{tile: [frame][word]} for the frames of this run."""
        tap_i, tap_q = self.taps()
        out = {}
        for t in tiles:
            lanes = self.tile_lanes(t, tap_i, tap_q)
            if engine == "tile":
                out[t] = self.words_tile_model(t, lanes)
            else:
                out[t] = self.words_direct(t, lanes)
        return out


# STATUS after each bank swap since reset

def status_marks(runs):
    """Expected STATUS fields after every frame mark that swaps the banks since reset.

    runs is a list of (frames_completed, changed flags per frame) in order.
    Each entry is (count, value, mask), with RUNNING left out and OVERFLOW
    expected clear.  A run's frame 0 mark swaps nothing and leaves STATUS as it
    was, so a run adds one entry for every frame it completes.
    """
    marks = []
    count = 0
    field_mask = 0xFFFFFFFF & ~STATUS_RUNNING
    for completed, changed in runs:
        for f in range(completed):
            count += 1
            value = count & 0xFFFF
            value |= STATUS_VALID
            if changed[f]:
                value |= STATUS_CHANGED
            if f == 0:
                value |= STATUS_FIRST
            marks.append((count, value, field_mask))
    return marks


# Self-test against the tile model

def selftest():
    rng = np.random.default_rng(7)
    samples = rng.integers(0, 1 << 32, size=6000, dtype=np.uint64)
    regs = Registers()
    first = regs.snapshot()
    regs.write(0x0105, 480)
    regs.write(0x0200, 0x17)
    regs.write(0x0307, 3)
    regs.write(0x0232, 0x25)
    second = regs.snapshot()
    first.frame_len = 1
    second.frame_len = 2
    failures = 0
    for phase in (1, 3):
        run = Run(samples, [first, second, second], phase)
        direct = run.words(engine="direct")
        model = run.words(engine="tile")
        for t in range(TILES):
            if direct[t] != model[t]:
                print("FAIL phase %d tile %d: direct and tile model differ" % (phase, t))
                failures += 1
            else:
                print("ok   phase %d tile %d" % (phase, t))
        self_term = direct[2][1][address(8, 0, 0)]
        if self_term != 384 * 2:
            print("FAIL self term %d" % self_term)
            failures += 1
    print("%d failures" % failures)
    return failures


if __name__ == "__main__":
    if "--selftest" in sys.argv[1:]:
        sys.exit(1 if selftest() else 0)
    print("usage: %s --selftest" % sys.argv[0])
