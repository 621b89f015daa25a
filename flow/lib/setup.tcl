# Session setup

# Name the kit's Liberty files of one corner
proc kit_liberty {platform_dir corner flavours} {
  set files {}
  foreach flavour $flavours {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend files {*}[lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_2*.lib*]]
    }
    lappend files {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavour}VT_${corner}_nldm_2*.lib]
  }
  return $files
}

# Read the technology and cell views
proc read_kit {lef_files liberty_files dont_use} {
  foreach file $lef_files {
    read_lef $file
  }
  foreach file $liberty_files {
    read_liberty $file
  }
  set_dont_use $dont_use
}

# Read the constraints and stop on any warning
# The reader only warns where a query matches nothing or a command cannot apply, and then drops the constraint.
proc read_constraints {sdc_file} {
  tee -variable printed [list read_sdc $sdc_file]
  set warnings [lsearch -all -inline [split $printed "\n"] {*WARNING*}]
  if {[llength $warnings] > 0} {
    foreach warning $warnings {
      puts "Error: $sdc_file: $warning"
    }
    error "$sdc_file gave [llength $warnings] warnings, each a constraint dropped or cut short"
  }
  puts "Constraints: read $sdc_file without warnings"
}

# Test whether a set_max_delay bounds the latest path into a pin against a clock's check there
proc bounded_by_max_delay {pin_name} {
  set ends [find_timing_paths -to [get_pins $pin_name] -path_delay max -group_path_count 1]
  if {[llength $ends] == 0} {
    return 0
  }
  set end [lindex $ends 0]
  set clock [$end target_clk]
  return [expr {[$end is_path_delay] && $clock ne "" && $clock ne "NULL"}]
}

# Stop on constraint gaps that leave paths untimed
# The timer calls an endpoint unconstrained where only a set_max_delay from an
# input without input delay reaches it, such as an asynchronous reset into a
# partition's reset pin. Such an endpoint is taken as constrained when the
# bound ends at the pin's own check, and every other one stops the stage.
proc require_clean_setup {report_file fatal_checks} {
  check_setup -verbose > $report_file
  set stream [open $report_file]
  set lines [split [read $stream] "\n"]
  close $stream

  # Group each warning with the pins listed under it
  set warnings {}
  foreach line $lines {
    if {[string match "Warning:*" $line]} {
      lappend warnings [list [regsub {^Warning: } $line ""] {}]
    } elseif {[string match "  *" $line] && [llength $warnings] > 0} {
      lset warnings end 1 end+1 [string trim $line]
    }
  }

  set failures 0
  foreach warning $warnings {
    lassign $warning text items
    set fatal 0
    foreach pattern $fatal_checks {
      if {[string match -nocase "*$pattern*" $text]} {
        set fatal 1
      }
    }
    if {$fatal && [string match -nocase "*unconstrained endpoint*" $text]} {
      set bounded {}
      set open {}
      foreach item $items {
        if {[llength [get_pins -quiet $item]] == 1 && [bounded_by_max_delay $item]} {
          lappend bounded $item
        } else {
          lappend open $item
        }
      }
      if {[llength $bounded] > 0} {
        puts "Note: check_setup: [llength $bounded] endpoints are bounded by set_max_delay alone: [lrange $bounded 0 7]"
      }
      if {[llength $open] == 0} {
        continue
      }
      set text "There are [llength $open] unconstrained endpoints: [lrange $open 0 7]"
    }
    if {$fatal} {
      puts "Error: check_setup: $text"
      incr failures
    } else {
      puts "Note: check_setup: $text"
    }
  }
  if {$failures > 0} {
    error "check_setup found $failures constraint faults, listed in $report_file"
  }
  puts "Constraints: check_setup clean for [join $fatal_checks {, }]"
}

# Save a stage as database and DEF
proc save_stage {level_dir stage} {
  file mkdir $level_dir
  write_db $level_dir/$stage.odb
  write_def $level_dir/$stage.def
  write_sdc $level_dir/$stage.sdc
  puts "Stage: saved $level_dir/$stage.odb and .def"
}

# Open a saved stage with its timing views and constraints
proc open_stage {level_dir stage liberty_files dont_use sdc_file} {
  foreach file $liberty_files {
    read_liberty $file
  }
  read_db $level_dir/$stage.odb
  set_dont_use $dont_use
  read_constraints $sdc_file
}
