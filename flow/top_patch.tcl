# ============================================================================
# top_patch.tcl    the top's last patch: hold buffers and memory clock lead
# ============================================================================

# Runs in a session of its own on the final stage's routed top, and routes
# only the nets that it changes. flow/top_eco.tcl routes the whole top again
# after its repair round, which moves every wire a little: in R18 one scan
# hop that the round had left at +12 ps ended at -3.4 ps at FF, and the
# register file of lane 3 ended 41.9 ps ahead of its launching registers at
# FF (45 ps due). The patch
#   1  repairs hold at every corner to patch_hold_margin on the extracted
#      parasitics of the final stage, with buffers placed among locked cells;
#   1b buffers a long hop halfway where a pin's slew comes within 10% of
#      its limit;
#   2  takes one delay buffer out of a register file's clock branch where
#      the file leads its launching registers by less than
#      memory_lead_fast + patch_lead_margin at FF;
#   3  routes the changed nets alone. A routed database keeps every net's
#      guides, and detailed_route routes every net that has one, laying new
#      wires over the old (R15): every other net's guides go first, so the
#      router keeps its wires as they are.
# It then writes the final database, DEF, netlist and parasitics again.

source flow/load.tcl
source flow/timing.tcl

set out $build
if {[info exists ::env(PATCH_OUT)]} {
    set out $::env(PATCH_OUT)
}
read_db $build/final.odb
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

set ::clock_tree_built 1
read_timing_constraints
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
foreach analysis $corners {
    read_spef -corner $analysis $build/final.spef
}

set patch_hold_margin 8.0
set memory_lead_fast  45.0
set patch_lead_margin 5.0
set stage_start [clock seconds]

# The final stage's own reports stay beside the patched ones.
foreach name {final.rpt final_paths.rpt final_tree.rpt} {
    file copy -force $build/$name $out/eco_$name
}
report_stage $out/patch_start.rpt {}

# ----------------------------------------------------------------------------
# Memory lead at FF, as check-clock measures it
# ----------------------------------------------------------------------------

# A memory's lead is the earliest clock arrival among the registers that
# launch into its inputs, less the latest arrival at its clock pin. Register
# files are launched from top registers only. A pin's arrival property
# holds the worst of the loaded corners, so each arrival is read from a
# report at the corner.
proc corner_arrival {pin corner} {
    set key "[get_full_name $pin] $corner"
    if {[info exists ::arrival_cache($key)]} {
        return $::arrival_cache($key)
    }
    sta::redirect_string_begin
    report_checks -unconstrained -corner $corner -path_delay max -rise_to $pin -format full -digits 2
    set text [sta::redirect_string_end]
    if {![regexp {([-0-9.]+)\s+data arrival time} $text -> arrival]} {
        error "top_patch: no arrival at [get_full_name $pin] at $corner"
    }
    set ::arrival_cache($key) $arrival
    return $arrival
}

proc memory_leads {corner} {
    array unset ::arrival_cache
    set leads [dict create]
    foreach memory [get_cells -hierarchical * -filter "ref_name=~fakeregfile*"] {
        set clock_arrival -1e30
        set inputs {}
        foreach pin [get_pins -of_objects $memory -filter direction==input] {
            if {[get_property $pin is_clock]} {
                set clock_arrival [expr {max($clock_arrival, [corner_arrival $pin $corner])}]
            } else {
                lappend inputs $pin
            }
        }
        # Every register in the inputs' fan-in counts, which is at least
        # as strict as check-clock's registers on the shortest paths.
        set launch 1e30
        foreach start [get_fanin -to $inputs -startpoints_only -flat] {
            if {[get_property $start is_register_clock] != 1} {
                continue
            }
            set launch [expr {min($launch, [corner_arrival $start $corner])}]
        }
        dict set leads [get_full_name $memory] [expr {$launch - $clock_arrival}]
    }
    return $leads
}

proc lead_line {corner} {
    set leads [memory_leads $corner]
    set worst ""
    dict for {name lead} $leads {
        if {$worst eq "" || $lead < [dict get $leads $worst]} {
            set worst $name
        }
    }
    return [list $leads $worst]
}

# ----------------------------------------------------------------------------
# Snapshot of placement and masters
# ----------------------------------------------------------------------------

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation]]
}
set touched [dict create]
proc touch {net} {
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set ::touched [$net getName] 1
    }
}

# ----------------------------------------------------------------------------
# 2  Memory clock branches
# ----------------------------------------------------------------------------

