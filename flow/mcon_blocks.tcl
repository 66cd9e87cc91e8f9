# HIDDEN CUTS
# Some cells hold an mcon cut on a pin's li1 that their LEF leaves out, so the router may set
# its own cut beside it and the two merge into one longer than the kit's 0.17 um (ct.1_b, seen
# on an sdfstp_1 in R39). An obstruction on mcon over each hidden cut keeps the router's cuts
# away. A database that already holds them is left as it is.
source $::env(FLOW_SCRIPTS)/hidden_mcons.tcl
set mcon_block [ord::get_db_block]
set mcon_layer [[ord::get_db_tech] findLayer mcon]
set mcon_units [$mcon_block getDbUnitsPerMicron]
set mcon_existing 0
foreach obstruction [$mcon_block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $mcon_layer} {
        incr mcon_existing
    }
}
if {$mcon_existing == 0} {
    set mcon_count 0
    foreach inst [$mcon_block getInsts] {
        set master [$inst getMaster]
        if {![dict exists $hidden_mcons [$master getName]]} {
            continue
        }
        set bbox [$inst getBBox]
        set x [$bbox xMin]
        set y [$bbox yMin]
        set width [$master getWidth]
        set height [$master getHeight]
        set orient [$inst getOrient]
        foreach cut [dict get $hidden_mcons [$master getName]] {
            lassign [lmap value $cut {expr {round($value * $mcon_units)}}] x0 y0 x1 y1
            switch $orient {
                R0 { set box [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]] }
                MX { set box [list [expr {$x + $x0}] [expr {$y + $height - $y1}] [expr {$x + $x1}] [expr {$y + $height - $y0}]] }
                MY { set box [list [expr {$x + $width - $x1}] [expr {$y + $y0}] [expr {$x + $width - $x0}] [expr {$y + $y1}]] }
                R180 { set box [list [expr {$x + $width - $x1}] [expr {$y + $height - $y1}] [expr {$x + $width - $x0}] [expr {$y + $height - $y0}]] }
                default { utl::error FLW 1260 "[$inst getName] stands in orientation $orient, which the hidden cuts do not cover." }
            }
            odb::dbObstruction_create $mcon_block $mcon_layer {*}$box
            incr mcon_count
        }
    }
    utl::info FLW 1261 "Kept the router's mcon cuts away from $mcon_count hidden cuts of the cells."
}
