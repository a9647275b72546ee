# Netlist change of releases 2.2 and 2.3, in spare cells
#
# One pin a line: INSTANCE PIN NET. INSTANCE is a spare cell, reg:NAME for
# the register that synthesis named NAME, or gate:NET+NET+... for the one
# gate with an input on each of those nets (cell:PATTERN keeps only cells of
# a matching master). NET is qn:NAME or d:NAME for the net on that
# register's (or spare flop's) QN or D pin in release 2.1, a tie net of the
# cell's group, or a new net (eco_*). Every input of a used gate is listed,
# tied ones too. The registers are found by name, so the list serves both
# grades. Lines 'net NET' name the change's nets, at the end.
#
# Release 2.2: CONTROL.idle and ID revision 2

# Bank 0 at 255 free slots: bits 7:0 all ones
spare_r03c07_nor0   A   qn:g_bank[0].u_bank.u_slot_table.free_count_q[0]
spare_r03c07_nor0   B   qn:g_bank[0].u_bank.u_slot_table.free_count_q[1]
spare_r03c07_nor0   Y   eco_idle_bank0_bits01
spare_r03c07_nor1   A   qn:g_bank[0].u_bank.u_slot_table.free_count_q[2]
spare_r03c07_nor1   B   qn:g_bank[0].u_bank.u_slot_table.free_count_q[3]
spare_r03c07_nor1   Y   eco_idle_bank0_bits23
spare_r03c07_nand0  A   eco_idle_bank0_bits01
spare_r03c07_nand0  B   eco_idle_bank0_bits23
spare_r03c07_nand0  Y   eco_idle_bank0_low_n
spare_r02c07_nor0   A   qn:g_bank[0].u_bank.u_slot_table.free_count_q[4]
spare_r02c07_nor0   B   qn:g_bank[0].u_bank.u_slot_table.free_count_q[5]
spare_r02c07_nor0   Y   eco_idle_bank0_bits45
spare_r02c07_nor1   A   qn:g_bank[0].u_bank.u_slot_table.free_count_q[6]
spare_r02c07_nor1   B   qn:g_bank[0].u_bank.u_slot_table.free_count_q[7]
spare_r02c07_nor1   Y   eco_idle_bank0_bits67
spare_r02c07_nand0  A   eco_idle_bank0_bits45
spare_r02c07_nand0  B   eco_idle_bank0_bits67
spare_r02c07_nand0  Y   eco_idle_bank0_high_n
spare_r03c06_nor0   A   eco_idle_bank0_low_n
spare_r03c06_nor0   B   eco_idle_bank0_high_n
spare_r03c06_nor0   Y   eco_idle_bank0_255

# Bank 1 at 255 free slots
spare_r03c08_nor0   A   qn:g_bank[1].u_bank.u_slot_table.free_count_q[0]
spare_r03c08_nor0   B   qn:g_bank[1].u_bank.u_slot_table.free_count_q[1]
spare_r03c08_nor0   Y   eco_idle_bank1_bits01
spare_r03c08_nor1   A   qn:g_bank[1].u_bank.u_slot_table.free_count_q[2]
spare_r03c08_nor1   B   qn:g_bank[1].u_bank.u_slot_table.free_count_q[3]
spare_r03c08_nor1   Y   eco_idle_bank1_bits23
spare_r03c07_nand1  A   eco_idle_bank1_bits01
spare_r03c07_nand1  B   eco_idle_bank1_bits23
spare_r03c07_nand1  Y   eco_idle_bank1_low_n
spare_r02c08_nor0   A   qn:g_bank[1].u_bank.u_slot_table.free_count_q[4]
spare_r02c08_nor0   B   qn:g_bank[1].u_bank.u_slot_table.free_count_q[5]
spare_r02c08_nor0   Y   eco_idle_bank1_bits45
spare_r02c08_nor1   A   qn:g_bank[1].u_bank.u_slot_table.free_count_q[6]
spare_r02c08_nor1   B   qn:g_bank[1].u_bank.u_slot_table.free_count_q[7]
spare_r02c08_nor1   Y   eco_idle_bank1_bits67
spare_r02c08_nand0  A   eco_idle_bank1_bits45
spare_r02c08_nand0  B   eco_idle_bank1_bits67
spare_r02c08_nand0  Y   eco_idle_bank1_high_n_local
spare_r02c08_buf    A   eco_idle_bank1_high_n_local
spare_r02c08_buf    Y   eco_idle_bank1_high_n
spare_r03c06_nor1   A   eco_idle_bank1_low_n
spare_r03c06_nor1   B   eco_idle_bank1_high_n
spare_r03c06_nor1   Y   eco_idle_bank1_255

