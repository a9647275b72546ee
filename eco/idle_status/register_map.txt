# Used spare flops and the patched RTL's registers that they hold, by the
# names that synthesis gives those registers
spare_r03c06_flop  slots_free_q$_SDFF_PP0_
spare_r03c01_flop  u_core_config.snapshot_q[97]$_DFFE_PP_
spare_r03c00_flop  u_ring_node.idle_q$_DFFE_PP_
