Limits at sign-off's extraction
===============================

The first routed layout (run ``route-l3-first``, RTL of commit 77372b5,
routing scripts of 3472869 without the limit margins, and with an ECO
stage that ran only on missed checks) met
setup and hold by sign-off's timer, but not its limits::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_tile_buf.u_ram0.u_sram/A_DIN[4] 0.68 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 3 pins over; worst u_raster.g_capture[0].data[37]$_DFF_PP0_/Q 318.8 fF (at most 300), u_raster.g_capture[0].data[40]$_DFF_PP0_/Q 314.9 fF (at most 300)

The flow's own extraction read these nets at 0.51 ns and 280 fF, inside
the limits. ``A_DIN[4]`` is driven by an ``sg13g2_buf_4`` in the south band
at (60, 100) and reaches the pin at (58, 376) round ``u_tile_buf.u_ram1``
with 0.20 pF of wire. The capture flop ``g_capture[0].data[37]`` sits in the
bank 0 channel at x = 506 um and drives an ``a22oi`` of the output mux at
the bank 1 channel mouth, 1,155 um away.

Design-rule repair now keeps 25% of each slew limit and 20% of each
capacitance limit in hand after the tree, on global routes and in the ECO
stage, which runs on the routed block's extraction every time: it removes
the fill, repairs limits, setup and hold, destroys the wires of every net
whose pins changed and routes those again. In run ``route-l3`` it added
1,354 cells (1,342 of them hold buffers that restore the 0.1 ns hold margin
on extracted wires) and rerouted 6,730 nets to no violation.

===================  ===============  =========
sign-off timer       route-l3-first   route-l3
===================  ===============  =========
setup slack, ns      +0.685           +0.684
hold slack, ns       +0.078           +0.121
electrical items     11 of 19         19 of 19
clocks items         10 of 10         10 of 10
===================  ===============  =========
