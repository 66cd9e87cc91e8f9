# IDENTIFICATION TIE CELLS
# Each bit of the revision identification keeps its own tie cell, which a metal change rewires
# to the cell's other output. The tie repair would otherwise replace the cells by new ones at
# their loads.
proc identification_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {g_identification\[[0-9]+\]\.u_bit\.u_cell$} [string map {\\ {}} [$inst getName]]]} {
            lappend cells $inst
        }
    }
    return $cells
}

# Each cell must still drive its bit from exactly one output.
proc identification_check {} {
    set good 0
    foreach inst [identification_cells] {
        set driven 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
                incr driven
            }
        }
        if {$driven == 1 && [$inst isDoNotTouch]} {
            incr good
        }
    }
    if {$good != 32} {
        utl::error FLW 960 "Only $good of the 32 identification tie cells drive their bit and are held."
    }
}

foreach inst [identification_cells] {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 1
        }
    }
}
utl::info FLW 961 "Held [llength [identification_cells]] identification tie cells."
