# Bad input for the frozen-layout check: the final database with its first
# macro moved east by one site.
# Reads $RESULTS/final.odb and writes $BAD_DB.
read_db $::env(RESULTS)/final.odb
set block [ord::get_db_block]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $site}] $y
  $inst setPlacementStatus $status
  puts "moved [$inst getName] by $site database units"
  write_db $::env(BAD_DB)
  exit 0
}
puts "no macro to move"
exit 1
