# Balvi-VTX timing constraints

# Measure the mean clock arrival for the port budgets
source /opt/signoff/sdc.tcl

# Read a setting from Tcl or from the environment
proc balvi_setting {name default} {
    if {[info exists ::$name]} { return [set ::$name] }
    if {[info exists ::env($name)]} { return $::env($name) }
    return $default
}

# Work in a procedure, because the flow reads this file at global level and shares names such as corner and port
proc balvi_constraints {} {
    # Mode and corner
    set mode [balvi_setting SIGNOFF_MODE func]
    if {$mode ni {func shift}} {
        error "SIGNOFF_MODE is '$mode', and the modes are func and shift"
    }
    set test_free [balvi_setting SDC_LEAVE_TEST_FREE 0]
    # Take the slow derate unless a typical or fast corner is named, as a session that holds several corners needs it
    set corner "[balvi_setting SIGNOFF_ROLE {}] [balvi_setting SIGNOFF_CORNER {}]"
    set slow [expr {[string match *slow* $corner] || ![regexp {typ|fast} $corner]}]
    set core_period 6.652

    # Clocks
    if {$mode eq "func"} {
        create_clock -name clk -period $core_period [get_ports clk]
        create_clock -name hclk -period 24.95 [get_ports hclk]
    } else {
        create_clock -name clk -period 40.0 [get_ports clk]
        create_clock -name hclk -period 40.0 [get_ports hclk]
    }
    set_clock_uncertainty -setup 0.2 [all_clocks]
    set_clock_uncertainty -hold 0.05 [all_clocks]
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }

    # Test pins
    if {$mode eq "func" && !$test_free} {
        # Hold the scan multiplexers and clock gate test enables on their functional side
        set_case_analysis 0 [get_ports scan_en]
        # Release the core reset through its synchroniser
        set_case_analysis 0 [get_ports test_mode]
    }
    if {$mode eq "shift" && !$test_free} {
        # Every flop takes its scan input while the chains shift
        set_case_analysis 1 [get_ports scan_en]
        # Pass rst_n around its synchroniser, so that shifted data never resets the core
        set_case_analysis 1 [get_ports test_mode]
    }
    if {$mode eq "shift"} {
        # The tester holds the core reset high while it shifts
        set_case_analysis 1 [get_ports rst_n]
        # The tester holds the fabric reset high while it shifts
        set_case_analysis 1 [get_ports hresetn]
    }

    # Drivers and loads (pF)
    # Timing models leave the driver out, because a model would count it into every arc and the chip adds its own
    if {![balvi_setting SDC_LEAVE_DRIVER_OUT 0]} {
        set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
    }
    set_load 0.010 [get_ports {trk_ready ahb_hreadyout ahb_hresp ahb_hrdata[*] scan_out[*]}]
    set_load 0.020 [get_ports {cand_valid cand_last cand_data[*]}]

    # Derates
    if {$slow} {
        # Late cell delays take 5% OCV times 1.06 for end-of-life aging, macros included
        set_timing_derate -late -cell_delay 1.113
    } else {
        set_timing_derate -late -cell_delay 1.05
    }
    set_timing_derate -early -cell_delay 0.95
    set_timing_derate -late -net_delay 1.05
    set_timing_derate -early -net_delay 0.95

    # Design rules
    set_max_transition 0.8 [current_design]
    set_max_transition -clock_path 0.5 [all_clocks]
    set_max_fanout 8 [current_design]

    # Reference for the port budgets
    set outside [at_mean_arrival clk]
    set fabric_outside [at_mean_arrival hclk]

    # Track input
    set track_inputs [get_ports {trk_valid trk_sop trk_eop trk_data[*]}]
    set_input_delay {*}$outside -max 2.7 $track_inputs
    set_input_delay {*}$outside -min 0.0 $track_inputs
    set_output_delay {*}$outside -max 2.7 [get_ports trk_ready]
    set_output_delay {*}$outside -min 0.0 [get_ports trk_ready]

    # Candidate output
    set candidate_outputs [get_ports {cand_valid cand_last cand_data[*]}]
    set_input_delay {*}$outside -max 3.3 [get_ports cand_ready]
    set_input_delay {*}$outside -min 0.0 [get_ports cand_ready]
    set_output_delay {*}$outside -max 3.3 $candidate_outputs
    set_output_delay {*}$outside -min 0.0 $candidate_outputs

    # AHB-Lite port
    set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
    set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
    set_input_delay {*}$fabric_outside -max 11.0 $ahb_inputs
    set_input_delay {*}$fabric_outside -min 0.0 $ahb_inputs
    set_output_delay {*}$fabric_outside -max 11.0 $ahb_outputs
    set_output_delay {*}$fabric_outside -min 0.0 $ahb_outputs

    # Resets
    set_input_delay {*}$fabric_outside -max 11.0 [get_ports hresetn]
    set_input_delay {*}$fabric_outside -min 0.0 [get_ports hresetn]
    set_input_delay -clock clk 0.0 [get_ports rst_n]

    # Test enables
    set test_inputs [get_ports {scan_en test_mode}]
    set_input_delay {*}$outside -max 10.0 $test_inputs
    set_input_delay {*}$outside -min 0.0 $test_inputs

    # Collect the fabric registers
    set fabric_pins {}
    foreach pin [concat [all_registers -clock hclk -data_pins] [all_registers -clock hclk -clock_pins]] {
        dict set fabric_pins [get_full_name $pin] 1
    }

    # Time each scan port on the clock of its own chain, which stays clk until the chains are stitched
    set chain_inputs {}
    set chain_outputs {}
    foreach port [get_ports {scan_in[*] scan_out[*]}] {
        set input [expr {[get_property $port direction] eq "input"}]
        if {$input} {
            set far [get_fanout -from $port -endpoints_only -flat]
        } else {
            set far [get_fanin -to $port -startpoints_only -flat]
        }
        set reached [lsearch -all -inline -not -exact [lmap pin $far {get_full_name $pin}] [get_full_name $port]]
        if {[llength $reached] && $input} {
            lappend chain_inputs $port
        } elseif {[llength $reached]} {
            lappend chain_outputs $port
        }

        set reference $outside
        if {[llength $reached] && [dict exists $fabric_pins [lindex $reached 0]]} {
            set reference $fabric_outside
        }
        if {$input} {
            set_input_delay {*}$reference -max 10.0 $port
            set_input_delay {*}$reference -min 0.0 $port
        } else {
            set_output_delay {*}$reference -max 10.0 $port
            set_output_delay {*}$reference -min 0.0 $port
        }
    }

    # Functional mode
    if {$mode eq "func" && !$test_free} {
        # With scan_en low no flop takes its scan input, so scan_in carries nothing in this mode
        if {[llength $chain_inputs]} { set_false_path -from $chain_inputs }
        # The tester strobes scan_out only while the chains shift
        if {[llength $chain_outputs]} { set_false_path -to $chain_outputs }
    }

    # Flow with the test pins free
    if {$mode eq "func" && $test_free} {
        # Keep hold on the test inputs for the flow to repair, and leave their setup to the 40 ns shift mode
        set_false_path -setup -from [concat $test_inputs $chain_inputs]
        # Keep hold on the chain outputs for the flow to repair, and leave their setup to the 40 ns shift mode
        if {[llength $chain_outputs]} { set_false_path -setup -to $chain_outputs }
    }

    # Shift mode
    if {$mode eq "shift"} {
        # Every flop takes its scan input while the chains shift, so the functional inputs carry nothing and the tester holds them
        set_false_path -from [concat $track_inputs [get_ports cand_ready] $ahb_inputs]
        # The functional outputs only show chain data during shift, and the tester strobes none of them
        set_false_path -to [concat [get_ports trk_ready] $candidate_outputs $ahb_outputs]
    }

    # Core reset
    # rst_n is asserted at any time and released by its synchroniser, so its wire is bounded by one core period instead of timed
    set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
    # An asynchronous assertion has no clock edge to hold against
    set_false_path -hold -from [get_ports rst_n]

    # Crossings from clk to hclk
    # Fabric synchronisers and held handshake data take core levels, so each wire is bounded by one core period to settle within a sampling cycle
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
    # The clocks are asynchronous, so hold across them has no edge to be checked against
    set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

    # Crossings from hclk to clk
    # Core synchronisers and held configuration data take fabric levels, so each wire is bounded by one core period to settle within a sampling cycle
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
    # The clocks are asynchronous, so hold across them has no edge to be checked against
    set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
}

balvi_constraints