# One bank full and the other at 255, with a slot reserved: only the
# reserved slot is taken. Registered in the group's flop a cycle ahead of
# the sample. The intake's registers lie beside this group in the 1.2 GHz
# top and about 85 um west of it in the 1.05 GHz top, so each is tapped
# through a spare buffer or inverter pair here or in the next group west.
spare_r03c06_buf    A   qn:u_intake.reserve_valid_q
spare_r03c06_buf    Y   eco_idle_unreserved
spare_r02c06_nor0   A   qn:g_bank[0].u_bank.u_slot_table.free_count_q[8]
spare_r02c06_nor0   B   eco_idle_unreserved
spare_r02c06_nor0   Y   eco_idle_bank0_256
spare_r02c06_nor1   A   qn:g_bank[1].u_bank.u_slot_table.free_count_q[8]
spare_r02c06_nor1   B   eco_idle_unreserved
spare_r02c06_nor1   Y   eco_idle_bank1_256
spare_r03c06_ao22   A1  eco_idle_bank1_256
spare_r03c06_ao22   A2  eco_idle_bank0_255
spare_r03c06_ao22   B1  eco_idle_bank0_256
spare_r03c06_ao22   B2  eco_idle_bank1_255
spare_r03c06_ao22   Y   eco_idle_slots_free
spare_r03c06_flop   D   eco_idle_slots_free

# Sample: a slot reserved and the slots free, no first beat held, req_ready
# low and enable off, driven west along the spine by the group's buffer.
# The enable comes east through the buffer of the group beside it.
spare_r03c05_buf    A   qn:u_intake.expect_second_q
spare_r03c05_buf    Y   eco_idle_no_first_beat
spare_r03c05_inv0   A   qn:u_intake.req_ready_q
spare_r03c05_inv0   Y   eco_idle_ready
spare_r03c05_inv1   A   eco_idle_ready
spare_r03c05_inv1   Y   eco_idle_not_ready
spare_r03c05_nor0   A   eco_idle_unreserved
spare_r03c05_nor0   B   qn:spare_r03c06_flop
spare_r03c05_nor0   Y   eco_idle_reserved_free
spare_r03c05_nand0  A   eco_idle_no_first_beat
spare_r03c05_nand0  B   eco_idle_reserved_free
spare_r03c05_nand0  Y   eco_idle_slots_busy
spare_r03c01_buf    A   qn:u_core_config.config_q[32]
spare_r03c01_buf    Y   eco_idle_disabled
spare_r03c04_nand0  A   eco_idle_disabled
spare_r03c04_nand0  B   eco_idle_not_ready
spare_r03c04_nand0  Y   eco_idle_enabled_or_ready
spare_r03c04_nor0   A   eco_idle_enabled_or_ready
spare_r03c04_nor0   B   eco_idle_slots_busy
spare_r03c04_nor0   Y   eco_idle_sample_local
spare_r03c04_buf    A   eco_idle_sample_local
spare_r03c04_buf    Y   eco_idle_sample

# Snapshot bit 97 in the flop of the group beside the snapshot register,
# loaded with the snapshot. The load is the request register's next state
# while the request is low. That next state comes late in the cycle, so it
# meets the hold mux at its last gate.
spare_r03c01_ao22   A1  qn:u_core_config.snapshot_request_q
spare_r03c01_ao22   A2  eco_idle_sample
spare_r03c01_ao22   B1  spare_r03c01_lo
spare_r03c01_ao22   B2  spare_r03c01_lo
spare_r03c01_ao22   Y   eco_idle_sample_unrequested
spare_r03c02_nand1  A   d:u_core_config.snapshot_request_q
spare_r03c02_nand1  B   qn:u_core_config.snapshot_request_q
spare_r03c02_nand1  Y   eco_idle_load_n
spare_r03c01_inv1   A   qn:spare_r03c01_flop
spare_r03c01_inv1   Y   eco_idle_snapshot
spare_r03c02_ao22   A1  d:u_core_config.snapshot_request_q
spare_r03c02_ao22   A2  eco_idle_sample_unrequested
spare_r03c02_ao22   B1  eco_idle_load_n
spare_r03c02_ao22   B2  eco_idle_snapshot
spare_r03c02_ao22   Y   eco_idle_snapshot_next
spare_r03c01_flop   D   eco_idle_snapshot_next

