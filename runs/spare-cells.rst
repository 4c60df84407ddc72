Spare cells
===========

Release 1.4 carries spare cells in its base layers, so that a logic change
found after the base masks are made can be done in the metal layers alone.
The cells are placed by the placed stage (``flow/spares.tcl``), before the
clock tree, and every later stage leaves them where they are. The
integration notes give the rule for using them, and the metal-only ECO stage
maps a change onto them (run record Metal-only ECO trial).

Mix
---

The mix follows the changes that this block's logic would most likely need
after tape-out, and the cells that its own netlist is made of. On run
``clock-long`` the logic is mostly ``sg13g2_a22oi_1`` (6,060), ``nand2_1``
(2,833), ``o21ai_1`` (2,023), ``inv_1`` (1,822), ``a21oi_1`` (902),
``nand4_1``, ``nor2_1``, ``xnor2_1`` and ``xor2_1`` (587 to 827 each), every
register is an ``sg13g2_sdfrbpq_1`` scan flop with a clear pin, and every
clock gate an ``sg13g2_slgcp_1``.

===================================  ===============================================
change                               cells it takes
===================================  ===============================================
a wrong select or enable             a mux, or an AND-OR term (``a21oi``,
                                     ``o21ai``, ``a22oi``) and an inverter
an extra state bit                   a scan flop with its next-state logic (a mux
                                     for the enable, one or two gates)
a flag on the output stream          a flop and a gate, with a buffer to drive the
                                     output register's input across its cluster
a fix in the command parser          a comparison (``xor2``, ``xnor2``, ``nor3``,
                                     ``nand3``) and a few gates of decode logic
===================================  ===============================================

One cluster holds 24 such cells and the ties for their inputs:

====================================================  ======  ====================
cells                                                 count   inputs
====================================================  ======  ====================
``inv_1``, ``inv_4``, ``buf_2``, ``buf_8``            4       low
``nand2_1`` (2), ``nand2_2``, ``nor2_1`` (2),         8       low
``nor2_2``, ``and2_1``, ``or2_1``
``a21oi_1``, ``o21ai_1``, ``a22oi_1``, ``nand3_1``,   5       low
``nor3_1``
``xor2_1``, ``xnor2_1``, ``mux2_1`` (2)               4       low
``sdfrbpq_1`` (2)                                     2       clear high, others low
``slgcp_1``                                           1       low
``tielo``                                             10      drive six inputs each
``tiehi``                                             1       drives the two clears
====================================================  ======  ====================

The common gates come at two drives, the buffers at two and eight. A tie
cell drives six inputs, two under the kit's fanout limit of eight, so that a
change can tie the inputs of a gate that it frees to the cluster's own ties.

Places
------

The clusters stand at the points of a grid of 400 by 300 um over the core
(24 points), at the pin edge of each memory (6), along the south band beside
the port registers (6, at the band's mean register height, spread over the
registers' extent), and at the register centre of the command parser and of
each lane (4). A cluster takes the nearest free place within 150 um of its
point, outside the macros, their halos and the other clusters, on three
rows. All 40 clusters found one.

On run ``spare-reset`` every register lies within 339.4 um of a cluster,
measured along x and y from the register's centre to the cluster's
(``u_cmd.g_profile[5].entries[186]``, in the command parser's table). The
stage fails when a register lies beyond ``spare_reach``, 350 um. At that
distance a route on Metal2 to Metal5 adds about 0.1 ns at the slow corner,
and each cluster holds an eight-drive buffer.

=========================  =============  =========================
figure                     release 1.4
=========================  =============  =========================
clusters                   40
spare cells                1,400          960 cells of logic, flops
                                          and gates, and 440 ties
area                       18,724.6 um2   2.3% of the standard cells
share of the logic cells   3.4%           960 of 28,626 logic cells
                                          and flops of the placed
                                          netlist
farthest register          339.4 um       bound 350 um
=========================  =============  =========================

The cluster tables of the integration notes, with each cluster's nearest
clock leaf and reset buffer that have a free load, are generated from the
final DEF by ``scripts/spare_table.py``. ``scripts/cell_map.py`` draws the
spares and the decap cells over the placement (``doc/spares_decaps.png``).

Connection
----------

Every input is tied: the flops' clear pins high on the cluster's
``sg13g2_tiehi``, every other input low on its ``sg13g2_tielo`` cells. The
outputs are left open. A spare flop therefore holds its power-up state, with
its clock held low, and serves as it stands as a register without a clear,
the kind that holds 2,231 of the design's registers. The cells and tie nets
carry ``dont_touch`` and the cells are fixed, so that no repair sizes,
buffers, moves or removes them. Their names start with ``spare_``, which the
power breakdown, the gated-flop count, the clock report and the cell area
count use to keep them apart.

The spare flops and the clock gate stay off the clock tree and out of the
scan chains:

* Clock power. 80 flops on the leaves would switch their clock pins every
  cycle for nothing, about 0.1 mW at the typical corner by the clock-pin
  share of the power breakdown of ``clock-long``.
* Balance. Hung on leaves, they would load them and move the arrivals that
  the tree stage has balanced, and a leaf holds eight loads at most.
* Joining a used flop. The ECO connects its clock pin to the nearest leaf
  net of the wanted branch that drives fewer than eight loads (751 leaves do
  on ``spare-reset``), and its clear, if it needs one, by moving one
  clear pin of a full reset net behind a spare buffer that then drives both.
  Both are routes in metal, timed by the ECO stage at both corners.
* Scan. A used flop stays out of the chains with its scan pins tied low, and
  its one register is lost to scan coverage. Joining a chain would rewire two
  scan nets and change a chain's length, which the test patterns follow.

Checks with the spares in
-------------------------

The spare cells are part of every check of the release run (run record
Release 1.4): the equivalence proofs, where their outputs are unread; LVS and
DRC; ``electrical``, where the ties stay under the fanout limit; the power
checks, where their leakage counts and the power breakdown gives them a class
of their own; the views; and the gated-flop share, which leaves the 80 spare
flops out and prints the share that counting them would give (99.1%, and
98.1% with them, on ``spare-reset``).

Four of the project's own checks counted the spare flops as faults of the
design and were mended to keep them apart: the constraint check of ``make
flow-ci`` (unclocked pins), the scan chain check of ``make check-floorplan``
(flops on no chain), the views' read-back (its SDC items) and the power
breakdown's flop count. The first three each have a bad input, a register of
the design treated as a spare flop is, that must still fail them, and each
was seen to fail it. The power breakdown's count has no bad input of its own.
