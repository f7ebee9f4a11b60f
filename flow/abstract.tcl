# ============================================================================
# abstract.tcl    siso_tile abstract LEF, timing models and SDC
# ============================================================================

source flow/load.tcl
read_db $build/final.odb

set block [ord::get_db_block]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Abstract LEF
# ----------------------------------------------------------------------------

# The top may route over a tile on every third M6 track and on M7. The core is
# closed on M1 to M5, and on M6 all but the top's tracks are closed, so the
# abstract keeps that reservation whatever the tile has routed yet.
if {$::env(VIEW) eq "lef"} {
    set tech [ord::get_db_tech]
    foreach name {M1 M2 M3 M4 M5} {
        odb::dbObstruction_create $block [$tech findLayer $name] \
            [$core xMin] [$core yMin] [$core xMax] [$core yMax]
    }

    set m6      [$tech findLayer M6]
    set half    [expr {[$m6 getWidth] / 2}]
    set tracks  [[$block findTrackGrid $m6] getGridY]
    for {set index 0} {$index < [llength $tracks]} {incr index} {
        set track [lindex $tracks $index]
        if {$index % 3 == 0 || $track - $half < [$core yMin] || $track + $half > [$core yMax]} {
            continue
        }
        odb::dbObstruction_create $block $m6 \
            [$core xMin] [expr {$track - $half}] [$core xMax] [expr {$track + $half}]
    }

    write_abstract_lef -bloat_factor 0 $build/siso_tile.lef
    exit
}

# ----------------------------------------------------------------------------
# Check arcs with the tile's on-chip variation, and the earliest outputs
# ----------------------------------------------------------------------------

# write_timing_model sets the SDC's derates aside, so its setup and hold arcs
# hold the tile's clock and data delays without variation, and the top does
# not derate a check arc. Flat timing captures a tile register with the late
# clock for hold and the early one for setup, so the model was up to 25 ps
# optimistic at the tile's inputs (R17). Its check arcs are also scalars at
# one input slew, where the top drives some inputs with 10 ps and others
# with 100. This session finds each input's margins with the derates in
# place, at input slews from 5 to 160 ps: every data input starts at the
# clock's ideal edge, without uncertainty, and
#     hold margin  = -(hold slack),  setup margin = period - (setup slack),
# for a rising and a falling input.
#
# The writer's clock-to-output arcs hold the latest path to each output,
# which is the setup side. The session also finds, without derates as the
# writer times them, each output's earliest and latest arrival, so that the
# views that the top reads for hold can take the earliest.
#
# flow/merge_model.py puts both into the writer's view.
set model_slews {5 10 20 40 80 160}

if {$::env(VIEW) eq "checks"} {
    set ::writing_views 1
    set ::clock_tree_built 1
    read_sdc flow/constraints/func.sdc
    unset_case_analysis [get_ports scan_en]
    source flow/constraints/model_ports.sdc
    set clock   [get_clocks clk]
    set inputs  [all_inputs -no_clocks]
    set outputs [all_outputs]
    set_clock_uncertainty -setup 0 $clock
    set_clock_uncertainty -hold  0 $clock
    set_input_delay  0 -clock $clock $inputs
    set_output_delay 0 -clock $clock $outputs
    read_spef $build/final.spef

    set period [get_property $clock period]
    set stream [open $build/siso_tile_${corner}_checks.txt w]
    puts $stream "slews $model_slews"
    foreach slew $model_slews {
        set_input_transition $slew $inputs
        foreach port $inputs {
            set name [get_full_name $port]
            foreach rf {rise fall} {
                set setup [get_property $port slack_max_$rf]
                set hold  [get_property $port slack_min_$rf]
                if {$setup ne "" && abs($setup) < 1e20} {
                    puts $stream [format "check %s %s setup %s %.5f" $name $rf $slew [expr {$period - $setup}]]
                }
                if {$hold ne "" && abs($hold) < 1e20} {
                    puts $stream [format "check %s %s hold %s %.5f" $name $rf $slew [expr {-$hold}]]
                }
            }
        }
    }

    # An output's hold slack against an output delay of 0 is its earliest
    # arrival, and the period less its setup slack its latest.
    foreach early {-early -late} {
        foreach kind {-cell_delay -net_delay} {
            set_timing_derate $early $kind 1.0
        }
    }
    foreach port $outputs {
        set name [get_full_name $port]
        foreach rf {rise fall} {
            set setup [get_property $port slack_max_$rf]
            set hold  [get_property $port slack_min_$rf]
            if {$setup ne "" && abs($setup) < 1e20 && $hold ne "" && abs($hold) < 1e20} {
                puts $stream [format "output %s %s %.5f %.5f" $name $rf $hold [expr {$period - $setup}]]
            }
        }
    }
    puts $stream end
    close $stream
    exit
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

# Without a driving cell on clk the model's arcs start at the clock pin.
# scan_en is left free, so that the top's shift mode times it into the tile.
set ::writing_views 1
set ::clock_tree_built 1
read_sdc flow/constraints/func.sdc
read_sdc flow/constraints/siso_tile.sdc
if {$corner eq "SS"} {
    write_sdc -no_timestamp $build/siso_tile.sdc
}
unset_case_analysis [get_ports scan_en]
source flow/constraints/model_ports.sdc
read_spef $build/final.spef
write_timing_model -library_name siso_tile_$corner $build/siso_tile_${corner}_writer.lib
