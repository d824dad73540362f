# What an ECO leaves as it was: macros, supply wiring and pins, outline, pin shapes
# Reads $FROZEN_START and $FROZEN_FINAL, prints each difference and exits 1 if
# there is any.

# One line for each frozen object, in a list by kind.
proc describe {} {
  set block [ord::get_db_block]
  set lines [dict create outline {} macro {} pin {} supply {}]

  foreach {name box} [list die [$block getDieArea] core [$block getCoreArea]] {
    dict lappend lines outline "$name [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }

  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    dict lappend lines macro "[$inst getName] [[$inst getMaster] getName] at [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]"
  }

  foreach port [$block getBTerms] {
    set net [$port getNet]
    set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        dict lappend lines pin "[$port getName] $net_name [$port getIoType] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$pin getPlacementStatus]"
      }
    }
  }

  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach wire [$net getSWires] {
      foreach shape [$wire getWires] {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getBlockVia] }
          dict lappend lines supply "[$net getName] [$shape getWireShapeType] via [$via getName] at [$shape getViaXY]"
        } else {
          dict lappend lines supply "[$net getName] [$shape getWireShapeType] [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
        }
      }
    }
  }
  return $lines
}

# second session: describe the start and leave
if {[info exists ::env(FROZEN_DESCRIBE)]} {
  read_db $::env(FROZEN_START)
  set out [open $::env(FROZEN_DESCRIBE) w]
  puts $out [describe]
  close $out
  exit 0
}

foreach name {FROZEN_START FROZEN_FINAL} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FROZEN FAIL: \$$name names no database"
    exit 1
  }
}

# A session holds one database, so a second one describes the start.
set scratch [file join [file dirname $::env(FROZEN_FINAL)] frozen_start.txt]
set ::env(FROZEN_DESCRIBE) $scratch
if {[catch {exec [info nameofexecutable] -exit -threads 1 [info script] 2>@ stderr} message]} {
  puts "FROZEN FAIL: the start database could not be read: $message"
  exit 1
}
unset ::env(FROZEN_DESCRIBE)
set handle [open $scratch]
set start [read $handle]
close $handle
file delete $scratch

read_db $::env(FROZEN_FINAL)
set final [describe]

set differences 0
foreach kind {outline macro pin supply} {
  set before [lsort [dict get $start $kind]]
  set after [lsort [dict get $final $kind]]
  if {$before eq $after} {
    puts [format "%-8s %7d objects, unchanged" $kind [llength $before]]
    continue
  }
  set count [dict create]
  foreach line $before { dict incr count $line 1 }
  foreach line $after { dict incr count $line -1 }
  set lost {}
  set gained {}
  dict for {line balance} $count {
    if {$balance > 0} { lappend lost $line }
    if {$balance < 0} { lappend gained $line }
  }
  puts [format "%-8s %7d objects, %d only in the start, %d only in the final layout" $kind [llength $before] [llength $lost] [llength $gained]]
  foreach line [lrange $lost 0 9] { puts "  start: $line" }
  foreach line [lrange $gained 0 9] { puts "  final: $line" }
  incr differences [expr {[llength $lost] + [llength $gained]}]
}

if {$differences} {
  puts "FROZEN FAIL: $differences frozen objects differ between $::env(FROZEN_START) and $::env(FROZEN_FINAL)"
  exit 1
}
puts "FROZEN PASS: macros, supply wires and pins, outline and pin shapes unchanged"
