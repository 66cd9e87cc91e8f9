foreach name {CLOCK_DATABASE CLOCK_SDC CLOCK_LIBERTY CLOCK_SRAM_LIB} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL input $name is not given"
        exit 1
    }
    foreach file $::env($name) {
        if {![file exists $file]} {
            puts "FAIL input $name is missing: $file"
            exit 1
        }
    }
}

# DESIGN
# One corner a session, with the tree's clocks propagated, the port delays taken from the mean
# arrival at the registers as the constraints give them after the tree, and placement parasitics.
foreach liberty $::env(CLOCK_LIBERTY) {
    read_liberty $liberty
}
read_liberty $::env(CLOCK_SRAM_LIB)
read_db $::env(CLOCK_DATABASE)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement

proc ns {value} {
    format %.3f $value
}

proc arrivals {pins} {
    set values {}
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && $arrival ne "INF" && $arrival ne "-INF"} {
            lappend values $arrival
        }
    }
    return $values
}

proc mean {values} {
    set total 0.0
    foreach value $values {
        set total [expr {$total + $value}]
    }
    return [expr {$total / [llength $values]}]
}

proc summary {values} {
    if {[llength $values] == 0} {
        return "none"
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    return [format "%5d pins  min %s  mean %s  max %s  spread %s" [llength $values] [ns $low] \
        [ns [mean $values]] [ns $high] [ns [expr {$high - $low}]]]
}

proc clock_of {pin} {
    set clocks [get_property $pin clocks]
    return [lmap clock $clocks {get_name $clock}]
}

puts "Corner: $::env(CLOCK_LIBERTY)"
puts "Database: $::env(CLOCK_DATABASE)"
puts "Late arrivals of the rising clock edge at clock pins, in ns, with the constraints' derates."

# TREES
# Insertion delay and spread over each clock's register and macro clock pins.
set sink_pins [all_registers -clock_pins]
foreach pin [get_pins -hierarchical */clk0] {
    lappend sink_pins $pin
}
set by_clock {}
foreach pin $sink_pins {
    foreach clock [clock_of $pin] {
        dict lappend by_clock $clock $pin
    }
}
puts "\nTREES"
foreach clock [lsort [dict keys $by_clock]] {
    set values [arrivals [dict get $by_clock $clock]]
    puts [format "%-9s %s" $clock [summary $values]]
}
foreach clock [lsort [dict keys $by_clock]] {
    puts "\n[string toupper $clock] SKEW"
    report_clock_skew -clock $clock -digits 3
}

# SRAM CLOCKS
# Each macro's clk0 against the capture flops of its read data, which take the word that the
# macro gives out after the falling edge.
puts "\nSRAM CLOCKS"
foreach macro [get_cells -hierarchical *u_macro] {
    set name [get_name $macro]
    if {![regexp {^(u_buffer_[01])\.u_(tile|window_[0-2])\.u_macro$} $name -> buffer role]} {
        continue
    }
    set clock_pin [get_pins $name/clk0]
    set macro_arrival [lindex [arrivals $clock_pin] 0]
    set capture [arrivals [get_pins -hierarchical "$buffer.capture_$role*/CLK"]]
    if {$macro_arrival eq "" || [llength $capture] == 0} {
        puts [format "%-32s no clock arrival found" $name]
        continue
    }
    puts [format "%-32s clk0 %s  capture flops %s  clk0 minus capture mean %s" $name [ns $macro_arrival] \
        [summary $capture] [ns [expr {$macro_arrival - [mean $capture]}]]]
}

# PORT REGISTERS
# Registers that the ports reach in one stage, by interface, against their clock's mean
# arrival at all registers.
puts "\nPORT REGISTERS"
set interfaces {}
foreach port [get_ports *] {
    set port_name [get_name $port]
    if {$port_name in {clk ring_clk rst_n ring_rst_n test_mode scan_en} || [get_property $port direction] ni {input output}} {
        continue
    }
    regsub {\[[0-9]+\]$} $port_name {} interface
    dict lappend interfaces $interface $port
}
set means {}
foreach clock [dict keys $by_clock] {
    dict set means $clock [mean [arrivals [dict get $by_clock $clock]]]
}
puts "Mean arrival at all clock pins: [join [lmap {clock mean} $means {format "%s %s" $clock [ns $mean]}] {, }]"
dict for {interface ports} $interfaces {
    set pins {}
    foreach port $ports {
        if {[get_property $port direction] eq "input"} {
            foreach pin [get_fanout -from $port -endpoints_only -flat] {
                set cell [get_cells -of_objects $pin]
                foreach clock_pin [get_pins -of_objects $cell] {
                    if {[get_property $clock_pin is_register_clock]} {
                        lappend pins $clock_pin
                    }
                }
            }
        } else {
            foreach pin [get_fanin -to $port -startpoints_only -flat] {
                if {[get_property $pin is_register_clock]} {
                    lappend pins $pin
                }
            }
        }
    }
    set on_clock {}
    foreach pin [lsort -unique $pins] {
        foreach clock [clock_of $pin] {
            dict lappend on_clock $clock $pin
        }
    }
    dict for {clock clock_pins} $on_clock {
        set values [arrivals $clock_pins]
        set mean [dict get $means $clock]
        set farthest 0.0
        foreach value $values {
            if {abs($value - $mean) > abs($farthest)} {
                set farthest [expr {$value - $mean}]
            }
        }
        puts [format "%-16s %-8s %s  farthest from the mean %s" $interface $clock [summary $values] [ns $farthest]]
    }
}

# CLOCK SLEW
puts "\nCLOCK SLEW"
dict for {clock pins} $by_clock {
    set worst 0.0
    set worst_pin ""
    foreach pin $pins {
        set slew [get_property $pin slew_max_rise]
        if {$slew ne "" && $slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    puts [format "%-9s largest rising slew at a clock pin %s at %s" $clock [ns $worst] $worst_pin]
}