# Ring node's copy, loaded at every capture and cleared by the node's reset.
# The capture is the acknowledge register's next state while it is low.
spare_r02c02_ao22   A1  d:u_ring_node.snapshot_acknowledge_q
spare_r02c02_ao22   A2  qn:u_ring_node.snapshot_acknowledge_q
spare_r02c02_ao22   B1  spare_r02c02_lo
spare_r02c02_ao22   B2  spare_r02c02_lo
spare_r02c02_ao22   Y   eco_idle_capture
spare_r03c00_inv0   A   eco_idle_capture
spare_r03c00_inv0   Y   eco_idle_capture_n
spare_r03c00_nor0   A   qn:spare_r03c00_flop
spare_r03c00_nor0   B   eco_ring_reset
spare_r03c00_nor0   Y   eco_idle_copy
spare_r03c00_ao22   A1  eco_idle_capture
spare_r03c00_ao22   A2  eco_idle_snapshot
spare_r03c00_ao22   B1  eco_idle_capture_n
spare_r03c00_ao22   B2  eco_idle_copy
spare_r03c00_ao22   Y   eco_idle_copy_next
spare_r03c00_flop   D   eco_idle_copy_next

# Response data beat of a packet for the node. In a data beat the output
# valid register's next state is the beat's own validity.
spare_r02c00_nor0   A   qn:u_ring_node.data_expected_q
spare_r02c00_nor0   B   qn:u_ring_node.packet_for_node_q
spare_r02c00_nor0   Y   eco_idle_data_for_node
spare_r02c00_ao22   A1  d:u_ring_node.out_valid_q
spare_r02c00_ao22   A2  eco_idle_data_for_node
spare_r02c00_ao22   B1  spare_r02c00_lo
spare_r02c00_ao22   B2  spare_r02c00_lo
spare_r02c00_ao22   Y   eco_idle_response

# Address 0 or 1: bits 7:1 zero
spare_r03c01_nand0  A   qn:u_ring_node.packet_address_q[1]
spare_r03c01_nand0  B   qn:u_ring_node.packet_address_q[2]
spare_r03c01_nand0  Y   eco_idle_address12_n
spare_r03c01_nand1  A   qn:u_ring_node.packet_address_q[3]
spare_r03c01_nand1  B   qn:u_ring_node.packet_address_q[4]
spare_r03c01_nand1  Y   eco_idle_address34_n
spare_r03c01_nor1   A   eco_idle_address12_n
spare_r03c01_nor1   B   eco_idle_address34_n
spare_r03c01_nor1   Y   eco_idle_address1to4_zero
spare_r02c01_nand0  A   qn:u_ring_node.packet_address_q[5]
spare_r02c01_nand0  B   qn:u_ring_node.packet_address_q[6]
spare_r02c01_nand0  Y   eco_idle_address56_n
spare_r02c01_nand1  A   qn:u_ring_node.packet_address_q[7]
spare_r02c01_nand1  B   eco_idle_response
spare_r02c01_nand1  Y   eco_idle_response7_n
spare_r02c01_nor0   A   eco_idle_response7_n
spare_r02c01_nor0   B   eco_idle_address56_n
spare_r02c01_nor0   Y   eco_idle_response5to7
spare_r02c00_nand1  A   eco_idle_address1to4_zero
spare_r02c00_nand1  B   eco_idle_response5to7
spare_r02c00_nand1  Y   eco_idle_low_address_n

# ID and CONTROL responses
spare_r03c00_inv1   A   qn:u_ring_node.packet_address_q[0]
spare_r03c00_inv1   Y   eco_idle_address0
spare_r03c00_nor1   A   eco_idle_low_address_n
spare_r03c00_nor1   B   eco_idle_address0
spare_r03c00_nor1   Y   eco_idle_id_response
spare_r03c01_nor0   A   eco_idle_low_address_n
spare_r03c01_nor0   B   qn:u_ring_node.packet_address_q[0]
spare_r03c01_nor0   Y   eco_idle_control_response

