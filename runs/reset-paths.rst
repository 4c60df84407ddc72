Paths from the clear pins into other registers
==============================================

The internal reset leaves the synchronizer's second stage just after edge
E1 + 1 and clears the registers through their clear pins. A cleared Q then
runs through logic to the data inputs of other registers, the memories and
the clock gates, which capture at edge E1 + 2. ``make reset-timing`` timed
only the paths that end at the output ports, so these paths had no check.

The check now times every endpoint that a path through a clear pin reaches,
with the timer's clear arcs turned on, as a setup path at the slow corner and
a hold path at the fast corner, each corner in a session of its own. Only the
assertion launches: the kit's clear arc runs from the fall of ``RESET_B`` to
the fall of Q, and a release leaves Q at its reset value until the next edge.
Paths that end on a clear pin are the release's recovery and removal checks,
which sign-off times. Here they only mark the registers that the reset
clears.

The endpoints are grouped by unit (the first name of the instance path) and
kind:

=============  ==============================================================
kind           endpoints
=============  ==============================================================
cleared        data input of a register whose clear pin the reset drives
uncleared      data input of a register with its clear pin tied high
scan           scan data input (``SCD``), unused in mode ``func``
gate           enable of a clock gate
memory         input pin of an SRAM macro
=============  ==============================================================

A group below zero passes only with a reason from the check's reason list
(``scripts/reset_reasons.txt``), and the reason must cite a section of the
specification by a title that the specification has. A group below zero
without a reason is a miss, and the check also fails when the search finds
no cleared register, fewer than 10,000 endpoints, or stops at its path limit.

Corners and parasitics
----------------------

The final stage writes the nominal extraction only. The scaled copies
``build/flow/14_final_max.spef`` and ``14_final_min.spef`` were made from
``14_final.spef`` by changing the ``*C_UNIT`` line alone, to 1.12 PF and
0.88 PF. The make rule passes each corner its own file, so in a build
folder without them the check fails with ``cannot read``. It also refuses a
SPEF whose unit line is not the corner's scale::

    FAIL reset_timing: build/flow/14_final_min.spef has '*C_UNIT 0.88 PF' where the slow corner needs '*C_UNIT 1.12 PF'

The ports moved a little with the scale. The nominal figures are those of
the check before the change on the same layout:

==============================  ===========  =============
reset to the ports              nominal C    scaled C
==============================  ===========  =============
slow corner, setup              +2.226 ns    +2.167 ns
fast corner, hold               +0.766 ns    +0.734 ns
==============================  ===========  =============

Results
-------

On the signed-off layout of run ``route-reset-global`` (its build results
copied, not rebuilt), 13,364 endpoints in 27 groups were reached at each
corner, beside the 167 output ports, and the reset clears 5,677 of the
7,908 registers. Every group meets hold at the fast corner. Nine groups miss
setup at the slow corner, each with a reason:

=====================  =========  ===========  ===========  ===============
group                  endpoints  setup slow   hold fast    reason
=====================  =========  ===========  ===========  ===============
u_axi_rd cleared       145        -1.362       +0.708       cleared
u_axi_rd gate          3          +2.539       +1.186
u_axi_rd scan          274        +2.562       +0.548
u_cmd cleared          2,104      -0.364       +0.620       cleared
u_cmd gate             18         +2.733       +0.981
u_cmd scan             2,082      +3.653       +0.613
u_lane[0] cleared      207        -1.579       +0.946       cleared
u_lane[0] gate         13         +3.252       +1.252
u_lane[0] scan         233        +2.238       +0.930
u_lane[0] uncleared    681        -2.307       +1.006       lane data
u_lane[1] cleared      207        -1.313       +0.972       cleared
u_lane[1] gate         13         +3.384       +1.238
u_lane[1] scan         270        +2.894       +0.888
u_lane[1] uncleared    681        -2.288       +1.007       lane data
u_lane[2] cleared      207        -0.989       +0.937       cleared
u_lane[2] gate         13         +3.334       +1.205
u_lane[2] scan         242        +2.778       +0.909
u_lane[2] uncleared    681        -2.304       +0.996       lane data
u_raster cleared       1,337      -1.279       +0.743       cleared
u_raster gate          15         +0.757       +1.252
u_raster memory        304        +1.325       +1.065
u_raster scan          1,568      +1.440       +0.651
u_reset_sync scan      1          +6.142       +0.753
u_tile_buf cleared     905        +0.061       +0.873
u_tile_buf gate        8          +0.844       +1.352
u_tile_buf memory      150        +1.309       +1.246
u_tile_buf scan        1,002      +1.786       +0.690
=====================  =========  ===========  ===========  ===============

