# hiu_top release 2.2, read after either mode's hiu_top SDC

set core_period 952
if {[info exists ::env(HIU_CORE_PERIOD_PS)]} { set core_period $::env(HIU_CORE_PERIOD_PS) }

# Crossing from core_clk to ring_clk
# The snapshot's idle bit (spare flop r03c01) is held with the rest of the
# word, and the ring node's copy (spare flop r03c00) takes it at the same
# capture as the counters, so it gets their bound and no hold check.
set idle_capture [get_pins spare_r03c00_flop/D]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to $idle_capture
set_false_path -hold -from [get_clocks core_clk] -to $idle_capture
