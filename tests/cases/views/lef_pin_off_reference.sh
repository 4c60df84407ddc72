# fails: views_check
# says: DIFFERS pin reference: test_mode: Metal2 1173.98 1208.88 1174.18 1209.6 in the LEF, Metal2 1171.58 1208.88 1171.78 1209.6 in the reference
# test_mode moved 2.4 um east along the north edge in a copy of the LEF, off its place in release 1.1
good=$1/$3.lef
bad=$2/$3.lef
rm -f $bad
awk '$1 == "PIN" { pin = $2 } pin == "test_mode" && $1 == "RECT" { $2 += 2.4; $4 += 2.4; moved++ } { print }
    END { if (moved != 1) exit 1 }' $good > $bad
