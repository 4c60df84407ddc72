# script: scripts/check_floorplan.tcl
# fails: scan_chains
# says: scan flops are on no chain

# one scan flop of the design taken out of its chain, its neighbours joined and its scan input tied low,
# as a spare flop's is
set block [ord::get_db_block]
set low ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_tielo" && ![string match spare_* [$inst getName]]
            && ![[[$inst findITerm L_LO] getNet] isDoNotTouch]} {
        set low [[$inst findITerm L_LO] getNet]
        break
    }
}
foreach flop [$block getInsts] {
    if {[$flop findITerm SCD] eq "NULL" || [string match spare_* [$flop getName]]} continue
    set before [[$flop findITerm SCD] getNet]
    set after ""
    foreach iterm [[[$flop findITerm Q] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD" && [$iterm getInst] ne $flop} {
            set after $iterm
        }
    }
    if {$before eq "NULL" || $after eq "" || [$before isDoNotTouch]} continue
    $after connect $before
    [$flop findITerm SCD] connect $low
    break
}
