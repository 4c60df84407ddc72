source flow/common.tcl
source flow/scenes.tcl

set stage [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "14_final"}]
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "slow"}]
set rc [dict get {slow max fast min} $corner]
read_db $build/$stage.odb
foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
set clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $kit_platform/setRC.tcl

# the corner's scaled extraction; the nominal one or an estimate only for stages that have none
if {[file exists $build/${stage}_$rc.spef]} {
    read_spef $build/${stage}_$rc.spef
} elseif {[file exists $build/$stage.spef]} {
    read_spef $build/$stage.spef
} else {
    set_extraction_rules_file $kit_platform/rcx_patterns.rules
    estimate_parasitics -placement
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc latency {inst pin} {
    get_property [get_pins [$inst getName]/$pin] arrival_max_rise
}
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}
proc is_flop {inst} { expr {[$inst findITerm SCD] ne "NULL" && ![string match ${::spare_prefix}* [$inst getName]]} }
proc is_buffer {inst} { regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName] }

# registers behind each clock gate, through the tree's buffers
proc clock_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} continue
        if {[is_buffer $inst]} {
            lappend found {*}[clock_loads [[$inst findITerm X] getNet]]
        } elseif {[is_flop $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend found $inst
        }
    }
    return $found
}

# flops whose data input a net reaches through buffers alone
proc data_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} continue
        if {[is_buffer $inst]} {
            lappend found {*}[data_loads [[$inst findITerm X] getNet]]
        } elseif {[is_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
            lappend found $inst
        }
    }
    return $found
}

# groups
set groups {}
set grouped {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict lappend groups memories [list [$inst getName] [latency $inst A_CLK]]
    }
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK} || [$bterm getName] eq "clk"} continue
    set flops {}
    if {[$bterm getIoType] eq "INPUT"} {
        set flops [data_loads $net]
    } else {
        set driver [driver_of $net]
        while {$driver ne "" && [is_buffer [$driver getInst]]} {
            set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
        }
        if {$driver ne "" && [is_flop [$driver getInst]]} {
            lappend flops [$driver getInst]
        }
    }
    foreach flop $flops {
        if {![dict exists $grouped $flop]} {
            dict set grouped $flop 1
            dict lappend groups "port registers" [list [$flop getName] [latency $flop CLK]]
        }
    }
}
set gate_spread {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || [string match ${spare_prefix}* [$inst getName]]} continue
    set loads [clock_loads [[$inst findITerm GCLK] getNet]]
    if {![llength $loads]} continue
    set sum_x 0.0
    set sum_y 0.0
    foreach flop $loads {
        lassign [$flop getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        if {![dict exists $grouped $flop]} {
            dict set grouped $flop 1
            dict lappend groups "gated branches" [list [$flop getName] [latency $flop CLK]]
        }
    }
    lassign [$inst getLocation] x y
    set away [expr {(abs($x - $sum_x / [llength $loads]) + abs($y - $sum_y / [llength $loads])) / $dbu}]
    lappend gate_spread [list $away [$inst getName] [llength $loads]]
}
foreach inst [$block getInsts] {
    if {[is_flop $inst] && ![dict exists $grouped $inst]} {
        dict lappend groups "free registers" [list [$inst getName] [latency $inst CLK]]
    }
}
set unclocked_spares 0
foreach inst [$block getInsts] {
    if {[string match ${spare_prefix}* [$inst getName]] && [$inst findITerm SCD] ne "NULL"} {
        set value [latency $inst CLK]
        if {[string is double -strict $value] && $value >= 0} {
            dict lappend groups "spare flops" [list [$inst getName] $value]
        } else {
            incr unclocked_spares
        }
    }
}

# every register's arrival, for the comparison with the clock tree stage's estimates
if {[info exists ::env(CLOCK_ARRIVALS)]} {
    set out [open $::env(CLOCK_ARRIVALS) w]
    dict for {group entries} $groups {
        foreach entry $entries {
            puts $out [format "%s %s %.4f" [string map {" " _} $group] {*}$entry]
        }
    }
    close $out
}

