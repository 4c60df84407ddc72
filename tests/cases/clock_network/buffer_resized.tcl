# says: clock cell master changed

# one clock buffer of the tree given the next size
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf_* [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_buf_8"} {
        $inst setDoNotTouch 0
        $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
        break
    }
}
