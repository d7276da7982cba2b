#!/usr/bin/env python3
# XCOR array tile model

import sys

SWEEP_CYCLES = 512
WORDS = 256
BANK_SETTLE = 16
WORD_MASK = 0xFFFFFFFF

# Bit positions of the lanes in one 32-bit port vector
ROW_BASE = 0
COL_I_BASE = 16
COL_Q_BASE = 24
LANE_BASE = {"row": ROW_BASE, "col_i": COL_I_BASE, "col_q": COL_Q_BASE}


def address(r, c, kind):
    return 32 * c + 2 * r + kind


def cell(addr):
    return (addr >> 1) & 15, addr >> 5, addr & 1


def operands(fold, r, c):
    """Lanes feeding a, b_i and b_q of cell (r, c), as (lane, index) pairs."""
    if fold and r >= 8:
        i = r - 8
        j = c
        if j < i:
            return ("col_i", i), ("col_i", j), ("col_q", j)
        if j > i:
            return ("row", j), ("row", i), ("row", r)
        return ("row", i), ("row", i), ("row", r)
    return ("row", r), ("col_i", c), ("col_q", c)


def lane_bit(lane):
    name, index = lane
    return LANE_BASE[name] + index


def pack_lanes(row, col_i, col_q):
    return (row & 0xFFFF) << ROW_BASE | (col_i & 0xFF) << COL_I_BASE | (col_q & 0xFF) << COL_Q_BASE


class TileModel:
    """One xcor_tile, stepped once per port cycle.

    reset() stands for a port cycle with rst_n low: it advances the cycle
    count and clears the tile, so frames and readout restart from there.
    """

    def __init__(self, fold, prescale_bits=10):
        self.fold = 1 if fold else 0
        self.prescale_bits = prescale_bits
        self.prescale_mask = (1 << prescale_bits) - 1
        self.cycle = 0

        # Build one two-bit mask per prescaler; it agrees when both bits match
        self.masks = []
        for addr in range(WORDS):
            r, c, kind = cell(addr)
            lane_a, lane_i, lane_q = operands(self.fold, r, c)
            lane_b = lane_q if kind else lane_i
            self.masks.append((1 << lane_bit(lane_a)) | (1 << lane_bit(lane_b)))
        self._clear()

    def _clear(self):
        self.counts = [0] * WORDS
        self.sweep_cycle = None
        self.sweep_first = False
        self.words = None
        self.frames = []
        self.frame_starts = []
        self.first_sweeps = []
        self.swaps = []

    def reset(self):
        self.cycle += 1
        self._clear()

    def step(self, row, col_i, col_q, valid, sweep_start, frame_start):
        u = self.cycle
        self.cycle += 1
        finished = None

        if frame_start and not sweep_start:
            raise ValueError("frame_start without sweep_start at cycle %d" % u)

        # Open a sweep, and a frame with it
        if sweep_start:
            if self.sweep_cycle is not None and u - self.sweep_cycle < SWEEP_CYCLES:
                raise ValueError("sweep_start %d cycles after the last one at cycle %d"
                                 % (u - self.sweep_cycle, u))
            if frame_start:
                # Swap banks only at the end of a complete frame
                # A frame_start after a gap starts a frame in the write bank, and
                # the frame that was there is never read.
                swap = self.sweep_cycle is not None and u - self.sweep_cycle == SWEEP_CYCLES
                if swap:
                    finished = {"words": list(self.words), "start_cycle": self.frame_starts[-1],
                                "end_cycle": u}
                    self.frames.append(finished)
                    self.swaps.append((u, len(self.frames) - 1, len(self.frame_starts)))
                self.words = [0] * WORDS
                self.frame_starts.append(u)
                self.first_sweeps.append([None] * WORDS)
                self.sweep_first = True
            else:
                if self.words is None:
                    raise ValueError("sweep_start outside a frame at cycle %d" % u)
                self.sweep_first = False
            self.sweep_cycle = u

        # Capture one prescaler on every second cycle of the sweep
        if self.sweep_cycle is not None:
            offset = u - self.sweep_cycle
            if offset < SWEEP_CYCLES and offset % 2 == 0:
                addr = offset // 2
                value = self.counts[addr] & self.prescale_mask
                self.counts[addr] = 0
                if self.sweep_first:
                    self.words[addr] = value
                    self.first_sweeps[-1][addr] = value
                else:
                    self.words[addr] = (self.words[addr] + value) & WORD_MASK

        # Count this cycle's agreements
        if valid:
            lanes = pack_lanes(row, col_i, col_q)
            counts = self.counts
            for addr, mask in enumerate(self.masks):
                bits = lanes & mask
                if bits == 0 or bits == mask:
                    counts[addr] += 1
        return finished

    def readout_swap(self, u):
        """Index in swaps of the last swap that has settled by port cycle u, or None."""
        settled = [k for k, swap in enumerate(self.swaps) if swap[0] + BANK_SETTLE <= u]
        return settled[-1] if settled else None

    def readout_frame(self, u):
        """Index in frames of the frame a request at port cycle u reads, or None."""
        swap = self.readout_swap(u)
        return None if swap is None else self.swaps[swap][1]

    def readout_choices(self, u, addr):
        """Words a request at port cycle u may return, or None if undefined.

        Call it once the model has been stepped past port cycle u + 15.
        """
        swap = self.readout_swap(u)
        if swap is None:
            return None
        choices = [self.frames[self.swaps[swap][1]]["words"][addr]]

        # Early words of the frame begun at the next swap may already be in the bank being read
        if addr < 8 and swap + 1 < len(self.swaps):
            start, _, begun = self.swaps[swap + 1]
            if start <= u < start + BANK_SETTLE:
                first = self.first_sweeps[begun][addr]
                if first is None:
                    return None
                if first != choices[0]:
                    choices.append(first)
        return choices

    def readout(self, u, addr):
        choices = self.readout_choices(u, addr)
        if choices is None or len(choices) != 1:
            return None
        return choices[0]


