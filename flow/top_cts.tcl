# ============================================================================
# top_cts.tcl    clock tree of magnesite_siso, post-tree constraints, repair
# ============================================================================
#
# The top's clock is built in four steps:
#
#   1  a trunk: a binary tree of inverters in equal segments from the clk
#      port to one tap under each tile's clk pin, which the tile's pin and
#      the lane's registers share;
#   2  a lane root behind each tap that drives the lane's own registers and
#      clock gates (the registers outside the lanes go to the nearest one),
#      with a tree from the tree builder below each lane root and each
#      clock gate;
#   3  delay buffers ahead of every register group that comes early, so
#      that ungated registers arrive with the gated ones, and a chain of
#      equal length ahead of every lane root, so that the top's registers
#      arrive with the tiles' registers (tap plus the routed tile's
#      insertion);
#   4  the memories' clock pins, hung on the lane trees about 80 ps ahead
#      of the registers.
#
# The tree builder alone balanced the top's 152 clock gates against the
# tiles' model insertion and left the top's registers 220 ps apart (R12).

source flow/load.tcl
source flow/timing.tcl
set out_dir $build
if {[info exists ::env(CTS_OUT)]} {
    set out_dir $::env(CTS_OUT)
}
read_db $build/stitch.odb
read_timing_constraints

source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M5 and above with a third of that.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set stage_start [clock seconds]

# The routed tile's insertion from its clk pin to its registers, written by
# its final stage.
set tile_tree [open $tile/final_tree.rpt]
set tile_insertion ""
foreach line [split [read $tile_tree] \n] {
    if {[regexp {^registers \d+\s+min ([0-9.]+)\s+mean ([0-9.]+)\s+max ([0-9.]+) ps} $line -> low mean high]} {
        set tile_insertion [list $low $mean $high]
    }
}
close $tile_tree
if {$tile_insertion eq ""} {
    error "top_cts: no register line in $tile/final_tree.rpt"
}
lassign $tile_insertion tile_low tile_mean tile_high
puts [format "top_cts: tile insertion %.1f to %.1f ps, mean %.1f ps" $tile_low $tile_high $tile_mean]

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {double([$box xMin] + [$box xMax]) / 2 / $::dbu}] [expr {double([$box yMin] + [$box yMax]) / 2 / $::dbu}]]
}

proc place_at {inst x y} {
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
}

# A new cell of MASTER named NAME, driven from net INPUT, driving a new net
# of the same name. Cells are made in the database: insert_buffer stops on
# nets that were reconnected there.
proc clock_cell {master name input x y} {
    set inst [odb::dbInst_create $::block $master $name]
    set net  [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    place_at $inst $x $y
    return $net
}

proc pin_arrival {term} {
    return [get_property [get_pins [$term getName]] arrival_max_rise]
}

proc summary {values} {
    set values [lsort -real $values]
    return [list [lindex $values 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values end]]
}

proc report_registers {label} {
    estimate_parasitics -placement
    lassign [summary [register_arrivals]] low mean high
    puts [format "top_cts: %s: registers %.1f to %.1f ps, mean %.1f ps at SS" $label $low $high $mean]
    return [list $low $mean $high]
}

proc tile_pin_arrivals {} {
    set arrivals {}
    foreach entry $::tile_clocks {
        lappend arrivals [pin_arrival [lindex $entry 1]]
    }
    return $arrivals
}

proc report_tiles {label} {
    estimate_parasitics -placement
    lassign [summary [tile_pin_arrivals]] low mean high
    puts [format "top_cts: %s: tile clk pins %.1f to %.1f ps, mean %.1f ps at SS" $label $low $high $mean]
    return [list $low $mean $high]
}

# ----------------------------------------------------------------------------
# Clock pins off the port net
# ----------------------------------------------------------------------------

set port_net [[$block findBTerm clk] getNet]
set port_box [[$block findBTerm clk] getBBox]
set port_x   [expr {double([$port_box xMin] + [$port_box xMax]) / 2 / $dbu}]

set memory_clocks {}
set tile_clocks {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "siso_tile"} {
        set term [$inst findITerm clk]
        lappend tile_clocks [list $inst $term]
        $term disconnect
    } elseif {[lsearch -exact $sram_masters $master] >= 0} {
        foreach pin {clk rclk wclk} {
            set term [$inst findITerm $pin]
            if {$term ne "NULL" && [$term getNet] ne "NULL"} {
                lappend memory_clocks [list $inst $term]
                $term disconnect
            }
        }
    }
}
set tile_clocks [lsort -command {apply {{a b} {
    expr {[[[lindex $a 1] getBBox] xMin] - [[[lindex $b 1] getBBox] xMin]}
}}} $tile_clocks]

