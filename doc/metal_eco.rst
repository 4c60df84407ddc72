Pierrot-FBD metal-only ECO
==========================

A metal-only ECO changes the logic of a finished Pierrot-FBD layout without
touching its base layers, so that a mask set whose front-end layers are made
can take the change on its metal and via masks alone. Every new gate is one of
the spare cells that the layout already holds, and only the wires of the nets
whose pins change are routed again. No cell is added, moved, resized or
removed, fill and decap cells included, and no antenna diode is added.

The stage is ``flow/metal_eco.tcl``. It reads the base layout's final database
(``build/flow/14_final.odb`` unless ``METAL_ECO_BASE`` names another, without
its extension), applies the change, routes, checks and extracts the result, and
writes ``15_metal_eco.odb``, ``.def``, ``.v``, ``_power.v`` and ``.spef`` with
the ``_max`` and ``_min`` copies of each corner. Its reports go to
``reports/`` in the same folder.

Use
---

=====================================  =====================================================
target                                 what it does
=====================================  =====================================================
``make metal-eco ECO_CHANGE=FILE``     applies the change to the base and writes the layout,
                                       its GDS and reports into ``build/metal_eco/``
``make base-layers-check``             compares every layer under Metal1 of the ECO's GDS
                                       with the base's GDS by XOR and fails on a difference
``make base-layers-bad-inputs``        the XOR must fail on a copy of the base GDS with one
                                       cell moved and one added, and pass on the base
                                       against itself
``make metal-eco-bad-inputs``          the stage must refuse each change of
                                       ``tests/cases/metal_eco`` with the reason it states
``make metal-eco-change``              derives a change from an edited copy of the base's
                                       final netlist (``ECO_NETLIST``) into ``ECO_CHANGE``
=====================================  =====================================================

The base is read and never rebuilt by these targets. Its database and GDS
must be those of the same layout, since the XOR takes the GDS and the stage
the database.

Change format
-------------

A change is a text file of edits, one a line, applied in the order given. A
``#`` starts a comment. Names are written as the database and the DEF hold
them: a name that the final netlist escapes loses its backslash and trailing
space, and a bracket inside it takes a backslash (``u_cmd.packet_error``,
``u_lane\[0\].payload_low\[81\]``), while a bit of a port bus keeps its
plain index (``m_pix_tdata[5]``).

============================================  ===============================================
edit                                          meaning
============================================  ===============================================
``net NAME``                                  creates a net
``add NAME MASTER PIN=NET ...``               a new gate of the kit cell ``MASTER``, mapped
                                              onto the nearest free spare of that master
``add NAME MASTER PIN=NET ... spare=SPARE``   the same gate, mapped onto the spare named
``connect INST/PIN NET``                      puts a pin on a net, off the net it was on
``disconnect INST/PIN``                       takes a pin off its net
``free INST``                                 takes a gate out of use: its outputs are left
                                              open and its inputs go to a spare tie net,
                                              but a clock pin stays on its clock net
============================================  ===============================================

An ``add`` names every input of the master and, as a rule, its output. A net
may be given in any of these forms:

=================  ===============================================================
value              net
=================  ===============================================================
``NAME``           the net of that name
``low``            the nearest spare tie net that holds its pins low
``high``           the nearest spare tie net that holds its pins high
``tree:INST/PIN``  a net of the buffer tree that drives ``INST/PIN``, with room for
                   one more load under the fanout limit of 8
``keep``           the net that the pin is on already, for the clock pin of a spare
                   flop alone (``CLK=keep``)
=================  ===============================================================

The ``tree:`` form takes the net of the tree nearest to the spare that has
room, between the buffers too, and serves the reset tree
(``RESET_B=tree:INST/PIN``) and other buffered nets. A reference pin on a
clock net is refused. A spare flop's scan pins stay low (``SCD=low SCE=low``),
so a used spare flop stays out of the scan chains, and its clear stays high
(``RESET_B=high``) for a register without a clear.

Clock of a spare flop
---------------------

From release 1.5 each spare flop is clocked in the base masks through its
cluster's clock gate ``spare_NN_gate``, whose clock pin is a sink of the
register tree and whose enable is tied low (specification, section Clock
network and ECO readiness). The constraints time the gate open. An ``add`` of
a spare flop therefore writes ``CLK=keep``. Of the free spare flops whose
clock pin is on a net of the clock network, the stage takes the one nearest to
the centre of the other pins, and its clock pin keeps its net and its wire, so
no clock net is routed again and no leaf takes a load. On a base whose spare
flops are not clocked, the ``add`` is refused. The change must also tie the
gate's enable high, for example::

    connect spare_17_gate/GATE spare_17_high30_net

and the stage refuses a change that uses a spare flop behind a gate whose
enable is still tied low. The cluster's other spare flop then clocks as well,
with its inputs low and its output open, and stays free for a later change.

