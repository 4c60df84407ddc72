# fails: views_check
# says: DIFFERS pin reference: VDD: use GROUND, reference POWER
# VDD marked as a ground pin in a copy of the LEF; the supply checks take either use, so only the pin reference sees it
good=$1/$3.lef
bad=$2/$3.lef
rm -f $bad
awk '$1 == "PIN" { pin = $2 } pin == "VDD" && $1 == "USE" { $2 = "GROUND"; changed++ } { print }
    END { if (changed != 1) exit 1 }' $good > $bad
