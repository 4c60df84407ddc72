source flow/settings.tcl
set limit 0.90
set netlist $::env(MEASURE_NETLIST)
set top $::env(MEASURE_TOP)

proc fail {message} {
    puts "FAIL gated_share: $message"
    exit 1
}

# netlist
foreach file [concat $::env(MEASURE_LIBS) [list $netlist]] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}
foreach lib $::env(MEASURE_LIBS) {
    read_liberty $lib
}
if {[catch {read_verilog $netlist; link_design $top} message]} {
    fail "$netlist does not link: $message"
}

# clock sources
# A clock net is followed back through buffers, inverters and clock gates until it reaches a port.
# Any other driver leaves the flop counted as ungated, and the driver is named.
proc driver {net} {
    foreach port [get_ports -quiet -of_objects $net] {
        if {[get_property $port direction] eq "input"} {
            return [list port [get_full_name $port]]
        }
    }
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "output"} {
            return [list pin $pin]
        }
    }
    return [list none ""]
}

proc trace {net} {
    set key [get_full_name $net]
    if {[info exists ::traced($key)]} {
        return $::traced($key)
    }
    lassign [driver $net] kind source
    if {$kind eq "port"} {
        set result [expr {$source eq "clk" ? {clk 0} : [list "port $source" 0]}]
    } elseif {$kind eq "none"} {
        set result {undriven 0}
    } else {
        set cell [get_cells -of_objects $source]
        set ref [get_property $cell ref_name]
        set output [get_property $source lib_pin_name]
        if {[string match sg13g2_slgcp_* $ref] && $output eq "GCLK"} {
            lassign [trace [get_nets -of_objects [get_pins [get_full_name $cell]/CLK]]] origin
            set result [list $origin 1]
        } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)} $ref]} {
            set result [trace [get_nets -of_objects [get_pins [get_full_name $cell]/A]]]
        } else {
            set result [list "$ref [get_full_name $cell]" 0]
        }
    }
    set ::traced($key) $result
    return $result
}

# flops
set total 0
set gated 0
set spares 0
set spares_gated 0
set ungated [dict create]
set strays [dict create]
foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set ref [get_property $cell ref_name]
    if {[string match sg13g2_slgcp_* $ref] || [string match RM_IHPSG13_* $ref]} continue
    set net [get_nets -quiet -of_objects $pin]
    lassign [expr {$net eq "" ? {undriven 0} : [trace $net]}] origin behind_gate
    if {[string match ${spare_prefix}* [get_full_name $cell]]} {
        incr spares
        if {$origin eq "clk" && $behind_gate} {
            incr spares_gated
        }
        continue
    }
    incr total
    if {$origin ne "clk"} {
        dict lappend strays $origin [get_full_name $cell]
    }
    if {$origin eq "clk" && $behind_gate} {
        incr gated
        continue
    }
    set name [string map {\\ {}} [get_full_name $cell]]
    set parts [split $name .]
    set unit [lindex $parts 0]
    if {[llength $parts] > 2 && [string match u_* [lindex $parts 1]]} {
        append unit .[lindex $parts 1]
    }
    dict incr ungated $unit
}
if {$total == 0} {
    fail "no flops in $netlist"
}

# report
set share [expr {double($gated) / $total}]
puts [format "gated share: %d of %d flops (%.1f%%) behind clock gates, netlist %s" $gated $total [expr {100 * $share}] $netlist]
puts [format "spare flops: %d, %d of them behind clock gates, left out; counted in they make the share %.1f%%" $spares \
    $spares_gated [expr {100.0 * ($gated + $spares_gated) / ($total + $spares)}]]
puts "ungated flops by unit:"
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $ungated] {
    puts [format "    %-28s %5d" $unit $count]
}
dict for {origin cells} $strays {
    puts [format "    %d flops clocked from %s, not from clk, such as %s" [llength $cells] $origin [lindex $cells 0]]
}
set problems {}
if {$share < $limit} {
    lappend problems [format "%.1f%% of flops behind clock gates, limit %.0f%%" [expr {100 * $share}] [expr {100 * $limit}]]
}
if {[dict size $strays]} {
    lappend problems "[llength [concat {*}[dict values $strays]]] flops not clocked from clk"
}
if {[llength $problems]} {
    fail "[join $problems {, }]; $netlist"
}
puts [format "PASS gated_share: %.1f%% of flops behind clock gates, limit %.0f%%; %s" [expr {100 * $share}] \
    [expr {100 * $limit}] $netlist]
