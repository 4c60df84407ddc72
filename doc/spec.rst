Pierrot-FBD specification
=========================

Pierrot-FBD reads compressed reference frames from DRAM over an AXI4 read
port and delivers them as 8-bit raster lines on a 128-bit AXI4-Stream output
to the cluster and center-stack display pipelines. It is hardened on IHP
SG13G2 as one flat macro, ``pierrot_fbd``, with one clock, ``clk``, at 115 MHz
(8.695 ns). Each panel is at most 1920 x 720 at 60 Hz.

This document fixes every bit position, encoding and cycle rule that the RTL,
the reference model and the testbench share. The ports and the command set
are tabulated in the Pierrot-FBD interface description.

Data format
-----------

Frames
~~~~~~

A frame is a luma plane of W x H samples followed by an interleaved CbCr
plane of W x H/2 samples. W is a multiple of 16 from 16 to 1920 and H is a
multiple of 8 from 8 to 720. Each plane is cut into tile rows four lines
tall, so a frame has H/4 luma tile rows and H/8 chroma tile rows, and every
tile row holds W/16 tiles. Tile row ``r`` of a plane starts at
``base + r * pitch``, where ``base`` is the plane's base address. The tiles of
a row lie at consecutive 32-byte addresses. Addresses are taken modulo 2^32.

The tile rows of a frame are numbered in the order in which they are output,
luma rows first. This global row number ``g`` runs from 0 to 3H/8 - 1 and
selects the raster bank ``g mod 2``.

Tiles
~~~~~

A tile covers 16 x 4 samples of one plane and occupies 32 bytes. Byte ``k``
of the tile in DRAM is bits ``8k+7:8k`` of a 256-bit word ``T``. An AXI beat
carries 16 bytes, so beat 0 of a tile is ``T[127:0]`` and beat 1 is
``T[255:128]``.

===============  =============  ================================================
field            bits of T      meaning
===============  =============  ================================================
base             7:0            base value that predicts the tile's first row
profile          10:8           index of the coefficient allocation profile
reserved         15:11          ignored
direction k      17+2k:16+2k    prediction direction of sub-block k (k = 0 to 3)
reserved         31:24          ignored
sub-block k      87+56k:32+56k  packed coefficients of sub-block k
===============  =============  ================================================

Sub-block ``k`` covers tile columns ``4k`` to ``4k+3`` on all four lines.
Inside a sub-block's 56-bit field, coefficients ``c = 0`` to 15 are packed
from bit 0 upwards in order of ``c``, each with the width ``w[c]`` that the
profile gives. A coefficient is a two's-complement number of ``w[c]`` bits. A
width of zero gives the value 0. Bits above the last coefficient are ignored.

Coefficient ``c`` is the entry ``C[i][j]`` of the sub-block's 4 x 4
coefficient matrix with ``j = c div 4`` and ``i = c mod 4``. The coefficients
are therefore stored column by column, which lets the second pass of the
transform emit residual rows top to bottom.

Allocation profiles
~~~~~~~~~~~~~~~~~~~

Eight profiles are held on chip. A profile gives each coefficient position
``c`` a width ``w[c]`` of 0 to 8 bits and a dequantization shift ``s[c]`` of
0 to 7. The widths of a profile sum to at most 56. The parser checks a
profile when it is loaded and stores with it the bit offset of every
position, ``o[c] = w[0] + ... + w[c-1]``.

Decoding
--------

Dequantization
~~~~~~~~~~~~~~

A coefficient ``q`` with shift ``s`` becomes

* ``d = 0`` when ``q = 0``,
* ``d = q * 2^s`` when ``q != 0`` and ``s = 0``,
* ``d = q * 2^s + 2^(s-1)`` when ``q > 0`` and ``s > 0``,
* ``d = q * 2^s - 2^(s-1)`` when ``q < 0`` and ``s > 0``.

The added half step centres the value in its quantization interval. The
magnitude of ``d`` is at most 16,448, so ``d`` fits 16 signed bits.

Inverse transform
~~~~~~~~~~~~~~~~~

The residual of a sub-block is ``R = (H x D x H + 8) >> 4``, taken element
by element with an arithmetic shift, where ``D`` is the dequantized
coefficient matrix and ``H`` is the order-4 Hadamard matrix in natural order::

    H = |  1   1   1   1 |
        |  1  -1   1  -1 |
        |  1   1  -1  -1 |
        |  1  -1  -1   1 |

The sum before the shift fits 20 signed bits and the residual fits 16. The
final shift rounds half up, so -8 becomes 0 and 8 becomes 1.

