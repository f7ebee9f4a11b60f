# ============================================================================
# platform.tcl    ASAP7 views, corners and cell restrictions
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7

# ----------------------------------------------------------------------------
# Technology and standard cells
# ----------------------------------------------------------------------------

set tech_lef  $platform_dir/lef/asap7_tech_1x_201209.lef
set flavours  {LVT SLVT}

set cell_lefs {}
foreach flavour $flavours {
    set tag [string map {VT {}} $flavour]
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

# Liberty of every cell family for one corner (SS, TT or FF)
proc cell_libs {corner {kinds {}}} {
    if {$kinds eq ""} { set kinds $::flavours }
    set files {}
    foreach flavour $kinds {
        foreach family {AO INVBUF OA SIMPLE SEQ} {
            set found [glob -nocomplain $::platform_dir/lib/NLDM/asap7sc7p5t_${family}_${flavour}_${corner}_nldm_2*.lib*]
            if {[llength $found] != 1} { error "no single $family $flavour $corner library: $found" }
            lappend files [lindex $found 0]
        }
    }
    return $files
}

# ----------------------------------------------------------------------------
# Memories (typical views only)
# ----------------------------------------------------------------------------

set sram_masters {fakeram7_64x256 fakeregfile_128x64}
set sram_lefs    {}
set sram_libs    {}
foreach master $sram_masters {
    lappend sram_lefs $platform_dir/lef/$master.lef
    lappend sram_libs $platform_dir/lib/NLDM/$master.lib
}

# ----------------------------------------------------------------------------
# Cell restrictions
# ----------------------------------------------------------------------------

# The fractional drives crowd M1 pin access. DFFHQx4 has no scan twin, so
# synthesis must map to DFFHQN, which the scan swap turns into SDFH.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ*_ASAP7* SDF*_ASAP7* ICG*_ASAP7*}

# The kit's delay cells match the *xp* pattern but keep their pins at the
# cell edges, as BUFx2 does, so hold repair alone may use them.
set hold_cells {HB*xp67_ASAP7_75t_L}

set site_name     asap7sc7p5t
set tap_master    TAPCELL_ASAP7_75t_L
set tie_high      {TIEHIx1_ASAP7_75t_L H}
set tie_low       {TIELOx1_ASAP7_75t_L L}
set port_buffer   BUFx2_ASAP7_75t_L