# Bit 0: ID's 1 becomes 0. In an ID response the old bit is always 1, so
# the XOR clears it.
spare_r03c00_xor    A   d:u_ring_node.out_data_q[0]
spare_r03c00_xor    B   eco_idle_id_response
spare_r03c00_xor    Y   eco_idle_response0
reg:u_ring_node.out_data_q[0]  D  eco_idle_response0

# Bit 1: ID's 0 becomes 1, and CONTROL carries the copy. Both old bits are
# 0 in those responses.
spare_r03c01_xor    A   d:u_ring_node.out_data_q[1]
spare_r03c01_xor    B   eco_idle_id_response
spare_r03c01_xor    Y   eco_idle_id_bit1
spare_r02c01_ao22   A1  eco_idle_control_response
spare_r02c01_ao22   A2  eco_idle_copy
spare_r02c01_ao22   B1  eco_idle_id_bit1
spare_r02c01_ao22   B2  spare_r02c01_hi
spare_r02c01_ao22   Y   eco_idle_response1
reg:u_ring_node.out_data_q[1]  D  eco_idle_response1

# Release 2.3: a header that left at the edge that asserted the ring node's
# synchronized reset holds the reset off for one edge, so that its data beat
# follows. The node's reset is the synchronizer's output gated by "no header
# left with its data beat at the pin", put in front of the one buffer on
# the synchronizer's output that feeds the node, in both grades. The
# synchronizer's other load is the scan input of the next flop, which stays
# on the synchronizer. The copy above takes the gated reset too. The header
# term is made in row 2 beside its two registers' column, and the buffer and
# the inverter drive it and the pin's validity the 60 um north.
spare_r02c01_nor1   A   qn:u_ring_node.packet_live_q
spare_r02c01_nor1   B   qn:u_ring_node.data_expected_q
spare_r02c01_nor1   Y   eco_ring_header_left_local
spare_r02c01_buf    A   eco_ring_header_left_local
spare_r02c01_buf    Y   eco_ring_header_left
spare_r02c01_inv0   A   qn:u_ring_node.in_valid_q
spare_r02c01_inv0   Y   eco_ring_data_valid
spare_r03c00_nand0  A   eco_ring_header_left
spare_r03c00_nand0  B   eco_ring_data_valid
spare_r03c00_nand0  Y   eco_ring_packet_whole
spare_r03c00_nand1  A   qn:u_ring_node.u_reset_sync.sync_second_q
spare_r03c00_nand1  B   eco_ring_packet_whole
spare_r03c00_nand1  Y   eco_ring_reset_n
spare_r03c01_inv0   A   eco_ring_reset_n
spare_r03c01_inv0   Y   eco_ring_reset
gate:qn:u_ring_node.u_reset_sync.sync_second_q+cell:BUF*  A  eco_ring_reset

