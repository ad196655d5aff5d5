set platform $::env(PLATFORM_DIR)
set macros $::env(MACROS)
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow fast"}]

# layers and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}

# SS, FF and TT, three thresholds each; the macros have a typical view only, which serves every corner
define_corners {*}$corners
set libraries $platform/lib/NLDM
foreach corner $corners {
    set process [dict get {slow SS fast FF typical TT} $corner]
    foreach vt {RVT LVT SLVT} {
        read_liberty -corner $corner $libraries/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
        read_liberty -corner $corner $libraries/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
        read_liberty -corner $corner $libraries/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
        read_liberty -corner $corner $libraries/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
        read_liberty -corner $corner $libraries/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    }
    foreach macro $macros {
        read_liberty -corner $corner $libraries/$macro.lib
    }
}
