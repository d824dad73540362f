# Capacitance unit of the scaled SPEF files, as the chip top's timer reads them

set kit $::env(KIT)
set views $::env(VIEWS)

# sign-off's capacitance factors over the nominal extraction
array set factors {typ 1.00 slow 1.12 fast 0.88}

read_liberty $kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
read_verilog $views/aoa.v
link_design aoa
set nets [get_nets *]

proc capacitance_unit {path} {
  set spef [open $path]
  while {[gets $spef line] >= 0 && ![string match {\*NAME_MAP*} $line]} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+PF\s*$} $line -> unit]} {
      close $spef
      return $unit
    }
  }
  close $spef
  return ""
}

# The net with the most wire in the nominal file is followed through the
# scaled ones, and the sum over all nets backs it up.
set failed 0
set lines {}
foreach corner {typ slow fast} {
  set path $views/aoa_$corner.spef
  set unit [capacitance_unit $path]
  if {$unit eq ""} {
    puts "Error: $path has no capacitance unit in pF"
    exit 1
  }
  read_spef $path
  set scene [sta::cmd_scene]

  set total 0.0
  if {$corner eq "typ"} {
    set largest 0.0
    foreach net $nets {
      set wire [$net wire_capacitance $scene max]
      set total [expr {$total + $wire}]
      if {$wire > $largest} {
        set largest $wire
        set probe $net
      }
    }
    set typ_total $total
    lappend lines "net with the most wire: [get_full_name $probe]"
  } else {
    foreach net $nets {
      set total [expr {$total + [$net wire_capacitance $scene max]}]
    }
  }
  set wire [$probe wire_capacitance $scene max]
  if {$corner eq "typ"} {
    set typ_wire $wire
  }
  set ratio [expr {$wire / $typ_wire}]
  set total_ratio [expr {$total / $typ_total}]
  lappend lines [format "%-14s %-9s %10.6f %8.6f %14.3f %8.6f %7.2f" \
    aoa_$corner.spef "$unit PF" [expr {$wire * 1e12}] $ratio [expr {$total * 1e12}] $total_ratio $factors($corner)]

  if {abs($unit - $factors($corner)) > 1e-9} {
    lappend lines "Error: aoa_$corner.spef has the unit $unit PF, and sign-off takes the nominal capacitance times $factors($corner) at $corner"
    set failed 1
  }
  foreach {what value} [list net $ratio total $total_ratio] {
    if {abs($value - $unit) > 1e-4 * $unit} {
      lappend lines "Error: aoa_$corner.spef: the timer reads the $what capacitance times [format %.6f $value], not times $unit"
      set failed 1
    }
  }
}

set header [format "%-14s %-9s %10s %8s %14s %8s %7s" file C_UNIT "net (pF)" ratio "all nets (pF)" ratio factor]
set lines [linsert $lines 1 $header]
lappend lines [expr {$failed ? "SPEF SCALE FAIL" : "SPEF SCALE PASS: each file's unit is sign-off's factor, and the timer reads it"}]
file mkdir $views/reports
set report [open $views/reports/spef_scale.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
exit $failed
