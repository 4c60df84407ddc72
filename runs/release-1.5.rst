Release 1.5
===========

Release 1.5 lays out the clock network of release 1.4 again on the same
outline, pins, RTL and spare clusters, and meets the two targets that
release 1.4 missed, the glitch limit on the clock nets and the register
clock spread, with the power and area targets held. Its layout is that of run
``spare-gated``.

Layout runs
-----------

==========================  ==========================================================  ===============================
run                         change                                                      outcome
==========================  ==========================================================  ===============================
``clock-kit-vias``          estimates from the clock tree on with the kit's cut         area 804,394 um2, over
                            resistances; setup repair after the tree moves no cell
``clock-kit-wires``         and the kit's sheet resistance on each metal layer          area 795,442 um2, spread and
                                                                                        crosstalk passed
``clock-final``             long clock nets judged on the global route, wide rule,      every target but power
                            spare flops on the tree, ECO clock rule                     (34.255 mW), not taken
``clock-phases``            setup repair names OpenROAD's LEGACY phase                  byte-equal to ``clock-final``
``clock-wide-1000``         wide rule over 1,000 um, delay copies at most eight-drive   34.387 mW, not taken
``clock-drivers-800``       and sixteen-drive drivers over 800 um only                  33.877 mW
``clock-final-record``      ``clock-final`` from an empty build on a458dd0, with the    the same figures, SIGNOFF PASS
                            record run
``clock-drivers-800-again`` ``clock-drivers-800`` written again on a458dd0              crosstalk 0.213, spread
                                                                                        0.263 ns, not taken
``spare-gated-tie``         spare flops behind their cluster gate, enable tied low      33.273 mW, flops unclocked,
                                                                                        spread 0.264 ns, not taken
``spare-gated-case``        gate timed open, a second gate a cluster, gates not         area 803,284 um2, spread
                            balanced                                                    0.254 ns, not taken
``spare-gated``             gate timed open and balanced                                every target met, released
==========================  ==========================================================  ===============================

Runs ``clock-kit-vias`` to ``clock-drivers-800`` ran on a machine that was
replaced before this release landed, and their builds were lost with it. Their
figures are those that the runs printed at the time. The flow of
``clock-final`` was built again from committed files on the new machine
(``clock-final-record``) and gave the same register spread, area, crosstalk,
slacks and power. ``clock-drivers-800`` was written again from its
description and gave the same power, and its crosstalk and spread, which had
not been measured before the machine stopped, failed.

Three attempts on the power target came before the cause was found. Run
``clock-final`` met every other target at 34.255 mW against 33.5 mW. Taking
the wide rule and the sixteen-drive drivers back to longer nets
(``clock-wide-1000``, ``clock-drivers-800``) saved at most 0.378 mW and broke
the crosstalk and the spread. The power breakdown of ``clock-final`` then
showed the cause: the 80 spare flops on the free clock drew 0.402 mW and the
13 leaves that drove only them 0.286 mW more (design review row DR-40, run
record Spare flop clock). With the flops behind their cluster gates, run
``spare-gated`` takes 33.354 mW.

Record run
----------

``make signoff SIGNOFF_FLAGS=--record VIEWS_RUN=spare-gated`` on commit
2e38a9c, from an empty build folder::

    SIGNOFF PASS pierrot_fbd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: bench_samples_per_kcycle=12521 synth_cells=29757 die_area_um2=2.9094e+06 core_area_um2=2.8501e+06 cell_area_um2=8.1151e+05 wire_length_um=3.1671e+06 power_mw=40.685 period_ns=8.695 setup_slack_ns=0.92944 hold_slack_ns=0.054039 timed_endpoints=44197 exceptions=8 excepted_endpoints=4 max_delays_ns=4

The two set_case_analysis lines that time the cluster gates open count as
exceptions in sign-off, which gave 8 where release 1.4 had 6. Each carries
its reason, and sign-off's ``exceptions`` check passed.

Every own measurement passed. The views' read-back then failed on 4 items,
the timer's warning that each cluster gate's enable is timed against its tie.
The read-back was changed to accept that one warning on those pins alone
(commit f1ce062), with a bad input that puts a case analysis on another tied
pin and fails, and run again on the same views it found all 806 items in
agreement. The clock report, the clock network check and the final netlist's
equivalence proof, which the failed read-back had kept from running, were
then run alone and passed.

=====================================  ==========================================================
check                                  result on ``spare-gated``
=====================================  ==========================================================
``make antenna-strict``                0 markers, 31 rules
``make gated-share``                   99.1%, the 80 spare flops counted apart, all behind gates
``make scan-shift``                    8 chains, 7,932 flops
``make power-ratio``                   idle 7.3%, quarter rate 38.0%
``make power-breakdown``               33.354 mW standard cells with the clock network,
                                       53.958 mW in all
