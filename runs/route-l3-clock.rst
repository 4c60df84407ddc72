Clock tree and memory taps
==========================

The tree is built over the registers alone. Before ``clock_tree_synthesis``
the six memory clock pins leave the clock net; the builder runs with leaf
clusters of 8, the kit's fanout limit, and a skew bound of 0.15 ns. Each
memory then gets an ``sg13g2_buf_8`` beside its clock pin, fed from the free
part of the tree, ahead of every clock gate. Of the tree's 53 buffers there,
each tap tries the eight whose arrival lands nearest 0.5 ns ahead of the
register mean and keeps the one that the timer puts nearest, in two sweeps so
that the second sees the other taps' load. A first version took any clock
net and hung two memories from gated branches (``clknet_0__00419_``, behind a
clock gate); the search now walks each candidate back to the clock port
through buffers alone.

Run ``route-l3`` (commit 3472869) at the clock tree stage, estimated
wires; the builder itself reports a latency of 2.17 to 2.28 ns and a skew of
115 ps (Log excerpts, "Clock tree")::

    clock tree: u_raster.u_bank0_ram0.u_sram clock at 1.844 ns, 0.499 ns ahead of the leaves
    clock tree: u_tile_buf.u_ram0.u_sram clock at 1.768 ns, 0.575 ns ahead of the leaves

On the routed block, with its own extraction at the slow corner, ``make
clock-report`` gives, in ns::

    group              pins      min     mean      max     skew
    memories              6    1.402    1.498    1.634    0.232
    port registers      338    1.991    2.223    2.432    0.441
    gated branches     7496    1.947    2.174    2.473    0.526
    free registers       68    2.187    2.255    2.282    0.095
    registers          7902    1.947    2.177    2.473    0.526

The register mean fell by 0.17 ns from the tree stage to the routed block,
so the leads grew: 0.74 to 0.78 ns at the raster banks and 0.54 ns at the
tile buffer. The register spread is 0.34 ns at the tree stage by this timer
and 0.53 ns on the routed block, well over the builder's own 0.11 ns, which
it measures on its own wire model. Sign-off's clock checks pass on this
layout (port registers within the 0.5 ns that a block with macros is
allowed), and setup and hold close at both corners.

The spread lies between gated branches, not within them: inside a gate's
branch the registers spread a median 41 ps and at most 165 ps, but the
branch means run from 1.97 ns at the output queue's entry gates
(``u_raster.u_out_queue.g_entry[*].u_gate``, two gate levels deep behind
``u_raster.u_out_gate``) to 2.45 ns at the profile table's
(``u_cmd.g_profile[*].u_gate``, 208 registers each). The builder balances
gated branches against each other only coarsely.

The clock gates sit a median 19.7 um from the centre of their registers;
``u_tile_buf.u_unit_gate.u_cg`` is 517 um from the centre of its 123
registers, which span the tile buffer's channel and the south band.
``scan_en`` reaches the flops through the buffer tree of the design-rule
repair at placement.

Not done: the leads are not retuned after repair, and the branches are not
balanced by hand (delay ahead of the early gates' clock pins).
