Clock spread
============

Release 1.4 missed the register clock spread at the slow corner: 0.363 ns
against 0.25 ns on run ``spare-reset``, with the tile buffer's pin registers
latest. The tree stage balanced on estimates that gave every via the
platform's 2 ohms, where the extraction and sign-off take the kit's 20. Run
``spare-vias`` put the kit's vias into the estimates of every stage from the
clock tree on and came to 0.324 ns, but 7,163 um2 over release 1.4's area.
This record traces that area by class, and gives the spread of release 1.5's
layout, run ``spare-gated``, and how the tree stage's estimates compare with
its extraction. Run ``spare-gated`` is run ``clock-final`` with the spare
flops behind their cluster gates (run record Spare flop clock).

Area by class
-------------

``scripts/cell_classes.py`` on the final DEF of each run, in um2, with
spares, decap cells and fill apart:

=====================  ===========  ===========  ===============  ================  =============  =============
class                  spare-reset  spare-vias   clock-kit-vias   clock-kit-wires   clock-final    spare-gated
=====================  ===========  ===========  ===============  ================  =============  =============
branch delays              2,019.4      2,019.4          2,781.5           2,781.5        2,781.5        2,527.5
clock leaves              14,482.5     14,723.9         15,246.4          15,246.4       15,246.4       15,536.7
clock tree buffers         8,756.3      7,509.8          9,053.9           9,053.9        9,053.9        7,907.2
memory clock trunks          803.8        803.8            803.8             803.8          803.8          803.8
reset tree                13,471.9     13,471.9         13,471.9          13,471.9       13,471.9       13,471.9
hold cells                 8,997.6     11,960.5          9,402.2           8,101.3        8,101.3        7,457.2
other delay cells          3,162.5      2,554.7          2,779.7           3,672.3        3,674.2        3,227.8
other cells              742,421.6    748,235.0        750,855.0         742,311.0      742,349.1      742,142.2
total                    794,115.7    801,279.0        804,394.3         795,442.0      795,481.9      793,074.2
=====================  ===========  ===========  ===============  ================  =============  =============

The limit is release 1.1's 799,376 um2. Of the 7,163 um2 that ``spare-vias``
added, 5,813 um2 were other cells and 2,963 um2 hold cells.

Other cells. On ``spare-reset`` the setup repair after the tree removed
2,317 buffers and sized 1,693 cells down, which recovers about 0.8% of the
area. On ``spare-vias`` the same repair was taken back whole, since timed in
full it ended 0.295 ns short of where it began (Log excerpts, section Setup
repair taken back after the tree). The repair was run again on ``spare-vias``' clock tree database with its
cell moves turned off, and it then stood (2,258 buffers removed). Those moves
also shift clock cells, so setup repair now moves no cell once the tree
stands. With that alone, run ``clock-kit-vias`` was taken back once more
(0.057 ns short) and came to 804,394 um2. The estimates then combined the kit's
vias with the platform's wire resistances, which are 1.3 to 5 times the kit's
sheet resistance on Metal2 to Metal5 (2.535, 1.543, 0.631 and 0.684 ohms a
micron, against 0.515 at the default width). In run ``clock-kit-wires`` each
metal layer also takes the kit's sheet resistance at its default width, and
the repair stood (2,281 buffers removed). Both values come from the
technology LEF through one procedure in ``flow/extraction.tcl``, which also
sets the database's via resistances that the extraction reads.

Hold cells. They follow the same cause: 1,035 on ``spare-vias``, 910 on
``clock-kit-vias``, 794 on ``clock-final`` and 727 on ``spare-gated`` (836 on
``spare-reset``). Of the 931 hold and other delay cells on ``spare-gated``,
522 delay memory inputs, 230 scan inputs, 177 register data behind an input
port, 3 register data behind a register and 2 logic behind an input port,
three of them two kinds at once.

Clock cells. On ``clock-final`` branch delays, clock leaves and tree buffers
grew by 1,824 um2 against ``spare-reset``. The rule on routed length gives
more nets a sixteen-drive driver (36 leaves against 13), and a branch delay
ahead of such a group copies that driver (17 sixteen-drive delays against
none). The 80 spare flops were sinks of the tree as well. On ``spare-gated``
the tree reaches 40 cluster gates in their place, and the three classes take
713 um2 more than on ``spare-reset``.

Spread on release 1.5's layout
-------------------------------

``make clock-report`` on run ``spare-gated``, in ns:

==================  ======  ======================  ======================
group               pins    slow: min / max, skew   fast: min / max, skew
==================  ======  ======================  ======================
memories            6       1.665 / 1.715, 0.049    0.712 / 0.741, 0.029
port registers      339     2.175 / 2.305, 0.129    0.919 / 1.047, 0.128
gated branches      7,524   2.107 / 2.290, 0.183    0.887 / 0.996, 0.109
free registers      69      2.164 / 2.277, 0.113    0.948 / 0.982, 0.034
registers           7,932   2.107 / 2.305, 0.198    0.887 / 1.047, 0.160
spare flops         80      2.159 / 2.258, 0.099    0.947 / 1.009, 0.063
with spare flops    8,012   2.107 / 2.305, 0.198    0.887 / 1.047, 0.160
==================  ======  ======================  ======================

The memories lead the register mean by 0.488 to 0.538 ns at the slow corner
and 0.199 to 0.228 ns at the fast corner. The report's verdict at the slow
corner::

    PASS clock_report: registers within 0.198 ns, port registers 0.129 ns, memories 0.5 +/- 0.15 ns ahead

On run ``clock-final`` the same report gave 0.215 ns for the registers,
0.169 ns for the port registers, and 0.220 ns with the spare flops, which hung
on the free tree there. The report on ``spare-reset`` fails, as it should::

    FAIL clock_report: register spread 0.363 ns over 0.25; 80 spare flops without a clock

Estimate against extraction
---------------------------

``scripts/clock_correlation.py`` compares the tree stage's estimate of each
register's clock arrival (written at the end of the stage) with the
extraction of the final layout, at the slow corner, on run ``spare-gated``:

=============================================  ===========  =======  ========
register                                       tree stage   final    error
=============================================  ===========  =======  ========
``u_axi_rd.address_upper[19]``                 2.182        2.305    +0.123
``u_axi_rd.address_upper[23]``                 2.181        2.305    +0.123
``u_axi_rd.address_upper[22]``                 2.181        2.305    +0.123
``u_axi_rd.address_upper[21]``                 2.182        2.305    +0.123
``u_axi_rd.address_upper[16]``                 2.182        2.305    +0.123
``u_axi_rd.address_upper[20]``                 2.182        2.305    +0.123
``u_axi_rd.address_upper[18]``                 2.182        2.305    +0.123
``u_axi_rd.address_upper[31]``                 2.171        2.302    +0.131
``u_axi_rd.last_tile[2]``                      2.171        2.301    +0.131
``u_axi_rd.last_tile[1]``                      2.171        2.301    +0.131
``u_tile_buf.u_queue.read_select[2]``          2.172        2.107    -0.065
``u_tile_buf.u_queue.read_select[3]``          2.172        2.107    -0.065
``u_tile_buf.u_queue.read_select[1]``          2.172        2.107    -0.065
``u_tile_buf.u_queue.write_select[1]``         2.172        2.107    -0.064
``u_tile_buf.u_queue.write_select[2]``         2.172        2.108    -0.064
``u_tile_buf.u_queue.write_select[3]``         2.172        2.108    -0.064
``u_tile_buf.u_queue.write_select[0]``         2.172        2.108    -0.064
``u_tile_buf.tile_data[71]``                   2.091        2.113    +0.021
``u_tile_buf.tile_data[69]``                   2.092        2.113    +0.021
``u_tile_buf.tile_data[70]``                   2.092        2.113    +0.021
=============================================  ===========  =======  ========

The ten latest registers, the read master's port registers, come 0.12 to
0.13 ns after their estimates. Of the ten earliest, the tile buffer's queue
selects come 0.065 ns before theirs and three data registers 0.021 ns after.
Over all 8,012 registers the extraction is 0.067 ns later than the estimate on
average, from -0.073 to +0.131 ns. The tree stage's estimates spread over
0.249 ns where the extraction spreads over 0.198 ns. Their latest registers
were the tile buffer's pin registers, 2.285 ns estimated and 2.229 ns
extracted, and their earliest the command parser's profile entries, 2.037 ns
estimated and 2.116 ns extracted.

Two errors remain. The mean of +0.067 ns is the detailed routes against the
global routes that the tree stage estimates from, about 0.07 ns as on
earlier layouts (run ``clock-ndr``), which the memory lead allows for. The
spread of the error, about 0.2 ns, comes from the tree stage's global routes.
Those routes have more vias than the detailed routes (39 against 28 on
``clknet_0__00510_`` of ``spare-reset``), so with 20 ohms a via the estimate
overshoots via-heavy branches, where it fell short at 2 ohms. The tile
buffer's pin registers were estimated 0.056 ns later than they came. The
stage's routes also change after it: the repairs add cells, and the wide
rule's nets are estimated at single width. The read master's port registers
came 0.12 to 0.13 ns after their estimates, the largest error, and set the
register maximum of 2.305 ns. The extracted spread of 0.198 ns stays within
the target.

Not done
--------

The tree builder itself still clusters and sizes on placement estimates,
which see no via; only the stages after it, its leaf sizing and the balance
see the kit's values. The error table was not made for the fast corner.
