Spare flop trial
================

The trial puts into service, by the metal-only ECO stage alone, the spare flop
of the cluster that is worst placed for a clock, on the release 1.5 candidate
layout of run ``spare-gated``. On that layout each cluster's two spare flops
hang behind the cluster's clock gate ``spare_NN_gate``, whose clock pin is a
sink of the register tree and whose enable is tied low, and the constraints
time the gate open. A change that takes a spare flop keeps its clock pin
(``CLK=keep``) and ties the gate's enable high. The trial ran on branch
``eco-trial-1.5g`` of a clone of the repository, with a build folder of its
own, and was not released. Every figure below is of the ``spare-gated`` base
or of the trial on that branch.

Choice of cluster
-----------------

A cluster is as well placed for a clock as the better of its two flops. Two
measures were taken with a script of the trial branch
(``scripts/spare_flop_clock.tcl``, ``make spare-flop-clock`` there).

* Under the rule of release 1.4 a spare flop's clock pin was tied, and a change
  had to take a load on a leaf of the register tree. The measure is the
  distance, along x and y, from the flop's centre to the nearest pin of a leaf
  that drives fewer than 8 loads. A leaf is a net of the clock network that
  drives a register's clock pin. It was taken on a rebuild of release 1.4's
  layout (commit 18e3f09), read in place.
* On ``spare-gated`` the measure is each spare flop's clock arrival at the slow
  corner with maximum RC, with the gate open as the constraints time it,
  against the mean of the 7,932 registers of the design.

=========  ===========================  ===============================
cluster    release 1.4, nearest leaf    ``spare-gated``, arrival against
           with a free load (um)        the register mean, slow (ns)
=========  ===========================  ===============================
17         331.0                        +0.024
11         276.5                        +0.031
23         245.3                        +0.014
06         242.3                        -0.043 (earliest)
18         233.8                        +0.004
21         4.7                          +0.055 (latest)
=========  ===========================  ===============================

Cluster 17, near the east edge at 2184, 667 um, is the worst placed under
release 1.4's rule. Every leaf near it was full, and
the nearest with room, ``clknet_leaf_2__00441_``, lay 331 um away. The earlier
figure of 371 um was not reproduced exactly. Measured to the leaf's driver the
distance is 378.1 um, and to the centre of the leaf's pins 374.7 um, and
cluster 17 is the worst by each of them. Counting only leaves with no clock
gate above them, which a register of the free clock needs, cluster 17's
nearest lies 740 um away and cluster 23's 1,061 um.

On ``spare-gated`` the registers arrive from 2.107 to 2.305 ns, mean 2.203 ns,
and the 80 spare flops from 2.159 to 2.258 ns, all inside that spread.
Cluster 17's flops arrive at 2.227 ns (+0.024 ns) through ``spare_17_gate``,
whose clock pin is on ``clknet_leaf_23_clk``, and two delay buffers behind it,
on ``clknet_delay39686``. At the fast corner they arrive at 0.977 ns against a
mean of 0.940 ns (+0.037 ns). The arrivals give no reason to take another
cluster, so the trial takes cluster 17, and ``spare_17_11``, the nearer of its
two flops to the change's pins.

Change
------

A receiver of the output stream had no way to tell a lost or repeated beat.
With the change, every beat read from raster bank 1 (the odd global rows)
carries a sequence bit in ``m_pix_tdata[120]`` in place of the low bit of
sample 15. The bit is 1 in the first bank-1 beat after reset and alternates
with each bank-1 beat after it, across rows and frames. The specification's
section Output order states the behaviour, and the interface description's
port table points to it.

In ``fbd_raster`` a new register, ``bank1_sequence``, on the free clock,
toggles with bank 1's ``capture_enable``, and the push data takes it in bit
120 of a bank-1 beat. ``capture_enable`` is a register of the unit clock, and
the unit clock runs at every edge where it is high, because ``valid_pipe[1]``
is high with it, so each read counts once.

