Release 1.6
===========

Release 1.6 keeps the layout of release 1.5, run ``spare-gated``, byte for
byte. Its RTL changes in simulation alone, its limits give the planned size
that the requirements give, and its documents close gaps in the command, read
and rate rules.

Assertions in scan shift
------------------------

The raster's one-hot write select check and write and read check, and the
tile buffer's claim and pop check, were qualified by the internal reset
alone. The RTL has no scan multiplexers, so with ``scan_en`` high every clock
gate is open and the flops load their functional next state at each shift
edge, outside the slot schedule. A scan test entered while a frame drained
then stopped the simulation on the raster's write and read check, although
the memories are still in shift and the block's state is unknown until the
reset that ends the return. Each check now pauses from the first shift edge
until the next internal reset. The pause is a simulation-only flop beside the
checks, which synthesis does not read, and the synthesized netlist is
byte-equal to that of release 1.5 (``cmp`` of the two builds' netlists,
SHA-256 ``751d4bf3...``).

A first form of the pause held its flop in a simulation-only block of its
own, beside the assertions' block. Sign-off's ``design`` check refused it
(``1 places where one tool reads other code than another, assertions aside:
rtl/fbd_raster.sv:255``), so the flop now sits in the same block as the
checks it pauses, one beside each check block. A partial sign-off on the
changed RTL (``--only lock,design,bench,coverage,mutants,gatesim,rtl`` in a
folder of its own, 5 min 23 s) then passed all seven checks, with the same
five mutant survivors as release 1.5.

The smoke bench enters the scan test N cycles after the ``FRAME`` word
(``+scan_entry=N``), shifts 40 edges at 40 ns, returns with a reset of three
edges and checks the next frames bit-exactly. Four runs were added, in both
simulators and at both lane counts. The last three have W = 144, H = 8, read
latency 4 and the output always ready (``+width=144 +height=8 +latency=4``).

======================================  ==================  =============
run                                     RTL of db37ff0      this RTL
======================================  ==================  =============
``+vectors +scan_entry=12 +frames=2``   pass                pass
``+scan_entry=166``                     pass                pass
``+scan_entry=174``                     fail at 3 lanes     pass
``+scan_entry=226``                     fail at 2 lanes     pass
======================================  ==================  =============

Verilator, on the RTL of db37ff0 at two lanes, entry 226 (72 of 108 beats
out)::

    [3057000] %Error: fbd_raster.sv:326: Assertion failed in tb_top_smoke.dut.u_raster.g_macro[1]: 'assert' failed.

The failing entries lie in narrow windows, 169 to 178 cycles after the
``FRAME`` word at three lanes and 223 to 229 at two, about 20 shift edges
before the stop, and no entry tried at W = 64, 96, 144 or 256 fails at both
lane counts. Only the raster's write and read check fired. The other two
checks never fired in any entry tried, so their pause is not shown to matter
by a run.

The four-state simulator reports a failed assertion and still runs on to the
bench's pass line, exiting 1, so the unit test script now also requires exit
status 0 of every run. With that, ``make unit`` gave 64 passed, 0 failed.

Planned size
------------

The limits gave a planned size of 64,000 cells, so sign-off's ``size`` check
passed a synthesized netlist of up to 96,000 cells, where the requirements'
32,000 allow 48,000. The locked limits now give 32,000, copied into the
project, and the check passes the released netlist::

    PASS  size         2 of 2 items passed, 11 s
            pass cells: 28003 cells (at most 48000), buffers and ties aside; 32000 planned

Release run
-----------

The release run, ``make signoff SIGNOFF_FLAGS=--release
VIEWS_RUN=release-1.6``, ran from a fresh clone of commit a34e1d3 beside the
locked limits with an empty build folder. It started at 03:33 UTC and ended
at 04:53 UTC on 2026-12-23 with exit 0::

    SIGNOFF PASS pierrot_fbd: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: bench_samples_per_kcycle=12521 synth_cells=29757 die_area_um2=2.9094e+06 core_area_um2=2.8501e+06 cell_area_um2=8.1151e+05 wire_length_um=3.1671e+06 power_mw=40.685 period_ns=8.695 setup_slack_ns=0.92944 hold_slack_ns=0.054039 timed_endpoints=44197 exceptions=8 excepted_endpoints=4 max_delays_ns=4
    PASS  size         2 of 2 items passed, 15 s
    PASS  rtl          6 of 6 items passed, 502 s
    PASS  mutants      2 of 2 items passed, 1705 s
    PASS reset_timing: worst slack 2.152 ns at the slow corner (max), 167 ports; 13267 endpoints in 27 groups, 8 below zero with a reason; the clear is at every one of 5136 cleared registers at least 5.592 ns before edge E1 + 2
    PASS reset_timing: worst slack 0.651 ns at the fast corner (min), 167 ports; 13267 endpoints in 27 groups, 0 below zero with a reason; the clear is at every one of 5136 cleared registers at least 7.101 ns before edge E1 + 2
    PASS crosstalk: 40 simulations of 10 nets, worst 0.191 of the supply at reset_tree_134298/A (reset_tree_234442, fast corner, victim high), limit 0.2
    PASS views_check: 806 items agree
    PASS clock_report: registers within 0.198 ns, port registers 0.129 ns, memories 0.5 +/- 0.15 ns ahead
    PASS clock_network: 10096 clock cells and registers of 13_eco as before it

Sign-off's ``rtl`` check compared the final netlist with the changed RTL,
and the final netlist's own proof (``make equivalence-final``) ended
EQUIVALENT. The mutant check caught 26 of 30 over all modules and 19 of 20
in control logic, the same five survivors as in release 1.5 under new draw
numbers, and coverage stayed at 100% of lines and branches. Every other own
measurement passed with release 1.5's figures: 0 antenna markers, gated
share 99.1%, idle 7.3% and quarter rate 38.0%, 33.354 mW in the standard
cells with the clock network, grid current density 15.63% of the limit, 81
assertions of the lane proof, 793,074.2 um2 of standard cells. ``signoff
lock`` in the same clone then printed ``LOCK PASS``.

The release build was compared with a build of main at db37ff0, made in the
same session from an empty folder with the RTL of release 1.5. The
synthesized, placed and final netlists, the placed and final DEF and the
final database are byte-equal, the final SPEF at all three corners equal but
for the ``*DATE`` line, the GDS equal by ``strmcmp``, and the layout and clock
pictures byte-equal to those of ``doc/``. The final database, DEF and netlist
are equal by SHA-256 to the base files of run ``spare-gated`` that the run
record Spare flop trial lists (``6609ea4d...``, ``3a3105a0...``,
``c54c8262...``).

``make reset-timing`` gave other group slacks than the integration notes'
section Reset had listed, which came from an earlier layout and named no
run. That section now gives this run's groups: eight miss setup at the slow
corner with their reasons, against ten before, and the worst hold is
+0.606 ns at the fast corner.

The views of release 1.5 were lost with the replaced machine, so this run's
views were compared with the layout only, by the read-back.

Not done
--------

* The kit's density rules were not run, as on every release.
* ``make drc-extra`` was not run again. The GDS is equal by ``strmcmp`` to
  that of run ``spare-gated``, on which it passed with 862 rules.
