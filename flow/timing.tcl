# ============================================================================
# timing.tcl    constraints and reports shared by the later stages
# ============================================================================

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The flow leaves scan_en free, so that repair buffers its fanout to every SE
# pin and hold repair sees the shift paths and the enable's own. Its setup
# is false here, because the flow times the functional period, at which
# scan_en does not switch. Sign-off's shift mode times it against 10 ns.
proc read_timing_constraints {} {
    read_sdc flow/constraints/func.sdc
    read_sdc flow/constraints/$::level.sdc
    unset_case_analysis [get_ports scan_en]
    set_false_path -setup -from [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Latest rising arrival at every flip-flop clock pin, which is the slow
# corner's in a session with several.
proc register_arrivals {} {
    set arrivals {}
    foreach pin [get_pins -hierarchical */CLK] {
        set master [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
        if {[string match ICG* $master]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne ""} {
            lappend arrivals $arrival
        }
    }
    return [lsort -real $arrivals]
}

proc report_tree {path} {
    set report [open $path w]
    close $report
    foreach analysis $::corners {
        report_clock_latency -scenes $analysis -include_internal_latency -digits 1 >> $path
        report_clock_skew -corner $analysis -digits 1 >> $path
    }
    set arrivals [register_arrivals]
    set report [open $path a]
    puts $report [format "registers %d  min %.1f  mean %.1f  max %.1f ps" [llength $arrivals] \
        [lindex $arrivals 0] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [lindex $arrivals end]]
    foreach inst [get_cells -hierarchical * -filter "ref_name=~fake*"] {
        foreach pin [get_pins -quiet -of_objects $inst -filter "direction==input"] {
            if {[get_property $pin is_clock]} {
                puts $report [format "memory %-44s latest %7.1f  earliest %7.1f ps" [get_full_name $pin] \
                    [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
            }
        }
    }
    close $report
}

# ----------------------------------------------------------------------------
# Stage summary
# ----------------------------------------------------------------------------

proc report_stage {path times} {
    set report [open $path w]
    foreach analysis $::corners {
        puts $report [format "%-24s %10.1f ps" "setup_wns_$analysis" [worst_slack -max -corner $analysis]]
        puts $report [format "%-24s %10.1f ps" "setup_tns_$analysis" [total_negative_slack -max -corner $analysis]]
        puts $report [format "%-24s %10.1f ps" "hold_wns_$analysis" [worst_slack -min -corner $analysis]]
        puts $report [format "%-24s %10.1f ps" "hold_tns_$analysis" [total_negative_slack -min -corner $analysis]]
    }

    set block [ord::get_db_block]
    set count(all) 0
    set count(slvt) 0
    set count(hold) 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match FILL* [$master getName]] || [string match DECAP* [$master getName]]} {
            continue
        }
        incr count(all)
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr count(slvt)
        }
        if {[string match hold* [$inst getName]]} {
            incr count(hold)
        }
    }
    puts $report [format "%-24s %10d" cells $count(all)]
    puts $report [format "%-24s %10d" hold_buffers $count(hold)]
    puts $report [format "%-24s %10.1f %%" slvt_share [expr {100.0 * $count(slvt) / max(1, $count(all))}]]
    foreach {name seconds} $times {
        puts $report [format "%-24s %10d s" $name $seconds]
    }
    close $report
}