lassign [lead_line FF] leads worst
puts [format "top_patch: register file lead at FF before: %.1f ps at %s" [dict get $leads $worst] $worst]
dict for {name lead} $leads {
    puts [format "top_patch:   %-28s %.1f ps" $name $lead]
}
remove_fillers
global_route -start_incremental
# The database escapes the brackets of hierarchical names.
set file_insts [dict create]
foreach inst [$block getInsts] {
    if {[string match fakeregfile* [[$inst getMaster] getName]]} {
        dict set file_insts [string map {\\ {}} [$inst getName]] $inst
    }
}
set bypassed {}
dict for {name lead} $leads {
    if {$lead >= $memory_lead_fast + $patch_lead_margin} {
        continue
    }
    # The branch: tap, memory_file_<lane+1>_delay_<k> ... _0, then the
    # buffer beside the file's pins, which drives its clock pins.
    set pin_buffer ""
    foreach term [[dict get $file_insts $name] getITerms] {
        set net [$term getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach other [$net getITerms] {
            if {[[$other getMTerm] getIoType] eq "OUTPUT" && [string match memory_file_*_pin [[$other getInst] getName]]} {
                set pin_buffer [$other getInst]
            }
        }
    }
    if {$pin_buffer eq ""} {
        error "top_patch: no clock buffer found for $name"
    }
    set delay ""
    foreach term [[[$pin_buffer findITerm A] getNet] getITerms] {
        if {[[$term getMTerm] getIoType] eq "OUTPUT"} {
            set delay [$term getInst]
        }
    }
    if {$delay eq "" || ![string match memory_file_*_delay_* [$delay getName]]} {
        puts "top_patch: $name has no delay buffer ahead of [$pin_buffer getName]"
        continue
    }
    set input_net  [[$delay findITerm A] getNet]
    set output_net [[$delay findITerm Y] getNet]
    set loads {}
    foreach term [$output_net getITerms] {
        if {[$term isInputSignal]} {
            lappend loads $term
        }
    }
    touch $input_net
    dict unset touched [$output_net getName]
    puts [format "top_patch: %s leads by %.1f ps at FF: %s (%s) taken out" $name $lead [$delay getName] [[$delay getMaster] getName]]
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $output_net
    foreach term $loads {
        $term connect $input_net
    }
    lappend bypassed $name
}

# ----------------------------------------------------------------------------
# 1  Hold
# ----------------------------------------------------------------------------

# repair_timing on this database made three endpoints worse while it
# mended three (R21 trial): the nets that it splits lose their extracted
# parasitics, and it buffered a driver's other loads, which sped the
# driver up. Here each endpoint below the margin at any corner gets a
# buffer of its own right at the pin, which leaves its driver's load as it
# was, and a second one if the analysis still shows it short. Split nets
# are timed without wire, which makes the data path look faster.
proc hold_endpoints {margin} {
    set ends [dict create]
    foreach analysis $::corners {
        foreach path [find_timing_paths -path_delay min -corner $analysis -slack_max $margin \
                -group_path_count 10000 -endpoint_path_count 1] {
            set pin [get_full_name [get_property $path endpoint]]
            set slack [get_property $path slack]
            if {![dict exists $ends $pin] || $slack < [dict get $ends $pin]} {
                dict set ends $pin $slack
            }
        }
    }
    return $ends
}

set hold_cell BUFx2_ASAP7_75t_L
set hold_count 0
for {set pass 1} {$pass <= 2} {incr pass} {
    set ends [hold_endpoints $patch_hold_margin]
    if {[dict size $ends] == 0} {
        break
    }
    dict for {pin slack} $ends {
        set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]]
        lassign [$inst getLocation] x y
        incr hold_count
        puts [format "top_patch: pass %d, %s at %.1f ps: patch_hold_%d" $pass $pin $slack $hold_count]
        insert_buffer -buffer_cell $hold_cell -load_pins [get_pins $pin] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name patch_hold_$hold_count -net_name patch_hold_${hold_count}_net
    }
}
set ends [hold_endpoints $patch_hold_margin]
puts "top_patch: $hold_count hold buffers; [dict size $ends] endpoints still under $patch_hold_margin ps before routing"

# ----------------------------------------------------------------------------
# 1b Slew
# ----------------------------------------------------------------------------

