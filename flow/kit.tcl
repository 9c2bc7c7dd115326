# Kit views for OpenROAD sessions

# Read the views of one corner
proc read_kit_corner {corner} {
    set kit $::env(KIT_DIR)

    # Silence the kit's known timing groups on outputs
    suppress_message STA 1212
    foreach vt {L R SL} {
        foreach lib [lsort [glob $kit/asap7sc7p5t_*_${vt}VT_${corner}_nldm_*.lib]] {
            read_liberty $lib
        }
    }

    # The SRAMs have one typical view, which serves every corner.
    read_liberty $kit/fakeram_256x128.lib
    read_liberty $kit/fakeram7_128x64.lib
}

# Read the slow and fast views as two corners
proc read_kit_corners {} {
    set kit $::env(KIT_DIR)
    suppress_message STA 1212
    define_corners slow fast
    foreach {corner tag} {slow SS fast FF} {
        foreach vt {L R SL} {
            foreach lib [lsort [glob $kit/asap7sc7p5t_*_${vt}VT_${tag}_nldm_*.lib]] {
                read_liberty -corner $corner $lib
            }
        }

        # The SRAMs have one typical view, which serves both corners.
        read_liberty -corner $corner $kit/fakeram_256x128.lib
        read_liberty -corner $corner $kit/fakeram7_128x64.lib
    }
}
