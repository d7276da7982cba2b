delay_schedule_1: single-port delay banks cannot refill in time
===============================================================

Before the delay unit's RTL was written, a cycle-level model of one bank (eight
receivers, staggered word phases, writes one cycle after a word completes, reads
three cycles deep, earliest-deadline arbitration) was run against the plan's
single-port ``RM_IHPSG13_1P_256x16_c2_bm_bist`` schedule. The model was a
scratch study and is not kept in the repository. It covered 0 to 480 and back,
240 to 480, 480 to 464, random delays, changes in consecutive frames, and three
valid patterns (fixed 3 in 4, random with at most 3 in any 4 cycles, a 100 MHz
writer with 3 ns of jitter).

==============================  =================  ======================
Configuration                   Lead (cycles)      Trials with misses
==============================  =================  ======================
single port, no delay change    --                 0 of 30
single port, 2 + 2 words        120, 160, 240      100, 93, 92 of 108
single port, up to 6 + 2 words  120, 170           43 to 55 of 60
two ports, 2 + 2 words          120, 160, 240      0 of 108
two ports, 2 + 2 words          60, 80, 100        0 of 90
==============================  =================  ======================

Cause: at d = 480 the word that holds x[n-520] is overwritten before the frame
mark reaches the core input, so the reader has to track the new position while
the old one still feeds the taps. That is one write and two reads per receiver
per 16 samples, 24 accesses in 21.3 core cycles on one port. Fix: each bank is
a two-port ``RM_IHPSG13_2P_256x16_c2_bm_bist`` (design review, finding 10).
The delay unit's RTL was then written for it and passed its own random bench
(384 runs, 0 errors) and the chip bench's ``delay_change`` run.
