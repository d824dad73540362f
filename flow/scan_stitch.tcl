# Scan stitching by location after the first global placement

source flow/load.tcl
read_db $results/place.odb

set block [ord::get_db_block]

# The clock port that a clock pin hangs from, through clock gates and buffers.
proc clock_source {net} {
  global clock_of_net
  if {[info exists clock_of_net($net)]} { return $clock_of_net($net) }
  set source ""
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} { set source [$port getName] }
  }
  if {$source eq ""} {
    foreach pin [$net getITerms] {
      if {![$pin isOutputSignal]} continue
      set driver [$pin getInst]
      foreach input {CLK A} {
        set upstream [$driver findITerm $input]
        if {$upstream ne "NULL" && [$upstream getNet] ne "NULL"} {
          set source [clock_source [$upstream getNet]]
          break
        }
      }
    }
  }
  set clock_of_net($net) $source
  return $source
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The first stage of a synchronizer may end no chain, since its output would
# then reach a port.
proc first_stage {inst} {
  regexp {(_sync|u_core_reset)\.stage1\$} [$inst getName]
}

# scan flops by clock
set fabric_flops {}
set core_flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set source [clock_source [[$inst findITerm CLK] getNet]]
  switch $source {
    fabric_clk { lappend fabric_flops $inst }
    core_clk { lappend core_flops $inst }
    default { error "[$inst getName] is clocked from '$source'" }
  }
}

# Core flops follow a serpentine through rows of bins from south to north,
# west to east in one row and east to west in the next, and the sequence is
# cut into equal chains, so that each chain covers a compact band. Rows keep
# a chain from hopping over a macro bank, which leaves no vertical tracks.
set bin [ord::microns_to_dbu $scan_bin]
set keyed {}
foreach inst $core_flops {
  lassign [centre $inst] x y
  set row [expr {$y / $bin}]
  set along [expr {$row % 2 ? -$x : $x}]
  lappend keyed [list $row $along $inst]
}
set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
set ordered [lmap entry $keyed {lindex $entry 2}]

# The fabric_clk flops form chain 0, in order of distance from the die's
# north-east corner, towards the scan pins in the south-west.
set keyed [lmap inst $fabric_flops {
  lassign [centre $inst] x y
  list [expr {$x + $y}] $inst
}]
set chains [list [lmap entry [lsort -integer -decreasing -index 0 $keyed] {lindex $entry 1}]]

set core_chains [expr {$scan_chains - 1}]
set count [llength $ordered]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  lappend chains [lrange $ordered $first $last]
}

# Each chain ends at its flop nearer the scan pins, never on a first stage.
set chain 0
set stitched {}
foreach flops $chains {
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set pin_box [[lindex [$scan_out getBPins] 0] getBBox]
  lassign [centre [lindex $flops 0]] x0 y0
  lassign [centre [lindex $flops end]] x1 y1
  set d0 [expr {abs($x0 - [$pin_box xMin]) + abs($y0 - [$pin_box yMin])}]
  set d1 [expr {abs($x1 - [$pin_box xMin]) + abs($y1 - [$pin_box yMin])}]
  if {$d0 < $d1} { set flops [lreverse $flops] }
  set end [expr {[llength $flops] - 1}]
  while {[first_stage [lindex $flops $end]]} { incr end -1 }
  if {$end < [llength $flops] - 1} {
    set flops [concat [lreplace $flops $end $end] [list [lindex $flops $end]]]
  }
  lappend stitched $flops
  incr chain
}

# wiring
set chain 0
foreach flops $stitched {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach inst $flops {
    [$inst findITerm SCD] connect $net
    set output [$inst findITerm Q]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $net
    }
  }

  # The RTL ties each scan output low through a buffer; that buffer now
  # takes the chain's last flop.
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver ""
  foreach pin [$port_net getITerms] {
    if {[$pin isOutputSignal]} { set driver [$pin getInst] }
  }
  if {$driver eq "" || [[$driver getMaster] getName] ni {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}} {
    error "scan_out\[$chain\] is not driven by a buffer"
  }
  set input [$driver findITerm A]
  $input disconnect
  $input connect $net
  puts [format "scan chain %2d: %5d flops, from %s to %s" $chain [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  incr chain
}

write_db $results/scan_stitch.odb
