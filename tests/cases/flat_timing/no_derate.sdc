# Chip constraints without on-chip variation
source sdc/xcor_chip.sdc
set_timing_derate -early 1.0
set_timing_derate -late 1.0