# table
set all {}
foreach group {"free registers" "gated branches" "port registers"} {
    if {[dict exists $groups $group]} {
        lappend all {*}[lmap entry [dict get $groups $group] { lindex $entry 1 }]
    }
}
set leaf_mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
puts [format "%-16s %6s %8s %8s %8s %8s  (ns, %s corner, stage %s)" group pins min mean max skew $corner $stage]
foreach group {memories "port registers" "gated branches" "free registers"} {
    set values [lmap entry [dict get $groups $group] { lindex $entry 1 }]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts [format "%-16s %6d %8.3f %8.3f %8.3f %8.3f" $group [llength $values] $low \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $high [expr {$high - $low}]]
}
puts [format "registers        %6d %8.3f %8.3f %8.3f %8.3f" [llength $all] [tcl::mathfunc::min {*}$all] $leaf_mean \
    [tcl::mathfunc::max {*}$all] [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
if {[dict exists $groups "spare flops"]} {
    set values [lmap entry [dict get $groups "spare flops"] { lindex $entry 1 }]
    puts [format "spare flops      %6d %8.3f %8.3f %8.3f %8.3f" [llength $values] [tcl::mathfunc::min {*}$values] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values] \
        [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
    set with [concat $all $values]
    puts [format "with spare flops %6d %8.3f %8.3f %8.3f %8.3f" [llength $with] [tcl::mathfunc::min {*}$with] \
        [expr {[tcl::mathop::+ {*}$with] / [llength $with]}] [tcl::mathfunc::max {*}$with] \
        [expr {[tcl::mathfunc::max {*}$with] - [tcl::mathfunc::min {*}$with]}]]
}
if {$unclocked_spares} {
    puts "spare flops: $unclocked_spares with no clock arrival"
}
foreach entry [dict get $groups memories] {
    lassign $entry name value
    puts [format "memory %-36s %8.3f ns, %.3f ns ahead of the register mean" $name $value [expr {$leaf_mean - $value}]]
}
set gate_spread [lsort -real -index 0 $gate_spread]
puts [format "clock gates: %d, distance from their registers' centre median %.1f um, largest %.1f um (%s, %d registers)" \
    [llength $gate_spread] [lindex $gate_spread [expr {[llength $gate_spread] / 2}] 0] [lindex $gate_spread end 0] \
    [lindex $gate_spread end 1] [lindex $gate_spread end 2]]

# targets at the slow corner: registers and port registers within 0.25 ns, spare flops inside the
# register spread, memories 0.5 +/- 0.15 ns ahead of the register mean
if {$corner eq "slow"} {
    set misses {}
    set spread [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
    if {$spread > 0.25} {
        lappend misses [format "register spread %.3f ns over 0.25" $spread]
    }
    set values [lmap entry [dict get $groups "port registers"] { lindex $entry 1 }]
    set port_spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    if {$port_spread > 0.25} {
        lappend misses [format "port register spread %.3f ns over 0.25" $port_spread]
    }
    if {$unclocked_spares} {
        lappend misses "$unclocked_spares spare flops without a clock"
    }
    if {[dict exists $groups "spare flops"]} {
        set with [concat $all [lmap entry [dict get $groups "spare flops"] { lindex $entry 1 }]]
        set spare_spread [expr {[tcl::mathfunc::max {*}$with] - [tcl::mathfunc::min {*}$with]}]
        if {$spare_spread > 0.25} {
            lappend misses [format "spread with the spare flops %.3f ns over 0.25" $spare_spread]
        }
    }
    foreach entry [dict get $groups memories] {
        lassign $entry name value
        set ahead [expr {$leaf_mean - $value}]
        if {$ahead < 0.35 || $ahead > 0.65} {
            lappend misses [format "%s %.3f ns ahead, outside 0.5 +/- 0.15" $name $ahead]
        }
    }
    if {[llength $misses]} {
        puts "FAIL clock_report: [join $misses {; }]"
        exit 1
    }
    puts "PASS clock_report: registers within [format %.3f $spread] ns, port registers [format %.3f $port_spread] ns, memories 0.5 +/- 0.15 ns ahead"
}
