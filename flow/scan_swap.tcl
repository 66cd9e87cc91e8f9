set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    utl::error FLW 921 "Port scan_en drives no net."
}

# FLOPS
# Every flop of the netlist has a scan twin of the same drive, named with a leading s.
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^sky130_fd_sc_hd__df[a-z]+_[0-9]$} [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

# SWAP
# The scan twin has two more pins, so the flop is rebuilt under its own name: same pins,
# SCE on scan_en, and SCD left open until the chains are stitched by place.
foreach inst $flops {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    regsub {__df} $master_name {__sdf} scan_name
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
        utl::error FLW 922 "$master_name of $name has no scan twin."
    }
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $scan_enable
}
utl::info FLW 923 "Swapped [llength $flops] flops for scan flops."
