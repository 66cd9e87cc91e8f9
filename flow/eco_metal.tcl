# DESIGN
read_db $::env(ECO_DATABASE)

define_corners slow fast
foreach library $::env(ECO_SLOW_LIBS) {
    read_liberty -corner slow $library
}
foreach library $::env(ECO_FAST_LIBS) {
    read_liberty -corner fast $library
}

source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_SCRIPTS)/route_setup.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set corners {slow fast}
file mkdir $::env(ECO_REPORTS)

# EXTRACTION
# Each corner is extracted as sign-off extracts it, the slow one with the kit's maximum rules and
# the fast one with its minimum rules, both with sign-off's cut resistances. The cut values are
# set only while the extraction runs, so that the written database keeps the platform's.
# The placement estimate takes its wire values from the last extraction, and the mending below
# judges setup by that estimate, so the maximum rules go last.
set min_rules [string map {.max. .min.} $::env(ECO_RCX_RULES)]
if {$min_rules eq $::env(ECO_RCX_RULES) || ![file exists $min_rules]} {
    utl::error FLW 1238 "No minimum extraction rules lie beside $::env(ECO_RCX_RULES) for the fast corner."
}
set rcx_rules [list fast $min_rules slow $::env(ECO_RCX_RULES)]

proc read_wires {} {
    foreach corner $::corners {
        read_spef -corner $corner $::env(ECO_REPORTS)/eco_metal_$corner.spef
    }
}

proc extract_wires {} {
    set tech [ord::get_db_tech]
    set saved {}
    foreach {layer ohms} $::env(ECO_CUT_OHMS) {
        set cut [$tech findLayer $layer]
        lappend saved $cut [$cut getResistance]
        $cut setResistance $ohms
    }
    foreach {corner rules} $::rcx_rules {
        define_process_corner -ext_model_index 0 $corner
        extract_parasitics -ext_model_file $rules
        write_spef $::env(ECO_REPORTS)/eco_metal_$corner.spef
    }
    foreach {cut ohms} $saved {
        $cut setResistance $ohms
    }
    read_wires
}

proc report_design_slack {title} {
    foreach corner $::corners {
        set parts {}
        foreach {delay check} {max setup min hold} {
            set worst [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0]
            lappend parts [format "%s %.3f ns at %s" $check [get_property $worst slack] \
                [get_full_name [get_property $worst endpoint]]]
        }
        puts "ECO design slack $title $corner: [join $parts {, }]"
    }
}

extract_wires

# CONSTRAINTS
# The stage drops FLOW_TEST_PINS_FREE, so that the SDC holds test_mode and scan_en at 0 as in
# sign-off's functional mode. Left free, test_mode reaches the ring registers' SET_B through the
# reset bypass, a recovery path that no mode of sign-off times.
# The SDC is read after the extraction, so that it picks its port reference registers from the
# routed clock arrivals as sign-off does. The wires are read once more after it, since the timer
# prices a load set after them only then.
unset -nocomplain ::env(FLOW_TEST_PINS_FREE)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
read_wires

report_design_slack before

# STARTING POINT
# Every instance, fill included, must end where and as it started.
proc inst_record {inst} {
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

set start_insts {}
foreach inst [$block getInsts] {
    dict set start_insts [$inst getName] [inst_record $inst]
}
set start_pins {}
foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set start_pins [$net getName] [lsort $pins]
}

# Nets that already break the antenna rule are not this stage's to cure.
set antenna_base_report $::env(ECO_REPORTS)/eco_metal_antenna_base.rpt
set antenna_base_count [check_antennas -report_file $antenna_base_report]

global_route -start_incremental

# CELL KINDS
proc is_buffer {master_name} {
    return [regexp {__(buf|bufbuf|clkbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)_[0-9]+$} $master_name]
}

proc is_inverter {master_name} {
    return [regexp {__(inv|clkinv|clkinvlp|bufinv)_[0-9]+$} $master_name]
}

proc cell_family {master_name} {
    regsub {_[0-9]+$} $master_name {} family
    return $family
}

proc short_name {master_name} {
    regsub {^sky130_fd_sc_hd__} $master_name {} short
    return $short
}

proc is_register {master} {
    return [expr {[$master isSequential] && ![$master isBlock]}]
}

# A register is known by its name without the suffix that synthesis appends to it.
proc register_key {name} {
    regsub {\$.*$} [string map {\\ {}} $name] {} key
    return $key
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set base_register {}
set base_macro {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict set base_macro [string map {\\ {}} [$inst getName]] $inst
    } elseif {[is_register $master]} {
        dict set base_register [register_key [$inst getName]] $inst
    }
}

# PATCHED NETLIST
# The synthesized netlist is flat and structural: ports, wires and cell instances with named
# connections, bus pins as concatenations of single bits.
set file [open $::env(ECO_NETLIST)]
set text [read $file]
close $file
regsub -all {/\*.*?\*/} $text {} text
regsub -all {//[^\n]*} $text {} text

proc net_token {token} {
    set token [string trim $token]
    if {[string index $token 0] eq "\\"} {
        set token [string range $token 1 end]
    }
    return $token
}

array set input_port {}
array set vector {}
array set cell_of {}
array set pins_of {}
array set driver {}
array set direction {}
array set load_count {}
foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {$statement eq "" || [regexp {^(module|endmodule)\M} $statement]} {
        continue
    }
    if {[regexp {^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$} $statement -> kind msb lsb name]} {
        set name [net_token $name]
        set bits [list $name]
        if {$msb ne ""} {
            set vector($name) [list $msb $lsb]
            set bits {}
            for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
                lappend bits "$name\[$bit\]"
            }
        }
        if {$kind eq "input"} {
            foreach bit $bits {
                set input_port($bit) 1
            }
        }
        continue
    }
    if {[regexp {^assign\M} $statement]} {
        utl::error FLW 1201 "The patched netlist has an assignment, which the ECO does not map: $statement"
    }
    if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> cell name body]} {
        utl::error FLW 1202 "Cannot read this statement of the patched netlist: [string range $statement 0 80]"
    }
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
        utl::error FLW 1203 "The patched netlist uses $cell, which no library of the database holds."
    }
    set name [net_token $name]
    set cell_of($name) $cell
    set connections {}
    foreach {-> pin value} [regexp -all -inline {\.(\w+)\s*\(\s*(\{[^\}]*\}|[^\)]*?)\s*\)} $body] {
        if {[string index $value 0] eq "\{"} {
            set bits [lreverse [split [string trim $value "{} "] ,]]
        } elseif {[info exists vector([net_token $value])]} {
            lassign $vector([net_token $value]) msb lsb
            set bits {}
            for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
                lappend bits "[net_token $value]\[$bit\]"
            }
        } else {
            set bits [list $value]
        }
        set bus [expr {[llength $bits] > 1 || [$master findMTerm $pin] eq "NULL"}]
        set index 0
        foreach bit $bits {
            set net [net_token $bit]
            set pin_name [expr {$bus ? "$pin\[$index\]" : $pin}]
            incr index
            if {$net eq ""} {
                continue
            }
            if {[regexp {^[0-9]+'} $net]} {
                utl::error FLW 1204 "$name/$pin_name is tied to a constant, which the ECO does not map."
            }
            if {![info exists direction($cell,$pin_name)]} {
                set mterm [$master findMTerm $pin_name]
                if {$mterm eq "NULL"} {
                    utl::error FLW 1205 "$cell has no pin $pin_name."
                }
                set direction($cell,$pin_name) [$mterm getIoType]
            }
            lappend connections $pin_name $net
            if {$direction($cell,$pin_name) eq "OUTPUT"} {
                set driver($net) [list $name $pin_name]
            } else {
                incr load_count($net)
            }
        }
    }
    set pins_of($name) $connections
}
unset text
puts "ECO netlist: [array size cell_of] cells in $::env(ECO_NETLIST)"

