source flow/settings.tcl
set def $::env(MEASURE_DEF)
set spef $::env(MEASURE_SPEF)
set dump $::env(MEASURE_VCD_WORKLOAD)
set output $::env(MEASURE_BREAKDOWN)
set scope power_bench/bench/dut
set least_annotated 0.95

proc fail {message} {
    puts "FAIL power_breakdown: $message"
    exit 1
}

# layout at the typical corner
source [file dirname [info script]]/measure_layout.tcl
set parasitics [read_measured_layout $def $spef $::env(MEASURE_SDC) [list $dump]]
puts "power breakdown at the typical corner, layout $def, parasitics $parasitics"

set block [ord::get_db_block]
proc plain {name} {
    string map {\\ {}} $name
}

# clock network
# Buffers, inverters and gates reached from the clock port through buffers, inverters and gates. The
# buffers behind a gate belong to the gate's unit, those ahead of every gate to the clock trunk.
set clock_cells [dict create]
set clock_units [dict create]
proc clock_walk {net unit} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set name [plain [$inst getName]]
        set master [[$inst getMaster] getName]
        if {[dict exists $::clock_cells $name]} continue
        if {[string match sg13g2_slgcp_* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            dict set ::clock_cells $name gate
            set inner [named_unit $name]
            if {$inner eq ""} {
                set inner "top"
            }
        } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)} $master]} {
            dict set ::clock_cells $name tree
            set inner $unit
        } else {
            continue
        }
        dict set ::clock_units $name $inner
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                clock_walk [$output getNet] $inner
            }
        }
    }
}

# unit of each cell
# A register, gate or macro takes the RTL instance from its name: the top-level unit, and for the lanes
# the reconstruction below them. A cell that synthesis or the layout named takes the unit that most of
# the registers, macros and ports behind its outputs belong to.
proc named_unit {name} {
    set parts [split $name .]
    if {[llength $parts] < 2} {
        return ""
    }
    set unit [lindex $parts 0]
    if {[string match u_lane* $unit] && [lindex $parts 1] eq "u_recon" && [llength $parts] > 2} {
        append unit .u_recon
    }
    return $unit
}

set units [dict create]
proc unit_of {inst} {
    set name [plain [$inst getName]]
    if {[dict exists $::units $name]} {
        return [dict get $::units $name]
    }
    dict set ::units $name "(walking)"
    set unit [named_unit $name]
    if {$unit eq ""} {
        set votes [dict create]
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            set net [$output getNet]
            foreach bterm [$net getBTerms] {
                dict incr votes "ports"
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set reader [unit_of [$iterm getInst]]
                if {$reader ni {"" "(walking)"}} {
                    dict incr votes $reader
                }
            }
        }
        set best 0
        foreach {candidate count} $votes {
            if {$count > $best} {
                set unit $candidate
                set best $count
            }
        }
        if {$unit eq ""} {
            set unit "no reader"
        }
    }
    dict set ::units $name $unit
    return $unit
}

clock_walk [[$block findBTerm clk] getNet] "clock trunk"
if {![dict size $clock_cells]} {
    fail "no clock network found from the port clk"
}

# class of each cell
set flop_masters {}
set classes [dict create]
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getName]
    set name [plain [$inst getName]]
    if {[regexp {^sg13g2_fill_} $type]} continue
    if {[$master isBlock]} {
        set class "macro $name"
        lappend macros $name
    } elseif {[string match ${spare_prefix}* $name]} {
        set class "spare cells"
    } elseif {[regexp {^sg13g2_decap_} $type]} {
        set class "decap cells"
    } elseif {[dict exists $clock_cells $name]} {
        set class [expr {[dict get $clock_cells $name] eq "gate" ? "clock gates" : "clock tree buffers and inverters"}]
    } elseif {[regexp {^sg13g2_s?df} $type]} {
        set class "flops, other than the clock pin"
        lappend flops $name
    } elseif {[regexp {^sg13g2_tie(hi|lo)} $type]} {
        set class "tie cells"
    } elseif {[string match hold* $name]} {
        set class "hold buffers"
    } elseif {[regexp {^(rebuffer|fanout|max_cap|load_slew|input|output|remap|split|wire)\d+$} $name]} {
        set class "repair buffers"
    } elseif {[regexp {^reset_(tree|ports)_?\d+$} $name]} {
        set class "reset tree"
    } else {
        set class "combinational logic"
    }
    dict set classes $name $class
    set masters($name) $type
}
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {![dict exists $classes $name]} continue
    if {[dict exists $clock_cells $name]} {
        dict set units $name [dict get $clock_units $name]
    } else {
        unit_of $inst
    }
}

