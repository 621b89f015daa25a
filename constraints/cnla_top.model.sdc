# Top, timing views

set ::timing_view 1
source [file join [file dirname [info script]] cnla_top.func.sdc]
