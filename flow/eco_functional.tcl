# DESIGN
read_db $::env(ECO_DATABASE)

define_corners slow fast
foreach library [concat $::env(ECO_SLOW_LIBS)] {
    read_liberty -corner slow $library
}
foreach library [concat $::env(ECO_FAST_LIBS)] {
    read_liberty -corner fast $library
}

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)

source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_SCRIPTS)/route_setup.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# TIMING BEFORE
# Extracted wires, over both corners, before and after alike.
proc report_timing_summary {title} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    puts [format "ECO timing %s: setup %.3f ns, hold %.3f ns" $title [worst_slack -max] [worst_slack -min]]
}

report_timing_summary before
global_route -start_incremental

# STARTING POINT
set start_place {}
foreach inst [$block getInsts] {
    dict set start_place [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set start_pins {}
foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set start_pins [$net getName] [lsort $pins]
}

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

proc is_register {master} {
    return [expr {[$master isSequential] && ![$master isBlock]}]
}

# A register is known by its name without the suffix that synthesis appends to it.
proc register_key {name} {
    regsub {\$.*$} [string map {\\ {}} $name] {} key
    return $key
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
        utl::error FLW 1101 "The patched netlist has an assignment, which the ECO does not copy: $statement"
    }
    if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> cell name body]} {
        utl::error FLW 1102 "Cannot read this statement of the patched netlist: [string range $statement 0 80]"
    }
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
        utl::error FLW 1103 "The patched netlist uses $cell, which no library of the database holds."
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
                utl::error FLW 1104 "$name/$pin_name is tied to a constant; the ECO copies tie cells only."
            }
            if {![info exists direction($cell,$pin_name)]} {
                set mterm [$master findMTerm $pin_name]
                if {$mterm eq "NULL"} {
                    utl::error FLW 1105 "$cell has no pin $pin_name."
                }
                set direction($cell,$pin_name) [$mterm getIoType]
            }
            lappend connections $pin_name $net
            if {$direction($cell,$pin_name) eq "OUTPUT"} {
                set driver($net) [list $name $pin_name]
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
# The changed registers are named; a register of the patched netlist that the database lacks
# is new. Both take their data cones from the patched netlist.
set new_register {}
foreach name [array names cell_of] {
    set master [$db findMaster $cell_of($name)]
    if {[is_register $master]} {
        set key [register_key $name]
        dict set new_register $key $name
    }
}
set changed {}
foreach key $::env(ECO_REGISTERS) {
    if {![dict exists $new_register $key]} {
        utl::error FLW 1106 "The patched netlist has no register $key."
    }
    if {![dict exists $base_register $key]} {
        utl::error FLW 1107 "The database has no register $key."
    }
    lappend changed $key
}
set added_registers {}
dict for {key name} $new_register {
    if {![dict exists $base_register $key]} {
        lappend added_registers $key
    }
}
puts "ECO registers: [llength $changed] changed ([join $changed {, }]), [llength $added_registers] new"

# EQUAL NETS
# The data input of a register that the change leaves alone carries the same function in both
# netlists, and so do the nets ahead of it through buffers and inverters, each with its polarity.
# The copied cones stop there and take the database's net, or an inverted copy of it.
array set anchor {}
dict for {key name} $new_register {
    if {$key in $changed || $key in $added_registers} {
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

set new_insts {}
set eco_index 0

proc eco_name {kind reference} {
    incr ::eco_index
    set prefix ""
    if {[regexp {^(.*)\.[^.]*$} $reference -> scope]} {
        set prefix "$scope."
    }
    while 1 {
        set name "${prefix}eco_${kind}_$::eco_index"
        if {$kind eq "net" && [$::block findNet $name] eq "NULL"} {
            return $name
        }
        if {$kind ne "net" && [$::block findInst $name] eq "NULL"} {
            return $name
        }
        incr ::eco_index
    }
}

proc create_net {reference} {
    return [odb::dbNet_create $::block [eco_name net $reference]]
}

proc create_inst {master_name reference} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master_name] [eco_name cell $reference]]
    lappend ::new_insts $inst
    return $inst
}

