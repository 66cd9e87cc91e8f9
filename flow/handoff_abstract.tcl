read_db $::env(HANDOFF_DATABASE)

set lef $::env(HANDOFF_WRITE_LEF)
write_abstract_lef -bloat_occupied_layers $lef.full

# MET5
# The chip owns met5, and the block's only met5 shapes are its supply straps, which are pins of
# the abstract. The met5 obstruction over the whole outline is therefore dropped, and the chip
# may route met5 between the straps.
set source [open $lef.full]
set copy [open $lef w]
set in_obstruction 0
set skipping 0
set dropped 0
while {[gets $source line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
        set in_obstruction 0
        set skipping 0
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        set skipping [expr {$layer eq "met5"}]
        incr dropped $skipping
    }
    if {!$skipping} {
        puts $copy $line
    }
}
close $source
close $copy
file delete $lef.full
puts "abstract $lef, met5 obstructions dropped: $dropped"