proc pin_net {name pin} {
    foreach {pin_name net} $::pins_of($name) {
        if {$pin_name eq $pin} {
            return $net
        }
    }
    return ""
}

# REGISTERS
set new_register {}
foreach name [array names cell_of] {
    if {[is_register [$db findMaster $cell_of($name)]]} {
        dict set new_register [register_key $name] $name
    }
}
set changed {}
foreach key $::env(ECO_REGISTERS) {
    if {![dict exists $new_register $key]} {
        utl::error FLW 1206 "The patched netlist has no register $key."
    }
    if {![dict exists $base_register $key]} {
        utl::error FLW 1207 "The database has no register $key."
    }
    lappend changed $key
}
puts "ECO registers: [llength $changed] changed ([join $changed {, }])"

# EQUAL NETS
# The data input of a register that the change leaves alone carries the same function in both
# netlists, and so do the nets ahead of it through buffers and inverters, each with its polarity.
# The mapped cones stop there and take the database's net, or an inverted copy of it.
array set anchor {}
dict for {key name} $new_register {
    if {$key in $changed || ![dict exists $base_register $key]} {
        continue
    }
    set net [pin_net $name D]
    set polarity 0
    while {$net ne "" && ![info exists anchor($net)]} {
        set anchor($net) [list $key $polarity]
        if {![info exists driver($net)]} {
            break
        }
        lassign $driver($net) source pin
        set source_master $cell_of($source)
        if {[is_buffer $source_master]} {
            set net [pin_net $source A]
        } elseif {[is_inverter $source_master]} {
            set net [pin_net $source A]
            set polarity [expr {!$polarity}]
        } else {
            break
        }
    }
}

# DATABASE SIDE
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return "NULL"
}

# The data source of a register, ahead of any hold or repair buffers on its input.
proc register_source {inst} {
    return [buffer_root [[$inst findITerm D] getNet]]
}

proc buffer_root {net} {
    for {set depth 0} {$depth < 100} {incr depth} {
        set source [net_driver $net]
        if {$source eq "NULL" || ![is_buffer [[$source getMaster] getName]]} {
            break
        }
        set input [[$source findITerm A] getNet]
        if {$input eq "NULL"} {
            break
        }
        set net $input
    }
    return $net
}

# The net and its copies behind buffers, up to a few thousand nets.
proc buffer_tree {net} {
    set tree [list $net]
    for {set index 0} {$index < [llength $tree] && $index < 4000} {incr index} {
        foreach iterm [[lindex $tree $index] getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![is_buffer [[$inst getMaster] getName]]} {
                continue
            }
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL" && $output ni $tree} {
                lappend tree $output
            }
        }
    }
    return $tree
}

set eco_index 0
proc create_net {reference} {
    incr ::eco_index
    set prefix ""
    if {[regexp {^(.*)\.[^.]*$} $reference -> scope]} {
        set prefix "$scope."
    }
    while {[$::block findNet "${prefix}eco_net_$::eco_index"] ne "NULL"} {
        incr ::eco_index
    }
    return [odb::dbNet_create $::block "${prefix}eco_net_$::eco_index"]
}

# REWIRING
# Every pin moved goes through these two, which note the nets to reroute. Tie nets and the
# identification's tie cells and nets are dont_touch, so the hold is lifted for the move and put
# back.
set touched {}
set unrouted {}
proc note_net {net} {
    dict set ::touched [$net getName] 1
    dict set ::unrouted [$net getName] 1
}

proc disconnect_pin {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return
    }
    note_net $net
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch $held
}

proc connect_pin {iterm net} {
    disconnect_pin $iterm
    note_net $net
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
}

proc iterm_net {inst pin reference} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        utl::error FLW 1208 "[[$inst getMaster] getName] of [$inst getName] has no pin $pin."
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [create_net $reference]
        connect_pin $iterm $net
    }
    return $net
}

proc base_register_inst {key} {
    if {![dict exists $::base_register $key]} {
        utl::error FLW 1209 "The change needs the register $key, which the base lacks; a metal-only change adds no flop."
    }
    return [dict get $::base_register $key]
}

# SPARES
# Spares are named spare_GROUP_INDEX_CELL. A spare is free while every input but a flop's clock
# sits on a tie net of its group and no output drives a load. Gates come from the islands first
# and then from the general groups, buffers and diodes from whichever of them is nearest.
set islands $::env(ECO_SPARE_ISLANDS)
set spare_pool {}
set spare_count 0
foreach inst [$block getInsts] {
    if {![regexp {^spare_(.+)_[0-9]+_} [$inst getName] -> group]} {
        continue
    }
    if {$group ni $islands && ![regexp {^g[0-9]+$} $group]} {
        continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        set net [$iterm getNet]
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getName] eq "CLK"} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
                set free 0
            }
        } elseif {$net eq "NULL" || ![string match "spare_${group}_tie_*" [$net getName]]} {
            set free 0
        }
    }
    if {$free} {
        dict lappend spare_pool [[$inst getMaster] getName] [list $inst $group]
        incr spare_count
    }
}
if {$spare_count == 0} {
    utl::error FLW 1210 "The database has no free spare in the islands [join $islands {, }] or the general groups."
}
puts "ECO spares: $spare_count free in the islands [join $islands {, }] and the general groups"