# An existing inverter on the net serves before a new one is made.
proc inverted_net {net} {
    foreach copy [buffer_tree [buffer_root $net]] {
        foreach iterm [$copy getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [is_inverter [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    return $output
                }
            }
        }
    }
    set inverter [create_inst sky130_fd_sc_hd__inv_1 [$net getName]]
    [$inverter findITerm A] connect $net
    set output [create_net [$net getName]]
    [$inverter findITerm Y] connect $output
    return $output
}

proc iterm_net {inst pin reference} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        utl::error FLW 1108 "[[$inst getMaster] getName] of [$inst getName] has no pin $pin."
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [create_net $reference]
        $iterm connect $net
    }
    return $net
}

# NEW REGISTERS
# A new flop takes the scan twin of its cell, as every flop of the layout has; its clock and
# scan connections are made once it is placed.
set pending_registers $changed
set created_registers {}
proc base_register_inst {key} {
    if {[dict exists $::base_register $key]} {
        return [dict get $::base_register $key]
    }
    set name [dict get $::new_register $key]
    set master_name $::cell_of($name)
    regsub {__df} $master_name {__sdf} scan_name
    if {[$::db findMaster $scan_name] eq "NULL"} {
        utl::error FLW 1109 "$master_name of the new register $key has no scan twin."
    }
    set inst [odb::dbInst_create $::block [$::db findMaster $scan_name] [string map {[ \\[ ] \\]} $name]]
    lappend ::new_insts $inst
    dict set ::base_register $key $inst
    dict set ::created_registers $key $inst
    lappend ::pending_registers $key
    return $inst
}

