# Floorplan: outline, rows, tracks, macro banks and pins

source flow/load.tcl
read_verilog $results/synth.v
link_design aoa

# outline
lassign $core_size core_width core_height
lassign $core_margin margin_x margin_y
initialize_floorplan -site CoreSite \
  -sites [expr {round($core_width / 0.48)}] -rows [expr {round($core_height / 3.78)}] \
  -core_space [list $margin_y $margin_y $margin_x $margin_x]
set block [ord::get_db_block]
set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]
set die_height [ord::dbu_to_microns [[$block getDieArea] dy]]
set core_llx $margin_x
set core_lly $margin_y
set core_urx [expr {$margin_x + $core_width}]
set core_ury [expr {$margin_y + $core_height}]

# Tracks on Metal1 to Metal5 follow the cell grid (0.48 um sites, 3.78 um
# rows), which the kit's own pitches miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# Macro banks
# Elements 0 to 2 stand in the west bank and 3 to 5 in the east bank, each
# near its core edge and flush with the north edge. A bank holds nine macros
# from north to south, word 0 to 2 of each element in turn. A macro in R0 has
# its pins on its bottom edge and one in MX on its top edge, so each pair of
# an R0 macro over an MX macro faces one channel, and the ninth macro faces
# the channel below the bank. A corridor between a bank and its core edge is
# kept free of cells, so that wires which run north to south, such as the
# write data to the upper channels, have tracks on Metal2 and Metal4 there.
set banks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {g_ring\\?\[(\d+)\\?\]\..*g_macro\\?\[(\d+)\\?\]} [$inst getName] -> element word]} {
    error "macro [$inst getName] belongs to no element ring"
  }
  set bank [expr {$element < 3 ? "west" : "east"}]
  dict set banks $bank [expr {3 * ($element % 3) + $word}] $inst
}
set macro_master [[lindex [dict values [dict get $banks west]] 0] getMaster]
set macro_width [ord::dbu_to_microns [$macro_master getWidth]]
set macro_height [ord::dbu_to_microns [$macro_master getHeight]]

dict for {bank slots} $banks {
  if {[dict size $slots] != 9} { error "$bank bank holds [dict size $slots] macros, not 9" }
  set x [expr {$bank eq "west" ? $core_llx + $bank_corridor : $core_urx - $bank_corridor - $macro_width}]
  set top $core_ury
  foreach slot [lsort -integer [dict keys $slots]] {
    if {$slot % 2 == 0} {
      set orientation R0
      set y [expr {$top - $macro_height}]
      set top [expr {$y - $channel_height}]
    } else {
      set orientation MX
      set y [expr {$top - $macro_height}]
      set top [expr {$y - $macro_gap}]
    }
    set inst [dict get $slots $slot]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
  }
}
set bank_bottom $top

# Rows stop short of the macros' sides and leave the back-to-back gaps empty.
cut_rows -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

# The corridors are closed to cells from the core's north edge to the foot
# of the bank.
foreach {left right} [list $core_llx [expr {$core_llx + $bank_corridor}] [expr {$core_urx - $bank_corridor}] $core_urx] {
  odb::dbBlockage_create $block [ord::microns_to_dbu $left] [ord::microns_to_dbu $bank_bottom] \
    [ord::microns_to_dbu $right] [ord::microns_to_dbu $core_ury]
}

# Pins
# Each interface sits on its side of the architecture's port table. Bit i of
# xbus_in and xbus_out share one x, so the crossing bus runs straight from
# north to south through the centre third, split where core_clk and
# core_rst_n enter at the south centre.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set found [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
    if {![llength $found]} { error "no port matches $pattern" }
    lappend names {*}$found
  }
  return $names
}