set taken {}
set used_spares {}
proc find_spare {masters x y island_first} {
    set best ""
    foreach master_name $masters {
        if {![dict exists $::spare_pool $master_name]} {
            continue
        }
        foreach entry [dict get $::spare_pool $master_name] {
            lassign $entry inst group
            if {[dict exists $::taken [$inst getName]]} {
                continue
            }
            set rank [expr {$island_first && $group ni $::islands}]
            lassign [inst_center $inst] spare_x spare_y
            set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
            if {$best eq "" || $rank < $best_rank || ($rank == $best_rank && $distance < $best_distance)} {
                set best $inst
                set best_rank $rank
                set best_distance $distance
            }
        }
    }
    return $best
}

# The spare's inputs leave their tie net and its hold is lifted.
proc take_spare {masters x y island_first purpose} {
    set spare [find_spare $masters $x $y $island_first]
    if {$spare eq ""} {
        utl::error FLW 1211 "No free spare [join $masters { or }] is left for $purpose."
    }
    dict set ::taken [$spare getName] 1
    lappend ::used_spares $spare
    $spare setDoNotTouch 0
    foreach iterm [$spare getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
            disconnect_pin $iterm
        }
    }
    return $spare
}

# NEAREST COPIES
# Repair repeats a long net through buffers and through pairs of inverters, so every copy
# carries the root's value or its complement by the count of inverters on its way. A new input
# takes the copy of its own polarity whose driver is nearest, which on a net repeated by an
# inverter pair lies near the loads and not at the far driver (R65).
proc copy_root {net} {
    set polarity 0
    for {set depth 0} {$depth < 100} {incr depth} {
        set source [net_driver $net]
        if {$source eq "NULL"} {
            break
        }
        set master_name [[$source getMaster] getName]
        if {[is_buffer $master_name]} {
            set flip 0
        } elseif {[is_inverter $master_name]} {
            set flip 1
        } else {
            break
        }
        set input [[$source findITerm A] getNet]
        if {$input eq "NULL"} {
            break
        }
        set net $input
        set polarity [expr {$polarity ^ $flip}]
    }
    return [list $net $polarity]
}

proc copy_tree {root} {
    set tree [list [list $root 0]]
    set seen [dict create [$root getName] 1]
    for {set index 0} {$index < [llength $tree] && $index < 4000} {incr index} {
        lassign [lindex $tree $index] net polarity
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            if {[is_buffer $master_name]} {
                set output [[$inst findITerm X] getNet]
                set flip 0
            } elseif {[is_inverter $master_name]} {
                set output [[$inst findITerm Y] getNet]
                set flip 1
            } else {
                continue
            }
            if {$output eq "NULL" || [dict exists $seen [$output getName]]} {
                continue
            }
            dict set seen [$output getName] 1
            lappend tree [list $output [expr {$polarity ^ $flip}]]
        }
    }
    return $tree
}