The transform follows the two-pass structure of Hardware design of a
scalable and fast 2-D Hadamard transform for HEVC video encoder (section
2.3), four values per cycle. In cycle ``j`` of a sub-block the first pass
(the row pass) takes coefficients ``4j`` to ``4j+3``, that is column ``j`` of
``D``, and writes ``H`` times that column into column ``j`` of a transposing
register array. In cycle ``i`` of the next sub-block period the second pass
(the column pass) reads row ``i`` of the array, multiplies it by ``H`` and
emits residual row ``i`` after the rounding shift. The two passes stream
without a bubble between sub-blocks, so the array is read and written in
place in alternate orientation. In one sub-block the row pass writes column
``j`` in cycle ``j`` while the column pass reads the same four elements as
row ``j`` of the sub-block before, and in the next sub-block rows and columns
change places. Each of the 16 elements has a clock gate of its own and takes
a clock only in the cycle that writes it.

Prediction and reconstruction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each 4-sample row of a sub-block is predicted from the row above it, ``A[0]``
to ``A[3]``, along the sub-block's direction. For the first row of a
sub-block the row above is replaced by an edge row:

* sub-block 0: ``A[x] = base`` for every ``x``;
* sub-block ``k > 0``: ``A[x]`` is the reconstructed sample of line ``x`` in
  column 3 of sub-block ``k - 1`` (its right-hand column, read top to bottom).

=========  ===========  ===================================================
direction  name         prediction ``P[x]``, x = 0 to 3
=========  ===========  ===================================================
0          vertical     ``A[x]``
1          down-left    ``A[min(x + 1, 3)]``
2          down-right   ``A[max(x - 1, 0)]``
3          mean         ``(A[0] + A[1] + A[2] + A[3] + 2) >> 2``
=========  ===========  ===================================================

The reconstructed sample is ``clip(P[x] + R[i][x], 0, 255)``. Every row
depends on the one before it, so prediction, residual add and clip form a
loop of one cycle per row, and nothing else is placed on that loop.

The lane keeps the last reconstructed row of each line, four rows in all,
each behind a clock gate that opens when its line is made. The left edge of
a sub-block reads column 3 of the first three, and the raster write pairs a
row with the same line of the sub-block before.

A tile whose read ended in an AXI error response is decoded as a flat tile of
value 0. Every one of its 64 samples is output as 0.

Output order
~~~~~~~~~~~~

A tile row is output line by line, each line left to right in beats of 16
samples. Sample ``n`` of a beat lies in ``m_pix_tdata[8n+7:8n]``, with the
leftmost sample in ``n = 0``. Beat ``x`` of a line carries the line of tile
``x``. The chroma plane's samples are output as stored, Cb and Cr
interleaved.

Throughput
----------

A lane decodes one tile every 16 cycles at four coefficients per cycle.
Three lanes produce 12 samples per cycle. A 1920-wide tile row holds 120
tiles and fills a raster bank in 640 cycles, while the output drains a bank
at 16 samples per cycle in 480 cycles. A frame of ``R`` tile rows 1920 wide
therefore takes ``(R - 1) x 640 + 480`` cycles from its first to its last
output beat at full rate. Against the goal of 12,000 samples per 1,000
cycles, which allows ``R x 640`` cycles, this leaves 160 cycles for the whole
frame, whatever ``R`` is. Any lane stall in the frame's steady state uses up
this allowance. The goal applies to frames 1920 wide. Rows of few tiles run
below it, because the fill and drain of a short row take the two banks in
turn.

The testbench's workload run outputs a frame 1920 x 16 (four luma rows and
two chroma rows, ``R = 6``), ideally 46,080 samples in 3,680 cycles, or
12,522 samples per 1,000 cycles.

Lane count
~~~~~~~~~~

``NUM_LANES`` is a parameter of the top. It was chosen between 2 and 3 after
the first synthesis. Two lanes cap the rate at 8,000 samples per 1,000 cycles,
and four lanes would book every cycle of every memory without adding rate.
The chosen value and the trial figures are kept in the run records.

Units
-----

=======================  ==================  ===================================
instance                 module              function
=======================  ==================  ===================================
``u_reset_sync``         ``fbd_reset_sync``  reset release, bypassed in test
``u_cmd``                ``fbd_cmd``         packet parser, configuration,
                                             profile table, frame state
``u_axi_rd``             ``fbd_axi_rd``      tile-row addresses, bursts,
                                             credits, read-data registers
``u_tile_buf``           ``fbd_tile_buf``    128-tile ring, write schedule,
                                             tile hand-out to lanes
``u_lane[L]``            ``fbd_lane``        unpack, dequantizer, row pass,
                                             transposing array, column pass
``u_lane[L].u_recon``    ``fbd_recon``       prediction, residual add, clip,
                                             row staging
``u_raster``             ``fbd_raster``      raster banks, drain, output
                                             stream and markers
=======================  ==================  ===================================

The wrappers ``fbd_sram_256x64``, ``fbd_sram_512x64``, ``fbd_clock_gate`` and
``fbd_reset_sync`` each hold one kit cell or a flop pair. Two small modules
serve several units: ``fbd_queue``, a queue with a clock gate for each entry,
in the tile buffer and the raster, and ``fbd_hadamard4``, the four-point
butterfly of both transform passes. The SRAM wrappers
name the kit macro instance ``u_sram`` and the clock gate wrapper names its
cell ``u_cg``.

