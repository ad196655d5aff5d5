source flow/handoff/load.tcl
read_spef $::env(SPEF)
set ::clock_tree_built 1
source $::env(SDC)
set raw $::env(OUT).raw
write_sdc -no_timestamp -digits 6 $raw

# A port budget that counts from a register's clock pin becomes a number at this corner: the pin's clock arrival
# is added to an input delay and taken from an output delay. Max delays take the late arrival and min delays the
# early one, for outputs too, which is what the timer does with a reference pin.
proc clock_arrival {pin side} {
    set late [get_property [get_pins $pin] arrival_max_rise]
    set early [get_property [get_pins $pin] arrival_min_rise]
    expr {$side eq "max" ? $late : $early}
}

set source [open $raw r]
set sink [open $::env(OUT) w]
puts $sink "set_units -time ps -capacitance fF"
foreach clock [all_clocks] {
    set name [get_name $clock]
    puts $sink [format "# %s arrives at its registers %.1f ps after the pin on the mean" $name [mean_clock_arrival $name]]
}
while {[gets $source line] >= 0} {
    if {[regexp {^(set_(input|output)_delay) (\S+) (.*) -(min|max) -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
            $line -> command kind delay clock side pin ports]} {
        set arrival [clock_arrival $pin $side]
        set delay [expr {$kind eq "input" ? $delay + $arrival : $delay - $arrival}]
        set line [format "%s %.3f %s -%s -add_delay %s" $command $delay $clock $side $ports]
    }
    if {[string match "#*" $line]} continue
    if {[regexp {reference_pin|^source } $line]} {
        error "left unconverted: $line"
    }
    puts $sink $line
}
close $source
close $sink
file delete $raw
