Pierrot-FBD verification
========================

The design is checked against a reference model written from the
specification before the RTL. The model, ``model/fbd_model.py``, decodes tiles
bit-exactly, encodes 8-bit frames into tiles and applies the parser's rules.
It writes the vector files in ``tests/cases``, and ``tests/model`` holds its
own tests of hand-worked cases, every reject reason and the encode and decode
round trip.

Top-level testbench
-------------------

The self-checking testbench ``pierrot_fbd_tb`` was written from the
specification alone. It holds its own SystemVerilog decoder, which every run
first checks against the model's vectors, an AXI4 read slave with latency,
jitter, pauses, a rate limit and error injection, a command driver and an
output checker. Every output beat is compared on ``tdata``, ``tlast``,
``tuser`` and ``tdest``. Every run also checks the read addresses (tile order,
no burst past a row end or across 4 KB, fixed attributes), the AXI stability
rules, the handshake outputs in and after reset, that no command word is taken
during a frame, that no beat arrives while no read is outstanding, and that
nothing moves in the idle cycles after the last frame. In mode ``func`` the
bench derives the internal reset from ``rst_n`` as the specification's Reset
section fixes it (two flops on ``clk`` in both directions): the transfers at
edges E1 and E1 + 1 are checked like any other, the reference model and the
memory's port are reset just after edge E1 + 1, the handshake outputs must be
low from edge E1 + 2 to R1 + 1 and still at R1 + 2, where their flops are
first clocked out of reset, ``s_cmd_tready`` must be high at R1 + 3, and every
output port may change only in the time step of a rising edge of ``clk``.
With ``test_mode`` the reset acts directly, and ``s_cmd_tready`` must be high
at the second edge after the rise of ``rst_n``. The RTL's own assertions are
qualified by the internal reset, whose start value is arbitrary, so the bench
keeps them off until its model first applies that reset. They also pause from
the first scan shift edge until the next internal reset, because a shift
leaves state that has no meaning until that reset. The synthesized netlist
holds neither the assertions nor this qualifier. The runs are those
of the design description.

.. list-table::
   :header-rows: 1
   :widths: 22 52 26

   * - run
     - content
     - review finding
   * - ``test=workload``
     - frame 1920 x 16, memory latency about 400 cycles, output always ready,
       prints the throughput figure and fails below 12,000
     - DR-1, DR-2, DR-3
   * - ``test=idle``
     - clock and reset only, nothing may move
     - DR-9
   * - ``test=quarter``
     - frame 1920 x 16 at a quarter of the peak tile rate, for power
     -
   * - ``test=reset``
     - reset in mid-burst, mid-output and mid-packet, a word offered in the
       first cycle after reset, frames checked after each
     - DR-5, DR-8
   * - ``test=pressure``
     - random output back-pressure with long stalls, memory pauses that
       starve the tile buffer
     - DR-6
   * - ``test=packets``
     - every reject reason during and between frames, the rules of
       ``m_pix_tuser[2]``, frames back to back
     - DR-7
   * - ``test=errors``
     - error responses on single beats and whole frames, with a bad packet
     -
   * - ``test=narrow``
     - frames 16, 32 and 48 wide, the model's encoded frame, 1920 wide
     - DR-2
   * - ``test=crossing``
     - bases and pitch that put 4 KB boundaries inside bursts
     - DR-1
   * - ``test=fullrate``
     - memory that returns a beat every cycle
     - DR-1
   * - ``test=mixed``
     - all of the above drawn at random, resets included
     -
   * - ``test=pulses``
     - reset pulses shorter than a clock period and resets during decoding,
       with the reset synchronizer bypassed
     - DR-8
   * - ``test=reset_phase``, run after ``test=reset`` in the same run
     - ``rst_n`` falls and rises at random phases of the clock cycle, 1 ps
       after and 1 ps before an edge too, while beats leave on ``m_pix`` with
       and without back-pressure, a command word is offered or taken, reads
       are outstanding and their beats arrive, or a read address is taken;
       pulses that no edge samples (no effect), that one edge samples and
       that up to six edges sample; the transfers at edges E1 and E1 + 1
       checked as usual; a command word, ``m_pix_tready`` and
       ``m_axi_arready`` offered in the first cycle after each release; fails
       when a case is not reached
     - DR-5, DR-8, DR-13
   * - ``test=config``, run after ``test=errors`` in the same run
     - after a reset of the block alone, a ``FRAME`` is rejected until
       ``GEOMETRY`` and ``BASES`` have both been accepted again, in either
       order: alone, after ``PROFILE`` and ``GEOMETRY``, after ``BASES``,
       after a reset between ``GEOMETRY`` and ``BASES``, after a rejected
       ``BASES``; each rejected ``FRAME`` leaves ``s_cmd_tready`` high again
       within 8 cycles and starts no read and no output; the frame that
       follows is decoded bit-exactly with ``m_pix_tuser[2]`` on its last beat
     - DR-14

