Clock network on release 1.3
============================

Release 1.3 lays out the clock network of release 1.2 again so that no clock
net fails ``make crosstalk`` and the register clock spread is back within the
project's 0.25 ns, at the power of release 1.2 and on its outline and pins.
The causes are traced in the run record Clock network causes on release 1.2.
The fixes sit in the clock tree stage and the ECO, and the layout of release
1.3 is that of run ``clock-long``. Every run below went through the whole
layout from the placed database of release 1.2, which did not change, on
eight threads. Ideas were judged on the clock tree stage's log and the
global route, then on the clock report, ``make crosstalk``, ``make
power-breakdown`` and sign-off's ``slack`` and ``electrical`` checks on the
final layout.

Runs
----

===================  ============  ========  =========  ==========  =========  ===========  ==========
run                  crosstalk     spread    memories   cells and   area um2   ECO clock    setup/hold
                     worst         ns        ahead ns   clock mW               changes      ns
===================  ============  ========  =========  ==========  =========  ===========  ==========
power-final          0.245 fails   0.348     0.50       32.422      798,276    6 moved,     +0.444
                                                                               116 leaves   +0.073
clock-ndr            0.143         0.367     0.62       33.531      806,686    4 leaves     +0.530
                                                                                            +0.090
clock-groups         not run       0.192     0.56       not run     810,066    2 leaves     not run
clock-window         0.116         0.193     0.56       33.303      804,862    7 leaves     not run
clock-distance600    0.230 fails   0.198     0.49       32.815      800,780    9 leaves     +0.406
                                                                                            +0.090
clock-aim013         not run       not run   not run    not run     801,988    none         not run
clock-split          stopped
clock-long           0.153         0.215     0.55       32.793      800,341    none         +0.762
                                                                                            +0.090
clock-aim015         not run       0.285     0.55       not run     799,524    1 leaf       not run
===================  ============  ========  =========  ==========  =========  ===========  ==========

Crosstalk is the worst simulated peak of ``make crosstalk`` at either corner,
as a share of the supply. The spread is that of all register clock pins at
the slow corner, and the memories' lead is over the register mean, both from
``make clock-report``. Power is that of the workload run at the typical
corner. Area is the standard-cell area of the final DEF. ECO clock changes
count the leaves that the ECO made larger and the subtrees that it moved,
each of which routed a net above the leaves again. Setup and hold are
sign-off's ``slack`` check (``--only slack,electrical``), which passed on
every run where it ran. Every run ended with no router marker, no antenna
violation and no wiring fault.

clock-ndr
~~~~~~~~~

The nets above the leaves (the trunk, the branches behind the gates and the
memory trunks and ladders, 702 nets) take a rule of twice the spacing on
every layer from the clock tree stage on, in place of the builder's own rule,
which covered half the levels. Twice the spacing was chosen from the
screening estimate: at the default spacing a net driven by a four-drive buffer
passed 0.15 of the supply at about 280 um and one driven by a sixteen-drive
buffer at about 1,150 um, and at twice the spacing at about 550 and 1,750 um.
Double width was not taken, since the estimate is set by the coupling and not
by the wire's resistance, and it would have taken a third track. The builder
was also asked to keep its cells within 400 um of each other.

The ECO no longer changes the clock network. It hung late subtrees from other
buffers, enlarged leaves and moved the memory taps on extracted wires, and
each change routed a net above the leaves again without its balance being
checked. The taps are now tuned at the clock tree stage alone. The leaves are
sized in both stages by one procedure with one size ladder (``size_leaves``),
which keeps each leaf's registers inside the arrival window that its branch
had before. The ECO's repair is followed by a second hold repair on the
extraction of the repaired routes, with the constraints read on that
extraction, so that the port delays count from the reference pin that the
routed clock gives. Its antenna repair keeps the antenna stage's margin of
20% and logs each diode and each net whose wires it changed.

Crosstalk passed (0.143 of the supply), but the builder's distance made the
tree three levels deeper (insertion delay 2.63 ns at the slow corner against
2.45), and the spread grew to 0.367 ns. The tile buffer's unit gate kept its
own 124 registers 0.19 ns ahead of the mean at the tree stage already: the
balance delays a gate with the gates below it, so a gate's own registers
stayed behind.

clock-groups and clock-window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The balance now delays the registers of a gate with inner gates in groups, one
leaf net at a time, as it delays the free registers. The spread fell to
0.192 ns. Leaves over the aim go up a size at the tree stage before the others
go down, and the memory taps aim at 0.43 ns on the stage's estimate, since
the extracted register leaves came some 0.07 ns later against the memory pins
than estimated on clock-ndr. The leaf window was then widened from the
branch's own range to at least 0.1 ns (``clock_branch_spread``), which let
776 leaves go down a size, against 291 on clock-ndr. Crosstalk passed
(0.116), the spread stayed at 0.193 ns, and power fell to 33.303 mW, but the
deeper tree and its hold buffers left the area 5,486 um2 over release 1.1.

