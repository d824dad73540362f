# Holds the placed design and the flow's settings to the floorplan and scan
# targets. Prints each failure and exits 1 if there is any.
# Reads $RESULTS/placed.odb, or the database named by $CHECK_DB.

source flow/load.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$results/placed.odb"}]
read_db $database
set block [ord::get_db_block]
set failures 0
proc fail {text} {
  global failures
  puts "FAIL $text"
  incr failures
}
proc um {value} { ord::dbu_to_microns $value }

set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# outline and utilization
set aspect [expr {$core_width / $core_height}]
if {$aspect < 1.4 || $aspect > 1.6} { fail [format "core aspect %.2f is not near 3:2" $aspect] }
lassign $core_size planned_width planned_height
if {abs($core_width - $planned_width) > 1 || abs($core_height - $planned_height) > 1} {
  fail "core is $core_width x $core_height, the settings give $planned_width x $planned_height"
}
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![string match sg13g2_fill* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "core %.2f x %.2f um, utilization %.1f%%" $core_width $core_height [expr {100 * $utilization}]]
if {$utilization < 0.50 || $utilization > 0.70} { fail [format "utilization %.1f%% is outside 50%% to 70%%" [expr {100 * $utilization}]] }

# macros: two banks of nine at the core's west and east edges, R0 and MX in
# turn from north to south, each element's three adjacent
if {[llength $macros] != 18} { fail "[llength $macros] macros, not 18" }
set banks {}
foreach inst $macros {
  if {![regexp {g_ring\\?\[(\d+)\\?\]\..*g_macro\\?\[(\d+)\\?\]} [$inst getName] -> element word]} {
    fail "macro [$inst getName] belongs to no element"
    continue
  }
  set box [$inst getBBox]
  set bank [expr {$element < 3 ? "west" : "east"}]
  set edge_gap [expr {$bank eq "west" ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]
  if {abs([um $edge_gap] - $bank_corridor) > 0.01} { fail "[$inst getName] stands [um $edge_gap] um from its core edge, not $bank_corridor" }
  dict set banks $bank [$box yMax] [list $element $word [$inst getOrient] $box]
}
dict for {bank rows} $banks {
  set slot 0
  set previous ""
  foreach top [lsort -real -decreasing [dict keys $rows]] {
    lassign [dict get $rows $top] element word orientation box
    set expected [expr {$slot % 2 ? "MX" : "R0"}]
    if {$orientation ne $expected} { fail "$bank bank slot $slot is $orientation, not $expected" }
    if {$element % 3 != $slot / 3 || $word != $slot % 3} { fail "$bank bank slot $slot holds element $element word $word" }
    if {$previous ne ""} {
      set space [um [expr {[$previous yMin] - [$box yMax]}]]
      set wanted [expr {$slot % 2 ? $channel_height : $macro_gap}]
      if {abs($space - $wanted) > 0.01} { fail "$bank bank: $space um above slot $slot, not $wanted" }
    }
    set previous $box
    incr slot
  }
}

# keep-outs: no cell in a macro's halo, a back-to-back gap or a corridor
set keepouts {}
lassign $macro_halo halo_x halo_y
foreach inst $macros {
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - [ord::microns_to_dbu $halo_x]}] [expr {[$box yMin] - [ord::microns_to_dbu $halo_y]}] \
    [expr {[$box xMax] + [ord::microns_to_dbu $halo_x]}] [expr {[$box yMax] + [ord::microns_to_dbu $halo_y]}]]
}
set inside 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      incr inside
      if {$inside <= 5} { fail "[$inst getName] lies in a macro keep-out" }
      break
    }
  }
}
if {$inside > 5} { fail "[expr {$inside - 5}] more cells lie in macro keep-outs" }
set bank_bottom [tcl::mathfunc::min {*}[lmap inst $macros {[$inst getBBox] yMin}]]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend corridors [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {![info exists corridors] || [llength $corridors] < 2} { fail "the bank corridors have no placement blockage" }

# pins: each interface on its side, the north and south groups in the
# centre third, the crossing bus straight, the west and east pins below the banks
set sides {
  west {smp_* test_mode scan_en scan_in* scan_out*}
  north {dsc_* pos_* xbus_in*}
  south {rpt_* xbus_out* core_clk core_rst_n}
  east {ahb_* irq fabric_clk fabric_rst_n}
}
set third_left [expr {[$core xMin] + [$core dx] / 3}]
set third_right [expr {[$core xMin] + 2 * [$core dx] / 3}]
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  set name [$port getName]
  set pin [lindex [$port getBPins] 0]
  if {$pin eq ""} { fail "$name has no pin"; continue }
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set side [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" : [$box yMax] >= [$die yMax] ? "north" : "south"}]
  set wanted ""
  dict for {edge patterns} $sides {
    foreach pattern $patterns { if {[string match $pattern $name]} { set wanted $edge } }
  }
  if {$side ne $wanted} { fail "$name is on the $side side, not $wanted" }
  if {$side in {north south} && ($x < $third_left || $x > $third_right)} { fail "$name lies outside the centre third" }
  if {$side in {west east} && $y > $bank_bottom} { fail "$name is not below the bank" }
  if {[[[lindex [$pin getBoxes] 0] getTechLayer] getRoutingLevel] > 5} { fail "$name is above Metal5" }
  if {[regexp {^xbus_(in|out)\[(\d+)\]$} $name -> direction bit]} { dict set xbus $bit $direction $x }
}
dict for {bit ends} $xbus {
  if {[dict get $ends in] != [dict get $ends out]} { fail "xbus_in\[$bit\] and xbus_out\[$bit\] are at different x" }
}

# routing layers: signals up to Metal5, supplies on Metal1, Metal5 and TopMetal1
lassign [split $signal_layers -] lowest highest
set tech [[ord::get_db] getTech]
if {[[$tech findLayer $highest] getRoutingLevel] > 5} { fail "signals may route on $highest" }
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape isVia]} continue
      set layer [[$shape getTechLayer] getName]
      if {$layer ni {Metal1 Metal5 TopMetal1}} { fail "$net_name has a strap on $layer"; break }
    }
  }
}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > 5} { fail "[$net getName] is routed on [$layer getName]"; break }
  }
}

