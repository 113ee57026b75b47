# Fill in a copy of the final database

set source_db [file normalize $::env(FILL_SOURCE)]
set shapes_file [file normalize $::env(FILL_SHAPES)]
set target_db [file normalize $::env(FILL_DB)]
read_db $source_db
set block [ord::get_db_block]
set tech [ord::get_db_tech]
puts "\[fill\] read $source_db"

# The list is in GDS units of 1 nm
if {[$tech getDbUnitsPerMicron] != 1000} {
  puts "\[fill\] ERROR: the database has [$tech getDbUnitsPerMicron] units a micron, the fill list 1000"
  exit 1
}

# Tie every fill shape to VSS, so that extraction counts it as grounded metal
set ground [$block findNet VSS]
if {$ground eq "NULL" || ![$ground isSpecial]} {
  puts "\[fill\] ERROR: no special net VSS"
  exit 1
}
set swire [odb::dbSWire_create $ground ROUTED]
array set count {}
set stream [open $shapes_file]
while {[gets $stream line] >= 0} {
  lassign $line layer_name x0 y0 x1 y1
  if {![info exists layers($layer_name)]} {
    set layers($layer_name) [$tech findLayer $layer_name]
    if {$layers($layer_name) eq "NULL"} {
      puts "\[fill\] ERROR: unknown layer '$layer_name' in $shapes_file"
      exit 1
    }
    set count($layer_name) 0
  }
  # A special wire needs an even width, so trim an odd side by one unit
  if {($x1 - $x0) % 2} {
    incr x1 -1
  }
  if {($y1 - $y0) % 2} {
    incr y1 -1
  }
  odb::dbSBox_create $swire $layers($layer_name) $x0 $y0 $x1 $y1 FILLWIRE
  incr count($layer_name)
}
close $stream
foreach layer_name [lsort [array names count]] {
  puts "\[fill\] $layer_name: $count($layer_name) shapes on VSS"
}

# Save the copy and its DEF for extraction
file mkdir [file dirname $target_db]
write_db $target_db
write_def [file rootname $target_db].def
puts "\[fill\] wrote $target_db"
