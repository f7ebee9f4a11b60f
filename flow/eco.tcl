# ============================================================================
# eco.tcl    last repair on extracted parasitics and final views
# ============================================================================

source flow/load.tcl
source flow/timing.tcl
read_db $build/fill.odb

# Verilog keeps instances and nets in one name space, so a net named like an
# instance stops a simulator on the final netlist. The top's clock tree
# script names each new cell's output net after the cell; such nets get a
# suffix here, which leaves the layout as it is.
set renamed 0
foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[[ord::get_db_block] findInst $name] ne "NULL"} {
        set new_name ${name}_net
        while {[[ord::get_db_block] findNet $new_name] ne "NULL"} {
            append new_name _
        }
        $net rename $new_name
        incr renamed
    }
}
puts "eco: $renamed nets renamed apart from their instances"
set ::clock_tree_built 1
read_timing_constraints
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer

# Extraction drops the router's patches from the database, so the final
# database, DEF and netlist are written before each extraction.
proc write_final {} {
    write_db  $::build/final.odb
    write_def $::build/final.def
    write_verilog -remove_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL TAPCELL_ASAP7_75t_L} \
        $::build/final.v
}

proc extract_and_read {path} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $path
    foreach analysis $::corners {
        read_spef -corner $analysis $path
    }
}

proc violations {} {
    set count 0
    foreach analysis $::corners {
        if {[worst_slack -max -corner $analysis] < 0 || [worst_slack -min -corner $analysis] < 0} {
            incr count
        }
    }
    return $count
}

# ----------------------------------------------------------------------------
# Timing on extracted parasitics
# ----------------------------------------------------------------------------

write_final
extract_and_read $build/eco_start.spef
report_stage $build/eco_start.rpt {}

# ----------------------------------------------------------------------------
# Ports that meet logic
# ----------------------------------------------------------------------------

# Global routing buffers such ports, so any left here are only listed.
source flow/port_buffers.tcl
set unbuffered {}
if {$level eq "siso_tile"} {
    set broken [ports_without_own_buffer]
} else {
    set broken [ports_meeting_logic]
}
foreach entry $broken {
    lappend unbuffered [[lindex $entry 0] getName]
}
puts "eco: [llength $unbuffered] ports meet logic without a buffer: $unbuffered"

# ----------------------------------------------------------------------------
# Repair round
# ----------------------------------------------------------------------------

# Only the changed nets are routed again. Nets whose pins moved lose their
# wires first, so that the router does not stop on a pin without access.
set stage_start [clock seconds]
set rounds 0
set max_rounds 2
if {[info exists ::env(ECO_ROUNDS)]} {
    set max_rounds $::env(ECO_ROUNDS)
}
while {[violations] > 0 && $rounds < $max_rounds} {
    incr rounds
    set before [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation]]
    }

    # The tile's reroute keeps off the M6 tracks that belong to the top
    remove_fillers
    if {$level eq "siso_tile"} {
        source flow/tile_tracks.tcl
    }
    global_route -start_incremental
    repair_timing -setup -setup_margin 2 -skip_pin_swap
    unset_dont_use [get_lib_cells $hold_cells]
    repair_timing -hold -hold_margin 4 -allow_setup_violations
    set_dont_use $dont_use_cells
    detailed_placement

    set touched {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getMaster] [$inst getLocation]]} {
            continue
        }
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $touched $net] < 0} {
                lappend touched $net
            }
        }
    }
    foreach net $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: round $rounds rewires [llength $touched] nets"

    global_route -end_incremental
    detailed_route \
        -output_drc $build/eco_drc.rpt \
        -verbose 1
    if {$level eq "siso_tile"} {
        foreach obstruction [[ord::get_db_block] getObstructions] {
            if {[[[$obstruction getBBox] getTechLayer] getName] eq "M6"} {
                odb::dbObstruction_destroy $obstruction
            }
        }
    }
    filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
    global_connect
    write_final
    extract_and_read $build/eco_round.spef
}
set eco_seconds [expr {[clock seconds] - $stage_start}]

# ----------------------------------------------------------------------------
# Final database and views
# ----------------------------------------------------------------------------

file rename -force [expr {$rounds > 0 ? "$build/eco_round.spef" : "$build/eco_start.spef"}] $build/final.spef

report_stage $build/final.rpt [list eco $eco_seconds]
set report [open $build/final.rpt a]
puts $report [format "%-24s %10d" eco_rounds $rounds]
puts $report [format "%-24s %10d" unbuffered_ports [llength $unbuffered]]
close $report
report_tree $build/final_tree.rpt
report_checks -path_delay max -corner SS -group_path_count 10 -endpoint_path_count 1 -digits 1 > $build/final_paths.rpt
report_checks -path_delay min -corner FF -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $build/final_paths.rpt
