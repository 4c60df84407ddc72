Pierrot-FBD integration notes
=============================

Pierrot-FBD is delivered to the SoC as one flat hard macro, ``pierrot_fbd``,
on IHP SG13G2. The block is 2,405.28 x 1,209.60 um (2,909,427 um2), holds
six single-port SRAM macros, runs on one clock and has one supply domain.
Its ports, command set and the outcomes where requests meet are described in
the Pierrot-FBD interface description, and its internal design in the
Pierrot-FBD specification.

Release 1.6 delivers the layout of release 1.5, run ``spare-gated``, byte for
byte, so it takes the place of release 1.5 in the SoC floorplan. Its release
run ``release-1.6``, from a fresh clone of commit a34e1d3, rebuilt that layout
and ended in ``SIGNOFF PASS pierrot_fbd: 30 passed`` with the release bars
(run record Release 1.6).

Release 1.5 kept release 1.4's outline, pins, RTL and spare clusters. It
balances the clock tree on the kit's via and sheet resistances, routes long
clock nets with room against crosstalk, clocks every spare flop behind its
cluster's clock gate (section Spare cells), and keeps the clock network fixed
through the ECO (section Metal-only ECO). Both modes' constraints add one case
analysis, which times the cluster gates open (section Spare cells). The
register clock spread is 0.198 ns at the slow corner, within the project's
0.25 ns, the worst net of the crosstalk check moves by 0.191 of the supply
against 0.2, the standard cells with the clock network take 33.354 mW at full
load against 33.5 mW, and ``make cell-area`` gives 793,074.2 um2 of standard
cells with the spares, decap cells and fill apart, within release 1.1's
799,376 um2 (run ``spare-gated``).

The sections Spare cells and Metal-only ECO, this introduction, and the
slack, reset and reset path figures of the sections Clock and Reset give the
figures of run ``spare-gated``. The other sections were not renewed for release 1.5:
their figures name the run that gave them, mostly release 1.4's
``spare-reset`` or ``spare-final``, and the release notes give the delivered
layout's own figures for timing, power, IR drop, crosstalk and the clock
spread.

Release 1.4 delivered the layout of run ``spare-reset``, whose whole sign-off
ended in ``SIGNOFF PASS pierrot_fbd: 29 passed`` and which the release run
``release-1.4`` rebuilt byte for byte (run record Release 1.4). It failed the
crosstalk check on two clock nets and the register spread.

Release 1.3 delivered the layout of run ``clock-long``, whose whole sign-off
ended in ``SIGNOFF PASS pierrot_fbd: 29 passed`` and which the release run
``release-1.3`` rebuilt byte for byte (run record Release 1.3). Releases 1.0
and 1.1 delivered the layout of run ``route-closure`` and release 1.2 that of
run ``power-final``.

Views
-----

``make views`` writes the hand-off views of the final layout into
``build/views/pierrot_fbd/``, timing each corner in a session of its own. It
needs the routed layout with its extracted parasitics, and the GDS comes from
``make gds``. ``make signoff`` runs it after the sign-off run and then reads
the views back in fresh sessions (``make views-check``). On run ``clock-long``
all 806 items of the read-back agreed. On run ``spare-reset`` all 806 agreed
too, once the read-back left out the 80 spare flops, whose clock pins were
tied low on purpose. From release 1.5 the spare flops are clocked and the
read-back leaves out no clock pin. On run ``spare-gated`` the read-back first failed on 4 items, the
timer's warning at each cluster gate's enable, which the constraints time
open against its tie (section Spare cells). The read-back now accepts that
warning on those pins alone, and a case analysis against any other constant
still fails it; run again on the same views it found all 806 items in
agreement. Since
release 1.2 the read-back also holds the size and pins of the LEF abstract to
the pin reference of release 1.1, so a pin that is moved, added or lost fails
it. The pin table of this document is regenerated from the LEF abstract by
``make pin-table``.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - view
     - content
     - corners and modes
   * - GDS
     - the routed block merged with the kit's layouts of the cells and
       memories
     - none
   * - LEF abstract
     - outline, pins, supply straps and obstructions
     - none
   * - netlist
     - final Verilog netlist with the scan chains stitched
     - none
   * - SPEF
     - extracted parasitics of the final layout
     - slow with maximum RC, fast with minimum RC
   * - SDC
     - the block's constraints, one file a mode
     - ``func``, ``shift``
   * - Liberty
     - timing model of the block
     - ``func`` slow and fast, ``shift`` slow
   * - power table
     - power of the block, see Power below
     - none

The Liberty models are written from the final layout with its parasitics and
the mode's constraints less their driving cells, so that the SoC's own
drivers apply at the inputs.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - corner
     - standard cells
     - memories
     - parasitics
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - maximum RC
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C
     - minimum RC

The kit's fast memory views are characterized at -55 C and its fast cell
views at -40 C, and the fast corner uses each as it comes.

Outline and pins
----------------

The core is inset 9.60 um from the west and east edges and 7.56 um from the
south and north edges. Every signal pin is a Metal2 shape on the die edge.
The wide interfaces lie on the south edge, west to east in the port order of
the interface description, each bus in ascending bit order, 6.24 um apart.
The memory fabric and the display pipeline should place their ports in the
same order. Clock, reset and scan lie near the centre of the north edge,
4.80 um apart. The supply pins are the block's TopMetal1 straps.

The table below is generated by ``scripts/pin_table.py`` from the LEF abstract
of the views of run ``route-closure``. The LEF abstract of run ``clock-long``
gives the same table. The read-back of run ``spare-reset`` found no difference
in its LEF abstract, and the die area and the PINS section of its final DEF are
identical to those of run ``clock-long``.

.. include:: pin_table.rst

Layers
------

The LEF abstract obstructs Metal1 to TopMetal1 over the whole outline.
TopMetal2 is left to the SoC.

.. list-table::
   :header-rows: 1
   :widths: 16 46 38

   * - layer
     - inside the block
     - for the SoC over the block
   * - Metal1
     - standard-cell rails of 0.44 um, signal routing
     - no routing, no fill
   * - Metal2 to Metal4
     - signal routing and the signal pins (Metal2), the memories' own
       wiring inside their outlines
     - no routing, no fill
   * - Metal5
     - signal routing, and supply straps of 2.0 um over the memories, VDD
       and VSS alternating with each net every 15 um, east to west
     - no routing, no fill
   * - TopMetal1
     - supply straps of 2.2 um, north to south, VSS and VDD alternating
       with each net every 75.6 um
     - no routing, fill between the straps
   * - TopMetal2
     - not used
     - the SoC's supply straps at the feed points, routing and fill

