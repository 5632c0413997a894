read_db $::env(FLOW)/power_grid.odb
source flow/settings.tcl
read_sdc constraints/brx_wideband.sdc

# flow constraints
# The flow leaves scan_en and test_mode free, so that their nets are buffered and the shift
# and test reset paths are repaired with the rest. The sign-off modes hold them again.
unset_case_analysis [get_ports {scan_en test_mode}]

# high-fanout nets
# The scan enables, resets and load strobes reach thousands of pins. Buffering them by fanout
# first keeps each timing-driven step of the placer from estimating those nets whole.
repair_design -pre_placement

# global placement
# Timing-driven against the wideband mode at ss. The logic fills about a fifth of the free
# core, so a target density of 0.5 keeps each unit compact without crowding the channels.
# Nets are weighted by timing once, at 45% overflow: each weighting repairs the whole design,
# which takes about ten minutes here.
global_placement -timing_driven -timing_driven_net_reweight_overflow 45 -density 0.5 \
    -pad_left 1 -pad_right 1

write_db $::env(FLOW)/global_place.odb
