foreach corner $corners {
    read_liberty -corner $corner $::env(SLICE_VIEWS)/mre_slice_$corner.lib
}
source eco/lockup.tcl
