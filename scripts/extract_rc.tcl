# Corner parasitics as sign-off extracts them

# The layout tool's own extractor scales the rules' resistance by a wire's width and counts 2 ohm a
# via, while sign-off's open extractor takes the rules at their one width for every wire and the
# LEF's 20 ohm for every cut. This script repeats the latter on a DEF, so that the flow, the checks and the views
# time what sign-off signs.
set flow_dir [file normalize [file join [file dirname [info script]] .. flow balvi_vtx]]
source $flow_dir/config.tcl
source $flow_dir/../lib/common.tcl
set def_file $::env(RC_DEF)
set prefix $::env(RC_PREFIX)
set rules $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules

# Share of the nominal capacitance at each corner, as sign-off scales its one extraction
set rc_scale {slow 1.12 typ 1.00 fast 0.88}

# Read the layout
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_def $def_file

# Check that every cut layer carries the LEF's resistance
set cuts {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT" && [$layer getRoutingLevel] == 0 && [string match *Via* [$layer getName]]} {
    if {[$layer getResistance] <= 0.0} {
      flow_fail "cut layer [$layer getName] has no resistance in $tech_lef"
    }
    lappend cuts "[$layer getName] [$layer getResistance]"
  }
}
flow_log "cut resistance (ohm): [join $cuts {, }]"

# Extract once at nominal and write each corner's copy with its capacitance unit scaled
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rules
file mkdir [file dirname $prefix]
write_spef ${prefix}_nominal.spef
foreach {corner scale} $rc_scale {
  set source [open ${prefix}_nominal.spef]
  set target [open ${prefix}_$corner.spef w]
  set scaled 0
  while {[gets $source line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
      puts $target "*C_UNIT [expr {$value * $scale}] $unit"
      set scaled 1
      break
    }
    puts $target $line
  }
  fcopy $source $target
  close $source
  close $target
  if {!$scaled} {
    flow_fail "${prefix}_nominal.spef has no *C_UNIT line"
  }
  flow_log "wrote ${prefix}_$corner.spef with $scale of the nominal capacitance"
}
file delete ${prefix}_nominal.spef
