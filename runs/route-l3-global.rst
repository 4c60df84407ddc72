Global route capacity
=====================

The global route is judged before anything is routed in detail. With the
capacity cuts that suit a flat IHP block of this size (Metal2 0.65, Metal3
0.5, 0.15 above, Metal1 0.8) the router ended 3060 tracks over the cut
capacity, with the tightest place at the west die edge, from (0.0, 158.4)
to (28.8, 187.2) um, at 136% of what detailed routing can fill (Log
excerpts, "Global route").

The congestion report names the nets there: control and data of the tile
buffer that run north from the south band past ``u_tile_buf.u_ram1``.
Metal1 to Metal4 are blocked over the macro, so the 9.6 um margin between
the macro and the die edge was their only vertical way. The other places
over capacity are the mouths of the three memory channels, above all the
west end of the raster bank 1 channel, where the write data, the addresses
and the read capture outputs of both bank 1 memories pass.

Trials on the tree-repaired database of the netlist of commit 1899582
(Metal1 / Metal2 / Metal3 / Metal4 and Metal5 cuts), in tracks over the cut
capacity:

=======================================  ========  ==============================
cuts                                     overflow  tightest place
=======================================  ========  ==============================
0.8 / 0.65 / 0.5 / 0.15                  3060      west margin, 136%
0.8 / 0.5 / 0.35 / 0.15                  1599
0.8 / 0.4 / 0.25 / 0.1                   787       west margin, 139%
0.8 / 0.3 / 0.15 / 0.05                  290       west margin, 136%
same, margins beside macros closed       195       bank 1 channel mouth, 123%
same, channel mouths cut less            691       bank 1 channel mouth, 125%
=======================================  ========  ==============================

The flow now closes the vertical layers in the die margin beside each macro
that is flush with the core edge (cut 0.95), which sends those nets round
the macro's inner edge, and keeps the cuts low. Lower cuts inside the
channel mouths made things worse and were dropped.

Run ``route-l3`` (commit 3472869) ends its global route 154 tracks over on
107 edges, 192 after the repair on global routes, all on edges that still
have free tracks; the tightest place is the bank 1 channel mouth
at 120%. Detailed routing finished with no violations in 34 s on 8 threads.
Setup on global routes was +0.89 ns at the slow corner, hold +0.10 ns at the
fast corner.

Open: the remaining overflow lies in the channel mouths, which placement
fills; it is not zero at global route, as the flow intends.