Fill and keep-outs
------------------

The block carries no metal fill of its own, and its GDS holds no fill and no
no-fill markers. The gaps of the standard-cell rows hold the kit's decap
cells near the cells that switch most and the kit's plain filler cells
elsewhere (section Decoupling). The decap cells were placed before detailed
routing, so the routes keep clear of their Metal1. The SoC fills over the
block as follows.

* Metal1 to Metal5 are not filled over the block. The block's timing was
  closed without fill, so fill among its wires would add capacitance that
  no analysis of the block has seen. The SoC meets the kit's global Metal1
  to Metal5 density outside the outline. If it cannot, any fill over the
  block must keep the kit's 0.42 um from filler to metal, and the block
  must be extracted and timed again with that fill.
* TopMetal1 can be filled by the SoC between the block's straps, keeping
  the kit's 3 um from filler to each strap.
* TopMetal2 is filled by the SoC's own rules around its straps.

Over the outline, the drawn and pin shapes of the block's GDS, the kit's
cell and memory layouts included, cover the share of each layer below. They
were counted as merged area on the final GDS of run ``spare-reset`` by
``scripts/metal_density.py``, the script that ``make metal-density`` runs.
Metal1 rose from 27.4% on run ``clock-long``. The supply fingers of the decap
cells between the rails hold some 190,000 um2 of it, 6.5% of the outline, by
the run record Decoupling cells' figures for each cell. The GDS holds no
shape on TopMetal2 and no fill shape on any layer. Each figure is below the
kit's global minimum (35% for Metal1 to Metal5, 25% for TopMetal1), so the
SoC must make up the density elsewhere on the die. The kit's density rules
were not run on the block.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - layer
     - metal (um2)
     - share of the outline
     - kit's global minimum
   * - Metal1
     - 983,935.4
     - 33.8%
     - 35%
   * - Metal2
     - 444,799.0
     - 15.3%
     - 35%
   * - Metal3
     - 574,980.7
     - 19.8%
     - 35%
   * - Metal4
     - 507,491.5
     - 17.4%
     - 35%
   * - Metal5
     - 333,484.7
     - 11.5%
     - 35%
   * - TopMetal1
     - 165,653.8
     - 5.7%
     - 25%

The SoC keeps out of the outline on Metal1 to TopMetal1, as the LEF
obstructions say, and keeps the kit's spacing rules to the outline, because
the block's rails and pins reach its edge. The memories lie inside the
outline, where the kit's memory layouts occupy Metal1 to Metal4 and the
block's grid covers them on Metal5. They need no keep-out of their own
beyond the block's.

.. list-table::
   :header-rows: 1
   :widths: 34 34 18 14

   * - memory
     - macro
     - origin (um)
     - orientation
   * - ``u_raster.u_bank0_ram0.u_sram``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 9.60, 1010.70
     - N
   * - ``u_raster.u_bank0_ram1.u_sram``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 9.60, 719.36
     - FS
   * - ``u_raster.u_bank1_ram0.u_sram``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 1611.20, 1010.70
     - N
   * - ``u_raster.u_bank1_ram1.u_sram``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 1611.20, 719.36
     - FS
   * - ``u_tile_buf.u_ram0.u_sram``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 9.60, 376.34
     - N
   * - ``u_tile_buf.u_ram1.u_sram``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 9.60, 157.56
     - FS

The 512x64 macro is 784.48 x 191.34 um and the 256x64 macro 784.48 x
118.78 um. The origins are the lower-left corners of the placed macros, as
the layout's DEF gives them.

Clock
-----

``clk`` is the only clock. It runs at 115 MHz (8.695 ns) in mission mode and at
up to 25 MHz (40 ns) in scan shift. The block was timed at both corners with a
setup uncertainty of 0.26 ns, a hold uncertainty of 0.05 ns and a derate of 5%
on cell and net delays. The jitter of the SoC's clock at ``clk`` must fit
within that uncertainty. On the delivered layout (run ``spare-gated``),
sign-off's ``slack`` check gives a setup slack of +0.929 ns at the slow corner
and a hold slack of +0.054 ns at the fast corner.

The ``clk`` pin drives two kinds of tree inside the block. The register tree
starts at a root buffer. Every clock gate is placed at the centre of the
registers it drives. Each leaf buffer is sized to its load, one size down at a
time while the slew at its clock pins stays within 0.14 ns at the slow corner
on the clock tree stage's estimate and its registers stay within 0.1 ns of the
rest of their branch. A delay buffer is put behind the gate of each gated
branch that arrives early, where it switches only while the gate is open, and
ahead of each early group of registers that a gate drives beside its inner
gates, so that the branches end within 0.05 ns of the latest one. The whole
network is built and balanced before routing. The ECO makes a leaf larger only
if its clock pins pass 0.18 ns on extracted wires, which none did. Its detailed
placement did move nine buffers of the network by 0.48 to 1.44 um along their
rows, and the nets that join them were routed again, nine of them above the
leaves, as the ECO's log names them. On run ``spare-final`` it moved eight
cells of the network, and on run ``clock-long`` none. Sign-off's ``clocks``
check gives a worst slew at a clock pin of 102.2 ps at the typical corner,
against its limit of 150 ps.

Every clock net above the leaves is routed at twice the spacing of each
layer (rule ``clock_spacing`` in the DEF and LEF-level routes), and every
clock net whose pins span more than 600 um, a leaf's net too, takes the same
rule and a sixteen-drive driver. 889 nets of the final DEF carry the rule,
where run ``spare-final`` had 670 and run ``clock-long`` 803. The reset
tree's nets above its last level carry a rule of their own
(``reset_spacing``), also twice the spacing, and so does every reset net to
clear pins whose pins span more than 300 um, which also takes an eight-drive
driver. 114 nets carry the reset rule, 8 of them by the span, where run
``spare-final`` had 106. The SoC's wires over the block keep to TopMetal2 and
do not meet these nets.

The six memories are not on the register tree. Each memory pair has a trunk of
``sg13g2_buf_16`` of its own from the clock port's net, ending in a ladder of
16 ``sg13g2_buf_2`` beside the pair's clock pins, and each memory's clock
buffer takes the ladder stage that lands its pin nearest 0.43 ns ahead of the
register mean on the clock tree stage's estimate. On the routed block that put
it 0.415 to 0.507 ns ahead at the slow corner. This lead lengthens the read
path and covers the memories' long input hold, as the specification's section
Timing budgets plans. All of it is internal to the block and needs nothing from
the SoC beyond the clock itself.