clock-distance600 and clock-aim013
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the builder's distance at 600 um the tree kept release 1.2's depth
(insertion delay 2.42 ns), and the hold buffers fell from 1,415 to 1,025. But
two nets of about 1 mm failed ``make crosstalk``::

    FAIL crosstalk: clknet_leaf_4__00510_, fast corner, victim high: 0.206 of the supply at
        u_tile_buf.pin_din[7]$_DFF_PP0_/CLK, 2 of 7 receiving pins above 0.2
    FAIL crosstalk: clknet_7_0__f__00444_, fast corner, victim high: 0.230 of the supply at
        clkbuf_leaf_4__00444_/A, 1 of 5 receiving pins above 0.2

The first is a leaf's net of 1,024 um (no rule, sixteen-drive buffer), the
second a net above the leaves of 1,026 um under the rule, driven by an
eight-drive buffer. The routed lengths showed that the builder's distance
bounds neither: clock-window had nets above the leaves of up to 1,216 um and
leaf nets of up to 1,061 um too. On clock-distance600 the ECO still enlarged
nine leaves whose extracted slew passed the aim of 0.14 ns, each of which
routed its branch net again. Extraction had raised the slew at a clock pin by
at most 22 ps over the tree stage's estimate on clock-ndr (14 ps at the 99th
percentile), so the ECO's limit went to 0.18 ns at the slow corner, a fifth
under sign-off's 0.15 ns at the typical corner, where slews are a third lower,
and the tree stage's aim to 0.13 ns. A run of the ECO alone at a limit of
0.15 ns still enlarged one leaf. With 0.18 ns (clock-aim013) it enlarged none.

clock-split
~~~~~~~~~~~

A repeater, a copy of the driver, went halfway to the far pins of every clock
net whose pins spanned more than 600 um, in up to four passes, so that a
repeater's own net could get another. It placed 103 repeaters (93 with the
builder's distance of 400 um), and the branches behind them came 1.6 ns after the rest: the balance aimed at
3.875 ns against 2.29 ns and added 532 delay buffers in 12 rounds, with the
memories 1.3 ns ahead. Both runs were stopped at the clock tree stage.

clock-long
~~~~~~~~~~

A clock net whose pins span more than 600 um (``clock_net_reach``), a leaf's
net too, takes the spacing rule and a sixteen-drive driver, which halve its
coupling and the resistance that holds it. The builder keeps its own
distances, so the tree keeps release 1.2's depth. From the stage's log::

    clock tree: 545 nets above the leaves take the spacing rule
    clock tree: 28 clock nets span more than 600 um, 9 of their drivers made sixteen-drive
    clock tree: 2 leaf buffers made larger, 0 over the aim held:
    clock tree: 658 leaf buffers made smaller, 471 of them to the two-drive buffer
    clock tree: branches balanced to 2.259 ns
    clock tree: 206 delay buffers on early branches in 4 rounds
    clock tree: 134 more nets above the leaves take the spacing rule

and from the ECO's::

    eco: port reference u_raster.u_out_queue.g_entry[2].data[91]$_DFF_PP0_/CLK, worst input hold 0.074 ns at the fast corner
    eco: 0 leaf buffers made larger for the slew at their clock pins, 0 held by the balance or the largest size:
    eco: repair: 225 new cells, 1577 nets routed again
    eco: repair: antenna repair changed the wires of u_tile_buf.tile_data\[28\]
    eco: port reference u_raster.u_out_queue.g_entry[0].data[46]$_DFF_PP0_/CLK, worst input hold 0.113 ns at the fast corner
    eco: hold: 26 new cells, 1055 nets routed again
    eco: 0 missed checks, 0 limit violations, 0 router markers after

No net above the leaves was routed again in the ECO. ``make crosstalk``
simulated 24 nets, every one whose estimate passed the limit among them, and
passed with 0.153 of the supply at a reset net. The clock nets with the
highest estimates are now leaves' nets of under 600 um driven by two- and
four-drive buffers (0.241 at most). The highest simulated peak of a clock net
is 0.149, on the leaf net ``clknet_leaf_4__00510_``, which failed on
clock-distance600 with 0.206. Its pins span only about 225 um, so it took
neither the rule nor a new driver (the builder had given it a sixteen-drive
buffer), but the router takes it some 1,019 um round the east end of
``u_tile_buf.u_ram1.u_sram``. The reach is judged on the pins' span at the
clock tree stage, so a net that the router leads round a macro is guarded
only by ``make crosstalk``.

The spread is 0.215 ns at the slow corner (0.093 ns at the fast one), the
port registers lie within 0.128 ns, and the memories 0.551 ns ahead of the
register mean (0.546 to 0.557).

