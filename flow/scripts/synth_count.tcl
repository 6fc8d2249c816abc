# count the clock gates that the RTL instantiates, for the check after mapping
design -save canonical
hierarchy -top $::env(DESIGN_NAME)
flatten
set listed [string trim [tee -q -s result.string select -list t:ICGx*]]
set gates [expr {$listed eq "" ? 0 : [llength [split $listed "\n"]]}]
design -load canonical
set count_file [open $::env(OBJECTS_DIR)/clock_gates.txt w]
puts $count_file $gates
close $count_file
puts "RTL clock gates: $gates"
