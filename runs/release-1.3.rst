Release 1.3
===========

Release 1.3 is commit b0f0800, tagged ``v1.3``. Its layout is that of run
``clock-long`` (run record Clock network on release 1.3), which the release
run built again from a fresh clone.

Release run
-----------

A fresh clone of b0f0800 beside the locked limits, with an empty build
folder, ran ``signoff lock`` (``LOCK PASS``) and then ``make signoff
SIGNOFF_FLAGS=--release VIEWS_RUN=release-1.3`` (run ``release-1.3``) from
21:22 UTC on 2026-12-21. The flow rebuilt the layout of clock-long byte for
byte: the synthesized, placed and final netlists, the final DEF and SPEF and
both pictures are equal to those of clock-long's build, and the GDS is equal
by ``strmcmp``. Sign-off, with the lock and record checks, ended::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        42 of 42 items passed, 324 s
    PASS  clocks       10 of 10 items passed, 554 s
    PASS  power        3 of 3 items passed, 602 s
    PASS  ir           2 of 2 items passed, 848 s
    PASS  lvs          11 of 11 items passed, 894 s
    PASS  drc          3 of 3 items passed, 941 s
    PASS  mutants      2 of 2 items passed, 963 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS pierrot_fbd: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal those recorded on clock-long in ``runs/signoff.csv``:
setup +0.762 ns at the slow corner, hold +0.090 ns at the fast corner, power
40.23 mW, standard-cell area 800,341 um2 in 38,253 placed cells, 12,521
samples per 1,000 cycles, mutants 86.7% and 95%.

Every measurement that followed passed::

    PASS antenna_strict: 31 rules, 0 markers on build/flow/14_final.gds
    PASS gated_share: 99.1% of flops behind clock gates, limit 90%
    PASS scan_shift: 8 chains, 7932 flops, 148 bits compared, 1009 shifts at 40 ns
    PASS power_ratio: idle 5.1% and quarter 36.7% of workload standard-cell power
    PASS power_breakdown: 32.793 mW in standard cells with the clock network, 53.397 mW in all
    PASS reset_timing: worst slack 2.039 ns at the slow corner (max), 167 ports; ... the clear is at
        every one of 5136 cleared registers at least 5.786 ns before edge E1 + 2
    PASS reset_timing: worst slack 0.659 ns at the fast corner (min), ... at least 7.313 ns
    PASS reset_xinject (netlist and RTL), PASS xprop (netlist and RTL), PASS ir_sources
    PASS crosstalk: 96 simulations of 24 nets, worst 0.153 of the supply at reset_tree_134292/A
        (reset_tree_234442, fast corner, victim high), limit 0.2
    PASS grid_em: every branch of VDD and VSS within its LEF limit, highest 17.58% on Metal1 (VSS)
    PASS lane_proof: 81 assertions proved by induction at depth 3 for every cycle after the reset, in 404 s

The views were written and read back (``806 items agree``, ``PASS
views_check``), with the LEF's size and every pin equal to the pin reference
of release 1.1. They equal the views of clock-long but for the run name of
the power table, the ``*DATE`` line of the SPEF files and the time stamps of
the GDS, which is equal by ``strmcmp``. The clock report gives, at the slow
corner, a register spread of 0.215 ns, port registers within 0.128 ns and the
memories 0.546 to 0.557 ns ahead of the register mean; at the fast corner
0.093 ns, 0.058 ns and 0.190 to 0.198 ns. The final netlist was proved equal
to the RTL (``Verdict: EQUIVALENT``). ``make signoff`` ended with exit 0 at
22:28 UTC, 66 minutes after it started. The clone's work tree was unchanged
by the run.

The rows ``crosstalk`` and ``clock_spread`` of ``signoff/pending`` were
removed after this run, which measured both closed. The standard-cell area
stays there, 965 um2 over its target.

Rebuild of release 1.2
----------------------

Release 1.2 was built again from its tag in a clone of its own, with ``make
gds`` and ``make views`` (run ``release-1.2-rebuild``), and compared with
the build of its release run:

=====================================  ==========================================
output                                 against the release run of release 1.2
=====================================  ==========================================
synthesized netlist                    byte-equal
placed netlist (``6_placed.v``)        byte-equal
final netlist, DEF and SPEF            byte-equal
final GDS                              equal by ``strmcmp``; the files differ in
                                       their time stamps
views: LEF, netlist, Liberty models,   byte-equal
SDC files
views: GDS                             equal by ``strmcmp``
views: SPEF at both corners            equal but for the ``*DATE`` line
views: power table                     equal but for the run name
=====================================  ==========================================

Kit's extra DRC rules
---------------------

``make drc-extra`` ran sign-off's DRC check with the kit's extra rules on the
GDS of run ``clock-long`` (``PASS drc 3 of 3 items passed``, 3,392 s on four
threads), with the memories as black boxes and without the density rules.
The release run's GDS is equal to that GDS by ``strmcmp``.

Bad inputs of the views' read-back
----------------------------------

``make views-bad-inputs`` ran on the views of run ``clock-long``: each of the
six bad copies (a moved pin, a pin off the reference, a supply pin of the
wrong use, a dropped Liberty arc, a dropped output delay and an unknown
port in an SDC) failed ``views_check`` with its own message.

After the release
-----------------

Commit bc34c9a restructured two flow scripts without changing what they do:
one walk of the clock network now gives both lists of clock nets, and the
clock routes picture is a mode of the layout picture script. The clock tree
stage and every stage after it were run again with it in the build of
clock-long, and gave the final DEF, netlist and pictures byte for byte and
the GDS equal by ``strmcmp`` to the release run's.

CI
--

``.ci/run`` passed in fresh clones with an empty ``HOME`` and a bare
environment: on 3e1825a, which has the flow of release 1.3 (exit 0, 21
minutes while the whole sign-off of clock-long ran beside it), and on
52337b1, the commit of this record's first version (exit 0, 13 minutes),
with the placed netlist proved equivalent to the RTL.

Not done
--------

The density rules were not run, since the block carries no fill. Release 1.1
was not rebuilt in this session; the record Release 1.1 shows release 1.0
rebuilt byte for byte from its tag. The output-port hold buffers that the
flow's pessimistic output hold check adds were found after the release run
had started, and no run to remove them was made (run record Clock network on
release 1.3, section Hold buffers).