``make reset-timing``                  +2.152 ns slow, +0.651 ns fast at the ports
``make reset-xinject``                 passed on the netlist and the RTL
``make crosstalk``                     0.191 of the supply, reset net ``reset_tree_234442``
``make grid-em``                       15.63% of the limit, Metal1
``make lane-proof``                    81 assertions proved
``make cell-area``                     793,074.2 um2
``make views-check``                   806 items agree (after commit f1ce062)
``make clock-report``                  registers 0.198 ns, port registers 0.129 ns
``make clock-network``                 10,096 clock cells and registers unchanged
``make equivalence-final``             equivalent
bad inputs                             views (8 cases), clock network (3), metal-only ECO (11)
                                       each failed or was refused as it should
=====================================  ==========================================================

``make drc-extra`` ran sign-off's ``drc`` check alone with the kit's extra
rules on the GDS of the record run, in a folder of its own::

    PASS  drc          3 of 3 items passed, 1805 s

Its deck ran 862 KLayout rules and left no marker.

Release run
-----------

The release run, ``make signoff SIGNOFF_FLAGS=--release
VIEWS_RUN=release-1.5``, ran from a fresh clone of commit 07375d2 beside the
locked limits with an empty build folder. It ended at 17:56 UTC, 56 minutes
after it started, with exit 0::

    SIGNOFF PASS pierrot_fbd: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS crosstalk: 40 simulations of 10 nets, worst 0.191 of the supply at reset_tree_134298/A (reset_tree_234442, fast corner, victim high), limit 0.2
    PASS cell_area: 793,074.2 um2 of standard cells, spares, decap cells and fill apart, within the limit of 799,376 um2
    PASS views_check: 806 items agree
    PASS clock_report: registers within 0.198 ns, port registers 0.129 ns, memories 0.5 +/- 0.15 ns ahead
    PASS clock_network: 10096 clock cells and registers of 13_eco as before it

and the final netlist's proof ended EQUIVALENT. ``signoff lock`` in the same
clone then printed ``LOCK PASS``. Every other own measurement passed with the
record run's figures (33.354 mW, idle 7.3%, quarter rate 38.0%, 0 antenna
markers). Against the record run's build on 2e38a9c, the synthesized, placed
and final netlists, DEF and SPEF and the views are byte-equal, the views'
power table but for the run's name, and the GDS is equal by ``strmcmp``, so
``make drc-extra`` on the record run's GDS holds for the release.

The release run measured the crosstalk and the clock spread within their
limits, so their two rows left ``signoff/pending``, which is now empty.

A first release run, from commit 4f02746, was stopped in its sign-off when
CI on the same commit failed a bad input of the floorplan check whose
expected words still held the plural of release 1.4's count of unclocked
pins (mended in 346fd7e). Its final DEF and netlist were byte-equal to the
record run's. ``.ci/run`` passed on 07375d2 in a fresh clone with an empty
HOME, in 680 s.

Rebuild of release 1.4
----------------------

Release 1.4's own release run was made on the machine that was replaced, and
its build was lost. Release 1.4 was built twice from commit 18e3f09 in this
release's session, each time in a fresh clone with an empty build folder by
``make gds`` and ``make views VIEWS_RUN=release-1.4`` (run
``release-1.4-rebuild``), and the two builds were compared:

=====================================  ==========================================================
output                                 between the two rebuilds
=====================================  ==========================================================
synthesized netlist                    byte-equal
placed netlist and DEF                 byte-equal
final netlist, DEF and SPEF            byte-equal
final GDS                              equal by ``strmcmp``
views: LEF, netlist, Liberty models,   byte-equal
SDC files, power table
views: SPEF                            equal but for the ``*DATE`` line
views: GDS                             equal by ``strmcmp``
=====================================  ==========================================================

The final database, DEF and netlist of both rebuilds are also equal by
SHA-256 to the base files of release 1.4's layout that the run record
Metal-only ECO trial lists (``b7a35477...``, ``320f512c...``,
``9d3922b1...``), which were taken from the build of run ``spare-reset``.
The rebuild's power breakdown gave 32.552 mW, release 1.4's figure.

Not done
--------

* The kit's density rules were not run, as on every release.
* A ``make drc-extra`` started on the GDS of ``clock-final-record`` was
  stopped when the release layout moved to ``spare-gated``; nothing from it
  is used. The run on ``spare-gated`` above stands for the release.
* The clock-final trial's sign-off on branch ``eco-trial-1.5`` and the
  measurements of ``clock-wide-1000`` and ``clock-drivers-800`` on the
  replaced machine are recorded as far as they ran; the latter two never
  finished their crosstalk, spread and area before the machine stopped.
* The trial change was not released, and sign-off's bench fails on its RTL
  (run record Spare flop trial).
