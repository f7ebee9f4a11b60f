# ============================================================================
# cts.tcl    clock tree, post-tree constraints and timing repair
# ============================================================================

source flow/load.tcl
source flow/timing.tcl
read_db $build/stitch.odb
read_timing_constraints

source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M5 and above with a third of that.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Memory clock pins
# ----------------------------------------------------------------------------

# The tree builder would put the memories on the tiles' macro tree, far
# ahead of the registers that drive them. They are taken off before the tree
# and hung on the register tree after it.
set memory_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $sram_masters [[$inst getMaster] getName]] < 0} {
        continue
    }
    foreach pin {clk rclk wclk} {
        set term [$inst findITerm $pin]
        if {$term ne "NULL" && [$term getNet] ne "NULL"} {
            lappend memory_clocks [list $inst $term]
            $term disconnect
        }
    }
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set stage_start [clock seconds]
set tree_buffer BUFx12_ASAP7_75t_L
clock_tree_synthesis \
    -buf_list $tree_buffer \
    -root_buf $tree_buffer \
    -sink_clustering_enable \
    -sink_clustering_size 24 \
    -sink_clustering_max_diameter 40 \
    -repair_clock_nets \
    -apply_ndr none
set tree_seconds [expr {[clock seconds] - $stage_start}]

# ----------------------------------------------------------------------------
# Post-tree constraints
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_timing_constraints

# ----------------------------------------------------------------------------
# Tile insertion delay
# ----------------------------------------------------------------------------

# The top is balanced to a tile insertion of 290 ps within 15 ps, which the
# tree alone falls short of. Buffers go in at the root while the middle of
# the register spread lies below the target, and the last one is then sized
# to bring that middle nearest to it.
proc register_middle {} {
    estimate_parasitics -placement
    set arrivals [register_arrivals]
    puts [format "cts: register arrivals %.1f to %.1f ps at SS" [lindex $arrivals 0] [lindex $arrivals end]]
    return [expr {([lindex $arrivals 0] + [lindex $arrivals end]) / 2}]
}

set insertion_target 290.0
set root_buffers 0
if {$level eq "siso_tile"} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set clock_pin [[[ord::get_db_block] findBTerm clk] getBBox]
    set root_location [list [expr {double([$clock_pin xCenter]) / $dbu}] [expr {double([$clock_pin yMax]) / $dbu + 2.0}]]
    while {$root_buffers < 4 && [register_middle] < $insertion_target} {
        set last [insert_buffer -net clk -buffer_cell BUFx4_ASAP7_75t_L -location $root_location \
            -buffer_name clock_root_delay -net_name clock_root]
        incr root_buffers
    }

    if {$root_buffers > 0} {
        if {[catch {get_full_name $last} name]} {
            set name [$last getName]
        }
        set inst [[ord::get_db_block] findInst $name]
        set best_master ""
        set best_error 1e30
        foreach size {2 3 4 5 6f 8 10 12} {
            set master [[ord::get_db] findMaster BUFx${size}_ASAP7_75t_L]
            $inst swapMaster $master
            set error [expr {abs([register_middle] - $insertion_target)}]
            if {$error < $best_error} {
                set best_master $master
                set best_error $error
            }
        }
        $inst swapMaster $best_master
        puts [format "cts: %d root buffers, the last one %s" $root_buffers [$best_master getName]]
        register_middle
    }
}

# ----------------------------------------------------------------------------
# Memory clocks on the register tree
# ----------------------------------------------------------------------------

# Each memory is clocked about 80 ps at SS ahead of the registers, so that
# its 50 ps hold need is met at FF without hold buffers. Its clock pin is
# joined to the tree net nearest to it whose driver leaves room for one
# local buffer, and that buffer drives the pin alone. The buffers are made
# in the database, because insert_buffer stops on the reconnected nets.
set memory_lead    80.0
set buffer_master  [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set buffer_delay   30.0
if {$memory_clocks ne ""} {
    estimate_parasitics -placement
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set arrivals [register_arrivals]
    set wanted [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $memory_lead - $buffer_delay}]

    set candidates {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} {
            continue
        }
        foreach term [$net getITerms] {
            if {[$term isOutputSignal] && [string match BUF* [[[$term getInst] getMaster] getName]]} {
                set arrival [get_property [get_pins [$term getName]] arrival_max_rise]
                set driver [[$term getInst] getBBox]
                lappend candidates [list $net $arrival \
                    [expr {([$driver xMin] + [$driver xMax]) / 2}] [expr {([$driver yMin] + [$driver yMax]) / 2}]]
            }
        }
    }

    set index 0
    foreach memory $memory_clocks {
        lassign $memory inst term
        set box [$inst getBBox]
        set best ""
        set best_cost 1e30
        foreach candidate $candidates {
            lassign $candidate tree_net arrival x y
            set distance [expr {(abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)) / double($dbu)}]
            set cost [expr {abs($arrival - $wanted) + 0.1 * $distance}]
            if {$cost < $best_cost} {
                set best $tree_net
                set best_cost $cost
            }
        }
        set buffer [odb::dbInst_create [ord::get_db_block] $buffer_master memory_clock_$index]
        set local_net [odb::dbNet_create [ord::get_db_block] memory_clock_$index]
        $local_net setSigType CLOCK
        [$buffer findITerm A] connect $best
        [$buffer findITerm Y] connect $local_net
        $term connect $local_net

        # Memory pins lie on the west or, mirrored, the east edge.
        set pin [$term getBBox]
        if {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax]} {
            set x [expr {[$box xMin] - 4 * $dbu}]
        } else {
            set x [expr {[$box xMax] + 2 * $dbu}]
        }
        $buffer setLocation $x [$pin yMin]
        $buffer setPlacementStatus PLACED
        incr index
    }
}

set_placement_padding -global -left 1 -right 1
detailed_placement

estimate_parasitics -placement
report_tree $build/cts_tree_before.rpt

# ----------------------------------------------------------------------------
# Scan chains by clock leaf
# ----------------------------------------------------------------------------

source flow/scan_restitch.tcl

# ----------------------------------------------------------------------------
# A buffer of its own at every port
# ----------------------------------------------------------------------------

# Before any repair, so that hold repair finds the port nets dont_touch and
# puts its delay cells behind the buffers (flow/port_buffers.tcl).
source flow/port_buffers.tcl
buffer_every_port
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing repair, slow corner setup and fast corner hold
# ----------------------------------------------------------------------------

set stage_start [clock seconds]
repair_design
repair_timing -setup -setup_margin 10 -skip_pin_swap
# The hold repair stops at its buffer cap where the tree leaves too much
# skew. The layout then goes on with the buffers placed so far, so that the
# routed slack shows what is left.
unset_dont_use [get_lib_cells $hold_cells]
set hold_repair [catch {repair_timing -hold -hold_margin 12 -allow_setup_violations -max_buffer_percent 20} message]
set_dont_use $dont_use_cells
if {$hold_repair} {
    puts "cts: hold repair stopped: $message"
}
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
set repair_seconds [expr {[clock seconds] - $stage_start}]

estimate_parasitics -placement
write_db $build/cts.odb

report_stage $build/cts.rpt [list tree $tree_seconds repair $repair_seconds]
report_tree $build/cts_tree.rpt
