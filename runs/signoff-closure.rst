Sign-off of the closure layout
==============================

Layout run ``route-closure`` is built from the scripts of commit 75b4053:
the planned reset tree, timing and repair at sign-off's RC corners, the
balanced clock tree with its memory trunks, and the re-hang of late clock
subtrees after routing. ``make signoff SIGNOFF_FLAGS=--record
VIEWS_RUN=route-closure`` ran on commit 956d764, whose RTL, constraints and
layout scripts are those of 75b4053, with the testbench of the survivors'
work. It rebuilt nothing of the layout, ran the whole sign-off and then the
project's own measurements, the views with their read-back, the clock report
and the final netlist's equivalence proof. The command ended with exit 0.

Verdict
-------

::

    PASS  goals        2 of 2 items passed, 0 s
    figures: bench_samples_per_kcycle=12521 synth_cells=28607 die_area_um2=2.9094e+06 ...
             setup_slack_ns=0.55833 hold_slack_ns=0.098135 ...
    SIGNOFF PASS pierrot_fbd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The limits now hold the outline fixed at RTL freeze as a goal, and the
``goals`` check read ``die_area_um2: 2.9094e+06 (at most 2.91e+06)`` beside
the throughput goal (12,521 samples per 1,000 cycles, at least 12,000). The
record check was not applicable in a recording run; it wrote 14 figures to
``runs/signoff.csv``.

Figures
-------

================================  ====================  =================
figure                            route-reset-global    route-closure
================================  ====================  =================
setup slack, slow corner          +0.400 ns             +0.558 ns
hold slack, fast corner           +0.131 ns             +0.098 ns
scan shift setup, slow corner     +23.404 ns            +25.692 ns
port register skew, slow          0.41 ns               0.177 ns
clock skew (sign-off)             0.60 ns               0.279 ns
clock slew at typical             not recorded          90.6 ps
static drop VDD / VSS             0.073% / 0.069%       0.070% / 0.064%
DRC markers, LVS                  0, clean              0, clean
coverage lines / branches         100% / 100%           100% / 100%
mutants all / control             90% / 95%             90% / 95%
placed cells                      40,287                38,698
cell area                         824,231 um2           799,376 um2
utilization (routed)              56.5%                 55.7%
power, typical (sign-off)         44.19 mW              44.04 mW
================================  ====================  =================

The project's own measurements on the same layout, from ``make measure``::

    PASS gated_share: 99.1% of flops behind clock gates, limit 90%
    PASS scan_shift: 8 chains, 7908 flops, 148 bits compared, 1006 shifts at 40 ns
    PASS xprop: handshakes low from the third to the 8th edge of reset; ... (netlist and RTL)
    PASS ir_sources: VDD 372 points on 31 straps, VSS 384 points on 32 straps
    PASS power_ratio: idle 5.1% and quarter 36.2% of workload standard-cell power
    PASS reset_timing: worst slack 1.796 ns at the slow corner (max), 167 ports; 13364 endpoints in 27 groups, 8 below zero with a reason
    PASS reset_timing: worst slack 0.679 ns at the fast corner (min), 167 ports; 13364 endpoints in 27 groups, 0 below zero with a reason

The idle share rose from 3.5% to 5.1% of full-load standard-cell power. The
memory trunks and ladders and the 57 delay buffers ahead of early branches run
on the free clock and switch in idle too. Both ratios stay within their limits
(15% and 40%).

The views' read-back passed, ``425 items agree, 0 differ``, against this
run's report, with setup and hold slack within 6 ps of sign-off's at every
mode and corner. The clock report gave a register spread of 0.243 ns, port
registers 0.170 ns and memory leads of 0.471 to 0.516 ns at the slow corner.
The equivalence tool proved the final netlist equal to the RTL (``Verdict:
EQUIVALENT (exit 0)``).

What was not run
----------------

The kit's extra DRC rules and its density rules were not part of this run
(``extra_rules = false``, as the command allows over 10,000 cells). The extra
rules ran on the same GDS in a run of their own (run record The kit's extra
DRC rules). The density rules were not run, since the block carries no fill.
Gate-level runs use sign-off's own start options, and whether the random
start of ``test=reset`` took their place was not looked at.
