# SRAM clock against its read registers

# Latest rising clock arrival at a pin in ns, or an empty string where no clock arrives
proc sram_pin_arrival {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq "" || [llength [get_property $pin clocks]] == 0} {
    return ""
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    return ""
  }
  return $arrival
}

# Read data pins of one macro port whose nets have loads
proc sram_read_pins {inst port} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![string match ${port}_DOUT* [[$iterm getMTerm] getName]] || $net eq "NULL"} {
      continue
    }
    if {[$net getITermCount] > 1 || [$net getBTermCount] > 0} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Registers behind a read data pin, through the buffers and inverters that repair may add
proc sram_read_registers {iterm} {
  set registers {}
  set nets [list [$iterm getNet]]
  for {set index 0} {$index < [llength $nets] && $index < 64} {incr index} {
    foreach load [[lindex $nets $index] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set reader [$load getInst]
      if {[is_flop $reader]} {
        lappend registers $reader
      } elseif {![is_macro $reader] && [pass_through_input $reader] ne "NULL"} {
        foreach output [$reader getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $registers
}

# Compare each macro port's clock with the earliest of its read registers. A port
# whose read data reaches no register, or whose clock does not arrive, is listed too.
proc report_sram_clock {file} {
  set block [ord::get_db_block]
  set out [open $file w]
  set late 0
  set unmatched 0
  puts $out [format "%-40s %-6s %8s %8s %8s  %s" macro pin macro_ns reg_ns diff_ns register]
  foreach inst [$block getInsts] {
    if {![is_macro $inst]} {
      continue
    }
    foreach port {A B} {
      set clock_pin [$inst findITerm ${port}_CLK]
      set read_pins [sram_read_pins $inst $port]
      if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || [llength $read_pins] == 0} {
        continue
      }
      set macro_latency [sram_pin_arrival [$inst getName]/${port}_CLK]

      # Take the earliest register clock among those behind the read data
      set worst_register ""
      set register_latency ""
      foreach read_pin $read_pins {
        foreach reader [sram_read_registers $read_pin] {
          set latency [sram_pin_arrival [$reader getName]/CLK]
          if {$latency ne "" && ($register_latency eq "" || $latency < $register_latency)} {
            set register_latency $latency
            set worst_register [$reader getName]
          }
        }
      }
      if {$macro_latency eq "" || $register_latency eq ""} {
        incr unmatched
        puts $out [format "%-40s %-6s %8s %8s %8s  %s" [$inst getName] ${port}_CLK \
          [expr {$macro_latency eq "" ? "none" : [format %.3f $macro_latency]}] \
          [expr {$register_latency eq "" ? "none" : [format %.3f $register_latency]}] - "no clocked read register"]
        continue
      }
      set difference [expr {$macro_latency - $register_latency}]
      if {$difference > 0.0} {
        incr late
      }
      puts $out [format "%-40s %-6s %8.3f %8.3f %8.3f  %s" [$inst getName] ${port}_CLK $macro_latency $register_latency $difference $worst_register]
    }
  }
  close $out
  set fp [open $file]
  puts [read $fp]
  close $fp
  flow_log "SRAM clock: $late macro ports clocked later than their earliest read register, $unmatched without a clock or a clocked read register"
}

# Take the last buffers off each macro's clock. The tree builder balances a macro clock pin like a
# register's, but the read data leaves the macro some 5.9 ns after its clock at the slow corner,
# and its read registers sat up to a buffer's delay ahead of it. In each round, a buffer that
# clocks only macros is removed and its macro pins move to the net that fed it, where the fanout
# limit allows.
proc advance_sram_clocks {max_fanout rounds} {
  for {set round 1} {$round <= $rounds} {incr round} {
    advance_sram_clocks_once $max_fanout $round
  }
}

proc advance_sram_clocks_once {max_fanout round} {
  set block [ord::get_db_block]
  set buffers {}
  foreach inst [$block getInsts] {
    if {![is_macro $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![string match {[AB]_CLK} [[$iterm getMTerm] getName]] || $net eq "NULL"} {
        continue
      }
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match sg13g2_buf_* [master_name [$driver getInst]]]} {
          set buffer [$driver getInst]
          if {[lsearch -exact $buffers $buffer] < 0} {
            lappend buffers $buffer
          }
        }
      }
    }
  }

  set advanced 0
  foreach buffer $buffers {
    set output_net ""
    set input_net ""
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal]} {
        set output_net [$iterm getNet]
      } elseif {[$iterm isInputSignal]} {
        set input_net [$iterm getNet]
      }
    }
    set loads {}
    set only_macros 1
    foreach load [$output_net getITerms] {
      if {[$load isInputSignal]} {
        lappend loads $load
        if {![is_macro [$load getInst]]} {
          set only_macros 0
        }
      }
    }
    set fanout [expr {[llength [$input_net getITerms]] - 2 + [llength $loads]}]
    if {!$only_macros || $fanout > $max_fanout} {
      flow_log "SRAM clock: [$buffer getName] stays, as [expr {$only_macros ? "$fanout loads would break the fanout limit" : "it clocks more than macros"}]"
      continue
    }
    foreach load $loads {
      $load disconnect
      $load connect $input_net
      incr advanced
    }
    set buffer_name [$buffer getName]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output_net
    flow_log "SRAM clock: [llength $loads] macro clock pins moved from $buffer_name to [$input_net getName]"
  }
  flow_log "SRAM clock: $advanced macro clock pins advanced by one buffer in round $round"
}