proc nearest_copy {net x y} {
    lassign [copy_root $net] root polarity
    set best $net
    set best_distance ""
    foreach copy [copy_tree $root] {
        lassign $copy candidate candidate_polarity
        set source [net_driver $candidate]
        if {$candidate_polarity != $polarity || $source eq "NULL"} {
            continue
        }
        lassign [inst_center $source] copy_x copy_y
        set distance [expr {abs($copy_x - $x) + abs($copy_y - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    return $best
}

# CONE MAPPING
# Each net of the patched cone is given its database net: ports, registers and macros by name,
# equal nets by their register, buffers and inverter pairs are passed through, and a gate is
# either found in the database with the same inputs or noted for a spare. Noted gates get their
# output nets at once and their spares once the whole change is known.
array set mapped {}
array set made {}
array set gate_master {}
array set gate_inputs {}
array set gate_outputs {}
set pending_gates {}
array set pending_signature {}
array set same_gate {}
set reused 0

proc pending_gate {source master_name inputs} {
    set ::made($source) ""
    set ::gate_master($source) $master_name
    set ::gate_inputs($source) $inputs
    set ::gate_outputs($source) {}
    lappend ::pending_gates $source
}

proc gate_output {source pin reference} {
    if {![dict exists $::gate_outputs($source) $pin]} {
        dict set ::gate_outputs($source) $pin [create_net $reference]
    }
    return [dict get $::gate_outputs($source) $pin]
}

# An existing copy of the opposite polarity serves before a spare inverter.
proc inverted_net {net} {
    lassign [copy_root $net] root polarity
    foreach copy [copy_tree $root] {
        lassign $copy candidate candidate_polarity
        if {$candidate_polarity != $polarity} {
            return $candidate
        }
    }
    set source "inverter of [$net getName]"
    if {![info exists ::made($source)]} {
        pending_gate $source sky130_fd_sc_hd__inv_1 [list A $net]
    }
    return [gate_output $source Y [$net getName]]
}

proc map_net {net} {
    if {[info exists ::mapped($net)]} {
        return $::mapped($net)
    }
    if {![info exists ::driver($net)]} {
        set bterm [$::block findBTerm $net]
        if {![info exists ::input_port($net)] || $bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            utl::error FLW 1212 "Net $net of the patched netlist has no driver and is no input of the database."
        }
        return [set ::mapped($net) [$bterm getNet]]
    }
    lassign $::driver($net) source pin
    set source_master_name $::cell_of($source)
    set source_master [$::db findMaster $source_master_name]

    if {[$source_master isBlock]} {
        if {![dict exists $::base_macro $source]} {
            utl::error FLW 1213 "The database has no macro $source."
        }
        return [set ::mapped($net) [iterm_net [dict get $::base_macro $source] $pin $net]]
    }
    if {[is_register $source_master]} {
        set inst [base_register_inst [register_key $source]]
        if {$pin eq "Q_N" && [$inst findITerm Q_N] eq "NULL"} {
            return [set ::mapped($net) [inverted_net [iterm_net $inst Q $net]]]
        }
        return [set ::mapped($net) [iterm_net $inst $pin $net]]
    }
    if {[info exists ::anchor($net)]} {
        lassign $::anchor($net) key polarity
        set source_net [register_source [dict get $::base_register $key]]
        if {$polarity} {
            set source_net [inverted_net $source_net]
        }
        return [set ::mapped($net) $source_net]
    }
    if {[is_buffer $source_master_name]} {
        return [set ::mapped($net) [map_net [pin_net $source A]]]
    }
    if {[is_inverter $source_master_name]} {
        set input [pin_net $source A]
        if {[info exists ::driver($input)] && [is_inverter $::cell_of([lindex $::driver($input) 0])]} {
            return [set ::mapped($net) [map_net [pin_net [lindex $::driver($input) 0] A]]]
        }
        return [set ::mapped($net) [inverted_net [map_net $input]]]
    }

    if {![info exists ::made($source)]} {
        set inputs {}
        foreach {input_pin input_net} $::pins_of($source) {
            if {$::direction($source_master_name,$input_pin) ne "OUTPUT"} {
                lappend inputs $input_pin [map_net $input_net]
            }
        }
        set found [find_gate $source_master_name $inputs]
        set signature [list $source_master_name $inputs]
        if {$found ne "NULL"} {
            set ::made($source) $found
            incr ::reused
        } elseif {[info exists ::pending_signature($signature)]} {
            set ::made($source) ""
            set ::same_gate($source) $::pending_signature($signature)
        } else {
            pending_gate $source $source_master_name $inputs
            set ::pending_signature($signature) $source
        }
    }
    if {$::made($source) eq ""} {
        if {[info exists ::same_gate($source)]} {
            set source $::same_gate($source)
        }
        return [set ::mapped($net) [gate_output $source $pin $net]]
    }
    return [set ::mapped($net) [iterm_net $::made($source) $pin $net]]
}

# A gate of the same function whose inputs are the same nets or buffered copies of them.
proc find_gate {master_name inputs} {
    if {[llength $inputs] == 0} {
        return "NULL"
    }
    set family [cell_family $master_name]
    set roots {}
    foreach {pin net} $inputs {
        lappend roots $pin [buffer_root $net]
    }
    foreach net [buffer_tree [lindex $roots 1]] {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [cell_family [[$inst getMaster] getName]] ne $family} {
                continue
            }
            set same 1
            foreach {pin root} $roots {
                set candidate [$inst findITerm $pin]
                if {$candidate eq "NULL" || [$candidate getNet] eq "NULL" || [buffer_root [$candidate getNet]] ne $root} {
                    set same 0
                    break
                }
            }
            if {$same} {
                return $inst
            }
        }
    }
    return "NULL"
}

# CHANGED REGISTERS
# Every input of a changed register but its clock and scan pins takes its patched net. A noted
# gate belongs to the cone of the register that first needed it.
set rewired {}
array set gate_cone {}
foreach key $changed {
    set name [dict get $new_register $key]
    set inst [dict get $base_register $key]
    set first [llength $pending_gates]
    foreach {pin net} $pins_of($name) {
        set mterm [[$inst getMaster] findMTerm $pin]
        if {$mterm eq "NULL"} {
            utl::error FLW 1214 "[[$inst getMaster] getName] of $key has no pin $pin."
        }
        if {$direction($cell_of($name),$pin) eq "OUTPUT" || [$mterm getSigType] eq "CLOCK"} {
            continue
        }
        set target [map_net $net]
        set iterm [$inst findITerm $pin]
        set current [$iterm getNet]
        if {$current ne "NULL" && [buffer_root $current] eq [buffer_root $target]} {
            continue
        }
        connect_pin $iterm $target
        lappend rewired "$key/$pin"
    }
    foreach source [lrange $pending_gates $first end] {
        set gate_cone($source) $key
    }
}
puts "ECO rewired: [join $rewired {, }]"

# SPARE GATES
# Every kind that the change needs is counted against the free spares first, so that one run names
# all the kinds that the set lacks. Spares are given from each register outward, so that the gate
# at a register's input gets the spare nearest to it. An inverter takes any spare inverter, the
# islands' inv_1 first and then the general groups' inv_2, because the number of inverters in the
# cones follows synthesis of the whole design and has passed the islands' four (R90).
proc spare_masters {master_name} {
    if {[is_inverter $master_name]} {
        return {sky130_fd_sc_hd__inv_1 sky130_fd_sc_hd__inv_2}
    }
    return [list $master_name]
}

set needed [dict create]
foreach source $pending_gates {
    dict incr needed [spare_masters $gate_master($source)]
}
set short {}
dict for {masters count} $needed {
    set free 0
    foreach master_name $masters {
        if {![dict exists $spare_pool $master_name]} {
            continue
        }
        foreach entry [dict get $spare_pool $master_name] {
            if {![dict exists $taken [[lindex $entry 0] getName]]} {
                incr free
            }
        }
    }
    if {$free < $count} {
        lappend short "[join $masters { or }] ($count needed, $free free)"
    }
}
if {[llength $short] > 0} {
    utl::error FLW 1342 "The spares lack [llength $short] kinds for the change: [join $short {, }]."
}
foreach source [lreverse $pending_gates] {
    lassign [inst_center [dict get $base_register $gate_cone($source)]] x y
    set spare [take_spare [spare_masters $gate_master($source)] $x $y 1 "the gate $source"]
    lassign [inst_center $spare] x y
    foreach {pin net} $gate_inputs($source) {
        connect_pin [$spare findITerm $pin] [nearest_copy $net $x $y]
    }
    dict for {pin net} $gate_outputs($source) {
        connect_pin [$spare findITerm $pin] $net
    }
    utl::info FLW 1240 "$source on [$spare getName]."
}

# IDENTIFICATION
# A bit's value is the output of its tie cell that drives a load. Where the patched netlist
# loads the other output, the bit's net moves there, and the unloaded net takes its place.
proc identification_cells {} {
    set cells {}
    foreach inst [$::block getInsts] {
        if {[regexp {g_identification\[([0-9]+)\]\.u_bit\.u_cell$} [string map {\\ {}} [$inst getName]] -> bit]} {
            dict set cells $bit $inst
        }
    }
    return $cells
}

proc loaded_output {inst} {
    set found {}
    foreach pin {HI LO} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend found $pin
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 1215 "[$inst getName] drives a load from [llength $found] outputs, not from one."
    }
    return [lindex $found 0]
}

proc identification_value {cells} {
    set value 0
    dict for {bit inst} $cells {
        if {[loaded_output $inst] eq "HI"} {
            set value [expr {$value | (1 << $bit)}]
        }
    }
    return [format 0x%08X $value]
}

set identification [identification_cells]
if {[dict size $identification] != 32} {
    utl::error FLW 1216 "Found [dict size $identification] of the 32 identification tie cells."
}
set identification_start [identification_value $identification]
set identification_wanted 0
set flipped {}
dict for {bit inst} [lsort -stride 2 -integer -index 0 $identification] {
    set name [string map {\\ {}} [$inst getName]]
    if {![info exists pins_of($name)]} {
        utl::error FLW 1217 "The patched netlist has no identification tie cell $name."
    }
    set wanted {}
    foreach {pin net} $pins_of($name) {
        if {[info exists load_count($net)]} {
            lappend wanted $pin
        }
    }
    if {[llength $wanted] != 1} {
        utl::error FLW 1218 "$name of the patched netlist loads [llength $wanted] outputs, not one."
    }
    if {$wanted eq "HI"} {
        set identification_wanted [expr {$identification_wanted | (1 << $bit)}]
    }
    set current [loaded_output $inst]
    if {$current eq $wanted} {
        continue
    }
    set bit_net [[$inst findITerm $current] getNet]
    set other_net [[$inst findITerm $wanted] getNet]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    connect_pin [$inst findITerm $wanted] $bit_net
    if {$other_net ne "NULL"} {
        connect_pin [$inst findITerm $current] $other_net
    }
    $inst setDoNotTouch $held
    lappend flipped $bit
}
set identification_end [identification_value $identification]
if {$identification_end ne [format 0x%08X $identification_wanted]} {
    utl::error FLW 1219 "The identification reads $identification_end, and the patched netlist [format 0x%08X $identification_wanted]."
}

# NEW PATHS
# A changed net breaks a limit when one of its pins is over the given share of the slew or
# capacitance limit at either corner. A new path is one through the driver of a changed net, so
# that the base paths that pick up the spares' loads are judged too.
proc check_report {text} {
    set found {}
    set kind ""
    foreach line [split $text \n] {
        if {[regexp {^max (slew|capacitance)} $line -> kind]} {
            continue
        }
        if {[regexp {^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)} $line -> pin limit value slack]} {
            if {$kind eq ""} {
                utl::error FLW 1232 "Cannot read this limit check: $line"
            }
            lappend found $kind $pin $limit $value
        }
    }
    return $found
}

