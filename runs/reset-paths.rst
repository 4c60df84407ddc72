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

What was not checked
--------------------

- That the lanes' data registers are read only after a new load rests on
  the RTL's structure. It was neither proved nor simulated with delays.
- The assertion's arrival at each clear pin is not compared with edge
  E1 + 2. Only the release is bounded, by the recovery check that sign-off
  times over the same buffers.
- Mode ``shift`` was not timed, since ``test_mode`` takes the reset past the
  synchronizer and the reset then has no clock edge to start from.
- The scan data inputs are timed although ``scan_en`` holds them unused in
  mode ``func``.
- The scaled SPEF files were made by hand in the build folder, and the
  layout was not rebuilt for this run.
