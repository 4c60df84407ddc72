# script: flow/ci_checks.tcl
# fails: constrained
# says: unclocked register/latch pin

# the clock pin of one register of the design tied low
set block [ord::get_db_block]
set register [$block findInst {u_cmd.packet_error$_DFF_PP0_}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_tielo" || [string match spare_* [$inst getName]]} continue
    set low [[$inst findITerm L_LO] getNet]
    if {![$low isDoNotTouch]} {
        [$register findITerm CLK] connect $low
        break
    }
}
