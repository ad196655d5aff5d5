# laypnr's own settings, read once the libraries are loaded

# with PNR_AIM=1, timing and repairs read as laypnr foretells sign-off: a factor on data and coupling between wires
if {[info exists ::env(PNR_AIM)] && $::env(PNR_AIM)} {
    proc after_constraints {} {
        set_signoff_aim
    }
}
