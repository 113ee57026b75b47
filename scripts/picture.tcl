# Layout picture

set flow_dir [file normalize [file join [file dirname [info script]] .. flow balvi_vtx]]
source $flow_dir/config.tcl
source $flow_dir/../lib/design.tcl
set build_dir $::env(BUILD_DIR)

# Pick the latest stage's DEF unless one is given
if {[info exists ::env(PICTURE_DEF)] && $::env(PICTURE_DEF) ne ""} {
  set def_file $::env(PICTURE_DEF)
} else {
  set def_file ""
  foreach stage {3_place 4_cts 5_route 6_final} {
    if {[file exists [file join $build_dir $stage.def]]} {
      set def_file [file join $build_dir $stage.def]
    }
  }
}
if {![file exists $def_file]} {
  puts "picture: ERROR: no DEF '$def_file'"
  exit 1
}
if {[info exists ::env(PICTURE_PNG)] && $::env(PICTURE_PNG) ne ""} {
  set png_file [file normalize $::env(PICTURE_PNG)]
} else {
  set png_file [file normalize [file join $build_dir $::env(DESIGN).png]]
}
file mkdir [file dirname $png_file]
file delete $png_file

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_def $def_file
puts "picture: read $def_file"

# Colour the cells by unit in the viewer's highlight groups, macros apart so that their
# labels stay readable on the plain macro fill
set groups {
  lane_0 0 lane_1 1 lane_2 2 lane_3 3 evbuf 4 presel 5 sched 6 bcast 6 merge 6 ahb 7 regs 7
}

# Name each group in the viewer's own highlight colour
set legend {
  0 "#00ff00" "lane 0"
  1 "#ffff00" "lane 1"
  2 "#00ffff" "lane 2"
  3 "#ff00ff" "lane 3"
  4 "#ff0000" "event buffer"
  5 "#00a000" "preselection"
  6 "#a000a0" "scheduler, broadcast and merge"
  7 "#4060ff" "AHB-Lite slave and registers"
}

# Short label of a macro from its instance name
proc macro_label {name} {
  set clean [string map {\\ ""} $name]
  if {[regexp {^g_lane\[(\d+)\]\.u_lane\.u_(\w+)_table\.} $clean -> lane table]} {
    return "lane $lane $table"
  }
  if {[regexp {^u_evbuf\.g_macro\[(\d+)\]\.} $clean -> index]} {
    return "evbuf $index"
  }
  return $clean
}

# Draw inside the viewer, which alone takes display settings, highlights and labels
proc draw_picture {} {
  global groups legend def_file png_file
  set block [ord::get_db_block]
  set scale [$block getDbUnitsPerMicron]
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Blockages/*" visible false
  set counts [dict create]
  foreach inst [$block getInsts] {
    set unit [unit_of [$inst getName]]
    if {[dict exists $groups $unit] && ![is_macro $inst]} {
      gui::highlight_inst [$inst getName] [dict get $groups $unit]
      dict incr counts [dict get $groups $unit]
    }
  }

  # Label the macros at their centres
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $scale}]
    add_label -position [list $x $y] -anchor center -color white -size 12 [macro_label [$inst getName]]
  }

  # Mark each spare cluster at its flop
  set clusters 0
  foreach inst [$block getInsts] {
    if {[regexp {^spare_\d+_flop$} [$inst getName]]} {
      set box [$inst getBBox]
      add_label -position [list [expr {[$box xMax] / double($scale)}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $scale}]] \
        -anchor center -color white -size 22 "+"
      incr clusters
    }
  }

  # Write the legend into the empty notch
  set die [$block getDieArea]
  set x [expr {([$die xMin] + 0.55 * [$die dx]) / $scale}]
  set y [expr {([$die yMin] + 0.93 * [$die dy]) / $scale}]
  set step [expr {0.035 * [$die dy] / $scale}]
  add_label -position [list $x $y] -anchor "left center" -color white -size 16 "$::env(DESIGN), [file tail $def_file]"
  foreach {group color text} $legend {
    set y [expr {$y - $step}]
    set count [expr {[dict exists $counts $group] ? [dict get $counts $group] : 0}]
    add_label -position [list $x $y] -anchor "left center" -color $color -size 14 "$text ($count cells)"
  }
  set y [expr {$y - $step}]
  add_label -position [list $x $y] -anchor "left center" -color "#a0a0a0" -size 14 "clock tree, repair and other cells"
  if {$clusters > 0} {
    set y [expr {$y - $step}]
    add_label -position [list $x $y] -anchor "left center" -color white -size 14 "+ spare cluster ($clusters)"
  }

  save_image -resolution 1.4 $png_file
}

gui::show {
  if {[catch draw_picture message]} {
    puts "picture: ERROR: $message"
  }
} false
if {![file exists $png_file]} {
  puts "picture: ERROR: no picture written"
  exit 1
}
puts "picture: wrote $png_file"
exit 0
