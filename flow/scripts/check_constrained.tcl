# every endpoint constrained and every register clocked
# An endpoint or input that only a set_max_delay times (an asynchronous reset into its synchronizer)
# counts as constrained, as it does at sign-off. check_setup lists those as well.
set faults {}
set errors [sta::check_timing_cmd 1 1 1 1 1 1 1]
foreach error $errors {
  set message [lindex $error 0]
  set untimed {}
  foreach name [lrange $error 1 end] {
    if {[string match "*unconstrained endpoint*" $message]} {
      set pin [sta::find_pin $name]
      if {$pin ne "NULL" && [llength [find_timing_paths -to $pin -path_delay max]]} {
        continue
      }
    } elseif {[string match "*missing set_input_delay*" $message]} {
      set port [sta::find_pin $name]
      if {$port ne "NULL" && [llength [find_timing_paths -from $port -path_delay max]]} {
        continue
      }
    }
    lappend untimed $name
  }
  if {[llength $untimed]} {
    lappend faults "[regsub {^Warning: } $message {}] [lrange $untimed 0 9]"
  }
}

if {[llength $faults]} {
  foreach fault $faults {
    puts "Error: constraint check: $fault"
  }
  error "[llength $faults] kinds of unconstrained timing"
}
puts "Constraint check: every endpoint is constrained and every register clocked"
