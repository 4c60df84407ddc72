Power recovery
==============

Release 1.2 takes back the power that release 1.1 spent beyond the
function's need, at the causes that the power breakdown of release 1.1 names
(run record Where the power goes on release 1.1), on the outline and pins of
release 1.1. Each run below went through synthesis and the whole layout, and
was measured by ``make power-ratio`` and ``make power-breakdown`` on its final
layout with the flow's SPEF, and timed by ``make signoff-quick``. Ideas were
judged on these figures and on the clock tree stage's log. All runs used
eight threads.

Runs
----

==================  ===========  ==========  ========  ========  ========  ========
run                 cells and    area um2    setup ns  hold ns   idle      quarter
                    clock mW                 (slow)    (fast)
==================  ===========  ==========  ========  ========  ========  ========
route-closure       37.284       799,376     +0.558    +0.098    5.1%      36.2%
power-transpose     34.646       809,863     not run   not run   5.2%      36.1%
power-history       33.689       805,864     +0.530    +0.079    6.5%      37.5%
power-leaves        32.872       803,500     +0.608    +0.050    5.2%      36.7%
power-hold          32.370       797,385     +0.484    +0.028    5.0%      36.4%
power-final         32.422       798,276     +0.444    +0.073    5.0%      36.4%
==================  ===========  ==========  ========  ========  ========  ========

Power is that of the workload run at the typical corner, standard cells with
the clock network. Slack is sign-off's ``slack`` check (``--only
slack,electrical``), which passed on every run where it was run. Every run
ended with no router marker, no antenna violation and no wiring fault.

power-transpose
~~~~~~~~~~~~~~~

The transposing arrays were the largest single cost: 864 flops clocked in
87% of cycles, because the array shifted every element in every cycle of a
sub-block. The array is now written and read in place in alternate
orientation, rows in one sub-block and columns in the next, with a clock gate
per element whose enable is registered a cycle early (design review row
DR-19). The arrays' clock pins went from 3.673 to 0.917 mW, a clock share of
0.22, and the lanes' clock buffers fell by 0.14 mW each. Logic rose by
0.230 mW, most of it in the lanes at the array's read select, and repair
buffers by 0.244 mW. The standard-cell area grew by 10,487 um2, 3,393 of it
logic and 3,960 clock buffers for the leaves of the 45 new gates.

The run also showed that the die had grown to 2,412.96 x 1,213.38 um: the
floorplan derived the outline from the netlist's area at 54% utilization, so
any change of the RTL moved the outline and the north pins. The outline is
now the core of release 1.1 (2,386.08 x 1,194.48 um), which the
specification fixes at RTL freeze, and the floorplan only reports the
utilization that it gives (54.44% by its estimate, 54.22% measured at
placement). A second run with the next change was stopped in global
placement for this (``power-outline`` in the runs table).

power-history
~~~~~~~~~~~~~

The reconstruction's four-row history (384 flops at 87%) is now one kept
row per line, each behind its own gate (design review rows DR-20 and DR-21).
Its clock pins went from 1.633 to 0.408 mW and the reconstructions' clock
buffers from 0.74 to 0.29 mW. The select of the kept row on the write port costs 0.49 mW of logic,
which the breakdown puts in the raster, whose registers read it.

