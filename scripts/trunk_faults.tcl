# Bad copies for the clock trunk check

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir trunk_lib.tcl]
set fault $::env(TRUNK_FAULT)
set source_db [file normalize $::env(FAULT_SOURCE)]
set fault_db [file normalize $::env(FAULT_DB)]
set stage_number [scan [file tail $source_db] %d]
if {![file exists $source_db] || ![string is integer -strict $stage_number] || $stage_number < 5} {
  puts "\[fault\] ERROR: '$source_db' is no routed stage database"
  exit 1
}

# Load the routed layout with the flow's settings
set ::env(VIEW_CORNER) slow
set ::env(STAGE_INPUT) [file rootname $source_db]
set ::clock_tree_built 1
source [file join $script_dir .. flow balvi_vtx setup.tcl]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
puts "\[fault\] read $source_db"

# Find a trunk net by name, with its rule
proc trunk_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL" || [$net getNonDefaultRule] eq "NULL"} {
    puts "\[fault\] ERROR: $name is no net on the trunk rule"
    exit 1
  }
  return $net
}

# Find the first clock gate by name whose output net is a trunk net
proc first_trunk_gate {} {
  array set trunk_ids {}
  foreach clock {clk hclk} {
    foreach item [clock_nets $clock] {
      if {[lindex $item 2]} {
        set trunk_ids([[lindex $item 0] getId]) 1
      }
    }
  }
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $::clock_gate_pattern [master_name $inst]]} {
      lappend gates [list [$inst getName] $inst]
    }
  }
  foreach entry [lsort -index 0 $gates] {
    lassign $entry gate_name inst
    set output [[$inst findITerm GCLK] getNet]
    if {$output ne "NULL" && [info exists trunk_ids([$output getId])]} {
      puts "\[fault\] $gate_name, first of [llength $gates] clock gates by name, drives trunk net [$output getName]"
      return [list $gate_name [$output getName]]
    }
  }
  puts "\[fault\] ERROR: none of the [llength $gates] clock gates drives a trunk net"
  exit 1
}

# Take the rule and the wire off a trunk net and route the net again, as the flow would have
proc route_without_rule {net} {
  set name [$net getName]
  $net setNonDefaultRule NULL
  odb::dbWire_destroy [$net getWire]
  puts "\[fault\] took rule and wire off $name"

  set_routing_layers -signal $::min_route_layer-$::max_route_layer -clock $::trunk_layers
  foreach {layer adjustment} $::route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set ::trunk_net_names {}
  foreach other [[ord::get_db_block] getNets] {
    if {[$other getNonDefaultRule] ne "NULL"} {
      lappend ::trunk_net_names [$other getName]
    }
  }
  run_hook trunk
  global_route -start_incremental
  global_route -end_incremental
  detailed_route -bottom_routing_layer Metal1 -top_routing_layer $::max_route_layer -droute_end_iter 64 -verbose 0
  if {[$net getWire] eq "NULL"} {
    puts "\[fault\] ERROR: $name was not routed again"
    exit 1
  }

  # Check that no piece of the new wire is as wide as the rule
  set widest 0
  foreach segment [trunk_wire $net] {
    lassign $segment layer x0 y0 x1 y1
    set widest [expr {max($widest, min($x1 - $x0, $y1 - $y0))}]
  }
  if {$widest >= [dbu [expr {$::trunk_width - 1e-4}]]} {
    puts [format "\[fault\] ERROR: %s was routed again with wire %.2f um wide" $name [microns $widest]]
    exit 1
  }
  puts [format "\[fault\] routed %s again without the rule, widest wire %.2f um" $name [microns $widest]]
}