set register_sinks {}
foreach term [$port_net getITerms] {
    if {[$term isInputSignal]} {
        lappend register_sinks $term
        $term disconnect
    }
}
puts "top_cts: [llength $tile_clocks] tile, [llength $memory_clocks] memory and [llength $register_sinks] register and gate clock pins taken off"

# ----------------------------------------------------------------------------
# 1  Trunk
# ----------------------------------------------------------------------------

# Inverters: a buffer's intrinsic delay (about 38 ps at SS in LVT) made the
# trunk 90 ps longer. SLVT halves the stage delay; the trunk is 24 cells.
# Segments of at most 86 um give every path eight inverters.
set trunk_master [[ord::get_db] findMaster INVx13_ASAP7_75t_SL]
set segment_um 86.0

set tap_points {}
foreach entry $tile_clocks {
    set box [[lindex $entry 1] getBBox]
    lappend tap_points [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {double([$box yMin]) / $dbu - 4.0}]]
}
set trunk_y [lindex $tap_points 0 1]
set trunk_cells 0
set pair_nodes {}

proc trunk_segment {name from_x from_y to_x to_y input} {
    set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    set steps  [expr {max(1, int(ceil($length / $::segment_um - 1e-6)))}]
    set net $input
    for {set step 1} {$step <= $steps} {incr step} {
        set x [expr {$from_x + ($to_x - $from_x) * $step / double($steps)}]
        set y [expr {$from_y + ($to_y - $from_y) * $step / double($steps)}]
        set net [clock_cell $::trunk_master ${name}_$step $net $x $y]
        incr ::trunk_cells
    }
    return $net
}

# A node over a run of taps: each half is driven from its middle.
proc trunk_node {name x input points} {
    if {[llength $points] == 1} {
        return [list $input]
    }
    set half [expr {[llength $points] / 2}]
    set taps {}
    foreach part [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]] side {0 1} {
        set xs {}
        foreach point $part {
            lappend xs [lindex $point 0]
        }
        set middle [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set net [trunk_segment ${name}_$side $x $::trunk_y $middle $::trunk_y $input]
        if {[llength $part] == 2} {
            # A node over a pair of taps stands under the channel between
            # the pair's tiles; the memory branches start there.
            lappend ::pair_nodes [list $net $middle]
        }
        lappend taps {*}[trunk_node ${name}_$side $middle $net $part]
    }
    return $taps
}

set xs {}
foreach point $tap_points {
    lappend xs [lindex $point 0]
}
set trunk_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
set net [clock_cell $trunk_master trunk_port $port_net $port_x 1.0]
incr trunk_cells
set net [trunk_segment trunk_rise $port_x 1.0 $trunk_x $trunk_y $net]
set taps [trunk_node trunk $trunk_x $net $tap_points]

# Every path must invert an even number of times.
set inversions 0
set net [lindex $taps 0]
while {$net ne $port_net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set driver [$term getInst]
        }
    }
    incr inversions
    set net [[$driver findITerm A] getNet]
}
if {$inversions % 2} {
    error "top_cts: the trunk inverts $inversions times"
}
puts "top_cts: trunk of $trunk_cells inverters, $inversions a path"

foreach tap $taps entry $tile_clocks {
    [lindex $entry 1] connect $tap
}