# The change's nets, which alone are routed again: the new nets, the
# existing nets that gain a pin (register outputs, the spare flops' QN and
# three register data nets that give the load, the capture and a data
# beat), the former D nets of the two re-driven registers, the ring
# node's synchronizer output, whose buffer moves to the gated reset, and the
# tie nets that a used pin leaves or joins
net eco_idle_bank0_bits01
net eco_idle_bank0_bits23
net eco_idle_bank0_low_n
net eco_idle_bank0_bits45
net eco_idle_bank0_bits67
net eco_idle_bank0_high_n
net eco_idle_bank0_255
net eco_idle_bank1_bits01
net eco_idle_bank1_bits23
net eco_idle_bank1_low_n
net eco_idle_bank1_bits45
net eco_idle_bank1_bits67
net eco_idle_bank1_high_n_local
net eco_idle_bank1_high_n
net eco_idle_bank1_255
net eco_idle_unreserved
net eco_idle_bank0_256
net eco_idle_bank1_256
net eco_idle_slots_free
net eco_idle_no_first_beat
net eco_idle_ready
net eco_idle_not_ready
net eco_idle_reserved_free
net eco_idle_slots_busy
net eco_idle_disabled
net eco_idle_enabled_or_ready
net eco_idle_sample_local
net eco_idle_sample
net eco_idle_sample_unrequested
net eco_idle_load_n
net eco_idle_snapshot
net eco_idle_snapshot_next
net eco_idle_capture
net eco_idle_capture_n
net eco_idle_copy
net eco_idle_copy_next
net eco_idle_data_for_node
net eco_idle_response
net eco_idle_address12_n
net eco_idle_address34_n
net eco_idle_address1to4_zero
net eco_idle_address56_n
net eco_idle_response7_n
net eco_idle_response5to7
net eco_idle_low_address_n
net eco_idle_address0
net eco_idle_id_response
net eco_idle_control_response
net eco_idle_response0
net eco_idle_id_bit1
net eco_idle_response1
net eco_ring_header_left_local
net eco_ring_header_left
net eco_ring_data_valid
net eco_ring_packet_whole
net eco_ring_reset_n
net eco_ring_reset
net qn:g_bank[0].u_bank.u_slot_table.free_count_q[0]
net qn:g_bank[0].u_bank.u_slot_table.free_count_q[1]
net qn:g_bank[0].u_bank.u_slot_table.free_count_q[2]
net qn:g_bank[0].u_bank.u_slot_table.free_count_q[3]
net qn:g_bank[0].u_bank.u_slot_table.free_count_q[4]
net qn:g_bank[0].u_bank.u_slot_table.free_count_q[5]
net qn:g_bank[0].u_bank.u_slot_table.free_count_q[6]
net qn:g_bank[0].u_bank.u_slot_table.free_count_q[7]
net qn:g_bank[1].u_bank.u_slot_table.free_count_q[0]
net qn:g_bank[1].u_bank.u_slot_table.free_count_q[1]
net qn:g_bank[1].u_bank.u_slot_table.free_count_q[2]
net qn:g_bank[1].u_bank.u_slot_table.free_count_q[3]
net qn:g_bank[1].u_bank.u_slot_table.free_count_q[4]
net qn:g_bank[1].u_bank.u_slot_table.free_count_q[5]
net qn:g_bank[1].u_bank.u_slot_table.free_count_q[6]
net qn:g_bank[1].u_bank.u_slot_table.free_count_q[7]
net qn:u_intake.reserve_valid_q
net qn:g_bank[0].u_bank.u_slot_table.free_count_q[8]
net qn:g_bank[1].u_bank.u_slot_table.free_count_q[8]
net qn:u_intake.expect_second_q
net qn:u_intake.req_ready_q
net qn:spare_r03c06_flop
net qn:u_core_config.config_q[32]
net qn:u_core_config.snapshot_request_q
net qn:spare_r03c01_flop
net qn:u_ring_node.snapshot_acknowledge_q
net qn:spare_r03c00_flop
net qn:u_ring_node.u_reset_sync.sync_second_q
net qn:u_ring_node.data_expected_q
net qn:u_ring_node.packet_for_node_q
net qn:u_ring_node.packet_address_q[1]
net qn:u_ring_node.packet_address_q[2]
net qn:u_ring_node.packet_address_q[3]
net qn:u_ring_node.packet_address_q[4]
net qn:u_ring_node.packet_address_q[5]
net qn:u_ring_node.packet_address_q[6]
net qn:u_ring_node.packet_address_q[7]
net qn:u_ring_node.packet_address_q[0]
net qn:u_ring_node.packet_live_q
net qn:u_ring_node.in_valid_q
net d:u_core_config.snapshot_request_q
net d:u_ring_node.snapshot_acknowledge_q
net d:u_ring_node.out_valid_q
net d:u_ring_node.out_data_q[0]
net d:u_ring_node.out_data_q[1]
net spare_r02c00_hi
net spare_r02c00_lo
net spare_r02c01_hi
net spare_r02c01_lo
net spare_r02c02_hi
net spare_r02c02_lo
net spare_r02c06_lo
net spare_r02c07_hi
net spare_r02c07_lo
net spare_r02c08_hi
net spare_r02c08_lo
net spare_r03c00_hi
net spare_r03c00_lo
net spare_r03c01_hi
net spare_r03c01_lo
net spare_r03c02_hi
net spare_r03c04_hi
net spare_r03c04_lo
net spare_r03c05_hi
net spare_r03c05_lo
net spare_r03c06_hi
net spare_r03c06_lo
net spare_r03c07_hi
net spare_r03c07_lo
net spare_r03c08_lo