Sign-off takes at most twelve runs, so ``test=reset`` and ``test=errors``
go on with ``test=reset_phase`` and ``test=config`` after a fresh reset. Each
of the two can also be run alone. ``test=reset`` also starts from a state of
random values: its sign-off run carries ``+verilator+rand+reset+2``, which
Verilator applies to every variable without an initial value, in the block
and in the bench alike. The other eleven runs start from zeros. In the
four-state simulator, random starts are given to the block alone by the probe
runs below.

The workload gives 12,521 samples per 1,000 cycles, against the ideal 12,522
of the specification's Throughput section (``make function``, commit 1f98159).

Each check of the testbench was seen to fail on a bad input: a flipped data
bit, a forced ``tuser[2]``, a forced OKAY response, a forced ``s_cmd_tuser``,
a missing reset, a 600-cycle output stall (figure 11,119), a wrong rounding in
the bench's decoder, a memory that keeps reads over a reset, a narrowed
4 KB check, a reset that asserts at the fall of ``rst_n`` (the RTL before the
reset synchronizer change: the edge check fails ``test=reset``,
``test=mixed``, ``test=reset_phase`` and ``test=config`` in Verilator and
every run in mode ``func`` in the four-state simulator, where the outputs
leave X at 1 ns) and a
parser that accepts a ``FRAME`` without ``BASES`` (the same RTL,
``test=config``). Four variants of the new synchronizer fail too: three flops
(the check in reset, in ``test=reset``, ``test=mixed``, ``test=reset_phase``
and ``test=config``), assertion after E1 (the stability check at E1 + 1, in
``test=reset_phase`` and ``test=mixed``), release after R1 (the check in
reset, in ``test=reset_phase``, ``test=mixed`` and ``test=config``) and one
flop in both directions (the check at R1 + 2, every run in mode ``func``). A
200-cycle output stall lowers the figure only to 12,307, so the rate floor
does not catch short stalls.