# ----------------------------------------------------------------------------
# 2  Lane roots and lane trees
# ----------------------------------------------------------------------------

# Each register or gate goes to the lane whose tap is nearest in x.
set lane_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set lane_nets {}
foreach tap $taps point $tap_points index {0 1 2 3 4 5 6 7} {
    lassign $point x y
    lappend lane_nets [clock_cell $lane_master lane_clock_$index $tap $x [expr {$y - 2.0}]]
}
set sink_lane [dict create]
foreach term $register_sinks {
    lassign [inst_center [$term getInst]] x y
    set best 0
    set best_distance 1e30
    foreach point $tap_points index {0 1 2 3 4 5 6 7} {
        set distance [expr {abs([lindex $point 0] - $x)}]
        if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
    }
    $term connect [lindex $lane_nets $best]
    dict set sink_lane $term $best
}

# The tree builder builds a tree on each lane net and on each gate's
# output net, all of which must be listed.
set tree_nets {}
foreach net $lane_nets {
    lappend tree_nets [$net getName]
}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm GCLK] getNet]
        if {$net ne "NULL"} {
            lappend tree_nets [$net getName]
        }
    }
}
puts "top_cts: tree builder on [llength $tree_nets] nets"

set tree_buffer BUFx12_ASAP7_75t_L
clock_tree_synthesis \
    -clk_nets [join $tree_nets " "] \
    -buf_list $tree_buffer \
    -root_buf $tree_buffer \
    -sink_clustering_enable \
    -sink_clustering_size 24 \
    -sink_clustering_max_diameter 40 \
    -repair_clock_nets \
    -apply_ndr none

# The tree builder can leave a clock gate off its lane's tree (one feeder
# gate of lane 1 in the first 1.1 floorplan, its clock pin unconnected).
# Such a pin goes on the nearest leaf net of its own lane.
set leaf_drivers [dict create]
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && [regexp {leaf_(?:\d+_)?lane_clock_(\d+)(?:_regs)?$} [$net getName] -> index]} {
        dict lappend leaf_drivers $index $inst
    }
}
set rehung 0
foreach term $register_sinks {
    if {[$term getNet] ne "NULL"} {
        continue
    }
    lassign [inst_center [$term getInst]] x y
    set best_net ""
    set best_distance 1e30
    foreach inst [dict get $leaf_drivers [dict get $sink_lane $term]] {
        lassign [inst_center $inst] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best_net [[$inst findITerm Y] getNet]
            set best_distance $distance
        }
    }
    $term connect $best_net
    puts [format "top_cts: %s/%s hung on %s, %.1f um away" [[$term getInst] getName] [[$term getMTerm] getName] \
        [$best_net getName] $best_distance]
    incr rehung
}
puts "top_cts: $rehung clock pins left off the tree and hung on a lane leaf"

set ::clock_tree_built 1
read_timing_constraints

# The tree's buffers are legalised before any arrival is balanced, since
# legalisation alone moved the latest registers by 16 ps.
set_placement_padding -global -left 1 -right 1
detailed_placement
report_registers "lane trees"
report_tiles "trunk"
if {[info exists ::env(CTS_STOP_AT)] && $::env(CTS_STOP_AT) eq "trees"} {
    write_db $out_dir/cts_trees.odb
    exit
}

# ----------------------------------------------------------------------------
# 3  Balance
# ----------------------------------------------------------------------------

# A group is the registers that one buffer or clock gate drives. A group
# whose mean lies more than balance_tolerance before the target gets a
# delay buffer ahead of its driver, a round at a time; a delay buffer takes
# the driver's place as the only load on its net, so no other group moves.
set balance_tolerance 8.0
set balance_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set balance_index 0
set group_insts [dict create]

proc clock_input {inst} {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        return [$inst findITerm CLK]
    }
    return [$inst findITerm A]
}