Slacks are in nanoseconds. The reasons cite the specification's section
Reset. A cleared register is still held in reset at edge E1 + 2, because the
reset is released no earlier than just after that edge. The lanes' data
registers load only behind stage gates, and what they take at edge E1 + 2 is
read only after a new load behind a valid bit that the reset clears.

The worst path runs from the reset through the main tree to the clear pin of
a lane's ``vertical`` flag and on through the column pass into a residual
register::

    load_slew36872/X (sg13g2_buf_1)            5.201 v
    u_lane[0].vertical$_DFF_PP0_/Q             5.626 v
    u_lane[0].residual[21]$_DFF_P_/D          12.526 ^   required 10.219, slack -2.307

The clock gates meet setup by 0.757 ns or more, so a gate whose enable the
reset clears is closed at edge E1 + 2. The memories' inputs meet both checks.

The placed stage, timed from its placement estimate with an ideal clock,
also passes. There ``u_tile_buf cleared`` falls to -0.818 ns, which its
reason covers, so ten groups are below zero.

Bad input
---------

The case ``reset_timing_no_reasons.txt`` of ``make measure-bad-inputs``
feeds the check an empty reason list, and each of the nine groups below zero
becomes a miss::

    FAIL reset_timing: u_axi_rd cleared misses u_axi_rd.walk_address[31]$_DFFE_PP0P_/D by 1.362 ns at the slow corner and has no reason
    FAIL reset_timing: u_lane[0] uncleared misses u_lane[0].residual[21]$_DFF_P_/D by 2.307 ns at the slow corner and has no reason

The first whole run of ``make measure-bad-inputs`` after the change stopped
at the older case ``reset_timing_late_outputs.sdc``. The slow corner printed
its FAIL line, but the target exited 0, because the corner loop kept its
result in the same shell variable that the verdict sets, and the passing
fast corner overwrote it. The loop now keeps its own flag, and the whole run
passes with every case failing as it should, the new one included.

A reason that cites a title the specification does not have, a reason line
without a citation, a missing SPEF and the fast corner's SPEF given to the
slow corner were also seen to fail by hand.

Clear arrival and X injection
-----------------------------

Both reasons were first taken on trust. Two checks now back them, run on
the signed-off layout of release 1.0 (run ``route-closure``, build results
copied, not rebuilt). On that layout eight groups miss setup at the slow
corner, and ``u_raster cleared`` meets it.

A cleared register ignores its data input at edge E1 + 2 only if its clear
pin is already low at that edge. ``make reset-timing`` now takes, for every
register of a cleared group, the latest fall at ``RESET_B`` launched at edge
E1 + 1 and compares it with the capture edge E1 + 2 of the register's setup
check, with clock latency, uncertainty and reconvergence credit. The fast
corner runs a setup search of its own for this. Every register of every
cleared group is judged, not only those of missing paths, and a register
whose clear is not before the edge fails the check. The release leaves the
synchronizer just after edge R1 + 1, and R1 is at least E1 + 1, so the
release is launched at edge E1 + 2 at the earliest. The removal check that
sign-off times on every clear pin keeps it from acting at that edge, so the
register is held through it. Sign-off of ``route-closure`` passed that check
in mode ``func`` with 0.375 ns at the fast corner and 1.098 ns at the slow
one, both at ``u_raster.m_pix_tvalid``.

=====================  =========  ===========  ============  ============
group                  registers  setup slow   clear margin  clear margin
                                               slow          fast
=====================  =========  ===========  ============  ============
u_axi_rd cleared       145        -0.470       +6.144        +7.463
u_cmd cleared          2,104      -0.358       +5.804        +7.257
u_lane[0] cleared      207        -0.275       +5.723        +7.221
u_lane[1] cleared      207        -0.068       +6.033        +7.430
u_lane[2] cleared      207        -0.231       +5.678        +7.196
u_raster cleared       1,337      +0.365       +5.732        +7.234
u_tile_buf cleared     905        +0.296       +5.631        +7.201
=====================  =========  ===========  ============  ============

