# Top settings

# Design
set design cnla_top
set build_root [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set level_dir $build_root/cnla_top
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$build_root/synth/cnla_top/netlist.v"}]
set sdc_file constraints/cnla_top.sdc
set model_sdc_file constraints/cnla_top.model.sdc
set thread_count [expr {[info exists ::env(THREADS)] ? min($::env(THREADS), 4) : 4}]
set partition cnla_port
set partition_dir $build_root/cnla_port

# Views of the memories and the partition at one corner
# The memories have a typical view alone, which the constraints derate.
proc corner_views {corners} {
  set views {}
  foreach corner $corners {
    dict set views $corner [list \
      $::platform_dir/lib/NLDM/fakeram_256x128.lib \
      $::platform_dir/lib/NLDM/fakeram_256x64.lib \
      $::partition_dir/${::partition}_$corner.lib]
  }
  return $views
}

# Kit, memories and the hardened partition
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_files [list \
  $platform_dir/lef/asap7_tech_1x_201209.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform_dir/lef/fakeram_256x128.lef \
  $platform_dir/lef/fakeram_256x64.lef \
  $partition_dir/$partition.lef]
set liberty_files [concat [kit_liberty $platform_dir SS {R L SL}] [list \
  $platform_dir/lib/NLDM/fakeram_256x128.lib \
  $platform_dir/lib/NLDM/fakeram_256x64.lib \
  $partition_dir/${partition}_SS.lib]]
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set site asap7sc7p5t

# Constraints
set fatal_setup_checks {unconstrained {no clock} loop generated}

# Outline
# Count top cells, taps and memories against the die less the partition footprints
set target_utilisation 0.46
# Allow for the buffers on the long wires across the spine, the port buffers
# and the hold buffers of both modes. The routed top of release 1.0 held
# 46.3% more cell area, taps aside, than synthesis with its scan flops.
set growth_allowance 0.463
set channel_width 10.0
set side_margin 5.0
set core_margin 1.08
# Keep a strip of rows between the die edge and each partition's MAC edge for
# the top's buffers on the MAC ports and rx_clk, so that each sits beside its
# pin. The first four rows from the partition lie under the macro halo.
set mac_strip_rows 8
set outer_margin [expr {$core_margin + $mac_strip_rows * 0.27}]
set joining_row_sites 20
# Leave each strip beside the band room for half the feed-through and its registers
set strip_minimum 12.0
set width_step 0.432
set height_step 2.16

# Memory band
set tag_sram fakeram_256x128
set sum_sram fakeram_256x64
set way_channel 6.0
# Share the band's spare width in these proportions, at least a micron a share
set band_gaps {west 1 pair 1 middle 5 east 5}
set macro_halo 1.0
# Gap between the two SRAMs of a stacked column, on whole rows and M4 tracks
set stack_gap 2.16

# Pins
set outer_pin_layer M5
set side_pin_layer M4
set feedthrough_in {ft_in_data* ft_in_valid}
set feedthrough_out {ft_out_data* ft_out_valid}
set export_ports {exp_tdata* exp_tvalid exp_tlast exp_tready}
set control_ports {core_clk core_rst_n scan_clk scan_en test_mode}

# Feed-through stages
set feedthrough_stages {0.333 0.667}
set feedthrough_region 12.0

# Time count copies, each held in a region on the spine beside its partition's pins
set gray_region_width 12.0
set gray_region_depth 5.4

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
# A dense mesh, since M9 is thin and the M5 straps take their current from
# the mesh where they cross it: straps of 1.6 um on a 25 um pitch dropped 2.2%
# on VDD and 2.7% on VSS against the top's 2%. 2 um is the widest M8 allows.
set mesh_width 2.0
set mesh_pitch 12.5
set mesh_offset 6.0
set mesh_cut_pitch 0.114
set mesh_via_rows 4

# Scan
set scan_swap_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_exclude {*sync_q1* *sync_q2*}
set scan_enable scan_en
set scan_chains {core_clk 4}
set scan_first_bit 32
set scan_leaf_chains {32 33 34 35}
set scan_band 5.4
set scan_buffer BUFx2_ASAP7_75t_R

# Placement
set signal_layers M2-M7
set clock_layers M4-M7
set placement_density 0.60

# Clock trees
set sram_clock_pin clk
set sram_gate_clock_pin CLK
# Drive each SRAM clock pin from an ICGx4. The design's ICGx2 gave the pin a
# slew of 148 ps at SS and about 110 ps of delay, against 55 ps foretold.
set sram_gate_master ICGx4_ASAP7_75t_R
# Feed each SRAM's clock gate from a tree net within reach, allowing the
# gate's own delay and the wire to it at SS.
set sram_gate_delay 80.0
set sram_wire_delay 0.3
set sram_reach 60.0
set sram_tolerance 15.0
# Clock the SRAMs this much ahead of the registers' mean at SS (about 11 ps
# at FF). On release 1.3's placed top the flow-table reads into A3 had 3.6 to
# 48 ps of setup slack at SS and the SRAM inputs 42 ps or more, so the offset
# moves time to the reads and cuts the SRAM inputs' hold need. At 35 ps the
# SRAM pins came 478 to 522 ps against registers up to 588 ps, 110 ps apart,
# over the 100 ps of skew allowed across both levels.
set sram_clock_offset 20.0
set clock_buffers {BUFx12_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_root_buffer BUFx12f_ASAP7_75t_R
# Bound the top's own skew well below the 100 ps across both levels, which
# also takes the partitions' own skew and their views' spread
set clock_skew_bound 40
# Aim of the port registers against the clock's latency, in ps. Trials at the
# tree with aims of 10 to 30 ps all brought them within 31 ps of the mean,
# against 48 ps without one, and 20 ps centred them with the least insertion.
set port_register_aim -20
set hold_margin 8
# Ask the ECO's rounds for setup slack to spare, since sign-off's extraction
# read the partitions' event outputs into the arbiter 3.6 to 7 ps later than
# the router's, mostly on the long core_clk branches to the partitions.
set eco_setup_margin 6
set scan_clock_delay_cell HB4xp67_ASAP7_75t_R
set hold_buffers {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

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
# A 9 by 5 grid over the spine: 585 cells, 1.0% of the placed cells, and no
# row point of the spine farther than 23.2 um from a grid point. Islands keep
# a macro halo from every SRAM and partition and out of the feed-through and
# time count regions.
set spare_grid {9 5}

# Reports
set report_path_count 10
set congestion_iterations 10
set crossing_layers {M2 M4 M6}
set crossing_step 5.0
