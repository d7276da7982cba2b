signoff_7: the chip with its capacitance violator buffered
==========================================================

Run signoff_6's chip failed the sign-off command's ``electrical`` check on
two nets of the delay unit. ``u_delay.g_bank[0].u_bank.g_slot[0].u_slot.write_word[2]_reg/Q``
drove 334.9 fF against its 300 fF limit at the slow corner, over since
routing, because the chip's first ECO step buffered only the timer's slew
violators. Three pins of the net that ``_21987_`` drives had 2.546 ns of slew
against 2.507 ns, left by that step's reroute. The ECO steps now buffer
capacitance violators as well, and the sizing step buffers the violators
that the first step's reroute left (commit a2fa045).

Build
-----

``make chip-gds`` ran from the first ECO step on a copy of signoff_6's chip
(the earlier stages' inputs were unchanged), with CHIP_THREADS=8:

==============  ========  ===================================================
Stage           Time      Result
==============  ========  ===================================================
9_eco           797 s     2 nets buffered (``read_addr[6]`` for slew,
                          ``write_word[2]`` for capacitance), 10 slow wires
9_eco_size      382 s     1 net buffered (``_04984_``, driven by ``_21987_``)
9_eco_shift     371 s     shift slow hold -0.062 to +0.037 ns
6_final         19 s      func slow +0.376 ns setup, fast +0.034 ns hold;
                          shift +0.037 ns hold (flow)
==============  ========  ===================================================

On the final database the flow's own ``report_check_types`` at the slow
corner lists no slew or capacitance violator outside the pad cells, whose
board-facing pins the chip's sign-off settings judge by their own rule.

Sign-off
--------

``make signoff-chip THREADS=10 SIGNOFF_FLAGS=--record`` ended::

    PASS  electrical   19 of 19 items passed
    PASS  drc          3 of 3 items passed, 2591 s
    PASS  mutants      2 of 2 items passed, 4392 s
    SIGNOFF PASS xcor_chip: 30 passed; not applicable: frozen, rebuilt, faults, record

==================  ==============  ==============  ==============
Figure              release_1_1     signoff_6       signoff_7
==================  ==============  ==============  ==============
setup (ns)          +0.073          +0.411          +0.376
hold (ns)           +0.032          +0.034          +0.034
electrical          pass            fail (2 nets)   pass
power (mW)          172.60          --              172.78
chip IR, VDD        0.66 %          --              0.71 %
mutants             26/30, 16/20    --              26/30, 16/20
==================  ==============  ==============  ==============

The own checks ran beside the sign-off run (a script with the same steps as
``make signoff-chip-lane``): every tile and chip check and self-test passed
but ``fill-timing``. Flat timing: func slow +0.376 ns setup, +0.034 ns hold
at the fast corner in both modes, +0.153 ns of hold into the tiles (release
1.1's README, on nominal parasitics: +0.134, +0.016 and +0.043 ns). The
extended ``flat-timing-selftest`` failed on all 6 faulty inputs. ``ir-sum``:
VDD 8.608 mV (0.717 %), VSS 5.729 mV (0.477 %). ``chip-check`` met all 7
targets (chains 1,044 to 1,045 flops, 0.10 %). ``antenna-strict`` passed.

``fill-timing`` failed as in signoff_6: the chip with its fill keeps
+0.242 ns of setup and +0.035 ns of hold, but each tile alone under the
fill misses setup at the slow corner (u_tile0 and u_tile3 -0.155 ns, u_tile1
-0.126 ns, u_tile2 -0.123 ns; +0.072 ns without fill). It is listed in
signoff/pending.

ECO 1 on this chip
------------------

``make eco1-gds CHIP_THREADS=3 THREADS=3`` rebuilt the ECO on this chip,
beside the sign-off run. The edit gave the same 813 cells and 8 removed cells
as on signoff_6's chip, and ``crossing.py`` counted 641 release nets with
Metal2 over a new pin (642 there). The route stage reached 0 markers
(1,609 s), both repair stages changed nothing, the antenna stage added 54
diodes (1,114 s), and the final database reads func slow +0.378 ns setup,
func fast +0.032 ns and shift slow +0.020 ns hold, band utilization 69.8 %.
Its sign-off run and own checks were not run.
