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

On run ``clock-final`` the tree stage's log reads::

    clock tree: 76 clock nets routed over 600 um, 55 of them above the leaves at the wide rule, 30 drivers made sixteen-drive

``scripts/clock_lengths.py`` compares the tree stage's global-route length of
each of the 2,068 clock nets with its routed length in the final DEF. The
routes are shorter: routed over global length has a median of 0.69 (0.56 to
0.84 for 80% of the nets), since the global router adds a gcell to each
wire. 79 nets are over 600 um in the global route and 59 once routed, and no
net is routed over 600 um that the global route had under it. Of the 79, 55
have the wide rule and 24 the spacing rule, every one with a sixteen-drive
driver.

``make crosstalk`` screened 818 reset nets (105 of them ahead of the clear
pins) and 2,068 clock nets, and simulated 17 of them, the six reset nets and
eleven clock nets that its ranking selects::

    PASS crosstalk: 68 simulations of 17 nets, worst 0.190 of the supply at u_raster.g_capture[1].data[81]$_DFF_PP0_/RESET_B (reset_tree_034224, fast corner, victim high), limit 0.2

The highest clock net is ``clknet_leaf_2__00470_``, a leaf of a lane gate
with a two-drive driver, at 0.145 (slow corner, victim high). The two nets
that failed on ``spare-reset`` are below the screening, and were simulated
once more by name (``CROSSTALK_NETS``), which gave the same verdict over 19
nets:

==========================  =============================  ==============================
net                         spare-reset                    clock-final
==========================  =============================  ==============================
``clknet_0__00510_``        1.16 mm, twice the spacing,    1.41 mm, ``clock_wide``,
                            71.0 fF, 0.248 fast            56.3 fF, 0.092 fast
``clknet_leaf_2__00530_``   653 um, default rule,          664 um, twice the spacing,
                            eight-drive, 0.217 fast        sixteen-drive, 0.095 fast
==========================  =============================  ==============================

On ``clock-final`` every wire beside ``clknet_0__00510_`` stands 1.05 um or
more away on Metal3 to Metal5, and its coupling fell from 0.061 to 0.040 fF
a micron.

Not done
--------

The worst net of the check is now a reset net at twice the spacing, 0.190
against the limit of 0.2. The reset tree's rules were not changed in this
release.
