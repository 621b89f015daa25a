# Partition settings

# Design
set design cnla_port
set build_root [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set level_dir $build_root/cnla_port
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$build_root/synth/cnla_port/netlist.v"}]
set sdc_file constraints/cnla_port.sdc
set model_sdc_file constraints/cnla_port.model.sdc
set thread_count [expr {[info exists ::env(THREADS)] ? min($::env(THREADS), 4) : 4}]

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_files [list \
  $platform_dir/lef/asap7_tech_1x_201209.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set liberty_files [kit_liberty $platform_dir SS {R L SL}]
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set site asap7sc7p5t

# Constraints
set fatal_setup_checks {unconstrained {no clock} loop generated}

# Floorplan
# The routed partition held 1,909.7 um2 of cells against 1,634.3 um2
# synthesized with its scan flops, 16.9% more for the clock tree, the port
# buffers, the hold pads on the MAC inputs and the 9 ps hold margin, with the
# MAC budgets counted from the top's buffers beside the pins.
set target_utilisation 0.58
set growth_allowance 0.169
set core_margin 1.08
# Hold the die that release 1.2 derived for 58%, on which the top's floorplan
# and the partition's pins rest. The 20-bit drop count's wider buffer entries
# would derive a die over the 3,580 um2 goal, so the core runs fuller instead.
set die_width 60.912
set die_height 58.320

# Pins
set pin_layer M5
set mac_ports {mac_tdata* mac_tkeep* mac_tvalid mac_tlast mac_tuser mac_tready}
set test_ports {scan_clk scan_en test_mode scan_in* scan_out*}

# Taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Power grid
set rail_width 0.018
set strap_layer M5
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 1.08

# Scan
set scan_swap_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_exclude {*sync_q1* *sync_q2*}
set scan_enable scan_en
set scan_chains {rx_clk 3 core_clk 1}
set scan_first_bit 0
# Order chains 0, 1 and 3 by clock leaf after the tree, not chain 2. With all
# four the tree stage took 505 hold pads off the scan hops (41 um² of cells),
# and the partition came out at 56.9%, below its band around 58%. Chain 2's
# flops toggled least in release 1.3's workload (16.1 MHz on average against
# 17.0 to 20.4), so its hops keep their pads.
set scan_leaf_chains {0 1 3}
set scan_band 5.4
set scan_buffer BUFx2_ASAP7_75t_R

# Spares
# An island holds one cell of each function that a small logic fix needs,
# its inputs tied low through its own tie cells and its outputs open. The
# specification, section Spare and decoupling cells, derives the grid.
set spare_prefix spare_
set spare_island {
  {{tie_logic TIELOx1_ASAP7_75t_R {}} {inv_small INVx1_ASAP7_75t_R tie_logic} {inv_large INVx4_ASAP7_75t_R tie_logic}
   {buf_small BUFx2_ASAP7_75t_R tie_logic} {buf_large BUFx4_ASAP7_75t_R tie_logic}}
  {{nand2 NAND2x1_ASAP7_75t_R tie_logic} {nor2 NOR2x1_ASAP7_75t_R tie_logic} {aoi22 AOI22x1_ASAP7_75t_R tie_logic}}
  {{oai22 OAI22x1_ASAP7_75t_R tie_logic} {xor2 XOR2x1_ASAP7_75t_R tie_logic}}
  {{tie_register TIELOx1_ASAP7_75t_R {}} {flop SDFHx1_ASAP7_75t_R tie_register}}
  {{clock_gate ICGx2_ASAP7_75t_R tie_register}}
}
set spare_sequential {flop clock_gate}
# A 4 by 2 grid: 104 cells, 1.0% of the placed cells, and no row point
# farther than 15.8 um from an island. Islands keep out of the strip along the
# MAC edge, where the input buffers and their hold pads sit.
set spare_grid {4 2}
set spare_mac_strip 5.4

# Hold
# Leave hold a margin, since the flat timing of both levels read hold inside
# the partition up to 7.7 ps worse than the partition's own run, behind the
# top's rx_clk buffer in the MAC strip.
set hold_margin 9

# Placement
set signal_layers M2-M5
set clock_layers M4-M5
set placement_density 0.65

# Reports
set report_path_count 10
set congestion_iterations 10
