# Clock net wires for the fill stage

read_db [file normalize $::env(FILL_SOURCE)]
set block [ord::get_db_block]
set stream [open $::env(CLOCK_WIRES) w]
set nets 0
set count 0

# List the wire pieces of every clock net, vias left out
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
    continue
  }
  incr nets
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      puts $stream "[[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
      incr count
    }
  }
}
close $stream
if {$nets == 0} {
  puts "\[fill\] ERROR: no routed clock net"
  exit 1
}
puts "\[fill\] $count wire pieces of $nets clock nets"
