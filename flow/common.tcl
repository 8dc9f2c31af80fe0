# KIT
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef]

# LIBRARIES
# LVT carries the design and SLVT is taken where timing needs it, so both flavours are read at every corner.
# The RTL's clock gates are RVT cells, and the RVT sequential library is read for them alone.
set flavours {LVT SLVT}

proc corner_libs {corner} {
    global lib_dir flavours
    set files {}
    foreach flavour $flavours {
        lappend files \
            $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib \
            $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib
    return $files
}

# CELLS KEPT OUT
# Scan flip-flops and clock gates are placed on purpose, never by synthesis or repair. DFFHQx4 and the set/reset
# flip-flops have no scan twin, and latches are never wanted. The smallest drive strengths crowd the pins, and
# RVT serves the clock gates alone.
set dont_use {
    *_ASAP7_75t_R
    *x1p*_ASAP7_75t_*
    *xp*_ASAP7_75t_*
    SDF*
    ICG*
    DFFHQx4_*
    DFFLQx4_*
    DFFASRHQN*
    DHLx*
    DLLx*
}

set tap_cell TAPCELL_ASAP7_75t_L
set tie_low {TIELOx1_ASAP7_75t_L L}
set tie_high {TIEHIx1_ASAP7_75t_L H}

# WIRES
set rc_script $platform/setRC.tcl
