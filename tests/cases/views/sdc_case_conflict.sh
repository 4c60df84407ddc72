# fails: views_check
# says: func at slow, unconstrained endpoints
# a case analysis against a tie on a spare mux's select, added to a copy of the function SDC; only the spare
# cluster gates' enables may be timed against their tie
good=$1/$3_func.sdc
bad=$2/$3_func.sdc
rm -f $bad
cp $good $bad
echo 'set_case_analysis 1 [get_pins spare_00_01/S]' >> $bad
