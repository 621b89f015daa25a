rtl/cnla_pkg.sv
rtl/common/clock_gate.sv
rtl/common/clock_mux.sv
rtl/common/reset_sync.sv
rtl/common/sync_2ff.sv
rtl/port/eb_array.sv
rtl/port/eb_gray_code.sv
rtl/port/eb_read.sv
rtl/port/eb_write.sv
rtl/port/port_beat_reg.sv
rtl/port/port_classify.sv
rtl/port/port_event.sv
rtl/port/port_filter.sv
rtl/port/port_parser.sv
rtl/port/port_time_sync.sv
rtl/port/cnla_port.sv
tb/models/kit_cells.sv
tests/unit/port/port_unit_tb.sv
