# Corner parasitics with the technology LEF's resistance, as worked by hand

# Sign-off's extractor gives every wire the resistance of the rules' one width (0.44 ohm/um on
# Metal2 to Metal5), so a 0.40 um clock trunk wire reads 1.7 times the LEF's sheet resistance over
# its width. This script extracts the same DEF with the layout tool's extractor and -lef_res, which
# takes each wire's resistance from its layer's sheet resistance, length and width, and each via's
# from the LEF's resistance per cut. Capacitance comes from the kit's rules, as in sign-off. The
# result stands for the resistance worked by hand from the LEF, for whole trees, so that the clock
# check can time both. It is not sign-off's extraction and no sign-off figure comes from it.
set flow_dir [file normalize [file join [file dirname [info script]] .. flow balvi_vtx]]
source $flow_dir/config.tcl
source $flow_dir/../lib/common.tcl
set def_file $::env(RC_DEF)
set prefix $::env(RC_PREFIX)
set rules $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
set rc_scale {slow 1.12 typ 1.00 fast 0.88}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_def $def_file

# The LEF's figures, logged as ohm per um at each routing layer's default width and ohm per cut.
# The session sets no wire estimates, so that -lef_res reads the LEF's own values.
set figures {}
foreach layer [[ord::get_db_tech] getLayers] {
  set name [$layer getName]
  if {![regexp {^(Metal[1-5]|Via[1-4])$} $name]} {
    continue
  }
  set resistance [$layer getResistance]
  if {$resistance <= 0.0} {
    flow_fail "layer $name has no resistance in $tech_lef"
  }
  if {[$layer getType] eq "ROUTING"} {
    set width [ord::dbu_to_microns [$layer getWidth]]
    lappend figures "$name [format %.4f [expr {$resistance / $width}]] ohm/um at $width um"
  } else {
    lappend figures "$name $resistance ohm a cut"
  }
}
if {[llength $figures] != 9} {
  flow_fail "expected Metal1 to Metal5 and Via1 to Via4 in $tech_lef, found [llength $figures] layers"
}
flow_log "LEF resistance: [join $figures {, }]"

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rules -lef_res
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
