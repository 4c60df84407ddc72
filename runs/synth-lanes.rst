Synthesis at two and three lanes
================================

The RTL at commit a460dd8 was synthesized at ``NUM_LANES`` 2 and 3 with the
flow's script, at the slow corner against the functional constraints
(``make synth-lanes``). Cell area here is standard-cell area; the six macros
add 786,770 um2.

=========  ======  =========  ===========  =================  ===========
lanes      cells   registers  cell area    estimated slack    clock gates
=========  ======  =========  ===========  =================  ===========
2          22,481  6,985      489,918 um2  0.02 ns            82
3          28,901  7,944      591,228 um2  0.14 ns            82
=========  ======  =========  ===========  =================  ===========

The third lane costs 6,420 cells and 101,310 um2. Both meet the clock by the
synthesis estimate, whose slack counts the layout's wires and clock tree; its
own report under ideal clocks and fan-out wires reads -1.02 and -1.30 ns
before any repair, which placement then clears.

At three lanes the floorplan derives a core of 2,379.84 x 1,190.70 um at 54%:
590,032 um2 of cells, 115,309 um2 more for the scan twins of 7,944 flops,
35,267 um2 (5%) for the cells that placement adds, and the macros. That is
close to the planned 2,340 x 1,170 um, and it leaves 220 um between raster
bank 0 and the tile buffer. The count at three lanes, 28,901, lies nearer the
planned 32,000 than the 22,481 of two lanes, so the plan's rule picks three.
Three lanes also fit the planned floorplan, and only they reach the
throughput goal, so the flow runs at three.

The same trial on the RTL of commit bff4ac9 gave 23,203 cells (494,946 um2)
at two lanes and 28,858 cells (591,066 um2) at three, with 7,017 and 7,976
registers; the difference of 96,120 um2 leaves the choice as it was.
