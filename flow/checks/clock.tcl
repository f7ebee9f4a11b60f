# ============================================================================
# clock.tcl    clock arrivals of one level at one corner
# ============================================================================

source flow/platform.tcl
source $platform_dir/liberty_suppressions.tcl
source flow/checks/parasitics.tcl
set_thread_count $::env(THREADS)

set level  $::env(LEVEL)
set corner $::env(CORNER)
set result [open $::env(RESULT) w]

# ----------------------------------------------------------------------------
# Design, views and parasitics
# ----------------------------------------------------------------------------

read_db $::env(DATABASE)
foreach lib [cell_libs $corner] {
    read_liberty $lib
}
if {$level eq "magnesite_siso"} {
    foreach lib $sram_libs {
        read_liberty $lib
    }
    read_liberty $::env(TILE_LIBERTY)
}

set ::clock_tree_built 1
read_sdc flow/constraints/func.sdc
read_sdc flow/constraints/$level.sdc
puts $result "period [get_property [get_clocks clk] period]"

# Without extracted parasitics, the tree is estimated as the flow builds it,
# on M5 rather than at the platform's 51 ohm/um.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    puts $result "parasitics extracted"
    puts $result "unannotated [loaded_unannotated $::env(RESULT).annotation]"
} else {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    puts $result "parasitics estimated"
}

# ----------------------------------------------------------------------------
# Tree root and registers
# ----------------------------------------------------------------------------

puts $result "root_loads [llength [get_pins -of_objects [get_nets clk] -filter direction==input]]"

proc clock_pin {inst} {
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
            return $pin
        }
    }
    return ""
}

foreach pin [get_pins -hierarchical */CLK] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master]} {
        continue
    }
    puts $result "register [get_full_name $pin] [get_property $pin arrival_max_rise]"
}

# ----------------------------------------------------------------------------
# Registers that drive the memory ports of a tile
# ----------------------------------------------------------------------------

# Path ends are gathered before any arrival is asked for, because a new
# arrival search frees them and get_property then crashes the timer.
if {$level eq "siso_tile"} {
    set ends [find_timing_paths -to [get_ports {fmem_wdata[*] fmem0_* fmem1_*}] -path_delay min \
        -group_path_count 1000 -endpoint_path_count 1]
    set pairs [lmap end $ends {
        list [get_full_name [get_property $end endpoint]] [get_cells -of_objects [get_property $end startpoint]]
    }]
    foreach pair $pairs {
        lassign $pair port driver
        set pin [clock_pin $driver]
        if {$pin ne ""} {
            puts $result "memory_driver $port [get_property $pin arrival_max_rise]"
        }
    }
}

# ----------------------------------------------------------------------------
# Tiles and memories of the top
# ----------------------------------------------------------------------------

if {$level eq "magnesite_siso"} {
    foreach tile [get_cells -hierarchical * -filter "ref_name==siso_tile"] {
        puts $result "tile [get_full_name $tile] [get_property [clock_pin $tile] arrival_max_rise]"
    }

    # The launch that matters for a memory's hold is the earliest one, so
    # each input pin is traced along its shortest path.
    foreach memory [get_cells -hierarchical * -filter "ref_name=~fake*"] {
        set name [get_full_name $memory]
        foreach pin [get_pins -of_objects $memory -filter direction==input] {
            if {[get_property $pin is_clock]} {
                puts $result "memory_clock $name [get_full_name $pin] [get_property $pin arrival_max_rise]"
            }
        }
        set ends [find_timing_paths -to [get_pins -of_objects $memory -filter direction==input] -path_delay min \
            -group_path_count 1000 -endpoint_path_count 1]
        set drivers [lmap end $ends { get_cells -of_objects [get_property $end startpoint] }]
        foreach driver $drivers {
            set pin [clock_pin $driver]
            if {$pin eq ""} {
                continue
            }
            puts $result "memory_launch $name [get_full_name $pin] [get_property $driver ref_name] [get_property $pin arrival_max_rise]"
        }
    }
}

puts $result "end"
close $result
