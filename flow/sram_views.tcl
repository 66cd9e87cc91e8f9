lassign $argv out_dir
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set name sky130_sram_2kbyte_1rw1r_32x512_8
file mkdir $out_dir

# LIBERTY
# The kit sets 0.04 ns on the address and mask pins, which no cell can drive, and timing
# repair then stops. The copy drops it and the constraints give the pins their own limit.
set source [open $kit/lib/${name}_TT_1p8V_25C.lib]
set copy [open $out_dir/${name}_TT_1p8V_25C.lib w]
set dropped 0
while {[gets $source line] >= 0} {
    if {[regexp {^\s*max_transition\s*:\s*0\.04\s*;} $line]} {
        incr dropped
        continue
    }
    puts $copy $line
}
close $source
close $copy
if {$dropped == 0} {
    error "no pin limit found in the SRAM Liberty"
}

# LEF
# The kit's LEF has no antenna figures, so the router could leave long nets on the inputs
# unprotected. Each input pin gets the gate area of a small flop input.
set source [open $kit/lef/$name.lef]
set copy [open $out_dir/$name.lef w]
set added 0
while {[gets $source line] >= 0} {
    if {[regexp {^VERSION } $line]} {
        set line "VERSION 5.7 ;"
    }
    puts $copy $line
    if {[regexp {^\s*DIRECTION INPUT ;} $line]} {
        puts $copy "      ANTENNAGATEAREA 0.06 ;"
        incr added
    }
}
close $source
close $copy
if {$added == 0} {
    error "no input pin found in the SRAM LEF"
}
