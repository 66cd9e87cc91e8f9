foreach library $::env(CAPTURE_LIBS) {
    read_liberty $library
}
read_db $::env(CAPTURE_DATABASE)
read_spef $::env(CAPTURE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CAPTURE_SDC)
set_propagated_clock [all_clocks]

# The loads that the SDC sets are priced only once the wires are read again.
read_spef $::env(CAPTURE_SPEF)

proc arrival {pin} {
    sta::redirect_string_begin
    report_arrival -digits 4 $pin
    set text [sta::redirect_string_end]
    if {![regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
        utl::error FLW 978 "No rising clk arrival at [get_full_name $pin]."
    }
    return [list $early $late]
}

# MACRO AND CAPTURE CLOCKS
# Each macro's clk0 and its capture flip-flops have gates of their own; the lag is the latest capture
# arrival, late, after clk0's early arrival.
set table [open $::env(CAPTURE_OUTPUT) w]
set macros [get_cells -hierarchical *.u_macro]
if {[llength $macros] != 8} {
    utl::error FLW 979 "Found [llength $macros] macros, not eight."
}
foreach macro $macros {
    set name [get_full_name $macro]
    if {![regexp {^(u_buffer_[01])\.u_(tile|window_[0-2])\.u_macro$} $name -> buffer kind]} {
        utl::error FLW 980 "Macro $name is not a tile buffer's."
    }
    set capture [expr {$kind eq "tile" ? "capture_tile" : "capture_$kind"}]
    set pins [get_pins -quiet $buffer.${capture}*/CLK]
    if {[llength $pins] != 32} {
        utl::error FLW 981 "Found [llength $pins] capture flip-flops for $name, not 32."
    }
    lassign [arrival [get_pins $name/clk0]] macro_early macro_late
    set latest 0
    set earliest 1e9
    foreach pin $pins {
        lassign [arrival $pin] early late
        set latest [expr {max($latest, $late)}]
        set earliest [expr {min($earliest, $early)}]
    }
    puts $table [format "%s %s %.3f %.3f %.3f %.3f %.3f" $::env(CAPTURE_CORNER) $name $macro_early $macro_late \
        $earliest $latest [expr {$latest - $macro_early}]]
}
close $table
