rtl/lane/hiu_lane_pkg.sv
rtl/lane/hiu_program_pkg.sv
rtl/top/hiu_top_pkg.sv
rtl/common/hiu_clock_gate.sv
rtl/common/hiu_reset_sync.sv
rtl/common/hiu_sram.sv
rtl/common/hiu_sync.sv
rtl/lane/hiu_compare_unit.sv
rtl/lane/hiu_dispatch_port.sv
rtl/lane/hiu_fma.sv
rtl/lane/hiu_fma_add.sv
rtl/lane/hiu_fma_align.sv
rtl/lane/hiu_fma_csa.sv
rtl/lane/hiu_fma_exponent.sv
rtl/lane/hiu_fma_lza.sv
rtl/lane/hiu_fma_multiplier.sv
rtl/lane/hiu_fma_normalize_round.sv
rtl/lane/hiu_lane.sv
rtl/lane/hiu_operand_file.sv
rtl/lane/hiu_program.sv
rtl/lane/hiu_read_port.sv
rtl/lane/hiu_return_unit.sv
rtl/lane/hiu_row_register.sv
rtl/lane/hiu_seed_unit.sv
rtl/lane/hiu_step_counter.sv
rtl/lane/hiu_write_port.sv
rtl/top/hiu_bank.sv
rtl/top/hiu_core_config.sv
rtl/top/hiu_counter.sv
rtl/top/hiu_dispatcher.sv
rtl/top/hiu_hit_engine.sv
rtl/top/hiu_intake.sv
rtl/top/hiu_reset_control.sv
rtl/top/hiu_return_arbiter.sv
rtl/top/hiu_ring_node.sv
rtl/top/hiu_slot_finder.sv
rtl/top/hiu_slot_table.sv
rtl/top/hiu_top.sv
tb/models/ICGx1_ASAP7_75t_L.sv
tb/models/fakeram_256x128.sv
tb/top/hiu_top_tb.sv
