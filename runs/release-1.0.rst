Release 1.0
===========

Release 1.0 is commit c0a95b3, tagged ``v1.0``. Its RTL, constraints and
layout scripts are those of the layout run ``route-closure`` (scripts of
commit 75b4053), which the whole sign-off judged on commit 956d764 (run record
Sign-off of the closure layout). The commits between them add documents,
records, views' checks and make targets, none of them an input of the layout.

Release run
-----------

The release run cloned the repository afresh, checked out c0a95b3 and ran,
with an empty build folder, an empty home folder and no environment but the
tool paths::

    make signoff SIGNOFF_FLAGS=--release VIEWS_RUN=release-1.0

It synthesized the RTL, built every layout stage to the GDS, ran the whole
sign-off under the release bars, then the project's own measurements, the
views with their read-back, the clock report and the final netlist's
equivalence proof.

It ended with exit 0 after 44 minutes::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS pierrot_fbd: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    PASS power_ratio: idle 5.1% and quarter 36.2% of workload standard-cell power
    PASS reset_timing: worst slack 1.796 ns at the slow corner (max), 167 ports; ...
    PASS reset_timing: worst slack 0.679 ns at the fast corner (min), 167 ports; ...
    425 items agree, 0 differ
    PASS views_check: 425 items agree
    Verdict: EQUIVALENT (exit 0)

Every own measurement passed as well (gated share 99.1%, scan shift through
8 chains, unknowns after reset on the netlist and the RTL, IR feed points).
The synthesized netlist, the final netlist and the final DEF are byte for byte
those of ``route-closure``, so the record check compared the release's
figures with those that the recording run of ``route-closure`` wrote to
``runs/signoff.csv``, and all 16 lay within their bands. The sign-off
figures are those of the release notes: setup +0.558 ns, hold +0.098 ns,
12,521 samples per 1,000 cycles, die area 2,909,427 um2.

``.ci/run`` in another fresh clone of the release commit, with an empty home
folder, passed in 16 minutes (exit 0).

A candidate run of the same command on commit 3bb9511, which differs from the
release commit in documents and checks only, ended the same way in 42
minutes: ``SIGNOFF PASS pierrot_fbd: 29 passed; not applicable: lock, frozen,
rebuilt, levels, faults``, with the record check (16 of 16 figures within
their band of ``runs/signoff.csv``), every own measurement, ``425 items agree,
0 differ`` from the views' read-back and ``Verdict: EQUIVALENT (exit 0)``. Its
synthesized and final netlists and its final DEF were byte for byte those of
``route-closure``, and so were its LEF, netlist, SDC and Liberty views; the
GDS and SPEF views differed only in their time stamps.

The first attempt at the release run asked for ``--release`` and ``--record``
together. Sign-off stopped at once with ``SIGNOFF ERROR: CI and releases
compare figures with the record; write it in a run of your own``, so the
figures of ``runs/signoff.csv`` come from the recording run of
``route-closure`` and the release run compares against them.

The lock check printed N/A in the fresh clones, which have no locked copy of
the limits beside them. It passes in the project's own checkout.

What is open
------------

The hand-off views are delivered; their acceptance is for SoC integration.
The open and unchecked items are those of the release notes.
