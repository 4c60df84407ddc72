Clock tree balance
==================

On the signed-off layout of run ``route-reset-global`` the registers' clock
arrivals spread by 0.60 ns at the slow corner, the port registers by 0.47 ns,
and the memory clock pins led the register mean by 0.51 to 1.04 ns against the
planned 0.5 ns. The run ``route-clock-balance`` rebuilds the tree stage and
everything after it, with the placement of ``route-reset-global`` unchanged.

Causes
------

The memory taps were the largest cause. Each memory's tap buffer was hung on
whichever buffer of the free tree arrived nearest the lead, and only the
upper levels of the tree arrive early enough, so every tap drove a wire of 900
to 1,300 um from the centre of the block. That load sat on branches of the
register tree. The tap of ``u_tile_buf.u_ram1.u_sram`` hung on
``clknet_3_2_0_clk``, an ``sg13g2_buf_2`` 1,000 um away, whose edge then took
0.5 ns to rise, and every register behind it (the command parser and the read
master) came 0.5 ns after the rest at the tree stage::

    clkbuf_3_2_0_clk   (sg13g2_buf_2 1404,129)  out 1.722 ns
    clkbuf_4_2__f_clk  (sg13g2_buf_2 1404,121)  in  1.723 ns, slew 0.535 ns
    u_tile_buf_u_ram1_u_sram_clock_tap (391,298) in  1.984 ns, slew 0.732 ns

The taps of raster bank 1 loaded the branch of the tile buffer in the same
way. No repair buffers clock nets, so these wires were routed as they were.
The leads were chosen on estimated wires at the tree stage and never retuned,
and the register mean then fell by 0.31 ns to the routed block while the
memory arrivals fell by less or more, depending on their wires.

The builder also moves a clock gate towards the branch that feeds it. The
tile buffer's unit gate went from its placed spot to the tree's branch point
in the tile buffer's channel, 623 um from the centre of its 124 registers,
and the lane gates 130 to 204 um from theirs.

Plain estimates mislead the balance. The builder balances gated branches
against each other only coarsely, and the branch means that the tree stage
sees on plain estimates correlate poorly with those of the routed block (0.29
over the 83 gates), against 0.83 with estimates that foretell extraction. The
rest of the error lies in clock wires that go round a macro, which no
estimate from the placement sees. The subgates of the tile buffer sit above,
between and below its two memories, and their branches came 0.2 ns later on
the routed block than foretold.

Fix
---

The tree stage now does the following, in this order:

1. Every clock gate goes to the centre of the pins it drives and is held
   (``FIRM``) while the tree is built.
2. Estimates foretell extraction from the start of the stage, for the
   builder too.
3. After the tree, a global route of the whole block gives the clock wires,
   and the balance reads arrivals from it. A buffer (``sg13g2_buf_1``) goes
   ahead of a gate's clock pin while the mean arrival of the gate's registers,
   and of the registers behind every gate below it, is short of the latest
   branch by more than 0.05 ns, about half a buffer's delay. A group of free
   registers on one net gets a copy of that net's driver instead. The global
   route is followed incrementally after every round.
4. The memories get trunks of their own. A trunk of ``sg13g2_buf_16`` runs
   from the clock port's net beside the root buffer down the centre and along
   each memory pair's channel, at most 500 um between buffers, and ends in a
   ladder of 16 ``sg13g2_buf_2`` beside the pair's clock pins. Each memory's
   tap buffer takes the ladder stage that lands its pin nearest 0.5 ns ahead
   of the register mean. The register tree carries no memory load.

After the last repair on extracted wires the ECO stage retunes the taps with
the same procedure (``retune_memory_taps``). A tap that changes stage is
replaced by a new cell, so the ECO's own bookkeeping routes both nets of the
change again. The trunk, the ladders, the taps and the delay buffers are kept
out of every repair.

Results
-------

Log of the tree stage::

    clock tree: 83 clock gates placed at their loads
    clock tree: branches balanced to 1.944 ns
    clock tree: 154 delay buffers ahead of early branches in 4 rounds
    clock tree: 2 memories on a trunk of 2 buffers and a ladder of 16
    clock tree: 2 memories on a trunk of 3 buffers and a ladder of 16

On the routed block, ``make clock-report`` (own extraction, slow corner)
gives, in ns::

    group              pins      min     mean      max     skew
    memories              6    1.541    1.552    1.560    0.019
    port registers      339    1.951    2.010    2.065    0.113
    gated branches     7500    1.848    1.998    2.079    0.231
    free registers       69    1.942    1.967    2.001    0.060
    registers          7908    1.848    1.998    2.079    0.231

The ECO's retune found every tap already on its best stage, 0.44 to 0.46 ns
ahead of the mean on its extraction.

=================================  ==================  ===================
figure                             route-reset-global  route-clock-balance
=================================  ==================  ===================
register spread, slow              0.596 ns            0.231 ns
port register spread, slow         0.470 ns            0.113 ns
memory clock lead                  0.51 to 1.04 ns     0.44 to 0.46 ns
register mean arrival, slow        2.242 ns            1.998 ns
farthest gate from its registers   623 um              74 um
hold buffers, tree repair          1,950               653
hold buffers, ECO                  1,295               1,316
setup, slow corner (func)          +0.85 ns            +0.88 ns
hold, fast corner (func, shift)    +0.14, +0.14 ns     +0.13, +0.13 ns
recovery, slow corner              +2.53 ns            +0.75 ns
design area                        1,611,002 um2       1,595,162 um2
=================================  ==================  ===================