Memories
--------

All macros are single-port. Every write is a whole 64-bit word, so the bit
masks are tied high. The BIST inputs are tied low, ``A_BIST_EN`` low and
``A_DLY`` high. ``A_MEN`` is held low while ``scan_en`` is high, so that scan
shift does not touch the arrays.

.. list-table::
   :header-rows: 1

   * - instances
     - macro
     - content
   * - ``u_tile_buf.u_ram0``, ``u_tile_buf.u_ram1``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - slot ``s``, beat ``b`` of a tile at address ``2s + b``, with bits
       63:0 of the beat in ram0 and bits 127:64 in ram1
   * - ``u_raster.u_bank0_ram0``, ``u_raster.u_bank0_ram1``,
       ``u_raster.u_bank1_ram0``, ``u_raster.u_bank1_ram1``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - line ``l`` of tile ``x`` at address ``l x W/16 + x``, with samples 0
       to 7 in ram0 and samples 8 to 15 in ram1

The 256x64 pair holds 128 tiles in flight against DRAM latency. Each bank of
the 512x64 pairs holds one tile row of four lines up to 1920 samples wide
(480 words).

Slot schedule
~~~~~~~~~~~~~

A free-running counter ``phase`` counts 0 to 15 from reset release. Lane
``L`` owns the tile buffer in the two cycles with ``phase = S[L]`` and
``S[L] + 1``, with ``S = {0, 5, 10}`` for three lanes and ``{0, 8}`` for two.
AXI beats are written to the tile buffer only in the other phases, so at three
lanes the tile buffer is busy at most 12 cycles in 16 and needs no arbiter.

A lane writes its four ram0 words of a tile in four consecutive cycles and its
four ram1 words exactly eight cycles later, at a fixed latency from its first
tile-buffer read. With starts five cycles apart the lanes' writes to one macro
never meet, so the raster banks need no arbiter either. The draining bank is
never written.

Burst cover
~~~~~~~~~~~

A burst carries at most 16 beats (8 tiles), never crosses a 4 KB boundary
and never runs past the end of a tile row. It is issued when the free slots
of the tile buffer cover its tiles. At full rate, the 120 slots beyond one
burst cover ``120 x 16 / 3 = 640`` cycles, 5.6 us of read latency.

Internal interfaces
-------------------

These signals connect the units at the top. Widths assume ``NUM_LANES = 3``.
Every signal named here is driven from a flop unless it is marked
combinational.

Command parser to the other units
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  =====  =================================================
signal                 bits   meaning
=====================  =====  =================================================
``frame_start``        1      one-cycle pulse when a frame start is accepted
``cfg_tiles``          7      W/16, stable from ``frame_start`` to frame end
``cfg_luma_rows``      8      H/4
``cfg_chroma_rows``    7      H/8
``cfg_luma_base``      32     luma plane base address
``cfg_chroma_base``    32     chroma plane base address
``cfg_pitch``          32     bytes between tile rows of a plane
``cfg_dest``           1      ``m_pix_tdest`` of the frame
``profile_table``      1664   entry ``(p, c)`` at bits ``13(16p + c) + 12 :
                              13(16p + c)``, with ``w`` in bits 3:0, ``s`` in
                              6:4 and ``o`` in 12:7 of the entry
``packet_error``       1      one-cycle pulse for each rejected packet
=====================  =====  =================================================

``fbd_raster`` returns ``frame_done``, a one-cycle pulse when the frame's
last output beat is accepted. The parser holds its frame-busy state from
``frame_start`` until ``frame_done``.

AXI read master to tile buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``beat_valid``, ``beat_data[127:0]`` and ``beat_error`` carry one read beat,
in order, from the AXI boundary registers. ``beat_error`` is ``rresp[1]``.
The tile buffer queues the beat and writes it to the next slot and beat
position. ``m_axi_rready`` is low whenever the queue could not take a beat
that arrives in the next cycle. The tile buffer returns ``slot_release``, a
one-cycle pulse each time a lane has read the second beat of a tile. The
read master starts with 128 free slots, takes a burst's tiles at issue and
gives one back on each ``slot_release``.

Tile buffer to lanes
~~~~~~~~~~~~~~~~~~~~

A tile is handed to lane ``L`` when, one cycle before ``phase = S[L]``, its
two beats are in the tile buffer and its bank accepts it. The tile buffer
reads beat 0 with ``phase = S[L]`` and beat 1 in the next cycle. Call the
cycle of the beat-0 read ``t0``.

======================  =====  ================================================
signal                  bits   meaning
======================  =====  ================================================
``tile_claim[L]``       1      high in cycle ``t0``
``tile_data``           128    beat data from the capture flops, shared by all
                               lanes; beat 0 in ``t0 + 2``, beat 1 in
                               ``t0 + 3``
