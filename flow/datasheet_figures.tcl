# ============================================================================
# datasheet_figures.tcl    outline, pins, straps and scan enable of one level
# ============================================================================

set_thread_count $::env(THREADS)
read_db $::env(DATABASE)

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set result [open $::env(RESULT) w]

proc microns {args} {
    lmap value $args { format %.3f [expr {double($value) / $::dbu}] }
}

proc box {rect} {
    microns [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
}

# ----------------------------------------------------------------------------
# Outline and cells
# ----------------------------------------------------------------------------

puts $result "die [box [$block getDieArea]]"
puts $result "core [box [$block getCoreArea]]"

set count(cells) 0
set count(hold) 0
set count(ports) 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set bounds [$inst getBBox]
        puts $result "macro [$inst getName] $name [$inst getOrient] [box $bounds]"
        continue
    }
    if {[string match TAPCELL* $name] || [string match FILL* $name] || [string match DECAP* $name]} {
        continue
    }
    incr count(cells)
    if {[string match port_in_* [$inst getName]] || [string match port_out_* [$inst getName]]} {
        incr count(ports)
    }
    if {[string match hold* [$inst getName]]} {
        incr count(hold)
        puts $result "hold_master $name"
    }
}
puts $result "cells $count(cells)"
puts $result "hold $count(hold)"
puts $result "port_buffers $count(ports)"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
        foreach shape [$pin getBoxes] {
            puts $result "pin [$term getName] [$term getIoType] [$term getSigType] [[$shape getTechLayer] getName] [box $shape]"
        }
    }
}

# ----------------------------------------------------------------------------
# Supply straps
# ----------------------------------------------------------------------------

foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach wire [$net getSWires] {
        foreach shape [$wire getWires] {
            if {[$shape isVia]} {
                continue
            }
            puts $result "strap [$net getName] [[$shape getTechLayer] getName] [$shape getWireShapeType] [box $shape]"
        }
    }
}

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# Any cell with one signal input and one signal output is taken as part of
# the tree (buffers, delay cells, inverters); every other input is a sink.
proc signal_terms {inst direction} {
    set found {}
    foreach term [$inst getITerms] {
        set mterm [$term getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$mterm getIoType] eq $direction} {
            lappend found $term
        }
    }
    return $found
}

set port [$block findBTerm scan_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "no scan_en port"
}
set waiting [list [list [$port getNet] 0]]
while {[llength $waiting]} {
    lassign [lindex $waiting 0] net depth
    set waiting [lrange $waiting 1 end]
    set loads [lmap term [$net getITerms] { if {![$term isInputSignal]} continue; set term }]
    foreach term $loads {
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        set outputs [signal_terms $inst OUTPUT]
        if {[llength [signal_terms $inst INPUT]] == 1 && [llength $outputs] == 1 && ![[$inst getMaster] isBlock]} {
            puts $result "enable_cell [$inst getName] $master [expr {$depth + 1}] [llength $loads]"
            set next [[lindex $outputs 0] getNet]
            if {$next ne "NULL"} {
                lappend waiting [list $next [expr {$depth + 1}]]
            }
        } else {
            puts $result "enable_sink [$inst getName] [[$term getMTerm] getName] $master"
        }
    }
}

puts $result "end"
close $result
