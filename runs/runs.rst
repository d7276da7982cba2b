Runs
====

One row a run that decided something. Slack is setup at the slow corner in
``func`` unless stated; hold is the worst hold slack; area is utilization by the
project's definition (the band's at the chip). Each run has its record beside
this file.

===================  =====  =========  ============  ===========  =====  ============  ========  =====  ========
Run                  Level  Commit     Stage         WNS (ns)     TNS    Hold (ns)     Overflow  DRC    Area
===================  =====  =========  ============  ===========  =====  ============  ========  =====  ========
tile_place_1         tile   4f1b2ac    placement     -1.07        --     --            --        --     --
tile_groute_1        tile   4f1b2ac    global route  +1.319       0      --            0         --     52.2 %
delay_schedule_1     chip   --         model         --           --     --            --        --     --
chip_place_1         chip   8b05160    global route  -11.792      -11.8  -0.496 (*)    0         --     60.3 %
tile_cts_1           tile   a0c2c4b    clock tree    +0.947       0      +0.064 fast   --        --     57.1 %
chip_mutants_1       chip   64ad193    mutants       --           --     --            --        --     --
chip_place_2         chip   a0c2c4b    global route  +0.216       0      --            0         --     59.9 %
clean_place_1 tile   tile   c68844e    global route  +1.051       0      +0.044        0         --     57.2 %
clean_place_1 chip   chip   835f0f4    global route  +0.814       0      -0.381 (*)    0         --     59.9 %
tile_signoff_1       tile   97db8dc+   sign-off      +1.142       0      -0.021 fast   0         0      57.2 %
tile_signoff_2       tile   0f977e4    sign-off      +0.909       0      +0.085        0         0      57.5 %
tile_signoff_3       tile   47c4561    sign-off      +0.637       0      +0.091        0         0      57.4 %
review_cases_1       chip   dbb1279    checks        --           --     --            --        --     --
tile_signoff_4       tile   8308207    sign-off      +0.415       0      +0.091        0         0      56.1 %
chip_place_3         chip   437f965    placement     +0.996       0      --            --        --     59.9 %
chip_groute_3        chip   7d097de    global route  +0.312       0      -0.007 fast   0         --     67.3 %
signoff_1 tile       tile   1b729c8    sign-off      +0.415       0      +0.091        0         0      56.1 %
signoff_1 chip       chip   1b729c8    sign-off      -0.078       -0.15  +0.069 (f)    0         --     68.3 %
signoff_2 chip       chip   053997a    sign-off      +0.159       0      +0.050        0         1      68.2 %
signoff_3 tile       tile   1b729c8    sign-off      +0.415       0      +0.091        0         0      56.1 %
signoff_3 chip       chip   fa090f0    sign-off      +0.249       0      +0.030        0         0      68.4 %
arcs_1               chip   e8ac9eb    repair        --           --     -1.588 (a)    --        --     --
ir_1                 chip   fa090f0    IR drop       --           --     --            --        --     --
fill_timing_1        chip   c49478a    fill timing   -0.281       -0.29  +0.021        --        --     --
fill_timing_2        chip   f6fd1b8    fill timing   +0.077       0      +0.030        --        0      --
signoff_4 tile       tile   22e16b6    sign-off      +0.415       0      +0.091        0         0      56.1 %
signoff_4 chip       chip   22e16b6    sign-off      +0.249       0      +0.030        0         0      68.4 %
release_1_0 tile     tile   3942fed    release       +0.415       0      +0.091        0         0      56.1 %
release_1_0 chip     chip   3942fed    release       +0.249       0      +0.030        0         0      68.4 %
power_1              both   1d8ad61    power         --           --     --            --        --     --
tile_gating_1        tile   9a613b9    clock tree    +0.131       0      +0.063 fast   0         --     58.2 %
signoff_5 tile       tile   ecb5338    sign-off      +0.170       0      +0.093        0         0      58.5 %
signoff_5 chip       chip   ecb5338    sign-off      +0.073       0      +0.032        0         0      68.9 %
release_1_1 tile     tile   49dff0a    release       +0.170       0      +0.093        0         0      58.5 %
release_1_1 chip     chip   49dff0a    release       +0.073       0      +0.032        0         0      68.9 %
eco1_1               chip   --         ECO route     +0.050       0      +0.027 (s)    --        --     69.9 %
eco1_2               chip   e86ec7c    ECO route     +0.048       0      +0.029 (s)    --        --     --
eco1_3               chip   3172238    ECO sign-off  +0.044       0      +0.022        0         0      69.9 %
eco1_4               chip   e31ee24    ECO sign-off  +0.035       0      +0.026        0         0      70.0 %
signoff_6 tile       tile   4c2b740    sign-off      +0.094       0      +0.097        0         0      58.5 %
signoff_6 chip       chip   00cd4e1    sign-off      +0.411       0      +0.034        0         --     68.7 %
signoff_6 ECO        chip   03b700a    ECO route     +0.405       0      +0.032        --        --     69.8 %
signoff_7 chip       chip   a2fa045    sign-off      +0.376       0      +0.034        0         0      68.7 %
fill_timing_3        chip   e590c5d    fill timing   -0.006 (t)   -0.01  +0.035        --        --     --
fill_timing_4        chip   e590c5d    fill timing   +0.028 (t)   0      +0.035        --        --     --
signoff_8 chip       chip   e590c5d    sign-off      +0.376       0      +0.034        0         0      68.7 %
signoff_8 ECO        chip   e590c5d    ECO sign-off  +0.378       0      +0.020        0         0      69.8 %
===================  =====  =========  ============  ===========  =====  ============  ========  =====  ========

(*) with ideal clocks, before a clock tree.

(+) with the routing stages' edits that were committed afterwards in 0f977e4.
DRC is the sign-off deck's marker count.

(a) func hold left by the repair, with preset and clear arcs enabled.

(f) from the flow's own timing at the fast corner; the sign-off run's hold check passed.

(t) each tile alone under the fill over it; fill_timing_3 ran the recipe of
e590c5d with the wide halo's threshold at zero.

(s) in ``shift`` at the fast corner, from the flow's own timing; eco1_1 and eco1_2 have no sign-off figure.
