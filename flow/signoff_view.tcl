# Sign-off's view of the constraints

# Read the functional constraints as sign-off does, on the built tree
# scan_en is held at 0 here. The clock gates' test enable then selects the same clock arcs as in
# sign-off, which moves the gated registers' latency by several ps against the flow's own view.
proc flow_read_signoff_constraints {} {
    global project_root
    set ::clock_tree_built 1
    set ::flow_scan_free 0
    utl::teeStringBegin
    read_sdc $project_root/constraints/func/jelep_fpu.sdc
    set text [utl::teeStringEnd]
    if {[regexp {not found|STA-0(3|4)[0-9][0-9]} $text]} {
        error "flow: the functional constraints name objects that do not exist"
    }
    set_propagated_clock [all_clocks]
}