# Give each macro clock pin that the advance left on a net of the trunk a buffer of its own. A
# net that drives buffers is above the leaves, so it must keep to the trunk's layers and widths,
# which no wire into a macro's clock pin below the macro's obstruction can. The new buffer's net is
# a leaf net that reaches the pin on any layer. The buffer hangs one level higher, on the net that
# feeds the trunk net's buffer, where the fanout limit allows, so that the macro keeps its lead
# over its read registers.
proc isolate_sram_clocks {buffer_cell max_fanout} {
  set block [ord::get_db_block]
  set isolated 0
  foreach inst [$block getInsts] {
    if {![is_macro $inst]} {
      continue
    }

    # Both ports of a two-port macro share the buffer where they share a net
    set groups [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![string match {[AB]_CLK} [[$iterm getMTerm] getName]] || $net eq "NULL"} {
        continue
      }
      set stages 0
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![is_macro [$load getInst]] && ![is_flop [$load getInst]]} {
          incr stages
        }
      }
      if {$stages > 0} {
        dict lappend groups [$net getName] $iterm
      }
    }
    dict for {net_name iterms} $groups {
      set net [$block findNet $net_name]
      set pin_names [lmap iterm $iterms {format "%s/%s" [$inst getName] [[$iterm getMTerm] getName]}]
      set suffix "[string map {/ _ . _ [ _ ] _ \\ {}} [$inst getName]]"
      set pins {}
      foreach pin_name $pin_names {
        lappend pins {*}[get_pins $pin_name]
      }
      insert_buffer -buffer_cell $buffer_cell -load_pins $pins \
        -buffer_name clkbuf_macro_$suffix -net_name clknet_macro_$suffix
      set buffer [[[[lindex $iterms 0] getNet] getFirstOutput] getInst]
      set input [$buffer findITerm A]
      set feed $net
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && ![is_macro [$driver getInst]] && [pass_through_input [$driver getInst]] ne "NULL"
          && ![string match *lgcp* [master_name [$driver getInst]]]} {
        set upper [[pass_through_input [$driver getInst]] getNet]
        if {$upper ne "NULL" && [llength [$upper getITerms]] - 1 < $max_fanout} {
          $input disconnect
          $input connect $upper
          set feed $upper
        }
      }
      flow_log "SRAM clock: [join $pin_names {, }] take a buffer of their own on [$feed getName], beside $net_name"
      incr isolated [llength $iterms]
    }
  }
  flow_log "SRAM clock: $isolated macro clock pins isolated from the trunk"
}