The change list ``flow/changes/bank1_sequence.txt`` was written by hand from
the RTL and the base's final netlist. ``_25242_``, the ``a22oi`` whose ``B1``
takes ``u_raster.g_capture[1].data[120]``, now takes the new register. The
capture flop of bit 120 keeps its scan path to ``data[122]``. The toggle takes
an XOR spare and the register the spare flop with ``CLK=keep``, and the last
edit ties ``spare_17_gate/GATE`` to ``spare_17_high10_net``. Cluster 17's own
XOR lies 498 um from the centre of the toggle's pins, and the nearest one, in
cluster 27, would leave ``spare_17_11`` 438 um from the centre of the
register's pins, both past the stage's limit of 400 um. Cluster 23's XOR
serves.

Base
----

The base is the final layout of run ``spare-gated`` (commit 2e38a9c), copied
into the trial's ``build/flow`` with its keys, synthesis, extraction, reports
and ``scan_chains.txt``. The hashes are kept beside the copies as
``build/flow/base.sha256``. The copies were checked against the record run's
own files after the copy, before the stage and before the base netlist's
proof. The base netlist's proof and bench read a further copy outside
``build/flow``.

==================  ================================================================
file                SHA-256
==================  ================================================================
``14_final.odb``    6609ea4dc3ea1e09203ffce0ba69a326d4dbc766255daaac66b524f1968d931a
``14_final.def``    3a3105a02e740892f8572d0ce3d43bc7d364dda2889cebbb28c7130951e9e3cd
``14_final.gds``    9928008a3493ac82973d102bf603798dee9fe0de501ca46dcf10f5027f4f705d
``14_final.v``      c54c8262b5524a241e797d26331480eb63d21c27ebd39712c86a63667f8a82f5
==================  ================================================================

The record run's whole sign-off on this base ended in SIGNOFF PASS with 29
checks passed, setup slack +0.929 ns and hold slack +0.054 ns.

Stage
-----

``make metal-eco ECO_CHANGE=flow/changes/bank1_sequence.txt`` took 45 s on
four threads, the GDS merge included.

===================================  ===========================  ==================  ==============
new gate                             spare                        place (um)          distance from
                                                                                      its pins (um)
===================================  ===========================  ==================  ==============
``u_raster.bank1_sequence_toggle``   ``spare_23_12``, xor2_1      2194.56, 992.25     272.9
``u_raster.bank1_sequence_reg``      ``spare_17_11``, sdfrbpq_1   2184.24, 670.95     344.8
===================================  ===========================  ==================  ==============

The register's clock pin stayed on ``clknet_delay39686``, and its clear went
to ``reset_tree_134439``, the nearest reset net with room, 374.9 um from the
spare. Nine nets were routed again, and the router moved no wire of any other
net. No net of the clock network was among them, so the stage's log has no
clock net lines.

=================================================  ===========  ==========  ========
net                                                before (um)  after (um)  added
=================================================  ===========  ==========  ========
``u_raster.bank1_sequence``                        0.0          907.1       +907.1
``u_raster.bank1_sequence_next``                   0.0          742.6       +742.6
``reset_tree_134439``                              165.2        690.4       +525.2
``u_raster.g_capture[1].capture_enable``           35.6         303.3       +267.7
``u_raster.g_capture[1].data[120]``                319.1        4.6         -314.5
spare tie and high nets (4)                        166.2        147.3       -18.9
=================================================  ===========  ==========  ========

From the stage's log::

    metal eco: connect spare_17_gate/GATE to spare_17_high10_net
    metal eco: 9 nets routed again: reset_tree_134439 spare_17_high10_net spare_17_tie19_net spare_17_tie21_net spare_23_tie19_net u_raster.bank1_sequence u_raster.bank1_sequence_next u_raster.g_capture\[1\].capture_enable u_raster.g_capture\[1\].data\[120\]
    metal eco: 0 router markers, 0 antenna violations, 0 wiring faults
    PASS metal_eco: 2 spares used, 0 gates freed, 9 nets routed again