proc signal_nets {} {
    set nets {}
    foreach name [dict keys $::touched] {
        set net [$::block findNet $name]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [driver_iterm $net] eq "NULL"
            || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        lappend nets $net
    }
    return $nets
}

proc changed_drivers {} {
    set pins {}
    foreach net [signal_nets] {
        lappend pins [sta::db_to_sta_pin [driver_iterm $net]]
    }
    return $pins
}

# Returns the problems found: for each net over a limit its worst excess over the share and over
# the whole limit, each as a part of the limit, and the failing new paths as path ends.
set path_slack {}
proc check_changes {title share} {
    set problems {}
    foreach corner $::corners {
        set worst_slew {0 {}}
        set least_margin {}
        set over {}
        set nets [signal_nets]
        foreach net $nets {
            sta::redirect_string_begin
            report_check_types -max_slew -max_capacitance -net [$net getName] -corner $corner -digits 4
            foreach {kind pin limit value} [check_report [sta::redirect_string_end]] {
                if {$kind eq "slew" && $value > [lindex $worst_slew 0]} {
                    set worst_slew [list $value [$net getName]]
                }
                if {$kind eq "capacitance" && ($least_margin eq "" || $limit - $value < [lindex $least_margin 0])} {
                    set least_margin [list [expr {$limit - $value}] [$net getName]]
                }
                set excess [expr {($value - $share * $limit) / $limit}]
                set full [expr {($value - $limit) / $limit}]
                if {$excess > 0} {
                    dict set over [$net getName] 1
                }
                if {$excess > 0 && ($full > 0 || ![dict exists $::unmended [$net getName]])} {
                    if {![dict exists $problems limit [$net getName]] || $excess > [lindex [dict get $problems limit [$net getName]] 0]} {
                        dict set problems limit [$net getName] [list $excess $full]
                    }
                }
            }
        }
        puts [format "ECO %s %s limits: %d changed nets, %d over %.0f%% of a limit, worst slew %.3f ns on %s, least load margin %.4f pF on %s" \
            $title $corner [llength $nets] [dict size $over] [expr {100 * $share}] {*}$worst_slew {*}$least_margin]

        set pins [changed_drivers]
        if {[llength $pins] == 0} {
            continue
        }
        foreach {delay check} {max setup min hold} {
            set ends [find_timing_paths -through $pins -path_delay $delay -corner $corner \
                -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
            if {[llength $ends] == 0} {
                utl::error FLW 1220 "No $check path through the changed nets at the $corner corner."
            }
            set worst [lindex $ends 0]
            dict set ::path_slack $corner $check [get_property $worst slack]
            set endpoints {}
            foreach path_end $ends {
                dict set endpoints [get_full_name [get_property $path_end endpoint]] 1
                if {[get_property $path_end slack] < 0} {
                    dict lappend problems $check $path_end
                }
            }
            puts [format "ECO %s %s %s: worst slack %.3f ns of %d new paths, to %s" $title $corner $check \
                [get_property $worst slack] [dict size $endpoints] [get_full_name [get_property $worst endpoint]]]
        }
    }
    return $problems
}

# MENDING
# Only spare buffers and rewiring mend a change. A net over a limit gets the spare buffer nearest
# its driver, which takes over all its loads, so that the driver sees one short wire. The near
# loads then arrive a buffer later, which the check of the new paths covers. An endpoint short of
# hold gets buf_2 beside it, and a path short of setup has the other loads of its most loaded
# net moved behind a buffer among them, a buf_4 while one is free.
set buffers {sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_2}
set mends {}
proc buffer_loads {net loads buffer purpose} {
    set output [create_net [$net getName]]
    connect_pin [$buffer findITerm A] $net
    connect_pin [$buffer findITerm X] $output
    foreach iterm $loads {
        connect_pin $iterm $output
    }
    dict incr ::mends [lindex $purpose 0]
    utl::info FLW 1241 "[$buffer getName] drives [llength $loads] loads of [$net getName] for $purpose."
}

proc loads_center {loads} {
    set x 0
    set y 0
    foreach iterm $loads {
        lassign [pin_center $iterm] load_x load_y
        set x [expr {$x + $load_x / [llength $loads]}]
        set y [expr {$y + $load_y / [llength $loads]}]
    }
    return [list $x $y]
}

# Returns what stands in the way, or nothing once the buffer is in. On a long net a buffer at the
# driver only moves the long wire to its own output, so the spare nearest a point 40% of the way
# from the driver to the loads' centre is taken first, where it stands nearer the loads than the
# driver does, and the spare nearest the driver otherwise. Where the driver is itself a buffer, a
# spare within 20 um of it, as in its own group, adds nothing, so then the spare nearest the loads'
# centre is tried first. On a base net that the change lengthened, only the loads nearer the buffer than the
# driver move to it, since moving the base's own loads too only drew the long wire back from the
# buffer (R90). A spare's net, which the change made, moves whole, because its weak gate is the
# cause.
proc mend_limit {net} {
    set source [pin_center [driver_iterm $net]]
    set loads {}
    set farthest 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
            set farthest [expr {max($farthest, [distance $source [pin_center $iterm]])}]
        }
    }
    lassign $source source_x source_y
    lassign [loads_center $loads] center_x center_y
    set source_gap [distance $source [list $center_x $center_y]]
    set target_x [expr {$source_x + 0.4 * ($center_x - $source_x)}]
    set target_y [expr {$source_y + 0.4 * ($center_y - $source_y)}]
    set spare [find_spare $::buffers $target_x $target_y 0]
    set driver_master [[[[driver_iterm $net] getInst] getMaster] getName]
    if {$spare ne "" && [is_buffer $driver_master]
            && [distance [inst_center $spare] $source] < 20 * [$::block getDbUnitsPerMicron]} {
        set spare [find_spare $::buffers $center_x $center_y 0]
    }
    if {$spare eq "" || [distance [inst_center $spare] [list $center_x $center_y]] >= $source_gap} {
        set spare [find_spare $::buffers {*}$source 0]
    }
    if {$spare eq ""} {
        return "no free spare buffer is left"
    }
    set reach [distance $source [inst_center $spare]]
    if {$reach >= $farthest} {
        return [format "the nearest free spare buffer to its driver stands %.1f um away, beyond all its loads" \
            [expr {$reach / double([$::block getDbUnitsPerMicron])}]]
    }
    set moved {}
    if {![string match spare_* [[[driver_iterm $net] getInst] getName]]} {
        foreach iterm $loads {
            set pin [pin_center $iterm]
            if {[distance $pin [inst_center $spare]] < [distance $pin $source]} {
                lappend moved $iterm
            }
        }
    }
    if {[llength $moved] == 0} {
        set moved $loads
    }
    set buffer [take_spare [[$spare getMaster] getName] {*}[inst_center $spare] 0 "the limits of [$net getName]"]
    buffer_loads $net $moved $buffer "limits"
    return ""
}

