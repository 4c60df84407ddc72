source [file dirname [info script]]/common.tcl

# Every object query of the constraints must find something; a query that finds nothing is recorded
# here instead of passing as a warning.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query ::ci_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [uplevel 1 [list ::ci_QUERY {*}$args]]
        if {![llength $found] && "-quiet" ni $args} {
            lappend ::unmatched "QUERY $args"
        }
        return $found
    }]
}

read_db $build/6_placed.odb
read_libraries
if {[info exists ::env(CHECK_CASE)]} {
    source $::env(CHECK_CASE)
}
read_sdc $::env(FLOW_SDC)
source $kit_platform/setRC.tcl
estimate_parasitics -placement
set block [ord::get_db_block]
set failures {}

proc verdict {name problems} {
    if {![llength $problems]} {
        puts "PASS $name"
        return
    }
    puts "FAIL $name: [llength $problems] found"
    foreach problem [lrange $problems 0 9] {
        puts "    $problem"
    }
    lappend ::failures $name
}

# constraints
verdict sdc_matches $unmatched
with_output_to_variable setup_report {
    check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -loops -multiple_clock -generated_clocks
}

set lines [lsearch -all -inline -not [split [string trim $setup_report] "\n"] ""]
verdict constrained $lines

# macros
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set problems {}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "$name lies outside the core"
    }
    if {[$inst getOrient] ni {R0 MX}} {
        lappend problems "$name is turned [$inst getOrient]"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend problems "$name is off the manufacturing grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend problems "$name is not fixed"
    }
    foreach other $macros {
        set near [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax]
                && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
            lappend problems "$name overlaps [$other getName]"
        }
    }
}
verdict macro_placement $problems

# standard cells in legal rows
verdict cell_placement [expr {[catch {check_placement} message] ? [list $message] : {}}]

# supplies
set problems {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        lappend problems "no net $net_name"
    } elseif {[catch {check_power_grid -net $net_name} message] || !$message} {
        lappend problems "$net_name is not in one piece"
    }
}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend problems "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
        }
    }
}
verdict supplies $problems

# port buffers
# Each port that switches meets a single buffer inside. The clock waits for its tree, an output that a
# tie cell drives does not switch, and an input that nothing reads needs none.
set problems {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] eq "clk"} continue
    if {$net eq "NULL"} {
        lappend problems "[$bterm getName] is not connected"
        continue
    }
    set cells [lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] getName }]
    if {[$bterm getIoType] eq "OUTPUT" && [llength $cells] == 1 && [string match sg13g2_tie* [lindex $cells 0]]} continue
    if {[$bterm getIoType] eq "INPUT" && ![llength $cells]} continue
    if {[llength $cells] != 1 || ![string match sg13g2_buf_* [lindex $cells 0]]} {
        lappend problems "[$bterm getName] meets $cells"
    }
}
verdict port_buffers $problems

if {[llength $failures]} {
    puts "checks failed: $failures"
    exit 1
}