``tile_beat[L]``        1      high in ``t0 + 2`` and ``t0 + 3`` for lane L
``tile_tag``            11     valid with beat 0: ``error`` (bit 0), ``bank``
                               (bit 1), ``last`` (bit 2, last tile of its
                               row), ``x`` (bits 9:3, tile index in the row),
                               bit 10 reserved (0)
======================  =====  ================================================

The tile buffer tells the raster of a new tile row with ``row_open`` (one
cycle, with the first tile's hand-out), ``row_bank``, ``row_first`` (the
frame's first row), ``row_chroma`` (the chroma plane's first row) and
``row_final`` (the frame's last row). The raster returns ``bank_free[1:0]``.
The first tile of a row is handed out only when its bank is free, and the
tile buffer then treats the bank as filling until that row's last tile has
been handed out.

Reconstruction to raster
~~~~~~~~~~~~~~~~~~~~~~~~

Each ``fbd_recon`` drives one write port, which is also the write port of
its ``fbd_lane``.

==================  =====  ====================================================
signal              bits   meaning
==================  =====  ====================================================
``wr_valid``        1      write this cycle
``wr_half``         1      0 for ram0 (samples 0 to 7), 1 for ram1 (8 to 15)
``wr_bank``         1      bank of the tile's row
``wr_line``         2      tile line 0 to 3
``wr_x``            7      tile index in the row
``wr_last``         1      last word of the row's last tile (ram1, line 3)
``wr_data``         64     sample ``n`` of the half in bits ``8n+7:8n``; bits
                           31:0 are combinational, the kept row of line
                           ``wr_line`` selected by ``wr_line``
==================  =====  ====================================================

The first ram0 write of a tile comes ``RECON_WRITE_DELAY`` cycles after
``t0``, lines 0 to 3 in consecutive cycles, and the ram1 writes follow at
``RECON_WRITE_DELAY + 8``. The raster adds ``line x W/16`` to ``x`` and
writes the word. A bank becomes full with the write that carries
``wr_last``.

Raster banks
~~~~~~~~~~~~

Each bank is free, filling, full or draining. ``row_open`` makes a free bank
filling. ``wr_last`` makes it full. A full bank starts draining when the
output is not draining the other bank and the other bank does not hold an
older row, and it becomes free after its last read. The drain reads both
macros of a bank in the same cycle, one output beat, and takes the data from
``A_DOUT`` into flops with no logic in between. An output queue absorbs the
read latency, and reads are issued only against free queue entries, so
back-pressure on ``m_pix_tready`` loses nothing.

Output markers
--------------

====================  =========================================================
signal                set on
====================  =========================================================
``m_pix_tlast``       the last beat of every line
``m_pix_tuser[0]``    the first beat of the frame
``m_pix_tuser[1]``    the first beat of the chroma plane
``m_pix_tuser[2]``    the last beat of the frame, when an error is pending
``m_pix_tdest``       every beat of the frame, from the frame-start packet
====================  =========================================================

A rejected packet or an AXI error response sets a pending error. The pending
error is read, and cleared, when the frame's last beat is read from its bank.
An AXI error of a frame's tile is always pending by then, because the tile
passes through a lane before the bank can drain. A rejected packet is always
parsed between frames, because the parser takes no word while a frame is in
progress, so it is reported on the next frame's last beat.

Command packets
---------------

Packets are words on the 32-bit command stream. ``s_cmd_tuser`` marks the
first word of every packet and ``s_cmd_tlast`` its last word. Word 0 is the
header: opcode in bits 7:0, packet length in words (header included) in bits
15:8, and an argument in bits 18:16. Other header bits are ignored. An
argument bit that the opcode does not use is ignored.

=======  ============  ======  ================================================
opcode   name          length  payload and checks
=======  ============  ======  ================================================
0x01     ``GEOMETRY``  2       word 1: W in bits 10:0, H in bits 26:16. W a
                               multiple of 16 from 16 to 1920, H a multiple of
                               8 from 8 to 720. Other bits are ignored.
0x02     ``BASES``     4       words 1 to 3: luma base, chroma base, pitch.
                               Bits 4:0 of each are zero.
0x03     ``PROFILE``   5       header bits 18:16: profile index. Words 1 to 4:
                               byte ``c`` (``c = 0`` to 15) in bits
                               ``8(c mod 4) + 7 : 8(c mod 4)`` of word
                               ``1 + c div 4``, with ``w[c]`` in bits 3:0,
                               ``s[c]`` in bits 6:4 and bit 7 zero. A set bit
                               7 fails the check. Every ``w[c]`` is at most 8
                               and their sum at most 56.
0x04     ``FRAME``     1       header bit 16: ``m_pix_tdest``. A ``GEOMETRY``
                               packet (W is not 0) and a ``BASES`` packet
                               have been accepted since reset.
=======  ============  ======  ================================================

A packet is rejected when its opcode is unknown, its length field is not the
opcode's length, ``s_cmd_tlast`` arrives before the last word or is missing
on it, a word with ``s_cmd_tuser`` arrives inside it, or its payload fails a
check. A rejected packet changes no configuration and raises
``packet_error`` once. After a rejection and after reset, the parser drops
words until a word with ``s_cmd_tuser`` arrives, and that word starts a new
packet. A word with ``s_cmd_tuser`` inside a packet both rejects the open
packet and starts the next one. If that word is itself a bad header,
``packet_error`` is raised twice. A word without ``s_cmd_tuser`` while no packet is open
is dropped without an error. An accepted packet takes effect as a whole after
its last word. A ``FRAME`` packet before ``GEOMETRY`` and ``BASES``
have both been accepted since reset is rejected like any other failed check.
No frame starts, the command port stays ready and the missing packets can
follow, so a block reset alone behind a running sequencer cannot start a frame
of zero tiles or read from address 0.

The parser takes no word while a frame is in progress, from the accepted
``FRAME`` packet until the cycle after that frame's last beat has left. If the
last beat is taken at edge L, the next command word is taken at edge L + 2 at
the earliest. The parser holds ``s_cmd_tready`` low for at least one cycle
after every word with ``s_cmd_tlast``. Configuration and profiles therefore
never change under a frame.

Reset
-----

The block has one clock domain and one reset input. ``rst_n`` is
asynchronous to ``clk``, and ``fbd_reset_sync`` passes both its fall and its
rise through two flops clocked by ``clk``. The internal reset therefore
changes only just after a rising edge of ``clk``, and ``clk`` must run while
``rst_n`` is low. ``test_mode`` bypasses the synchronizer, so that in test the
reset reaches every flop directly.

In mode ``func`` the reset follows the rising edges of ``clk`` that sample
``rst_n``. Edge E1 is the first edge to sample ``rst_n`` low and edge R1 the
first edge after it to sample ``rst_n`` high.

=======================================  ========================================
event                                    time
=======================================  ========================================
internal reset asserted                  just after edge E1 + 1
handshake outputs low at the ports       at every edge from E1 + 2 to R1 + 2
internal reset released                  just after edge R1 + 1
``s_cmd_tready`` rises                   just after edge R1 + 2
=======================================  ========================================

The first command word after a reset is therefore taken at edge R1 + 3 at
the earliest. With ``test_mode`` the internal reset is ``rst_n`` itself, and
``s_cmd_tready`` rises just after the first edge that follows the rise of
``rst_n``.

A low pulse of ``rst_n`` that no rising edge samples has no effect. A pulse
that one edge samples resets the whole block for at least one cycle. The
transfers at edges E1 and E1 + 1 are ordinary transfers on both sides, and
what they carried into the block is lost with the rest of its state.

The internal reset clears the flops through their asynchronous clear pins.
Its paths from the synchronizer through those pins to the output ports are
timed like any register output, against the output budgets in the same
cycle. Every output port therefore changes only after a rising edge of
``clk`` and settles within its budget, and a neighbour sampling at edge
E1 + 2 sees the reset values. From edge E1 + 2 until the internal reset is
released, ``s_cmd_tready``, ``m_axi_rready``, ``m_axi_arvalid`` and
``m_pix_tvalid`` are low, so no port takes a transfer while the logic behind
it is in reset. After power-up the outputs are unknown until the internal
reset is first asserted.

The clear pins also reach the data inputs of other registers, the memories
and the clock gates through logic. Only the assertion launches on these
paths, because a release leaves every Q at its reset value until the next
edge. They are timed like register paths launched at edge E1 + 1, for setup
at the slow corner and for hold at the fast corner. A miss is allowed only
where the capturing register ignores what it takes at edge E1 + 2. A register
that the reset clears is still held at that edge. The lanes' data registers
have no reset, and what they hold is read only after a new load behind a
valid bit that the reset clears. The one exception is each lane's
``coefficient_nonzero`` flags, which copy ``entry_nonzero`` at every edge of
the lane clock and so hold its stale value until the lane runs again. They
are read only behind ``coefficient_valid``, which the reset clears. Every
other endpoint meets both checks.

A reset ends every frame, empties the tile buffer, frees both banks, clears
the pending error and returns the configuration to its reset values: W, H,
bases and pitch 0, no ``BASES`` packet loaded and every profile entry 0.
Reads that were outstanding are forgotten. The memory fabric's port must be
reset with ``rst_n``, so that no beat of an earlier read arrives afterwards.
After reset the parser drops words until a word with ``s_cmd_tuser``, so a
reset in the middle of a packet cannot turn the packet's remainder into a
command. A word offered in the first cycle after the reset is released is
taken as soon as ``s_cmd_tready`` rises.

Clocking and test
-----------------

=============  =================================================================
name           use
=============  =================================================================
``clk``        the only clock, 8.695 ns in mode ``func`` and 40 ns in ``shift``
``rst_n``      reset, active low, asynchronous to ``clk`` and synchronized on both edges
``scan_en``    scan shift enable, 0 in ``func`` and 1 in ``shift``
``test_mode``  bypasses the reset synchronizer, 0 in ``func`` and 1 in ``shift``
``scan_in``    eight scan chain inputs
``scan_out``   eight scan chain outputs, tied low in the RTL until stitching
=============  =================================================================

Every flop is a scan flop. The flops are stitched by location after the first
global placement into eight chains of nearly equal length, and no chain ends
on the reset synchronizer's first stage.

Clock gates are written in the RTL as ``fbd_clock_gate`` (sg13g2_slgcp_1,
with ``scan_en`` on its test enable). A unit gate opens each lane and its
reconstruction, the profile table, the tile buffer datapath and the raster
datapath from a registered busy flag. Stage gates inside a unit open on the
valid bit of the stage ahead and clock data registers only, and in a lane
each element of the transposing array and each kept row has a gate of its
own. Valid bits stay
on the unit clock, because a valid bit behind its own stage gate could never
clear. Every enable comes from a register decoded one cycle early, with at
most two gate levels before the clock gate. The unit gates of the tile
buffer, the raster and the read master open only in cycles in which a
register behind them can change, not for the whole frame, so that their
clock trees follow the tile rate. Two boundary registers are the exception to
the enable rule: the AXI read data registers open on ``m_axi_rvalid`` and
the command word registers on ``s_cmd_tvalid``, each gated with its own
registered ready through one gate. Their enables therefore take the port's
input budget, and leave more than 3 ns at the clock gate. At least 90% of the
flops are behind a gate.

The gates that ``clk`` feeds directly open as follows (26 gates at three
lanes):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - gate
     - open for the next edge after
   * - ``u_cmd`` word registers
     - a command word taken
   * - ``u_cmd`` body word staging (seven gates)
     - a body word in the gate's slot
   * - ``u_cmd`` geometry and bases registers
     - a ``GEOMETRY`` or ``BASES`` packet accepted
   * - ``u_cmd`` profile table (eight gates)
     - a ``PROFILE`` packet accepted for that profile
   * - ``u_axi_rd`` unit, address and read data registers
     - a frame start, a burst loaded or issued, a slot released, a read
       beat taken
   * - ``u_tile_buf`` unit
     - a frame start, a read beat, a queued beat, a macro access, a
       hand-out due or in progress
   * - ``u_lane[L]`` unit
     - a tile claimed, until its last row has left the lane
   * - ``u_raster`` unit
     - a frame start, a row notice, a lane write, a full or draining bank,
       a beat in the output pipeline or on ``m_pix``

Every one of these gates also passes every edge from E1 + 2 to R1 + 2 of a
reset (with ``test_mode``, from the first edge after ``rst_n`` falls to the
first edge after it rises). The flops behind the gates thereby take their
reset values in a simulation that starts with the internal reset already
low, where no falling edge reaches their clear. With no command word offered
and no read data, none of the gates passes an edge from R1 + 3 on.

Operand isolation holds the dequantizer and transform inputs still for idle
lanes and zero-width coefficients. A zero-width coefficient keeps its input
register closed and is forced to zero after the dequantizer.

Timing budgets
--------------

The 512x64 macro sets the clock. At the slow corner its clock-to-output is
6.42 to 6.59 ns, or 6.74 to 6.92 ns with the 5% derate. After 0.26 ns of
setup uncertainty and a flop's setup, about 1.2 ns remains for the output wire
and clock skew, so read data goes from ``A_DOUT`` into a flop next to the pin
with no logic in between. The 256x64 macro reads in 5.15 to 5.33 ns, which
leaves about 2.5 ns.

The macros' input hold is long at the slow corner, 1.05 ns on ``A_DIN`` and
0.85 ns on ``A_ADDR``, against 0.41 and 0.34 ns at the fast corner. The SRAM
clock pins are tapped from the trunk about 0.5 ns ahead of the register
leaves. This gains the read path the same 0.5 ns and covers most of the hold,
while the write side keeps over 5 ns of setup slack. Hold buffers take the
rest.

Every port is registered at the boundary, so no path runs from port to port.
The port budgets leave ``8.695 - 0.26 - budget`` inside the block: 4.5 ns
after an AXI input (budget 3.9 ns), 4.1 ns after a command input (4.35 ns)
and 4.9 ns before the output stream (3.5 ns). The boundary flops are placed
next to their pins.

Floorplan
---------

Utilization is standard-cell plus macro area over core area. The floorplan
starts at 54%. The six macros cover 786,770 um2. The plan took about 690,000
um2 of scan-inserted cells, which gave a core near 2.73 mm2, or 2,340 x 1,170
um at 2:1.

The outline was fixed from the cell area measured at RTL freeze (RTL of
commit 56dbe59, synthesis at three lanes):

=====================================  ============
item                                   area (um2)
=====================================  ============
standard cells after synthesis         588,261
scan twins of 7,907 flops              114,772
cells that placement adds (7%)         49,212
macros                                 786,771
total                                  1,539,016
core at 54%                            2,850,029
=====================================  ============

At 2:1 on the placement grid of 0.48 x 3.78 um this is a core of
2,387.52 x 1,194.48 um, 53.97% full at the start. It leaves 224 um between
raster bank 0 and the tile buffer pair. The 358 south pins lie 6.24 um
apart.

::

    north  ------- clk  rst_n  scan_en  test_mode  scan_in  scan_out -------
          | bank0_ram0 (N)       |                   | bank1_ram0 (N)       |
          |   capture + write    | lanes, raster     |   capture + write    |
          | bank0_ram1 (FS)      | write, drain and  | bank1_ram1 (FS)      |
          |                      | output mux        |                      |
          | tile ram0 (N)        |                   |  command parser      |
          |   capture + write    |                   |  output pipeline     |
          | tile ram1 (FS)       |                   |                      |
          | AXI master, R flops  |  command input    |  output flops        |
    south  -- m_axi_ar* -- m_axi_r* ---- s_cmd_* --------- m_pix_* ----------

Each macro pair faces a channel of 100 um between the macro edges, which
holds the read capture flops, the write registers, the hold buffers and the
tie cells, about 23,000 um2 for each pair. The halo is 10 um on a macro's pin
edge and 40 um on its other edges, which leaves 80 um of rows in the channel,
about 37% full. Raster bank 0 sits in the north-west corner and bank 1 in the
north-east, both flush with the core edges. The tile buffer pair sits in the
west below bank 0, above a south band of about 150 um for the boundary flops.
Macros keep orientation N or FS, so that their Metal4 supply pins run
vertically under the Metal5 straps. Metal1 to Metal4 are blocked over the
macros, so vertical routes use the centre and the gaps beside the pairs.

Every wide interface sits on the south edge, west to east in the port order
of the interface description, each bus in ascending bit order, because the
memory fabric and the display pipeline run along the south side of the
macro. Clock, reset and scan sit on the north edge near its centre.

Signals use Metal1 to Metal5. The power grid uses Metal1 rails, Metal5 straps
over the macros and wherever the drop target needs them, and TopMetal1 straps
over the whole core, which are also the supply pins. TopMetal2 stays with the
SoC. The static drop stays within 3% on VDD and on VSS, with the grid fed at
the crossings of the TopMetal1 straps with the SoC's TopMetal2 straps.

The clock enters at the north centre and runs down a trunk in the centre,
with branches into each macro channel and the lane region. Each clock gate
is placed at the centre of the registers it drives before the tree is built.
The tree builder balances the gated branches against each other only
coarsely, so a buffer is put behind every gate whose branch arrives early,
and ahead of every early group of registers that a gate drives beside its
inner gates, until all branches lie within 0.05 ns of the latest one. Leaf
buffers are sized to their load only within an arrival window of 0.1 ns per
branch. The memories are kept off the register tree. Each pair of memories
gets a trunk of its own from the clock port and a ladder of 16 small buffers,
and each memory's clock buffer takes the ladder stage that brings its clock
pin about 0.5 ns ahead of the register mean, within 0.15 ns on the routed
block. The whole
clock network is built and balanced at the clock tree stage, and later repairs
leave it in place.

Every clock net above the leaves is routed at twice the spacing, and a clock
net whose pins span more than 600 um, a leaf's too, is routed so and driven
by a sixteen-drive buffer, so that a coupled glitch keeps within the limit
given below.

The reset synchronizer sits at the middle of the output registers, just
above the south band, and ``rst_n`` crosses the block from its north pin to
the first stage within 4 ns. The synchronized reset splits there into two
buffer trees. A tree of three levels, eight loads to a buffer, feeds the
clear pins of the registers that drive the output ports, so that the reset
reaches the ports within their budgets in the cycle in which it is applied.
The main tree feeds every other register and has only to meet recovery
before the next edge. It is planned like the branch. Its loads are split at
the median of their longer side until each group holds eight, and a buffer
stands at the centre of each group, so four levels serve about 5,500 clear
pins. No clear pin lies more than ten buffers behind the synchronizer. Both
trees are kept out of every later repair, and their nets above the last
level are routed at twice the spacing, because they run hundreds of microns
beside switching signals.

A glitch coupled onto a net of the reset or clock tree stays below 0.2 of
the supply at every receiving pin, at the slow and the fast corner, with
every coupled neighbour switching at once at its fastest edge while the net's
driver holds. The grid carries the full-load current within the technology's
DC current density limits in every strap and via of both rails.

Clock network and ECO readiness
-------------------------------

This section gives the rules that release 1.5 adds to the clock network of
section Floorplan, for the spread, the glitch limit, the spare flops and the
ECO. Each rule names the check that holds it.

Estimates. From the clock tree stage on, every estimate of wire resistance
takes the kit's resistance of each cut layer from the technology LEF (20 ohms
for Via1 to Via4), where the platform's wire values give 2 ohms. One procedure
reads them and serves the estimates of every stage from the clock tree on and
the extraction alike. The tree is then balanced on the resistance that the
extraction and sign-off see. Registers and port registers keep within 0.25 ns
of each other at the slow corner, and the memories lead the register mean by
0.5 +/- 0.15 ns (``make clock-report``). The standard-cell area stays within
release 1.1's 799,376 um2, spares, decap and fill cells apart (``make
cell-area``). Any class of cells that the kit's vias add is traced to its
cause and the cause removed.

