# fails: views_check
# says: DIFFERS arcs: func slow m_axi_rvalid setup rise: flat
# the setup arc of m_axi_rvalid taken out of a copy of the slow functional model
good=$1/$3_func_slow.lib
bad=$2/$3_func_slow.lib
rm -f $bad
awk '/pin\("m_axi_rvalid"\)/ { pin = 1 }
    pin && /timing\(\) \{/ { held = $0; depth = 1; inside = 1; next }
    inside {
        held = held "\n" $0
        depth += gsub(/\{/, "{") - gsub(/\}/, "}")
        if (depth == 0) { inside = 0; if (held ~ /setup_rising/ && !dropped) dropped = 1; else print held }
        next
    }
    pin && /^    \}/ { pin = 0 }
    { print }
    END { if (!dropped) exit 1 }' $good > $bad