The Liberty models give the block's insertion delay as a minimum and a maximum
clock tree path from the ``clk`` pin, set by the earliest memory clock pin and
the latest register. They are nominal delays, to which the SoC's timer applies
its own derate. The table below gives them for the rising edge of ``clk`` at
two input slews. The ``shift`` model at the slow corner has the same figures as
the ``func`` model.

.. list-table::
   :header-rows: 1
   :widths: 16 20 32 32

   * - corner
     - slew at ``clk``
     - minimum, a memory (ns)
     - maximum, a register (ns)
   * - slow
     - 0
     - 1.446
     - 2.165
   * - slow
     - 0.174 ns
     - 1.527
     - 2.247
   * - fast
     - 0
     - 0.642
     - 0.979
   * - fast
     - 0.174 ns
     - 0.692
     - 1.029

``make clock-report`` gives the arrivals by group inside the block, with the
functional constraints, an sg13g2_buf_4 driving ``clk`` and the late derate. It
reports the slow corner on the flow's extraction scaled to sign-off's maximum
RC and the fast corner on the extraction scaled to its minimum RC, each in a
session of its own. It did not run in the record run of ``spare-reset``, which
stopped at the read-back of the views. The figures below are from the same
report made apart on the final database and parasitics of run
``spare-reset``, slow corner first.

.. list-table::
   :header-rows: 1
   :widths: 28 12 15 15 15 15

   * - group
     - pins
     - min (ns)
     - mean (ns)
     - max (ns)
     - spread (ns)
   * - memories
     - 6
     - 1.749
     - 1.785
     - 1.841
     - 0.092
   * - port registers
     - 339
     - 2.223
     - 2.249
     - 2.292
     - 0.069
   * - gated branches
     - 7,524
     - 2.142
     - 2.256
     - 2.505
     - 0.363
   * - free registers
     - 69
     - 2.233
     - 2.258
     - 2.327
     - 0.094
   * - all registers
     - 7,932
     - 2.142
     - 2.256
     - 2.505
     - 0.363

At the fast corner, from which the SoC reads hold, the same report gives:

.. list-table::
   :header-rows: 1
   :widths: 28 12 15 15 15 15

   * - group
     - pins
     - min (ns)
     - mean (ns)
     - max (ns)
     - spread (ns)
   * - memories
     - 6
     - 0.744
     - 0.755
     - 0.777
     - 0.034
   * - port registers
     - 339
     - 0.912
     - 0.945
     - 0.961
     - 0.049
   * - gated branches
     - 7,524
     - 0.880
     - 0.938
     - 1.096
     - 0.216
   * - free registers
     - 69
     - 0.926
     - 0.958
     - 0.993
     - 0.068
   * - all registers
     - 7,932
     - 0.880
     - 0.939
     - 1.096
     - 0.216

The register spread of 0.363 ns at the slow corner is over the project's
0.25 ns, where run ``clock-long`` had 0.215 ns. The latest registers are those
of the tile buffer's ``00444`` branch, whose long nets carry many vias. The
clock tree stage balanced the branches on estimates that take the platform's
2 ohms a via, whereas the flow's extraction and sign-off take the kit's
20 ohms, so these branches arrive later on the routed block than the tree
stage planned. The miss is listed in the sign-off's pending list.

The report places the 137 clock gates a median of 7.4 um from the centre of
their registers, and at most 91.3 um (``u_lane[2].u_lane_gate``,
57 registers). The memory clock pins lead the register mean by 0.415 to
0.507 ns at the slow corner and by 0.161 to 0.195 ns at the fast corner, as
the table below gives. The tile buffer's memories lead least.

.. list-table::
   :header-rows: 1
   :widths: 34 16 17 16 17

   * - memory
     - slow arrival (ns)
     - slow lead (ns)
     - fast arrival (ns)
     - fast lead (ns)
   * - ``u_raster.u_bank0_ram0.u_sram``
     - 1.749
     - 0.507
     - 0.744
     - 0.195
   * - ``u_raster.u_bank0_ram1.u_sram``
     - 1.749
     - 0.507
     - 0.744
     - 0.195
   * - ``u_raster.u_bank1_ram0.u_sram``
     - 1.765
     - 0.491
     - 0.745
     - 0.194
   * - ``u_raster.u_bank1_ram1.u_sram``
     - 1.764
     - 0.492
     - 0.744
     - 0.195
   * - ``u_tile_buf.u_ram0.u_sram``
     - 1.841
     - 0.415
     - 0.777
     - 0.161
   * - ``u_tile_buf.u_ram1.u_sram``
     - 1.840
     - 0.416
     - 0.777
     - 0.162

The port budgets below count from the mean clock arrival at the port registers,
so the SoC balances its clock to that mean. Sign-off's ``clocks`` check puts it
at 2.137 ns at the slow corner, 1.342 ns at the typical corner and 0.891 ns at
the fast corner, with a clock skew of 0.346 ns over all registers. On run
``clock-long`` it gave 2.323 ns, 1.455 ns and 0.958 ns with a skew of 0.210 ns.
In the clock report the port register mean lies 0.256 ns before the latest
register (2.249 against 2.505 ns), and the latest register sets the model's
maximum. The model's minimum is a memory, and balancing to it would place the
port registers late against the SoC's flops. The report's figures include the
delay of the assumed driver and the derate, which the model's figures do not.

Reset
-----

``rst_n`` is active low and asynchronous to ``clk``. The block synchronizes
both its edges through two flops, so the SoC needs no reset timing of its
own toward the block. A glitch that a rising edge samples resets the whole
block, so ``rst_n`` must come glitch-free from a flop or from the SoC's reset
controller. The edges below are counted as in the specification's section
Reset: E1 is the first rising edge of ``clk`` to sample ``rst_n`` low, and
R1 the first after it to sample ``rst_n`` high.

* ``clk`` must run while ``rst_n`` is low, and ``rst_n`` must stay low for at
  least three rising edges of ``clk`` at power-up. The outputs are unknown
  until then.
* A shorter low pulse later resets the whole block if one rising edge
  samples it, and has no effect otherwise.
* From edge E1 + 2 until the reset ends, ``s_cmd_tready``, ``m_axi_rready``,
  ``m_axi_arvalid`` and ``m_pix_tvalid`` are low. The transfers at edges E1
  and E1 + 1 are ordinary, and what they carried is lost with the rest of the
  block's state.
* ``s_cmd_tready`` first rises just after edge R1 + 2, the third rising edge
  that samples ``rst_n`` high, so the first command word is taken at edge
  R1 + 3 at the earliest. A word offered from the first cycle after the
  release is taken as soon as ``s_cmd_tready`` rises. With ``test_mode``
  high, ``s_cmd_tready`` rises just after the first edge that follows the
  rise of ``rst_n``.
