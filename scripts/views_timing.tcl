# Timing of the hand-off views alone, as the chip top reads them: the routed
# netlist with the kit's cells, one corner's parasitics and one mode's plain
# constraints. Setup is reported at the slow corner and hold at the fast one.

set kit $::env(KIT)
set views $::env(VIEWS)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)

array set libraries {
  slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C}
  typ {sg13g2_stdcell_typ_1p20V_25C RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C}
}
foreach library $libraries($corner) {
  read_liberty $kit/lib/$library.lib
}
read_verilog $views/aoa.v
link_design aoa

# The constraints and parasitics must read without any warning, so that an
# unknown command or an object missing from the netlist fails the check.
proc read_cleanly {command file} {
  sta::redirect_string_begin
  set failed [catch {$command $file} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    puts "Error: $file: $message"
    exit 1
  }
  if {[regexp {Warning|Error} $text]} {
    puts "Error: $file did not read cleanly"
    exit 1
  }
  puts "read $file cleanly"
}
read_cleanly read_sdc $views/aoa_$mode.sdc
read_cleanly read_spef $views/aoa_$corner.spef

# reports
array set checks {slow setup typ setup fast hold}
array set sides {setup max hold min}
set check $checks($corner)
set side $sides($check)
file mkdir $views/reports
set report $views/reports/${mode}_${check}_$corner.rpt
report_checks -path_delay $side -group_path_count 3 -digits 3 > $report
report_worst_slack -$side -digits 3 >> $report
report_tns -$side -digits 3 >> $report
puts "$mode $check $corner: [format %.4f [expr {[sta::worst_slack_cmd $side] * 1e9}]] ns"
