source [file dirname [info script]]/common.tcl

load_stage 4_global_place
set block [ord::get_db_block]

# scan flops and where they sit
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        lappend flops $inst
    }
}

# The reset synchronizer's first stage is kept right in front of its second stage, so that its output
# never leaves the pair for a chain end.
proc synchronizer_stages {flops} {
    set stages {}
    foreach inst $flops {
        if {[string match "$::reset_synchronizer.*" [$inst getName]]} {
            lappend stages $inst
        }
    }
    if {[llength $stages] != 2} {
        error "scan stitch: [llength $stages] flops in $::reset_synchronizer"
    }
    lassign $stages one two
    foreach {first second} [list $one $two $two $one] {
        foreach iterm [[[$first findITerm Q] getNet] getITerms] {
            if {[$iterm getInst] eq $second && [[$iterm getMTerm] getName] eq "D"} {
                return [list $first $second]
            }
        }
    }
    error "scan stitch: the stages of $::reset_synchronizer do not follow each other"
}
lassign [synchronizer_stages $flops] sync_first sync_second
puts "scan stitch: reset synchronizer [$sync_first getName] -> [$sync_second getName]"

# A unit is one flop, or the synchronizer pair, at the place of its first flop.
set units {}
foreach inst $flops {
    if {$inst eq $sync_second} continue
    lassign [$inst getLocation] x y
    set members [expr {$inst eq $sync_first ? [list $sync_first $sync_second] : [list $inst]}]
    lappend units [list $x $y $members]
}

# chains by location
# The flops are cut into upright strips of equal count, one chain each, west to east. A chain runs down
# the west half of its strip and back up the east half, so that both ends lie near the scan pins on
# the north edge; within a half it snakes across bands of a few rows.
set band [expr {5 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
proc snake {units downward} {
    set keyed {}
    foreach unit $units {
        lassign $unit x y
        set row [expr {$y / $::band}]
        set across [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list [expr {$downward ? -$row : $row}] $across $unit]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}
set units [lsort -integer -index 0 $units]
set total [llength $units]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set strip [lrange $units [expr {$chain * $total / $scan_chains}] [expr {($chain + 1) * $total / $scan_chains - 1}]]
    set half [expr {[llength $strip] / 2}]
    set order [concat [snake [lrange $strip 0 [expr {$half - 1}]] 1] [snake [lrange $strip $half end] 0]]
    set members {}
    foreach unit $order {
        lappend members {*}[lindex $unit 2]
    }
    lappend chains $members
}

foreach members $chains {
    if {[lindex $members end] eq $sync_first} {
        error "scan stitch: a chain ends on the reset synchronizer's first stage"
    }
}

# stitching
proc remove_unloaded {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
        set driver [driver_of $net]
        if {$driver eq "" || ![regexp {^sg13g2_(tie|buf_)} [[[$driver getInst] getMaster] getName]]} {
            return
        }
        set inst [$driver getInst]
        set input [$inst findITerm A]
        set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $next
    }
}

proc output_net {inst} {
    set output [$inst findITerm Q]
    set net [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan_q"]
        $output connect $net
    }
    return $net
}

set record [open $build/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set scan_input [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$scan_input getName]]
        $scan_input connect $net
    }
    foreach inst [lindex $chains $chain] {
        [$inst findITerm SCD] connect $net
        set net [output_net $inst]
        puts $record "$chain [$inst getName]"
    }

    # The RTL ties the scan output low; that tie cell and any buffers behind it go once the port takes
    # the chain's last flop.
    set scan_output [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_output getNet]
    $scan_output disconnect
    remove_unloaded $tied
    $scan_output connect $net
    puts "scan stitch: chain $chain has [llength [lindex $chains $chain]] flops"
}
close $record

save_stage 5_scan_stitch
