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

# A leaf whose clock pins come out slower than the aim on extracted wires goes up one size at a time.
proc enlarge_slow_leaves {} {
    global clock_leaf_slew
    set larger {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
    set enlarged {}
    foreach leaf [register_leaves] {
        while {[leaf_slew $leaf] > $clock_leaf_slew && [dict exists $larger [[$leaf getMaster] getName]]} {
            $leaf swapMaster [[ord::get_db] findMaster [dict get $larger [[$leaf getMaster] getName]]]
            dict set enlarged [$leaf getName] 1
        }
    }
    return [dict size $enlarged]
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