Long clock nets. A net of the clock network is judged on its length in the
global route of the clock tree stage (``report_wire_length -global_route``),
not on the span of its pins. A leaf routed over 600 um takes twice the spacing
and a sixteen-drive driver. A net above the leaves so long takes a
sixteen-drive driver and a rule of twice the width and three times the
spacing. On the tracks of 0.42 um, twice and three times the spacing both
leave a single-width neighbour two tracks away, so spacing alone would change
no wire. The glitch on such a net is set by the resistance that holds its far
end, which on the 1.16 mm branch net of spare-reset was some 1,070 ohms of
wire and vias behind a driver of about 440 ohms. Twice the width halves the
wire's part and raises its ground capacitance, and the wider rule puts the
neighbours 0.96 um away. A repeater would add a stage of delay to one branch,
which the balance then adds to every other branch. Metal5 is the top signal
layer, and the tools have no shielding command. The global-route length of
these nets is compared with their routed length on the final layout.

Clock-to-clock coupling. The glitch check (``make crosstalk``) treats every
coupled neighbour the same, clock nets included: each ramps at its fastest
edge against the victim's level, all at once, with no switching windows. A
clock net behind a closed gate is held while the free tree beside it toggles
every cycle, so such coupling is a real aggressor, and even between two free
clock nets the check takes no credit for their common edge. The check is not
relaxed and no net is exempt: the layout keeps the glitch below 0.2 of the
supply.