* A reset returns the geometry, the bases and every profile to their reset
  values, and a ``FRAME`` after ``GEOMETRY`` and ``BASES`` alone is decoded
  with profiles of zero width and reports no error. After a reset of the
  block, the sequencer sends ``GEOMETRY``, ``BASES`` and every ``PROFILE``
  that its frames use before the next ``FRAME``.
* The memory fabric's read port toward the block must be reset by the same
  ``rst_n``. A beat of a read issued before a reset would otherwise be taken
  as data of the next frame.
* Inside the block, ``rst_n`` reaches the synchronizer's first stage within
  4.0 ns, a maximum delay of the constraints.
* The reset reaches the output ports within their output budgets in the
  cycle in which it is applied. On the delivered layout (run
  ``spare-gated``), ``make reset-timing`` gives a slack of +2.152 ns at the
  slow corner and +0.651 ns (hold) at the fast corner.
* In test mode the synchronizer is bypassed and ``rst_n`` clears every
  flop directly. The shift constraints time it like the scan inputs, with
  an input delay of 10 ns.

The synchronizer sits at the middle of the output registers, and the
synchronized reset leaves it on two planned buffer trees. A branch of three
levels feeds the 167 clear pins of the output registers. The main tree of four
levels, eight loads to a buffer, feeds the other 5,534 clear pins, none more
than six buffers behind the synchronizer (run record Reset tree). A net of
either tree whose clear pins span more than 300 um takes an eight-drive driver
and the reset spacing rule (section Crosstalk and antennas). Both trees are
internal and need nothing from the SoC.

The clear pins also reach the data inputs of other registers, the memories and
the clock gates through logic. ``make reset-timing`` times these paths as
launched at edge E1 + 1, 13,267 endpoints in 27 groups. The figures below are
those of the delivered layout (run ``spare-gated``, as rebuilt by the release
run ``release-1.6``). At the fast corner every group meets hold, the worst
(``u_axi_rd`` scan) by +0.606 ns. At the slow corner eight groups miss setup,
and each carries one of the two reasons that the specification's section
Reset allows: the capturing register is cleared by the same reset and still
held at edge E1 + 2, or it is a lane data register, which is read only after
a new load behind a valid bit that the reset clears.

.. list-table::
   :header-rows: 1
   :widths: 26 16 16 42

   * - group
     - endpoints
     - slack, slow (ns)
     - reason
   * - ``u_axi_rd`` cleared
     - 145
     - -0.489
     - cleared by the same reset
   * - ``u_cmd`` cleared
     - 2,104
     - -0.453
     - cleared by the same reset
   * - ``u_lane[0]`` cleared
     - 215
     - -0.311
     - cleared by the same reset
   * - ``u_lane[1]`` cleared
     - 215
     - -0.080
     - cleared by the same reset
   * - ``u_lane[2]`` cleared
     - 215
     - -0.132
     - cleared by the same reset
   * - ``u_lane[0]`` uncleared
     - 615
     - -0.812
     - lane data register
   * - ``u_lane[1]`` uncleared
     - 615
     - -0.753
     - lane data register
   * - ``u_lane[2]`` uncleared
     - 615
     - -0.755
     - lane data register

The other 19 groups meet setup, the worst (``u_raster`` cleared) by
+0.105 ns.

Both reasons rest on checks of their own. The clear reaches every one of the
5,136 registers of the cleared groups at least 5.592 ns before their capture
edge E1 + 2 at the slow corner and 7.101 ns before it at the fast corner,
and sign-off's removal check keeps the release from acting at that edge.
``make reset-xinject`` asserts the reset in mid-frame, sets every one of the
1,845 lane data registers of the three uncleared groups to X at edge E1 + 2
in the final netlist, and runs a new configuration and frame. No X reaches an
output, a memory access or another register but the lanes'
``coefficient_nonzero`` flags, which are read only behind
``coefficient_valid`` and are known again by the end, and the frame matches
the reference model. ``make lane-proof`` proves on the RTL, by induction,
that two lanes whose data registers hold different values after a reset
write the same to the raster at every cycle, so the lanes' case holds for
a reset of one cycle at any point of the traffic. A longer reset keeps the
lanes' stage gates closed, which is argued, not proved (run record Paths
from the clear pins into other registers). On the lanes' RTL of release 1.2,
that of commit edac9bf, the proof holds 81 assertions by induction at depth
3 (same record, section Release 1.2), and it proved the same in the
measurements of run ``spare-reset``.

Supply
------

``VDD`` and ``VSS`` are the only supplies. The memories' array supply is tied
to ``VDD`` inside the block, and there is no power switch. The grid has three
levels.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 50

   * - level
     - layer
     - width
     - placement
   * - rails
     - Metal1
     - 0.44 um
     - every row, east to west
   * - memory straps
     - Metal5
     - 2.0 um
     - over the six memories, east to west, each net every 15 um,
       through vias to their upright Metal4 supply pins and up to
       TopMetal1
   * - supply pins
     - TopMetal1
     - 2.2 um
     - over the whole core, north to south, VSS from x = 23.20 um and
       VDD from x = 61.00 um, each every 75.6 um (32 VSS and 31 VDD straps)

The SoC's TopMetal2 straps run east to west over the block. A VDD strap
crosses every 100 um from 25 um above the block's south die edge, and a VSS
strap every 100 um from 75 um above it. They feed the block's grid through
TopVia2 where they cross its TopMetal1 straps of the same net, at 372 VDD
points on 31 straps and 384 VSS points on 32 straps. The block's static drop
was analysed with its supplies at exactly those points, as
``scripts/ir_sources.tcl`` derives them from the layout (``make
ir-sources``, the same counts on runs ``clock-long``, ``spare-final`` and
``spare-reset``).

.. list-table::
   :header-rows: 1
   :widths: 20 25 25 30

   * - rail
     - static drop
     - limit for the block
     - share of the limit
   * - VDD
     - 0.084%
     - 3%
     - 2.8%
   * - VSS
     - 0.070%
     - 3%
     - 2.3%

These are sign-off's ``ir`` figures of run ``spare-reset``, static at the
workload's power with ideal supplies at the feed points. The worst point on VDD
lies at the east edge of the block, at (2389.0, 925.8) um, and that on VSS in
its north-east quarter, at (1712.2, 929.6) um. On run ``spare-final`` the drop
was 0.072% on VDD and 0.065% on VSS, and on run ``clock-long`` 0.075% and
0.088%. The drop in the SoC's grid down to the feed points is the SoC's share
and comes on top. A different strap plan at the SoC needs the block's drop
analysed again at its own feed points.

