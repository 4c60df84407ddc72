# fails: views_check
# says: func at slow, unconstrained endpoints
# the clock pin of one register of the design tied low in a copy of the netlist, as a spare flop's is
good=$1/$3.v
bad=$2/$3.v
rm -f $bad
python3 - "$good" "$bad" <<'PYTHON'
import re
import sys
text = open(sys.argv[1]).read()
text, count = re.subn(r"(\\u_cmd\.packet_error\$_DFF_PP0_  \(\.Q\(\\u_cmd\.packet_error \),\s*\.CLK\()[^)]*\)", r"\g<1>1'b0)", text)
if count != 1:
    sys.exit(1)
open(sys.argv[2], "w").write(text)
PYTHON