Spare flops. Each spare cluster's two flops hang behind the cluster's clock
gate (``spare_NN_gate``), whose clock pin is a sink of the register tree and
whose enable and scan enable are tied low. The flops' inputs are tied low and
their clears high. Held shut, the gate keeps the flops and their wire from
switching, and the tree reaches each cluster with one clock pin. The timer
would propagate the tie's constant through the gate and see the flops
unclocked, so both modes' constraints time every cluster gate open
(``set_case_analysis 1`` on its enable pin), as it is once a spare flop is in
service. The tree builder, the branch balance, the repairs, the clock report
and sign-off then all see the flops clocked through their gate. The balance
takes the cluster gates with the design's gates and may put a delay buffer
between a gate and its flops, where it switches only once the gate is open.
A spare flop goes into service by connecting its data input and output in
metal and tying its cluster gate's enable to the cluster's high tie net. Its
clock pin keeps its wire, so no clock net is routed again and no leaf takes a
load. The ECO stage refuses a change that uses a spare flop behind a gate
still tied shut. The clock report lists the spare flops as a group of their
own and holds them to the register spread. Hung on the tree directly, as
run ``clock-final`` had them, the 80 flops and 13 leaves that drove only them
drew 0.69 mW at every edge and took the block over its power target. A load
kept free on a leaf near each cluster cannot be reserved through the tree
builder, which fills each leaf to eight sinks, and the leaf's delay would
change once the load is taken. The spare flops are counted apart in the
gated share. A spare flop is in no scan chain, and the scan shift does not
clock it, since its gate's scan enable is tied low. A spare flop in use is not
scanned: faults in its input cone are observed only where that cone also
reaches a scan flop, and its output is driven only by the function. The
cluster's clock gate serves its flops, so a change that needs a new clock gate
needs new base masks.

ECO clock rule. The ECO stage fixes every cell of the clock network before its
repairs (clock buffers and leaves, branch delays, clock gates, memory trunks
and taps) and every register, so that no clock wire is routed again. The
repairs neither move nor resize the clock cells, and the ECO sizes no leaf.
Setup repair moves no cell from the clock tree stage on. New cells take their
room from fill, and from decap cells only where fill is short; each decap cell
taken out is logged with its capacitance and the total lost. After each repair
and at its end, the stage compares the master, place, orientation and clock
pin nets of every clock cell, and the place and clock net of every register,
with a snapshot taken before the repairs, and fails on any difference. A clock
gate's enable pins are data and may be buffered. ``make clock-network``
repeats the comparison between the routed block and the ECO's result, and must
fail on copies of that result with a leaf buffer moved, a clock buffer resized
and a register moved.

Power
-----

Power is read at the typical corner from the routed netlist with its
parasitics and testbench activity. Full load is the testbench's sustained
workload. Idle (clock running, no commands) and quarter tile rate are two
short runs of the same testbench. Standard-cell power at idle is at most 15%
of full load, and at quarter rate at most 40%. Macro power is reported and
left out of both ratios. The product drains each frame at peak rate and then
idles, averaging about a fifth of peak with both panels lit.
