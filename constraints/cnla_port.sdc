# Port partition, layout

source [file join [file dirname [info script]] cnla_port.func.sdc]

# Scan enable
# Free scan_en during layout and time it on both functional clocks, so that
# repair builds its tree to every scan flop and clock gate. The tester side
# takes 30% of each period. Sign-off holds scan_en at 0 in functional mode
# and times it on scan_clk in scan mode.
unset_case_analysis [get_ports scan_en]
set outside [at_mean_arrival rx_clk]
set_input_delay {*}$outside -max 380 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 260 -add_delay [get_ports scan_en]
set_input_delay {*}$outside -min 0 -add_delay [get_ports scan_en]
# Cut scan_en from one functional clock to the other. Its two input delays
# stand for two tester timings, and the rx_clk to core_clk bound would
# otherwise hold the rx_clk timing to core_clk flops.
set_false_path -from [get_clocks rx_clk] -through [get_ports scan_en] -to [get_clocks core_clk]
set_false_path -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks rx_clk]
