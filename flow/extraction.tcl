# The kit's resistance of each cut layer
# The platform's wire values, sourced into the database by the first stages, give every via 2 ohms where
# the kit gives 20, and sign-off extracts with the kit's. On run spare-ties the flow read a 1.6 mm clock
# net with 74 vias at 857 ohms and sign-off at 2,198 (run record Area at the port hold repair).
proc kit_cut_resistances {} {
    global tech_lef
    set in [open $tech_lef]
    set layer ""
    set cut 0
    set found 0
    while {[gets $in line] >= 0} {
        if {[regexp {^LAYER\s+(\S+)} $line -> layer]} {
            set cut 0
        } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$cut && [regexp {^\s*RESISTANCE\s+([\d.]+)\s*;} $line -> ohms]} {
            [[ord::get_db_tech] findLayer $layer] setResistance $ohms
            incr found
        }
    }
    close $in
    if {!$found} {
        error "no cut layer resistance in $tech_lef"
    }
}
