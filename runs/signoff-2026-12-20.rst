Sign-off of the first routed layout
===================================

The whole sign-off ran on the layout of run ``route-l3`` (flow commit
3472869, RTL of commit 77372b5), started by ``make signoff`` at 17:38 and
finished after 23 minutes, with ``[decks] extra_rules = false`` and eight
cores. Excerpts of its output::

    FAIL  structure    6 of 7 items passed, 48 s
            fail constant_output: 22 constant outputs not listed under [[allow]] what = "constant_output": m_axi_araddr[0], m_axi_araddr[1], m_axi_araddr[2], m_axi_araddr[3], m_axi_araddr[4] and 17 more
    PASS  equiv        6 of 6 items passed, 207 s
    PASS  electrical   19 of 19 items passed, 342 s
    PASS  slack        42 of 42 items passed, 345 s
    PASS  clocks       10 of 10 items passed, 600 s
    PASS  ir           2 of 2 items passed, 742 s
    PASS  routing      6 of 6 items passed, 842 s
    PASS  lvs          11 of 11 items passed, 1126 s
    FAIL  drc          3 of 4 items passed, 1382 s
            fail rule/M1.e: 7 of '5.16. M1.e Min. space of Metal1 lines if, at least one line is wider than 0.15 µm and the parallel run is more than 1.0 µm is 0.22 um' at (617.51, 910.80) in pierrot_fbd, (719.45, 910.80) in pierrot_fbd, (1615.88, 910.80) in pierrot_fbd and 4 more
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for pierrot_fbd: run once with --record, and commit it
    figures: bench_samples_per_kcycle=12521 synth_cells=28594 die_area_um2=2.9088e+06 core_area_um2=2.8496e+06 cell_area_um2=8.0776e+05 wire_length_um=3.0453e+06 power_mw=45.278 period_ns=8.695 setup_slack_ns=0.68372 hold_slack_ns=0.12064 timed_endpoints=43911 exceptions=6 excepted_endpoints=6 max_delays_ns=4
    SIGNOFF FAIL pierrot_fbd (not signed off): 27 passed; failed: structure, drc, record; not applicable: frozen, rebuilt, levels, faults

Every other check passed: lock, design, size, bench, crossings, placement,
coverage, grid, antenna, parasitics, corners, macros, gatesim, exceptions,
power, rtl, constrained, sdc, mutants and goals. The kit's extra rules and
the density rules were not run.

The 22 constant outputs are the AXI read address fields that the interface
description fixes; they are now listed under ``[[allow]]``.

All seven M1.e markers lie on the upper edge of the two bank ``ram1``
memories (y = 910.7 um), between the memory's edge metal and Metal1 wires
that the router laid along it 0.2 um away, over runs of 7 to 194 um. The
router keeps the plain Metal1 spacing from the memories' Metal1 blockage.
The global route stage now blocks Metal1 in a band of 1 um round each
macro.

The record check needs a whole run with ``--record`` and its
``runs/signoff.csv`` committed.

Sign-off of the final layout
============================

The second whole run, ``make signoff SIGNOFF_FLAGS=--record`` at 18:58 on
the layout of run ``route-l3-margin`` (commit 385da3b, RTL of commit
461b8d3), with the Metal1 band round the macros, the constant outputs
listed and setup repair aimed 0.35 ns past the target. It finished after
21 minutes and wrote ``runs/signoff.csv``::

    PASS  structure    7 of 7 items passed, 34 s
    PASS  equiv        6 of 6 items passed, 251 s
    PASS  electrical   19 of 19 items passed, 257 s
    PASS  slack        42 of 42 items passed, 262 s
    PASS  clocks       10 of 10 items passed, 510 s
    PASS  ir           2 of 2 items passed, 761 s
            note: static, with ideal supplies: VDD over its 31 pin shapes on TopMetal1; VSS over its 32 pin shapes on TopMetal1
    PASS  routing      6 of 6 items passed, 929 s
    PASS  lvs          11 of 11 items passed, 1178 s
    PASS  drc          3 of 3 items passed, 1193 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_samples_per_kcycle=12521 synth_cells=28785 die_area_um2=2.9112e+06 core_area_um2=2.8518e+06 cell_area_um2=7.9855e+05 wire_length_um=2.9299e+06 power_mw=43.387 period_ns=8.695 setup_slack_ns=0.36108 hold_slack_ns=0.13082 timed_endpoints=43941 exceptions=6 excepted_endpoints=6 max_delays_ns=4
    SIGNOFF PASS pierrot_fbd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures of that run beside the verdict: clock latency 2.39 ns at the slow
corner, clock skew 0.65 ns, port skew 0.47 ns, clock slew 141 ps at the
typical corner (limit 150), static drop 0.07% (0.85 mV).

Unchecked here: the kit's extra rules and density rules; the drop with the
SoC's feed points, since the run fed each supply over all its TopMetal1 pin
shapes; the kit's stricter antenna deck.

Drop at the SoC's feed points
-----------------------------

With ``signoff/power_sources.toml`` included, the power and drop checks ran
alone on the same final layout (``signoff run signoff/pierrot_fbd.toml
--only power,ir --record``, 19:30)::

    PASS  ir           2 of 2 items passed, 444 s
            note: static, with ideal supplies: VDD at the 372 points of power.sources; VSS at the 384 points of power.sources
    drop/VDD pass 0.073 % (at most 3), 0.876 mV at _23214_ (1679.63, 978.688)
    drop/VSS pass 0.053583 % (at most 3), 0.643 mV at _23259_ (1668.11, 975.487)

The whole run with this feed has not been repeated.

Rebuild from a clean checkout
-----------------------------

``make signoff`` ran at 19:42 in a fresh clone of commit e063dcb, with an
empty build folder and a bare environment, and took 32 minutes to its end.
The synthesized netlist, the final netlist and the final DEF came out byte
for byte equal to those of run ``route-l3-margin``. The whole run included
the feed points of the integration notes and the record check::

    PASS  ir           2 of 2 items passed, 930 s
            note: static, with ideal supplies: VDD at the 372 points of power.sources; VSS at the 384 points of power.sources
    PASS  drc          3 of 3 items passed, 1130 s
    PASS  lvs          11 of 11 items passed, 1226 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS pierrot_fbd: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's own measurements, the views and the clock report that the
target runs next all passed, with the same figures as on the signed-off
layout (idle 3.9%, quarter 35.2%, gated share 99.1%).

Unchecked in both whole runs: the kit's extra rules and density rules, and
the kit's stricter antenna deck.
