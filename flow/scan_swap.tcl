# Scan flop swap: every flop becomes its scan twin, shift enable on scan_en

source flow/load.tcl
read_db $results/grid.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# The kit has no way to change a cell for one with more pins in place, so
# each flop is made anew under its own name with the same connections.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match sg13g2_df* $name]} continue
  set scan_master [$db findMaster [string map {sg13g2_df sg13g2_sdf} $name]]
  if {$scan_master eq "NULL"} { error "no scan flop for $name" }

  set inst_name [$inst getName]
  set connections {}
  foreach pin [$inst getITerms] {
    if {[$pin getNet] ne "NULL"} { lappend connections [[$pin getMTerm] getName] [$pin getNet] }
  }
  $inst rename "${inst_name}_swapped"
  set scan_flop [odb::dbInst_create $block $scan_master $inst_name]
  odb::dbInst_destroy $inst
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan flops: $swapped"

global_connect
write_db $results/scan_swap.odb