``make grid-em`` holds the current in every strap and via of both rails, at
the workload's power at the slow corner (44.6 mW at 1.08 V and 125 C) and the
same feed points, to the DC limits of the technology LEF. The highest figure
is 11.91% of the limit, on a VSS rail of Metal1 at (1835.9, 975.2) um.

.. list-table::
   :header-rows: 1
   :widths: 22 22 22 34

   * - layer
     - limit
     - worst
     - share of the limit
   * - Metal1
     - 1 mA/um
     - 0.119 mA/um
     - 11.91%
   * - Via1 to Via4
     - 0.4 mA/cut
     - 0.0117 mA/cut
     - 2.93%
   * - Metal5
     - 2 mA/um
     - 0.0307 mA/um
     - 1.53%
   * - TopVia1
     - 1.4 mA/cut
     - 0.0331 mA/cut
     - 2.36%
   * - TopMetal1
     - 15 mA/um
     - 0.0651 mA/um
     - 0.43%

The kit gives these limits for 105 C. The run record Current density of the
supply grid estimates that a derating to 125 C allows half or a quarter of the
density, which raised run ``route-closure``'s highest figure of 12.7% to
between 25% and 51%. That estimate was not made again for runs ``clock-long``,
``spare-final`` and ``spare-reset``. The SoC's TopVia2 cuts and TopMetal2
straps are the SoC's to check.

Decoupling
----------

The gaps of the standard-cell rows hold 46,853 of the kit's decap cells,
40,480 ``sg13g2_decap_8`` and 6,373 ``sg13g2_decap_4``, in 560,381.1 um2.
Together they hold 1.550 nF between ``VDD`` and ``VSS`` at the typical
corner, taking 35.47 fF for each ``sg13g2_decap_8`` and 17.92 fF for each
``sg13g2_decap_4``, as the run record Decoupling cells measured them on the
kit's transistor models. These are the figures of run ``spare-reset``, from
the fill stage's log and the final DEF, which holds the same decap cells as
the fill stage placed.

The decap cells are placed by the fill stage, before detailed routing. A
decap cell carries Metal1 supply fingers across the inside of the cell, where
a filler cell carries only the two rails. The router keeps its wires off the
fingers of a cell that is already placed, whereas a decap cell put in after
routing would short to or crowd the Metal1 wires that cross its place (run
record Decoupling cells, section Cause of the Metal1 clash).

The total is sized so that the block's own decoupling holds the supply droop
just after the rising clock edge to 5% of the supply (60 mV at 1.2 V). The
estimate treats the block as one node. It takes the charge that the standard
cells draw just after the rising edge at full load on run ``clock-long``,
with only the rising edge's share of the clock network's charge, and counts
half of the quiet nets and the rows' n-well as decoupling already present
(run record Decoupling cells, section Sizing estimate). The memories are
outside the estimate.

The decap cells go first to the gaps nearest the cells that switch most. These
are the cells of the clock network, of the lanes and of the port registers,
5,573 of them as the fill stage counts them. Every gap first takes decap
cells, those nearest such a cell are kept up to the total, and the others
make way for plain filler cells. The fill stage's log puts every decap cell
within 40.0 um of one. The map ``doc/spares_decaps.png``, drawn by
``scripts/cell_map.py`` from the final DEF of run ``spare-gated``, shows the
decap cells in blue and the spare clusters in red over the placement. On run
``spare-gated`` the fill stage placed 46,763 decap cells of 1,550.0 pF in
560,223.2 um2, within 40.0 um of one of 5,588 such cells.

Their cost is leakage. From the run record's figures for each cell, the 46,853
decap cells leak 35.0 uW at the typical corner (1.2 V, 25 C), 8.7 uW at the
slow corner (1.08 V, 125 C) and 130.3 uW at the fast corner (1.32 V, -40 C).
The power breakdown gives 34.5 uW of leakage for them at the typical corner.
Sign-off's ``power`` check includes their leakage. It gives 0.047 mW of leakage
at the typical corner, against 0.012 mW on run ``clock-long``, within a total
of 39.98 mW.

Sign-off's ``routing``, ``drc`` and ``lvs`` checks pass with the decap cells
in place. The ``lvs`` check compared 130,723 instances against 127,155 on run
``clock-long``, and it took 1,290 s, against 1,012 s on run ``spare-final``
and 1,259 s on run ``clock-long``. The same layout as run ``clock-long`` took
894 s in the release run ``release-1.3``, so the check's run time varies
between runs by more than any cost of the decap cells.

The flow's ECO stage, which repairs the routed block, removes only plain filler
cells before its repair and keeps the decap cells fixed. A decap cell on which
a new or changed cell would stand is taken out and named in the ECO's log, and
no decap cell is placed after routing. On run ``spare-reset`` the ECO took out
none, in its repair or in its hold repair. A metal-only change never removes a
decap cell, because it adds, moves and removes no cell (section Metal-only
ECO).

Crosstalk and antennas
----------------------

The reset tree is held high in operation, so a glitch on it clears state.
``make crosstalk`` simulates in ngspice the three reset nets ahead of the
clear pins with the largest product of driver resistance and coupling, the
three reset nets and the clock net that rank highest by the check's own
estimate, and every net whose estimate exceeds the limit. On run
``spare-reset`` these are 23 nets (5 of the reset tree and 18 of the clock
tree) out of 818 reset nets and 2,066 clock nets screened. Each deck holds
the net's extracted RC and coupling at one corner, its driver and receivers
as the kit's transistor netlists with the driver holding, and every coupled
neighbour switching at once at its fastest edge.

The check fails on this layout, on two clock nets at the fast corner.

.. list-table::
   :header-rows: 1
   :widths: 26 30 12 32

   * - net
     - worst receiving pin
     - peak of the supply
     - route
   * - ``clknet_0__00510_``
     - ``clkbuf_2_0__f__00510_/A``, 2 of 5 pins above 0.2
     - 0.248
     - branch net routed 1.16 mm, sixteen-drive driver, clock spacing rule,
       coupled mostly to other clock nets
   * - ``clknet_leaf_2__00530_``
     - ``u_lane[2].payload_high[99]$_DFF_P_/CLK``, 3 of 8 pins above 0.2
     - 0.217
     - leaf routed 653 um, eight-drive driver, no spacing rule