# CONE COPY
# Each net of the patched cone is given its database net: ports, registers and macros by name,
# equal nets by their register, buffers and inverter pairs are passed through, and a gate is
# either found in the database with the same inputs or made anew.
array set mapped {}
array set made {}
set reused 0
proc map_net {net} {
    if {[info exists ::mapped($net)]} {
        return $::mapped($net)
    }
    if {![info exists ::driver($net)]} {
        set bterm [$::block findBTerm $net]
        if {![info exists ::input_port($net)] || $bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            utl::error FLW 1110 "Net $net of the patched netlist has no driver and is no input of the database."
        }
        return [set ::mapped($net) [$bterm getNet]]
    }
    lassign $::driver($net) source pin
    set source_master_name $::cell_of($source)
    set source_master [$::db findMaster $source_master_name]

    if {[$source_master isBlock]} {
        if {![dict exists $::base_macro $source]} {
            utl::error FLW 1111 "The database has no macro $source."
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
    }

    if {![info exists ::made($source)]} {
        set inputs {}
        foreach {input_pin input_net} $::pins_of($source) {
            if {$::direction($source_master_name,$input_pin) ne "OUTPUT"} {
                lappend inputs $input_pin [map_net $input_net]
            }
        }
        set ::made($source) [find_gate $source_master_name $inputs]
        if {$::made($source) eq "NULL"} {
            set inst [create_inst $source_master_name $source]
            foreach {input_pin input_net} $inputs {
                [$inst findITerm $input_pin] connect $input_net
            }
            set ::made($source) $inst
        } else {
            incr ::reused
        }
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

# REWIRING
# Every input of a changed or new register but its clock and scan pins takes its patched net.
# A new cell belongs to the cone of the register that first needed it.
set old_nets {}
set rewired {}
set cone_of {}
while {[llength $pending_registers] > 0} {
    set key [lindex $pending_registers 0]
    set pending_registers [lrange $pending_registers 1 end]
    set name [dict get $new_register $key]
    set inst [base_register_inst $key]
    set first_new [llength $new_insts]
    foreach {pin net} $pins_of($name) {
        set mterm [[$inst getMaster] findMTerm $pin]
        if {$mterm eq "NULL"} {
            utl::error FLW 1112 "[[$inst getMaster] getName] of $key has no pin $pin."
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
        if {$current ne "NULL"} {
            $iterm disconnect
            lappend old_nets $current
        }
        $iterm connect $target
        lappend rewired "$key/$pin"
    }
    foreach cell [lrange $new_insts $first_new end] {
        dict set cone_of [$cell getName] $key
    }
}
puts "ECO rewired: [join $rewired {, }]"

# DEAD GATES
# A gate whose outputs no longer reach a pin or port goes, and then the gates ahead of it.
# Antenna diodes on a dead net go with it.
set removed {}
set destroyed {}
set worklist $old_nets
while {[llength $worklist] > 0} {
    set net [lindex $worklist 0]
    set worklist [lrange $worklist 1 end]
    if {[dict exists $destroyed $net] || [llength [$net getBTerms]] > 0} {
        continue
    }
    set live 0
    set sources {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            lappend sources $inst
        } elseif {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"} {
            set live 1
        }
    }
    if {$live} {
        continue
    }
    foreach source $sources {
        set master [$source getMaster]
        if {[$master isSequential] || [$master isBlock]} {
            set live 1
            continue
        }
        foreach iterm [$source getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
                foreach other [[$iterm getNet] getITerms] {
                    if {[$other isInputSignal] && [[[$other getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
                        set live 1
                    }
                }
            }
        }
    }
    if {$live} {
        continue
    }
    foreach source $sources {
        foreach iterm [$source getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend worklist [$iterm getNet]
            }
        }
        lappend removed "[$source getName] [[$source getMaster] getName]"
        odb::dbInst_destroy $source
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend removed "[$inst getName] [[$inst getMaster] getName]"
        odb::dbInst_destroy $inst
    }
    dict set destroyed $net 1
    odb::dbNet_destroy $net
}
puts "ECO swept: [llength $removed] cells"

# PLACEMENT TARGETS
# Each new cell starts at the mean of the cells it connects to, new cells included, over nets
# of 24 pins or fewer; wide nets such as resets and scan enable would pull them apart.
proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set home_x 0
set home_y 0
foreach key $changed {
    lassign [inst_center [dict get $base_register $key]] x y
    set home_x [expr {$home_x + $x / [llength $changed]}]
    set home_y [expr {$home_y + $y / [llength $changed]}]
}
array set place_target {}
foreach inst $new_insts {
    set place_target($inst) [list $home_x $home_y]
    if {[dict exists $cone_of [$inst getName]]} {
        set place_target($inst) [inst_center [dict get $base_register [dict get $cone_of [$inst getName]]]]
    }
}
for {set round 0} {$round < 40} {incr round} {
    foreach inst $new_insts {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} {
                    continue
                }
                if {[info exists place_target($other_inst)]} {
                    lassign $place_target($other_inst) x y
                } else {
                    lassign [inst_center $other_inst] x y
                }
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count > 0} {
            set place_target($inst) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}

# Targets under a macro or its halo move to the nearest edge of it, where rows begin.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set margin [expr {3 * $row_height}]
        lappend macro_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
}
set core [$block getCoreArea]
foreach inst $new_insts {
    lassign $place_target($inst) x y
    foreach box $macro_boxes {
        lassign $box x_min y_min x_max y_max
        if {$x <= $x_min || $x >= $x_max || $y <= $y_min || $y >= $y_max} {
            continue
        }
        set edges [list [list [expr {$x - $x_min}] $x_min $y] [list [expr {$x_max - $x}] $x_max $y] \
            [list [expr {$y - $y_min}] $x $y_min] [list [expr {$y_max - $y}] $x $y_max]]
        lassign [lindex [lsort -real -index 0 $edges] 0] distance x y
    }
    set x [expr {min(max($x, [$core xMin] + 10000), [$core xMax] - 10000)}]
    set y [expr {min(max($y, [$core yMin] + 2 * $row_height), [$core yMax] - 2 * $row_height)}]
    set place_target($inst) [list $x $y]
}

# START PLACES
foreach inst $new_insts {
    lassign $place_target($inst) x y
    set width [[$inst getMaster] getWidth]
    $inst setOrient R0
    $inst setLocation [expr {int($x - $width / 2)}] [expr {int($y - $row_height / 2)}]
    $inst setPlacementStatus PLACED
}

# NEAREST COPIES
# A new input on a net that a buffer tree repeats takes the copy whose driver is nearest.
proc nearest_copy {net x y} {
    set best $net
    set source [net_driver $net]
    if {$source eq "NULL"} {
        return $net
    }
    lassign [inst_center $source] best_x best_y
    set best_distance [expr {abs($best_x - $x) + abs($best_y - $y)}]
    set queue [list $net]
    set seen [list $net]
    while {[llength $queue] > 0} {
        set current [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![is_buffer [[$inst getMaster] getName]]} {
                continue
            }
            set output [[$inst findITerm X] getNet]
            if {$output eq "NULL" || $output in $seen} {
                continue
            }
            lappend seen $output
            lappend queue $output
            lassign [inst_center $inst] copy_x copy_y
            set distance [expr {abs($copy_x - $x) + abs($copy_y - $y)}]
            if {$distance < $best_distance} {
                set best $output
                set best_distance $distance
            }
        }
    }
    return $best
}

foreach inst $new_insts {
    lassign [inst_center $inst] x y
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set copy [nearest_copy $net $x $y]
        if {$copy ne $net} {
            $iterm disconnect
            $iterm connect $copy
        }
    }
}

# ELECTRICAL REPAIR
# Only the nets of new cells may be buffered and only new cells sized: every other net and cell
# is held while the repair runs. Without margins the comparators' 1x gates were left driving
# long wires that the sign-off's extraction put at four times the slew limit. The repairs also
# take no 1x buffer, since the router led a clkbuf_1's net round congestion to twice its
# placement length, 1.17 ns of slew against the limit of 1 ns.
set held_nets {}
foreach net [$block getNets] {
    set free 0
    foreach iterm [$net getITerms] {
        if {![dict exists $start_place [[$iterm getInst] getName]]} {
            set free 1
            break
        }
    }
    if {!$free && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
set held_insts {}
foreach inst [$block getInsts] {
    if {[dict exists $start_place [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_insts $inst
    }
}
estimate_parasitics -placement
set_dont_use {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__clkbuf_1}
repair_design -slew_margin 40 -cap_margin 40

# The new gates sit behind the base's buffer-select tree, which leaves them less than 3 ns at
# ss. Sign-off's extraction of the routed result read their paths 0.4 ns slower than this
# placement estimate, so they are sized and buffered with that much margin. The repair only
# sizes and buffers, because its other moves rebuild logic and touch the clock tree.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -sequence {size buffer} \
    -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_last_gasp
unset_dont_use {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__clkbuf_1}
foreach net $held_nets {
    $net setDoNotTouch 0
}
foreach inst $held_insts {
    $inst setDoNotTouch 0
}

# ROOM
# Fill cells within a few rows and some microns of each new cell make room; the remaining gaps
# are filled again after routing.
set fill_rows {}
set fill_start 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
        incr fill_start
        set box [$inst getBBox]
        dict lappend fill_rows [$box yMin] [list $inst [$box xMin] [$box xMax]]
    }
}
set reach_x [expr {20 * [$block getDbUnitsPerMicron]}]
set reach_y [expr {2 * $row_height}]
set fill_removed {}
set moving {}
foreach inst [$block getInsts] {
    if {![dict exists $start_place [$inst getName]]} {
        lappend moving $inst
    }
}
foreach inst $moving {
    lassign [inst_center $inst] x y
    dict for {row_y fills} $fill_rows {
        if {abs($row_y + $row_height / 2 - $y) > $reach_y} {
            continue
        }
        set kept {}
        foreach fill $fills {
            lassign $fill fill_inst x_min x_max
            if {$x_max > $x - $reach_x && $x_min < $x + $reach_x} {
                lappend fill_removed [$fill_inst getName]
                odb::dbInst_destroy $fill_inst
            } else {
                lappend kept $fill
            }
        }
        dict set fill_rows $row_y $kept
    }
}

# LEGALIZATION
# Only new cells may move: every other placed cell is locked while the placer runs.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_place [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
source $::env(FLOW_SCRIPTS)/padding.tcl
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement -verbose

# CLOCK AND SCAN OF NEW FLOPS
# A new flop joins the nearest existing leaf net below its clock's source, with no new clock
# buffer, and enters the shortest scan chain between two flops of its clock, where it adds the
# least wire. The stitch record is written anew with it.
set record {}
set file [open $::env(ECO_SCAN_RECORD)]
while {[gets $file line] >= 0} {
    lappend record $line
}
close $file

proc clock_leaves {net} {
    set leaves {}
    set queue [list $net]
    set seen [list $net]
    while {[llength $queue] > 0} {
        set current [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set sinks 0
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[is_buffer [[$inst getMaster] getName]]} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL" && $output ni $seen} {
                    lappend seen $output
                    lappend queue $output
                }
            } elseif {[is_register [$inst getMaster]] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
                incr sinks
            }
        }
        if {$sinks > 0} {
            lappend leaves $current
        }
    }
    return $leaves
}

