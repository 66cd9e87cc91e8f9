# A floorplan that the check must refuse: one macro turned so that its data edge faces away
# from its channel and lifted off the met5 pattern, and the core clock pin moved to the north edge.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set location [$inst getLocation]
        $inst setPlacementStatus PLACED
        $inst setOrient [expr {[$inst getOrient] eq "R90" ? "R270" : "R90"}]
        $inst setLocation [lindex $location 0] [expr {[lindex $location 1] + 10000}]
        $inst setPlacementStatus FIRM
        break
    }
}
set clock [$block findBTerm clk]
set layer [[$block getTech] findLayer met2]
foreach bpin [$clock getBPins] {
    odb::dbBPin_destroy $bpin
}
set die [$block getDieArea]
set moved [odb::dbBPin_create $clock]
odb::dbBox_create $moved $layer 1000000 [expr {[$die yMax] - 1000}] 1000300 [$die yMax]
$moved setPlacementStatus PLACED
