# Global placement

source flow/load.tcl
read_db $results/scan_swap.odb
source flow/timing.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers

set block [ord::get_db_block]
set core [$block getCoreArea]

# Synthesis leaves one tie cell for each value. Every tied pin gets its own
# here, and repair merges those that end up close together.
repair_tie_fanout sg13g2_tiehi/L_HI
repair_tie_fanout sg13g2_tielo/L_LO

# Each macro read data pin drives its DOUT register alone, with no buffer.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [$inst getITerms] {
    if {[string match A_DOUT* [[$pin getMTerm] getName]] && [$pin getNet] ne "NULL"} {
      [$pin getNet] setDoNotTouch 1
    }
  }
}

# Crossing bus stages
# The first stage stands in a band beside the north pins and the second in a
# band beside the south pins, both across the centre third, so that each
# bit runs straight from north to south.
set third [expr {[$core dx] / 3}]
set left [expr {[$core xMin] + $third}]
set right [expr {[$core xMin] + 2 * $third}]
set band [ord::microns_to_dbu $xbus_band]
set north {}
set south {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  if {[string match "u_xbus_pipe.north_stage*" [$inst getName]]} { lappend north $inst }
  if {[string match "u_xbus_pipe.south_stage*" [$inst getName]]} { lappend south $inst }
}
foreach {stage box members} [list \
  north [list $left [expr {[$core yMax] - $band}] $right [$core yMax]] $north \
  south [list $left [$core yMin] $right [expr {[$core yMin] + $band}]] $south] {
  if {[llength $members] != 264} { error "the $stage stage has [llength $members] flops, not 264" }
  set region [odb::dbRegion_create $block "xbus_$stage"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region "xbus_$stage"]
  foreach inst $members { $group addInst $inst }
}

global_placement -timing_driven -density $place_density

report_design_area
write_db $results/place.odb
