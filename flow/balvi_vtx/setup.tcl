# Design setup for every stage

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/config.tcl
source $flow_dir/../lib/common.tcl
source $flow_dir/../lib/geometry.tcl
source $flow_dir/../lib/design.tcl
if {[info exists ::env(LAYOUT_HOOKS)] && [file exists $::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}
file mkdir [file join $::env(BUILD_DIR) reports]
geometry_init
if {[info exists ::env(VIEW_CORNER)]} {
  set corners [list $::env(VIEW_CORNER)]
  set signoff_corner $::env(VIEW_CORNER)
}

# Read the kit
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}

# Read each corner's Liberty, cells first
define_corners {*}$corners
foreach corner $corners {
  set libs [lsort [glob -nocomplain [file join $::env(KIT_DIR) *$corner*.lib]]]
  set cell_libs [lsearch -all -inline -not $libs */RM_*]
  set macro_libs [lsearch -all -inline $libs */RM_*]
  if {[llength $cell_libs] != 1 || [llength $macro_libs] != [llength $sram_names]} {
    flow_fail "kit folder $::env(KIT_DIR) lacks the $corner Liberty files"
  }
  foreach lib [concat $cell_libs $macro_libs] {
    read_liberty -corner $corner $lib
  }
}

# Read the design
if {$::env(STAGE_INPUT) eq "netlist"} {
  read_verilog [build_path 1_synth.v]
  link_design $::env(DESIGN)
} else {
  read_db [build_path $::env(STAGE_INPUT).odb]
}

# Constraints with the test pins free, at the derated slow corner
set ::SDC_LEAVE_TEST_FREE 1
set ::SIGNOFF_CORNER $signoff_corner
set ::SIGNOFF_ROLE flow
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}
read_sdc [build_path 1_synth.sdc]
source $flow_dir/wire_rc.tcl
set_dont_use $dont_use_cells
run_hook setup
