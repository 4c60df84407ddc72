# The kit's resistance of each cut layer
# The platform's wire values, sourced into the database by the first stages, give every via 2 ohms where
# the kit gives 20, and sign-off extracts with the kit's. On run spare-ties the flow read a 1.6 mm clock
# net with 74 vias at 857 ohms and sign-off at 2,198 (run record Area at the port hold repair).
proc kit_cut_resistances {} {
    global tech_lef
    set in [open $tech_lef]
    set layer ""
    set cut 0
    set found {}
    while {[gets $in line] >= 0} {
        if {[regexp {^LAYER\s+(\S+)} $line -> layer]} {
            set cut 0
        } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
            set cut 0
        } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$cut && [regexp {^\s*RESISTANCE\s+([\d.]+)\s*;} $line -> ohms]} {
            dict set found $layer $ohms
        }
    }
    close $in
    if {![dict size $found]} {
        error "no cut layer resistance in $tech_lef"
    }
    return $found
}

# the kit's resistance of each routing layer at its default width, in ohms a micron
proc kit_wire_resistances {} {
    global tech_lef
    set in [open $tech_lef]
    set layer ""
    set routing 0
    set found {}
    set width ""
    while {[gets $in line] >= 0} {
        if {[regexp {^LAYER\s+(\S+)} $line -> layer]} {
            set routing 0
            set width ""
        } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
            set routing 0
        } elseif {[regexp {^\s*TYPE\s+ROUTING\s*;} $line]} {
            set routing 1
        } elseif {$routing && [regexp {^\s*WIDTH\s+([\d.]+)\s*;} $line -> width]} {
        } elseif {$routing && $width ne "" && [regexp {^\s*RESISTANCE\s+RPERSQ\s+([\d.]+)\s*;} $line -> sheet]} {
            dict set found $layer [expr {$sheet / $width}]
        }
    }
    close $in
    if {![dict size $found]} {
        error "no routing layer resistance in $tech_lef"
    }
    return $found
}
