# Equivalence jobs for eqcheck

lassign $argv kind run_dir golden netlist wall_seconds threads
set libs [lrange $argv 6 end]
set cell_libs [lsearch -all -inline -not $libs */RM_*]
set macro_libs [lsearch -all -inline $libs */RM_*]
if {$kind ni {rtl netlist} || [llength $cell_libs] != 1 || [llength $macro_libs] == 0} {
  puts "equiv: ERROR: usage: equiv_job.tcl rtl|netlist RUN_DIR GOLDEN NETLIST WALL_S THREADS CELL_LIB MACRO_LIBS.."
  exit 1
}
file mkdir [file join $run_dir in]

# Copy a netlist without its scan outputs
# The RTL ties scan_out low and the reference leaves it out, so the port becomes an internal wire
# and whatever drives it stays in place.
proc copy_without_scan_out {source target} {
  set in [open $source r]
  set text [read $in]
  close $in
  set header_end [string first ");" $text]
  if {$header_end < 0} {
    puts "equiv: ERROR: no module header in $source"
    exit 1
  }
  set header [string range $text 0 $header_end]
  set body [string range $text [expr {$header_end + 1}] end]
  set header_count [regsub {,\s*scan_out\M} $header {} header]
  set output_count [regsub -line {^(\s*)output(\s+\[\d+:0\]\s+scan_out;)} $body {\1wire\2} body]
  if {$header_count != 1 || $output_count != 1} {
    puts "equiv: ERROR: scan_out found $header_count times in the header and $output_count times as an output of $source"
    exit 1
  }
  set out [open $target w]
  puts -nonewline $out $header$body
  close $out
  puts "equiv: copied $source to $target without scan_out"
}

copy_without_scan_out $netlist [file join $run_dir in net.v]
if {$kind eq "netlist"} {
  copy_without_scan_out $golden [file join $run_dir in golden.v]
}

# Flop instance names of a netlist
proc flop_names {file} {
  set in [open $file r]
  set text [read $in]
  close $in
  set names {}
  foreach {all name} [regexp -all -inline -line {^\s*sg13g2_s?df\w*\s+(\\\S+|\S+)\s*\(} $text] {
    lappend names [string trimleft $name \\]
  }
  return $names
}

# Give a used spare flop the name of the register that a change adds, so that the two pair
proc rename_instances {file pairs} {
  set in [open $file r]
  set text [read $in]
  close $in
  foreach pair $pairs {
    lassign [split $pair =] spare register
    set replacement "\\1\\\\[string map {\\ \\\\ & \\&} $register] \\2"
    set count [regsub -all -line "^(\\s*sg13g2_\\w+\\s+)[string map {. \\.} $spare](\\s*\\()" $text $replacement text]
    if {$count != 1} {
      puts "equiv: ERROR: spare $spare found $count times in $file"
      exit 1
    }
    puts "equiv: $spare takes the name $register"
  }
  set out [open $file w]
  puts -nonewline $out $text
  close $out
}

# A flop of the layout that synthesis lacks must be a spare. A pair may name the RTL register,
# which stands for the one flop of the golden netlist that carries its name before a '$'.
if {$kind eq "netlist"} {
  set golden_flops [flop_names [file join $run_dir in golden.v]]
  set pairs {}
  foreach pair [expr {[info exists ::env(EQUIV_PAIRS)] ? $::env(EQUIV_PAIRS) : {}}] {
    lassign [split $pair =] spare register
    if {$register ni $golden_flops} {
      set pattern "[string map {\\ \\\\ [ \\[ ] \\] * \\* ? \\?} $register]\$*"
      set matches [lsearch -all -inline -glob $golden_flops $pattern]
      if {[llength $matches] != 1} {
        puts "equiv: ERROR: register $register matches [llength $matches] flops of $golden"
        exit 1
      }
      set register [lindex $matches 0]
    }
    lappend pairs "$spare=$register"
  }
  rename_instances [file join $run_dir in net.v] $pairs
  foreach name $golden_flops {
    set in_golden($name) 1
  }
  set spares 0
  set strangers {}
  foreach name [flop_names [file join $run_dir in net.v]] {
    if {[info exists in_golden($name)]} {
      continue
    }
    if {[regexp {^spare_\d+_flop$} $name]} {
      incr spares
    } else {
      lappend strangers $name
    }
  }
  if {[llength $strangers] > 0} {
    puts "equiv: ERROR: [llength $strangers] flops of $netlist are neither in $golden nor spares: [lrange $strangers 0 4]"
    exit 1
  }
  puts "equiv: [llength $golden_flops] flops of $golden, and $spares spare flops taken as spares"

  # Put a constant in place of each unused spare flop. The checker takes unread registers as spares
  # only when registers are free, where this job pairs them, and refuses a net without a source.
  # The flop's D sits on a tie and its output reaches only scan inputs, which scan_en at 0 leaves
  # unread, so a 0 on its output changes no register's next state.
  set file [file join $run_dir in net.v]
  set in [open $file r]
  set text [read $in]
  close $in
  set replacements {}
  foreach {instance outputs} [regexp -all -inline {\n\s*sg13g2_\w+\s+spare_\d+_flop\s*\(([^;]*)\);} $text] {
    set assigns {}
    foreach {all net} [regexp -all -inline {\.Q_?N?\(\s*(\\\S+\s|[^\s()]+)\s*\)} $outputs] {
      lappend assigns "assign [string trim $net] = 1'b0;"
    }
    lappend replacements $instance "\n  [join $assigns {\n  }]"
  }
  if {[llength $replacements] / 2 != $spares} {
    puts "equiv: ERROR: found [expr {[llength $replacements] / 2}] of $spares spare flops in $file"
    exit 1
  }
  set text [string map $replacements $text]
  set out [open $file w]
  puts -nonewline $out $text
  close $out
  puts "equiv: put constants in place of $spares unused spare flops in $file"
}

proc quoted {items} {
  return "\[[join [lmap item $items {format '%s' $item}] {, }]\]"
}

# Write the job
# Against the RTL the registers are free, as synthesis merged and dropped some. Between two
# netlists they are paired by name, one to one.
set job [open [file join $run_dir job.yaml] w]
puts $job "input_paths:"
if {$kind eq "rtl"} {
  puts $job {  - ['in/ref.v', 'in/ref.v.boxes']}
  puts $job {  - ['in/net.v', 'in/ref.v.boxes']}
} else {
  puts $job {  - ['in/golden.v']}
  puts $job {  - ['in/net.v']}
}
puts $job "verilog_design1_top: 'balvi_vtx'"
puts $job "verilog_design2_top: 'balvi_vtx'"
puts $job "liberty_files: [quoted [lmap lib [concat $cell_libs $macro_libs] {file normalize $lib}]]"
if {$kind eq "rtl"} {
  puts $job "mode: replace"
  puts $job "golden_x: free"
  puts $job "coarse_cells: true"
  puts $job {hints: ['in/stages']}
} else {
  puts $job "mode: strict"
}
puts $job {clock: ['clk', 'hclk']}
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0, test_mode: 0}"
puts $job "threads: $threads"
puts $job "budget_wall_s: $wall_seconds"
puts $job "report_json: report.json"
puts $job "log_file: eqcheck.log"
close $job
puts "equiv: wrote [file join $run_dir job.yaml]"
