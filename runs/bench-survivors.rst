Testbench survivors and random start
====================================

Four mutants survived the testbench in the whole sign-off run on commit
cc26ceb, and the verification description listed two weaknesses of the
reset checks: the bench failed from a start state of random values, and a
late release of the internal reset passed. The RTL is unchanged.

Random start
------------

The raster's assertions on its bank selects are qualified by the internal
reset, which holds its start value until edge E1 + 1. From random starts
they fired at the first edge. The bench now turns every assertion off at
time 0 and on again when its own reset model applies the internal reset,
which is the moment the block's reset takes effect. Sign-off's Verilator
build uses ``--x-initial unique``, so the plusarg ``+verilator+rand+reset+2``
selects a random start. It was added to ``test=reset``, which keeps all its
other checks, so sign-off still has twelve runs.

The assertion control was seen to work both ways. The bench before it failed
``test=idle`` from two of eight random starts in each simulator (four-state
simulator starts 2 and 8, Verilator seeds 2 and 4, ``fbd_raster.sv:325`` at
the first edge). A copy of the RTL with that assertion made always false
fails from the first edge after the release in both simulators, from zeros
and from random starts. A first version turned the assertions on at the
first reset only, by the bench's reset count, which another block raises at
the same event; Verilator ran the two in the other order and left the
assertions off, so they are now turned on at every reset. With the bench as
it is, all twelve runs pass in the
four-state simulator from zeros and from a random start each, and in
Verilator from three random seeds each.

Release of the command port
---------------------------

``s_cmd_tready`` is driven by a flop on the free-running clock that the
internal reset clears. It is clocked out of reset at edge R1 + 2 and rises
just after it, so the first word is taken at R1 + 3. The specification's
section Reset and the interface description now state this, and the bench
checks that ``s_cmd_tready`` is high at the second edge after every release
it has seen. A copy of the synchronizer whose release passes a third flop
(assertion unchanged) fails this check in ``test=idle``::

    BENCH FAIL: 73.916 ns cycle 8: second edge after the reset's release: s_cmd_tready 0

The bench before this change passes on the same copy.

Clock gate probe
----------------

The specification now gives, for each of the 26 gates that ``clk`` feeds
directly, what opens it, and states that every one of them passes each edge
from E1 + 2 to R1 + 2 of a reset and none passes an edge in idle after that.
The testbench sees only the ports, which sign-off requires, so the probe is
a top of its own around the whole testbench (``tests/unit/clocks``, run by
``make bench-probe`` and ``make unit``). It catches two of the survivors::

    u_raster.reset_hold stuck at 0:   BENCH FAIL: 23.914 ns cycle 3: gates closed at an edge in reset: u_raster unit
    u_tile_buf.unit_open stuck at 1:  BENCH FAIL: 76.090 ns cycle 9: gates open at an idle edge: u_tile_buf unit

On the RTL as it is, ``make bench-probe`` gave ``10 passed, 0 failed`` (five
runs in each simulator, 8 min 39 s, most of it the Verilator build), with 6
edges in reset and 3,503 idle edges checked in each ``test=idle`` run. Both
mutants fail from zeros and from random starts 1 to 3 in the four-state
simulator. They were not built in Verilator. The mutated copies are ``rtl/`` with the one line changed, in the
build folder, and the command is the probe's from ``tools/unit_tests.sh``
with the copy's files in place of ``rtl/files.f``.

The random start alone does not catch ``u_raster.reset_hold`` stuck at 0:
100 random starts of ``test=narrow`` in the four-state simulator passed on
it, and so did sign-off's ``test=reset`` from its random start. The raster's flops keep start values only if the internal reset starts
low, so that no falling edge clears them, and every term of the raster's
unit gate enable is also 0 at every edge of the reset; otherwise the gate
opens once in reset and the flops take their reset values.

Mutants
-------

=================================  ========================  ========================
figure                             before (commit 4207bc0)   after (commit e3e64b7)
=================================  ========================  ========================
all modules, caught                27 of 30 (90%)            27 of 30 (90%)
control logic, caught              19 of 20 (95%)            19 of 20 (95%)
survivors in sign-off              4 (numbers 18, 20, 22,    the same 4
                                   97)
survivors the probe catches        none                      22 and 97
lines and branches covered         100%, 100%                100%, 100%
=================================  ========================  ========================

Both columns come from ``signoff run signoff/pierrot_fbd.toml --only
lock,design,bench,coverage,mutants`` with ``--out`` in the build folder::

    SIGNOFF PARTIAL pierrot_fbd (not signed off): 5 passed; not run: gatesim, size, ...
    note: survivor 22 (all): rtl/fbd_raster.sv:67: u_raster.reset_hold stuck at 0 in 'unit_open | reset_hold', in the logic of u_raster.u_unit_gate.enable
    note: survivor 97 (control): rtl/fbd_tile_buf.sv:107: 'frame_start | beat_valid | queue_nonempty | pin_men' stuck at 1, in the logic of u_tile_buf.unit_open

In the after run, 7 of the 27 caught mutants (numbers 4, 7, 15, 17, 19, 27
and 28, all in ``test=workload``) ended at sign-off's CPU limit of 13 s as
hangs, which count as caught, where the before run had the watchdog's
failure. The machine was busier during the after run. Repeated from its
``.cmd`` file afterwards, mutant 4 reaches the watchdog in 8.4 s with the new
bench and 8.6 s with the old one, so the workload's watchdog of 400,000
cycles leaves little margin to that limit.

What remains
------------

The probe runs outside sign-off, so sign-off's mutant check still counts
``u_raster.reset_hold`` stuck at 0 and ``u_tile_buf.unit_open`` stuck at 1 as
survivors. The two never-reset mutants change no port in mode ``func``: the
gate in front of each passes edge E1 + 2, where the flop takes a cleared
value while every flop that reads it is held in clear. With ``test_mode`` a
pulse between two edges leaves the stale bit for one edge. For
``u_lane[1].entry_valid`` it is dropped at ``column_valid``, which samples
only at step 6. For ``u_tile_buf.claim_third`` it starts a phantom tile in a
lane, whose rows are written to tile 0 of raster bank 0 while that bank is
free and are overwritten by the next frame; this was reasoned, not run. The
gate-level runs of sign-off, which add their own start options, were not
run here, so whether the plusarg of ``test=reset`` takes the place of their
start for that run was not seen.
