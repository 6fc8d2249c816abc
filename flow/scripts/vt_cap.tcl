# SLVT share of the standard cells
# Above the cap, the SLVT cells with the most setup slack go back to their LVT twins, which have the same
# footprint, until the share is within the cap.
set block [ord::get_db_block]
set db [ord::get_db]
set cells 0
set slvt {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isBlock]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    lappend slvt $inst
  }
}
set allowed [expr {int(floor($cells * $::env(SLVT_CAP_PERCENT) / 100.0))}]

if {[llength $slvt] > $allowed} {
  set ranked {}
  foreach inst $slvt {
    set slack 1e9
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        set slack [expr {min($slack, [get_property $pin slack_max])}]
      }
    }
    lappend ranked [list $slack $inst]
  }
  set swapped 0
  foreach entry [lsort -real -decreasing -index 0 $ranked] {
    if {[llength $slvt] - $swapped <= $allowed} {
      break
    }
    set inst [lindex $entry 1]
    set twin [$db findMaster [regsub {_SL$} [[$inst getMaster] getName] _L]]
    if {$twin eq "NULL" || ![$inst swapMaster $twin]} {
      error "SLVT cap: [$inst getName] has no LVT twin of the same footprint"
    }
    incr swapped
  }
  puts "SLVT cap: $swapped cells with the most slack swapped to LVT"
  set slvt [lrange $slvt 0 end-$swapped]
  estimate_parasitics -placement
}

set share [expr {$cells ? 100.0 * [llength $slvt] / $cells : 0}]
puts [format "SLVT share: %d of %d cells, %.1f%%, cap %s%%" [llength $slvt] $cells $share $::env(SLVT_CAP_PERCENT)]
if {[llength $slvt] > $allowed} {
  error "SLVT share [format %.1f $share]% is over the cap of $::env(SLVT_CAP_PERCENT)%"
}
