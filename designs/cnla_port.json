{
 "top": "cnla_port",
 "files": [
  "rtl/cnla_pkg.sv",
  "rtl/common/clock_gate.sv",
  "rtl/common/clock_mux.sv",
  "rtl/common/reset_sync.sv",
  "rtl/common/sram_256x128.sv",
  "rtl/common/sram_256x64.sv",
  "rtl/common/sync_2ff.sv",
  "rtl/port/cnla_port.sv",
  "rtl/port/eb_array.sv",
  "rtl/port/eb_gray_code.sv",
  "rtl/port/eb_read.sv",
  "rtl/port/eb_write.sv",
  "rtl/port/port_beat_reg.sv",
  "rtl/port/port_classify.sv",
  "rtl/port/port_event.sv",
  "rtl/port/port_filter.sv",
  "rtl/port/port_parser.sv",
  "rtl/port/port_time_sync.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.8889,
   "target_ns": 0.8889
  },
  {
   "port": "rx_clk",
   "period_ns": 1.2798,
   "target_ns": 1.2798
  },
  {
   "port": "scan_clk",
   "period_ns": 5.0,
   "target_ns": 5.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rx_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "cnla_tb",
  "files": [
   "rtl/top/booth_encoder.sv",
   "rtl/top/booth_multiplier.sv",
   "rtl/top/booth_row.sv",
   "rtl/top/cnla_top.sv",
   "rtl/top/csa_compressor.sv",
   "rtl/top/csa_tree.sv",
   "rtl/top/top_arbiter.sv",
   "rtl/top/top_core.sv",
   "rtl/top/top_drop_totals.sv",
   "rtl/top/top_entry_rules.sv",
   "rtl/top/top_entry_update.sv",
   "rtl/top/top_export.sv",
   "rtl/top/top_feedthrough.sv",
   "rtl/top/top_hash.sv",
   "rtl/top/top_histogram.sv",
   "rtl/top/top_prefix_adder.sv",
   "rtl/top/top_readout.sv",
   "rtl/top/top_registers.sv",
   "rtl/top/top_scrub_step.sv",
   "rtl/top/top_side_queue.sv",
   "rtl/top/top_slope_test.sv",
   "rtl/top/top_slot_control.sv",
   "rtl/top/top_time_compare.sv",
   "rtl/top/top_time_count.sv",
   "rtl/top/top_time_subtract.sv",
   "rtl/top/top_update.sv",
   "rtl/top/top_way_choice.sv",
   "rtl/top/top_way_compare.sv",
   "tb/cnla_model_pkg.sv",
   "tb/cnla_frame_pkg.sv",
   "tb/cnla_scoreboard_pkg.sv",
   "tb/cnla_clock_source.sv",
   "tb/cnla_mac_driver.sv",
   "tb/cnla_export_monitor.sv",
   "tb/cnla_feedthrough_check.sv",
   "tb/cnla_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "instance": "dut.u_port0",
  "plusargs": [
   "+test=workload +seed=1",
   "+test=deskew +seed=2",
   "+test=resets +seed=3",
   "+test=reset_min +seed=4 +verilator+rand+reset+2 +verilator+seed+4",
   "+test=overflow +seed=5",
   "+test=config +seed=6",
   "+test=review +seed=7",
   "+test=cases +seed=8",
   "+test=scan +seed=9",
   "+test=service_tag +seed=11",
   "+test=deskew +seed=12 +service_tag"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "tb/cnla_model_pkg.sv",
 "macros": [
  "fakeram_256x128",
  "fakeram_256x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/cnla_port/settings.tcl",
  "sdc": [
   "constraints/cnla_port.func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": [
   "Implementation of Radix-4 (32 bit) Booth Multiplier using VHDL",
   "Design and Implementation of Efficient Adder Based Floating Point Multiplier"
  ]
 }
}