# pins by name, and the rest of the macro in order; the generator's line is left out
proc read_abstract {path} {
    set file [open $path r]
    set pins {}
    set rest {}
    set pin ""
    while {[gets $file line] >= 0} {
        if {[string match "# generated-by:*" $line]} continue
        if {$pin eq "" && [regexp {^  PIN (\S+)$} $line -> pin]} {
            dict set pins $pin $line\n
            continue
        }
        if {$pin ne ""} {
            dict append pins $pin $line\n
            if {$line eq "  END $pin"} { set pin "" }
            continue
        }
        append rest $line\n
    }
    close $file
    list $pins $rest
}

lassign [read_abstract $::env(VIEW)] view_pins view_rest
lassign [read_abstract $::env(ABSTRACT)] pins rest
set apart {}
foreach pin [lsort -unique [concat [dict keys $view_pins] [dict keys $pins]]] {
    if {![dict exists $view_pins $pin] || ![dict exists $pins $pin] || [dict get $view_pins $pin] ne [dict get $pins $pin]} {
        lappend apart $pin
    }
}
if {[llength $apart]} {
    error "[llength $apart] pins differ between $::env(VIEW) and the final DEF's abstract, first [lindex $apart 0]"
}
if {$view_rest ne $rest} {
    error "size, obstructions or header of $::env(VIEW) differ from the final DEF's abstract"
}
regexp {SIZE ([0-9.]+) BY ([0-9.]+) ;} $view_rest -> width height
if {![regexp "LAYER M6 ;\n +RECT +0 0 $width $height ;" $view_rest]} {
    error "$::env(VIEW) does not block M6 over the whole outline"
}
puts "[dict size $pins] pins and the obstructions, M6 over all of $width x $height um, as in the final DEF"
