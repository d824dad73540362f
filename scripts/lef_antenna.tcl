# Antenna figures of the abstract against the routed database. Each pin must
# carry the gate area of every cell input on its net and the diffusion area of
# its drivers and diodes, as the kit's cell LEFs give them, so that the chip's
# antenna check sees what lies behind the block's pins.

set kit $::env(KIT)
set results $::env(RESULTS)
set views $::env(VIEWS)

# Gate and diffusion area of each pin of each macro in the LEF files, and the
# gate areas that no ANTENNAMODEL line precedes.
proc pin_areas {files} {
  set areas {}
  foreach file $files {
    set lef [open $file]
    set macro ""
    set pin ""
    while {[gets $lef line] >= 0} {
      if {[regexp {^MACRO (\S+)} $line -> macro]} {
        set pin ""
      } elseif {[regexp {^\s+PIN (\S+)} $line -> pin]} {
        set key $macro/$pin
        dict set areas $key {GATE 0.0 DIFF 0.0 unmodelled 0}
        set model 0
      } elseif {$pin ne "" && [regexp {^\s+END (\S+)} $line -> name] && $name eq $pin} {
        set pin ""
      } elseif {$pin ne "" && [regexp {^\s+ANTENNAMODEL } $line]} {
        set model 1
      } elseif {$pin ne "" && [regexp {^\s+ANTENNA(GATE|DIFF)AREA\s+(\S+)} $line -> kind value]} {
        dict set areas $key $kind [expr {[dict get $areas $key $kind] + $value}]
        if {$kind eq "GATE" && !$model} {
          dict set areas $key unmodelled [expr {[dict get $areas $key unmodelled] + 1}]
        }
      }
    }
    close $lef
  }
  return $areas
}

set cells [pin_areas [list $kit/lef/sg13g2_stdcell.lef $kit/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef]]
set abstract [pin_areas [list $views/aoa.lef]]

read_db $results/final.odb

set faults {}
set gated 0
set diffused 0
set bare 0
set pins 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  incr pins
  set gate 0.0
  set diff 0.0
  foreach iterm [$net getITerms] {
    set cell_pin [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    if {![dict exists $cells $cell_pin]} {
      lappend faults "$name: $cell_pin has no pin in the kit's LEFs"
      continue
    }
    set gate [expr {$gate + [dict get $cells $cell_pin GATE]}]
    set diff [expr {$diff + [dict get $cells $cell_pin DIFF]}]
  }
  if {![dict exists $abstract aoa/$name]} {
    lappend faults "$name: no pin in the abstract"
    continue
  }
  set written [dict get $abstract aoa/$name]
  foreach {kind wanted} [list GATE $gate DIFF $diff] {
    if {abs([dict get $written $kind] - $wanted) > 1e-4} {
      lappend faults "$name: ANTENNA${kind}AREA [dict get $written $kind] in the abstract, $wanted on the net"
    }
  }
  if {[dict get $written unmodelled]} {
    lappend faults "$name: ANTENNAGATEAREA without ANTENNAMODEL"
  }
  if {$gate > 0} { incr gated }
  if {$diff > 0} { incr diffused }
  if {$gate == 0 && $diff == 0} { incr bare }
}
set listed [llength [lsearch -all -glob [dict keys $abstract] aoa/*]]
if {$listed != $pins + 2} {
  lappend faults "the abstract has $listed pins, the block $pins signal pins and two supplies"
}

# The chip reads the abstract after the technology LEF, which this session
# already holds. It must read without a warning.
with_output_to_variable messages { read_lef $views/aoa.lef }
puts -nonewline $messages
foreach line [split $messages \n] {
  if {[regexp {^\[(WARNING|ERROR)} $line]} {
    lappend faults "read_lef: $line"
  }
}

puts "antenna: $pins signal pins, $gated with gate area, $diffused with diffusion area, $bare with neither (nothing on the net)"
foreach fault $faults {
  puts "Error: $fault"
}
if {[llength $faults]} {
  puts "antenna: [llength $faults] faults in $views/aoa.lef"
  exit 1
}
puts "antenna: $views/aoa.lef agrees with the routed database"
