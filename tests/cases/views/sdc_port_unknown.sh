# fails: views_check
# says: shift at slow, unmatched objects
# an input delay on a port that the netlist lacks, added to a copy of the shift SDC
good=$1/$3_shift.sdc
bad=$2/$3_shift.sdc
rm -f $bad
cp $good $bad
echo 'set_input_delay 1.0 -clock [get_clocks {clk}] [get_ports {m_pix_tspare}]' >> $bad
