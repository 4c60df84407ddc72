Area at the port hold repair
============================

Release 1.3 missed the project's standard-cell area target of 799,376 um2 by
965 um2 (run ``clock-long``, 800,341 um2). Two port repairs explained more
than the miss: 297 hold cells (2,156 um2) stood before the output ports, and
199 delay cells (2,850 um2) after the input ports. Release 1.4 times the
output ports as sign-off does, and repairs hold at the input ports on the
extraction of the routes alone. The figures below come from ``scripts/cell_classes.py``,
which counts the standard-cell area of a DEF by class, with spares, decap
cells and fill apart, and follows each hold or delay cell of the netlist back
to where its path starts and forward to what it delays.

Output ports
------------

The constraints give every port delay from one register clock pin near the
mean clock arrival. On an output hold check the flow's timer takes that
reference pin's late arrival and credits clock reconvergence against it,
where sign-off's timer takes its early arrival with no credit. On output
setup the two swap. On ``clock-long`` that put the flow's required time of
an output hold check 0.074 ns later than sign-off's at the fast corner (run
record Clock network causes on release 1.2), and the hold repair kept 297
cells before the outputs that sign-off did not need.

The flow now times each corner in a mode of its own, all four reading the same
constraints, so that an output delay can differ by corner. After each read,
``outputs_from_reference`` in ``flow/scenes.tcl`` moves every output delay
by the gap between the reference pin's late and early arrival at that scene,
and a hold delay also by the reconvergence credit of the port's worst hold
path, read from a report of all outputs. The result is the early arrival on
hold and the late one on setup, with no credit, as sign-off takes them. The
constraints file is not changed.

A first version set each output delay against the ideal clock edge instead,
moved by the reference's arrival (run ``spare-ideal-edge``). The reports then
gave the required times that sign-off gives, but the hold repair padded
output paths that met by 0.17 ns with 0.8 ns of delay cells, on every output
register's path: 654 cells and 9,674 um2 at the output ports. The repair
evidently measures such a delay from a clock arrival at the port that the
reports do not show. With the reference pin kept (run ``spare-reference``),
no hold cell stands before an output.

Input ports
-----------

The repair after the tree and the repair at global route no longer see hold
at the input ports (``input_hold_on_routes``, a hold false path from the
inputs in those two stages only). On ``clock-long`` the repair after the
tree, on placement estimates, put delay cells at 155 input ports where the
routed block had 0.113 ns in hand. The ECO repairs what hold remains on the
extraction of the routes, with the constraints read afresh and no exception.

Hold at sign-off
----------------

The first whole sign-off of the new layout (run ``spare-ties``) failed
``slack`` on two scan paths of the tile buffer at the fast corner, by
0.009 ns, which the flow read at +0.081 ns. The capture clock passes a
clock gate on ``clknet_leaf_0__00444_``, a net of 1.6 mm with 74 vias that the
ECO had routed again, and sign-off read that stage 0.096 ns later than the
flow. Sign-off's extraction gave the net 2,198 ohms, the flow's 857, with the
same capacitance. The platform's wire values, which the early stages source
into the database, set each cut layer's resistance to 2 ohms, and the flow's
extraction took them, where sign-off sets the kit's 20 ohms a via (22 for the
contacts, 4.0 and 2.2 for the top vias). The flow's extraction in the ECO and
the final stage now sets the kit's values first (``kit_cut_resistances`` in
``flow/extraction.tcl``), and the ECO repairs hold on them (run
``spare-final``). The estimates before routing keep the platform's values.

Cells by what they delay
------------------------

``scripts/cell_classes.py`` on the final DEF and netlist of each run:

============================================  ==================  ==================
hold and delay cells                          clock-long          spare-reset
============================================  ==================  ==================
register or logic to a memory input           698 / 7,263 um2     635 / 7,938 um2
register or logic to a scan input             301 / 2,353 um2     178 / 1,314 um2
register or logic to an output port           297 / 2,156 um2     1 / 7 um2
input port to a register's data input         182 / 2,718 um2     201 / 2,647 um2
input port to a scan input                    15 / 109 um2        8 / 73 um2
other                                         15 / 125 um2        25 / 182 um2
all                                           1,508 / 14,724 um2  1,048 / 12,160 um2
============================================  ==================  ==================

The output ports lost their hold cells. The input ports did not: the ECO,
which alone repairs them now, read -0.030 ns of input hold on the extraction
of the routes of ``spare-reset`` (+0.026 ns after its repair), and put in 209
cells where the repairs on estimates of ``clock-long`` had put 199. The
routed block of release 1.3 had 0.113 ns in hand because those cells were
already there. The repair after the tree no longer sees the ports, and what
the routes need is placed once, on the routes.

Area
----

============================================  ==============  ==============
standard-cell area                            clock-long      spare-reset
============================================  ==============  ==============
all cells but spares, decap cells and fill    800,341 um2     794,116 um2
spare cells                                   none            18,725 um2
decap cells                                   none            560,381 um2
sign-off's ``cell_area_um2`` (spares in)      800,341 um2     812,840 um2
============================================  ==============  ==============

The target of release 1.1's 799,376 um2 is met by 5,260 um2 with spares,
decap cells and fill apart. ``make cell-area``, part of ``make measure``,
holds the area to it and failed on a bad input that counts the spares in.