The checks added with the random start were seen to fail as follows (run
record Testbench survivors and random start). A synchronizer whose release
takes one more flop than its assertion fails the check of ``s_cmd_tready`` at
R1 + 3 in ``test=idle``, where the bench before it passed. The bench before
the assertion control fails from random starts on the raster's bank select
assertion at the first edge (two of eight starts of ``test=idle`` in each
simulator). A raster assertion made always false fires from the first edge
after the release in both simulators, so the assertions are on again after
the bench's reset. The probe fails on the mutants that survive sign-off
in the clock gates, among them: ``u_raster.reset_hold`` stuck at 0 in the unit gate's
enable (the raster's gate is closed at every edge of the power-up reset) and
``u_tile_buf.unit_open`` stuck at 1 (the tile buffer's gate is open at idle
edges), from zeros and from random starts.

Unit benches
------------

``tests/unit/lane`` checks one lane against its own model on random tiles
and profiles, error tiles, back-to-back tiles, gaps and resets in flight, and
checks the write timing in every cycle. ``tests/unit/ctrl`` checks the parser
on every reject reason and the top on small frames, the 1920-wide workload at
two and three lanes, back-pressure, an error tile, a reset in a frame and a
scan test entered in a frame. That run (``+scan_entry=N``) raises
``test_mode`` N cycles after the ``FRAME`` word, then ``scan_en``, shifts 40
edges of random ``scan_in`` at 40 ns, returns as the integration notes'
section Scan and test gives it with the shortest reset of three edges, sends
the configuration again and checks the next frames bit-exactly. Its checks of
the cut frame are off from the entry until the reset. On the RTL before the
assertions paused in shift, entry 174 at three lanes and entry 226 at two
lanes (W = 144, H = 8, read latency 4) stopped on the raster's write and read
check about 20 shift edges in, in both simulators.

``tests/unit/clocks`` holds the clock gate probe, a top that runs the whole
testbench and watches the 26 gates that ``clk`` feeds directly. The
testbench sees the ports only, so these checks stand in a top of their own
and are not part of sign-off's runs. A quarter period after each rising edge
the probe reads every gated clock. Each gate must have passed every edge from
E1 + 2 to R1 + 2 of each reset, and in ``test=idle`` none may pass an edge
after that, as the specification's section Clocking and test states. The
probe runs ``test=idle`` from zeros and from three random start states and
``test=reset`` from one, in both simulators (``make bench-probe``). The
four-state simulator gives the random start to the block alone, Verilator to
block and bench (``+verilator+rand+reset+2``).

``make unit`` runs the unit benches and the probe in both simulators.

Coverage and mutants
--------------------

The testbench covers every RTL line and branch (100% of each, sign-off
coverage check). The sign-off mutant check catches 26 of 30 mutants over all
modules and 19 of 20 in control logic, above its bars of 85% and 70%, in the
whole sign-off run on commit 963572f of release 1.2 (run ``power-final``).
Release 1.1 caught 27 of 30 (commit e3e64b7, run record Testbench survivors
and random start). The RTL of release 1.2 changed the lanes, so the draw of
mutants changed, and one more survives, the fifth in the table below. The
testbench is locked for release 1.2 and was not changed.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - mutant
     - why sign-off's runs do not catch it
   * - ``u_tile_buf.claim_third`` never reset
     - In mode ``func`` no port can differ: its gate passes edge E1 + 2,
       where it takes the cleared ``claim_second`` while every flop that
       reads it is held in clear. With ``test_mode`` a pulse between two
       edges leaves the stale bit for one edge, which starts a phantom tile
       in one lane. Its rows go to tile 0 of raster bank 0 while that bank
       is free and are overwritten by the next frame (reasoned, not run).
   * - ``u_lane[1].entry_valid`` never reset
     - The same holds at E1 + 2. With ``test_mode`` the stale bit reaches
       ``dequantized_valid``, and ``column_valid`` takes that bit only at
       step 6 while the step count restarts at 0, so it is dropped.
   * - ``u_raster.reset_hold`` stuck at 0 in the unit gate's enable
     - The clear pins hold the raster's flops at their reset values whatever
       the gate does, and in simulation the fall of the internal reset
       clears them too. They keep start values only when the reset starts
       low and every term of the raster's gate enable is 0 at every edge of
       the reset, which 100 random starts of ``test=narrow`` did not reach.
       The clock gate probe catches it.
   * - ``u_tile_buf.unit_open`` stuck at 1
     - The unit clock runs in every cycle, which costs power and changes no
       port. The clock gate probe catches it, and the power ratios measure
       it.
   * - ``scan_en`` stuck at 1 at the test enable of ``u_lane[2]``'s unit
       gate
     - The lane clock runs in every cycle, which changes no port. The clock
       gate probe catches it: a copy of the RTL with the test enable of
       every lane's unit gate at 1 fails the probe's four ``test=idle`` runs
       in each simulator and passes its ``test=reset`` runs.

The inverted ``test_mode`` select of ``fbd_reset_sync``, which survived
earlier draws, was drawn again and caught by ``test=idle``, since the
specification now fixes both reset edges to the clock. Thirty seeds of the
``test=pulses`` run were tried against the never-reset mutants of an earlier
draw and caught none.

Known weaknesses
----------------

* The clock gate probe reaches inside the block, which sign-off's testbench
  may not, so it runs outside sign-off. Sign-off's mutant figures therefore
  count the three mutants that only the probe catches as survivors. The
  probe watches the 26 gates that ``clk`` feeds directly, not the gates of
  the transposing arrays and kept rows inside the lanes.
* In sign-off only ``test=reset`` starts from random values, and only in
  Verilator. The four-state simulator's random starts cover the block alone
  and run in the probe. Sign-off's gate-level runs add their own start
  options, and whether the plusarg of ``test=reset`` takes their place for
  that run was not seen, because those runs need the layout.
* Of the three RTL assertions that pause in scan shift, only the raster's
  write and read check was seen to fire in a shift before the pause existed.
  The raster's one-hot write select and the tile buffer's claim and pop check
  never fired in any entry tried, so their pause rests on reasoning. The
  RTL has no scan multiplexers, so a shift opens the clock gates and stills
  the memories but loads no scan data, and the tile buffer's claim and pop
  both follow its free-running phase counter. Entries that stop the RTL
  before the pause fall in narrow windows, 169 to 178 cycles after the
  ``FRAME`` word at three lanes and 223 to 229 at two, at W = 144, H = 8 and
  read latency 4, and no entry tried fails at both lane counts.
* No run starts a frame within about 30 cycles of a reset pulse in
  ``test_mode``, so the phantom tile of ``u_tile_buf.claim_third`` never
  meets a real one.
* A mutant that keeps ``test=workload`` from finishing reaches the bench's
  watchdog after about 8.5 s of CPU time, against the 13 s that sign-off's
  mutant check allows, so on a busy machine it counts as a hang rather than
  a failure (run record Testbench survivors and random start).
* The bench's memory resets its port with the bench's model of the internal
  reset. A memory fabric that resets at the fall of ``rst_n`` is not
  exercised.
* Read-address transfers at edges E1 and E1 + 1 are rare in
  ``test=reset_phase`` (8 with seed 11), and the run only requires one.
* The edge check sees changes in zero-delay time steps only. It says nothing
  of the output budgets, which ``make reset-timing`` checks on the layout,
  and it is off with ``test_mode``.
* The "ready within 8 cycles" of ``test=config`` is the bench's reading of
  the specification's "the command port stays ready".
* ``make reset-timing`` lets the paths from the clear pins miss setup into
  the lanes' data registers at edge E1 + 2, because those registers are read
  only after a new load. ``make reset-xinject`` sets them to X at that edge
  of one reset in mid-frame, on the final netlist and the RTL, and watches
  every other register, the outputs and the memories until the next frame
  is out. The lanes' ``coefficient_nonzero`` flags take the X and keep it
  until the lane next decodes, which its reason list allows. Other reset
  points were not simulated and nothing was proved formally.
