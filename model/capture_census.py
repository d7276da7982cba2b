#!/usr/bin/env python3
# Captures without tap_valid or agreement in the tile cases

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cases_tile  # noqa: E402
from xcor_tile_model import SWEEP_CYCLES, TileModel, pack_lanes  # noqa: E402


class CensusModel(TileModel):
    """Tile model that notes how each capture restarts its prescaler.

    A capture restarts the count with the same cycle's sample. That sample shows
    in the word of the frame that holds the prescaler's next capture, so each
    restart is filed under that frame and address.
    """

    def _clear(self):
        super()._clear()
        self.restarts = {}
        self.filed = []

    def step(self, row, col_i, col_q, valid, sweep_start, frame_start):
        finished = super().step(row, col_i, col_q, valid, sweep_start, frame_start)
        offset = self.cycle - 1 - self.sweep_cycle if self.sweep_cycle is not None else None
        if offset is not None and offset < SWEEP_CYCLES and offset % 2 == 0:
            addr = offset // 2
            frame = len(self.frames)
            if addr in self.restarts:
                self.filed.append((frame, addr, self.restarts[addr]))
            bits = pack_lanes(row, col_i, col_q) & self.masks[addr]
            if not valid:
                self.restarts[addr] = "without tap_valid"
            elif bits not in (0, self.masks[addr]):
                self.restarts[addr] = "without agreement"
            else:
                self.restarts[addr] = "with agreement"
        return finished


def main():
    cases_tile.TileModel = CensusModel
    print("%-13s %28s %28s" % ("case", "without tap_valid (exact)", "without agreement (exact)"))
    for case in cases_tile.CASES:
        program = case()
        interpreter = cases_tile.Interpreter(program).run()
        exact = {(request["frame"], request["addr"]) for request in interpreter.requests
                 if request["choices"] is not None and len(request["choices"]) == 1}
        totals = {}
        for frame, addr, kind in interpreter.model.filed:
            seen, read = totals.get(kind, (0, 0))
            totals[kind] = (seen + 1, read + ((frame, addr) in exact))
        invalid = totals.get("without tap_valid", (0, 0))
        disagree = totals.get("without agreement", (0, 0))
        print("%-13s %20d (%5d) %20d (%5d)" % (program.name, invalid[0], invalid[1], disagree[0], disagree[1]))


if __name__ == "__main__":
    main()
