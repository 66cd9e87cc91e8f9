set block [ord::get_db_block]

# REGION DENSITY
# Partial blockages over every strip and every piece of the central channel that the floorplan
# check measures. The channels and margins get the lower limit: every net between their cells
# and the central channel crosses one of the channel mouths, whose vertical tracks are the
# scarcest of the floorplan, so the central channel takes the larger share of the cells.
proc limit_density {x0 y0 x1 y1 percent} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    create_blockage -region [lmap value [list $x0 $y0 $x1 $y1] {expr {double($value) / $dbu}}] -max_density $percent
}
set core [$block getCoreArea]
set south_row {}
set north_y [$core yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        if {[$box yMin] < ([$core yMin] + [$core yMax]) / 2} {
            lappend south_row [list [$box xMin] [$box xMax] [$box yMax]]
        } else {
            set north_y [expr {min($north_y, [$box yMin])}]
        }
    }
}
set south_row [lsort -integer -index 0 $south_row]
set central_y [lindex $south_row 0 2]
set x_cuts [list [$core xMin]]
foreach macro $south_row {
    lappend x_cuts [lindex $macro 0] [lindex $macro 1]
}
lappend x_cuts [$core xMax]
for {set index 0} {$index < [llength $x_cuts] - 1} {incr index} {
    set low [lindex $x_cuts $index]
    set high [lindex $x_cuts [expr {$index + 1}]]
    set central $::env(CENTRAL_DENSITY)
    set margin $::env(MARGIN_DENSITY)
    if {$index == [llength $x_cuts] - 2} {
        set central $::env(EAST_MARGIN_DENSITY)
        set margin $::env(EAST_MARGIN_DENSITY)
    }
    limit_density $low $central_y $high $north_y $central
    if {$index == 0 || $index == [llength $x_cuts] - 2} {
        limit_density $low [$core yMin] $high $central_y $margin
        limit_density $low $north_y $high [$core yMax] $margin
    } elseif {$index % 2 == 0} {
        set percent $::env(CHANNEL_DENSITY)
        if {$index == 4 && [info exists ::env(CHANNEL_B_DENSITY)]} {
            set percent $::env(CHANNEL_B_DENSITY)
        }
        limit_density $low [$core yMin] $high $central_y $percent
        limit_density $low $north_y $high [$core yMax] $percent
    }
}

# CAPTURE FLOPS
# SRAM read data is valid after the falling edge and dout0 drives 27.56 fF at most, about
# 130 um of wire and one flop input. Each capture flop is therefore fixed in the first free
# site of the row beside its dout0 pin, which puts it in a column along the data edge.
proc row_segments {block} {
    set segments {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    }
    return $segments
}

proc taken_sites {block} {
    set taken {}
    foreach inst [$block getInsts] {
        if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
        }
    }
    return $taken
}

proc capture_flop {pin} {
    set net [$pin getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 4} {incr depth} {
        set next "NULL"
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set inst [$load getInst]
            set master [[$inst getMaster] getName]
            if {[[$load getMTerm] getName] eq "D" && [regexp {__s?df} $master]} {
                return $inst
            }
            if {[regexp {__(clk)?buf_} $master]} {
                set next [[$inst findITerm X] getNet]
            }
        }
        set net $next
    }
    return ""
}

proc free_site {taken y from step width low high} {
    for {set x $from} {$x >= $low && $x + $width <= $high} {incr x $step} {
        set clear 1
        if {[dict exists $taken $y]} {
            foreach span [dict get $taken $y] {
                if {$x < [lindex $span 1] && [lindex $span 0] < $x + $width} {
                    set clear 0
                    break
                }
            }
        }
        if {$clear} {
            return $x
        }
    }
    return ""
}

set segments [row_segments $block]
set taken [taken_sites $block]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set core_y [[$block getCoreArea] yMin]
set fixed 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set box [$macro getBBox]
    foreach pin [$macro getITerms] {
        if {![string match {dout0*} [[$pin getMTerm] getName]]} {
            continue
        }
        set flop [capture_flop $pin]
        if {$flop eq ""} {
            utl::warn FLW 971 "[$macro getName]/[[$pin getMTerm] getName] reaches no flop."
            continue
        }
        set pin_box [$pin getBBox]
        set east [expr {2 * [$pin_box xCenter] > [$box xMin] + [$box xMax]}]
        set y [expr {$core_y + (([$pin_box yCenter] - $core_y) / $row_height) * $row_height}]
        set width [[$flop getMaster] getWidth]
        set start ""
        foreach span [dict get $segments $y] {
            lassign $span low high orient
            if {$east && $low >= [$box xMax] && ($start eq "" || $low < $start)} {
                lassign [list $low $low $high $orient] start segment_low segment_high row_orient
            }
            if {!$east && $high <= [$box xMin] && ($start eq "" || $high - $width > $start)} {
                lassign [list [expr {$high - $width}] $low $high $orient] start segment_low segment_high row_orient
            }
        }
        set x ""
        if {$start ne ""} {
            set x [free_site $taken $y $start [expr {$east ? $site_width : -$site_width}] $width $segment_low $segment_high]
        }
        if {$x eq ""} {
            utl::error FLW 972 "No free site beside [$macro getName]/[[$pin getMTerm] getName]."
        }
        $flop setOrient $row_orient
        $flop setLocation $x $y
        $flop setPlacementStatus FIRM
        dict lappend taken $y [list $x [expr {$x + $width}]]
        incr fixed
    }
}
utl::info FLW 973 "Fixed $fixed capture flops beside their dout0 pins."

# UNIT REGIONS
source $::env(FLOW_SCRIPTS)/regions.tcl

# FIRST PLACEMENT
# The stock flow skips its placement without I/Os once every pin is placed, as the pin plan
# places them all at the floorplan. The spare and stitch hooks after this one need it, so it
# runs here with the stock settings.
if {[all_pins_placed]} {
    global_placement -skip_io -density [place_density_with_lb_addon] \
        -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
        {*}[env_var_or_empty GLOBAL_PLACEMENT_ARGS]
}
