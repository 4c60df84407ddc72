Reset recovery at sign-off's slow corner
========================================

On the RTL of commit 461b8d3, whose unit clocks open on activity, the routed
block met setup by the flow's own timer with 0.32 ns to spare, but only by
0.083 ns by sign-off's timer (run ``route-l3-band``). The worst path is the
reset's recovery check from the synchronizer's second stage to a read
capture flop of raster bank 0::

    Startpoint: u_reset_sync.stage_second$_DFF_PN0_
    Endpoint: u_raster.g_capture[0].data[94]$_DFF_PP0_
              (recovery check against rising-edge clock clk)

Behind the synchronizer's mux the reset runs through 40 buffers in series,
mostly ``sg13g2_buf_1`` and ``_2`` with 5 to 55 fF each, across the die to
the bank 0 channel. The placed netlist had 13 of them; the design-rule and
setup repairs after the tree took the chain apart and rebuilt it longer.
Sign-off times the slow corner on its largest RC, about 12% over the flow's
extraction, and on a path that is mostly wire and small buffers that cost
0.35 ns.

Holding the reset tree's nets during the repairs (trial
``route-l3-reset-hold``) kept the chain at 26 buffers after the tree but 35
after global routing, since the design-rule repair that followed still cut
its segments, and sign-off's timer then read -0.015 ns: with the nets held,
setup repair could no longer work on the path. The hold was dropped.

Setup repair now aims 0.35 ns past the target after the tree, on global
routes and in the ECO stage.

=========================  ==============  ==================  ================
sign-off timer             route-l3-band   route-l3-reset-hold route-l3-margin
=========================  ==============  ==================  ================
setup slack, ns            +0.083          -0.015              +0.361
hold slack, ns             +0.108          +0.126              +0.131
electrical, clocks         pass            pass                pass
=========================  ==============  ==================  ================

Run ``route-l3-margin`` has 39,285 cells without fill, 798,548 um2. Its
register mean latency is 2.39 ns, against 2.18 ns on ``route-l3``, and the
memory taps lead it by 0.54 to 0.88 ns; the clock report gives a register
spread of 0.59 ns, again between gated branches. Whether the tree moved in
setup repair or with the new RTL was not separated.

Not done: the reset tree is still a chain across the die. A tree built for
it, like the clock's, is the proper cure and would give the margin back.