Figures are in nanoseconds, from ``make reset-timing`` on ``route-closure``.
The latest clear arrives at 4.765 ns at the slow corner
(``u_tile_buf.slot_error[85]``), against a capture edge of about 10.4 ns::

    reset_timing: u_tile_buf cleared           905       5.631     4.765    10.396  u_tile_buf.slot_error[85]$_DFFE_PP0P_
    PASS reset_timing: worst slack 1.796 ns at the slow corner (max), 167 ports; 13364 endpoints in 27 groups, 8 below zero with a reason; the clear is at every one of 5112 cleared registers at least 5.631 ns before edge E1 + 2
    PASS reset_timing: worst slack 0.679 ns at the fast corner (min), 167 ports; 13364 endpoints in 27 groups, 0 below zero with a reason; the clear is at every one of 5112 cleared registers at least 7.196 ns before edge E1 + 2

The lanes' data registers miss setup by up to 1.683 ns at the slow corner
(``u_lane[0].residual[31]``). ``make reset-xinject`` takes the endpoint
registers of the three ``u_lane[*] uncleared`` groups from the list that
the timing check writes at the slow corner (681 a lane, 2,043 in all) and
sets them to X at edge E1 + 2 of a reset in mid-frame. The bench drives the
block with the testbench's parser model, decoder and memory model. A first
frame loads every register, and a second frame of 640 x 8 is reset after 40
output beats with all three lanes decoding and reads outstanding. After
the release a new configuration and a frame of 192 x 16 follow, and the
frame's beats are compared with the reference decoder.

From the injection to the end of the run the bench watches every other
register of the final netlist (5,865, in the RTL 275 variables and 54 bits
of ``transpose``), every output port, and the enables of the six memories
with a write's address and data. A watched register that turns unknown is
a fault unless ``scripts/xinject_reasons.txt`` lists it, and a listed one
must be known again by the end.

The netlist run is the main one. It uses the kit's cell models, whose
gates pass X as the cells would and whose flops are named as the timing
check names them. Each flop is set to X through its timing-check notifier,
as a setup violation would do. The RTL run uses the same lists, forcing
each variable and releasing it at once. It is kept because the bad input
below edits the RTL, and its if and case statements may hide an X that the
netlist shows. Both runs agree.

==========  =========  =======  ======  =======  ========  ======  =======
view        set to X   watched  listed  outputs  memories  beats   result
==========  =========  =======  ======  =======  ========  ======  =======
netlist     2,043      5,865    12      0        0         288     PASS
RTL         51 vars    329      3       0        0         288     PASS
==========  =========  =======  ======  =======  ========  ======  =======

The one register outside the groups that takes the X is
``coefficient_nonzero`` of each lane, which copies ``entry_nonzero`` at
every edge of the lane clock. The lane clock runs at the first edge after
the release, so the flags hold X until the lane next decodes. They are read
only by the dequantizer, which loads behind ``coefficient_valid``, one edge
after ``entry_nonzero`` is loaded again behind ``fetch_valid``. With the
reason list empty the check fails on them::

    FAIL reset_xinject: netlist: 12 faults: 0 unknown outputs, 12 registers unknown, 0 memory accesses, 0 frame mismatches

The scan outputs are only reported. Three chains end in the lanes' data
registers, so ``scan_out`` carried X in 121 cycles of the netlist run, which
mode ``func`` does not use.

Bad inputs
~~~~~~~~~~

The case ``reset_timing_late_clear.sdc`` adds a setup uncertainty of 7 ns
to the real constraints, which puts the capture edges at the slow corner
ahead of the clear. Every cleared group fails there, while the fast corner
keeps at least 0.456 ns. The ports and the gate and scan groups fail on the
same input as well, so the case is matched on the new message::

    FAIL reset_timing: u_tile_buf cleared: the clear arrives after the capture edge E1 + 2 at 905 registers, worst u_tile_buf.slot_error[85]$_DFFE_PP0P_ at 4.765 ns against 3.656 ns at the slow corner