# A hold miss gets a chain of buf_2 at its pin, one for every 0.07 ns of the miss and at most
# three in a round. One buf_2 delays a short path by 0.06 to 0.10 ns at ff_n40C_1v95, and a
# planted miss of 0.23 ns was still 0.004 ns short after three rounds of one buffer each (R76).
set hold_buffer_delay 0.07
proc mend_hold {path_end} {
    set pin [get_property $path_end endpoint]
    set iterm [sta::sta_to_db_pin $pin]
    set miss [expr {-[get_property $path_end slack]}]
    set count [expr {min(3, max(1, int(ceil($miss / $::hold_buffer_delay))))}]
    for {set index 0} {$index < $count} {incr index} {
        set buffer [take_spare sky130_fd_sc_hd__buf_2 {*}[pin_center $iterm] 0 "hold at [get_full_name $pin]"]
        buffer_loads [$iterm getNet] [list $iterm] $buffer "hold at [get_full_name $pin]"
    }
}

# A side load moves only with this much setup slack of its own. A load with less often leads
# to the same endpoint over another branch, which the buffer's delay then makes the worst path.
set setup_room 0.5

# Takes a setup buffer back out: its loads return to the net and its input to its tie net.
proc undo_buffer {net loads buffer tie purpose} {
    set output [[$buffer findITerm X] getNet]
    foreach iterm $loads {
        connect_pin $iterm $net
    }
    disconnect_pin [$buffer findITerm X]
    connect_pin [$buffer findITerm A] $tie
    dict unset ::touched [$output getName]
    dict unset ::unrouted [$output getName]
    odb::dbNet_destroy $output
    dict unset ::taken [$buffer getName]
    $buffer setDoNotTouch 1
    set ::used_spares [lsearch -all -inline -not -exact $::used_spares $buffer]
    dict incr ::mends [lindex $purpose 0] -1
}

# The nets on the path are tried by their count of loads to move, and a buffer that leaves the
# endpoint worse is taken back before the next net is tried. Both sides of that comparison take
# the placement estimate, also on the routes, whose extraction the next routed check renews.
proc mend_setup {path_end} {
    set on_path {}
    foreach point [get_property $path_end points] {
        set iterm [sta::sta_to_db_pin [get_property $point pin]]
        if {$iterm ne "NULL"} {
            lappend on_path $iterm
        }
    }
    set candidates {}
    foreach iterm $on_path {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set others {}
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isOutputSignal] && $load ni $on_path
                && [get_property [sta::db_to_sta_pin $load] slack_max] >= $::setup_room} {
                lappend others $load
            }
        }
        if {[llength $others] > 0} {
            lappend candidates [list [llength $others] [$iterm getNet] $others]
        }
    }
    set pin [get_property $path_end endpoint]
    set endpoint [get_full_name $pin]
    if {[llength $candidates] == 0} {
        utl::error FLW 1221 "A new path to $endpoint is short of setup, and no net on it has loads to move off."
    }
    estimate_parasitics -placement
    set before [get_property $pin slack_max]
    foreach candidate [lsort -integer -decreasing -index 0 $candidates] {
        lassign $candidate count net loads
        set center [loads_center $loads]
        set masters $::buffers
        if {[find_spare sky130_fd_sc_hd__buf_4 {*}$center 0] ne ""} {
            set masters sky130_fd_sc_hd__buf_4
        }
        set purpose "setup to $endpoint"
        set spare [find_spare $masters {*}$center 0]
        if {$spare eq ""} {
            utl::error FLW 1211 "No free spare [join $masters { or }] is left for $purpose."
        }
        set tie [[$spare findITerm A] getNet]
        set buffer [take_spare [[$spare getMaster] getName] {*}[inst_center $spare] 0 $purpose]
        buffer_loads $net $loads $buffer $purpose
        estimate_parasitics -placement
        set after [get_property $pin slack_max]
        if {$after > $before} {
            return
        }
        utl::info FLW 1245 [format "%s is taken back: %s went from %.3f to %.3f ns." [$buffer getName] $endpoint $before $after]
        undo_buffer $net $loads $buffer $tie $purpose
        estimate_parasitics -placement
    }
}

# The nets furthest over a limit are mended first, since they take the buffers nearest their
# drivers. A net that is only over the estimate's share and has no buffer within reach is left to
# the check on the routes.
set unmended {}
proc mend {problems} {
    if {[dict exists $problems limit]} {
        set stuck {}
        foreach {name excess} [lsort -stride 2 -real -decreasing -index {1 0} [dict get $problems limit]] {
            set reason [mend_limit [$::block findNet $name]]
            if {$reason eq ""} {
                continue
            }
            if {[lindex $excess 1] > 0} {
                utl::warn FLW 1244 "No spare buffer mends the limits of $name: $reason."
                lappend stuck $name
                continue
            }
            dict set ::unmended $name 1
            utl::info FLW 1243 "$name is over the estimate's share of a limit and is left to the routed check: $reason."
        }
        if {[llength $stuck] > 0} {
            utl::error FLW 1231 "No spare buffer mends the limits of [llength $stuck] nets: [join $stuck {, }]."
        }
    }
    set done {}
    foreach check {hold setup} {
        if {![dict exists $problems $check]} {
            continue
        }
        foreach path_end [dict get $problems $check] {
            set endpoint [get_full_name [get_property $path_end endpoint]]
            if {[dict exists $done $endpoint]} {
                continue
            }
            dict set done $endpoint 1
            mend_$check $path_end
        }
    }
}

