# ============================================================================
# synth.tcl    Yosys synthesis of one level at SS
# ============================================================================

yosys -import
source flow/platform.tcl

set design   $::env(DESIGN)
set out      $::env(OUT)
set period   $::env(CLOCK_PERIOD_PS)
set seq_lib  [lindex [cell_libs SS LVT] end]

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------

foreach lib [concat [cell_libs SS LVT] $sram_libs] {
    read_liberty -lib $lib
}

# Hardened blocks keep their ports and lose their contents
set hardened {}
foreach module [split [string trim $::env(BLACKBOXES)]] {
    lappend hardened --blackboxed-module $module
}

read_slang --top $design {*}$hardened {*}$::env(SYNTH_FILES)
hierarchy -check -top $design

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

synth -top $design -flatten -noabc
opt -purge

# Registers are named after their outputs so that equivalence can pair them
splitnets
yosys rename -wire t:*DFF*

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

dfflibmap -liberty $seq_lib -dont_use DFFHQx4_ASAP7_75t_L
opt

set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell $port_buffer"
puts $constraints "set_load 3.898"
close $constraints

set dont_use {}
foreach pattern $dont_use_cells {
    lappend dont_use -dont_use $pattern
}
set liberty {}
foreach lib [cell_libs SS LVT] {
    lappend liberty -liberty $lib
}

# The script maps for delay, because the forward add-compare-select loop fills
# most of the period.
abc {*}$liberty {*}$dont_use -constr $out/abc.constr -D $period \
    -script "+strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c"

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf $port_buffer A Y

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------

# A hardened block is placed by its name alone, since OpenSTA reads no
# parameters on an instance.
foreach module [split [string trim $::env(BLACKBOXES)]] {
    set cells [tee -q -s result.string dump t:$module]
    set names {}
    foreach {match name} [regexp -all -inline {parameter \\(\S+)} $cells] {
        lappend names $name
    }
    foreach name [lsort -unique $names] {
        setparam -unset $name t:$module
    }
}

tee -o $out/synth_check.txt check -mapped
tee -o $out/synth_stat.txt stat {*}$liberty -liberty [lindex $sram_libs 0] -liberty [lindex $sram_libs 1]
write_verilog -noattr -noexpr -nohex -nodec $out/synth_partial.v
