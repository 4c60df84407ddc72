Reset tree
==========

On the signed-off layout of run ``route-reset-global`` the synchronized
reset reached the registers other than the output registers through
whatever the design-rule repair had built on the main reset net: chains of
``load_slew`` and ``fanout`` buffers up to 28 deep, 1,152 buffers for 5,677
clear pins. Each later repair made them longer. Sign-off's worst recovery
path ran through 31 of them::

    u_reset_sync.stage_second/CLK      2.663
    u_reset_sync.stage_second/Q        2.994
    _21224_/X (bypass)                 3.436
    reset_main31477/X                  3.673
    load_slew36506 ... fanout41858     7.883   (30 buffers)
    u_raster.g_capture[0].data[3]/RESET_B  7.887   required 10.237, slack 2.350

Because sign-off times the slow corner with 12% more capacitance than the
flow did, the flow aimed setup repair 0.35 ns past the target to keep this
path clear (run record Recovery at sign-off's slow corner).

Fix
---

The placed stage now builds the main tree itself, in the same way as the
output registers' branch. The loads of ``reset_main`` are split at the median
of their longer side until each group holds eight, the kit's fanout limit,
and a buffer goes to each group's centre (``sg13g2_buf_4`` at the leaves,
``buf_8`` and then ``buf_16`` above), moved off the macros' placement
blockages. ``reset_main`` is a ``buf_16``. The tree and the branch are kept
out of every later repair, and the 106 nets above the last level, which run
hundreds of microns, are routed at twice the spacing. The floorplan check
gained the item ``reset_tree``, which fails when a clear pin that is not tied
lies more than ten buffers behind the synchronizer, or on no tree at all. On
the placed layout of ``route-reset-global`` it fails (1,542 clear pins behind
11 to 22 buffers), and on ``tests/cases/layout/reset_chain.tcl``, which puts
eleven buffers ahead of one clear pin.

The worst recovery path of the final layout (run ``route-closure``)::

    u_reset_sync.stage_second/CLK      2.221
    u_reset_sync.stage_second/Q        2.602
    _21224_/X (bypass)                 3.083
    reset_main31477/X   (buf_16)       3.316
    reset_tree_3        (buf_16)       3.610
    reset_tree_2        (buf_16)       4.246
    reset_tree_1        (buf_8)        4.739
    reset_tree_0        (buf_4)        5.178
    u_raster.g_capture[0].data[94]/RESET_B  5.227   slack 4.953

Results
-------

Figures from sign-off's ``slack`` check (``--only slack,electrical``) on each
layout, and from ``make check-floorplan`` and a trace of the final database.

==========================================  ==================  ==============
figure                                      route-reset-global  route-closure
==========================================  ==================  ==============
clear pins on the reset                     5,677               5,677
buffers on the reset                        1,152               816
deepest clear pin, buffers from the         28                  6
synchronizer
levels of the main tree                     none planned        4
insertion delay, slow corner, from the      5.22 ns             3.01 ns
synchronizer's clock pin
worst recovery, func, slow / fast           +2.350 / +6.043     +4.953 / +6.758
worst removal, func, slow / fast            +1.149 / +0.371     +1.098 / +0.376
worst recovery, shift, slow / fast          +23.404 / +27.147   +25.692 / +27.794
worst removal, shift, slow / fast           +1.154 / +0.508     +1.570 / +0.604
setup repair aim past the target            0.35 ns             0.05 ns
==========================================  ==================  ==============

The six buffers of the deepest path are the slew buffer that repair puts
between the synchronizer and the bypass multiplexer, ``reset_main`` and the
four levels. The output registers' branch is unchanged: three levels, 167
clear pins, four buffers from the synchronizer.

What remains
------------

The repair step's noise estimate still flags the long reset nets. On the
routed block without the wider spacing (run ``route-rc-corners``) three nets
could move by up to 0.64 of the supply (``reset_tree_132860``), and on the
final layout three still could by up to 0.63 (``reset_tree_133022``). The
wider spacing did not lower the estimate, and why was not found. Sign-off has
no noise check, and no run here has simulated a glitch on the reset nets.
This stands as an open item. The flow's timer reads
the long wires of the upper levels about 0.2 to 0.3 ns faster than sign-off
(recovery +5.26 against +4.95 ns), which the recovery margin covers (run
record Timing at sign-off's RC corners).
