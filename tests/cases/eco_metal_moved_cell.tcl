# Deliberate fault: a spare moves by one site before the instance check, which must stop the stage.
set moved [[ord::get_db_block] findInst spare_g0_000_inv_2]
lassign [$moved getLocation] moved_x moved_y
$moved setLocation [expr {$moved_x + 460}] $moved_y
