Metal-only ECO trial
====================

The trial takes one functional change into the final layout of release 1.4,
run ``spare-reset``, by the metal-only ECO stage alone. It ran on branch
``eco-trial`` of a clone of the repository, on top of the commit that brings
the stage, with a build folder of its own. The trial was not released, and
the RTL of the main line stays as it is.

Change
------

After a rejected packet the command source had no sign of the rejection until
the error bit on the last beat of the next frame. With the change,
``s_cmd_tready`` drops for one cycle after each rejected packet. A new
register, ``reject_hold``, holds ``packet_error`` for one more cycle, and the
ready register's output reaches the port and the take gate through a gate with
it (``s_cmd_tready = ready_q && !reject_hold``). The scan path through
``hold44805`` keeps the ready register's own output. The RTL change is in
``fbd_cmd``, the specification's section on the command stream states the new
behaviour, and the change list ``flow/changes/reject_ready.txt`` was written by
hand from the RTL. The new register takes a spare scan flop, which stays out
of the scan chains, and the gate takes a spare inverter and a spare NOR2.

Base
----

The base is the final layout of run ``spare-reset``, copied into the trial's
``build/flow``. Its spare tie nets end in ``_net``. The list of hashes is kept
beside the copies as ``build/flow/base.sha256``, and the copies were checked
against the run's own files before the stage and again before the base
netlist's proof.

==================  ================================================================
file                SHA-256
==================  ================================================================
``14_final.odb``    b7a3547790c4b5b2bc6b4e28f049a2dc230e08d3cc19e2e1a06135541acdce61
``14_final.def``    320f512ccb62ee1844ad8384449be128162a4d944a6478addc9b89c125169dbc
``14_final.gds``    c1515c643d691138c1a1d6b748d3794b5243b1c84e2cc2b503193ec6e562e38d
``14_final.v``      9d3922b16d0cd8292e759db0de2fea83f53b3295260f56a1b0bf3fd25c97d856
==================  ================================================================

Sign-off's own run on this base passed all 29 of its checks, with a setup
slack of +0.770 ns at the slow corner and a hold slack of +0.026 ns at the
fast corner.

Stage
-----

``make metal-eco ECO_CHANGE=flow/changes/reject_ready.txt`` took 86 s on four
threads, the GDS merge included. It used these spares:

=========================  ============================  ==================  ==============
new gate                   spare                         place (um)          distance from
                                                                             its pins
=========================  ============================  ==================  ==============
``reject_hold_reg``        ``spare_03_11``, sdfrbpq_1    1388.40, 156.87     126.4 um
                           (grid cluster 03)
``ready_invert``           ``spare_37_18``, inv_1        1348.56, 17.01      75.7 um
                           (port cluster 37)
``ready_gate``             ``spare_37_31``, nor2_1       1348.32, 20.79      90.4 um
                           (port cluster 37)
=========================  ============================  ==================  ==============

The distance is taken along x and y from the spare's centre to the centre of
the pins already on the gate's nets.

The new register's clock and clear are given as ``tree:`` nets of
``packet_error``'s own pins, and the stage resolved them on this base. The
clock went to the leaf ``clknet_delay39886``, 19.4 um from the spare, which
drove five registers of the command parser and so had a free load. Its
registers are clocked 0.068 ns after ``packet_error``, within the branch
spread of 0.1 ns. On the earlier base the nearest leaf with room lay 644 um
away. The clear went to ``reset_tree_334463``, a reset net between buffers
that drove three reset buffers and has the reset spacing rule, 257.7 um from
the spare. A reset net with a free load was thus used, and the integration
notes' other way, one clear pin of a full reset net moved behind a spare
buffer, was not needed.

Eleven nets were routed again. The router also moved the wires of eight
nets that the change does not touch (``_03431_``, ``_03502_``, ``_03527_``,
``_03545_``, ``_03581_``, ``net36601``, ``reset_tree_134435`` and
``u_raster.g_macro[3].macro_addr[8]``).

