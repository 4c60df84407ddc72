Release 1.2
===========

Release 1.2 is commit c73f39e, tagged ``v1.2``. Its layout is that of run
``power-final`` (run record Power recovery), which the release run built
again from a fresh clone.

Release run
-----------

A fresh clone of c73f39e beside the locked limits, with an empty build
folder, ran ``make signoff SIGNOFF_FLAGS=--release VIEWS_RUN=release-1.2``
(run ``release-1.2``) from 16:42 UTC on 2026-12-21. The flow rebuilt the
layout of power-final: the same ECO log, 1,641 nets routed again, a design
area of 1,585,047 um2, and sign-off's figures equal to those recorded on
power-final in ``runs/signoff.csv``. Sign-off, with the lock and record
checks, ended::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        42 of 42 items passed, 288 s
    PASS  clocks       10 of 10 items passed, 457 s
    PASS  power        3 of 3 items passed, 587 s
    PASS  ir           2 of 2 items passed, 960 s
    PASS  lvs          11 of 11 items passed, 1059 s
    PASS  mutants      2 of 2 items passed, 1114 s
    PASS  drc          3 of 3 items passed, 1312 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS pierrot_fbd: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures: setup +0.444 ns at the slow corner, hold +0.073 ns at the fast
corner, power 39.93 mW, standard-cell area 798,276 um2 in 38,318 placed
cells, 12,521 samples per 1,000 cycles, mutants 86.7% and 95%.

The measurements that followed passed but one, as on power-final::

    PASS antenna_strict: 31 rules, 0 markers on build/flow/14_final.gds
    PASS gated_share: 99.1% of flops behind clock gates, limit 90%
    PASS scan_shift: 8 chains, 7932 flops, 148 bits compared, 1009 shifts at 40 ns
    PASS power_ratio: idle 5.0% and quarter 36.4% of workload standard-cell power
    PASS power_breakdown: 32.422 mW in standard cells with the clock network, 53.026 mW in all
    PASS reset_timing: worst slack 2.030 ns at the slow corner (max), 167 ports; ... the clear is at
        every one of 5136 cleared registers at least 5.819 ns before edge E1 + 2
    PASS reset_timing: worst slack 0.540 ns at the fast corner (min), ... at least 7.345 ns
    PASS reset_xinject (netlist and RTL), PASS xprop (netlist and RTL), PASS ir_sources
    FAIL crosstalk: clknet_3_0__f__00406_, fast corner, victim high: 0.245 of the supply at
        clkbuf_leaf_0__00406_/A, 1 of 5 receiving pins above 0.2
    PASS grid_em: every branch of VDD and VSS within its LEF limit, highest 18.40% on Metal1 (VSS)
    PASS lane_proof: 81 assertions proved by induction at depth 3 for every cycle after the reset, in 499 s
    measurements failed: crosstalk

The crosstalk miss stands in ``signoff/pending`` (run record Power recovery).
The views were written and read back (``806 items agree``, ``PASS
views_check``), with the LEF's size and every pin equal to the pin reference
of release 1.1. The views' power table gives 25.854 mW in standard cells,
6.568 mW in the clock network and 20.604 mW in the memories at full load,
53.026 mW in all. The final netlist was proved equal to the RTL (``Verdict:
EQUIVALENT``). The clock report gives, at the slow corner, a register spread
of 0.348 ns, port registers within 0.096 ns and the memories 0.495 to
0.504 ns ahead of the register mean; at the fast corner 0.154 ns, 0.057 ns and
0.164 to 0.172 ns. The register spread misses the project's target of
0.25 ns, which release 1.1 met with 0.243 ns; the leaves sized to their load
spread the arrivals, and sign-off's ``clocks`` check passes. ``make
signoff`` ended with exit 2 at 17:48 UTC because of the crosstalk miss.

CI
--

``.ci/run`` passed in a fresh clone of c73f39e with an empty ``HOME`` and a
bare environment (exit 0, about 15 minutes), with the placed netlist proved
equivalent to the RTL.

Not done
--------

Release 1.1 was not rebuilt from its commit in this session; the record
Release 1.1 shows release 1.0 rebuilt byte for byte from its tag. The kit's
extra DRC rules were not run on release 1.2's GDS. The views' bad inputs
(``make views-bad-inputs``) ran on release 1.1's views, which have the same
pins, not on release 1.2's.
