Reset assertion and frame start after a reset of the block alone
================================================================

Two cases were worked through the plan for a reset of the block alone while
the sequencer and the display pipeline keep running (design review rows
DR-13 and DR-14). Both held on the design of commit 83104b6, and both led to
a change of the RTL: the reset synchronizer now synchronizes the assertion
too (commit e7d426a), and ``FRAME`` is rejected until ``GEOMETRY`` and
``BASES`` have been accepted since reset.

Reset assertion
---------------

``rst_n`` cleared every register at once, so a port output could fall in
the middle of a cycle. No timing report showed it, because the timer leaves
the arcs from a clear pin to Q out by default. ``make reset-timing`` turns
those arcs on and times every output port that a clear pin reaches against
its output budget. On the signed-off layout of run ``route-l3-margin`` it
failed on the path from ``rst_n`` through the synchronizer's clear pins and
the 30-buffer reset chain::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: m_pix_tvalid (output port clocked by clk)
    FAIL reset_timing: the reset through a clear pin misses m_pix_tvalid by 9.580 ns at the slow corner

With the assertion synchronized, the path starts at the second stage after a
clock edge. On that layout it still ran through the chain, 5.6 ns from the
synchronizer to the ``m_pix_tvalid`` register, against about 3.5 ns that the
budgets leave. The placed stage therefore moves the synchronizer and its test
bypass to the middle of the output registers and drives the 167 registers
that feed output ports through a tree of their own (eight loads to a buffer,
three levels), while the other registers stay on the main net.

The first layout with the branch (run ``route-reset-branch``) let the repair
after the tree rebuild the branch as a chain of 20 repeaters with a hold delay
cell at the port, and the reset reached ``m_axi_rready`` 0.34 ns late. The
branch is now kept out of every repair (run ``route-reset-held``)::

    u_reset_sync.stage_second/Q   2.326
    _21224_/X (bypass)            2.650
    reset_ports_2 (buf_16)        2.875
    reset_ports_1 (buf_16)        3.091
    reset_ports_0 (buf_8)         3.292
    u_cmd.s_cmd_tready/Q          3.550
    s_cmd_tready (out)            4.421   required 6.215, slack 1.794

=============================  ============  ===============  ================
figure                         route-l3-     route-reset-     route-reset-held
                               margin        branch
=============================  ============  ===============  ================
reset to ports, slow (ns)      -9.580        -0.340           +1.794
reset to ports, fast min (ns)  not run       not run          +0.536
setup, sign-off (ns)           +0.361        not run          +0.645
hold, sign-off (ns)            +0.131        not run          +0.127
=============================  ============  ===============  ================

The setup and hold figures of ``route-reset-held`` come from a sign-off run
of the logic, timing, layout and deck checks on that layout (``--only``, with
the bench, coverage, mutants, gate-level runs, power and drop left for the
whole run): 20 checks passed, among them ``crossings`` with the new
synchronizer, ``drc`` with 0 markers and ``lvs``. The final netlist was also
proved equal to the RTL by ``make equivalence-final``.

Whole sign-off
--------------

``make signoff SIGNOFF_FLAGS=--record`` on commit cc26ceb (layout
``route-reset-held``) gave::

    SIGNOFF PASS pierrot_fbd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record check is not applicable in a run that writes ``runs/signoff.csv``.
An earlier whole run on the same layout failed its design check with
``bench/runs: 14 runs (at most 12)``, so ``test=reset_phase`` and
``test=config`` now follow ``test=reset`` and ``test=errors`` within those
runs. The own measurements, the views, the clock report and the final
netlist's equivalence proof passed after it:

=============================  ==================  ==================
figure                         route-l3-margin     route-reset-held
=============================  ==================  ==================
setup, slow corner             +0.361 ns           +0.645 ns
hold, fast corner              +0.131 ns           +0.127 ns
port register skew             0.47 ns             0.37 ns
static drop VDD, VSS           0.073%, 0.054%      0.079%, 0.093%
idle, quarter rate             3.9%, 35.2%         3.8%, 35.2%
gated flops                    99.1%               99.1% (7,835 of 7,908)
mutants, all and control       90%, 90%            90%, 95%
placed cells                   39,285              39,960
=============================  ==================  ==================

Rebuild from a clean checkout
-----------------------------

``make signoff`` in a fresh clone of commit 29606ba, with an empty build
folder, took 34 minutes. The synthesized, placed and final netlists and the
final DEF are byte for byte equal to those of ``route-reset-held``. The whole
run gave ``SIGNOFF PASS pierrot_fbd: 29 passed``, with the record check
passing against ``runs/signoff.csv`` (the lock check has no locked copy to
compare with outside the project's home). The own measurements, the views,
the clock report and the equivalence proof passed with the figures above.

Synchronizer held from global placement
---------------------------------------

In ``route-reset-held`` the synchronizer was moved to the south band only
after scan stitching, so its chain neighbours stayed in the lane region and
the placer had arranged its neighbourhood for the old place. The move
belongs with the boundary flops, so the synchronizer is now held there from
global placement on (commit bde54cf, run ``route-reset-global``), and the
chain takes it between south band registers (``u_cmd.pitch_upper[26]`` and
``u_axi_rd.walk_row_base[27]``). The commit message of bde54cf compares the
first global route of the new run (31 edges, 32 tracks) with the final one
of the old run; after repair the new run has 172 edges over by 249 tracks,
all with free tracks, against 217 tracks before.

``make signoff SIGNOFF_FLAGS=--record`` on commit bde54cf::

    SIGNOFF PASS pierrot_fbd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=============================  ==================  ==================
figure                         route-reset-held    route-reset-global
=============================  ==================  ==================
setup, slow corner             +0.645 ns           +0.400 ns
hold, fast corner              +0.127 ns           +0.131 ns
reset to ports, slow, fast     +1.794, +0.536 ns   +2.226, +0.766 ns
port register skew             0.37 ns             0.41 ns
register clock spread          0.56 ns             0.60 ns
memory clock lead              0.55 to 0.87 ns     0.51 to 1.04 ns
static drop VDD, VSS           0.079%, 0.093%      0.073%, 0.069%
idle, quarter rate             3.8%, 35.2%         3.5%, 35.2%
placed cells                   39,960              40,287
=============================  ==================  ==================

The setup margin fell by 0.25 ns with the new placement and stays above
the repair's aim. The own measurements, views, clock report and the final
netlist's equivalence proof passed. The clean-checkout rebuild above was of
the previous layout and was not repeated for this one.

Frame start after reset
-----------------------

A ``FRAME`` packet after a reset found W = H = 0 and the bases at 0. The old
check rejected it for W = 0 alone, so geometry followed by ``FRAME`` started a
frame from address 0 with bases that the sequencer never sent. The model's new
test and the parser's unit bench fail on the previous parser::

    FAIL: frame without bases: 0 packet errors, expected 1
    FAIL: frame without bases started or port held

What was not run
----------------

The reset check covers the output ports other than ``scan_out``, which
carries no transfer in mode ``func``. The paths from a clear pin into the D
pins of other registers are not timed. A register with a reset that such a
path reaches is itself held in reset at the next edge. One without a reset
holds data whose valid bit the reset clears, so what it samples is never
used, but this rests on the RTL's structure and was not proved.
