# late subtrees
# The builder delays some subtrees to balance them on estimated wires, and a long routed wire behind such
# a delay makes the whole subtree late. The topmost buffer whose registers all arrive later than the
# register mean by more than the tolerance is hung from another buffer of the same gated branch, the one
# whose arrival, with the wire to it, lands the subtree nearest the mean. Its cell is replaced, so that
# both nets of the change lose their wires and are routed again.
proc clock_sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]] && [[$inst findITerm X] getNet] ne "NULL"} {
            lappend found {*}[clock_sinks [[$inst findITerm X] getNet]]
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm SCD] ne "NULL"} {
            lappend found [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
        }
    }
    return $found
}

proc branch_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]] && [[$inst findITerm X] getNet] ne "NULL"} {
            lappend found $inst {*}[branch_buffers [[$inst findITerm X] getNet]]
        }
    }
    return $found
}

proc rehook_late_subtrees {} {
    global late_subtree_tolerance clock_wire_delay_per_um rehook_reach
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set mean [register_clock_mean]

    # each gated branch starts at a clock gate's output, the free branch at the clock port
    set roots {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
            lappend roots [[$inst findITerm GCLK] getNet]
        }
    }
    lappend roots [[$block findBTerm clk] getNet]

    set moved 0
    set gone {}
    foreach root $roots {
        set buffers [branch_buffers $root]
        set subtree {}
        foreach buffer $buffers {
            set arrivals [clock_sinks [[$buffer findITerm X] getNet]]
            if {[llength $arrivals]} {
                dict set subtree $buffer [list [tcl::mathfunc::min {*}$arrivals] \
                    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
            }
        }
        foreach buffer $buffers {
            if {![dict exists $subtree $buffer] || [dict exists $gone $buffer]} continue
            lassign [dict get $subtree $buffer] earliest average
            set driver [driver_of [[$buffer findITerm A] getNet]]
            if {$driver eq "" || $earliest - $mean <= $late_subtree_tolerance || [moved_above $buffer]} continue

            # delay from the driver's output to the registers, without the old wire
            lassign [$buffer getLocation] x y
            set own [branch_buffers [[$buffer findITerm X] getNet]]
            set reach [expr {[distance $driver $x $y] / double($dbu)}]
            set behind [expr {$average - [output_arrival $driver] - $reach * $clock_wire_delay_per_um}]
            set best ""
            foreach candidate $buffers {
                if {$candidate in [list $buffer $driver] || $candidate in $own || [dict exists $gone $candidate]
                        || [$candidate isDoNotTouch] || ![regexp {_(8|16)$} [[$candidate getMaster] getName]]} continue
                set net [[$candidate findITerm X] getNet]
                if {[$net isDoNotTouch]} continue
                if {[llength [$net getITerms]] > 8} continue
                set reach [expr {[distance $candidate $x $y] / double($dbu)}]
                if {$reach > $rehook_reach} continue
                set landing [expr {[output_arrival $candidate] + $reach * $clock_wire_delay_per_um + $behind}]
                if {$best eq "" || abs($landing - $mean) < abs([lindex $best 1] - $mean)} {
                    set best [list $candidate $landing $net]
                }
            }
            if {$best eq "" || abs([lindex $best 1] - $mean) >= $average - $mean} {
                puts [format "clock subtrees: %s stays, registers %.3f ns behind the mean" [$buffer getName] [expr {$average - $mean}]]
                continue
            }
            lassign $best candidate landing net
            set master [$buffer getMaster]
            set orient [$buffer getOrient]
            set output [[$buffer findITerm X] getNet]
            set input [[$buffer findITerm A] getNet]
            foreach changed [list $output $input $net] {
                $changed setDoNotTouch 0
            }
            $buffer setDoNotTouch 0
            set name [$buffer getName]
            dict set gone $buffer 1
            odb::dbInst_destroy $buffer
            set buffer [odb::dbInst_create $block $master ${name}_rehooked]
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $output
            $buffer setOrient $orient
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            incr moved
            puts [format "clock subtrees: %s moves to %s, registers due %.3f ns behind the mean, were %.3f" \
                $name [$candidate getName] [expr {$landing - $mean}] [expr {$average - $mean}]]
        }
    }
    return $moved
}

proc distance {inst x y} {
    lassign [$inst getLocation] inst_x inst_y
    expr {abs($inst_x - $x) + abs($inst_y - $y)}
}

# whether a buffer above this one in its branch has already been hung elsewhere
proc moved_above {buffer} {
    set net [[$buffer findITerm A] getNet]
    while {[set driver [driver_of $net]] ne ""} {
        if {[string match *_rehooked [$driver getName]]} {
            return 1
        }
        if {[$driver findITerm A] eq "NULL"} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}
