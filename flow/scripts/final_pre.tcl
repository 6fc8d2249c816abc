# sign-off uncertainty for the final report
set ::env(FLOW_STAGE) signoff
source constraints/common.sdc
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]

source $::env(FLOW_SCRIPTS)/layer_rc.tcl

# A net that bears an instance's name makes the written netlist illegal Verilog (Icarus: "has already
# been declared in this scope"). The top's clock balance chains named their links' nets like the
# buffers until clock_top_post.tcl was changed; such nets are renamed here, and each rename is counted.
proc rename_nets_named_like_instances {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} { continue }
    set new "${name}_net"
    while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} { append new _ }
    $net rename $new
    incr renamed
  }
  utl::info FLW 47 "$renamed nets renamed that bore an instance's name"
}
rename_nets_named_like_instances