=======================  ===========  ===========  ========
net                      before (um)  after (um)   added
=======================  ===========  ===========  ========
``reset_tree_334463``    1507.5       1771.2       +263.8
``u_cmd.reject_hold``    0.0          183.2        +183.2
``u_cmd.ready_gated``    0.0          72.7         +72.7
``net34806``             39.7         106.3        +66.6
``u_cmd.packet_error``   296.3        333.7        +37.4
``clknet_delay39886``    62.2         71.5         +9.3
``u_cmd.ready_n``        0.0          3.9          +3.9
spare tie nets (4)       143.3        141.2        -2.1
=======================  ===========  ===========  ========

From the stage's log::

    metal eco: clock net clknet_delay39886 routed again, rule none
    metal eco: 0 router markers, 0 antenna violations, 0 wiring faults
    metal eco: clock net clknet_delay39886 at func_slow: sinks clocked 2.336 to 2.337 ns, worst slew 0.101 ns
    PASS metal_eco: 3 spares used, 0 gates freed, 11 nets routed again

The incremental route met 14 violations in its first pass and none after it.
The limits report of slew, load and fanout violators is empty. The worst slack
in ns by the flow's timer, on the stage's own extraction of the base and of
the change:

============  =============  ============  ============  ===========
scene         setup before   setup after   hold before   hold after
============  =============  ============  ============  ===========
func_slow     0.762          0.762         0.101         0.100
func_fast     2.658          2.658         0.026         0.025
shift_slow    26.068         26.068        0.101         0.100
shift_fast    28.136         28.136        0.026         0.025
============  =============  ============  ============  ===========

Sign-off
--------

Sign-off ran ``signoff run signoff/pierrot_fbd.toml --only
drc,lvs,slack,electrical,frozen --out build/signoff_trial -j 4``, with
``[files]`` on the ECO's DEF and GDS and the synthesis netlist of the changed
RTL, and a ``[frozen]`` section with the base DEF as start and ``keep =
["base_layers", "pins", "outline"]``. The lock check was left out, since the
clone has no shared folder beside it.

::

    PASS  electrical   19 of 19 items passed, 207 s
    PASS  slack        42 of 42 items passed, 213 s
    PASS  frozen       3 of 3 items passed, 221 s
    PASS  drc          3 of 3 items passed, 1130 s
    PASS  lvs          11 of 11 items passed, 1505 s
    figures: period_ns=8.695 setup_slack_ns=0.77016 hold_slack_ns=0.025884
    SIGNOFF PARTIAL pierrot_fbd (not signed off): 5 passed; not run: lock, design, ...

The two memories are black boxes to DRC and LVS, the kit's extra DRC rules
were not run in a design of over 10,000 cells, and density was not checked,
as on the base.

The worst slack in ns by sign-off, on the base (its own run) and on the ECO.
Setup and hold take in the output ports, which are not the worst anywhere.

=================  =========  =========  =========  =========  =========  =========
mode and corner    setup      setup      hold       hold       removal    removal
                   base       ECO        base       ECO        base       ECO
=================  =========  =========  =========  =========  =========  =========
func, slow         0.770211   0.770158   0.105602   0.104301   1.222760   1.222761
func, typical      1.970887   1.970834   0.058415   0.057652   0.753784   0.753783
func, fast         2.660866   2.660834   0.026279   0.025884   0.488104   0.488102
shift, slow        28.148193  28.148186  0.105602   0.104301   1.515681   1.483730
shift, typical     28.808422  28.808399  0.058415   0.057652   0.928973   0.906824
shift, fast        29.188165  29.188152  0.026279   0.025884   0.600193   0.583362
=================  =========  =========  =========  =========  =========  =========

The worst hold endpoint is ``u_cmd.word_data[19]`` on both layouts, and it
lost 0.0004 ns at the fast corner. In shift mode the new register's clear is
now the worst removal endpoint, at +0.583 ns at the fast corner. The output
setup slack of ``s_cmd_tready`` fell from 3.720 to 3.459 ns at the typical
corner and from 3.502 to 3.072 ns at the slow corner, now from
``spare_03_11`` through the new gate, and its output hold rose from 0.169 to
0.242 ns at the fast corner. The new register's data path from
``packet_error`` holds by 0.208 ns at the fast corner, and its clear has a
removal slack of 0.527 ns in mission mode at the fast corner.

Checks
------

=====================================  ==========================================================
check                                  result
=====================================  ==========================================================
metal-only ECO stage                   passed: 3 spares, 11 nets routed again, 0 router markers,
                                       0 antenna violations, 0 wiring faults