# The global route's estimate of a long hop can fall short of its extracted
# wire: in R49 a BUFx3 drove 184 um of the feeder band into a single load
# at 369 ps at SS, against the 320 ps limit, after the final stage had met
# timing. Every standard-cell input over patch_slew_fraction of its limit
# at any corner gets a buffer halfway along from its driver, which then
# drives half the wire. The memories' pins have no slew limit and tie
# cells drive constants, so both are left as they are. A split net has no
# parasitics until the final extraction, so the pass runs once and the
# sign-off judges the result.
proc slew_pins {limit} {
    set_max_transition $limit [current_design]
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set pins [dict create]
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> pin bound slew slack]} {
            dict set pins $pin $slew
        }
    }
    return $pins
}

set patch_slew_fraction 0.9
set slew_limit 320.0
set slew_cell   BUFx4f_ASAP7_75t_L
set slew_count 0
dict for {pin slew} [slew_pins [expr {$patch_slew_fraction * $slew_limit}]] {
    set term [get_pins $pin]
    if {[get_property $term direction] ne "input"} {
        puts [format "top_patch: %s at %.1f ps drives its net, no buffer" $pin $slew]
        continue
    }
    set load [sta::sta_to_db_inst [get_cells -of_objects $term]]
    if {[[$load getMaster] isBlock]} {
        continue
    }
    set driver ""
    foreach other [get_pins -of_objects [get_nets -of_objects $term] -filter direction==output] {
        set driver [sta::sta_to_db_inst [get_cells -of_objects $other]]
    }
    if {$driver eq ""} {
        puts [format "top_patch: %s at %.1f ps has no driving cell, no buffer" $pin $slew]
        continue
    }
    if {[string match TIE* [[$driver getMaster] getName]]} {
        continue
    }
    lassign [$load getLocation] x y
    lassign [$driver getLocation] dx dy
    incr slew_count
    puts [format "top_patch: %s at %.1f ps, driven by %s: patch_slew_%d" $pin $slew [$driver getName] $slew_count]
    insert_buffer -buffer_cell $slew_cell -load_pins $term \
        -location [list [expr {($x + $dx) / 2.0 / $dbu}] [expr {($y + $dy) / 2.0 / $dbu}]] \
        -buffer_name patch_slew_$slew_count -net_name patch_slew_${slew_count}_net
}
set_max_transition $slew_limit [current_design]
puts "top_patch: $slew_count slew buffers"

# Only new cells may move: every placed cell is locked around the placer.
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

set added 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        if {[dict get $before $name] eq [list [$inst getMaster] [$inst getLocation]]} {
            continue
        }
    } else {
        incr added
    }
    foreach term [$inst getITerms] {
        touch [$term getNet]
    }
}
puts "top_patch: $added cells added, [llength $bypassed] delay buffers taken out, [dict size $touched] nets to route"

# ----------------------------------------------------------------------------
# 3  Route the changed nets alone
# ----------------------------------------------------------------------------

foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
set kept 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
        continue
    }
    if {[llength [$net getGuides]] > 0} {
        $net clearGuides
        incr kept
    }
}
puts "top_patch: $kept nets keep their wires"

# With no net touched the router has no guide to load and stops
# (DRT-0626), as on the first 1.1 top.
if {[dict size $touched] > 0} {
    detailed_route -output_drc $out/patch_drc.rpt -verbose 1
}
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect

# ----------------------------------------------------------------------------
# Final database and views
# ----------------------------------------------------------------------------

# Extraction drops the router's patches from the database: write first.
write_db  $out/final.odb
write_def $out/final.def
write_verilog -remove_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL TAPCELL_ASAP7_75t_L} \
    $out/final.v
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/final.spef
foreach analysis $corners {
    read_spef -corner $analysis $out/final.spef
}

lassign [lead_line FF] leads worst
puts [format "top_patch: register file lead at FF after: %.1f ps at %s" [dict get $leads $worst] $worst]
set patch_seconds [expr {[clock seconds] - $stage_start}]
report_stage $out/final.rpt [list patch $patch_seconds]
set report [open $out/final.rpt a]
puts $report [format "%-24s %10d" patch_cells $added]
puts $report [format "%-24s %10d" patch_slew_buffers $slew_count]
puts $report [format "%-24s %10d" patch_bypassed [llength $bypassed]]
puts $report [format "%-24s %10d" patch_nets [dict size $touched]]
close $report
report_tree $out/final_tree.rpt
report_checks -path_delay max -corner SS -group_path_count 10 -endpoint_path_count 1 -digits 1 > $out/final_paths.rpt
report_checks -path_delay min -corner FF -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $out/final_paths.rpt
