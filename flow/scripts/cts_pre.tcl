# clock wire estimate
# The platform's clock wire resistance is that of the lowest layers. Trunks are routed on M5.
set_wire_rc -clock -layer M5

# memory clock pins off the tree
# The tree builder would put the memories on a macro tree of their own, clocked well before the registers
# that they talk to. Their clock pins leave the net here and join the register tree after it is built.
global memory_clock_pins
set memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] || [string match cobia_part* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin ne "NULL" && [sta::is_clock $pin]} {
      lappend memory_clock_pins [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
utl::info FLW 20 "[llength $memory_clock_pins] memory clock pins taken off the tree."

if {$::env(DESIGN_NAME) eq "cobia_prs"} {
  # the spine's rows beside the partitions, closed since global placement (spine_rows.tcl)
  set ::env(SPINE_ROWS) restore
  source $::env(FLOW_SCRIPTS)/spine_rows.tcl
  source $::env(FLOW_SCRIPTS)/clock_top.tcl
}
