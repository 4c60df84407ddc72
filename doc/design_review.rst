Pierrot-FBD design review
=========================

The plan was reviewed before any design work against the requirements alone,
by working concrete cases through it: area and pin counts against the
floorplan, timing budgets across boundaries and corners, clock and power
plans, and the design's own hazards. Each finding below was shown with a
failing case. DR-11 and DR-12 come from the review of the clock gating
change that the first routed power measurement called for, and DR-13 and
DR-14 from a second reading of the plan's reset and command rules against a
reset of the block alone. DR-15 and DR-16 come from the review of the reset
and clock distribution after the first signed-off layout, and DR-17 and DR-18
from the review of the hand-off's open risks on the layout of release 1.0.
Neither of those needed a change of the layout, so release 1.1 has no ECO.
DR-19 to DR-21 come from the reviews of the two clock gating changes of
release 1.2, each read against the specification and the change alone.
DR-22 and DR-23 come from the causes of the clock network's two misses on the
layout of release 1.2 (run record Clock network causes on release 1.2).
DR-24 to DR-31 come from a reading of the plan for the spare cells, the decap
cells and the metal-only ECO stage of release 1.4 against the specification
and the integration notes, before the layout runs. DR-32 to DR-39 come from a
reading of the plan for release 1.5's clock network and ECO rules
(specification, section Clock network and ECO readiness) beside the
integration notes and the layout of release 1.4, before the layout runs.
DR-40 comes from the power breakdown of run ``clock-final``.
Severity S is serious and M minor. The fixes are part of the
specification.