# The placement estimate read the slews of this change's weak gates up to 0.46 ns under the
# extraction of their routes, so before routing a net counts as over at 70% of a limit.
set estimate_share 0.7
estimate_parasitics -placement
set problems [check_changes estimate $estimate_share]
# After three rounds, nets that are over the estimate's share but under the limit itself are left
# to the check on the routes, like those with no buffer within reach.
for {set round 0} {[dict size $problems] > 0} {incr round} {
    if {$round == 3} {
        set over_limit 0
        if {[dict exists $problems limit]} {
            foreach {name excess} [dict get $problems limit] {
                if {[lindex $excess 1] > 0} {
                    set over_limit 1
                }
            }
        }
        if {$over_limit || [dict exists $problems setup] || [dict exists $problems hold]} {
            utl::error FLW 1222 "Three rounds of spare buffers left the change short: $problems"
        }
        foreach {name excess} [dict get $problems limit] {
            dict set ::unmended $name 1
            utl::info FLW 1246 "$name is over the estimate's share of a limit after three rounds and is left to the routed check."
        }
        break
    }
    mend $problems
    estimate_parasitics -placement
    set problems [check_changes estimate $estimate_share]
}

# ROUTING
# The router cures antenna violations by bridges alone, which add no cell. ECO_ROUTER_ANTENNA_CURE
# set to 0 turns that cure off and leaves every violation to the spare diodes.
set antenna_cure -bridge_antennas
if {[info exists ::env(ECO_ROUTER_ANTENNA_CURE)] && !$::env(ECO_ROUTER_ANTENNA_CURE)} {
    set antenna_cure -skip_antennas
    puts "ECO router antenna cure: off"
}
set route_args [list -bottom_routing_layer met1 -top_routing_layer met4 -droute_end_iter 64 -verbose 1 \
    $antenna_cure -output_drc $::env(ECO_REPORTS)/eco_metal_drc.rpt]
set rerouted {}
proc route_changes {} {
    foreach name [dict keys $::unrouted] {
        set net [$::block findNet $name]
        dict set ::rerouted $name 1
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set ::unrouted {}
    global_route -end_incremental
    detailed_route {*}$::route_args
    set file [open $::env(ECO_REPORTS)/eco_metal_drc.rpt]
    set report [read $file]
    close $file
    set violations [regexp -all -line {^\s*violation type:} $report]
    if {$violations == 0 && [string trim $report] ne ""} {
        utl::error FLW 1223 "Cannot read the router's violation report."
    }
    return $violations
}

set violations [route_changes]

# ANTENNAS
# Each net over the antenna rule takes the free spare diode_2 nearest the worst pin in the check's
# report, and the round routes it again. The router ties a new pin in where the net's tree passes
# nearest, so a diode beside the pin joins that pin's branch below the layer at fault.

# Worst violated pin of each net
proc antenna_pins {file_name} {
    if {![file exists $file_name]} {
        utl::error FLW 1233 "The antenna check wrote no report $file_name."
    }
    set file [open $file_name]
    set text [read $file]
    close $file
    set worst {}
    set net ""
    set pin ""
    set layer ""
    set ratio ""
    foreach line [split $text \n] {
        if {[string trim $line] eq ""} {
            continue
        }
        if {[regexp {^Net: (\S+)$} $line -> net]} {
            set pin ""
        } elseif {[regexp {^\s+Pin:\s+(\S+) \(\S+\)$} $line -> pin]} {
            set layer ""
        } elseif {[regexp {^\s+Layer: (\S+)$} $line -> layer]} {
            set ratio ""
        } elseif {[regexp {^\s+(?:Partial|Cumulative) (?:side )?area ratio:\s+([\d.]+)$} $line -> ratio]} {
        } elseif {[regexp {^\s+Required ratio:\s+([\d.]+) \([A-Za-z ]+\)\s*(\(VIOLATED\))?\s*$} $line -> required violated]} {
            if {$violated eq ""} {
                continue
            }
            if {$net eq "" || $pin eq "" || $layer eq "" || $ratio eq "" || $required <= 0} {
                utl::error FLW 1234 "Cannot place this violation of the antenna report: $line"
            }
            set excess [expr {$ratio / $required}]
            if {![dict exists $worst $net] || $excess > [lindex [dict get $worst $net] 2]} {
                dict set worst $net [list $pin $layer $excess]
            }
        } else {
            utl::error FLW 1234 "Cannot read this line of the antenna report: $line"
        }
    }
    return $worst
}

proc net_pin {net pin_name} {
    set wanted [string map {\\ {}} $pin_name]
    foreach iterm [$net getITerms] {
        if {[string map {\\ {}} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] eq $wanted} {
            return $iterm
        }
    }
    utl::error FLW 1235 "The antenna report names $pin_name, which is no pin of [$net getName]."
}

# Pairs each pin over the rule with a free diode no farther than the limit, by augmenting paths.
proc match_diodes {limit} {
    set ::diode_owner {}
    for {set index 0} {$index < [llength $::diode_candidates]} {incr index} {
        set ::diode_seen {}
        if {![augment_diodes $index $limit]} {
            return 0
        }
    }
    return 1
}

proc augment_diodes {index limit} {
    foreach candidate [lindex $::diode_candidates $index] {
        lassign $candidate length diode
        if {$length > $limit} {
            break
        }
        if {[dict exists $::diode_seen $diode]} {
            continue
        }
        dict set ::diode_seen $diode 1
        if {![dict exists $::diode_owner $diode] || [augment_diodes [dict get $::diode_owner $diode] $limit]} {
            dict set ::diode_owner $diode $index
            return 1
        }
    }
    return 0
}

# A spare diode serves only within 200 um of the pin, since its tie-in wire loads the net. In the
# first round of the diode test, 5 of the 9 diodes placed beyond 60 um left their net over the rule.
set diode_reach [expr {200 * [$block getDbUnitsPerMicron]}]
set base_antennas {}
if {$antenna_base_count > 0} {
    set base_antennas [antenna_pins $antenna_base_report]
}
set antenna_report $::env(ECO_REPORTS)/eco_metal_antenna.rpt
set antenna_rounds 0
set antenna_counts {}
set diodes {}
while {[set antenna_count [check_antennas -report_file $antenna_report]] > 0} {
    lappend antenna_counts $antenna_count
    if {$antenna_rounds == 3} {
        utl::error FLW 1224 "Three rounds of spare diodes left $antenna_count antenna violations."
    }
    set antenna_nets [antenna_pins $antenna_report]
    if {[dict size $antenna_nets] == 0} {
        utl::error FLW 1234 "The antenna check counts $antenna_count violations, and its report marks none."
    }
    set inherited {}
    foreach name [dict keys $antenna_nets] {
        if {[dict exists $base_antennas $name]} {
            lappend inherited $name
        }
    }
    if {[llength $inherited] > 0} {
        utl::error FLW 1225 "Antenna violations that the base already has: [join $inherited {, }]."
    }
    incr antenna_rounds
    global_route -start_incremental
    set pins {}
    dict for {name worst} $antenna_nets {
        lassign $worst pin_name layer excess
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            utl::error FLW 1235 "The antenna report names the net $name, which the database lacks."
        }
        lappend pins [list $net $pin_name $layer $excess [pin_center [net_pin $net $pin_name]]]
    }

    set free {}
    if {[dict exists $spare_pool sky130_fd_sc_hd__diode_2]} {
        foreach entry [dict get $spare_pool sky130_fd_sc_hd__diode_2] {
            if {![dict exists $taken [[lindex $entry 0] getName]]} {
                lappend free [lindex $entry 0]
            }
        }
    }
    set diode_candidates {}
    set lengths {}
    foreach entry $pins {
        lassign $entry net pin_name layer excess pin
        set candidates {}
        foreach diode $free {
            set length [distance $pin [inst_center $diode]]
            if {$length <= $diode_reach} {
                lappend candidates [list $length $diode]
                lappend lengths $length
            }
        }
        if {[llength $candidates] == 0} {
            utl::error FLW 1236 [format "No free spare diode lies within %.0f um of %s, which breaks the antenna rule on %s." \
                [expr {$diode_reach / double([$block getDbUnitsPerMicron])}] $pin_name $layer]
        }
        lappend diode_candidates [lsort -integer -index 0 $candidates]
    }

    # The least distance within which every pin gets a diode of its own
    set lengths [lsort -integer -unique $lengths]
    if {![match_diodes [lindex $lengths end]]} {
        utl::error FLW 1237 [format "The free spare diodes within %.0f um serve only some of the %d pins over the antenna rule." \
            [expr {$diode_reach / double([$block getDbUnitsPerMicron])}] [llength $pins]]
    }
    set low 0
    set high [expr {[llength $lengths] - 1}]
    while {$low < $high} {
        set middle [expr {($low + $high) / 2}]
        if {[match_diodes [lindex $lengths $middle]]} {
            set high $middle
        } else {
            set low [expr {$middle + 1}]
        }
    }
    match_diodes [lindex $lengths $low]

    dict for {diode index} $diode_owner {
        lassign [lindex $pins $index] net pin_name layer excess pin
        set spare [take_spare sky130_fd_sc_hd__diode_2 {*}[inst_center $diode] 0 "the antenna rule on [$net getName]"]
        connect_pin [$spare findITerm DIODE] $net
        lappend diodes [$spare getName]
        utl::info FLW 1242 [format "%s on %s, %.1f um from %s, which has %.2f times the %s limit." [$spare getName] \
            [$net getName] [expr {[distance $pin [inst_center $spare]] / double([$block getDbUnitsPerMicron])}] \
            $pin_name $excess $layer]
    }
    set violations [route_changes]
}

