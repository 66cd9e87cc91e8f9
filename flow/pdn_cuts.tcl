set block [ord::get_db_block]
set tech [ord::get_db_tech]

# MACRO COLUMNS
set columns {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend columns [list [$box xMin] [$box xMax]]
    }
}

proc over_column {columns x} {
    foreach column $columns {
        if {$x > [lindex $column 0] && $x < [lindex $column 1]} {
            return 1
        }
    }
    return 0
}

# TWO CUTS IN THE MARGINS AND CHANNELS
# The met4 straps of the margins and of the channels between the macro columns run the full
# height of the core, and their via4 carry most of the logic's current up to the met5 straps.
# One cut there carried 2.62 mA beside a feed point in the margins (R15), and 2.39 mA in the
# 54 um channel on R36's layout at the 90 MHz grade's power, against the technology LEF's
# 2.49 mA a cut. Each of these crossings gets two cuts side by side instead. Their met4 pad of
# 2.78 um stays below the 3 um at which met4's wide spacing applies, and the met5 pad stays
# inside the 1.6 um strap.
set via [odb::dbVia_create $block via4_channel_1x2]
set params [$via getViaParams]
$params setBottomLayer [$tech findLayer met4]
$params setCutLayer [$tech findLayer via4]
$params setTopLayer [$tech findLayer met5]
$params setXCutSize 800
$params setYCutSize 800
$params setXCutSpacing 800
$params setYCutSpacing 800
$params setXBottomEnclosure 190
$params setYBottomEnclosure 190
$params setXTopEnclosure 310
$params setYTopEnclosure 310
$params setNumCutRows 1
$params setNumCutCols 2
$via setViaParams $params
$via setViaGenerateRule [$tech findViaGenerateRule M4M5_PR]

proc cut_count {box} {
    set via [$box getBlockVia]
    if {$via eq "NULL"} {
        return 0
    }
    set cuts 0
    foreach shape [$via getBoxes] {
        if {[[$shape getTechLayer] getName] eq "via4"} {
            incr cuts
        }
    }
    return $cuts
}

set replaced 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] || [cut_count $box] != 1} {
                continue
            }
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[over_column $columns $x]} {
                continue
            }
            set shape [$box getWireShapeType]
            odb::dbSBox_destroy $box
            odb::dbSBox_create $swire $via $x $y $shape
            incr replaced
        }
    }
}
if {$replaced == 0} {
    utl::error FLW 935 "No single-cut via4 found in the margins or channels."
}
utl::info FLW 934 "Gave $replaced met4 to met5 crossings in the margins and channels two via4 cuts."
