set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
}
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# cells, macros and pins; the grid and the switch bus bands would hide them
set resolution 0.1
if {[info exists ::env(RESOLUTION)]} { set resolution $::env(RESOLUTION) }
save_image -resolution $resolution \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Blockages/Routing false} \
    $::env(IMAGE)