The detailed route found one antenna violation and cured it with one metal
bridge, so no second repair ran. The limits report of slew, load and fanout
violators is empty. The worst slack by the flow's timer did not move in any
scene:

============  ==============  =============
scene         setup (ns)      hold (ns)
============  ==============  =============
func_slow     0.901           0.254
func_fast     2.672           0.063
shift_slow    26.262          0.254
shift_fast    28.151          0.063
============  ==============  =============

On the new paths the flow's timer gives these slacks:

=================================================  =============  ==============
path                                               slow (ns)      fast (ns)
=================================================  =============  ==============
``spare_17_11`` to the output queue, setup         4.754          7.112
``capture_enable`` to ``spare_17_11``, hold        1.205          0.349
``spare_17_11`` to itself, hold                    1.634          0.543
reset to ``spare_17_11``, removal                  1.661          0.679
=================================================  =============  ==============

Sign-off
--------

Sign-off ran ``signoff run signoff/pierrot_fbd.toml --only
drc,lvs,slack,electrical,frozen --out build/signoff_trial -j 4`` in 13 min 47
s, with ``[files]`` on the ECO's DEF and GDS and the synthesis netlist of the
changed RTL, and a ``[frozen]`` section with the base DEF as start and
``keep = ["base_layers", "pins", "outline"]``.

::

    PASS  frozen       3 of 3 items passed, 126 s
    PASS  electrical   19 of 19 items passed, 147 s
    PASS  slack        42 of 42 items passed, 148 s
    PASS  drc          3 of 3 items passed, 635 s
    PASS  lvs          11 of 11 items passed, 823 s
    figures: period_ns=8.695 setup_slack_ns=0.92944 hold_slack_ns=0.054039
    SIGNOFF PARTIAL pierrot_fbd (not signed off): 5 passed; not run: lock, design, bench, ...

Of the 42 slack items, 38 are equal to the base's record run. The other four
are the output setup of ``scan_out[7]`` from ``u_raster.g_capture[1].data[63]``,
which gained 0.001 to 0.003 ns, in mission mode at the slow corner and in
shift mode at all three. As on the
base, the memories are black boxes to DRC and LVS, the kit's extra DRC rules
were not run and density was not checked.

Clock report
------------

``make clock-report`` on the ECO's layout (``CLOCK_REPORT_DIR`` and
``CLOCK_REPORT_STAGE`` on the branch) passed. The used flop stays inside the
register spread at both corners.

=============  ==================  ==============  ===================  ==========
corner         registers (ns)      register mean   ``spare_17_11``      verdict
=============  ==================  ==============  ===================  ==========
slow, max RC   2.107 to 2.305      2.203           2.228 (+0.025)       PASS
fast, min RC   0.887 to 1.047      0.940           0.978 (+0.038)       judged at
                                                                        slow only
=============  ==================  ==============  ===================  ==========

::

    PASS clock_report: registers within 0.198 ns, port registers 0.129 ns, memories 0.5 +/- 0.15 ns ahead

Checks
------

=========================================  ==========================================================
check                                      result
=========================================  ==========================================================
metal-only ECO stage                       passed: 2 spares, 9 nets routed again, 0 router markers,
                                           0 antenna violations, 0 wiring faults
the change without the gate's connect      refused: ``spare_17_gate, the gate that clocks
                                           spare_17_11, has its enable tied low``
base layers, ECO against base              passed: 10 layers under Metal1, no difference (97 s)
base layers, bad input                     failed as it should on a moved and an added cell (5 of 10
                                           layers differ), passed on the base against itself
stage refusals                             each of the 10 cases of ``tests/cases/metal_eco`` refused
                                           with its reason
