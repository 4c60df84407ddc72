Where the power goes on release 1.1
===================================

``make power-breakdown`` (part of ``make measure``) shares out the power of
the workload run on the final layout by class of cell and by unit. It reads
the final DEF, the flow's SPEF and the workload dump of the power ratios,
at the typical corner, as the power table of the views does. The table of
release 1.1, whose layout is that of run ``route-closure``, is the generated
run record Power breakdown of run route-closure. It gives 57.887 mW in all and
37.284 mW in standard cells with the clock network, the figures of the
views' power table.

How the power is shared out
---------------------------

Every cell gets one class. The clock network is every buffer, inverter and
gate that the clock port reaches through buffers, inverters and gates. The
power of a flop is split in two. Its clock pin's share is its internal power
in a second pass that holds every other pin of every flop still, so that only
the clock switches. The rest (data and scan pins, output, leakage) stays with
the flop. Hold buffers, the repair's buffers and the reset tree are told by
the names that the flow gives them.

A register, gate or memory takes its unit from its name. Synthesis writes the
logic between registers without hierarchy, so a gate of logic or a repair
buffer takes the unit that most of the registers, memories and ports behind
its outputs belong to. Clock buffers behind a gate belong to the gate's unit,
those ahead of every gate to the clock trunk.

The memories' accesses are counted from the dump at each clock edge
(``scripts/memory_accesses.py``) and set against the least that the data flow
needs: a tile of 64 samples is written to the tile buffer as two beats and
read once, and each sample is written to a raster bank once and read once,
eight to a word. That is 0.0625 accesses per output sample for each of the
six memories.

The check fails when the dump annotates fewer than 95% of the pins, when a
report line cannot be read, or when the cells do not add up to the design's
total within 0.1%. Fed a workload dump that holds only the clock and the
reset, it fails (``make measure-bad-inputs``, case
``power_breakdown_ports_only``).

Largest contributors and their causes
-------------------------------------

========================================  =======  =====  ==================================================
class                                     mW       share  cause
========================================  =======  =====  ==================================================
flop clock pins                           13.279   35.6%  7,908 flops, 3,192 of them clocked in 86 to 87% of
                                                          cycles
clock tree buffers and inverters          7.931    21.3%  1,582 buffers, one for every eight sinks at most
flops, other than the clock pin           7.783    20.9%  data pins of wide registers whose inputs change
                                                          in cycles that load nothing
combinational logic                       5.495    14.7%  the datapaths of the lanes and the raster
repair buffers                            2.181    5.8%   4,827 buffers on nets over the fanout, load or
                                                          slew limits
hold buffers                              0.346    0.9%   2,511 cells, most on scan paths
========================================  =======  =====  ==================================================

*Transposing arrays.* The three lanes' arrays hold 864 flops, which took
3.673 mW at their clock pins, 1.521 mW at the others, and about 1.3 mW in the
clock buffers behind their gates. The array shifted all 16 elements in every
cycle of a sub-block, upwards in one and leftwards in the next, so each
element took a clock in 87% of cycles although it holds new data in only a
quarter of them.

*Row history of the reconstruction.* The 384 flops of the three lanes'
four-row histories took 1.633 mW at their clock pins, clocked in 87% of
cycles. The history shifted one row in every cycle, so each row moved three
times before it was read.

*Clock tree.* Sign-off's electrical check holds every net of the kit to a
fanout of eight, clock nets too, so at least 989 leaf buffers are needed for
7,908 flops (1,130 were built, mostly ``sg13g2_buf_4``), under a tree 12 to
14 levels deep. The trunk ahead of every gate took 1.469 mW in every cycle,
idle included. The other buffers switch only behind an open gate.

*Registers at their load rate.* The dequantizer, entry, residual and row
registers of the lanes (about 600 flops) load in 86 to 87% of cycles, which is
their data rate at full load, so their clock pins are needed.

*Data pins behind closed gates.* The raster's output queue (798 flops,
1.499 mW on other pins than the clock) and the tile buffer's queue (516 flops,
0.409 mW) take a clock in 13% and 8% of cycles, yet their data pins follow
the shared input bus in every cycle in which it changes, six and four entries
at a time.

*Repair buffers.* Of the 4,827 buffers, 1,102 split nets over the fanout of
eight, 977 hold loads under the capacitance limit with its 10% margin, 524
hold slews, and 1,829 (mostly inverter pairs) came from the setup repair. Their
power is 85% switching, the wire and pins of the nets they drive, which a net
would mostly carry without them.

*Hold buffers.* 1,821 chains of 2,511 cells, 0.346 mW and 20,993 um2. About
900 chain heads sit on scan data pins (629 into the command parser's profile
table alone) and 384 on the data pins of the tile buffer's queue. They
follow from the skew between gated branches and the flow's hold margin of
0.1 ns at every end.

*Tie cells.* 1,529 tie cells (11,097 um2, no dynamic power), 1,244 of them
each for a single tied memory pin: the repair gave every masked or test pin of
the six memories a tie cell of its own.

*Memories.* 20.604 mW, 35.6% of the block. In the workload window each
memory does 0.050 to 0.062 accesses per output sample against the least of
0.0625 over a frame (the frame's first writes fall before the window), so the
memories do no access that the data flow could spare. A memory takes power
only in a cycle with ``A_MEN`` high in its model, so their clocks need no
gate of their own.

The leakage of the whole block is 0.012 mW, so the power is dynamic. Cells
upsized beyond their paths' need are few: 590 of the 19,444 logic gates are
larger than the smallest size, and they take 0.815 mW.

What was not looked at
----------------------

Glitches are not counted, since the dump is of a simulation without delays.
The share of a flop's internal power between clock and data pins rests on the
kit's tables with the second pass's activities. Power of single nets of the
clock tree and the share of the wire in it were not split out.
