# Parasitics of a final layout

read_db $::env(FINAL_DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(FINAL_SPEF)
puts "Views: wrote $::env(FINAL_SPEF)"