``clknet_0__00510_`` also passes the limit at the slow corner, at 0.204. The
next clock nets are ``clknet_leaf_3__00510_`` at 0.196 and
``clknet_5_0_0__00444_`` at 0.166. Every clock net above the leaves is
routed at twice the spacing, and every clock net whose pins span more than
600 um takes the same rule and a sixteen-drive driver (section Clock, run
record Clock network on release 1.3). The 600 um bound is taken on the span
of a net's pins, not on its routed length, so the leaf of 653 um keeps the
default rule, and the branch net already has both the rule and the strongest
driver. The miss is listed in the sign-off's pending list.

Every reset net simulated passes. The highest, ``reset_tree_234442``, moves
by 0.169 of the supply at the fast corner, and ``reset_tree_032902``, which
keeps the default rule, by 0.157. On run ``spare-final`` the check failed on
the reset net ``reset_tree_034224``, which had no spacing rule, at 0.211 of
the supply. The rule for reset nets whose pins span more than 300 um
(section Reset) cured it on run ``spare-reset``.

The estimate takes the driver's switching resistance rather than its holding
resistance (run record Crosstalk on the reset and clock trees). On run
``clock-long`` it lay above the simulated peak on all 24 nets simulated, but
on run ``power-final`` it lay below it on one clock net, and on run
``spare-reset`` it lies below it on ``clknet_0__00510_`` (0.232 against
0.248 at the fast corner), so the estimate is not a bound on every net.
Whether a glitch passes a receiving cell to the registers behind it was not
simulated.

