rtl/cnla_pkg.sv
tb/models/kit_cells.sv
tb/models/fakeram_256x128.v
tb/models/fakeram_256x64.v
rtl/common/clock_gate.sv
rtl/common/sram_256x128.sv
rtl/common/sram_256x64.sv
rtl/top/booth_encoder.sv
rtl/top/booth_row.sv
rtl/top/booth_multiplier.sv
rtl/top/csa_compressor.sv
rtl/top/csa_tree.sv
rtl/top/top_prefix_adder.sv
rtl/top/top_time_subtract.sv
rtl/top/top_time_compare.sv
rtl/top/top_hash.sv
rtl/top/top_way_compare.sv
rtl/top/top_way_choice.sv
rtl/top/top_entry_rules.sv
rtl/top/top_entry_update.sv
rtl/top/top_slope_test.sv
rtl/top/top_scrub_step.sv
rtl/top/top_update.sv
rtl/top/top_time_count.sv
rtl/top/top_arbiter.sv
rtl/top/top_slot_control.sv
rtl/top/top_registers.sv
rtl/top/top_drop_totals.sv
rtl/top/top_readout.sv
rtl/top/top_histogram.sv
rtl/top/top_side_queue.sv
rtl/top/top_export.sv
rtl/top/top_feedthrough.sv
rtl/top/top_core.sv
tests/unit/top/top_flow_model_pkg.sv
tests/unit/top/top_core_tb.sv