dict for {key inst} $created_registers {
    lassign [inst_center $inst] x y
    set name [dict get $new_register $key]
    set clock_net [map_net [pin_net $name CLK]]
    set best ""
    foreach leaf [clock_leaves $clock_net] {
        foreach iterm [$leaf getITerms] {
            if {[$iterm isInputSignal] && [is_register [[$iterm getInst] getMaster]]} {
                lassign [inst_center [$iterm getInst]] sink_x sink_y
                set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $leaf
                    set best_distance $distance
                }
            }
        }
    }
    if {$best eq ""} {
        utl::error FLW 1113 "No clock leaf net below [$clock_net getName] for $key."
    }
    [$inst findITerm CLK] connect $best

    set lengths {}
    set domain_of {}
    foreach line $record {
        lassign $line chain kind member
        if {$kind ne "lockup"} {
            dict incr lengths $chain
            dict set domain_of $member $kind
        }
    }
    set domain ""
    foreach iterm [$best getITerms] {
        set sink [[$iterm getInst] getName]
        if {[dict exists $domain_of $sink]} {
            set domain [dict get $domain_of $sink]
        }
    }
    set shortest [tcl::mathfunc::min {*}[dict values $lengths]]

    # A place between two flops of the same leaf net costs no clock skew on the shift paths.
    set position -1
    for {set index 0} {$index < [llength $record] - 1} {incr index} {
        lassign [lindex $record $index] chain kind previous_name
        lassign [lindex $record [expr {$index + 1}]] next_chain next_kind next_name
        if {$next_chain != $chain || [dict get $lengths $chain] != $shortest || $kind ne $domain || $next_kind ne $domain} {
            continue
        }
        set previous [$block findInst $previous_name]
        set next [$block findInst $next_name]
        lassign [inst_center $previous] previous_x previous_y
        lassign [inst_center $next] next_x next_y
        set cost [expr {abs($previous_x - $x) + abs($previous_y - $y) + abs($next_x - $x) + abs($next_y - $y)
            - abs($previous_x - $next_x) - abs($previous_y - $next_y)}]
        if {[[$previous findITerm CLK] getNet] ne $best || [[$next findITerm CLK] getNet] ne $best} {
            set cost [expr {$cost + 1e9}]
        }
        if {$position < 0 || $cost < $best_cost} {
            set position $index
            set best_cost $cost
        }
    }
    if {$position < 0} {
        utl::error FLW 1114 "No place for $key between two $domain flops of a shortest scan chain."
    }
    lassign [lindex $record $position] chain kind previous_name
    lassign [lindex $record [expr {$position + 1}]] next_chain next_kind next_name
    set previous [$block findInst $previous_name]
    set next [$block findInst $next_name]
    set scan_net [[$next findITerm SCD] getNet]
    [$next findITerm SCD] disconnect
    [$inst findITerm SCD] connect $scan_net
    [$next findITerm SCD] connect [iterm_net $inst Q $name]
    [$inst findITerm SCE] connect [nearest_copy [[$previous findITerm SCE] getNet] $x $y]
    set record [linsert $record [expr {$position + 1}] "$chain $domain [$inst getName]"]
    puts "ECO scan: $key on [$best getName], chain $chain after $previous_name"
}