The kit's antenna deck, made stricter so that a diode counts only where it
joins a net at or below the layer whose ratio is taken, finds no marker on
the final GDS of run ``spare-reset`` in its 31 rules (``make
antenna-strict``, run record The kit's stricter antenna deck). The SoC's own
metal over the block is not part of that run.

Scan and test
-------------

Every flop is a scan flop, stitched by location after the first global
placement into eight chains. Chain ``n`` runs from ``scan_in[n]`` to
``scan_out[n]``. Chain ends lie near the scan pins on the north edge, and no
chain ends on the reset synchronizer's first stage. The lengths below are those
that stitching recorded in the build of run ``spare-reset``, 7,932 flops in
all, the same as on runs ``spare-final`` and ``clock-long``. The shift test of
the final netlist of the same run found the same lengths. The 80 spare flops
are in no chain (section Spare cells).

.. list-table::
   :header-rows: 1
   :widths: 12 11 11 11 11 11 11 11 11

   * - chain
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - flops
     - 991
     - 991
     - 992
     - 991
     - 991
     - 993
     - 991
     - 992

``scan_en`` and ``test_mode`` are low in mission mode, and the functional
constraints hold them at 0. Both are high in scan shift, which is timed at
40 ns with 10 ns input and output delays on the scan ports. ``scan_en`` opens
every clock gate and holds the memories' enable low, so shift does not touch
the arrays. ``test_mode`` bypasses the reset synchronizer.

1. With ``rst_n`` high, raise ``test_mode``, then ``scan_en``. ``test_mode``
   must be high before the first shift edge, because the synchronizer's
   flops would otherwise pass scan data to the block's reset in mid-shift.
2. Shift at up to 25 MHz, with ``rst_n`` high.
3. For a capture, lower ``scan_en`` and keep ``test_mode`` high.
4. To return to mission mode, lower ``scan_en``, then ``test_mode``, and then
   reset the block with ``rst_n`` low for at least three rising edges of
   ``clk``. The synchronizer's flops are in the chains and may hold any
   value after a test, so the block's state is unknown until that reset.

``make measure`` shifts a pattern through every chain of the final netlist at
40 ns and compares each ``scan_out`` after its chain's length. It passed with
148 bits compared over 1,009 shifts. The RTL ties ``scan_out`` low, so only the
netlist shifts. The simulation has no cell delays, and the shift timing rests
on sign-off's ``slack`` check of the ``shift`` mode.

SRAM test ports
---------------

The SRAM wrappers tie every test input of the kit's memories, so no memory
test is reachable from the SoC. The arrays are written and read only by the
decoding of frames.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - memory pin
     - tied to
     - effect
   * - ``A_BIST_EN``
     - 0
     - the BIST inputs are never selected
   * - ``A_BIST_CLK``, ``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``,
       ``A_BIST_ADDR``, ``A_BIST_DIN``, ``A_BIST_BM``
     - 0
     - unused
   * - ``A_DLY``
     - 1
     - the kit's recommended setting of the internal timing
   * - ``A_BM``
     - all 1
     - every write is a whole 64-bit word
   * - ``A_MEN``
     - enable and not ``scan_en``
     - the array is still during scan shift

The memories are in no scan chain. In a capture their read data enters the
read capture flops, and a test pattern generator must treat those flops as
unknown.

AXI fields that are constant
----------------------------

These read address fields never change, and the sign-off lists them as
allowed constant outputs. The SoC's interconnect can take them as tied.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - field
     - value
     - reason
   * - ``m_axi_araddr[4:0]``
     - 0
     - a burst starts on a tile, every 32 bytes
   * - ``m_axi_arlen[0]``
     - 1
     - a burst carries whole tiles of two beats
   * - ``m_axi_arlen[7:4]``
     - 0
     - a burst carries at most 16 beats
   * - ``m_axi_arsize``
     - 4
     - 16 bytes a beat
   * - ``m_axi_arburst``
     - 1
     - INCR
   * - ``m_axi_arcache``
     - 2
     - normal, non-cacheable, non-bufferable
   * - ``m_axi_arprot``
     - 0
     - unprivileged, secure, data

``m_axi_rlast`` and ``m_axi_rresp[0]`` are not read, because the block counts
beats itself and takes EXOKAY as OKAY. The block has no ID ports and uses
one ID, so read data must return in request order.

Port budgets
------------

A port's budget is the time that the SoC may take outside the block, counted
from the mean clock arrival at the block's port registers. Every input is
captured in a flop next to its pin and every output comes from a flop, so no
path runs from port to port. The minimum input and output delays are 0 ns.
The block's hold was checked with its inputs changing no earlier than that
mean arrival, and its outputs change no earlier than it.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ports
     - ``func`` (ns)
     - ``shift`` (ns)
     - inside the block at 8.695 ns
   * - ``m_axi_*``
     - 3.9
     - 3.9
     - 4.5
   * - ``s_cmd_*``
     - 4.35
     - 4.35
     - 4.1
   * - ``m_pix_*``
     - 3.5
     - 3.5
     - 4.9
   * - ``scan_in``, ``scan_out``
     - 3.5
     - 10.0
     - 4.9
   * - ``rst_n``
     - asynchronous
     - 10.0
     - 4.0 to the synchronizer

The budgets were met with an sg13g2_buf_4 driving each input and 10 fF on
each output. Sign-off's ``clocks`` check gives a port skew of 0.241 ns in
``shift`` at the slow corner, the largest over both modes and all corners,
and 0.050 ns in ``func`` at the slow corner, against its limits of 0.5 ns in
``func`` and 1.2 ns in ``shift``. On run ``spare-final`` it gave 0.137 ns and
0.072 ns.

Power
-----

Sign-off's power check gives 39.98 mW at the typical corner for the final
netlist with its parasitics, on its simulated workload at 8.695 ns, within
the goal of 44 mW that release 1.1's 44.04 mW sets. On run ``spare-final`` it
gave 39.70 mW. ``make measure`` reads the standard-cell power at the typical
corner with the extracted parasitics and the testbench's activity. Idle takes
4.8% and quarter tile rate 36.4% of full load, against the limits of 15% and
40% of the specification's section Power, and the macros are left out of
both ratios.

``make power-breakdown`` splits the full-load power by class of cell and by
unit. It gives 53.156 mW in all, 32.552 mW of it in the standard cells with
the clock network, as the table below gives by class. On run
``spare-final`` it had failed on its count of scan flops, which took in the
80 spare flops that the layout's count leaves out. Since commit cadadf1 the
spare flops are counted apart, and the check passes.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - class
     - cells
     - power (mW)
     - share
   * - flop clock pins
     - (the flops')
     - 9.401
     - 28.9%
   * - flops, other than the clock pin
     - 7,932
     - 7.719
     - 23.7%
   * - clock tree buffers and inverters
     - 1,931
     - 6.251
     - 19.2%
   * - clock gates
     - 137
     - 0.448
     - 1.4%
   * - combinational logic
     - 19,882
     - 5.677
     - 17.4%
   * - repair buffers
     - 5,854
     - 2.830
     - 8.7%
   * - hold buffers
     - 836
     - 0.192
     - 0.6%
   * - decap cells
     - 46,853
     - 0.035
     - 0.1%
   * - reset tree, spare and tie cells
     - 2,666
     - 0.000
     - 0.0%
   * - standard cells with the clock network
     - 86,091
     - 32.552
     - 100%
   * - memories
     - 6
     - 20.604
     -

The views' power table gives the block's power under each load, from the same
activity and parasitics. Dynamic power is at the typical corner (1.2 V, 25 C)
and leakage at the slow corner (1.08 V, 125 C). Standard cells exclude the
clock network, which holds the clock gates and the tree's buffers and
inverters. A frame run is read from its first output beat to its last, and the
idle run from 20 cycles after the release of reset to its end. Sign-off
averages its figure over its whole workload run of 46.4 us, so it is not
comparable with full load below. The figures below are in mW, and the
standard cells include the decap cells.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - load
     - standard cells
     - clock network
     - memories
     - total
     - leakage, standard cells
     - leakage, memories
   * - full load
     - 25.820
     - 6.733
     - 20.604
     - 53.156
     - 0.0538
     - 0.0131
   * - idle
     - 0.404
     - 1.147
     - 0.002
     - 1.552
     - 0.0501
     - 0.0131
   * - quarter tile rate
     - 8.568
     - 3.266
     - 1.924
     - 13.759
     - 0.0539
     - 0.0131

Spare cells
-----------

The base layers hold 40 clusters of spare cells, so that a logic change found
after the base masks are made can be done in the metal and via layers alone.
Every cluster holds the same 34 cells on three rows, 24 cells of logic and 10
tie cells. The logic is made of the kit's common gates, mostly at one drive
and some at two, two inverters and two buffers, two muxes, two scan flops
with a clear pin (``sg13g2_sdfrbpq_1``, the design's own register) and the
clock gate that clocks them (``sg13g2_slgcp_1``). A spare's name is
``spare_`` followed by its cluster and a suffix, for example ``spare_07_12``
for a gate of cluster ``07`` and ``spare_07_gate`` for its clock gate, and the
first table below gives the suffixes.

The clusters stand at the points of a grid of 400 by 300 um over the core (24),
at the pin edge of each memory (6), along the south band beside the port
registers (6), and at the register centre of the command parser and of each
lane (4). Every register lies within 339.4 um of a cluster, measured along x
and y between their centres, against the placed stage's bound of 350 um. The
1,360 spare cells take 18,434.3 um2. The map ``doc/spares_decaps.png`` shows
them in red (section Decoupling).

The cluster's clock gate has its clock pin on the register tree and its
enable and scan enable tied low, and its output clocks the cluster's two
flops. Both modes' constraints time the gate open (``set_case_analysis 1`` on
``spare_*_gate/GATE``), so the tree is built and balanced through it and every
timer sees the spare flops clocked, while in silicon the gate stays shut and
the flops draw no clock power. A timing view or an SoC run that reads the
block's netlist with these constraints times the spare flops too; they have
no path but their clock. The flops' clear pins are held high by the cluster's
``sg13g2_tiehi``, and every other input is held low by one of its nine
``sg13g2_tielo``, each of which drives six inputs at most. The outputs are
left open. The spare cells are in no scan chain, and they and their tie nets
are fixed and ``dont_touch``, so no repair of the flow sizes, buffers, moves
or removes them.

A metal-only change uses the spares by these rules.

* Every new gate is the free spare of its master nearest the pins that it
  joins, or the spare that the change names. A spare is free while its
  output drives no load.
* A used spare flop keeps its clock pin where it is (``CLK=keep``), and the
  change ties its cluster gate's enable to the cluster's high tie net. The
  flop's clock then arrives as the constraints have always timed it, within
  the register spread, and no clock net is routed again. The cluster's other
  flop starts to clock as well and stays free.
* A used flop that needs a clear takes it from a reset buffer with a free
  load, or from a spare buffer: one clear pin of a full reset net is moved to
  the buffer's output, and the buffer's input takes its place on that net, so
  the buffer drives both clear pins and the reset net keeps its eight loads.
  Only 8 reset buffers drive fewer than eight loads. A flop used without a
  clear keeps its clear tied high.
* The scan pins of a used flop stay tied low. It stays out of the scan
  chains, whose lengths do not change, and its register is not covered by
  scan.
* The cluster's clock gate serves its flops, so a change that needs a new
  clock gate needs new base masks.
* A gate that the change frees has its output left open and its inputs tied
  low on the tie cells of its cluster, or of the nearest cluster for a gate
  of the design. Each tie cell has at least two of its eight loads free for
  this. A freed register keeps its clock pin on its leaf.
* No net may drive more than eight loads, the kit's fanout limit.
* The change is made with the flow's metal-only ECO stage, and the changed
  layout must pass the stage's base-layer XOR and the whole sign-off (section
  Metal-only ECO).

The tables below are generated by ``scripts/spare_table.py`` from the final
DEF of run ``spare-gated``. Distances run along x and y from a cluster's lower
left corner to the driver.

.. include:: spare_cells.rst

Metal-only ECO
--------------

A logic change to release 1.5 after its base masks are made is done by the
flow's metal-only ECO stage, which the Pierrot-FBD metal-only ECO describes.
It suits a change that the spare cells near the logic can hold, such as a
wrong select or enable, an extra state bit, a flag on an output or a fix in
the command parser's decoding. A change that needs more cells than the
nearby clusters hold, a master that no spare has, a new port or a new memory
needs a new layout and new base masks.

The stage reads the final database of the released layout and the change, a
list of edits that add gates, connect and disconnect pins and free gates. It
maps each new gate onto a free spare of its master and routes again only the
nets whose pins change, the spares' tie nets included. It changes metal and
vias only. No cell is added, moved, resized or removed, filler and decap
cells included, and no antenna diode is added, so an antenna violation can be
cured only by a metal bridge. No pin joins or leaves a net of the clock
network, so no clock net is routed again: a used spare flop keeps its clock
pin behind its cluster gate, whose enable the change ties high, and a freed
register keeps its clock pin on its leaf.

The stage's targets come from the make include ``flow/metal_eco.mk``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - target
     - action
   * - ``make metal-eco ECO_CHANGE=FILE``
     - maps and routes the change in FILE on the released layout and writes
       the changed database, netlist, parasitics and GDS
   * - ``make base-layers-check``
     - the base-layer XOR of the changed GDS against the released GDS
   * - ``make base-layers-bad-inputs``
     - the XOR must fail on a copy of the released GDS with one cell moved
       and one added, and pass on the released GDS against itself
   * - ``make metal-eco-bad-inputs``
     - the stage must refuse each change of ``tests/cases/metal_eco/`` with
       the reason that the case names

The stage refuses a change, writes no layout and names the edit and the
reason in these cases.

* A new gate's master has no free spare within 400 um of its pins.
* A cell's master would change, or a cell would be resized, swapped, moved,
  removed, deleted or placed.
* An input of a new gate is left unnamed, a net is left with loads and no
  driver or with two drivers, an input is left open, or a net drives more
  than eight loads.
* A route has added, moved, resized or removed a cell.
* An antenna violation remains that metal alone does not cure.
* A pin would join or leave a net of the clock network, a spare flop is
  added without ``CLK=keep``, or a spare flop in use stands behind a cluster
  gate whose enable is still tied low.

A changed layout must then pass the following checks before the SoC takes it.

* The stage's own checks of placement, router markers, antennas and wiring,
  and its timing of both modes at both corners on the extraction of the
  changed routes, against the released layout's timing in its report.
* The base-layer XOR, which compares every layer of the changed GDS that the
  kit's layer map does not give to a metal or via with the released GDS, and
  fails on any difference.
* A proof that the changed netlist is equivalent to the changed RTL. The
  stage proves nothing about the logic.
* The whole sign-off on the changed layout, with its views written again and
  read back. The read-back holds the LEF abstract to the pin reference, so a
  moved or added pin fails it (section Views).

The stage was tried on the layout of run ``spare-gated`` with one change to
the raster unit, which puts a bank-1 sequence bit into ``m_pix_tdata[120]``
(run record Spare flop trial). It took the spare flop of cluster 17, the
cluster farthest from a leaf with room on release 1.4's layout, with its
clock kept and its gate tied open, and an XOR of cluster 23, routed 9 nets
again and no clock net, and the base-layer XOR found no difference. The used
flop arrives 0.025 ns after the register mean at the slow corner. Sign-off's
``drc``, ``lvs``, ``slack``, ``electrical`` and ``frozen`` checks passed on
the changed layout, and its netlist was proved equivalent to the changed RTL.
The rest of the sign-off, the views and the measurements were not run on it,
and the change was not released. The same stage was tried on release 1.4's
layout before (run record Metal-only ECO trial).

What was not checked
--------------------

* The crosstalk check simulated 10 nets on run ``spare-gated``, and the
  other 813 reset nets and 2,077 clock nets rest on its screening estimate,
  which is not a bound on every net. Whether a glitch passes a receiving cell
  was not simulated, and sign-off has no noise check. The worst simulated net
  is a reset net at 0.191 of the supply, close to the limit of 0.2.
* The constraints time the 40 cluster gates open, which they are not until a
  change ties their enables high. The spare flops behind them have no path
  but their clock, so the case analysis adds checks and takes none away, but
  a timing of the block with the gates as they stand in silicon would see
  the spare flops unclocked.
* The kit's density rules were not run on the block, because it carries no
  fill and its density can be judged only on the SoC's layout with the
  SoC's fill.
* Sign-off ran without the kit's extra DRC rules, which it allows above
  10,000 cells. They ran on the GDS of run ``spare-gated`` in a run of their
  own (``make drc-extra``, 862 KLayout rules in 1,805 s) and found no marker
  (run record Release 1.5).
* The capacitance of the SoC's TopMetal1 fill over the block's Metal5 wires
  is not in the block's timing.
* Only the static drop and the DC current density of the grid were
  analysed. There is no dynamic drop analysis, no AC or peak current check and
  no current check of the signal wires. The decap cells were sized by an
  estimate that treats the block as one node (section Decoupling), so the
  droop at the clock edge with them in place was not measured, and the
  memories' own decoupling and their share of the edge's charge were not
  counted.
* The capture with ``scan_en`` low and ``test_mode`` high is not a timed
  mode. No test patterns were generated and no fault coverage was measured.
  A spare flop that a metal-only change uses stays out of the scan chains,
  so its register is not covered by scan.
* The clock report reads the flow's extraction scaled to sign-off's
  corners, not sign-off's own extraction. The tree builder itself still
  clusters and sizes on placement estimates; the stages after it estimate
  with the kit's cut and sheet resistances (run record Clock spread).
* The ten groups of clear-pin paths that miss setup are accepted on the
  reasons of the specification's section Reset. The clear's arrival is timed
  for the cleared groups. The lanes' data registers are proved on the RTL
  with the tile buffer's claim schedule as their input, and the rest of the
  block rests on one simulated reset in mid-frame.
* SoC integration has not accepted the views of release 1.5, and no model
  was compared with a flat timing of the block inside the SoC.