# TIMING ON THE ROUTES
# Where the extracted routes show what the estimate missed, a round mends and routes again.
extract_wires
set problems [check_changes extracted 1.0]
for {set round 0} {[dict size $problems] > 0} {incr round} {
    if {$round == 2} {
        utl::error FLW 1226 "The routed change is still short after two rounds of spare buffers: $problems"
    }
    global_route -start_incremental
    mend $problems
    set violations [route_changes]
    if {[check_antennas] > 0} {
        utl::error FLW 1227 "The routes of the mended change break the antenna rule."
    }
    extract_wires
    set problems [check_changes extracted 1.0]
}
if {$violations > 0} {
    utl::error FLW 1228 "The router left $violations violations."
}
report_design_slack after

# INSTANCE CHECK
set differences {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_insts $name]} {
        lappend differences "$name added"
    } elseif {[dict get $start_insts $name] ne [inst_record $inst]} {
        lappend differences "$name [dict get $start_insts $name] -> [inst_record $inst]"
    }
}
if {[llength [$block getInsts]] != [dict size $start_insts]} {
    lappend differences "[expr {[dict size $start_insts] - [llength [$block getInsts]]}] fewer instances"
}
if {[llength $differences] > 0} {
    utl::error FLW 1229 "Instances differ from the base: [join [lrange $differences 0 9] {; }]"
}

# SUMMARY
set pin_changes 0
foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    if {![dict exists $start_pins [$net getName]] || [lsort $pins] ne [dict get $start_pins [$net getName]]} {
        incr pin_changes
    }
}
set parts {}
dict for {corner checks} $path_slack {
    lappend parts [format "%s setup %.3f ns, hold %.3f ns" $corner [dict get $checks setup] [dict get $checks hold]]
}
puts "ECO new paths on the routes: [join $parts {; }]"

set by_type {}
foreach spare $used_spares {
    dict incr by_type [short_name [[$spare getMaster] getName]]
}
set parts {}
foreach type [lsort [dict keys $by_type]] {
    lappend parts "[dict get $by_type $type] $type"
}
puts "ECO spares used: [llength $used_spares] ([join $parts {, }]), $reused gates found in place"
set parts {}
dict for {purpose count} $mends {
    lappend parts "$count for $purpose"
}
puts "ECO spare buffers for mending: [expr {[llength $parts] ? [join $parts {, }] : "none"}]"
puts "ECO identification: $identification_start -> $identification_end, bits flipped: [expr {[llength $flipped] ? [join $flipped {, }] : "none"}]"
puts "ECO nets: [dict size $rerouted] rerouted, $pin_changes with other pins than the base"
if {$antenna_rounds > 0} {
    puts "ECO antenna rounds: $antenna_rounds, violations [join $antenna_counts { -> }] -> 0, diodes [join $diodes {, }]"
} else {
    puts "ECO antenna rounds: 0"
}
puts "ECO router violations: $violations"
puts "ECO instances: [dict size $start_insts] as in the base, none added, removed, moved, resized or swapped"
write_db $::env(ECO_OUTPUT)