set file [open $::env(ECO_SCAN_RECORD_OUT) w]
puts $file [join $record "\n"]
close $file

global_connect

# CHANGED NETS
# A net is rerouted when its pins changed or any cell on it is new or moved.
set rerouted 0
set routed_new 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    set pins {}
    set changed_net [expr {![dict exists $start_pins $name]}]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set inst_name [$inst getName]
        lappend pins $inst_name/[[$iterm getMTerm] getName]
        if {![dict exists $start_place $inst_name]
            || [dict get $start_place $inst_name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
            set changed_net 1
        }
    }
    if {!$changed_net && [lsort $pins] ne [dict get $start_pins $name]} {
        set changed_net 1
    }
    if {!$changed_net} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    } else {
        incr routed_new
    }
}

# ROUTING
global_route -end_incremental

set route_args [list -bottom_routing_layer met1 -top_routing_layer met4 -droute_end_iter 64 -verbose 1 \
    -output_drc $::env(ECO_REPORTS)/eco_functional_drc.rpt]
detailed_route {*}$route_args

# Rerouted nets into the SRAMs can break the antenna rule again.
set antenna_rounds 0
while {[check_antennas] > 0 && $antenna_rounds < 3} {
    repair_antennas -ratio_margin 30
    detailed_route {*}$route_args
    incr antenna_rounds
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# RECORD
# Added cells are told apart by their origin: the patched netlist's cones, the electrical
# repair, and diodes of the router's antenna repair.
set copied {}
foreach inst $new_insts {
    dict set copied [$inst getName] 1
}
set added {}
set cone_cells {}
set resized {}
set moved {}
set fill_count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[$master isFiller]} {
        incr fill_count
        continue
    }
    if {![dict exists $start_place $name]} {
        if {[dict exists $copied $name]} {
            dict lappend added cone [$master getName]
            if {[dict exists $cone_of $name]} {
                dict lappend cone_cells [dict get $cone_of $name] [$master getName]
            }
        } elseif {[$master getType] eq "CORE_ANTENNACELL"} {
            dict lappend added diode [$master getName]
        } else {
            dict lappend added repair [$master getName]
        }
        continue
    }
    lassign [dict get $start_place $name] start_master start_location start_orient
    if {$start_master ne [$master getName]} {
        lappend resized "$name $start_master [$master getName]"
    }
    if {$start_location ne [$inst getLocation] || $start_orient ne [$inst getOrient]} {
        lappend moved $name
    }
}