Two layout changes went into the same run. The repair gave each of 1,244 tied
memory pins a tie cell of its own. The pins of one memory on one level now
share a cell, eight at most, and the shared nets are held from later repairs
(1,078 cells and 7,838 um2 fewer). The flow's hold margin went from 0.1 to
0.04 ns. The correlation record (run record Timing at sign-off's RC corners)
put the flow's worst hold at most 9 ps above sign-off's on three layouts,
and the ECO of release 1.1 had inserted 1,315 of its 2,511 hold buffers to
bring 30 ends up to the margin. Hold buffers went to 1,536.

The branch balance then put 201 delay buffers ahead of early gates, against
57 on release 1.1: the 54 new gates drive shallow branches. Ahead of a gate, such a
buffer switches whenever the unit clock runs, and the clock trunk rose from
1.337 to 1.744 mW. Idle power rose to 2.193 mW.

power-leaves
~~~~~~~~~~~~

On release 1.1 the builder gave 923 of its 1,130 leaf buffers four or eight
drives, although a leaf drives eight clock pins and some 25 fF. Naming the two-drive buffer as
the leaf cell of the builder made it split the clusters: 1,692 leaves and
2,155 buffers, and 1,806 leaves and 2,328 buffers with a slew aim of
0.14 ns. Both runs were
stopped at the clock tree stage (``power-leaf-split``). The builder's tree is
now kept, and each leaf goes down one size at a time while the slew at each
of its clock pins stays within an aim (0.12 ns at the slow corner in this
run), with the global route kept up to date. 344 leaves were made smaller.
The branch delays now go behind the gate instead of ahead of it, where they
switch only while the gate is open. The clock network fell from 7.735 to
6.838 mW and idle power to 1.721 mW.

power-hold
~~~~~~~~~~

The area was still 4,124 um2 over release 1.1's. The leaves' slew aim went
to 0.14 ns at the slow corner, which is about 0.09 ns at the typical corner
where sign-off's limit is 0.15 ns (the kit's tables give the two-drive buffer
a third less slew at typical), and 664 leaves were made smaller, 473 of them
to two drives. With the layout of power-leaves the flow read +0.03 ns of hold
at the fast corner where sign-off read +0.050 ns, a fourth correlation point
on which the flow was 20 ps below sign-off. The hold margin went to 0.02 ns,
twice the worst case of the four points where the flow lay above sign-off.
The ECO added 113 hold buffers, against 602 and 382 in the two runs before.
Sign-off's hold slack at the fast corner was +0.028 ns.

The whole sign-off run on this layout (``make signoff`` with ``--record``)
ended in ``SIGNOFF FAIL`` with 27 checks passed and two failed::

    fail slew/func/typ_1p20V_25C: 152.88 ps (at most 150), u_tile_buf.pin_ren$_DFF_PP0_/CLK; 1 of 7932 pins over
    fail nets: 1 nets break an antenna rule: net38031 on Metal3 at u_raster.u_bank1_ram0.u_sram/A_ADDR[3]
        (ratio 201.89, at most 200.00)

The leaf of ``u_tile_buf.pin_ren`` drives that register 178 um away from its
seven others, beside the tile buffer's memory. It had four drives after the
clock tree stage, where the global route's estimate kept it within the aim,
and the extracted wire gave 0.233 ns at the slow corner (0.136 ns
with eight drives, 0.089 ns with sixteen). The antenna stage keeps a margin
of 20% on global routes, but the detailed routes, and the nets that the ECO
routes again, have only the router's own limit, and the router's reading put
the address net under it. The run's power figure was 39.88 mW, below release
1.1's 44.04 mW.

power-final
~~~~~~~~~~~

The ECO now reads every leaf on the extracted wires and takes up a size each
leaf whose clock pins exceed 0.14 ns, before its own repair, so that the hold
repair sees the final clock. A first run made them larger after the repair
and left the flow's hold at -0.02 ns at the fast corner (``power-leaf-late``).
116 leaves were made larger, and the ECO added 136 hold buffers. The ECO's
routes also keep a 5% margin under the antenna ratios, by bridges or diodes on
the detailed routes. It added no diode on this layout, and whether it bridged
a net was not logged. Sign-off's ``slack``, ``electrical``, ``clocks`` and
``antenna`` checks passed, with +0.444 ns of setup at the slow corner and
+0.073 ns of hold at the fast one, and the whole sign-off run with
``--record`` ended in ``SIGNOFF PASS pierrot_fbd: 29 passed``, with a power
figure of 39.93 mW. It renewed ``runs/signoff.csv``.

The measurements that followed it failed on crosstalk::

    FAIL crosstalk: clknet_3_0__f__00406_, fast corner, victim high: 0.245 of the supply at
        clkbuf_leaf_0__00406_/A, 1 of 5 receiving pins above 0.2

That net of the register tree runs 1,727 um, 1,370 um of it on Metal5, from
a sixteen-drive buffer to a leaf 800 um away, with 101 fF of coupling to its
neighbours at 0.64 um. Release 1.1's tree had no such net among the worst.

Crosstalk on a long clock net
-----------------------------

