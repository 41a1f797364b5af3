# Constraints of one mode as the timer reads them on the final layout

foreach library $::env(VIEWS_LIBS) {
    read_liberty $library
}
read_db $::env(VIEWS_DB)
read_sdc $::env(VIEWS_CONSTRAINTS)
write_sdc $::env(VIEWS_SDC)

# Copy for the timing models
# write_timing_model counts a clock port's driving cell into every arc of that clock, so the
# copy leaves out the set_driving_cell lines of the clock ports. Data inputs keep theirs.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

set written [open $::env(VIEWS_SDC)]
set lines [split [read $written] "\n"]
close $written

set kept {}
set dropped {}
foreach line $lines {
    if {[regexp {^set_driving_cell .*\[get_ports \{([^\}]*)\}\]} $line -> ports]} {
        set clocks {}
        foreach port $ports {
            if {$port in $clock_ports} {
                lappend clocks $port
            }
        }
        if {[llength $clocks] && [llength $clocks] < [llength $ports]} {
            error "views: a clock port shares a set_driving_cell line with other ports: $line"
        }
        if {[llength $clocks]} {
            lappend dropped {*}$clocks
            continue
        }
    }
    lappend kept $line
}

# Every clock that enters at a port must have lost its driving cell.
set clock_inputs {}
foreach name $clock_ports {
    if {[get_ports -quiet $name] ne ""} {
        lappend clock_inputs $name
    }
}
if {[lsort -unique $dropped] ne [lsort -unique $clock_inputs]} {
    error "views: driving cells left out of {[lsort -unique $dropped]}, clock ports are {[lsort -unique $clock_inputs]}"
}
puts "driving cells left out for the timing models: [lsort -unique $dropped]"

set model [open $::env(VIEWS_MODEL_SDC) w]
puts -nonewline $model [join $kept "\n"]
close $model
