# fails: views_check
# says: func at slow, unconstrained endpoints
# the output delays of m_pix_tvalid taken out of a copy of the functional SDC
good=$1/$3_func.sdc
bad=$2/$3_func.sdc
rm -f $bad
awk '/^set_output_delay/ && /\{m_pix_tvalid\}/ { dropped++; next } { print } END { if (dropped != 2) exit 1 }' $good > $bad
