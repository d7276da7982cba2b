#!/usr/bin/env python3
# XCOR chip bench cases

import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import xcor_chip_model as chip  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OUT = os.path.join(ROOT, "tests", "cases", "chip")
GENERATOR = "model/cases_chip.py"

# Bench time base in ps
NS = 1000
US = 1000 * NS
SPI = 40 * NS
CORE = 7500
SAMPLE = 10 * NS
SAMPLE_EDGE0 = 5 * NS
GRID0 = 1 * NS
SWEEP = chip.SWEEP_CYCLES * CORE

# Sample 0 is taken at one of the clk_sample edges FIRST_OFFSET to
# LAST_OFFSET after the last edge of the CTRL.RUN write (edge 0 is the first
# after it), and the invalid core-input cycle of each four is one of three.
# The expected words cover every such alignment, and the bench keeps those
# that match every word read.
#
# No edge before FIRST_OFFSET can take sample 0.  The request toggle needs two
# clk_core edges to cross and the write one more, so FILL begins at least 15 ns
# after the last edge.  The sample reset synchronizer then takes two clk_sample
# edges, and sample 0 is the edge after.  With clk_sample 4 ns after the SPI
# grid, that is edge 4 at the earliest.
FIRST_OFFSET = 4
LAST_OFFSET = 15
OFFSETS = LAST_OFFSET - FIRST_OFFSET + 1
PHASES = (1, 2, 3)
CANDIDATES = OFFSETS * len(PHASES)
NOMINAL_OFFSET = 8
FIFO_DELAY = 40 * NS
UNCERTAINTY = NOMINAL_OFFSET * SAMPLE + 60 * NS
MARGIN = UNCERTAINTY + 450 * NS
RUNNING_DELAY = 150 * NS
LOAD_FREE = 32 * CORE
FETCH_WINDOW = 320 * NS

MAGIC = 0x58434631
FULL = 0xFFFFFFFF
CS_RANDOM = 0xFFFFFFFF

OP_WRITE = 0x01
OP_READ = 0x02
OP_TILE = 0x03
OP_SPAN = 0x04
OP_RAW = 0x05
OP_RESET = 0x06
OP_FIGURE = 0x07
OP_END = 0x0F

FIGURES = {"active_from_ns": 1, "active_to_ns": 2}

WRITE_WORD = 0x02
TILE_BASE = 0x1000
TILES = 4


def sample_time(m):
    return SAMPLE_EDGE0 + SAMPLE * m


