Spare flop clock
================

On release 1.4 the spare flops had their clock pins tied low. A spare flop put
into service took its clock from the nearest leaf with a free load, which the
trial found 19 um away for one cluster. The nearest leaf with a free load
lay 331 um from cluster 17's spare flop on release 1.4's layout (378 um to
the leaf's driver), and such a wire would have landed the new register
outside the register spread with no way to balance it in metal.
Release 1.5 clocks every spare flop in the base masks, so that one goes into
service without a change of the clock network (specification, section Clock
network and ECO readiness).

Choice
------

Three ways were weighed.

* A load kept free on a leaf near each cluster. The tree builder fills each
  leaf to eight sinks and cannot be told to leave one pin free, and the
  leaf's delay changes once the load is taken. This way was not tried.
* The spare flops as sinks of the register tree, on the free clock. Run
  ``clock-final`` did this. The flops were balanced with the registers
  (2.184 to 2.340 ns at the slow corner), but they and their wires switched at
  every edge.
* The spare flops behind their cluster's clock gate, with the gate's clock
  pin on the register tree and its enable tied low. The gate holds the flops'
  clock still until a change ties the enable high. This is release 1.5's
  way, run ``spare-gated``.

A probe on a netlist of two flops behind two gates showed why the third way
needs a constraint. With the enable on a ``sg13g2_tielo``, the flow's timer
propagates the tie's constant through the gate, and the flop's clock arrival
reads minus infinity. With the enable driven by a register it reads
0.129 ns, and with ``set_case_analysis 1`` on the tied enable pin it reads
0.115 ns. Both modes' constraints therefore time each cluster gate open, as
it is once a spare flop is in service, and every timer from the tree builder
to sign-off sees the spare flops clocked.

Runs
----

=====================  =========  ==================  ================  ===============  =========================================
run                    power mW   register spread     spare flops,      area um2         note
                                  slow corner (ns)    slow corner (ns)
=====================  =========  ==================  ================  ===============  =========================================
``spare-reset``        32.552     0.363               no clock          794,116          release 1.4, spare flops tied low
``clock-final``        34.255     0.215               2.184 to 2.340    795,482          spare flops on the free tree
``spare-gated-tie``    33.273     0.264               no clock          795,458          behind their gate, enable tied low
``spare-gated-case``   33.537     0.254               1.961 to 2.171    803,284          gate timed open, a second gate per
                                                                                         cluster, gates not balanced
``spare-gated``        33.354     0.198               2.159 to 2.258    793,074          gate timed open and balanced
=====================  =========  ==================  ================  ===============  =========================================

Power is that of the standard cells with the clock network at full load
(``make power-breakdown``), and the area that of the standard cells with
spares, decap cells and fill apart (``make cell-area``).

On ``spare-gated-tie`` the flops had no clock arrival, so the branch balance
could not see them and the clock report failed on 80 unclocked flops. On
``spare-gated-case`` each cluster had a second clock gate for its flops, which
changed the clusters' outline and the placement, and the setup repair after
the tree was taken back whole (Log excerpts, section Setup repair taken back
after the tree), adding 8,480 um2. The balance left the cluster gates out, and
the flops came 0.28 ns ahead of the register mean. On ``spare-gated`` the
cluster's one clock gate clocks the flops, so the clusters keep release 1.4's
cells but one low tie cell (the gate's clock pin no longer needs it), and the
balance takes the cluster gates with the design's gates.

Accounting
----------

The figures are those of run ``spare-gated`` against ``clock-final``.

Power. On ``clock-final`` the 80 spare flops drew 0.402 mW, 5.0 uW each,
against 1.19 uW for the clock pin of a design flop, most of which stand behind
a gate. The 13 leaves that drove spare flops alone drew 0.286 mW more. On
``spare-gated`` the spare cells draw 0.070 mW, all of it in the 40 cluster
gates' clock pins, and the clock tree buffers 6.922 mW against 7.524 mW. The
standard cells with the clock network take 33.354 mW, within the target of
33.5 mW.

Gated share. The 7,932 flops of the design are counted as before: 7,859 of
them (99.1%) stand behind clock gates. The 80 spare flops, counted apart,
all stand behind their cluster gates, so counted in they keep the share at
99.1% (98.1% on ``clock-final``, where they were on the free clock).

Clock report. The spare flops are a group of their own and are held to the
register spread. On ``spare-gated`` they arrive from 2.159 to 2.258 ns at the
slow corner and 0.947 to 1.009 ns at the fast corner, inside the registers'
2.107 to 2.305 ns and 0.887 to 1.047 ns.

Scan. The spare flops are in no scan chain, and the scan checks count 8
chains of 7,932 flops as before. In shift mode the cluster gate stays shut,
since its scan enable is tied low, so the spare flops do not clock in a scan
shift. A spare flop in use is not scanned: its register is not covered by
scan, faults in its input cone are observed only where that cone also reaches
a scan flop, and its output is driven only by the function. A change that
needs its register covered by scan needs new base masks.

Trial
-----

The metal-only ECO stage put cluster 17's spare flop into service on the
layout of run ``spare-gated``, on branch ``eco-trial-1.5g`` with a build
folder of its own (run record Spare flop trial). Cluster 17 is the worst
placed for a clock under release 1.4's rule, 331 um from the nearest leaf with
room, where the next are clusters 11 (276.5 um) and 23 (245.3 um). On
``spare-gated`` its flops arrive 0.024 ns after the register mean at the slow
corner, inside the spread like every spare flop. The change adds a bank-1
sequence bit to ``m_pix_tdata[120]`` with ``spare_17_11`` (``CLK=keep``, its
gate's enable tied to ``spare_17_high10_net``) and cluster 23's XOR.

==========================================  ==============================================
check                                       result
==========================================  ==============================================
metal-only ECO stage                        passed: 2 spares, 9 nets routed again, no
                                            clock net, 0 router markers
the change without the gate's connect       refused: the gate has its enable tied low
base-layer XOR                              no difference in 10 layers
equivalence, ECO netlist to changed RTL     equivalent
sign-off drc, lvs, slack, electrical,       passed (setup +0.929 ns, hold +0.054 ns)
frozen
clock report on the ECO's layout            passed, ``spare_17_11`` at 2.228 ns slow
                                            (+0.025 ns) and 0.978 ns fast (+0.038 ns)
bench of the change                         passed on the changed RTL and the ECO's
                                            netlist, failed as it should on the base
equivalence, base netlist to changed RTL    no answer (exit 2), not shown different
sign-off bench, changed RTL                 failed: the reference model and the locked
                                            testbench know no sequence bit
==========================================  ==============================================

A probe in the trial found that the stage's refusal of a closed gate covered
only flops taken by ``add``. Commit ceb4e26 extends it to every spare flop in
use, and the probe's change is now refused (case ``gate_closed_connect``).
The same change, run again through the stage of the main line on the same
base, passed with 2 spares and 9 nets routed again.

The trial was first made on run ``clock-final``, before the spare flops went
behind their gates (branch ``eco-trial-1.5``, not taken): the flop
``spare_17_00`` kept its clock on the tree at +0.021 ns against the register
mean, and the stage, XOR, ECO netlist's proof and five sign-off checks passed
there too.

Not done
--------

The first way, a free load kept on a leaf, was not tried. The cluster's clock
gate now serves its flops, so no spare clock gate is left for a change that
needs one.
