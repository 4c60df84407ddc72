Crosstalk on the clock network
==============================

Release 1.4 failed ``make crosstalk`` on two clock nets of run
``spare-reset``, against the specification's 0.2 of the supply (section
Floorplan). Both were long nets that the rule on the pins' span did not
judge long enough:

* ``clknet_0__00510_``, a branch net of the tile buffer's data gate, routed
  1.16 mm (897 um on Metal5) at twice the spacing from a sixteen-drive
  buffer: 71.0 fF of coupling, 23.0 fF of it to ``clknet_6_0__f_clk`` over
  688 um at 1.05 um and 17.7 fF to its own leaf ``clknet_leaf_3__00510_`` at
  0.63 um. Its peak was 0.248 at the fast corner.
* ``clknet_leaf_2__00530_``, a leaf routed 653 um from an eight-drive buffer
  at the default spacing, whose pins spanned under the 600 um reach: 0.217.

Remedy
------

The tree stage now judges each net of the clock network on its length in
its own global route (``report_wire_length -global_route``), after the tree
is built. A net routed over 600 um takes a sixteen-drive driver, and the
spacing rule at twice the spacing if it is a leaf. A net above the leaves so
long takes the rule ``clock_wide``, twice the width and three times the
spacing.

Spacing alone cannot serve the branch net. On the tracks of 0.42 um a
single-width neighbour stands two tracks away, 0.63 to 0.64 um, under twice
and under three times the spacing alike, and the rest of its coupling came
from wires already 1.05 um off. Its far end was held through some 1,070 ohms
of wire and vias behind the driver's 443 ohms (the check's drive resistance
for a sixteen-drive buffer at the slow corner), so the wire is the larger
part. Twice the width halves that part and adds ground capacitance, and with
three times the spacing a neighbour stands three tracks away, 0.96 to
1.06 um. A repeater would add a stage of delay to one branch, which the
balance then adds to every other. Metal5 is the top signal layer, and there
is no shielding command.

The check treats coupling from other clock nets as it treats any other: every
aggressor ramps at its fastest edge against the victim's level, all at once,
with no switching windows. ``clknet_0__00510_`` is behind a clock gate and
its largest aggressor on ``spare-reset`` was the free tree, which toggles
while the gated net is held, so that coupling is real. The check was not
changed, and no net is exempt.

Result
------

Release 1.5's layout is run ``spare-gated``, run ``clock-final`` with the
spare flops behind their cluster gates (run record Spare flop clock). Its
tree stage's log reads::

    clock tree: 66 clock nets routed over 600 um, 53 of them above the leaves at the wide rule, 40 drivers made sixteen-drive

``scripts/clock_lengths.py`` compares the tree stage's global-route length of
each of the 2,082 clock nets with its routed length in the final DEF. The
routes are shorter: routed over global length has a median of 0.69 (0.56 to
0.85 for 80% of the nets), since the global router adds a gcell to each
wire. 69 nets are over 600 um in the global route at the end of the stage and
57 once routed, and no net is routed over 600 um that the global route had
under it. Of the 69, 52 have the wide rule and 17 the spacing rule. 67 have a
sixteen-drive driver. Two, ``clknet_2_4__f__00517_`` and ``clknet_0__00530_``
(626 and 612 um in the global route, 503 and 471 um routed), kept their
eight-drive driver, because their global routes passed 600 um only in the
balance that follows the rule. The longest net, ``clknet_leaf_1_clk``, routed
2,663 um, feeds four tree buffers and a clock gate near the root. The
builder's leaves that reach the 40 cluster gates, which lie far apart, are
long too: ``clknet_leaf_23_clk`` drives seven of them and is routed 2,150 um,
and ``clknet_leaf_16_clk`` six over 1,900 um, both with the wide rule and a
sixteen-drive driver.

``make crosstalk`` screened 818 reset nets (105 of them ahead of the clear
pins) and 2,082 clock nets, and simulated 10 of them, the five reset nets and
five clock nets that its ranking selects::

    PASS crosstalk: 40 simulations of 10 nets, worst 0.191 of the supply at reset_tree_134298/A (reset_tree_234442, fast corner, victim high), limit 0.2

The highest clock net is ``clknet_leaf_0__00487_``, a leaf of a lane gate,
at 0.130 (fast corner, victim high). The two nets that failed on
``spare-reset``, the two long nets whose driver stayed eight-drive, the
longest net and the two long leaves to the cluster gates are below the
screening, and were simulated once more by name (``CROSSTALK_NETS``), which
gave the same verdict over 17 nets:

==========================  ==================  =============================  ==============
net                         rule, driver        coupling at the slow corner    worst peak
==========================  ==================  =============================  ==============
``clknet_0__00510_``        wide, sixteen       55.0 fF                        0.079 fast
``clknet_leaf_2__00530_``   spacing, sixteen    46.5 fF                        0.096 fast
``clknet_leaf_1_clk``       wide, sixteen       92.7 fF                        0.119 fast
``clknet_leaf_23_clk``      wide, sixteen       64.1 fF                        0.087 fast
``clknet_leaf_16_clk``      wide, sixteen       16.6 fF                        0.037 fast
``clknet_2_4__f__00517_``   spacing, eight      26.5 fF                        0.061 fast
``clknet_0__00530_``        spacing, eight      33.4 fF                        0.048 fast
==========================  ==================  =============================  ==============

On ``spare-reset`` the first two had moved by 0.248 and 0.217 of the supply,
with 71.0 fF of coupling on the first at twice the spacing and the second
routed 653 um at the default rule from an eight-drive driver.

Not done
--------

The worst net of the check is now a reset net at twice the spacing, 0.191
against the limit of 0.2. The reset tree's rules were not changed in this
release.
