# Top, functional mode

set here [file dirname [info script]]

# Clocks
create_clock -name core_clk -period 888.9 [get_ports core_clk]
foreach n {0 1 2 3 4 5 6 7} {
  create_clock -name rx_clk$n -period 1279.8 [get_ports rx_clk$n]
}
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -setup 35 [get_clocks rx_clk*]
set_clock_uncertainty -hold 10 [get_clocks {core_clk rx_clk*}]

# Test controls
# Hold test_mode at 0 so that every clock mux passes its functional clock
# and the reset synchronizers drive their outputs.
set_case_analysis 0 [get_ports test_mode]
# Hold scan_en at 0 so that the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

source [file join $here derates.tcl]
# Derate the SRAMs by 10% each way: their only Liberty view is typical.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
source [file join $here drive_load.tcl]

# Port budgets
source /opt/signoff/sdc.tcl

# MAC streams
# The top has no register of its own on a receive clock, so the streams count
# from the clock at the top's port. Naming the clock alone keeps that meaning
# in a flat run of both levels, where the partitions' registers would
# otherwise set the reference. macN_tready gets the mirror of the MAC's own
# 580 ps.
foreach n {0 1 2 3 4 5 6 7} {
  set outside [list -clock rx_clk$n]
  set mac_inputs [get_ports "mac${n}_tdata* mac${n}_tkeep* mac${n}_tvalid mac${n}_tlast mac${n}_tuser"]
  set_input_delay {*}$outside -max 580 $mac_inputs
  set_input_delay {*}$outside -min 60 $mac_inputs
  set_output_delay {*}$outside -max 580 [get_ports mac${n}_tready]
  set_output_delay {*}$outside -min 0 [get_ports mac${n}_tready]
}

# Feed-through
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 490 [get_ports {ft_in_data* ft_in_valid}]
set_input_delay {*}$outside -min 0 [get_ports {ft_in_data* ft_in_valid}]
set_output_delay {*}$outside -max 445 [get_ports {ft_out_data* ft_out_valid}]
set_output_delay {*}$outside -min 0 [get_ports {ft_out_data* ft_out_valid}]

# Export stream
# exp_tready gets the mirror of the 400 ps left to the receiver on the
# export outputs, which leaves about 460 ps for the FIFO's pop and the
# load enable of the 128-bit output register.
set_output_delay {*}$outside -max 400 [get_ports {exp_tdata* exp_tvalid exp_tlast}]
set_output_delay {*}$outside -min 0 [get_ports {exp_tdata* exp_tvalid exp_tlast}]
set_input_delay {*}$outside -max 400 [get_ports exp_tready]
set_input_delay {*}$outside -min 0 [get_ports exp_tready]

# Scan ports
# Chains 4N to 4N+2 run on rx_clkN inside partition N, chain 4N+3 on its
# core_clk, and chains 32 to 35 on the top's own core_clk. In this mode the
# ports only carry shift data that nothing captures: each gets 40% of its
# chain's period, and the partition's budget holds a further tenth for the
# wire from the top's pin. The receive chains' inputs get 30%, which leaves
# room for their wire to the far partitions (about 550 ps at SS) and each
# partition's hold pad on its scan inputs. The receive chains count from the
# clock at the top's port, as the MAC streams do.
set core_chains {32 33 34 35}
foreach n {0 1 2 3 4 5 6 7} {
  set outside [list -clock rx_clk$n]
  foreach bit [list [expr {4 * $n}] [expr {4 * $n + 1}] [expr {4 * $n + 2}]] {
    set_input_delay {*}$outside -max 384 [get_ports "scan_in\[$bit\]"]
    set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$bit\]"]
    set_output_delay {*}$outside -max 512 [get_ports "scan_out\[$bit\]"]
    set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$bit\]"]
  }
  lappend core_chains [expr {4 * $n + 3}]
}
set outside [at_mean_arrival core_clk]
foreach bit $core_chains {
  set_input_delay {*}$outside -max 356 [get_ports "scan_in\[$bit\]"]
  set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$bit\]"]
  set_output_delay {*}$outside -max 356 [get_ports "scan_out\[$bit\]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$bit\]"]
}

# Time count
# Bound the Gray time count from its register to each partition's pin. Of
# the bus's 800 ps the top keeps 550 ps: clock to output (100 ps), up to
# 190 um of buffered wire (140 ps) and the fan-out to eight partitions.
set_max_delay 550 -ignore_clock_latency -to [get_pins u_port*/tc_gray*]
# Drop hold into the partitions' time count pins: each feeds a synchronizer
# on that partition's rx_clk.
set_false_path -hold -to [get_pins u_port*/tc_gray*]

# Resets
# Bound the asynchronous resets from the ports to the top's own reset
# synchronizer and to the partitions' pins. Each partition takes the other
# 300 ps of the 800 ps to its own synchronizers.
set_max_delay 500 -ignore_clock_latency -from [get_ports {core_rst_n rx_rst_n*}]
# Drop hold on the resets: they assert at any phase and release through
# synchronizers.
set_false_path -hold -from [get_ports {core_rst_n rx_rst_n*}]