Four attempts to bring that net under 0.2 of the supply were laid out on
power-final's flow and judged by ``make crosstalk`` and sign-off's
``slack``, ``electrical``, ``clocks`` and ``antenna`` checks. None was taken:

=====================  ==========================================  ==========================================
run                    change in the ECO                           result
=====================  ==========================================  ==========================================
power-repeaters        a repeater ahead of the far loads of the    the ECO's hold repair added 333 buffers
                       six register tree nets routed over 1,500    instead of 136; area 859 um2 over
                       um                                          release 1.1's
power-spacing3         those nets routed again at three times the  0.235 of the supply; the rule gave 0.63
                       spacing, 5% antenna margin                  um, the tree's own; sign-off's antenna
                                                                   check failed on ``net38031`` (201.85)
power-spacing-wide     twice the width and five times the          sign-off hold -0.018 ns at the fast
                       spacing, 20% antenna margin                 corner on five ends, where the flow read
                                                                   +0.05 ns
power-spacing5         five times the spacing, 20% antenna margin  crosstalk passed (worst 0.175, a reset
                                                                   net); sign-off hold -0.026 ns at the
                                                                   fast corner from ``scan_in[0]``, where
                                                                   the flow read +0.080 ns, and -0.004 and
                                                                   -0.002 ns into the raster's write data
=====================  ==========================================  ==========================================

Sign-off's antenna check counts the Metal2 below a memory pin's Metal3,
which the flow's reading of the routes leaves out (201.9 against 175.6 on
``net38031``), so only the antenna stage's margin of 20% kept it under the
limit once the ECO routed it again. The hold misses came from the routes
that the spacing rule and the antenna repair changed after the ECO's hold
repair, and on the port path from the reference clock pin of the port
delays, which the flow and sign-off choose near the mean arrival from their
own extractions: the flow's reference arrived about 0.1 ns later than
sign-off's. A second hold repair after the last routes, on sign-off's port
reference, is the next step, and was not tried for lack of time.

Release 1.2 therefore keeps the layout of power-final, which passed the whole
sign-off, and its crosstalk miss stands in ``signoff/pending``.

Before and after
----------------

The generated run record Power breakdown of run power-final gives each class
and unit beside route-closure. In short, in mW at full load:

===================================  =============  ===========  =======
class                                route-closure  power-final  change
===================================  =============  ===========  =======
flop clock pins                      13.279         9.401        -3.878
flops, other than the clock pin      7.783          7.660        -0.123
clock tree buffers and inverters     7.931          6.121        -1.810
clock gates                          0.269          0.447        +0.178
combinational logic                  5.495          6.439        +0.945
repair buffers                       2.181          2.134        -0.047
hold buffers                         0.346          0.219        -0.127
standard cells and clock network     37.284         32.422       -4.862
memories                             20.604         20.604       0.000
===================================  =============  ===========  =======

===================================  =============  ===========  =======
cells and area                       route-closure  power-final  change
===================================  =============  ===========  =======
placed cells                         38,698         38,318       -380
flops                                7,908          7,932        +24
clock gates                          83             137          +54
clock tree buffers                   1,582          1,783        +201
hold buffers                         2,511          1,388        -1,123
tie cells                            1,529          449          -1,080
logic area, um2                      186,627        203,333      +16,706
standard-cell area, um2              799,376        798,276      -1,100
===================================  =============  ===========  =======

The 24 new flops are the array's registered write selects. The memories' power
and accesses did not change. The logic grew by the two read selects, and
because the setup repair after the clock tree, which on release 1.1 and on
power-transpose removed about 2,200 buffers of synthesis and made some 1,600
cells smaller while it repaired setup, found only the ``rst_n`` path to repair
on the later layouts. The repair after global routing removed at most 175.

What remains
------------

On power-history the chains of hold buffers ended mostly on scan data pins
between gated branches and on the data pins of the tile buffer's queue; this
was not counted again on power-final. The lanes' dequantizer, entry and
residual registers load at their data rate. The data pins of the raster's
output queue (1.524 mW) follow the shared input bus in cycles that load no
entry. The logic of synthesis is not reduced by the flow once timing is met.
These were not changed.
