# ============================================================================
# flat_timing.tcl    tile port slacks, flat or with the tile model
# ============================================================================

source flow/platform.tcl
source flow/checks/parasitics.tcl

set view   $::env(VIEW)
set corner $::env(CORNER)
set result [open $::env(RESULT) w]

# ----------------------------------------------------------------------------
# Netlists, views and parasitics
# ----------------------------------------------------------------------------

foreach lib [concat [cell_libs $corner] $sram_libs] {
    read_liberty $lib
}
if {$view eq "model"} {
    read_liberty $::env(TILE_LIBERTY)
}
read_verilog $::env(TOP_NETLIST)
if {$view eq "flat"} {
    read_verilog $::env(TILE_NETLIST)
}
link_design magnesite_siso

set tiles [get_cells -hierarchical * -filter "ref_name==siso_tile"]
puts $result "tiles [llength $tiles]"

# Flat, the stitched SPEF holds the top and every tile as one set of nets.
set parasitics [expr {$view eq "flat" ? $::env(FLAT_SPEF) : $::env(TOP_SPEF)}]
if {$parasitics ne ""} {
    read_spef $parasitics
    puts $result "unannotated [loaded_unannotated $::env(RESULT).annotation]"
} else {
    puts $result "unannotated all"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The top's port budgets count from the register nearest the mean clock
# arrival. Flat, that mean takes in the tiles' registers and lands 22 ps
# later than the top's own, while the top is signed off with its tiles as
# macros. The flat session therefore takes the register that the model
# session chose, set through a trace on the SDC's clock_reference, because
# the SDC measures it while it is read and no input delay with a reference
# pin can be replaced afterwards.
set reference $::env(REFERENCE)
if {$view eq "flat"} {
    for {set waited 0} {![file exists $reference] && $waited < 3600} {incr waited 5} {
        after 5000
    }
    if {![file exists $reference]} {
        error "no clock reference from the model session in $reference"
    }
    set stream [open $reference]
    set ::reference_pin [string trim [read $stream]]
    close $stream
    if {$::reference_pin eq "none"} {
        error "the model session gave no clock reference"
    }
    trace add variable ::clock_reference write {apply {{name index operation} {
        set ::clock_reference [list -clock clk -reference_pin [get_pins $::reference_pin]]
    }}}
}

set ::clock_tree_built 1
read_sdc flow/constraints/func.sdc
read_sdc flow/constraints/magnesite_siso.sdc
puts $result "period [get_property [get_clocks clk] period]"

set chosen [get_full_name [dict get $::clock_reference -reference_pin]]
puts $result "reference $chosen"
if {$view eq "model"} {
    set stream [open $reference.part w]
    puts $stream $chosen
    close $stream
    file rename -force $reference.part $reference
}

# The whole block, flat, with the sign-off's uncertainty and derates and
# every credit (clock reconvergence pessimism removal on): the worst path of
# all, ports included, and the number of endpoints with under 10 ps of
# margin. The tile model's view cannot show a miss inside a tile or one
# that it hides.
if {$view eq "flat"} {
    set delay [expr {$::env(ANALYSIS) eq "setup" ? "max" : "min"}]
    set ends [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends]} {
        set end [lindex $ends 0]
        puts $result [format "worst %.3f %s" [get_property $end slack] [get_full_name [get_property $end endpoint]]]
    } else {
        puts $result "worst none"
    }
    set near [find_timing_paths -path_delay $delay -slack_max 10 -group_path_count 10000000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
    puts $result "near [llength $near]"
}

# With clock reconvergence pessimism removal on, the slack of a pin inside a
# path (the flat view's loads) took more common clock path than the path's
# own report: 745.4 ps against 721.3 at one tile input (R17). Without it,
# the two agree. Both views lose the same credit, since the common clock
# path of every path through a tile port ends in the top's tree.
sta::set_crpr_enabled 0

# For a run record: the worst path through one tile pin, in full, in a file
# of its own, as the ports are compared. With the model the tile's input pin is the path's end.
if {[info exists ::env(REPORT_THROUGH)] && $::env(REPORT_THROUGH) ne ""} {
    set through [get_pins $::env(REPORT_THROUGH)]
    if {$view eq "model" && [get_property $through direction] eq "input"} {
        set selection [list -to $through]
    } else {
        set selection [list -through $through]
    }
    sta::redirect_file_begin $::env(RESULT).path
    report_checks -path_delay [expr {$::env(ANALYSIS) eq "setup" ? "max" : "min"}] {*}$selection \
        -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 2
    sta::redirect_file_end
}


# ----------------------------------------------------------------------------
# Worst slack through every tile port
# ----------------------------------------------------------------------------

# The slack of a leaf pin is that of the worst path through it. Flat, an
# input is judged at its loads inside the tile. With the model, it is a path
# end at the tile pin. An output is judged at its loads in the top, alike in
# both views.
set property [expr {$::env(ANALYSIS) eq "setup" ? "slack_max" : "slack_min"}]

proc worst {pins} {
    set slacks {}
    foreach pin $pins {
        set slack [get_property $pin $::property]
        if {$slack ne "" && abs($slack) < 1e20} {
            lappend slacks $slack
        }
    }
    return [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : "none"}]
}

foreach tile $tiles {
    set name [get_full_name $tile]
    foreach pin [get_pins -of_objects $tile] {
        set port [$pin port_name]
        if {$port in {clk VDD VSS} || [$pin is_pwr_gnd]} {
            continue
        }
        set inside {}
        set outside {}
        set connected [$pin connected_pin_iterator]
        while {[$connected has_next]} {
            set leaf [$connected next]
            if {![$leaf is_leaf] || ![$leaf is_load] || $leaf eq $pin} {
                continue
            }
            if {[string first "$name/" [get_full_name $leaf]] == 0} {
                lappend inside $leaf
            } else {
                lappend outside $leaf
            }
        }
        $connected finish
        set direction [get_property $pin direction]
        if {$direction eq "output"} {
            set loads $outside
        } elseif {$view eq "flat"} {
            set loads $inside
        } else {
            set loads [list $pin]
        }
        puts $result "port $name $port $direction [llength $loads] [worst $loads]"
    }
}

puts $result "end"
close $result
