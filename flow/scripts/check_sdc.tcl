# constraints that match nothing stop the flow
# The flow has already read the SDC, with warnings only. Reading it again leaves the same constraints
# (create and set commands replace, equal exceptions merge) and counts every name that matched nothing.
set ::sdc_misses {}
rename ::sta::sta_warn ::sta::sta_warn_flow
proc ::sta::sta_warn {id message} {
  if {[string match "* not found*" $message]} {
    lappend ::sdc_misses "STA-$id $message"
  }
  ::sta::sta_warn_flow $id $message
}
read_sdc $::env(SDC_FILE)
rename ::sta::sta_warn {}
rename ::sta::sta_warn_flow ::sta::sta_warn

if {[llength $::sdc_misses]} {
  foreach miss $::sdc_misses {
    puts "Error: $::env(SDC_FILE): $miss"
  }
  error "[llength $::sdc_misses] constraint names in $::env(SDC_FILE) match nothing"
}
puts "SDC check: every name in $::env(SDC_FILE) matches"