The ECO's last hold repair timed the ports from
``u_raster.u_out_queue.g_entry[0].data[46]$_DFF_PP0_/CLK``, picked on the
extraction of its own routes, and read +0.113 ns of hold into the input
ports at the fast corner. Sign-off's sessions picked
``u_tile_buf.slot_error[88]$_DFFE_PP0P_/CLK`` at the fast corner and
``u_raster.g_capture[1].data[22]$_DFF_PP0_/CLK`` at the slow one. Read
again in an OpenROAD session on sign-off's layout and parasitics of the
whole sign-off run, the flow's pin lies 0.002 ns after sign-off's register
mean at the fast corner (0.9585 ns) and 0.006 ns before it at the slow one
(2.3233 ns), and the worst input hold there is +0.116 ns
(``m_axi_rdata[49]`` into ``u_axi_rd.beat_data[49]``), 3 ps from the
flow's figure. Sign-off's worst hold of all is +0.090 ns, on a register
path, and its worst output hold +0.181 ns.

clock-aim015
~~~~~~~~~~~~

A tree stage aim of 0.15 ns took 783 leaves down a size and the area to
799,524 um2, but the spread rose to 0.285 ns and the ECO enlarged one leaf,
whose extracted slew passed 0.18 ns. Not taken.

What the rule costs
-------------------

At global route the rule raised the demand on Metal1 to Metal5 from 458,166
to 490,272 tracks (7%), and the edges over their adjusted capacity from 177
(227 tracks) to 254 (396 tracks), every one with free tracks. Detailed routing
ended with no violation in both, at 3,216,638 um of wire against 3,216,487
um. The clock tree buffers take 0.235 mW more than on release 1.2, for the 9
stronger drivers and the tree's other changes.

Power and area by class
-----------------------

The generated run record Power breakdown of run clock-long sets each class
and unit beside power-final (``make power-breakdown BREAKDOWN_RUN=clock-long
BREAKDOWN_BEFORE=`` the cells table of power-final). Standard cells with the
clock network take 32.793 mW against 32.422 mW.

===============================  ==============  ==============  ===============  ===============
class                            power-final mW  clock-long mW   power-final um2  clock-long um2
===============================  ==============  ==============  ===============  ===============
flop clock pins                  9.401           9.401           (the flops')     (the flops')
clock tree buffers               6.121           6.356           24,592           24,748
clock gates                      0.447           0.453           (logic)          (logic)
hold buffers                     0.219           0.317           11,701           11,618
repair buffers                   2.134           2.325           (other)          (other)
combinational logic              6.439           6.276           (other)          (other)
===============================  ==============  ==============  ===============  ===============

The clock tree's area counts its buffers, leaves, branch delays and memory
trunks (15,085 um2 of leaves on power-final, 14,555 on clock-long). The
standard-cell area is 800,341 um2, 965 um2 over release 1.1's 799,376, and
stays open in ``signoff/pending``. Against power-final, the other cells grew
by 1,992 um2. Most of it came from the repair after the tree, on placement
estimates: the read data registers of the AXI reader came some 12 ps later
against the port reference than on release 1.2, which took their input hold
from -0.007 to -0.019 ns on the estimate and put a delay cell at 155 input
ports in place of a buffer (30 on release 1.2, 9.1 um2 more each), though the
routed block has 0.113 ns of input hold. The rest is logic sized up by the
setup repair. The three well-founded attempts at the area, the builder's
distance of 400 um (804,862 um2), of 600 um with a tighter leaf aim
(800,780 and 801,988 um2) and the long-net rule (800,341 um2), all missed.

Hold buffers
------------

Each hold buffer of the final netlist was followed through the buffers
behind it to the pins it delays (a scratch reading of ``14_final.v``, not a
project script):

=========================  ==================  ==================
hold buffers ending on     power-final         clock-long
=========================  ==================  ==================
memory inputs              578, 5,777 um2      660, 6,688 um2
register data inputs       562, 4,086 um2      34, 254 um2
scan inputs (shift)        200, 1,490 um2      316, 2,462 um2
output ports               32, 232 um2         297, 2,156 um2
other                      16, 117 um2         8, 59 um2
all                        1,388, 11,701 um2   1,315, 11,618 um2
=========================  ==================  ==================

The memories' long input hold, which the 0.5 ns lead covers only in part,
keeps half of them. The balance of release 1.3 took the hold buffers between
registers from 562 to 34. Those before the output ports rose from 32 to 297,
127 of them at ``m_pix_tdata``: the flow's timer checks output hold against
the late arrival of the port reference, where sign-off takes the early one,
which makes the flow's output hold about 0.07 ns worse than sign-off's (run
record Clock network causes on release 1.2, section Port reference pin), and
sign-off's worst output hold on clock-long is +0.181 ns. These 2,156 um2
are more than the area's miss. Timing the flow's output hold as sign-off
does is the next step for the area; it was found after the release run had
started and was not tried.

Not checked
-----------

Sign-off's whole run is not part of this record (run record Release 1.3).
The repeaters of clock-split were not simulated. The bound of 600 um rests on
the crosstalk of the runs above, not on a simulation of nets at that length,
and it is judged on the pins' span, not on the routed length.
The register spread and the memories' lead are the flow's own extraction; the
fast-corner figures are reported beside them and have no target.
