# Faulty netlists for the four-state reset simulation

The self-test of the four-state reset simulation needs a netlist in which one control flop stays unknown after reset. No such netlist is kept here. It is written at run time from the netlist under test, so that it always matches the current implementation.

The faulty copy ties the RESET_B pin of exactly one flop to logic 1. Both flops hold their value while idle, so they keep the unknown start value of the simulation.

| Level | Flop | Where the unknown shows |
|---|---|---|
| Tile | `rd_data[0]_reg` | `rd_data[0]` from the first checked cycle |
| Chip | `u_frame_timer.state[1]_reg` | `sweep_start` and `frame_start` at every tile's pins about 20 core cycles after reset is released |

You can choose other flops with the make variables `FOURSTATE_TILE_FAULT` and `FOURSTATE_CHIP_FAULT`. The self-test passes only if the testbench reports unknown bits on the faulty copy. A missing instance, a compile error or a simulator error fails it.
