# The fill stage's metal rectangles as wires of one grounded supply net, FILL.
# The extraction reads no fill shapes, of the database or of the GDS, but it
# reads supply wires as the neighbours of signal wires; so drawn this way the
# fill counts as capacitance to ground. Floating fill couples less than that.

# boxes: a file of rectangles, one a line, layer and corners in database
# units. Front-end fill (Activ) has no wire and is left out. Returns the
# number of metal rectangles drawn.
proc draw_fill_net {boxes} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  if {[$block getDefUnits] != 1000} { error "the database has [$block getDefUnits] units a micron, the fill 1000" }
  set net [odb::dbNet_create $block FILL]
  $net setSpecial
  $net setSigType GROUND
  set wire [odb::dbSWire_create $net ROUTED]
  set count 0
  set stream [open $boxes]
  while {[gets $stream line] >= 0} {
    lassign $line name x1 y1 x2 y2
    if {![info exists layers($name)]} {
      set layer [$tech findLayer $name]
      if {$layer eq "NULL" || $layer eq "" || [$layer getType] ne "ROUTING"} { set layer "" }
      set layers($name) $layer
    }
    if {$layers($name) eq ""} { continue }
    # a DEF special wire is a path about its centre line: odd sizes lose 1 nm
    if {($x2 - $x1) % 2} { incr x2 -1 }
    if {($y2 - $y1) % 2} { incr y2 -1 }
    odb::dbSBox_create $wire $layers($name) $x1 $y1 $x2 $y2 STRIPE
    incr count
  }
  close $stream
  if {$count == 0} { error "$boxes holds no metal fill" }
  return $count
}