No edit may put a pin onto a net of the clock network or take one off it,
because the loads of the leaves are part of the tree's balance. A freed
register therefore keeps its clock pin on its leaf, as a spare flop does.

The ECO stage's own repairs follow the clock rule of the same section: clock
cells are fixed before the repairs, compared after each, and the stage fails
on a moved or changed clock cell.

Spares
------

Spares are the cells whose names start with ``spare_``, apart from the spare
tie cells (``sg13g2_tielo`` and ``sg13g2_tiehi``), whose nets hold the
spares' inputs low and the spare flops' clears high. A spare is free while
its output drives no load. An ``add`` takes the free spare of its master that
lies nearest to the centre of the pins already on the gate's nets, or the
spare that its ``spare=`` word names, and its inputs leave the tie net for the
nets named. The spare keeps its instance name, and the stage's report lists
which spare each new gate took and where it lies.

Refusals
--------

The stage stops with ``FAIL metal_eco:``, the edit and the reason, and writes
no layout, on any of these:

* an ``add`` whose master has no spare in the base, whose spares are all in
  use, or whose spare, the nearest free one or the one named, lies more than
  400 um from the centre of its pins (the clusters stand on a grid of 400 by
  300 um);
* an ``add`` whose ``spare=`` names no spare, a spare of another master or
  one in use;
* an ``add`` of a spare flop without ``CLK=keep``, or whose spare flop has its
  clock pin on no clock net, and ``keep`` for any other pin or master;
* a spare flop in use behind a cluster gate whose enable is still tied low;
* an edit that would put a pin onto a net of the clock network or take one off
  it, a ``tree:`` whose reference pin is on a clock net included;
* an ``add`` of a name that is already a cell, which would be a change of
  master, and the edits ``resize``, ``swap``, ``move``, ``remove``,
  ``delete`` and ``place``;
* an ``add`` that leaves an input of its master unnamed;
* a net left with loads and no driver, a net with two drivers, an input left
  open, or a net driven past the fanout limit of 8;
* any cell found added, moved, resized or removed after a route;
* antenna violations that layer hopping does not cure.

Routing
-------

The nets whose pins change, tie nets included, lose their wires and are routed
again between ``global_route -start_incremental`` and ``-end_incremental``,
then in detail, with antenna violations cured by metal bridges alone. Every
other wire is left as it is, although the router may shift a neighbour to
make way. No clock net is among them. Every cell is locked while the stage
runs and no placement command is used. Where antenna violations
remain after the route, ``repair_antennas -jumper_only`` and a second route
are tried, and the change is refused with the nets named if any remain.

Checks and reports
------------------

The stage then checks placement, router markers, antennas and wiring as the
final stage does, fails on a router marker or wiring fault, extracts the
parasitics and times both corners in both modes. Its reports are:

==================================  ==================================================
report                              content
==================================  ==================================================
``15_metal_eco_changes.rpt``        each edit, the spare taken and its place, the tree
                                    nets chosen, the wire length of each net routed
                                    again before and after, and the worst setup and
                                    hold slack of each scene before and after
``15_metal_eco_before_*.rpt``       timing of the base on its own extraction
``15_metal_eco_*.rpt``              timing of the changed layout, as every stage
                                    reports it
``15_metal_eco_paths.rpt``          the worst setup and hold paths through each net
                                    routed again
``15_metal_eco_limits.rpt``         slew, load and fanout violators
``15_metal_eco_drc*.rpt``           router markers
==================================  ==================================================

The base-layer check, ``scripts/base_layers.py``, reads the kit's stream layer
map and leaves out every layer number that the map gives a metal or via
layer, TopMetal1 and TopMetal2 included, with all their datatypes (drawing,
pin, text, fill, blockage). Every other layer found in either GDS is compared
by XOR on the flattened top cell, in tiles of 250 um on four threads, and the
count and area of the differences are printed for each layer. It fails if any
layer differs, if a GDS or the map cannot be read, or if no layer is left to
compare. Text objects are not compared, as a region holds shapes only. The
check is independent of sign-off's own frozen ``base_layers`` comparison,
which a sign-off configuration can add with a ``[frozen]`` section.

Limits
------

The change is written by hand, or derived by ``make metal-eco-change
ECO_NETLIST=FILE ECO_CHANGE=FILE`` from a copy of the base's final netlist
edited by hand (``scripts/netlist_change.py``). The derived change names the
spares that the edited netlist rewires, and refuses a cell whose master
changes. The stage proves nothing about the logic: the changed netlist must be
proved equivalent to the changed RTL, as ``make equivalence-final`` does for
the final netlist. A used spare flop is not in a scan chain. Where the reset
leaves near a spare are full, a new register's clear comes from the nearest
net of the reset tree with room, which can lie hundreds of microns away. A
change derived from a netlist gives a new register ``CLK=keep``, whatever
clock net the edited netlist names. Sign-off's frozen
check reads the base as a netlist, in which no net may have the name of a
cell, so the spare tie nets carry names of their own (``spare_NN_tieMM_net``).
