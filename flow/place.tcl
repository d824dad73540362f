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

# Macro channels
# A channel holds its macros' DOUT, write-data and input registers and tie
# cells, about a quarter of its area. Left open, it fills to the placement
# density with the aligners, the bank's pair units and the capture's sample
# words. Their wires then take the Metal3 and Metal5 tracks that the read
# data needs at the channel's inner mouth, and the sample words draw their
# inputs up the corridor. During global placement each macro's own cells are
# held to the channel that its pins face, and a partial blockage over the
# channel keeps other logic in the read column. Each macro in R0 faces the
# channel below it.
set channel_blockages {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [$inst getOrient] ne "R0"} continue
  set box [$inst getBBox]
  set top [ord::dbu_to_microns [$box yMin]]
  lappend channel_blockages [create_blockage -region [list [ord::dbu_to_microns [$box xMin]] \
    [expr {$top - $channel_height}] [ord::dbu_to_microns [$box xMax]] $top] -max_density $channel_density]
}

# A macro's own cells are the registers and tie cells on its signal pins and
# the clock gates that feed only those registers.
set channel_regions {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set members [dict create]
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$pin getMTerm] getName] eq "A_CLK"} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst} { dict set members [$cell getName] $cell }
    }
  }
  set gates [dict create]
  dict for {name cell} $members {
    set clock [$cell findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    foreach other [[$clock getNet] getITerms] {
      if {[$other isOutputSignal] && [string match sg13g2_slgcp* [[[$other getInst] getMaster] getName]]} {
        dict set gates [[$other getInst] getName] [$other getInst]
      }
    }
  }
  dict for {name gate} $gates {
    set only 1
    foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
      if {![$load isOutputSignal] && ![dict exists $members [[$load getInst] getName]]} { set only 0 }
    }
    if {$only} { dict set members $name $gate }
  }
  set box [$inst getBBox]
  set height [ord::microns_to_dbu $channel_height]
  set bottom [expr {[$inst getOrient] eq "R0" ? [$box yMin] - $height : [$box yMax]}]
  set region [odb::dbRegion_create $block "channel_[llength $channel_regions]"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$box xMin] $bottom [$box xMax] [expr {$bottom + $height}]
  set group [odb::dbGroup_create $region [$region getName]]
  dict for {name cell} $members { $group addInst $cell }
  lappend channel_regions [list $region $group]
}

# Inner edge lanes
# A ring's lone macro and the capture's sample words reach from one channel
# to the next along the bank's inner edge, where a TopMetal1 strap within the
# halo leaves few vertical tracks, and turn there at the channel mouths. A
# lane of low density along the edge keeps the read column's own wires off
# those tracks.
set core_mid [expr {([$core xMin] + [$core xMax]) / 2}]
set lanes [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set edge [expr {[$box xMax] < $core_mid ? [$box xMax] : [$box xMin]}]
  set bottom [expr {[$box yMin] - ([$inst getOrient] eq "R0" ? [ord::microns_to_dbu $channel_height] : 0)}]
  if {[dict exists $lanes $edge]} { set bottom [expr {min($bottom, [dict get $lanes $edge])}] }
  dict set lanes $edge $bottom
}
dict for {edge bottom} $lanes {
  set left [ord::dbu_to_microns [expr {$edge < $core_mid ? $edge : $edge - [ord::microns_to_dbu $bank_lane]}]]
  lappend channel_blockages [create_blockage -region [list $left [ord::dbu_to_microns $bottom] \
    [expr {$left + $bank_lane}] [ord::dbu_to_microns [$core yMax]]] -max_density $bank_lane_density]
}

global_placement -timing_driven -density $place_density

# The legalizer takes a partial blockage for a full one, which would keep
# the clock buffers and hold delay cells of later stages out of the channels,
# so blockages and regions serve global placement alone.
foreach blockage $channel_blockages { odb::dbBlockage_destroy $blockage }
foreach pair $channel_regions {
  lassign $pair region group
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

report_design_area
write_db $results/place.odb
