rtl/cnla_pkg.sv
tb/models/kit_cells.sv
rtl/common/clock_gate.sv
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
tests/unit/top/top_flow_model_pkg.sv
tests/unit/top/top_update_tb.sv
