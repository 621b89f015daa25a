# Top, layout

source [file join [file dirname [info script]] cnla_top.func.sdc]

# Scan enable
# Free scan_en during layout and time it on core_clk, so that repair builds
# its tree to every scan flop and clock gate. The tester side takes 30% of
# the period. Sign-off holds scan_en at 0 in functional mode and times it on
# scan_clk in scan mode.
unset_case_analysis [get_ports scan_en]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 260 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