# activity of the workload run
read_vcd -scope $scope $dump
with_output_to_variable counts { report_activity_annotation }
set annotated 0
set all 0
foreach {origin count} $counts {
    if {![string is integer -strict $count]} {
        fail "cannot read the activity annotation: $counts"
    }
    incr all $count
    if {$origin eq "vcd"} {
        incr annotated $count
    }
}
if {!$all || double($annotated) / $all < $least_annotated} {
    fail "the workload run gives the activity of $annotated of $all pins, less than [expr {100 * $least_annotated}]%"
}

# power of every cell, in mW
proc instance_power {cells scratch} {
    report_power -instances $cells -digits 9 > $scratch
    set file [open $scratch]
    set report [read $file]
    close $file
    set power [dict create]
    foreach line [split $report \n] {
        if {![regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> internal switching leakage total name]} continue
        if {![string is double -strict $total]} continue
        dict set power [plain $name] [list [expr {1e3 * $internal}] [expr {1e3 * $switching}] [expr {1e3 * $leakage}]]
    }
    return $power
}
set power [instance_power [get_cells *] $output.cells]
foreach name [dict keys $classes] {
    if {![dict exists $power $name]} {
        fail "the power report has no line for $name"
    }
}
with_output_to_variable report { report_power -format json -digits 9 }
if {![regexp {"Total": \{[^\}]*"total": ([-+0-9.eE]+)} $report -> whole]} {
    fail "no total in the power report"
}
set whole [expr {1e3 * $whole}]

# flop clock pins: each flop's internal power with only its clock pin switching
set flop_cells {}
foreach cell [get_cells -filter "ref_name =~ sg13g2_sdf*" *] {
    if {![string match ${spare_prefix}* [get_full_name $cell]]} {
        lappend flop_cells $cell
    }
}
if {[llength $flop_cells] != [llength $flops]} {
    fail "[llength $flop_cells] scan flops in the timer, [llength $flops] flops in the layout"
}
set still {}
foreach pin [get_pins -of_objects $flop_cells] {
    if {[get_property $pin lib_pin_name] ne "CLK"} {
        lappend still $pin
    }
}
set_power_activity -pins $still -activity 0 -duty 0
set clock_pins [instance_power $flop_cells $output.clock_pins]

# table
set out [open $output w]
puts $out "cell\tmaster\tunit\tclass\tinternal\tswitching\tleakage"
set sum 0.0
foreach {name class} $classes {
    lassign [dict get $power $name] internal switching leakage
    set unit [dict get $units $name]
    if {$class eq "flops, other than the clock pin"} {
        set pin [lindex [dict get $clock_pins $name] 0]
        puts $out [join [list $name $masters($name) $unit "flop clock pins" $pin 0 0] \t]
        set internal [expr {$internal - $pin}]
    }
    puts $out [join [list $name $masters($name) $unit $class $internal $switching $leakage] \t]
    set sum [expr {$sum + [lindex [dict get $power $name] 0] + $switching + $leakage}]
}
close $out
if {abs($sum - $whole) > 0.001 * $whole} {
    fail [format "the cells add up to %.3f mW, the design to %.3f mW" $sum $whole]
}
puts [format "power_breakdown: %d cells, %d flops, %d clock network cells, %.3f mW in all" \
    [dict size $classes] [llength $flops] [dict size $clock_cells] $whole]
puts "PASS power_breakdown: $output"
