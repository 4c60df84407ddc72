Timing at sign-off's RC corners
===============================

Sign-off extracts the routed block with the kit's rules, at the technology
LEF's via resistances, and times the slow corner with every capacitance 12%
over nominal and the fast corner 12% under it (its SPEF files carry
``*C_UNIT 1.12 PF`` and ``*C_UNIT 0.88 PF``). The flow timed both corners on
nominal wires. On an earlier layout the flow read +0.32 ns where sign-off read
+0.083 ns, and the setup repair was aimed 0.35 ns past the target to cover
that gap on the reset's recovery paths.

Change
------

From the clock tree on, each stage sets the kit's wire values with the
capacitance scaled per scene, 1.12 for the slow scenes and 0.88 for the fast
ones (``set_rc_corners`` in ``flow/scenes.tcl``). The ECO and final stages
write the extracted SPEF and read a scaled copy for each corner
(``14_final_max.spef`` and ``14_final_min.spef``). The constraints are read
again once the parasitics are in, since their port delays count from a
register clock pin near the mean arrival, which depends on the wires, and
sign-off chooses it after reading its SPEF. The setup repair now aims 0.05 ns
past the target, a guard band for the changes that the repair makes after the
last extraction, whose wires are estimated. The hold margin stays at 0.1 ns
for the memories' inputs, and the slew and load margins went from 25% and 20%
to 10% each.

Correlation
-----------

Worst slack by path group on each layout, from the final stage's report and
from sign-off's ``slack`` check (``--only slack,electrical``), mode ``func``.
The group ``path delay`` is the bound on ``rst_n`` to the synchronizer.

===================  ==============  =====================  ======================
group, corner        route-reset-    route-rc-corners       route-closure
                     global (flow /  (flow / sign-off)      (flow / sign-off)
                     sign-off)
===================  ==============  =====================  ======================
setup, slow          +0.85 / +0.788  +0.74 / +0.774         +0.90 / +0.992
path delay, slow     +0.65 / +0.400  +0.75 / +0.694         +0.61 / +0.558
recovery, slow       +2.53 / +2.350  +5.01 / +4.777         +5.26 / +4.953
hold, slow           +0.39 / +0.402  +0.29 / +0.331         +0.33 / +0.343
removal, slow        +1.12 / +1.149  +1.22 / +1.271         +1.12 / +1.098
setup, fast          +3.42 / +3.365  +3.40 / +3.398         +3.42 / +3.425
path delay, fast     +2.57 / +2.502  +2.69 / +2.626         +2.59 / +2.522
hold, fast           +0.14 / +0.131  +0.13 / +0.121         +0.08 / +0.098
removal, fast        +0.43 / +0.371  +0.52 / +0.542         +0.40 / +0.376
===================  ==============  =====================  ======================

On the final layout the flow's worst setup at the slow corner (+0.61 ns, on
``rst_n``) is 52 ps above sign-off's (+0.558 ns), its worst hold at the fast
corner (+0.08 ns) 18 ps below sign-off's (+0.098 ns), and its worst hold at
the slow corner 13 ps below. Three groups remain further apart than 50 ps:
register setup at the slow corner (the flow 92 ps below sign-off), the
``rst_n`` bound at the fast corner (68 ps above) and recovery at the slow
corner (307 ps above).

What remains and why
--------------------

The rest comes from the extraction, not from the corners. The flow's own
extractor and sign-off's differ on the same layout. The hand-off views were
first timed on the flow's extraction, scaled the same way, and their setup
slack lay 52 to 92 ps from sign-off's at every mode and corner. Timed by the
same scripts on a SPEF from the open extractor with the kit's rules, as
sign-off extracts, they agree with sign-off within 6 ps (run record Hand-off
views and their read-back). The differences are largest on long nets: the
``rst_n`` route from the north pin to the synchronizer at the south band, and
the upper levels of the reset tree, whose wires the flow reads about 0.2 ns
faster per level. The flow's own extraction was kept for the flow's stages,
since its repair and the router read it directly, and the views and sign-off
use the open extractor's SPEF. The recovery paths keep 4.95 ns of slack, so
the residual does not bind. The 52 ps on ``rst_n`` at the slow corner is
optimistic in the flow and slightly exceeds the 0.05 ns guard band; sign-off
still shows +0.558 ns there.

One stage keeps nominal wires. The clock tree stage estimates its wires from
the extraction rules, so that its balance sees the routed block's order of
branches (run record Clock tree balance), and those estimates ignore the
per-corner values: on the placed layout the net ``reset_main31478`` read
0.166 pF of wire at both the slow and the fast scene, where the scaled values
give 0.233 pF at the slow one. The stage repairs nothing, and its balance and
taps compare arrivals with each other, but the absolute arrivals it aims at
are those of nominal wires. The routed block's figures are read on the scaled
SPEF and meet their targets. This stands as an open item.