base layers, ECO against base          passed: 10 layers under Metal1, no difference (173 s)
base layers, bad input                 failed as it should on a cell moved and a cell added
                                       (5 of 10 layers differ), passed on the base against itself
stage refusals                         each of the 6 cases refused with its reason
rejected-packet bench, changed RTL     passed: ready low in 1 of 12 cycles, in cycle 3
rejected-packet bench, ECO netlist     passed, alike
rejected-packet bench, base netlist    failed as it should: ready low in no cycle
equivalence, ECO netlist               equivalent to the changed RTL (45 s)
equivalence, base netlist              not equivalent to the changed RTL, at ``s_cmd_tready``
sign-off electrical                    passed, 19 of 19 items
sign-off slack                         passed, 42 of 42 items
sign-off frozen                        passed, 3 of 3 items
sign-off drc                           passed, 3 of 3 items
sign-off lvs                           passed, 11 of 11 items
=====================================  ==========================================================

The stage refused the six changes of ``tests/cases/metal_eco`` as follows::

    driver_freed.txt: FAIL metal_eco: u_cmd.packet_error: the net has loads and no driver
    input_open.txt: FAIL metal_eco: u_cmd.packet_error$_DFF_PP0_/D: the input is left open
    input_unnamed.txt: FAIL metal_eco: ... input B of sg13g2_nor2_1 is not named
    master_change.txt: FAIL metal_eco: ... a cell u_cmd.packet_error$_DFF_PP0_ exists; giving it another master is a resize
    master_without_spare.txt: FAIL metal_eco: ... the base has no spare sg13g2_nand4_1, and a new cell is a base-layer change
    resize.txt: FAIL metal_eco: resize u_cmd.packet_error$_DFF_PP0_ sg13g2_sdfrbpq_2: a resize changes the base layers

The equivalence proofs hold ``scan_en`` at 0, leave the scan outputs out and
do not look for glitches on clocks and resets. On the base netlist the proof
found the difference at the output ``s_cmd_tready``, at the data and clear of
``u_cmd.s_cmd_tready$_DFF_PP0_``.

Earlier trial
-------------

A first trial on an earlier base, run ``spare-decap``, passed the stage, the
base-layer XOR, sign-off's DRC and LVS and the equivalence proof. Sign-off's
frozen check could not run on it, because that base named each spare tie net
after its tie cell, and a cell and a net of one name cannot stand in the
netlist that the check reads. Its sign-off slack also failed on hold by
0.009 ns at two scan endpoints of the tile buffer, which that base missed
alike. Run ``spare-reset`` has neither fault.

Open
----

* The trial was not released. The change lives on branch ``eco-trial`` of the
  clone only, and the main line's RTL, specification and sign-off
  configuration stay as they are.
* Only five of sign-off's checks ran, so the changed layout is not signed
  off. Sign-off lists 29 others as not run, among them the lock, the bench,
  gate-level simulation, RTL equivalence, antennas, power and IR. The views,
  their read-back and the measurements were not made either, although the
  integration notes ask for the whole sign-off before the SoC takes a changed
  layout.
* ``reset_tree_334463`` now carries 264 um more wire, and the crosstalk check
  was not run on the changed layout. The net kept its reset spacing rule.
* The new register is not in a scan chain, so scan does not cover it.
* No antenna violation arose, so the stage's bridge repair and its refusal
  on antennas were not exercised.
* The flow's timer covers the slow and fast corners only; the typical corner
  is sign-off's alone.
* The branch ran synthesis, the stage, the XOR and the proofs on four threads
  (``thread_count`` 4 on the branch, ``THREADS=4`` on the command line,
  where the tools' make include sets 8).
* The first attempt at the base netlist's proof named
  ``build/flow/14_final.v``, which is a target of the flow, and make rebuilt
  the whole layout from the changed RTL over the copies of the base, so the
  proof compared that new layout and found it equivalent. The rebuilt files
  were deleted, the base was copied again and checked against its hashes, and
  the proof was run again on a copy of the netlist outside ``build/flow``,
  with the result above. The frozen check had read the base DEF before the
  rebuild. The branch's Makefile now warns of this.
