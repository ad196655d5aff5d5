set platform $::env(PLATFORM_DIR)
set macros $::env(MACROS)

# layers and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}

# slow corner, three thresholds; the macros have a typical view only
set libraries $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
    read_liberty $libraries/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $libraries/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $libraries/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $libraries/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $libraries/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro $macros {
    read_liberty $libraries/$macro.lib
}