switch $fault {
  unruled {
    set name [expr {[info exists ::env(FAULT_NET)] ? $::env(FAULT_NET) : "clknet_3_1__f_hclk"}]
    set net [trunk_net $name]
    route_without_rule $net
  }
  gate_output {
    lassign [first_trunk_gate] gate_name name
    set net [trunk_net $name]
    route_without_rule $net
  }
  gate_registers {
    # Collect the registers below the gate's root buffer
    lassign [first_trunk_gate] gate_name name
    set output [$block findNet $name]
    set registers {}
    set nets [list $output]
    for {set index 0} {$index < [llength $nets]} {incr index} {
      foreach iterm [[lindex $nets $index] getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_flop $inst]} {
          if {$index > 0 && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend registers [list [$inst getName] $iterm]
          }
        } elseif {[pass_through_input $inst] ne "NULL"} {
          foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
              lappend nets [$pin getNet]
            }
          }
        }
      }
    }
    if {[llength $registers] == 0} {
      puts "\[fault\] ERROR: no register is clocked below the root buffer of $gate_name"
      exit 1
    }

    # Move the first of them by name onto the gate's output
    lassign [lindex [lsort -index 0 $registers] 0] register_name pin
    set leaf [[$pin getNet] getName]
    $pin disconnect
    $pin connect $output
    if {[$pin getNet] ne $output} {
      puts "\[fault\] ERROR: $register_name/CLK did not move onto $name"
      exit 1
    }
    puts "\[fault\] moved $register_name/CLK, first of [llength $registers] registers below $gate_name, from $leaf onto the gate's output $name"
  }
  crowded {
    # Put a short Metal4 wire of a net of its own 0.30 um beside the first long vertical
    # Metal4 piece of one trunk net
    set name [expr {[info exists ::env(FAULT_NET)] ? $::env(FAULT_NET) : "clknet_3_1__f_hclk"}]
    set gap [dbu [expr {[info exists ::env(FAULT_GAP)] ? $::env(FAULT_GAP) : 0.30}]]
    set net [trunk_net $name]
    set target ""
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "Metal4" && [$shape getDY] > [dbu 10.0]} {
        set target [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        break
      }
    }
    if {$target eq ""} {
      puts "\[fault\] ERROR: $name has no vertical Metal4 piece of 10 um"
      exit 1
    }
    lassign $target x0 y0 x1 y1
    set middle [expr {($y0 + $y1) / 2}]
    set stub [odb::dbNet_create $block trunk_fault_wire]
    $stub setSpecial
    set swire [odb::dbSWire_create $stub ROUTED]
    set layer [$tech findLayer Metal4]
    set wire_x0 [expr {$x1 + $gap}]
    odb::dbSBox_create $swire $layer $wire_x0 [expr {$middle - [dbu 1.0]}] [expr {$wire_x0 + [dbu 0.20]}] \
      [expr {$middle + [dbu 1.0]}] STRIPE
    puts [format "\[fault\] put a Metal4 wire 0.20 um wide and 2 um long %.2f um beside %s at (%.2f, %.2f)" \
      [microns $gap] $name [microns $x1] [microns $middle]]
  }
  fill_close {
    # Add a Metal4 fill square 0.30 um beside the first long vertical Metal4 piece of one
    # trunk net to a copy of the fill shapes
    set name [expr {[info exists ::env(FAULT_NET)] ? $::env(FAULT_NET) : "clknet_3_1__f_hclk"}]
    set gap [dbu [expr {[info exists ::env(FAULT_GAP)] ? $::env(FAULT_GAP) : 0.30}]]
    set net [trunk_net $name]
    set target ""
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "Metal4" && [$shape getDY] > [dbu 10.0]} {
        set target [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        break
      }
    }
    if {$target eq ""} {
      puts "\[fault\] ERROR: $name has no vertical Metal4 piece of 10 um"
      exit 1
    }
    lassign $target x0 y0 x1 y1
    set middle [expr {($y0 + $y1) / 2}]
    set fill_x0 [expr {$x1 + $gap}]
    set good [open $::env(TRUNK_FILL)]
    set bad [open [file join [file dirname $fault_db] fill_shapes.txt] w]
    fcopy $good $bad
    close $good
    puts $bad "Metal4 $fill_x0 [expr {$middle - [dbu 0.5]}] [expr {$fill_x0 + [dbu 1.0]}] [expr {$middle + [dbu 0.5]}]"
    close $bad
    puts [format "\[fault\] added a Metal4 fill square of 1 um %.2f um beside %s at (%.2f, %.2f)" \
      [microns $gap] $name [microns $x1] [microns $middle]]
  }
  default {
    puts "\[fault\] ERROR: fault '$fault' is none of unruled, gate_output, gate_registers, crowded and fill_close"
    exit 1
  }
}

# Save the copy with the name of its faulty net beside it
file mkdir [file dirname $fault_db]
write_db $fault_db
set net_file [open [file join [file dirname $fault_db] fault_net] w]
puts $net_file $name
close $net_file
puts "\[fault\] wrote $fault_db"
exit 0
