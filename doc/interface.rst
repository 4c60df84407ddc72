Pierrot-FBD interface description
=================================

Pierrot-FBD has one AXI4 read master port toward the memory fabric, one
32-bit AXI4-Stream command input from the video decoder's sequencer and one
128-bit AXI4-Stream output toward the display pipelines. All of them run on
``clk``. Every input is captured in a flop at the boundary and every output
comes from a flop, so no path runs from port to port. The tile, profile and
sample formats, the decoding rules and the cycle rules inside the block are
given in the Pierrot-FBD specification. The views, pin positions, clock,
reset, supply, fill, scan and test settings that the SoC needs are given in
the Pierrot-FBD integration notes.

Ports
-----

The wide interfaces lie on the south edge of the macro, west to east in the
order of this table, each bus in ascending bit order. The memory fabric and
the display pipeline place their ports in the same order. Clock, reset and
scan lie on the north edge near its centre.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 66

   * - port
     - dir
     - bits
     - meaning
   * - ``m_axi_araddr``
     - out
     - 32
     - byte address of a burst, a multiple of 32
   * - ``m_axi_arlen``
     - out
     - 8
     - beats minus one, at most 15
   * - ``m_axi_arsize``
     - out
     - 3
     - always 4 (16 bytes a beat)
   * - ``m_axi_arburst``
     - out
     - 2
     - always 1 (INCR)
   * - ``m_axi_arcache``
     - out
     - 4
     - always 2 (normal, non-cacheable, non-bufferable)
   * - ``m_axi_arprot``
     - out
     - 3
     - always 0
   * - ``m_axi_arvalid``, ``m_axi_arready``
     - out, in
     - 1, 1
     - address handshake
   * - ``m_axi_rdata``
     - in
     - 128
     - read data, byte ``k`` of the beat in bits ``8k+7:8k``
   * - ``m_axi_rresp``
     - in
     - 2
     - ``rresp[1]`` set (SLVERR, DECERR) marks an error beat
   * - ``m_axi_rlast``
     - in
     - 1
     - not used, the block counts beats itself
   * - ``m_axi_rvalid``, ``m_axi_rready``
     - in, out
     - 1, 1
     - data handshake
   * - ``s_cmd_tdata``
     - in
     - 32
     - command word
   * - ``s_cmd_tuser``
     - in
     - 1
     - first word of a packet
   * - ``s_cmd_tlast``
     - in
     - 1
     - last word of a packet
   * - ``s_cmd_tvalid``, ``s_cmd_tready``
     - in, out
     - 1, 1
     - command handshake
   * - ``m_pix_tdata``
     - out
     - 128
     - 16 samples, sample ``n`` in bits ``8n+7:8n``, leftmost first
   * - ``m_pix_tuser``
     - out
     - 3
     - first beat of frame (0), first beat of chroma (1), error (2)
   * - ``m_pix_tlast``
     - out
     - 1
     - last beat of a line
   * - ``m_pix_tdest``
     - out
     - 1
     - cluster (0) or center stack (1)
   * - ``m_pix_tvalid``, ``m_pix_tready``
     - out, in
     - 1, 1
     - output handshake
   * - ``clk``
     - in
     - 1
     - clock, 115 MHz in mission mode, 25 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - reset, active low, asynchronous to ``clk``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - test mode, bypasses the reset synchronizer
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - scan chains

Every handshake follows the AXI rules. The block holds ``m_axi_ar*`` stable
while ``m_axi_arvalid`` is high and ``m_axi_arready`` low, and holds
``m_pix_t*`` stable while ``m_pix_tvalid`` is high and ``m_pix_tready`` low.
``m_axi_rready`` and ``s_cmd_tready`` can fall in any cycle.

Read requests
-------------

A frame is read tile row by tile row, luma rows first, each row in ascending
address order. Bursts carry at most
16 beats (8 tiles), never cross a 4 KB boundary and never run past the end of
a tile row. The block uses one ID, so read data must return in request order.
Several bursts may be outstanding, up to 128 tiles in all.

An error response on either beat of a tile makes the whole tile a flat tile
of value 0 and sets the pending error, which ``m_pix_tuser[2]`` reports on
the frame's last beat.

Command set
-----------

Packets are described in the specification's section Command packets. Their
effect on the configuration is as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 18 12 50

   * - setting
     - loaded by
     - reset
     - use
   * - W, H
     - ``GEOMETRY``
     - 0, 0
     - frame size, W/16 tiles a row, H/4 luma and H/8 chroma tile rows
   * - luma base, chroma base
     - ``BASES``
     - 0, 0
     - byte address of each plane's first tile
   * - pitch
     - ``BASES``
     - 0
     - bytes from one tile row of a plane to the next
   * - profile 0 to 7
     - ``PROFILE``
     - all widths and shifts 0
     - coefficient widths and shifts, one profile a packet
   * - destination
     - ``FRAME``
     - none
     - ``m_pix_tdest`` of the frame that the packet starts

A ``FRAME`` packet is rejected until ``GEOMETRY`` and ``BASES`` have both
been accepted since reset. The pitch is not checked against W. A pitch below ``2W`` makes tile rows
overlap in DRAM, which the block reads as given.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - a packet arrives during a frame
     - ``s_cmd_tready`` stays low until the frame's last beat has been
       accepted, and the packet is taken at the earliest edge that the
       specification gives (section Command packets). This holds for every
       opcode, ``FRAME`` included.
   * - a profile is rewritten while tiles use it
     - cannot happen, because packets wait for the end of the frame and a
       frame ends only after its last tile has left the lanes
   * - two ``FRAME`` packets back to back
     - the second waits until the first frame's last beat has left
   * - a tile-buffer slot is reused
     - a slot is requested again only after a lane has read both beats of
       its previous tile, so the read order is free of hazards
   * - a raster bank is reused
     - a bank takes the first tile of a new row only after its previous row
       has drained, and the rows drain in order
   * - an error response and a rejected packet meet on the pending error
     - both set the same flag, which is reported once on the next last beat
       of a frame
   * - reset in the middle of a packet
     - the parser drops words until a word with ``s_cmd_tuser``, so the rest
       of the packet has no effect
   * - reset in the middle of a burst
     - outstanding reads are forgotten, and the memory fabric's port must be
       reset with ``rst_n``
   * - a transfer in the first cycle after reset
     - the word is taken as soon as ``s_cmd_tready`` rises, and is parsed if
       it carries ``s_cmd_tuser``
   * - ``FRAME`` after reset, before ``GEOMETRY`` or ``BASES``
     - the packet is rejected and sets the pending error, no frame starts and
       the command port stays ready for the missing packets
   * - ``rst_n`` falls while a beat is offered on a port
     - the transfers at the first two rising edges that follow are completed
       as usual on both sides, and the block drops what they carried when
       its reset is applied

Reset
-----

``rst_n`` resets the whole block, which has one clock domain. The block
synchronizes both edges of ``rst_n`` to ``clk``, so its outputs change only
after a rising edge of ``clk``, within their output budgets. The transfers
at the first rising edge that samples ``rst_n`` low and at the edge after it
are ordinary. From the next edge on, ``s_cmd_tready``,
``m_axi_rready``, ``m_axi_arvalid`` and ``m_pix_tvalid`` are low until the
reset ends, so no port takes a transfer. ``s_cmd_tready`` rises just after
the third rising edge that samples ``rst_n`` high, so the first command word
can be taken at the fourth. The configuration returns to its reset values,
the pending error is cleared and any frame in progress is abandoned with no
further output beats. The exact cycles are given in the specification's
section Reset.