proc register_groups {} {
    set groups [dict create]
    foreach pin [get_pins -hierarchical */CLK] {
        set cell [get_cells -of_objects $pin]
        if {[string match ICG* [get_property [get_lib_cells -of_objects $cell] name]]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
        if {$arrival eq "" || $driver eq ""} {
            continue
        }
        set driver_cell [get_cells -of_objects $driver]
        set name [get_full_name $driver_cell]
        if {![dict exists $::group_insts $name]} {
            dict set ::group_insts $name [sta::sta_to_db_inst $driver_cell]
        }
        dict lappend groups $name $arrival
    }
    return $groups
}

proc delay_early_groups {target} {
    for {set round 1} {$round <= 6} {incr round} {
        estimate_parasitics -placement
        set delayed 0
        dict for {name arrivals} [register_groups] {
            set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
            if {$mean >= $target - $::balance_tolerance} {
                continue
            }
            set inst [dict get $::group_insts $name]
            set input [clock_input $inst]
            set old [$input getNet]
            if {[string match lane_clock* [$inst getName]] || $old eq "NULL"} {
                continue
            }
            lassign [inst_center $inst] x y
            set buffer_name balance_delay_$::balance_index
            incr ::balance_index
            set buffer [odb::dbInst_create $::block $::balance_master $buffer_name]
            set net [odb::dbNet_create $::block $buffer_name]
            $net setSigType CLOCK
            $input disconnect
            [$buffer findITerm A] connect $old
            [$buffer findITerm Y] connect $net
            $input connect $net
            place_at $buffer [expr {$x - 1.0}] $y
            incr delayed
        }
        puts "top_cts: balance round $round: $delayed early groups delayed"
        if {$delayed == 0} {
            break
        }
    }
}

proc group_spread {label} {
    estimate_parasitics -placement
    set means {}
    dict for {name arrivals} [register_groups] {
        lappend means [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    }
    set means [lsort -real $means]
    set count [llength $means]
    puts [format "top_cts: %s: %d groups, means %.1f, %.1f (10%%), %.1f (median), %.1f (90%%), %.1f" $label $count \
        [lindex $means 0] [lindex $means [expr {$count / 10}]] [lindex $means [expr {$count / 2}]] \
        [lindex $means [expr {9 * $count / 10}]] [lindex $means end]]
    return [lindex $means [expr {3 * $count / 4}]]
}

# The target is the upper quartile of the group means: the groups above it
# are gated ones behind their clock gate and subtree.
set balance_target [group_spread "lane trees"]
delay_early_groups $balance_target
group_spread "balanced"
report_registers "balanced"

# A chain ahead of every lane root, of equal length in every lane, puts the
# top's latest registers alignment_margin before the tiles' latest
# registers, since the memory branches and legalisation later add about
# 9 ps to the top's registers. The last buffer of each chain is sized to
# bring them nearest.
set alignment_margin 8.0
proc alignment_error {} {
    lassign [report_registers "alignment"] low mean high
    lassign [summary [tile_pin_arrivals]] pin_low pin_mean pin_high
    return [expr {$pin_mean + $::tile_high - $::alignment_margin - $high}]
}

set chain_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set chain_length 0
set error [alignment_error]
puts [format "top_cts: top registers end %.1f ps before the tiles' registers" $error]
set chain_last {}
while {$chain_length < 12 && $error > 10.0} {
    set chain_last {}
    foreach index {0 1 2 3 4 5 6 7} {
        set root [$block findInst lane_clock_$index]
        set input [$root findITerm A]
        set old [$input getNet]
        lassign [inst_center $root] x y
        $input disconnect
        set net [clock_cell $chain_master lane_delay_${index}_$chain_length $old [expr {$x - 3.0 * ($chain_length + 1)}] $y]
        $input connect $net
        lappend chain_last [$block findInst lane_delay_${index}_$chain_length]
    }
    incr chain_length
    set error [alignment_error]
}
if {$chain_last ne ""} {
    set best_master ""
    set best_error 1e30
    foreach size {2 3 4 5 6f 8 10 12} {
        set master [[ord::get_db] findMaster BUFx${size}_ASAP7_75t_L]
        foreach inst $chain_last {
            $inst swapMaster $master
        }
        set error [expr {abs([alignment_error])}]
        if {$error < $best_error} {
            set best_master $master
            set best_error $error
        }
    }
    foreach inst $chain_last {
        $inst swapMaster $best_master
    }
    puts [format "top_cts: lane chains of %d buffers, the last one %s" $chain_length [$best_master getName]]
}
lassign [report_registers "aligned"] register_low register_mean register_high
lassign [report_tiles "aligned"] pin_low pin_mean pin_high
set register_target [expr {($register_low + $register_high) / 2}]

# ----------------------------------------------------------------------------
# 4  Memory clocks
# ----------------------------------------------------------------------------

# Each memory is clocked ahead of the registers, at least 45 ps at FF so
# that its 50 ps hold need is met without hold buffers, and about 80 ps at
# SS. The block buffer's register file takes a buffer beside its pins from
# its lane's tap. The forward-metric SRAMs lie beyond the tile row, and a
# clock wire over a tile found no vertical capacity in global routing, so
# their branch rises through the channel between the two tiles of a pair:
# an SLVT inverter under the channel, fed from the trunk node that drives
# the pair's taps (an odd number of inversions from the port, which it
# makes even), a driver at the channel's top, and one SLVT buffer in each
# lane's SRAM pin channel. The wires' delay is the same at both corners
# while the cells' shrink at FF, so the lead at FF binds: buffers go ahead
# of each branch, as many in every lane or pair, while the lead stays at
# least memory_lead_fast at FF and memory_lead at SS, and the last one is
# then sized to bring the SS lead nearest memory_lead.
set memory_lead      80.0
set memory_lead_fast 50.0
set chain_master  [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set file_master   [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set drive_master  [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set pin_master    [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]

# Memories of each lane by kind: file (the register file in the feeder
# band) or north (the SRAM pair above the tile).
set memory_kinds [dict create]
foreach memory $memory_clocks {
    lassign $memory inst term
    if {![regexp {^g_lane\D*(\d)} [$inst getName] -> lane]} {
        error "top_cts: [$inst getName] is in no lane"
    }
    set kind [expr {[string match fakeregfile* [[$inst getMaster] getName]] ? "file" : "north"}]
    dict lappend memory_kinds $kind [list $lane $term]
}

# Latest rising arrival at a pin at one corner.
proc corner_arrival {pin corner} {
    sta::redirect_string_begin
    report_checks -unconstrained -corner $corner -path_delay max -rise_to $pin -format full -digits 2
    set text [sta::redirect_string_end]
    if {![regexp {([-0-9.]+)\s+data arrival time} $text -> arrival]} {
        error "top_cts: no arrival at [get_full_name $pin] at $corner"
    }
    return $arrival
}

# The registers' reference at a corner: the earliest of a sample of 64 top
# registers, eight a lane. Top and tile registers are aligned, so this
# stands for the memories' launching registers of both levels.
set sample_pins {}
set lane_pins [dict create]
foreach pin [get_pins -hierarchical */CLK] {
    set name [get_full_name $pin]
    if {[regexp {^g_lane\[(\d)\]\.u_buffer\.} $name -> lane]
        && ![string match ICG* [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]]} {
        dict lappend lane_pins $lane $pin
    }
}
dict for {lane pins} $lane_pins {
    set step [expr {max(1, [llength $pins] / 8)}]
    for {set k 0} {$k < 8 && $k * $step < [llength $pins]} {incr k} {
        lappend sample_pins [lindex $pins [expr {$k * $step}]]
    }
}
if {[llength $sample_pins] < 32} {
    error "top_cts: only [llength $sample_pins] sample registers found"
}
proc register_reference {corner} {
    set arrivals {}
    foreach pin $::sample_pins {
        lappend arrivals [corner_arrival $pin $corner]
    }
    return [lindex [lsort -real $arrivals] 0]
}

# Smallest lead of a kind's memories at a corner.
proc memory_leads {kind} {
    estimate_parasitics -placement
    set leads {}
    foreach corner {SS FF} {
        set reference [register_reference $corner]
        set lead 1e30
        foreach entry [dict get $::memory_kinds $kind] {
            set lead [expr {min($lead, $reference - [corner_arrival [get_pins [[lindex $entry 1] getName]] $corner])}]
        }
        lappend leads $lead
    }
    return $leads
}

# Each lane's or pair's branch of one kind; returns its first cells.
proc memory_branch {kind} {
    global block dbu taps tap_points memory_kinds file_master drive_master pin_master trunk_master pair_nodes
    set heads {}
    if {$kind eq "file"} {
        foreach tap $taps index {0 1 2 3 4 5 6 7} {
            set terms {}
            foreach entry [dict get $memory_kinds file] {
                lassign $entry lane term
                if {$lane == $index} {
                    lappend terms $term
                }
            }
            set pin [[lindex $terms 0] getBBox]
            set net [clock_cell $file_master memory_file_${index}_pin $tap \
                [expr {double([$pin xMin]) / $dbu - 4.0}] [expr {double([$pin yMin]) / $dbu}]]
            lappend heads [$block findInst memory_file_${index}_pin]
            foreach term $terms {
                $term connect $net
            }
        }
        return $heads
    }
    # The channel's top: the tiles' north edge plus half the routing band.
    set tile_box [[lindex $::tile_clocks 0 0] getBBox]
    set top_y [expr {double([$tile_box yMax]) / $dbu + 4.0}]
    foreach node $pair_nodes pair {0 1 2 3} {
        lassign $node node_net x
        set net [clock_cell $trunk_master memory_north_${pair}_rise $node_net $x [expr {$::trunk_y - 2.0}]]
        lappend heads [$block findInst memory_north_${pair}_rise]
        set net [clock_cell $drive_master memory_north_${pair}_top $net $x $top_y]
        foreach lane [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
            set terms {}
            set xs {}
            set ys {}
            foreach entry [dict get $memory_kinds north] {
                lassign $entry entry_lane term
                if {$entry_lane == $lane} {
                    lappend terms $term
                    set pin [$term getBBox]
                    lappend xs [expr {double([$pin xMin] + [$pin xMax]) / 2 / $dbu}]
                    lappend ys [expr {double([$pin yMin]) / $dbu}]
                }
            }
            set lane_net [clock_cell $pin_master memory_north_${lane}_pin $net \
                [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[lindex [lsort -real $ys] 0] - 3.0}]]
            foreach term $terms {
                $term connect $lane_net
            }
        }
    }
    return $heads
}

# One buffer ahead of each head; returns the new heads.
proc memory_delay {kind heads length} {
    set new {}
    set index 0
    foreach head $heads {
        incr index
        set input [$head findITerm A]
        set old [$input getNet]
        lassign [inst_center $head] x y
        $input disconnect
        set net [clock_cell $::chain_master memory_${kind}_${index}_delay_$length $old [expr {$x - 2.0}] $y]
        $input connect $net
        lappend new [$::block findInst memory_${kind}_${index}_delay_$length]
    }
    return $new
}

# Takes out the heads added by memory_delay; returns the heads before them.
proc memory_undo {heads} {
    set old_heads {}
    foreach head $heads {
        set output [$head findITerm Y]
        set net [$output getNet]
        set input_net [[$head findITerm A] getNet]
        set loads {}
        foreach term [$net getITerms] {
            if {[$term isInputSignal]} {
                lappend loads $term
            }
        }
        odb::dbInst_destroy $head
        odb::dbNet_destroy $net
        foreach term $loads {
            $term connect $input_net
            lappend old_heads [$term getInst]
        }
    }
    return $old_heads
}

foreach kind {file north} {
    set heads [memory_branch $kind]
    set length 0
    lassign [memory_leads $kind] lead_slow lead_fast
    puts [format "top_cts: %s memories, no delay: lead %.1f ps at SS, %.1f ps at FF" $kind $lead_slow $lead_fast]
    while {$length < 12 && $lead_fast >= $memory_lead_fast && $lead_slow > $memory_lead} {
        set added [memory_delay $kind $heads $length]
        lassign [memory_leads $kind] slow fast
        if {$fast < $memory_lead_fast || $slow < $memory_lead - 10.0} {
            memory_undo $added
            break
        }
        set heads $added
        incr length
        set lead_slow $slow
        set lead_fast $fast
    }
    if {$length > 0} {
        set best_master [[lindex $heads 0] getMaster]
        set best_error [expr {abs($lead_slow - $memory_lead)}]
        foreach size {2 3 4 5 6f 8 10 12} {
            set master [[ord::get_db] findMaster BUFx${size}_ASAP7_75t_L]
            foreach inst $heads {
                $inst swapMaster $master
            }
            lassign [memory_leads $kind] slow fast
            if {$fast >= $memory_lead_fast && abs($slow - $memory_lead) < $best_error} {
                set best_master $master
                set best_error [expr {abs($slow - $memory_lead)}]
            }
        }
        foreach inst $heads {
            $inst swapMaster $best_master
        }
    }
    lassign [memory_leads $kind] lead_slow lead_fast
    puts [format "top_cts: %s memories: %d delay buffers, lead %.1f ps at SS, %.1f ps at FF" $kind $length $lead_slow $lead_fast]
}
report_registers "memories"
set tree_seconds [expr {[clock seconds] - $stage_start}]

# ----------------------------------------------------------------------------
# Legal positions for the new cells
# ----------------------------------------------------------------------------

detailed_placement
report_registers "placed"
report_tiles "placed"
group_spread "placed"

# Touch-up after legalisation: the lane chains' last buffers are sized
# again, so that the top's latest registers stay alignment_margin before
# the tiles' latest registers, or as near as the sizes allow.
if {$chain_last ne ""} {
    set best_master ""
    set best_cost 1e30
    foreach size {2 3 4 5 6f 8 10 12} {
        set master [[ord::get_db] findMaster BUFx${size}_ASAP7_75t_L]
        foreach inst $chain_last {
            $inst swapMaster $master
        }
        set error [alignment_error]
        # Late top registers cost twice what early ones do.
        set cost [expr {$error < 0 ? -2.0 * $error : $error}]
        if {$cost < $best_cost} {
            set best_master $master
            set best_cost $cost
        }
    }
    foreach inst $chain_last {
        $inst swapMaster $best_master
    }
    detailed_placement
    puts "top_cts: lane chains end in [$best_master getName] after legalisation"
    report_registers "touched up"
    report_tiles "touched up"
}

estimate_parasitics -placement
report_tree $out_dir/cts_tree_before.rpt
if {[info exists ::env(CTS_STOP_AT)] && $::env(CTS_STOP_AT) eq "tree"} {
    write_db $out_dir/cts_tree.odb
    exit
}

# ----------------------------------------------------------------------------
# Scan chains by lane and clock leaf
# ----------------------------------------------------------------------------

source flow/top_scan_restitch.tcl

# Each scan output is driven by a buffer of its own beside its pin, so that
# the chain's last wire lies inside the top and its hand-off view sees the
# buffer at the pin (flow/port_buffers.tcl).
source flow/port_buffers.tcl
buffer_every_port {scan_out*}
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing repair, slow corner setup and fast corner hold
# ----------------------------------------------------------------------------

set stage_start [clock seconds]
repair_design
repair_timing -setup -setup_margin 10 -skip_pin_swap
unset_dont_use [get_lib_cells $hold_cells]
set hold_repair [catch {repair_timing -hold -hold_margin 12 -allow_setup_violations -max_buffer_percent 20} message]
set_dont_use $dont_use_cells
if {$hold_repair} {
    puts "top_cts: hold repair stopped: $message"
}
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
set repair_seconds [expr {[clock seconds] - $stage_start}]

estimate_parasitics -placement
write_db $out_dir/cts.odb

report_stage $out_dir/cts.rpt [list tree $tree_seconds repair $repair_seconds]
report_tree $out_dir/cts_tree.rpt
