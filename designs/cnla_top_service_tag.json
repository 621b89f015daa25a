{
 "top": "cnla_top",
 "files": [
  "build/eco/service_tag/rtl/cnla_pkg.sv",
  "build/eco/service_tag/rtl/common/clock_gate.sv",
  "build/eco/service_tag/rtl/common/clock_mux.sv",
  "build/eco/service_tag/rtl/common/reset_sync.sv",
  "build/eco/service_tag/rtl/common/sram_256x128.sv",
  "build/eco/service_tag/rtl/common/sram_256x64.sv",
  "build/eco/service_tag/rtl/common/sync_2ff.sv",
  "build/eco/service_tag/rtl/port/cnla_port.sv",
  "build/eco/service_tag/rtl/port/eb_array.sv",
  "build/eco/service_tag/rtl/port/eb_gray_code.sv",
  "build/eco/service_tag/rtl/port/eb_read.sv",
  "build/eco/service_tag/rtl/port/eb_write.sv",
  "build/eco/service_tag/rtl/port/port_beat_reg.sv",
  "build/eco/service_tag/rtl/port/port_classify.sv",
  "build/eco/service_tag/rtl/port/port_event.sv",
  "build/eco/service_tag/rtl/port/port_filter.sv",
  "build/eco/service_tag/rtl/port/port_parser.sv",
  "build/eco/service_tag/rtl/port/port_time_sync.sv",
  "build/eco/service_tag/rtl/top/booth_encoder.sv",
  "build/eco/service_tag/rtl/top/booth_multiplier.sv",
  "build/eco/service_tag/rtl/top/booth_row.sv",
  "build/eco/service_tag/rtl/top/cnla_top.sv",
  "build/eco/service_tag/rtl/top/csa_compressor.sv",
  "build/eco/service_tag/rtl/top/csa_tree.sv",
  "build/eco/service_tag/rtl/top/top_arbiter.sv",
  "build/eco/service_tag/rtl/top/top_core.sv",
  "build/eco/service_tag/rtl/top/top_drop_totals.sv",
  "build/eco/service_tag/rtl/top/top_entry_rules.sv",
  "build/eco/service_tag/rtl/top/top_entry_update.sv",
  "build/eco/service_tag/rtl/top/top_export.sv",
  "build/eco/service_tag/rtl/top/top_feedthrough.sv",
  "build/eco/service_tag/rtl/top/top_hash.sv",
  "build/eco/service_tag/rtl/top/top_histogram.sv",
  "build/eco/service_tag/rtl/top/top_prefix_adder.sv",
  "build/eco/service_tag/rtl/top/top_readout.sv",
  "build/eco/service_tag/rtl/top/top_registers.sv",
  "build/eco/service_tag/rtl/top/top_scrub_step.sv",
  "build/eco/service_tag/rtl/top/top_side_queue.sv",
  "build/eco/service_tag/rtl/top/top_slope_test.sv",
  "build/eco/service_tag/rtl/top/top_slot_control.sv",
  "build/eco/service_tag/rtl/top/top_time_compare.sv",
  "build/eco/service_tag/rtl/top/top_time_count.sv",
  "build/eco/service_tag/rtl/top/top_time_subtract.sv",
  "build/eco/service_tag/rtl/top/top_update.sv",
  "build/eco/service_tag/rtl/top/top_way_choice.sv",
  "build/eco/service_tag/rtl/top/top_way_compare.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.8889,
   "target_ns": 0.8889
  },
  {
   "port": "rx_clk0",
   "period_ns": 1.2798,
   "target_ns": 1.2798
  },
  {
   "port": "rx_clk1",
   "period_ns": 1.2798,
   "target_ns": 1.2798
  },
  {
   "port": "rx_clk2",
   "period_ns": 1.2798,
   "target_ns": 1.2798
  },
  {
   "port": "rx_clk3",
   "period_ns": 1.2798,
   "target_ns": 1.2798
  },
  {
   "port": "rx_clk4",
   "period_ns": 1.2798,
   "target_ns": 1.2798
  },
  {
   "port": "rx_clk5",
   "period_ns": 1.2798,
   "target_ns": 1.2798
  },
  {
   "port": "rx_clk6",
   "period_ns": 1.2798,
   "target_ns": 1.2798
  },
  {
   "port": "rx_clk7",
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
   "port": "rx_rst_n0",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx_rst_n1",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx_rst_n2",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx_rst_n3",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx_rst_n4",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx_rst_n5",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx_rst_n6",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx_rst_n7",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "cnla_tb",
  "files": [
   "build/eco/service_tag/tb/cnla_model_pkg.sv",
   "build/eco/service_tag/tb/cnla_frame_pkg.sv",
   "build/eco/service_tag/tb/cnla_scoreboard_pkg.sv",
   "build/eco/service_tag/tb/cnla_clock_source.sv",
   "build/eco/service_tag/tb/cnla_mac_driver.sv",
   "build/eco/service_tag/tb/cnla_export_monitor.sv",
   "build/eco/service_tag/tb/cnla_feedthrough_check.sv",
   "build/eco/service_tag/tb/cnla_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload +seed=1",
   "+test=throughput +seed=10",
   "+test=deskew +seed=2",
   "+test=resets +seed=3",
   "+test=reset_min +seed=4 +verilator+rand+reset+2 +verilator+seed+4",
   "+test=overflow +seed=5",
   "+test=config +seed=6",
   "+test=review +seed=7",
   "+test=cases +seed=8",
   "+test=scan +seed=9",
   "+test=service_tag +seed=11",
   "+test=deskew +seed=12 +service_tag +clock_sets=3"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "build/eco/service_tag/tb/cnla_model_pkg.sv",
 "macros": [
  "fakeram_256x128",
  "fakeram_256x64",
  "cnla_port"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/cnla_top/settings.tcl",
  "sdc": [
   "constraints/cnla_top.func.sdc"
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