proc by_master {masters} {
    set counts {}
    foreach master $masters {
        regsub {^sky130_fd_sc_hd__} $master {} short
        dict incr counts $short
    }
    set parts {}
    foreach short [lsort [dict keys $counts]] {
        lappend parts "[dict get $counts $short] $short"
    }
    return [join $parts {, }]
}

report_timing_summary after
set added_count 0
foreach origin {cone repair diode} {
    set masters [expr {[dict exists $added $origin] ? [dict get $added $origin] : {}}]
    incr added_count [llength $masters]
    if {[llength $masters] > 0} {
        puts "ECO added $origin: [llength $masters] ([by_master $masters])"
    }
}
dict for {key masters} $cone_cells {
    puts "ECO cone of $key: [llength $masters] ([by_master $masters])"
}
foreach entry $removed {
    puts "ECO removed: $entry"
}
foreach entry $resized {
    puts "ECO resized: $entry"
}
puts "ECO cells: $added_count added, [llength $removed] removed, [llength $resized] resized, [llength $moved] moved, $reused gates found in place"
puts "ECO fill: [llength $fill_removed] removed for room, [expr {$fill_count - $fill_start + [llength $fill_removed]}] placed again"
puts "ECO nets: $rerouted rerouted, $routed_new new"
puts "ECO antenna rounds: $antenna_rounds"
write_db $::env(ECO_OUTPUT)
