# fails: views_check
# says: DIFFERS pins: m_axi_rdata[5]: LEF Metal2
# m_axi_rdata[5] moved 4.8 um east in a copy of the LEF, onto no pin of the layout
good=$1/$3.lef
bad=$2/$3.lef
rm -f $bad
awk '$1 == "PIN" { pin = $2 } pin == "m_axi_rdata[5]" && $1 == "RECT" { $2 += 4.8; $4 += 4.8; moved++ } { print }
    END { if (moved != 1) exit 1 }' $good > $bad
