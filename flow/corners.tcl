# Slow and fast corners

# Open a stage's database with the slow and fast libraries, LVT and SLVT, and the register-file view
proc flow_open_corners {stage} {
    global flow_dir platform_dir
    puts "flow: reading $stage.odb at SS and FF"
    define_corners SS FF
    source $platform_dir/liberty_suppressions.tcl
    foreach corner {SS FF} {
        foreach vt {LVT SLVT} {
            foreach library [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}_${corner}_nldm_*.lib*]] {
                read_liberty -corner $corner $library
            }
        }
        read_liberty -corner $corner $platform_dir/lib/NLDM/fakeregfile_64x64.lib
    }
    read_db $flow_dir/$stage.odb
    source $platform_dir/setRC.tcl
}

# Read the functional constraints again on the built tree
# The port budgets then count from the mean register arrival at each corner.
proc flow_read_constraints_on_tree {} {
    set ::clock_tree_built 1
    flow_read_constraints
    set_propagated_clock [all_clocks]
    flow_tighten_loop

    # Leave hold into the register bus to the single-corner sessions
    # With SS and FF loaded, OpenSTA gives axi_clk the slow corner's latency up to its gate at FF as
    # well. On the cts stage of signoff-3 that read the capture clock at u_regs.s_axi_rdata[0] 105 ps
    # late at FF (356 against 251 ps), so hold repair put three HB4 cells on a path whose setup at SS
    # then failed. The timing fix repairs this hold with one corner loaded, as sign-off times it.
    set_false_path -hold -to [get_clocks axi_clk]
}

# Tighten the wakeup-select loop in the flow's view
# The loop must keep 50 ps of setup slack at SS for the writeback-priority ECO. Its capturing registers
# get 55 ps of setup uncertainty on top of the 30 ps of the constraints, so repair works on the loop
# until that margin is met. Sign-off reads the constraints without it.
proc flow_tighten_loop {} {
    set pins {}
    foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
        if {[regexp {^(u_select|u_writeback)\.|(^|\.)u_op_queue\.} [get_full_name $pin]]} {
            lappend pins $pin
        }
    }
    if {[llength $pins] < 1000} {
        error "flow: found only [llength $pins] clock pins of the wakeup-select loop"
    }
    set_clock_uncertainty -setup 85 $pins
    puts "flow: setup uncertainty of the wakeup-select loop raised to 85 ps on [llength $pins] registers"
}
