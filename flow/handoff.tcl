# ============================================================================
# handoff.tcl    hand-off views of a routed level
# ============================================================================

source flow/load.tcl
read_db $build/final.odb

set view  $::env(VIEW)
set out   $::env(HANDOFF)/$level
file mkdir $out
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------

# Cells without a signal pin (taps, fill) leave the netlist without supply
# pins. The netlist with supply pins is the one LVS compares with the
# layout, so it keeps the taps and drops only the fill, which holds no
# device and would make the top's netlist eighteen times larger.
if {$view eq "netlist"} {
    set physical {}
    set spacers  {}
    foreach master [lsort -unique [lmap inst [$block getInsts] { $inst getMaster }]] {
        if {[$master isBlock]} {
            continue
        }
        set signals 0
        foreach term [$master getMTerms] {
            if {[$term getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {!$signals} {
            lappend physical [$master getName]
        }
        if {[$master getType] eq "CORE_SPACER"} {
            lappend spacers [$master getName]
        }
    }
    puts "handoff: left out of $level.v: [lsort $physical]"
    puts "handoff: left out of $level.pg.v: [lsort $spacers]"
    write_verilog -remove_cells $physical $out/$level.v
    write_verilog -include_pwr_gnd -remove_cells $spacers $out/$level.pg.v

    # ASAP7 ships one set of extraction rules, so every corner gets the same
    # parasitics, written once and copied.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set first [lindex $::env(CORNERS) 0]
    write_spef $out/${level}_$first.spef
    foreach analysis [lrange $::env(CORNERS) 1 end] {
        file copy -force $out/${level}_$first.spef $out/${level}_$analysis.spef
    }
    exit
}

# ----------------------------------------------------------------------------
# Constraints of one mode
# ----------------------------------------------------------------------------

# The port budgets count from the register nearest the mean clock arrival,
# which needs the routed clock tree and its parasitics.
if {$view eq "sdc"} {
    set mode $::env(MODE)
    set ::clock_tree_built 1
    read_spef $build/final.spef
    read_sdc flow/constraints/$mode.sdc
    read_sdc flow/constraints/$level.sdc
    write_sdc -no_timestamp $out/${level}_$mode.sdc
    exit
}

# ----------------------------------------------------------------------------
# Abstract LEF
# ----------------------------------------------------------------------------

# The top's own signals and grid use M1 to M7, so these layers are closed
# over the core. The ports sit in the margin outside it. The M8 straps join
# the M9 pins of their rail, since the kit's grid generator pins M9 only.
if {$view eq "lef"} {
    set core [$block getCoreArea]
    foreach name {M1 M2 M3 M4 M5 M6 M7} {
        odb::dbObstruction_create $block [$tech findLayer $name] \
            [$core xMin] [$core yMin] [$core xMax] [$core yMax]
    }

    set m8 [$tech findLayer M8]
    foreach name {VDD VSS} {
        set bterm [$block findBTerm $name]
        set added 0
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $m8} {
                    continue
                }
                set pin [odb::dbBPin_create $bterm]
                $pin setPlacementStatus FIRM
                odb::dbBox_create $pin $m8 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                incr added
            }
        }
        puts "handoff: $name gets $added M8 pins"
    }
    write_abstract_lef -bloat_factor 0 $out/$level.lef
    exit
}

# ----------------------------------------------------------------------------
# Timing model, as flow/abstract.tcl writes the tile's
# ----------------------------------------------------------------------------

# write_timing_model adds a driving cell's delay to every arc, so the model
# is written from a bare slew at the clock port. The slews are those that
# the chip's BUFx2 (the top's port budgets) gives at clk, as measured by
# flow/checks/handoff_liberty.py, because the model's arcs hold one clock
# slew each.
set clock_slew [dict get {SS 50 TT 35 FF 28} $corner]

if {$view eq "lib"} {
    set ::clock_tree_built 1
    read_sdc flow/constraints/func.sdc
    set_driving_cell -lib_cell $port_buffer -pin Y [all_inputs -no_clocks]
    set_input_transition $clock_slew [get_ports clk]
    set_load 4 [all_outputs]
    read_spef $build/final.spef
    write_timing_model -library_name ${level}_$corner $out/${level}_${corner}_writer.lib
    exit
}

# The check margins come from a session with the derates in place, as for
# the tile. The top's port budgets cannot be read here, because their input
# delays carry a reference pin that OpenSTA can neither replace nor unset.
# The memories' wider variation is set again from those budgets.
if {$view eq "checks"} {
    set ::clock_tree_built 1
    read_sdc flow/constraints/func.sdc
    set memories [get_lib_cells -quiet {*/fakeram7_64x256 */fakeregfile_128x64}]
    if {[llength $memories]} {
        set_timing_derate -early -cell_delay 0.90 $memories
        set_timing_derate -late  -cell_delay 1.10 $memories
    }
    set clock   [get_clocks clk]
    set inputs  [all_inputs -no_clocks]
    set outputs [all_outputs]
    set_input_transition $clock_slew [get_ports clk]
    set_clock_uncertainty -setup 0 $clock
    set_clock_uncertainty -hold  0 $clock
    set_input_delay  0 -clock $clock $inputs
    set_output_delay 0 -clock $clock $outputs
    set_load 4 $outputs
    read_spef $build/final.spef

    set model_slews {5 10 20 40 80 160}
    set period [get_property $clock period]
    set stream [open $out/${level}_${corner}_checks.txt w]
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

    foreach early {-early -late} {
        foreach kind {-cell_delay -net_delay} {
            set_timing_derate $early $kind 1.0
        }
    }
    if {[llength $memories]} {
        set_timing_derate -early -cell_delay 1.0 $memories
        set_timing_derate -late  -cell_delay 1.0 $memories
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

error "handoff: VIEW is netlist, sdc, lef, lib or checks, not $view"
