# Kit timing views for the hand-off views

# Read the kit's Liberty of one corner, with the clock gates mended
# Each ICG cell's falling clock arc carries a condition on ENA and SE. Where case analysis holds
# SE at 1, as in shift mode, OpenSTA then passes no rising edge through the gate and leaves its
# registers untimed, while sign-off times them. The copies written to folder drop the condition.
proc read_view_corner {corner folder} {
    set kit $::env(KIT_DIR)
    file mkdir $folder
    foreach vt {L R SL} {
        foreach lib [lsort [glob $kit/asap7sc7p5t_*_${vt}VT_${corner}_nldm_*.lib]] {
            if {[string match *_SEQ_* $lib]} {
                set handle [open $lib]
                set text [read $handle]
                close $handle
                set pattern {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
                if {![regsub -all $pattern $text {\1} text]} {
                    error "views: $lib has no clock gate condition to drop"
                }
                set lib $folder/[file tail $lib]
                set handle [open $lib w]
                puts -nonewline $handle $text
                close $handle
            }
            read_liberty $lib
        }
    }

    # The SRAMs have one typical view, which serves every corner.
    read_liberty $kit/fakeram_256x128.lib
    read_liberty $kit/fakeram7_128x64.lib
}
