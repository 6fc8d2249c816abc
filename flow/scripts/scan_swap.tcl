# scan flop swap
# scan_replace crashes on ASAP7, so every flop is rebuilt as its scan twin from the kit's list: the
# instance keeps its name and its CLK, D and QN nets, and SE joins scan_en. SI stays open until the
# chains are stitched after global placement.
source $::env(TECH_DIR)/scan_twins.tcl

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL" || [$scan_enable getNet] eq "NULL"} {
  error "scan swap: port scan_en is missing or unconnected"
}
set scan_enable [$scan_enable getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master_name]} {
    continue
  }
  set twin [$db findMaster [dict get $scan_twins $master_name]]
  if {$twin eq "NULL"} {
    error "scan swap: [dict get $scan_twins $master_name] is not in the database"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# no flop left behind
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![string match SDF* [$master getName]] && [$master getType] eq "CORE"} {
    if {[$master findMTerm SI] eq "NULL" && ![string match ICG* [$master getName]]} {
      error "scan swap: [$inst getName] ([$master getName]) has no scan twin"
    }
  }
}
puts "Scan swap: $swapped flops replaced by their scan twins"