def first_sample_after(t):
    m = max(0, (t - SAMPLE_EDGE0) // SAMPLE)
    while sample_time(m) <= t:
        m += 1
    return m


def grid(t):
    """First SPI grid time at or after t."""
    k = max(0, -(-(t - GRID0) // SPI))
    return GRID0 + SPI * k


def xorshift_stream(seed, count):
    state = seed & 0xFFFFFFFF
    out = np.zeros(count, dtype=np.uint64)
    for m in range(count):
        state ^= (state << 13) & 0xFFFFFFFF
        state ^= state >> 17
        state ^= (state << 5) & 0xFFFFFFFF
        out[m] = state
    return out


class PlanError(Exception):
    pass


class RunPlan:
    """One run from its CTRL.RUN write to its stop mark, on nominal times."""

    def __init__(self, case, start, frame_lens, label):
        self.label = label
        self.start = start
        self.frame_lens = list(frame_lens)
        self.m_first = first_sample_after(start)
        self.mark0 = sample_time(self.m_first + NOMINAL_OFFSET + chip.START_SAMPLE) + FIFO_DELAY
        self.stopped = False
        self.cancelled = None
        self.cut = None
        self.configs = []
        self.index = None
        self.epoch = case.epoch

    def mark(self, f):
        return self.mark0 + SWEEP * sum(self.frame_lens[:f])

    def load(self, f):
        if f == 0:
            return self.mark0 - 128 * SAMPLE
        return self.mark(f) - chip.LOAD_LEAD * CORE

    def frames(self):
        return len(self.frame_lens)

    def marks(self):
        if self.cancelled is not None:
            return []
        times = [self.mark(f) for f in range(self.frames() + 1)]
        if self.cut is not None:
            times = [t for t in times if t < self.cut]
        return times

    def loads(self):
        if self.cancelled is not None:
            return []
        times = [self.load(f) for f in range(self.frames() + 1)]
        if self.cut is not None:
            times = [t for t in times if t < self.cut]
        return times

    def running(self, t):
        if t < self.start:
            return False
        if self.cancelled is not None:
            return t < self.cancelled
        end = self.mark(self.frames()) + SWEEP
        if self.cut is not None:
            end = min(end, self.cut)
        return t < end

    def transitions(self):
        times = [self.start + RUNNING_DELAY]
        if self.cancelled is not None:
            times.append(self.cancelled)
        elif self.cut is None:
            times.append(self.mark(self.frames()) + SWEEP)
        return times


class Case:
    def __init__(self, name, seed, release=200 * NS):
        self.name = name
        self.seed = seed
        self.items = []
        self.t = grid(release + 400 * NS)
        self.release = release
        self.runs = []
        self.resets = []
        self.epoch = 0
        self.rows = {}
        self.row_list = []

    # Host transactions

    def go(self, t):
        self.t = max(self.t, grid(t))

    def pause(self, ps):
        self.go(self.t + ps)

    def _transaction(self, edges, kind, **fields):
        t0 = self.t
        item = dict(kind=kind, t0=t0, edges=edges, epoch=self.epoch, **fields)
        self.items.append(item)
        self.t = t0 + SPI * (edges + 1)
        return item

    def edge(self, item, k):
        return item["t0"] + SPI * k

    def write(self, addr, values, cs_end=CS_RANDOM, cut=0, complete_at=None, near_load=False):
        if isinstance(values, int):
            values = [values]
        if complete_at is not None:
            start = complete_at - SPI * 56
            start = GRID0 + SPI * ((start - GRID0) // SPI)
            if start < self.t:
                raise PlanError("%s: write to 0x%04x cannot complete at %d" % (self.name, addr, complete_at))
            self.t = start
        edges = cut if cut else 24 + 32 * len(values)
        item = self._transaction(edges, "write", addr=addr, values=list(values), cs_end=cs_end, cut=cut,
                                 near_load=near_load)
        done = []
        for w in range(len(values)):
            last = 56 + 32 * w
            if last <= edges:
                done.append((self.edge(item, last), addr + w, values[w]))
        item["done"] = done
        return item

    def read(self, addr, count=1, expected=None, mask=FULL, cs_end=CS_RANDOM, cut=0):
        edges = cut if cut else 32 + 32 * count
        item = self._transaction(edges, "read", addr=addr, count=count, expected=expected,
                                 mask=mask, cs_end=cs_end, cut=cut)
        item["fetch"] = [self.edge(item, 24 if k == 0 else 32 * k) for k in range(count)]
        return item

    def status(self):
        return self.read(0x0002, 1, expected="status")

    def status_bits(self, value, mask):
        """STATUS read compared only in mask, for runs that the plan does not time."""
        item = self.read(0x0002, 1, expected="fixed", mask=mask)
        item["values"] = [value]
        return item

    def tile(self, run, frame, tile, addr, count, figure=None):
        item = self.read(TILE_BASE + 256 * tile + addr, count, expected="tile")
        item.update(run=run, frame=frame, tile=tile, word=addr, figure=figure)
        return item

    def span(self, run, frame, tile, addr, count):
        item = self.read(TILE_BASE + 256 * tile + addr, count, expected="span")
        item.update(run=run, frame=frame, tile=tile, word=addr)
        return item

    def figure(self, name, when):
        self.items.append(dict(kind="figure", t0=self.t, name=name, value=when // NS, epoch=self.epoch))

    def raw(self, bits, cs_end=CS_RANDOM):
        return self._transaction(len(bits), "raw", bits=list(bits), cs_end=cs_end)

    def reset(self, assert_at, release_at):
        self.resets.append((assert_at, release_at))
        for run in self.runs:
            if run.epoch == self.epoch and run.cut is None and run.running(assert_at):
                run.cut = assert_at
        self.epoch += 1
        self.t = max(self.t, grid(release_at))

    # Runs

    def start_run(self, frame_lens, label, cs_end=CS_RANDOM):
        item = self.write(0x0001, 1, cs_end=cs_end)
        run = RunPlan(self, item["done"][0][0], frame_lens, label)
        run.index = len(self.runs)
        self.runs.append(run)
        return run

    def stop_run(self, run, complete_at=None):
        if complete_at is None:
            complete_at = self.stop_time(run)
        item = self.write(0x0001, 0, complete_at=complete_at)
        done = item["done"][0][0]
        last = run.frames() - 1
        if not (run.mark(last) + MARGIN <= done <= run.load(last + 1) - MARGIN):
            raise PlanError("%s: stop of %s outside its last frame" % (self.name, run.label))
        run.stopped = True
        return item

    def stop_time(self, run):
        last = run.frames() - 1
        return max(grid(self.t) + SPI * 56, run.mark(last) + MARGIN + SPI)

    def cancel_run(self, run):
        item = self.write(0x0001, 0)
        run.cancelled = item["done"][0][0]
        if run.cancelled > run.mark0 - MARGIN:
            raise PlanError("%s: cancel of %s too late for FILL" % (self.name, run.label))
        return item

    def at_mark(self, run, f, after=MARGIN):
        self.go(run.mark(f) + after)

    def after_idle(self, run, after=MARGIN):
        self.go(run.mark(run.frames()) + SWEEP + after)

    # Plan checks and expected values

    def replay(self):
        events = []
        for k, (assert_at, _) in enumerate(self.resets):
            events.append((assert_at, 0, "reset", k))
        for item in self.items:
            if item["kind"] == "write":
                for when, addr, value in item["done"]:
                    events.append((when, 1, "write", (addr, value, item)))
            if item["kind"] == "read":
                for k, when in enumerate(item["fetch"]):
                    events.append((when, 2, "read", (item, k)))
        for run in self.runs:
            for f, when in enumerate(run.loads()):
                events.append((when, 1, "load", (run, f)))
        events.sort(key=lambda e: (e[0], e[1]))

        regs = chip.Registers()
        changed = False
        for when, _, kind, payload in events:
            if kind == "reset":
                regs.reset()
                changed = False
            elif kind == "write":
                addr, value, _ = payload
                if regs.write(addr, value):
                    changed = True
            elif kind == "load":
                run, f = payload
                config = regs.snapshot()
                config.changed = changed
                changed = False
                run.configs.append(config)
                if f < run.frames() and config.frame_len != run.frame_lens[f]:
                    raise PlanError("%s: %s frame %d loads FRAME_LEN %d, planned %d"
                                    % (self.name, run.label, f, config.frame_len, run.frame_lens[f]))
            elif kind == "read":
                item, k = payload
                if item["expected"] is None:
                    item.setdefault("values", []).append(regs.read(item["addr"] + k))

    def epoch_runs(self, epoch):
        return [r for r in self.runs if r.epoch == epoch and r.cancelled is None]

    def mark_list(self, epoch):
        """(time, run, index) of every frame mark of an epoch, in order."""
        marks = []
        for run in self.epoch_runs(epoch):
            for f, when in enumerate(run.marks()):
                marks.append((when, run, f))
        marks.sort(key=lambda m: m[0])
        return marks

    def swap_list(self, epoch):
        """The frame marks of an epoch that swap the banks: all but each run's frame 0 mark."""
        return [m for m in self.mark_list(epoch) if m[2] > 0]

    def status_at(self, epoch, when):
        marks = self.swap_list(epoch)
        runs = []
        for run in self.epoch_runs(epoch):
            completed = len(run.marks()) - 1
            runs.append((completed, [c.changed for c in run.configs[:max(completed, 0)]]))
        table = chip.status_marks(runs)
        count = sum(1 for m in marks if m[0] < when)
        if count == 0:
            value, mask = 0, FULL
        else:
            _, value, mask = table[count - 1]
            mask |= chip.STATUS_RUNNING
        if any(r.running(when) for r in self.runs if r.epoch == epoch):
            value |= chip.STATUS_RUNNING
        return value, mask, count

    def check_times(self):
        for run in self.runs:
            if not (run.stopped or run.cancelled is not None or run.cut is not None):
                raise PlanError("%s: %s is never stopped" % (self.name, run.label))
        marks = [m for e in range(self.epoch + 1) for m in self.mark_list(e)]
        swaps = [m[0] for e in range(self.epoch + 1) for m in self.swap_list(e)]
        loads = [t for r in self.runs for t in r.loads()]
        edges = [t for r in self.runs for t in r.transitions()]

        def away(when, times, what):
            for t in times:
                if abs(when - t) < MARGIN:
                    raise PlanError("%s: %s at %.3f us is %.0f ns from %.3f us"
                                    % (self.name, what, when / US, abs(when - t) / NS, t / US))

        # A write close to a load point must be clear of the interval in which the
        # frame that takes it is free
        def near(when, times, what):
            for t in times:
                if t - LOAD_FREE - UNCERTAINTY < when < t + UNCERTAINTY:
                    raise PlanError("%s: %s at %.3f us is %.0f ns from the load point at %.3f us"
                                    % (self.name, what, when / US, (when - t) / NS, t / US))

        for item in self.items:
            if item["kind"] == "write":
                for when, addr, _ in item["done"]:
                    if item["near_load"]:
                        near(when, loads, "write 0x%04x" % addr)
                    elif addr in (0x0001, 0x0003) or 0x0100 <= addr < 0x0320:
                        away(when, loads, "write 0x%04x" % addr)
                    if addr == 0x0001:
                        away(when, [m[0] for m in marks], "CTRL write")
            if item["kind"] == "read" and item["expected"] in ("status", "tile"):
                for when in item["fetch"]:
                    away(when, swaps, "fetch of 0x%04x" % item["addr"])
                    away(when + FETCH_WINDOW, swaps, "fetch of 0x%04x" % item["addr"])
                    if item["expected"] == "status":
                        away(when, edges, "STATUS fetch")
                        away(when + FETCH_WINDOW, edges, "STATUS fetch")

    def resolve(self):
        """Fill in STATUS values and expectation rows of every read."""
        for item in self.items:
            if item["kind"] != "read":
                continue
            if item["expected"] == "status":
                value, mask, _ = self.status_at(item["epoch"], item["fetch"][0])
                item["values"] = [value]
                item["mask"] = mask
            elif item["expected"] is None and item["addr"] <= 0x0002 < item["addr"] + item["count"]:
                k = 0x0002 - item["addr"]
                value, mask, _ = self.status_at(item["epoch"], item["fetch"][k])
                if mask != FULL and item["mask"] != 0:
                    raise PlanError("%s: STATUS in a burst needs all its bits known" % self.name)
                item["values"][k] = value
            elif item["expected"] in ("tile", "span"):
                run = item["run"]
                marks = self.swap_list(item["epoch"])
                wanted = [m for m in marks if m[1] is run and m[2] == item["frame"] + 1]
                if not wanted:
                    raise PlanError("%s: %s frame %d is never completed" % (self.name, run.label, item["frame"]))
                first = item["fetch"][0]
                last = item["fetch"][-1]
                current = [m for m in marks if m[0] < first]
                if not current or current[-1][1] is not run or current[-1][2] != item["frame"] + 1:
                    raise PlanError("%s: read of %s frame %d at %.3f us sees another frame"
                                    % (self.name, run.label, item["frame"], first / US))
                frames = [item["frame"]]
                if item["expected"] == "tile" and any(first < m[0] < last + FETCH_WINDOW for m in marks):
                    raise PlanError("%s: a frame mark falls inside a tile read at %.3f us" % (self.name, first / US))
                if item["expected"] == "span":
                    crossing = [m for m in marks if first < m[0] < last + FETCH_WINDOW]
                    if len(crossing) != 1 or crossing[0][1] is not run:
                        raise PlanError("%s: span read must cross one mark" % self.name)
                    if item["word"] < 8:
                        raise PlanError("%s: span read of early words" % self.name)
                    frames.append(item["frame"] + 1)
                    split = sum(1 for f in item["fetch"] if f + 190 * NS < crossing[0][0])
                    item["split"] = (max(0, split - 1), min(item["count"], split + 1))
                item["rows"] = []
                for frame in frames:
                    rows = []
                    for k in range(item["count"]):
                        offset = item["addr"] - TILE_BASE + k
                        if offset >= TILES * 256:
                            raise PlanError("%s: tile read beyond the last tile" % self.name)
                        rows.append(self.row(run, frame, offset >> 8, offset & 0xFF))
                    item["rows"].append(rows[0])
                    if rows != list(range(rows[0], rows[0] + item["count"])):
                        raise PlanError("rows not consecutive")

    def row(self, run, frame, tile, word):
        key = (run.index, frame, tile, word)
        if key not in self.rows:
            self.rows[key] = len(self.row_list)
            self.row_list.append(key)
        return self.rows[key]

    # Model

    def end_time(self):
        return self.t + 2 * US

    def expectations(self, stream, cross_check=True):
        """Expected words of every row for every candidate alignment."""
        table = np.zeros((len(self.row_list), CANDIDATES), dtype=np.int64)
        by_run = {}
        for r, key in enumerate(self.row_list):
            by_run.setdefault(key[0], []).append((r, key))
        for index, rows in sorted(by_run.items()):
            run = self.runs[index]
            frames = run.configs[:len(run.marks()) - 1]
            tiles = sorted(set(key[2] for _, key in rows))
            for k in range(OFFSETS):
                j = FIRST_OFFSET + k
                samples = stream[run.m_first + j:]
                for p, phase in enumerate(PHASES):
                    model = chip.Run(samples, frames, phase)
                    words = model.words(tiles)
                    if cross_check and j == NOMINAL_OFFSET and phase == PHASES[index % 3]:
                        other = model.words(tiles, engine="tile")
                        if other != words:
                            raise PlanError("%s: tile model disagrees on %s" % (self.name, run.label))
                        print("  %s: tile model agrees on %s (%d tiles)" % (self.name, run.label, len(tiles)))
                    for r, key in rows:
                        table[r, k * len(PHASES) + p] = words[key[2]][key[1]][key[3]]
        return table

    # Output

    def encode(self):
        words = []
        for item in self.items:
            t0 = item["t0"]
            if item["kind"] == "write":
                n = len(item["values"])
                words += [OP_WRITE << 24 | n, t0, item["addr"], item["cs_end"], item["cut"]]
                words += item["values"]
            elif item["kind"] == "figure":
                words += [OP_FIGURE << 24 | FIGURES[item["name"]], item["value"]]
            elif item["kind"] == "raw":
                bits = item["bits"]
                packed = []
                for k in range(0, len(bits), 32):
                    chunk = bits[k:k + 32] + [0] * (32 - len(bits[k:k + 32]))
                    value = 0
                    for b in chunk:
                        value = value << 1 | b
                    packed.append(value)
                words += [OP_RAW << 24 | len(bits), t0, item["cs_end"]] + packed
            elif item["expected"] in ("tile", "span"):
                run = item["run"]
                if item["expected"] == "tile":
                    figure = 0
                    if item["figure"] is not None:
                        word, frame_len = item["figure"]
                        figure = 1 << 31 | frame_len << 8 | word
                    words += [OP_TILE << 24 | item["count"], t0, item["addr"], run.index, item["rows"][0], figure]
                else:
                    low, high = item["split"]
                    words += [OP_SPAN << 24 | item["count"], t0, item["addr"], run.index,
                              item["rows"][0], item["rows"][1], low, high]
            else:
                values = item["values"]
                complete = item["count"] if not item["cut"] else max(0, (item["cut"] - 32) // 32)
                words += [OP_READ << 24 | complete, t0, item["addr"], item["mask"], item["cs_end"], item["cut"]]
                words += values[:complete]
        for assert_at, release_at in self.resets:
            words += [OP_RESET << 24, assert_at, release_at]
        words += [OP_END << 24, self.end_time()]
        header = [MAGIC, CANDIDATES, len(self.runs), self.end_time(), self.seed, self.release, len(self.row_list),
                  FIRST_OFFSET]
        return header + words

    def emit(self, cross_check=True):
        self.replay()
        self.check_times()
        self.resolve()
        count = first_sample_after(self.end_time()) + 64
        stream = xorshift_stream(self.seed, count)
        table = self.expectations(stream, cross_check)
        words = self.encode()
        os.makedirs(OUT, exist_ok=True)
        with open(os.path.join(OUT, self.name + ".hex"), "w") as f:
            f.write("// generated by %s, do not edit\n" % GENERATOR)
            for w in words:
                f.write("%08x\n" % (w & 0xFFFFFFFF))
        with open(os.path.join(OUT, self.name + "_expect.hex"), "w") as f:
            f.write("// generated by %s, do not edit\n" % GENERATOR)
            for row in table:
                f.write(" ".join("%08x" % (int(v) & 0xFFFFFFFF) for v in row) + "\n")
        print("%s: %d ops words, %d rows, %.1f us" % (self.name, len(words), len(self.row_list), self.end_time() / US))


# Helpers for scenarios

def bits_of(value, width):
    return [(value >> (width - 1 - k)) & 1 for k in range(width)]


def write_bits(addr, values):
    bits = bits_of(WRITE_WORD, 8) + bits_of(addr, 16)
    for v in values:
        bits += bits_of(v, 32)
    return bits


def read_all_tiles(case, run, frame, picks):
    for tile, word, count in picks:
        case.tile(run, frame, tile, word, count)


# Register blocks by name, as (first address, words)
BLOCKS = {"delay": (0x0100, 32), "row": (0x0200, 64), "col": (0x0300, 32)}


def read_blocks(case, *names):
    for name in names:
        addr, count = BLOCKS[name]
        case.read(addr, count)


# Scenarios

def workload():
    case = Case("workload", 0x1F2E3D4C)
    case.write(0x0003, 8)
    run = case.start_run([8] * 6, "run")
    case.figure("active_from_ns", run.mark(0))

    # Frame 0, with a word cut by spi_cs_n and the transaction right after it
    case.at_mark(run, 0)
    case.status()
    case.write(0x0110, 0x1E0, cut=24 + 20, cs_end=1)
    case.write(0x0001, 1)
    case.read(0x0110)

    # Frames 2 to 5 read the previous frame
    case.at_mark(run, 2)
    case.status()
    case.tile(run, 1, 2, 16, 12, figure=(0, 8))
    case.status()
    case.at_mark(run, 3)
    case.status()
    case.tile(run, 2, 0, 240, 12)
    case.status()
    case.at_mark(run, 4)
    case.status()
    case.tile(run, 3, 1, 0, 12)
    case.status()
    case.at_mark(run, 5)
    case.status()
    case.tile(run, 4, 3, 100, 12)
    case.status()
    case.stop_run(run)

    case.figure("active_to_ns", run.mark(6))

    # Last frame after the stop, every word of the four tiles in one burst
    case.after_idle(run)
    case.status()
    case.tile(run, 5, 0, 0, TILES * 256)
    case.status()
    case.write(TILE_BASE + 256 * 2 + 100, 0)
    case.write(0x0002, FULL)
    case.tile(run, 5, 2, 100, 1)
    case.status()
    return case


def spi():
    case = Case("spi", 0x0BADCAFE)

    # Reset values
    case.read(0x0000, 4)
    case.read(0x020E, 4)
    case.read(0x022E, 4)
    case.read(0x0300, 2)
    case.read(0x031E, 2)
    case.read(0x0100, 2)
    case.read(0x011E, 2)

    # Single words with spi_cs_n rising 0 ns and 18 ns after the last edge
    case.write(0x0003, 0x000ABCDE, cs_end=1)
    case.read(0x0003)
    case.write(0x0105, 421, cs_end=18 * NS)
    case.write(0x0106, 0x0AA, cs_end=1)
    case.write(0x0207, 0x25, cs_end=18 * NS)
    case.read(0x0105, 2)
    case.read(0x0207)

    # Bursts cut in their third word
    case.write(0x0108, [100, 200, 300], cut=24 + 64 + 31)
    case.read(0x0108, 3)
    case.write(0x0210, [0x3A, 0x1B, 0x2C], cut=24 + 64 + 1, cs_end=18 * NS)
    case.read(0x0210, 3)
    case.write(0x0308, [3, 4, 5, 6], cut=24 + 64 + 16, cs_end=1)
    case.read(0x0308, 4)

    # Cut words and the transaction right after
    case.write(0x0003, 0x1234, cut=24 + 16, cs_end=1)
    case.write(0x030B, 7, cs_end=1)
    case.read(0x0003)
    case.read(0x030B)
    case.read(0x0000, 2, cut=32 + 32 + 12, cs_end=1)
    case.read(0x0003)
    case.write(0x0109, [0x55, 0x66], cut=24 + 32, cs_end=18 * NS)
    case.read(0x0109)

    # Unmapped addresses
    for addr, count in ((0x0004, 2), (0x00FF, 1), (0x0120, 1), (0x01FF, 1), (0x0240, 1), (0x02FF, 1),
                        (0x0320, 1), (0x0FFF, 1), (0x1400, 1), (0x8001, 1), (0xFFFF, 1)):
        case.read(addr, count)
    for addr, value in ((0x0120, 0x1FF), (0x0240, 0x3F), (0x0320, 0x1F), (0x0004, FULL), (0x0005, FULL),
                        (0x0007, 5), (0x4001, 1), (0x8003, 9), (0x1103, 0), (0x0000, 0), (0x0002, FULL)):
        case.write(addr, value)
    case.read(0x0000, 4)
    case.read(0x0100)
    case.read(0x0200)
    case.read(0x0300)
    case.read(0x0120)
    case.read(0x0240)
    case.read(0x0004, 2)

    # Stored values and unused bits
    case.write(0x0101, [FULL, 481, 480, 0x1FF])
    case.read(0x0101, 4)
    case.write(0x0225, FULL)
    case.write(0x0315, FULL)
    case.write(0x0001, 0xFFFFFFFE)
    case.read(0x0225)
    case.read(0x0315)
    case.read(0x0001)
    for value in (0, 0x7FFFFF, 0xFF800000, 0x12345678, 0x00800001):
        case.write(0x0003, value)
        case.read(0x0003)

    # Other commands are ignored to the end of the transaction
    case.raw(bits_of(0x06, 8) + bits_of(0x0003, 16) + bits_of(0x0000002A, 32))
    case.raw(bits_of(0x0B, 8) + bits_of(0x0000, 16) + [0] * 40)
    case.raw(bits_of(0x82, 8) + bits_of(0x0101, 16) + bits_of(7, 32))
    case.read(0x0003)
    case.read(0x0101)

    # CTRL.RUN with spi_cs_n rising 0 ns after the last edge, cancelled in FILL
    case.write(0x0003, 1)
    run = case.start_run([1], "fill", cs_end=1)
    case.status()
    case.cancel_run(run)
    case.pause(600 * NS)
    case.status()
    case.pause(8 * US)
    case.status()
    case.read(0x0001)

    # Read back every delay and select register
    read_blocks(case, "delay", "row", "col")
    return case


def resets():
    case = Case("resets", 0x600DF00D)

    # Traffic
    case.write(0x0003, 2)
    case.write(0x0103, 100)
    case.write(0x0212, 0x31)
    case.write(0x0302, 1)
    run = case.start_run([2] * 8, "traffic")
    case.at_mark(run, 2)
    case.status()

    # rst_n pulse inside a tile read that runs on after the release
    item = case.read(TILE_BASE + 300, 3, mask=0)
    case.reset(case.edge(item, 40) + 5 * NS, case.edge(item, 52) + 20 * NS)
    case.read(0x0000)
    case.read(0x0001, 3)
    case.read(0x0103)
    case.read(0x0212)
    case.read(0x0302)

    # First transaction in the spi_sck period after the core reset synchronizer lets go
    case.write(0x0003, 5)
    case.pause(2 * US)
    release = case.t
    case.reset(release - 200 * NS, release)
    case.t = release + SPI
    case.read(0x0000, 4)

    # rst_n released at bit positions of a burst write
    targets = ((1, 0x0001, [1, 0x55]), (8, 0x0003, [7, 9]), (13, 0x011F, [300, 12]),
               (24, 0x023F, [0x01, 0x02]), (40, 0x031F, [0x00, 0x01]), (57, 0x0001, [1, 1]))
    for position, addr, values in targets:
        bits = write_bits(0x0100, [0xFFFFFFFF, 0xFFFFFFFF])[:position] + write_bits(addr, values)
        case.pause(400 * NS)
        item = case.raw(bits)
        release = case.edge(item, position) + 10 * NS
        case.reset(release - 150 * NS, release)
        case.t = item["t0"] + SPI * (len(bits) + 1)
        case.read(0x0001, 3)
        case.read(0x011F)
        case.read(0x023F)
        case.read(0x031F)
        case.read(0x0100)

    # Normal run after the resets
    case.write(0x0003, 1)
    case.write(0x0104, 480)
    again = case.start_run([1, 1], "after reset")
    case.stop_run(again)
    case.after_idle(again)
    case.status()
    case.tile(again, 1, 0, 120, 4)
    case.tile(again, 1, 3, 16, 4)
    case.status()
    read_blocks(case, "delay", "row", "col")
    return case


def delay_change():
    case = Case("delay_change", 0x51DE5ADE)
    case.write(0x0003, 8)
    case.write(0x0118, [480] * 8)

    # Delays of receivers 8 to 23 in frames 1 and 2
    first = []
    second = []
    for k in range(16):
        residue = (2 + 5 * k) % 16
        first.append(464 + residue if k % 2 == 0 else residue + 16 * ((7 * k) % 13))
        residue = (10 + 5 * k) % 16
        second.append(464 + residue if k % 2 == 1 else residue + 16 * ((3 * k) % 11))
    first[14], second[14] = 480, 0
    first[15], second[15] = 0, 480
    first = [min(d, 480) for d in first]
    second = [min(d, 480) for d in second]

    run = case.start_run([8, 8, 12], "run")
    case.at_mark(run, 0)
    case.write(0x0108, first)

    # DELAY[29] completed just after the load point of frame 1 waits for frame 2
    case.write(0x011D, 100, complete_at=run.load(1) + UNCERTAINTY + SPI, near_load=True)
    case.write(0x0003, 12)
    case.at_mark(run, 1)
    case.status()
    case.write(0x0108, second)

    # DELAY[5] completed 32 cycles before the load point of frame 2 is taken by it
    case.write(0x0105, 77, complete_at=run.load(2) - LOAD_FREE - UNCERTAINTY, near_load=True)

    # Frame 1 during frame 2
    case.at_mark(run, 2)
    case.status()
    read_all_tiles(case, run, 1, ((0, 112, 4), (1, 180, 4), (2, 206, 4), (3, 178, 4)))
    case.status()
    case.stop_run(run)

    # Frame 2 after the stop
    case.after_idle(run)
    case.status()
    read_all_tiles(case, run, 2, ((0, 112, 8), (1, 176, 8), (2, 200, 8), (3, 176, 8)))
    case.status()
    read_blocks(case, "delay")
    return case


def select_change():
    case = Case("select_change", 0x5E1EC7ED)
    case.write(0x0003, 16)
    run = case.start_run([16] * 4, "run")

    # Row 0 of tile 0 to receiver 23 from frame 2, with rows 1 to 7 moved too
    case.at_mark(run, 1)
    case.write(0x0200, [0x17, 0x21, 0x1E, 0x05, 0x3A, 0x0C, 0x2F, 0x13])
    case.at_mark(run, 2)
    case.write(0x0300, [5, 30, 2, 23, 11, 0, 27, 8])
    case.status()
    case.tile(run, 1, 0, 224, 16)
    case.tile(run, 1, 0, 0, 16)
    case.status()

    # Every column of tile 0 changed at frame 3
    case.at_mark(run, 3)
    case.status()
    case.tile(run, 2, 0, 224, 16)
    case.tile(run, 2, 0, 0, 16)
    case.status()
    case.stop_run(run)

    # Frame 3 after the stop
    case.after_idle(run)
    case.status()
    case.tile(run, 3, 0, 224, 16)
    case.tile(run, 3, 0, 96, 16)
    read_blocks(case, "row", "col")
    return case


def short_frames():
    case = Case("short_frames", 0x00F5A7E5)
    picks = (((0, 250, 6), (3, 0, 6)), ((1, 0, 6), (2, 250, 6)))
    check = 0
    for epoch in range(2):
        if epoch:
            case.pause(1 * US)
            release = case.t
            case.reset(release - 300 * NS, release)
            case.pause(1 * US)
        case.write(0x0100, [480] * 32)
        for frame_len in ((1, 2) if epoch == 0 else (2, 1)):
            case.write(0x0003, frame_len)
            run = case.start_run([frame_len] * 2, "FRAME_LEN %d epoch %d" % (frame_len, epoch))
            case.stop_run(run)
            case.after_idle(run)
            case.status()
            read_all_tiles(case, run, 1, picks[check % 2])
            case.status()
            check += 1
    read_blocks(case, "delay")
    return case


def swap_readout():
    case = Case("swap_readout", 0x5A4B3C2D)
    case.write(0x0003, 0)
    case.read(0x0003)
    run = case.start_run([1] * 6 + [4] * 3, "run")

    # One-sweep frames from a written 0
    case.at_mark(run, 1)
    case.status()
    case.at_mark(run, 3)
    case.status()
    case.write(0x0003, 4, complete_at=run.mark(5) + 700 * NS)

    # Burst across the swap at the end of frame 7
    fetch_mark = 108 * SPI
    start = run.mark(8) - fetch_mark
    case.go(start - 4 * SPI * 32)
    case.status()
    case.go(start - SPI)
    case.t = GRID0 + SPI * ((start - GRID0) // SPI)
    case.span(run, 6, 1, 100, 8)
    case.status()
    case.stop_run(run)

    # Last frame after the stop
    case.after_idle(run)
    case.write(TILE_BASE + 256 + 50, FULL)
    case.status()
    case.tile(run, 8, 1, 48, 4)
    case.tile(run, 8, 2, 8, 4)
    case.status()
    return case


def sample_reset():
    case = Case("sample_reset", 0x7E57AB1E)
    case.write(0x0003, 4)
    case.write(0x0100, [0, 480, 17, 255, 479, 1, 240, 130])
    case.write(0x0118, [480, 0, 66, 333])
    first = case.start_run([4] * 3, "first")
    case.stop_run(first)

    # Samples keep coming while the sample domain is held in reset
    case.after_idle(first)
    case.status()
    case.tile(first, 2, 3, 16, 4)
    case.pause(20 * US)
    case.status()

    # Restart
    run = case.start_run([4] * 3, "restart")
    case.at_mark(run, 0)
    case.status()
    case.at_mark(run, 1)
    case.status()
    case.tile(run, 0, 2, 16, 4)
    case.status()
    case.at_mark(run, 2)
    case.stop_run(run)
    case.status()
    case.tile(run, 1, 0, 60, 4)
    case.status()
    case.after_idle(run)
    case.status()
    read_all_tiles(case, run, 2, ((1, 200, 4), (3, 40, 4)))
    case.status()
    read_blocks(case, "delay")
    return case


def restart():
    case = Case("restart", 0x2E57A27E)
    case.write(0x0003, 2)
    first = case.start_run([2] * 3, "first")

    # Hold a write to a read-only address over the load point of frame 1
    case.at_mark(first, 0)
    case.write(0x0002, FULL, complete_at=first.load(1))

    # Frame 2 takes a delay change, so the stopped run ends with CHANGED set
    case.at_mark(first, 1)
    case.status()
    case.write(0x0107, 200)
    case.at_mark(first, 2)
    case.status()
    case.stop_run(first)

    # Last frame during the stop sweep and in IDLE
    case.at_mark(first, 3)
    case.status()
    case.tile(first, 2, 0, 0, 3)
    case.after_idle(first)
    case.status()
    case.tile(first, 2, 3, 250, 6)
    case.write(0x0003, 6)

    # Restart, whose frame 0 leaves the first run's last frame and STATUS as they were
    second = case.start_run([6, 6], "second")
    case.pause(1 * US)
    case.status()
    case.go(second.mark(0) - 3 * US)
    case.tile(first, 2, 1, 16, 4)
    case.status()
    case.tile(first, 2, 2, 4, 4)
    case.status()

    # Frame 1's mark brings frame 0 of the restart, flagged FIRST
    case.at_mark(second, 1)
    case.status()
    case.tile(second, 0, 0, 0, 4)
    case.tile(second, 0, 3, 200, 3)
    case.status()
    case.stop_run(second)
    case.after_idle(second)
    case.status()
    case.tile(second, 1, 2, 100, 4)
    case.status()
    return case


def overflow():
    case = Case("overflow", 0x0F10F10F)
    flags = chip.STATUS_RUNNING | chip.STATUS_OVERFLOW

    # Run with clk_core slower than clk_sample (+core_ns=12), so the FIFO fills and drops words
    case.status_bits(0, flags)
    case.write(0x0003, 1)
    case.write(0x0001, 1)
    case.pause(20 * US)
    case.status_bits(flags, flags)

    # OVERFLOW stays set through the stop and is cleared by reset only
    case.write(0x0001, 0)
    case.pause(30 * US)
    case.status_bits(chip.STATUS_OVERFLOW, flags)
    case.pause(1 * US)
    release = case.t
    case.reset(release - 300 * NS, release)
    case.pause(1 * US)
    case.status()
    case.read(0x0001)
    return case


def late_fetch():
    case = Case("late_fetch", 0x1A7EF37C)

    # Run with clk_core at 25 ns (+core_ns=25), so a tile word takes longer than word 0's 8 spi_sck periods
    # Later words of a burst have 32 periods and arrive.
    item = case.read(0xFFFF, 2, expected="fixed")
    item["values"] = [0, chip.ID_VALUE]

    # Leave ID in the core's read register, fetched at the last edge for the word after this one
    item = case.read(0xFFFE, 1, expected="fixed")
    item["values"] = [0]

    # Send zeros for an unfinished tile word, never the stale ID
    item = case.read(TILE_BASE + 256 * 2 + 17, 1, expected="fixed")
    item["values"] = [0]
    return case


def same_receiver():
    case = Case("same_receiver", 0x5A3E0017)
    case.write(0x0003, 8)

    # Rows 0 to 5 of tile 0 on the I tap of receiver 17, which column 1 also takes
    # Cells (0..5, 1) then agree in every valid cycle, so each of their I-I prescalers
    # holds about 384 a sweep, and the sweep registers and group registers carry bit 8.
    case.write(0x0200, [17] * 6)
    run = case.start_run([8] * 3, "run")
    case.at_mark(run, 2)
    case.status()
    case.tile(run, 1, 0, 32, 12)
    case.status()
    case.stop_run(run)

    # Last frame after the stop
    case.after_idle(run)
    case.tile(run, 2, 0, 32, 12)
    case.status()
    return case


SCENARIOS = [workload, spi, resets, delay_change, select_change, short_frames, swap_readout, sample_reset,
             restart, overflow, late_fetch, same_receiver]


def main(argv):
    names = argv[1:]
    cross_check = "--fast" not in names
    names = [n for n in names if not n.startswith("--")]
    for scenario in SCENARIOS:
        if names and scenario.__name__ not in names:
            continue
        case = scenario()
        case.emit(cross_check)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