The spreads, leads and mean come from ``make clock-report``, the hold buffers
from the repair logs of the tree repair and ECO stages (every
``Inserted ... hold buffers`` line of each), and the slacks from the final
stage's summary report, on the flow's own extraction. The register spread
meets the target of 0.25 ns with 0.02 ns to spare, and most of what is left
lies inside branches, not between them.

Sign-off, run with ``--only parasitics,slack,clocks,electrical`` on the
first build of this layout, passed ``slack`` (setup +0.519 ns, hold +0.116
ns), ``clocks`` (port register skew 0.055 ns at the slow corner against 0.5
ns, clock skew 0.229 ns) and ``electrical``, and failed ``parasitics``: 24
trunk and ladder nets had no or partial parasitics. Each of those nets bore
the name of the buffer that drives it, and sign-off's reading of the SPEF
mixed the two. The nets now take the prefix ``clknet_``. The rebuilt layout
has the same figures in every table above, and on it ``parasitics`` (3 of 3)
and ``slack`` (42 of 42) pass.

What was not run
----------------

Sign-off was not run as a whole. On the rebuilt layout, ``clocks`` had not
finished when this record was written, so its figures above are those of the
first build. The recovery slack of the reset fell from 2.53 to 0.75 ns, because the
free registers, the reset synchronizer among them, were delayed to the latest
branch. It was not looked into further. The tree stage's global route is used
for the balance alone; the global route stage routes the block anew.

With the reset tree and the RC corners
--------------------------------------

The balance above was made on the placement of ``route-reset-global``, with the
old reset chains and nominal wires. Built together with the planned reset tree
and the scaled corners (run ``route-clock-merged``), the same stage left the
registers spread by 0.338 ns and the port registers by 0.266 ns at the slow
corner, read on the final stage's SPEF scaled to the slow corner as sign-off
reads it. The clock report now reads that SPEF (``14_final_max.spef``); the
figures above were taken on the nominal one.

The whole excess lay inside one branch. The registers of the raster's output
queue and marks, behind ``u_raster.u_unit_gate``, came 0.24 ns after the mean,
while the rest of that gate's registers were on time::

    clkbuf_2_2__f__00406_ (buf_16  1792,669)  out 1.330
    clkbuf_leaf_6__00406_ (buf_8   2016,956)  out 1.513
    clkbuf_4_2_0__00406_  (buf_1   2014,956)  out 1.609
    clkbuf_5_3_0__00406_  (buf_2   2010,956)  out 1.734
    clkbuf_6_4_0__00406_  (buf_8   1988,956)  out 1.933
    clkbuf_7_4__f__00406_ (buf_16  1957,336)  out 2.204
    clkbuf_leaf_25__00406_ (buf_4  1828,302)  out 2.408

The builder had delayed this subtree with two small buffers to balance it on
estimated wires, and then ran its wire 620 um back south from the delay
buffers at the north of the branch. After routing, the ECO now hangs every
subtree whose registers all arrive more than 0.08 ns after the register mean
from another buffer of the same gated branch, the one whose arrival, with an
estimate of 0.4 ps per micron for the new wire, lands the subtree nearest the
mean (``flow/clock_rehook.tcl``). Only buffers of ``sg13g2_buf_8`` or
larger may take the load. The buffer moved is replaced by a new cell, so both
nets lose their wires and are routed again. The first version also let a
clock gate take the load: it hung ``clkbuf_2_2__f__00406_`` straight on the
raster's unit gate, whose weak output then slowed every branch below it, and
the spread grew to 0.490 ns (run ``route-rehook-gate``). A run before that stopped in the ECO
after the first move, because the loop still read the buffer that it had just
replaced (run ``route-rehook-crash``). Replaced cells are now skipped. On the final layout
(run ``route-closure``) eight subtrees moved, among them the delay buffer
``clkbuf_5_3_0__00406_``, which now hangs on ``clkbuf_leaf_6__00406_``.

``make clock-report`` on run ``route-closure`` (SPEF of the slow corner)::

    group              pins      min     mean      max     skew
    memories              6    1.653    1.669    1.698    0.046
    port registers      339    2.115    2.179    2.285    0.170
    gated branches     7500    2.069    2.169    2.312    0.243
    free registers       69    2.144    2.188    2.247    0.103
    registers          7908    2.069    2.169    2.312    0.243

====================================  ==================  ==================  ==============
figure                                route-reset-global  route-clock-merged  route-closure
====================================  ==================  ==================  ==============
register spread, slow                 0.596 ns            0.338 ns            0.243 ns
port register spread, slow            0.470 ns            0.266 ns            0.170 ns
memory clock lead                     0.51 to 1.04 ns     0.47 to 0.52 ns     0.47 to 0.52 ns
hold buffers in the final netlist     3,655               not counted         2,511
====================================  ==================  ==================  ==============

The first two columns' spreads were read on different SPEF files: the
``route-reset-global`` figures on the nominal extraction, the others on the
slow corner's. The hold buffers are the cells named ``hold*`` in the final
DEF. All three targets are met on ``route-closure``, the register spread with
7 ps to spare. Sign-off's own ``clocks`` check ran in the whole sign-off of
that layout (run record Sign-off of the closure layout).