equivalence, ECO netlist                   equivalent to the changed RTL (74 s)
equivalence, base netlist                  no answer after 9 min 15 s (exit 2): the changed RTL's
                                           new register found no partner in the base netlist, six
                                           compare points rested on unpartnered registers, and no
                                           trace was found that parts the designs; the proof did
                                           not show the base non-equivalent (unmet). The listing of
                                           open goals that followed held 34,096 of 34,097 under the
                                           relation by names, the one left being the new register's
                                           next state
bank-1 sequence bench, changed RTL         passed: 2 frames of 9 tile rows, 216 beats, 96 from bank 1
                                           with bit 120 set in 48
bank-1 sequence bench, ECO netlist         passed, alike
bank-1 sequence bench, base netlist        failed as it should: 48 of the 96 bank-1 beats differ
sign-off bench, changed RTL                failed: 4 of 15 items passed; each of the 11 runs that
                                           reaches a bank-1 beat stops at its bit 120, as the
                                           reference model and the testbench know no sequence bit
sign-off frozen, electrical, slack         passed, 3, 19 and 42 items
sign-off drc, lvs                          passed, 3 and 11 items
clock report, ECO layout                   passed at the slow corner, ``spare_17_11`` +0.025 ns
=========================================  ==========================================================

The proofs' own lines are in the log excerpts of the tools, section Spare
flop trial. The branch's target ``spare-flop-clock`` fails when the layout has no extraction,
and the branch's ``clock-report`` fails when the ECO's layout cannot be read;
each was seen to fail so. The first ``make base-layers-check`` stopped before
the comparison, because a proof started beside it rewrote the same make key
file. Run alone, it passed as above.

Probe of the gate refusal
-------------------------

The stage looks for a closed gate only behind spare flops taken by ``add``. A
probe change that wired ``spare_17_11`` by ``connect`` edits alone, leaving
``spare_17_gate`` tied low, passed the stage with 6 nets routed again. The
flow's timer and the clock report time the gate open through the
constraints, so neither of them shows that such a flop would never be
clocked. The equivalence proof of the probe's netlist against the changed
RTL gave no answer after 7 min 21 s (exit 2), so it did not pass. It paired
the new register with ``spare_17_11``, found its data and clear to differ and
named ``spare_17_gate``, its tie nets and ``spare_17_11`` as suspects. The
clear differed because the probe left the flop's clear on its high tie net.
The proof is therefore the check that stood between such a change and the
masks on the branch. Commit ceb4e26 on the main line extends the refusal to
every spare flop in use after the edits, and a change wired like the probe is
refused there (refusal case ``gate_closed_connect``).

Open
----

* The trial was not released. Branch ``eco-trial-1.5g`` was never merged into
  the main line, so the change list
  ``flow/changes/bank1_sequence.txt``, the changed RTL and the trial's script
  ``scripts/spare_flop_clock.tcl`` are not in the repository. This record
  describes them.
* The base netlist was not shown non-equivalent to the changed RTL by the
  proof. The bench shows the difference at bit 120 of every second bank-1
  beat.
* The reference model and the locked testbench were not changed, so
  sign-off's bench fails on the changed RTL (``signoff run ... --only bench
  --out build/signoff_bench``). A release of the change would first have to
  add the sequence bit to the model and the testbench.
* Only the five sign-off checks of the layout ran on the ECO, and the bench
  on the RTL, so the changed layout is not signed off. The others (the lock,
  gate-level simulation, RTL equivalence, antennas, power and IR among them)
  were not run, nor were the views, their read-back and the measurements.
* ``u_raster.bank1_sequence`` is 907 um long and ``reset_tree_134439`` gained
  525 um. The crosstalk check was not run on the changed layout.
* The new register is in no scan chain, so scan does not cover it, and the
  capture flop of bank 1's bit 120 now feeds only the scan chain.
* On the branch the stage's gate refusal did not cover a spare flop wired by
  ``connect`` (probe above); the main line's stage covers it.
* The branch ran with ``thread_count`` 4 and four threads in the tools' make
  include, where main sets 8.
