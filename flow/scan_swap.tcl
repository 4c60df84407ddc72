source [file dirname [info script]]/common.tcl

load_stage 1_floorplan
set block [ord::get_db_block]
set db [ord::get_db]

# scan flops
# The twin has two more pins, which the database refuses to swap in place, so each flop is made anew
# under its name with its connections. The scan enable joins scan_en now; the scan data input waits
# for the stitching after placement.
proc replace_master {inst twin} {
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set replacement [odb::dbInst_create $::block $twin $name]
    foreach {pin net} $connections {
        [$replacement findITerm $pin] connect $net
    }
    return $replacement
}

set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set left {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[dict exists $scan_swap $master_name]} {
        set twin [$db findMaster [dict get $scan_swap $master_name]]
        set replacement [replace_master $inst $twin]
        [$replacement findITerm SCE] connect $scan_enable
        incr swapped
    } elseif {[regexp {^sg13g2_(df|dlh|dll)} $master_name]} {
        lappend left "[$inst getName] ($master_name)"
    }
}
puts "scan swap: $swapped flops take their scan twins"
if {[llength $left]} {
    error "scan swap: no scan twin for [llength $left] flops, such as [lindex $left 0]"
}

save_stage 2_scan_swap