proc place_row {names edge layer start step} {
  global die_width die_height
  set position $start
  foreach name $names {
    switch $edge {
      north { set location [list $position $die_height] }
      south { set location [list $position 0] }
      west { set location [list 0 $position] }
      east { set location [list $die_width $position] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
  return $position
}

set descriptor_pins [port_names {dsc_valid dsc_ready dsc_tag* dsc_age* dsc_long dsc_pos_expected dsc_bits* dsc_reserved*}]
set position_pins [port_names {pos_valid pos_ready pos_tag* pos_x* pos_y* pos_z*}]
set report_pins [port_names {rpt_valid rpt_ready rpt_data*}]
set xbus_in_pins [lmap bit [lsearch -all [lrepeat 264 x] x] {string cat "xbus_in\[" $bit "\]"}]
set xbus_out_pins [lmap bit [lsearch -all [lrepeat 264 x] x] {string cat "xbus_out\[" $bit "\]"}]

# North and south: the split point sits on the centre line, and the bits on
# either side of it balance the descriptor and position groups so that the
# north edge stays within the centre third.
set centre [expr {$die_width / 2.0}]
set split_gap 9.6
set group_gap 4.8
set left_bits [expr {(264 + [llength $position_pins] - [llength $descriptor_pins]) / 2}]
set xbus_start [expr {$centre - $split_gap / 2 - $left_bits * $pin_pitch_ns}]
set xbus_x {}
for {set bit 0} {$bit < 264} {incr bit} {
  set gap [expr {$bit < $left_bits ? 0.0 : $split_gap}]
  lappend xbus_x [expr {$xbus_start + $bit * $pin_pitch_ns + $gap}]
}
foreach in_pin $xbus_in_pins out_pin $xbus_out_pins x $xbus_x {
  place_pin -pin_name $in_pin -layer $pin_layer_ns -location [list $x $die_height] -force_to_die_boundary
  place_pin -pin_name $out_pin -layer $pin_layer_ns -location [list $x 0] -force_to_die_boundary
}
set left_end [expr {[lindex $xbus_x 0] - $group_gap - [llength $descriptor_pins] * $pin_pitch_ns}]
place_row $descriptor_pins north $pin_layer_ns $left_end $pin_pitch_ns
set right_start [expr {[lindex $xbus_x end] + $group_gap + $pin_pitch_ns}]
place_row $position_pins north $pin_layer_ns $right_start $pin_pitch_ns
set left_end [expr {[lindex $xbus_x 0] - $group_gap - [llength $report_pins] * $pin_pitch_ns}]
place_row $report_pins south $pin_layer_ns $left_end $pin_pitch_ns
place_pin -pin_name core_clk -layer $pin_layer_ns -location [list [expr {$centre - 2.4}] 0] -force_to_die_boundary
place_pin -pin_name core_rst_n -layer $pin_layer_ns -location [list [expr {$centre + 2.4}] 0] -force_to_die_boundary

# West, below the bank: samples, then the test pins.
set top [expr {$bank_bottom - 20.0}]
set sample_pins [port_names {smp_valid smp_data*}]
set test_pins [port_names {test_mode scan_en}]
for {set chain 0} {$chain < 16} {incr chain} {
  lappend test_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set next [place_row $sample_pins west $pin_layer_we $top -$pin_pitch_we]
place_row $test_pins west $pin_layer_we [expr {$next - 10 * $pin_pitch_we}] -$pin_pitch_we

# East, below the bank: the AHB-Lite slave with its clock and reset among
# its pins, then the interrupt.
set ahb_pins [port_names {ahb_hsel ahb_htrans* ahb_hwrite ahb_hsize* ahb_hready ahb_hreadyout ahb_hresp ahb_haddr*}]
lappend ahb_pins fabric_clk fabric_rst_n {*}[port_names {ahb_hwdata* ahb_hrdata* irq}]
place_row $ahb_pins east $pin_layer_we $top -$pin_pitch_we

# Every port has its pin.
foreach port [$block getBTerms] {
  if {[$port getFirstPinPlacementStatus] eq "NONE"} { error "port [$port getName] has no pin" }
}

report_design_area
write_db $results/floorplan.odb
