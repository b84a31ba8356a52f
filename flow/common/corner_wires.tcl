# Wires of one corner for the timing views of both levels, as the sign-off extracts them: the
# nominal SPEF that OpenROAD's extraction wrote (flow/common/stage_timing.tcl, step extract),
# with its capacitance scaled as the sign-off scales it at each corner.

array set corner_capacitance_scale {slow 1.12 typical 1 fast 0.88}

# Writes OUT, the SPEF of NOMINAL with the capacitance unit of CORNER, and returns OUT
proc write_corner_spef {nominal corner out} {
    global corner_capacitance_scale
    set channel [open $nominal]
    set text [read $channel]
    close $channel
    if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $corner_capacitance_scale($corner) PF" text]} {
        error "write_corner_spef: no C_UNIT line in $nominal"
    }
    set channel [open $out w]
    puts -nonewline $channel $text
    close $channel
    return $out
}
