Release 1.4
===========

Release 1.4 keeps the outline, pins and RTL of release 1.3 and adds spare
cells in the base layers (run record Spare cells), decap cells placed before
detailed routing (run record Decoupling cells) and the flow's metal-only ECO
stage (run record Metal-only ECO trial). It recovers the standard-cell area
at the port hold repair (run record Area at the port hold repair). Its
layout is that of run ``spare-reset``, which the release run built again
from a fresh clone.

Layout runs
-----------

Every run went through the whole layout from the synthesized netlist of
release 1.3, which did not change, on eight threads. The runs table holds a
row for each.

=================  ==========================================================  ============================
run                change                                                      outcome
=================  ==========================================================  ============================
spare-ideal-edge   spares, output delays on the ideal clock edge, input hold   654 hold cells at the output
                   on routes, 400 pF of decap cells as a placeholder           ports; not taken
spare-reference    output delays keep the reference pin, moved by the          no hold cell at an output;
                   late-to-early gap and the reconvergence credit              tie nets named as their
                                                                               cells stopped sign-off's
                                                                               netlist reader
spare-decap        1.55 nF of decap cells from the sizing estimate             routed clean in 2 minutes
spare-ties         tie nets renamed                                            sign-off ``slack`` failed
                                                                               by 0.009 ns on two hold
                                                                               paths
spare-final        the ECO and final stage extract at the kit's cut            SIGNOFF PASS; ``make
                   resistances                                                 crosstalk`` failed on a
                                                                               reset net (0.211)
spare-reset        a reset net to clear pins whose pins span over 300 um       SIGNOFF PASS; the layout of
                   takes the spacing rule and an eight-drive driver            release 1.4
spare-drivers      the ECO gives a sixteen-drive driver to clock nets routed   sign-off ``electrical``
                   over 600 um                                                 failed on a memory read
                                                                               data net; not taken
=================  ==========================================================  ============================

Each of ``spare-ties`` and ``spare-final`` changed only what its
predecessor's sign-off run had shown. On ``spare-ties`` the capture clock of
the two failing paths passes a 1.6 mm clock net with 74 vias, which the
flow's extraction read at 857 ohms and sign-off's at 2,198 with the same
capacitance, because the platform's wire values in the database give each via
2 ohms where the kit gives 20 (run record Area at the port hold repair). On
``spare-final`` the reset net ``reset_tree_034224``, 740 um of wire from a
four-drive buffer to eight clear pins of ``u_raster.g_capture[1]``, coupled
0.211 of the supply into a clear pin at the fast corner. The placed stage now
gives the spacing rule and an eight-drive driver to the eight nets to clear
pins whose pins span more than 300 um.
