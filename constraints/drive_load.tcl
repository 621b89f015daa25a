# Port drive and load

# Drive every input from a BUFx2. A timing view is written without the
# drivers, because the view would count the clock port's driver into every arc.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

set_load 5 [all_outputs]
