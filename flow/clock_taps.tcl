proc register_clock_mean {} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro] || [get_property $cell ref_name] eq "sg13g2_slgcp_1"} continue
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || $arrival < 0} continue
        set sum [expr {$sum + $arrival}]
        incr count
    }
    expr {$sum / $count}
}

# leaf buffers of the register tree, and the worst slew at the clock pins of one
proc register_leaves {} {
    set leaves {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clkbuf_leaf_* [$inst getName]]} continue
        set registers 1
        foreach iterm [[[$inst findITerm X] getNet] getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getInst] findITerm SCD] eq "NULL"} {
                set registers 0
            }
        }
        if {$registers} {
            lappend leaves $inst
        }
    }
    return $leaves
}

proc leaf_slew {leaf} {
    set worst 0.0
    foreach iterm [[[$leaf findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set worst [expr {max($worst, [get_property [get_pins [pin_name $iterm]] slew_max])}]
        }
    }
    return $worst
}

# the clock gate, or the clock port, whose branch a clock cell hangs in
proc clock_branch {inst} {
    while {[set driver [driver_of [[$inst findITerm A] getNet]]] ne ""} {
        if {[[$driver getMaster] getName] eq "sg13g2_slgcp_1"} {
            return [$driver getName]
        }
        set inst $driver
    }
    return clk
}

proc leaf_arrivals {leaf} {
    set arrivals {}
    foreach iterm [[[$leaf findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend arrivals [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
        }
    }
    list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]
}

# leaf sizing
# Every leaf steps one size at a time, and a step is kept only while its registers stay inside the window
# that its branch had before, widened to the branch spread: a smaller leaf no later than the window's end,
# as long as the slew at its clock pins stays within the aim, and a larger one, for a slew over the aim,
# no earlier than its start. The branch balance then moves whole branches. update holds the two scripts
# that open and close a change of the wires and bring their parasitics up to date.
proc size_leaves {direction aim update} {
    global clock_leaf_sizes clock_branch_spread
    lassign $update open close
    set leaves [register_leaves]
    set bounds {}
    set branch_of {}
    foreach leaf $leaves {
        lassign [leaf_arrivals $leaf] early late
        set branch [clock_branch $leaf]
        dict set branch_of $leaf $branch
        if {[dict exists $bounds $branch]} {
            lassign [dict get $bounds $branch] branch_early branch_late
            set early [expr {min($early, $branch_early)}]
            set late [expr {max($late, $branch_late)}]
        }
        dict set bounds $branch [list $early $late]
    }
    dict for {branch window} $bounds {
        lassign $window early late
        dict set bounds $branch [list [expr {min($early, $late - $clock_branch_spread)}] \
            [expr {max($late, $early + $clock_branch_spread)}]]
    }
    if {$direction eq "larger"} {
        set step 1
        set leaves [lmap leaf $leaves { expr {[leaf_slew $leaf] > $aim ? $leaf : [continue]} }]
    } else {
        # A leaf on a long net keeps the drive that the net was given.
        set step -1
        set leaves [lmap leaf $leaves { expr {[[[$leaf findITerm X] getNet] getNonDefaultRule] eq "NULL" ? $leaf : [continue]} }]
    }

    set resized {}
    set held {}
    while {[llength $leaves]} {
        uplevel #0 $open
        set tried {}
        foreach leaf $leaves {
            set master [[$leaf getMaster] getName]
            set index [expr {[lsearch -exact $clock_leaf_sizes $master] + $step}]
            if {$index < 0 || $index >= [llength $clock_leaf_sizes]} {
                if {$direction eq "larger"} {
                    dict set held [$leaf getName] 1
                }
                continue
            }
            $leaf swapMaster [[ord::get_db] findMaster [lindex $clock_leaf_sizes $index]]
            lappend tried [list $leaf $master]
        }
        uplevel #0 $close
        set leaves {}
        uplevel #0 $open
        foreach entry $tried {
            lassign $entry leaf master
            lassign [dict get $bounds [dict get $branch_of $leaf]] branch_early branch_late
            lassign [leaf_arrivals $leaf] early late
            set slew [leaf_slew $leaf]
            if {$direction eq "larger"} {
                set keep [expr {$early >= $branch_early}]
                set again [expr {$slew > $aim}]
            } else {
                set keep [expr {$slew <= $aim && $late <= $branch_late}]
                set again 1
            }
            if {!$keep} {
                $leaf swapMaster [[ord::get_db] findMaster $master]
                if {$direction eq "larger"} {
                    dict set held [$leaf getName] 1
                }
                continue
            }
            dict set resized [$leaf getName] [[$leaf getMaster] getName]
            if {$again} {
                lappend leaves $leaf
            } elseif {$direction eq "larger"} {
                dict unset held [$leaf getName]
            }
        }
        uplevel #0 $close
    }
    list $resized [dict keys $held]
}

# outputs of the clock buffers and gates that a clock net drives
proc clock_stage_outputs {net} {
    set outputs {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            lappend outputs [$inst findITerm X]
        } elseif {$master eq "sg13g2_slgcp_1"} {
            lappend outputs [$inst findITerm GCLK]
        }
    }
    return $outputs
}

# every net of the clock network, the leaves' nets among them
proc clock_network_nets {} {
    set found {}
    set queue [list [[[ord::get_db_block] findBTerm clk] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        lappend found $net
        foreach output [clock_stage_outputs $net] {
            if {[$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
            }
        }
    }
    return $found
}

# clock nets above the leaves: each net of the clock network that drives a clock buffer or gate
proc clock_nets_above_leaves {} {
    lmap net [clock_network_nets] { expr {[llength [clock_stage_outputs $net]] ? $net : [continue]} }
}

# cells of the clock network: its buffers, leaves among them, and its gates
proc clock_cells {} {
    set cells {}
    foreach net [clock_nets_above_leaves] {
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {[string match sg13g2_buf_* $master] || $master eq "sg13g2_slgcp_1"} {
                dict set cells [$iterm getInst] 1
            }
        }
    }
    dict keys $cells
}

# master, place, orientation and clock pin nets of every cell of the clock network, and the place and
# clock net of every register; a gate's enables are data, which hold repair may buffer
proc clock_snapshot {} {
    set cells {}
    foreach cell [clock_cells] {
        set nets {}
        foreach iterm [$cell getITerms] {
            if {[[$iterm getMTerm] getName] in {GATE SCE} || [$iterm getSigType] in {POWER GROUND}} continue
            lappend nets [[$iterm getMTerm] getName]=[expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
        }
        dict set cells [$cell getName] [list [[$cell getMaster] getName] [$cell getLocation] [$cell getOrient] $nets]
    }
    foreach inst [[ord::get_db_block] getInsts] {
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} continue
        dict set cells [$inst getName] [list register [$inst getLocation] [$inst getOrient] \
            [list CLK=[expr {[$clock getNet] eq "NULL" ? "" : [[$clock getNet] getName]}]]]
    }
    return $cells
}

proc clock_sinks {} {
    lmap inst [[ord::get_db_block] getInsts] {
        expr {[$inst findITerm CLK] ne "NULL" && [[$inst getMaster] getName] ne "sg13g2_slgcp_1" ? $inst : [continue]}
    }
}

# every difference from a snapshot, one line each; an error names the count
proc check_clock_network {before tag} {
    set block [ord::get_db_block]
    set now [clock_snapshot]
    set changes {}
    dict for {name was} $before {
        if {[$block findInst $name] eq "NULL"} {
            lappend changes "$name removed"
        } elseif {![dict exists $now $name]} {
            lappend changes "$name left the clock network"
        } elseif {[dict get $now $name] ne $was} {
            set kind [expr {[lindex $was 0] eq "register" ? "register" : "clock cell"}]
            foreach what {master place orientation "pin nets"} old $was new [dict get $now $name] {
                if {$old ne $new} {
                    lappend changes "$kind $what changed: $name $old -> $new"
                }
            }
        }
    }
    dict for {name is} $now {
        if {![dict exists $before $name]} {
            lappend changes "$name added"
        }
    }
    foreach change $changes {
        puts "clock network: $tag: $change"
    }
    if {[llength $changes]} {
        error "clock network: $tag: [llength $changes] changes of clock cells or registers"
    }
    puts "clock network: $tag: [dict size $before] clock cells and registers unchanged"
}

proc output_arrival {inst} {
    set pin [expr {[$inst findITerm X] ne "NULL" ? "X" : "GCLK"}]
    get_property [get_pins [$inst getName]/$pin] arrival_max_rise
}

# memory taps
# Each memory's tap buffer hangs from one stage of the ladder that ends its pair's trunk. The retune puts
# every tap on the stage that lands its clock pin nearest the lead ahead of the register mean, by the
# arrivals that the timer has now. A tap that changes stage is replaced by a new cell beside its memory,
# so that on a routed block both nets of the change lose their wires and are routed again.
proc retune_memory_taps {} {
    global memory_clock_lead
    set block [ord::get_db_block]
    set target [expr {[register_clock_mean] - $memory_clock_lead}]
    set moved 0
    set memories [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
    foreach memory $memories {
        set name [$memory getName]
        set clock_net [[$memory findITerm A_CLK] getNet]
        set tap [driver_of $clock_net]
        set stage [driver_of [[$tap findITerm A] getNet]]
        if {![regexp {^(.*_ladder_)\d+$} [$stage getName] -> ladder]} {
            error "the clock tap of $name hangs from [$stage getName], not from a ladder"
        }

        # Tap buffer and wire keep their delay whatever stage drives them.
        set landed [get_property [get_pins $name/A_CLK] arrival_max_rise]
        set behind [expr {$landed - [output_arrival $stage]}]
        set best $stage
        for {set index 0} {[set candidate [$block findInst $ladder$index]] ne "NULL"} {incr index} {
            set error [expr {abs([output_arrival $candidate] + $behind - $target)}]
            if {$error < abs([output_arrival $best] + $behind - $target)} {
                set best $candidate
            }
        }
        if {$best eq $stage} {
            puts [format "clock taps: %s stays on %s, clock at %.3f ns, %.3f ns ahead" $name [$stage getName] \
                $landed [expr {$target + $memory_clock_lead - $landed}]]
            continue
        }

        set master [$tap getMaster]
        set orient [$tap getOrient]
        lassign [$tap getLocation] x y
        set nets [list $clock_net [[$stage findITerm X] getNet] [[$best findITerm X] getNet]]
        foreach net $nets {
            $net setDoNotTouch 0
        }
        $tap setDoNotTouch 0
        odb::dbInst_destroy $tap
        regexp {_(\d+)$} [$best getName] -> index
        set tap [odb::dbInst_create $block $master "[string map {. _} $name]_clock_tap_$index"]
        [$tap findITerm A] connect [lindex $nets 2]
        [$tap findITerm X] connect $clock_net
        $tap setOrient $orient
        $tap setLocation $x $y
        $tap setPlacementStatus PLACED
        $tap setDoNotTouch 1
        foreach net $nets {
            $net setDoNotTouch 1
        }
        incr moved
        puts [format "clock taps: %s moves to %s, clock due at %.3f ns, %.3f ns ahead" $name [$best getName] \
            [expr {[output_arrival $best] + $behind}] [expr {$target + $memory_clock_lead - [output_arrival $best] - $behind}]]
    }
    return $moved
}