# Self-test

def _run(model, cycles, valid=1, lanes=(0, 0, 0), marks=None):
    marks = marks or {}
    results = []
    for _ in range(cycles):
        sweep, frame = marks.get(model.cycle, (0, 0))
        done = model.step(lanes[0], lanes[1], lanes[2], valid, sweep, frame)
        if done:
            results.append(done)
    return results


def _check(name, got, expected):
    if got != expected:
        print("FAIL %s: expected %r, got %r" % (name, expected, got))
        return 1
    print("ok   %s" % name)
    return 0


def selftest():
    failures = 0

    # Check the fold mapping against the plan's table
    failures += _check("square operands", operands(0, 12, 3), (("row", 12), ("col_i", 3), ("col_q", 3)))
    failures += _check("fold j<i", operands(1, 13, 2), (("col_i", 5), ("col_i", 2), ("col_q", 2)))
    failures += _check("fold j>i", operands(1, 9, 6), (("row", 6), ("row", 1), ("row", 9)))
    failures += _check("fold self", operands(1, 11, 3), (("row", 3), ("row", 3), ("row", 11)))
    failures += _check("address", address(15, 7, 1), 255)

    # Count valid cycles in the fold self terms over two one-sweep frames
    model = TileModel(fold=1)
    marks = {0: (1, 1), 512: (1, 1), 1024: (1, 1)}
    valid_pattern = [1 if u % 4 else 0 for u in range(1100)]
    frames = []
    for u in range(1100):
        sweep, frame = marks.get(u, (0, 0))
        done = model.step(0x1234, 0x5A, 0xC3, valid_pattern[u], sweep, frame)
        if done:
            frames.append(done)
    self_terms = [address(8 + i, i, 0) for i in range(8)]
    second = frames[1]["words"]
    expected = [sum(valid_pattern[2 * a:512 + 2 * a]) for a in self_terms]
    failures += _check("self terms count valid cycles", [second[a] for a in self_terms], expected)
    failures += _check("self terms are 384", expected, [384] * 8)

    # Split one pulse at the capture edge of word 5 (port cycle U+10)
    for pulse, frame_of_pulse in ((9, 1), (10, 2)):
        model = TileModel(fold=0)
        frames = []
        for u in range(1600):
            sweep, frame = {0: (1, 1), 512: (1, 1), 1024: (1, 1), 1536: (1, 1)}.get(u, (0, 0))
            valid = 1 if u == 512 + pulse else 0
            done = model.step(0, 0, 0, valid, sweep, frame)
            if done:
                frames.append(done)
        counts = [frames[k]["words"][5] for k in range(3)]
        expected = [0, 0, 0]
        expected[frame_of_pulse] = 1
        failures += _check("pulse at U+%d lands in frame %d" % (pulse, frame_of_pulse), counts, expected)
        failures += _check("pulse at U+%d, word 4 in frame 2" % pulse, frames[2]["words"][4], 1)
        failures += _check("pulse at U+%d, word 6 in frame 1" % pulse, frames[1]["words"][6], 1)

    # Initialise on the first sweep of a frame, accumulate on later sweeps
    model = TileModel(fold=0)
    marks = {0: (1, 1), 512: (1, 0), 1024: (1, 1), 1536: (1, 0), 2048: (1, 1)}
    frames = _run(model, 2100, valid=1, marks=marks)
    failures += _check("two-sweep frame 0 word 0", frames[0]["words"][0], 512)
    failures += _check("two-sweep frame 0 word 255", frames[0]["words"][255], 512 + 510)
    failures += _check("first sweep initialises frame 1", set(frames[1]["words"]), {1024})
    failures += _check("frame end cycles", [f["end_cycle"] for f in frames], [1024, 2048])

    # Find the readout bank around a frame boundary
    failures += _check("readout undefined before two frames", model.readout(1030, 20), None)
    failures += _check("readout of frame 0", model.readout(1040, 20), 512 + 40)
    failures += _check("readout before settling", model.readout(2063, 20), 512 + 40)
    failures += _check("readout after settling", model.readout(2064, 20), 1024)
    failures += _check("early word may be new", model.readout_choices(2050, 3), [512 + 6, 512])
    failures += _check("early word order free", model.readout(2050, 3), None)

    # Keep the last complete frame readable through a restart's frame 0
    model = TileModel(fold=0)
    marks = {0: (1, 1), 512: (1, 1), 1024: (1, 1), 2000: (1, 1), 2512: (1, 1), 3024: (1, 1)}
    frames = []
    for u in range(3100):
        sweep, frame = marks.get(u, (0, 0))
        done = model.step(0, 0, 0, 1 if u < 300 or u >= 2000 else 0, sweep, frame)
        if done:
            frames.append(done)
    failures += _check("stop sweep frame never completes", [f["end_cycle"] for f in frames], [512, 1024, 2512, 3024])
    failures += _check("restart frame 0 starts no swap", [s[0] for s in model.swaps], [512, 1024, 2512, 3024])
    last = frames[1]["words"]
    failures += _check("last frame during the stop sweep", model.readout(1100, 20), last[20])
    failures += _check("last frame in frame 0 of the restart", model.readout(2100, 20), last[20])
    failures += _check("last frame before frame 1 settles", model.readout(2527, 20), last[20])
    failures += _check("restart frame 0 after frame 1 settles", model.readout(2528, 20), frames[2]["words"][20])
    failures += _check("restart frame 0 window", frames[2]["start_cycle"], 2000)
    failures += _check("early word at frame 1 of the restart", model.readout_choices(2512, 2), [296, 512])
    failures += _check("no early word at frame 0 of the restart", model.readout_choices(2000, 2), [last[2]])

    # Start no swap one cycle after a sweep would have ended
    model = TileModel(fold=0)
    marks = {0: (1, 1), 512: (1, 1), 1025: (1, 1), 1537: (1, 1)}
    frames = _run(model, 1600, valid=1, marks=marks)
    failures += _check("late frame_start starts no swap", [s[0] for s in model.swaps], [512, 1537])
    failures += _check("late frame_start keeps frame 0", model.readout(1100, 7), frames[0]["words"][7])

    # Count from reset before the first sweep
    model = TileModel(fold=0)
    for _ in range(5):
        model.reset()
    marks = {105: (1, 1), 617: (1, 1), 1129: (1, 1)}
    frames = _run(model, 1130, valid=1, marks=marks)
    failures += _check("first sweep counts from reset", (frames[0]["words"][0], frames[0]["words"][255]),
                       (100, 100 + 510))

    print("%d failures" % failures)
    return failures


if __name__ == "__main__":
    if "--selftest" in sys.argv[1:]:
        sys.exit(1 if selftest() else 0)
    print("usage: %s --selftest" % sys.argv[0])
