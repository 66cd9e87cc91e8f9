set block [ord::get_db_block]
set faults 0

# DENSITY BLOCKAGES
# The partial blockages steer global placement alone; the legalizer would take them as hard.
set released 0
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
        incr released
    }
}
utl::info FLW 940 "Released $released density blockages."

# SPARE CELLS
# The spares and the registers that their islands serve stood fixed through the second global
# placement; the legalizer may now move them.
source $::env(FLOW_SCRIPTS)/spare_cells.tcl
set released 0
foreach inst [$block getInsts] {
    set name [design_name $inst]
    if {[string match spare_* $name] || [regexp {^u_gain_fitter\.(fit_enable_[01]|(live|reference)_pixel_[01]\[)} $name]
        || [regexp {^u_register_ring\.u_node\.read_value\[} $name]} {
        $inst setPlacementStatus PLACED
        incr released
    }
}
utl::info FLW 939 "Released $released spare cells and island registers to the legalizer."

set dbu [$block getDbUnitsPerMicron]

# REFERENCE BUFFERS
# The reference pixel registers' data inputs come from weak gates, whose nets can't take another
# load far away. A buf_4 and a buf_2 with their own tie cell stand beside each of those gates, so
# that a change can split such a net at its driver. In one group at the gates' centre, the
# derivative's farthest driver found its nearest free buffer 75 um away (R67). They are placed at
# the gates' final places and left to the legalizer, since held through the second global
# placement they pushed the channel B mouth's cells aside and global routing fell 518 gcell edges
# short (R34).
set reference_drivers {}
foreach register [named_insts {^u_gain_fitter\.reference_pixel_[01]\[}] {
    foreach iterm [[[$register findITerm D] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend reference_drivers [$iterm getInst]
        }
    }
}
if {[llength $reference_drivers] != 32} {
    utl::error FLW 969 "Found [llength $reference_drivers] of the 32 drivers of the reference pixel registers."
}
set reference_set {}
foreach driver $reference_drivers {
    lappend reference_set buf_4 1 buf_2 1
}
lassign [center_of $reference_drivers] x y
set fitter_clock [[[lindex [named_insts {^u_gain_fitter\.fit_enable_0}] 0] findITerm CLK] getNet]
set group_tie_loads $::spare_tie_loads
set ::spare_tie_loads 2
set placed [spare_group reference $reference_set $fitter_clock 0 $x $y [expr {60 * $dbu}]]
set ::spare_tie_loads $group_tie_loads

set index 0
foreach driver $reference_drivers {
    lassign [$driver getLocation] driver_x driver_y
    set offset [[$driver getMaster] getWidth]
    set cells [list [$block findInst spare_reference_tie_$index] \
        [$block findInst [format spare_reference_%03d_buf_4 [expr {2 * $index}]]] \
        [$block findInst [format spare_reference_%03d_buf_2 [expr {2 * $index + 1}]]]]
    foreach inst $cells {
        if {$inst eq "NULL"} {
            utl::error FLW 971 "The reference buffers beside driver $index are missing."
        }
        $inst setPlacementStatus PLACED
        $inst setOrient [$driver getOrient]
        $inst setLocation [expr {$driver_x + $offset}] $driver_y
        set offset [expr {$offset + [[$inst getMaster] getWidth]}]
    }
    incr index
}
global_connect
utl::info FLW 970 "Placed $placed reference buffer spares beside the [llength $reference_drivers] drivers."

# UNIT REGIONS
# Repair and clock buffers join no group, and the legalizer would keep them out of every region.
set regions 0
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
    incr regions
}
utl::info FLW 942 "Released $regions unit regions."

# UNCONSTRAINED ENDPOINTS
with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
if {[regexp {unconstrained endpoint} $text]} {
    puts $text
    utl::warn FLW 941 "Some endpoints have no timing constraint."
    incr faults
}

# MACROS
# The base turns its macros by a quarter; a design that doesn't names its orientations.
set orients {R90 R270 MXR90 MYR90}
if {[info exists ::env(MACRO_ORIENTS)]} {
    set orients $::env(MACRO_ORIENTS)
}
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        utl::warn FLW 943 "Macro $name is not fixed."
        incr faults
    }
    if {[$inst getOrient] ni $orients} {
        utl::warn FLW 944 "Macro $name stands in [$inst getOrient], none of $orients."
        incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        utl::warn FLW 945 "Macro $name leaves the core."
        incr faults
    }
    if {[$box xMin] % 5 || [$box yMin] % 5} {
        utl::warn FLW 946 "Macro $name is off the manufacturing grid."
        incr faults
    }
    foreach {other other_box} $macros {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
            && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            utl::warn FLW 947 "Macros $name and $other overlap."
            incr faults
        }
    }
    lappend macros $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach row [$block getRows] {
    set row_box [$row getBBox]
    foreach {name box} $macros {
        if {[$row_box xMin] < [lindex $box 2] && [lindex $box 0] < [$row_box xMax]
            && [$row_box yMin] < [lindex $box 3] && [lindex $box 1] < [$row_box yMax]} {
            utl::warn FLW 948 "Row [$row getName] runs under macro $name."
            incr faults
        }
    }
}

# SUPPLIES
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            utl::warn FLW 949 "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net."
            incr faults
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        utl::warn FLW 950 "Supply $net is not one connected grid: $message"
        incr faults
    }
}

if {$faults > 0} {
    utl::error FLW 951 "$faults placement checks failed."
}
utl::info FLW 952 "Placement checks passed."