# scan chains: 16 from scan_in to scan_out, chain 0 on fabric_clk, chains 1
# to 15 on core_clk within 10% of each other, no first synchronizer stage at
# an end, every flop in one chain
proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach port [$net getBTerms] { return [$port getName] }
    set next "NULL"
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        foreach input {CLK A} {
          set upstream [[$pin getInst] findITerm $input]
          if {$upstream ne "NULL"} { set next [$upstream getNet]; break }
        }
      }
    }
    set net $next
  }
  return ""
}
set flops 0
foreach inst [$block getInsts] { if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { incr flops } }

# The scan inputs and output port that a net reaches, through buffers,
# inverters and delay cells that repair may have put on it.
proc scan_loads {net} {
  set flops {}
  set ports {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach port [$net getBTerms] { if {[$port getIoType] eq "OUTPUT"} { lappend ports [$port getName] } }
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      set name [[$pin getMTerm] getName]
      if {$name eq "SCD"} { lappend flops $inst }
      if {$name eq "A" && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      }
      if {$name eq "A" && [regexp {^sg13g2_inv} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  list $flops $ports
}

set chained 0
set core_lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  set clocks {}
  set reaches 0
  while {$length <= $flops} {
    lassign [scan_loads $net] next ports
    if {"scan_out\[$chain\]" in $ports} { set reaches 1 }
    if {[llength $next] != 1} {
      if {[llength $next] > 1} { fail "scan chain $chain forks after $length flops" }
      break
    }
    set last [lindex $next 0]
    incr length
    dict set clocks [clock_of $last] 1
    set net [[$last findITerm Q] getNet]
  }
  if {!$reaches} { fail "scan chain $chain does not reach scan_out\[$chain\]" }
  if {$last ne "" && [regexp {(_sync|u_core_reset)\.stage1\$} [$last getName]]} { fail "scan chain $chain ends on [$last getName]" }
  set wanted [expr {$chain == 0 ? "fabric_clk" : "core_clk"}]
  if {[dict keys $clocks] ne [list $wanted]} { fail "scan chain $chain is clocked by [dict keys $clocks], not $wanted alone" }
  if {$chain > 0} { lappend core_lengths $length }
  incr chained $length
  puts "scan chain $chain: $length flops"
}
if {$chained != $flops} { fail "$chained of $flops scan flops are in chains" }
set shortest [tcl::mathfunc::min {*}$core_lengths]
set longest [tcl::mathfunc::max {*}$core_lengths]
if {$longest > 1.1 * $shortest} { fail "core chains range from $shortest to $longest flops, over 10%" }

if {$failures} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check: passed"