The case ``reset_xinject_row_unqualified.sed`` builds the RTL run from a
copy in which the reconstruction's row register loads at every lane clock
without ``residual_valid``, so it reads the residual register before its
next load. The frame after the reset still matches the reference, and only
the X check sees the fault::

    reset_xinject: 7408.992 ns: register u_lane[0].u_recon.row is unknown
    FAIL reset_xinject: RTL: 3 faults: 0 unknown outputs, 3 registers unknown, 0 memory accesses, 0 frame mismatches

Formal proof of the lane claim
------------------------------

The X injection backs the claim for the lanes' data registers at one reset
point. ``make lane-proof`` proves it for every reset point on the RTL of one
lane. Two copies of ``fbd_lane`` get the same inputs with ``scan_en`` at 0.
The reset is low in the first cycle, so every register with a clear starts
from its reset value, and every register without one starts from a value of
its own in each copy. A register that takes garbage at edge E1 + 2, or that
loads while the reset is held, is therefore covered by that free start
value.

The copies must agree on ``wr_valid`` in every cycle and on ``wr_half``,
``wr_bank``, ``wr_line``, ``wr_x``, ``wr_last`` and ``wr_data`` in every
cycle in which ``wr_valid`` is 1. The raster reads these six only behind
``wr_valid`` (its bank select and its ``bank_written`` update), so no output
is compared in other cycles.

The inputs follow the specification's section Tile buffer to lanes. A claim
comes only in one cycle out of every 16, in a slot that the proof leaves
free, and is followed by the two beats in cycles t0 + 2 and t0 + 3.
``tile_data``, ``tile_tag`` and ``profile_table`` are free in every cycle.

Clock gates
~~~~~~~~~~~

The proof reads the RTL with a cycle model of ``sg13g2_slgcp_1`` written from
its Liberty function (``latch_posedge_precontrol``): the enable passes a
latch that is open while ``CLK`` is low, and ``GCLK`` is ``CLK`` and the
latched enable. Yosys's ``formalff -declockgate`` then moves every register
behind a gate onto ``clk`` with the gate's enable as a load enable, twice, so
that the stage gates behind the lane's unit gate load on both enables. This
is exact for the property: the latch holds the enable through the high phase,
so a gated register takes its D input at a rising edge of ``clk`` exactly when
the enable was 1 before that edge. The enable's setup to the gate is a timing
check, which sign-off makes. The script fails unless every register ends on
``clk`` and nothing else reads it.

The rewrite in Yosys 0.69 turns a gated register with a synchronous reset
into one whose reset acts while the gate is closed. The first runs of this
proof inferred such resets from the residual's saturation, and a
counterexample to the induction showed ``residual`` changing with
``column_valid`` low. The script now keeps synchronous resets as logic and
fails if any is left before the rewrite.

Induction
~~~~~~~~~

The agreement at the outputs is not inductive by itself, because a state
whose data registers differ can still be reached when their contents are
never read. The bench (``scripts/lane_proof.sv``) therefore carries flags
that record the first load of each register group after the reset, and
asserts:

================================  =============================================
assertion                         holds
================================  =============================================
copies agree                      on the stage control, valid bits and
                                  ``step`` always; on a register group once its
                                  flag is set; on the reconstruction's
                                  registers always
loads                             each valid bit reads only registers whose
                                  flag is set (``coefficient_valid`` reads
                                  ``coefficient_nonzero`` and, for every set
                                  flag, the coefficient register)
transposing array                 a flag per element shifts as the element
                                  does; ``column_valid`` reads only flagged
                                  elements
stage timing                      the valid bits against ``step``, the phase
                                  of the claim and the beats, and an idle lane
                                  holds no valid bit
================================  =============================================

``coefficient_nonzero``, the exception in the specification's section Reset,
is covered by its own flag: it agrees from the first lane edge after the
profile entries were loaded, and ``coefficient_valid`` implies that edge.

The 78 assertions hold in the first three cycles after the reset, and in
any three consecutive cycles in which they hold they also hold in the next,
which proves them for every cycle (induction at depth 3, with the SMT solver
Yices through sby). The model has no assumption. The check runs in about two
minutes, so ``make measure`` runs it too:

==============================================  =========  ========
run                                             result     time
==============================================  =========  ========
``make lane-proof``, induction at depth 3       proved     131 s
the same at depth 1, an earlier state of the    proved     109 s
target
the same model with the assertions joined into  proved     123 s
one output, ABC ``pdr`` by hand
the same, ABC ``ind -F 2`` by hand              proved     64 s
==============================================  =========  ========

Times are wall-clock on this machine, and the target took 106 s in an
earlier run of the same files. sby runs the base case and the induction step
side by side, so the target takes two processes. The PASS line of the last
run::

    PASS lane_proof: 78 assertions proved by induction at depth 3 for every cycle after the reset, in 131 s

The model does reach the write port. With the bench's assertions replaced by
one that ``wr_valid`` and ``wr_last`` are never 1 together, ABC ``bmc3``
(by hand, under a minute) finds a tile claimed in cycle 1 whose last write
comes in cycle 28. That is ``RECON_WRITE_DELAY + 8`` plus three lines, 27
cycles after the claim, as the specification's section Reconstruction to
raster gives.

Bad input
~~~~~~~~~

The case ``lane_proof_row_unqualified.txt`` runs the proof on a copy of the
RTL edited by ``reset_xinject_row_unqualified.sed``, the X injection's bad
input. The copies' row registers then load their own stale residuals at the
second edge after the reset, and the proof fails in its base case with a
counterexample, in 3 s::

    FAIL lane_proof: counterexample, lane_proof.reconstruction (lane_proof.sv:169.5-172.87) at step 2, trace in build/measure/cases/lane_proof_row_unqualified.txt/lane_proof

The edit fails on the reconstruction's assertion, not at the write port.
Whether its stale row can reach ``wr_data`` at all was not decided: a
bounded run of the port assertions alone on the edited RTL (ABC ``bmc3``, by
hand) had not finished the 17th cycle, the first in which a write can occur,
after four minutes.

What the proof does not cover
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- One lane in the RTL. The other units and their registers are covered only
  by the X injection, and the netlist only through the equivalence proof of
  the final netlist against the RTL.
- The inputs are modelled from the specification's schedule, not taken from
  ``fbd_tile_buf``. A tile buffer that claimed a lane twice within 16 cycles
  or sent a single beat is outside the proof.
- The reset is low for exactly one cycle in the model. A longer reset keeps
  every stage gate of the lane closed, because their enables come from
  registers that the reset clears, so the data registers keep values that
  the free start values already cover. This was argued, not proved.
- Timing is outside the proof: the enables' setup to the clock gates and the
  clear arrival are the reset timing check's and sign-off's.
- Mode ``shift`` (``scan_en`` at 1) was not checked.

What was not checked
--------------------

- The X injection covers one reset, at one point of one frame, with the
  memory model's timing of this bench. After the release every cleared
  register holds its reset value and every register of the groups holds X,
  wherever the reset fell, so the point of the reset changes only what the
  memories and the registers outside the groups that the reset does not
  clear hold. Other points of decoding were not simulated. For the lanes,
  the formal proof above covers every reset point on the RTL.
- ``coefficient_nonzero`` holds X after the release until its lane next
  decodes. The specification's section Reset now names this exception, and
  the reason list of the check holds it.
- The clear check compares arrivals with the capture edge. It takes no
  account of the clear pin's own slew or of a minimum pulse width.
- Mode ``shift`` was not timed, since ``test_mode`` takes the reset past the
  synchronizer and the reset then has no clock edge to start from.
- The scan data inputs are timed although ``scan_en`` holds them unused in
  mode ``func``.
- The layout was not rebuilt for this run. The scaled SPEF files are those
  that the final stage writes.

Release 1.2
-----------

Release 1.2 writes the transposing array in place with a gate per element
and keeps one reconstructed row per line (run record Power recovery). The
proof's element flags now follow the element writes, the array's registered
write selects join the stage control that the copies agree on, and so does
``wr_line``, which picks the kept row that the write port reads. With these,
``make lane-proof`` proves 81 assertions by induction at depth 3 in 536 s on
the RTL of commit edac9bf. Before ``wr_line`` joined the stage control, the
induction failed on the reconstruction's registers from a state in which the
two copies had written different kept rows.
