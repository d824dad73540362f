# Bad input for the floorplan check: the placed database with the first
# macro of the west bank turned from R0 to MX in place.
# Reads $RESULTS/placed.odb and writes $BAD_DB.
read_db $::env(RESULTS)/placed.odb
set block [ord::get_db_block]
set flipped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "R0"} {
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    puts "flipped [$inst getName]"
    set flipped 1
    break
  }
}
if {!$flipped} {
  puts "no macro in R0 to flip"
  exit 1
}
write_db $::env(BAD_DB)
