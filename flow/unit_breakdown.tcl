# ============================================================================
# unit_breakdown.tcl    synthesis kept by unit, for the unit breakdown
# ============================================================================

yosys -import
source flow/platform.tcl

set design  $::env(DESIGN)
set out     $::env(OUT)
set period  $::env(CLOCK_PERIOD_PS)
set seq_lib [lindex [cell_libs SS LVT] end]

set liberty {}
foreach lib [cell_libs SS LVT] {
    lappend liberty -liberty $lib
}
set dont_use {}
foreach pattern $dont_use_cells {
    lappend dont_use -dont_use $pattern
}

# ----------------------------------------------------------------------------
# Read and tag registers
# ----------------------------------------------------------------------------

# Each register's src attribute is replaced by the variable it drives, with
# the instance path in front. The attribute follows the register through
# slicing, merging and renaming, where its name does not.
proc read_design {args} {
    yosys design -reset
    foreach lib [concat [cell_libs SS LVT] $::sram_libs] {
        read_liberty -lib $lib
    }
    set hardened {}
    foreach module [split [string trim $::env(BLACKBOXES)]] {
        lappend hardened --blackboxed-module $module
    }
    read_slang {*}$args --top $::design {*}$hardened {*}$::env(SYNTH_FILES)
    hierarchy -check -top $::design

    select t:\$*dff* t:\$*dlatch*
    write_rtlil -selected $::out/registers_read.il
    select -clear
    set file [open $::out/registers_read.il]
    set lines [split [read $file] \n]
    close $file
    set count 0
    foreach line $lines {
        if {[regexp {^module \\?(\S+)} $line -> module]} {
            continue
        }
        if {[regexp {^\s+cell \S+ (\S+)$} $line -> cell]} {
            continue
        }
        if {[regexp {^\s+connect \\Q (.*)$} $line -> target]} {
            if {![regexp {^\\(\S+)( \[[0-9:]+\])?$} $target -> variable]} {
                error "unit_breakdown: register $cell in $module drives $target, not one variable"
            }
            rtlil::set_attr -string $module $cell src $variable
            incr count
        }
    }
    if {$count == 0} {
        error "unit_breakdown: no registers found in $::design"
    }
    puts "unit_breakdown: $count registers tagged"
}

# Writes the registers with every name of their outputs. The names that
# opt -purge drops tie a register's final name to a bit of its variable.
proc register_bits {file} {
    yosys design -save generic
    yosys delete t:* t:*DFF* %d t:ICG* %d
    write_json $file
    yosys design -load generic
}

# ----------------------------------------------------------------------------
# Register names of the flat synthesis
# ----------------------------------------------------------------------------

# The steps of flow/synth.tcl up to the register names, so that every
# register of the signed-off netlist finds its variable here.
read_design
synth -top $design -flatten -noabc
register_bits $out/register_bits.json
opt -purge
splitnets
yosys rename -wire t:*DFF*
tee -q -o $out/registers.txt dump t:*DFF* t:ICG*

# ----------------------------------------------------------------------------
# Generic synthesis with the hierarchy kept
# ----------------------------------------------------------------------------

# Slang keeps one module for each instance. opt_hier then carries constants
# and unused outputs across the boundaries, as flattening would.
read_design --keep-hierarchy
synth -top $design -noabc
opt_hier
register_bits $out/register_bits_unit.json
opt -purge
splitnets
yosys rename -wire t:*DFF*

# ----------------------------------------------------------------------------
# Mapping, one module at a time
# ----------------------------------------------------------------------------

dfflibmap -liberty $seq_lib -dont_use DFFHQx4_ASAP7_75t_L
opt

set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell $port_buffer"
puts $constraints "set_load 3.898"
close $constraints

abc {*}$liberty {*}$dont_use -constr $out/abc.constr -D $period \
    -script "+strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c"

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# Only the top's ports get buffers, as in the flat netlist, where a
# connection between two submodules is a plain wire.
insbuf -buf $port_buffer A Y $design

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------

tee -o $out/unit_check.txt check -mapped
tee -o $out/unit_stat.txt stat {*}$liberty -liberty [lindex $sram_libs 0] -liberty [lindex $sram_libs 1] -top $design
write_json $out/unit_netlist.json
