# ============================================================================
# parasitics.tcl    loaded nets that a SPEF left unannotated
# ============================================================================

# Dummy clock loads and spare ties drive nets without loads, which no SPEF
# holds, so only drivers with a load count.
proc loaded_unannotated {report} {
    report_parasitic_annotation -report_unannotated > $report
    set stream [open $report]
    set lines [split [read $stream] "\n"]
    close $stream
    set count 0
    foreach line $lines {
        if {![regexp {^ (\S+)$} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set pin [get_ports -quiet $name]
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction==input"]] > 0} {
            incr count
        }
    }
    return $count
}
