# hiu_lane: scan and allowed constants, shared by both grades' lane
# configurations

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the layout flow after synthesis"

[[allow]]
what = "constant_output"
names = ["ret_data[112]", "ret_data[113]", "ret_data[114]", "ret_data[115]", "ret_data[116]", "ret_data[117]", "ret_data[118]", "ret_data[119]", "ret_data[120]", "ret_data[121]", "ret_data[122]", "ret_data[123]", "ret_data[124]", "ret_data[125]", "ret_data[126]", "ret_data[127]"]
reason = "bits 127:112 of the state word are zero by its format; the link keeps the SRAM's 128-bit word"

[[allow]]
what = "unread_input"
names = ["cfg_tolerance[31]"]
reason = "the tolerance is compared as a magnitude, so its sign bit has no effect"