.. list-table::
   :header-rows: 1
   :widths: 6 4 40 25 25

   * - id
     - sev
     - failing case
     - fix
     - test or run that covers it
   * - DR-1
     - S
     - A 1920-wide tile row is 3,840 bytes. Read as one burst split only at
       4 KB, it issues only when 120 slots are free, so 8 tiles (43 cycles)
       cover the read latency, and at 100 cycles of latency the rate falls to
       about 11,000 samples per 1,000 cycles. 240 back-to-back beats also
       block the lanes' tile reads.
     - Bursts of at most 16 beats (8 tiles) that never cross 4 KB, issued as
       soon as their slots are free. Lanes own fixed tile-buffer read
       cycles.
     - bench run ``test=workload`` (latency of several hundred cycles,
       throughput figure), a run whose memory returns beats at full bus rate,
       and the bench's assertion that no burst crosses 4 KB
   * - DR-2
     - S
     - At a tile-row change a lane starts row r+1 while another still writes
       row r. With one bank swap after the last write, the lane either waits
       4 cycles a row or overwrites row r before it drains.
     - Each bank has its own state (free, filling, full, draining). Tiles
       carry their row's bank from hand-out, and a drained bank takes the
       next row at once.
     - ``test=workload`` throughput figure, and the narrow-frame runs (16 and
       32 samples wide) checked bit-exactly
   * - DR-3
     - S
     - The lane-count rule could pick two lanes, which cap the rate at 8,015
       against 12,000, while four lanes book every memory cycle and add no
       rate.
     - The goal is 4,000 per lane, and the count is chosen among 2 and 3.
     - trial synthesis record in runs/ at 2 and 3 lanes
   * - DR-4
     - S
     - With 40 um halos on both facing macros a 100 um channel keeps 20 um of
       rows against about 23,000 um2 of capture, write, hold and tie cells,
       so capture flops spill far from ``A_DOUT``.
     - Halo of 10 um on the pin edge and 40 um elsewhere, 80 um of rows per
       channel, and the parser moved to the south-east.
     - the floorplan check on the first placement (capture flops near their
       ``A_DOUT`` pins) and the placed slow-corner slack of the read paths
   * - DR-5
     - S
     - After a reset of the block alone in the middle of a packet, the
       packet's remainder is taken as a new header.
     - ``s_cmd_tuser`` marks each packet's first word, and after a reset or a
       rejected packet words are dropped until a marked word arrives.
     - bench reset run, reset in mid-packet and a transfer in the first cycle
       after reset
   * - DR-6
     - M
     - Three waiting tiles handed out back to back start lanes at cycles 0, 2
       and 4, so 12 ram0 writes must fit in 11 cycles.
     - Lanes start in fixed slots of a 16-cycle schedule.
     - bench runs with output back-pressure and with tile-buffer underflow,
       checked bit-exactly, and the raster's assertion on write collisions
   * - DR-7
     - M
     - A packet with a wrong length waits until the frame ends, and its error
       has no beat to be reported on.
     - A sticky error flag reported on the last beat of the frame in
       progress or of the next frame.
     - bench run with bad packets during and between frames
   * - DR-8
     - M
     - A reset of the block alone while reads are outstanding lets their
       beats be taken as the next frame's tiles.
     - ``rst_n`` is also the AXI port's reset, stated in the integration
       notes.
     - the bench's assertion that no beat arrives with no read outstanding,
       and the reset run in mid-burst
   * - DR-9
     - M
     - A valid bit behind its own stage clock gate cannot clear after the
       last row, so the next stage takes the last row again every cycle.
     - Valid bits stay on the unit-gated clock, and stage gates clock data
       registers only.
     - end-of-frame and idle runs checked for repeated rows, and gate-level
       runs
   * - DR-10
     - M
     - The unit table summed to 31,000 cells, not the 31,500 stated, and the
       256x64 read margin was overstated.
     - Both figures corrected.
     - none needed
   * - DR-11
     - S
     - With unit gates opened for the whole frame, the routed layout at a
       quarter of the peak tile rate drew 40.7% of full-load standard-cell
       power against the limit of 40%, because 2.66 mW of clock power behind
       the tile buffer, raster and read master gates did not fall with the
       rate.
     - The unit gates of those three units open only in cycles in which a
       register behind them can change, and the read data registers open on
       the read handshake.
     - the quarter-rate and idle power ratios on the routed layout
       (``make measure``), and every bench run unchanged
   * - DR-12
     - M
     - Opening the read data and command word registers on the port
       handshake breaks the rule that every gate enable comes from a
       register, so the enable arrives late in the cycle at the clock gate.
     - The exception is stated in the specification, with the port's input
       budget on the enable and more than 3 ns left at the clock gate.
     - the gating items of sign-off's slack check in both modes and corners
   * - DR-13
     - S
     - ``rst_n`` fell at any point of the cycle and cleared the port
       registers at once. With the display pipeline and the sequencer still
       running, ``m_pix_tvalid`` or ``s_cmd_tready`` could fall just as a
       neighbour sampled it, so part of its logic saw a transfer and part did
       not. No timing check saw it, because the clear-to-output path had no
       clock, and a zero-delay simulation passed.
     - Both edges of ``rst_n`` pass the two-flop synchronizer, so the outputs
       change only after a clock edge, and ``clk`` runs during reset. The
       output registers hang on a reset branch of their own, and the reset's
       way through their clear pins to the ports is timed against the output
       budgets at both corners.
     - the bench's check that every output changes only at a rising edge, the
       ``test=reset_phase`` part of the run ``test=reset``, and ``make reset-timing`` on the final layout
       (it fails by 9.58 ns on the previous layout)
   * - DR-14
     - S
     - After a reset of the block alone, an ordinary ``FRAME`` packet from the
       running sequencer found W = H = 0 and the bases at 0. The plan's only
       frame-start check was that geometry had been loaded, and nothing
       required the bases, so a frame could start from address 0 with
       configuration that the sequencer never sent.
     - ``FRAME`` is rejected until ``GEOMETRY`` and ``BASES`` have both been
       accepted since reset. The rejection sets the pending error, and the
       command port stays ready for the missing packets. Geometry outside its
       limits and bases or pitch off the 32-byte grid were already rejected.
     - the model's test of a frame start after reset, the parser's unit
       bench and the ``test=config`` part of the run ``test=errors``
   * - DR-15
     - M
     - The plan left the main reset net to the design-rule repair, which
       strung about 5,500 clear pins on chains of up to 28 buffers. Every
       repair rebuilt them longer, and the recovery check at sign-off's
       slow corner, with 12% more capacitance than the flow's timing, forced
       a setup margin of 0.35 ns on the whole design only to cover them.
     - A planned reset tree under the synchronizer: the loads are split at
       the median of their longer side into groups of eight, with a buffer at
       each group's centre, four levels deep and kept out of every repair.
       The flow now times and repairs at sign-off's RC corners, with a setup
       guard band of 0.05 ns.
     - the floorplan check ``reset_tree`` (at most ten buffers to any clear
       pin; it fails on the previous placed layout and on a bad input), and
       the recovery and removal checks of sign-off on run ``route-closure``
   * - DR-16
     - M
     - The memory clock taps hung on tree buffers up to 1,300 um away and
       were not set again after repair, and the tree builder moved clock
       gates towards their feeding branch, up to 620 um from their
       registers. On the routed block the registers spread by 0.60 ns and the
       memory leads ranged from 0.51 to 1.04 ns against the planned 0.5 ns.
     - Clock gates at the centre of their registers, early branches delayed
       to the latest, late routed subtrees hung from earlier buffers, and the
       memories on trunks and ladders of their own, with the taps set again
       after the last repair.
     - ``make clock-report`` and sign-off's ``clocks`` check on run
       ``route-closure``
   * - DR-17
     - M
     - The repair step's noise estimate put three long nets of the reset
       tree at up to 0.63 of the supply, and routing them at twice the
       spacing did not move it. A glitch of that size on a clear pin loses
       state, and the plan set no noise limit and had no check for one.
     - The specification now limits a glitch on the reset and clock trees
       to 0.2 of the supply. The estimate takes the driver's switching
       resistance, not its holding resistance, and the spacing rule was
       found on the routes. A transient simulation of each flagged net and
       of the worst nets by an own estimate, with the kit's models and the
       extracted coupling, gives at most 0.166 of the supply, so no net was
       changed.
     - ``make crosstalk`` on run ``route-closure`` (run
       ``crosstalk-closure``), with a weak-driver bad input that fails it
   * - DR-18
     - M
     - The clear-pin paths that miss setup at edge E1 + 2 stood on reasons
       alone. The lanes' reason was also too broad: the
       ``coefficient_nonzero`` flags copy ``entry_nonzero`` at every lane
       clock edge, so they take what the data registers hold before any new
       load.
     - The specification's section Reset names that exception, which is
       read only behind ``coefficient_valid``. The cleared groups are timed
       for the clear's arrival before the capture edge at both corners, and
       the lanes' data registers are set to X at that edge of a reset in
       mid-frame in a four-state simulation that watches every port, memory
       access and other register.
     - ``make reset-timing`` and ``make reset-xinject`` on run
       ``route-closure``, and ``make lane-proof`` on the RTL, each with a
       bad input that fails it (a late clear, and an RTL copy that loads
       ``row`` without its valid bit)
   * - DR-19
     - M
     - The transposing array, now written and read in place with a gate per
       element, forced its write position to 1 on ``first_beat_load``. The
       write enables are masked by ``coefficient_valid``, which meets
       ``first_beat_load`` only at step 15 in a tile that follows another
       16 cycles later, where the count gives 1 too. The term changed no
       enable in any reachable state and only put ``tile_beat`` on the
       decode.
     - The term was removed. The review found the column pass fed the same
       values in the same cycles as by the shifting array, for tiles back
       to back, after a gap, after reset and in scan shift, and no element
       written before its old value is read.
     - testbench (sign-off ``bench``, ``coverage``, ``mutants``), the unit
       benches, ``make lane-proof`` with the element flags, equivalence of
       the final netlist
   * - DR-20
     - M
     - The kept rows of the reconstruction, one per line behind a gate of
       its own, are read for the raster write through a select by
       ``wr_line``. Bits 31:0 of ``wr_data`` therefore no longer come from a
       flop, as the section Internal interfaces required of every signal it
       names, and the select sits on the wire from the lane to the raster.
     - The interface table marks bits 31:0 of ``wr_data`` as combinational.
       A register behind the select would take 96 more flops with clocks in
       half of the row cycles, which the power target of release 1.2 does
       not leave. The path is timed by sign-off at both corners.
     - sign-off ``slack`` at both corners on run ``power-final``
   * - DR-21
     - M
     - While a lane runs without making rows (about ten cycles after a tile
       that follows a gap), ``wr_line`` still steps, so bits 31:0 of
       ``wr_data`` switch through the four kept rows, where the last row of
       a shift register stood still.
     - None. The write port is read only with ``wr_valid``, and the power
       runs measure what the switching costs.
     - ``make power-ratio`` and ``make power-breakdown`` on run
       ``power-final``
   * - DR-22
     - S
     - The plan bounded no clock net's length or coupling. The tree builder
       hung a far gate's leaf on a branch net of 1,727 um at the default
       spacing, and a glitch of 0.245 of the supply reached that leaf at the
       fast corner, over the limit of 0.2.
     - Every clock net above the leaves is routed at twice the spacing, and
       a clock net whose pins span more than 600 um, a leaf's too, takes the
       same rule and a sixteen-drive driver, from the clock tree stage on.
     - ``make crosstalk`` on run ``clock-long``
   * - DR-23
     - M
     - The branch balance delayed a gate together with its inner gates, so a
       gate's own registers stayed early, and the ECO moved subtrees, enlarged
       leaves and moved the memory taps on extracted wires without checking
       the balance. The registers spread by 0.348 ns against the plan's
       0.25 ns. The ECO's hold repair also timed the ports from a reference
       pin chosen before those changes.
     - A gate's own registers are delayed in groups, leaves are sized only
       within their branch's window, the ECO leaves the clock network in
       place, and hold is repaired again on the extraction of the ECO's
       routes with the constraints read on it.
     - ``make clock-report`` and sign-off ``slack`` on run ``clock-long``
   * - DR-24
     - S
     - The decap cells are spacer cells like fill, so the ECO's removal of
       fill before its repair took every decap cell with it, and its fill
       after routing put back plain fill only. A decap placed back after
       routing would meet the routes' Metal1.
     - The ECO removes plain fill by name, keeps the decap cells fixed, and
       takes out and logs only a decap cell that a new or changed cell would
       stand on.
     - the decap count of the fill stage against the final DEF, and sign-off
       ``routing`` and ``drc`` on run ``spare-final``
   * - DR-25
     - S
     - A spare flop with its clear tied low cannot serve as a register
       without a clear, the kind that holds 2,231 of the design's registers,
       and a cleared use adds a ninth load to a reset net: on run
       ``clock-long`` 7,885 of the 7,932 clear pins sit on nets that hold
       eight.
     - The spare flops' clears are tied high on a tie cell of the cluster. A
       cleared use moves one clear pin of a full reset net behind a spare
       buffer that then drives both.
     - the metal-only ECO trial, with sign-off ``electrical`` and ``slack``
   * - DR-26
     - S
     - A used spare flop needs a clock leaf with a free load of its branch,
       and on run ``clock-long`` 5,416 register clock pins sit on leaves
       that drive eight.
     - The integration notes list, for each cluster, the nearest clock leaf
       and reset buffer with a free load, generated from the final DEF.
     - ``scripts/spare_table.py`` on run ``spare-final``, and the trial
   * - DR-27
     - S
     - Spare flops with their clock tied low could fail sign-off's
       ``constrained``, ``structure`` and equivalence checks.
     - None in the plan; the checks are run with the spares in.
     - sign-off ``constrained`` on run ``spare-reference``, and the whole
       sign-off of run ``spare-final``
   * - DR-28
     - S
     - The base-layer XOR was defined as every layer below Metal1, which
       IHP's layer numbers do not order, and on the router's GDS, which holds
       no front-end shape, it would always come out empty.
     - The XOR takes the merged GDS and classifies the layers by name, and
       lists what it compares. Sign-off's ``frozen`` check with
       ``base_layers`` judges the trial as well.
     - ``make base-layers-bad-inputs`` and the trial's sign-off run
   * - DR-29
     - M
     - Sign-off's cell area counts the spares, so the area target could not
       be read from it.
     - The area target is judged on ``scripts/cell_classes.py``'s total with
       spares, decap cells and fill apart, beside sign-off's figure.
     - ``scripts/cell_classes.py`` on run ``spare-final``
   * - DR-30
     - M
     - Output delays fixed at a constraint read could drift from sign-off's
       reference as later changes move the clock arrivals.
     - The constraints are read again after every change of the tree and
       on every extraction, and each read moves the delays anew.
     - the release record's table of both timers' reference pins and worst
       output hold on the release layout
   * - DR-31
     - M
     - Ties filled to the fanout limit leave no pin to tie the inputs of a
       gate that a change frees.
     - A tie cell of a cluster drives six inputs.
     - the metal-only ECO trial
   * - DR-32
     - S
     - Three times the spacing changes no wire of a single-width clock net:
       on the tracks of 0.42 um a neighbour stands two tracks away, 0.63 to
       0.64 um, under twice and under three times the spacing alike, and
       every neighbour of ``clknet_0__00510_`` on spare-reset already stood
       0.63 um or 1.05 um away.
     - A net above the leaves routed over 600 um takes twice the width and
       three times the spacing, which halves its wire resistance and puts
       its neighbours 0.96 um away.
     - ``make crosstalk`` on runs ``clock-kit-vias``, ``clock-kit-wires``
       and ``clock-final``
   * - DR-33
     - S
     - Behind a spare clock gate whose enable is tied low, the timer
       propagates no clock: the spare flop's clock arrival reads minus
       infinity, so the branch balance would put a delay buffer behind every
       spare gate in each of its twelve rounds, and no check could see the
       flops balanced.
     - Both modes' constraints time each cluster gate open by case analysis
       on its enable, as it is once a spare flop is in service, and the
       balance takes the cluster gates with the design's gates. Run
       ``clock-final`` hung the spare flops on the tree directly instead,
       which cost 0.69 mW (DR-40).
     - the clock report's group of spare flops on runs ``spare-gated-tie``
       (no arrival) and ``spare-gated`` (80 flops clocked, within the
       register spread)
   * - DR-34
     - S
     - A spare flop behind its cluster's gate, once in service, would land
       a gate delay (0.26 to 0.29 ns at the slow corner) after the leaf,
       beyond the register spread, and metal alone could not move it.
     - The balance takes the cluster gates with the others and puts its delay
       behind a gate that is early, and the clock report holds the spare
       flops to the register spread.
     - the clock report on runs ``spare-gated-case`` (gates left out of the
       balance, flops 0.28 ns early) and ``spare-gated``, and the metal-only
       ECO trial
   * - DR-35
     - S
     - The kit's vias on the platform's wire values, which are 1.3 to 5 times
       the kit's sheet resistance, overshoot the extraction, by 32 to 52% on
       ``clknet_0__00510_``. The balance and the repairs after the tree then
       see a different block from the one extracted.
     - Every metal layer also takes the kit's sheet resistance at its default
       width in the estimates from the clock tree on. The clock tree stage
       already estimates from the extraction rules. The tree builder itself
       runs on placement estimates, as before.
     - runs ``clock-kit-vias`` and ``clock-kit-wires``, and the
       correlation table of the run record Clock spread
   * - DR-36
     - M
     - The plan called coupling from clock nets pessimism, but a gated
       victim is held while the free tree beside it toggles every cycle.
     - The specification states that such coupling is a real aggressor and
       that the check takes no credit for a common edge either.
     - specification, section Clock network and ECO readiness
   * - DR-37
     - M
     - On spare-reset the ECO moved 99 registers, which routed 54 clock
       leaves again, and a snapshot of the clock cells alone would not see
       it. Read literally, a snapshot of every pin would fail on a legal
       buffer on a clock gate's enable.
     - The ECO fixes every register too, and the snapshot holds each
       register's place and clock net. A clock gate's enable pins are left
       out of it.
     - ``make clock-network`` and its bad inputs (a leaf buffer moved, a
       clock buffer resized, a register moved) on run ``clock-final``
   * - DR-38
     - M
     - No clock cell of spare-reset has plain fill wide enough for a buffer
       within 20 um, and the repair legalizes round the fixed decap cells, so
       with the clock cells fixed its hold cells could land far off.
     - None in the plan; the ECO logs each decap cell it takes out and the
       capacitance lost.
     - the ECO's log on run ``clock-final``: new cells, decap cells taken
       out and the worst input hold
   * - DR-39
     - M
     - The plan put the spare flops behind the cluster's gate while the flow
       tied them to the clock net, and three own checks still let the spare
       flops go unclocked by name.
     - The plan and the flow agree (DR-33), and the constraints time the
       cluster gates open. The flow check of constraints and the views'
       read-back no longer exempt any unclocked pin.
     - ``make flow-ci`` and ``make views-check`` on run ``spare-gated``
   * - DR-40
     - S
     - Found on run ``clock-final``: the 80 spare flops on the free tree
       switch at every edge. They drew 0.402 mW, and the 13 leaves that
       drove only them 0.286 mW more, which took the standard cells with the
       clock network to 34.255 mW against 33.5 mW.
     - The flops hang behind their cluster's gate, held shut until a change
       ties its enable high (DR-33).
     - ``make power-breakdown`` on runs ``clock-final`` and ``spare-gated``

The throughput goal has almost no slack. A 1920-wide frame of R tile rows
takes ``(R - 1) x 640 + 480`` cycles from its first to its last beat at full
rate, 160 cycles under the goal, whatever R is. This stands as a risk.
