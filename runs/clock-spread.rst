Clock spread
============

Release 1.4 missed the register clock spread at the slow corner: 0.363 ns
against 0.25 ns on run ``spare-reset``, with the tile buffer's pin registers
latest. The tree stage balanced on estimates that gave every via the
platform's 2 ohms, where the extraction and sign-off take the kit's 20. Run
``spare-vias`` put the kit's vias into the estimates of every stage from the
clock tree on and came to 0.324 ns, but 7,163 um2 over release 1.4's area.
This record traces that area by class, and gives the spread of release 1.5's
layout and how the tree stage's estimates compare with its extraction.

Area by class
-------------

``scripts/cell_classes.py`` on the final DEF of each run, in um2, with
spares, decap cells and fill apart:

=====================  ===========  ===========  ===============  ================  =============
class                  spare-reset  spare-vias   clock-kit-vias   clock-kit-wires   clock-final
=====================  ===========  ===========  ===============  ================  =============
branch delays              2,019.4      2,019.4          2,781.5           2,781.5        2,781.5
clock leaves              14,482.5     14,723.9         15,246.4          15,246.4       15,246.4
clock tree buffers         8,756.3      7,509.8          9,053.9           9,053.9        9,053.9
memory clock trunks          803.8        803.8            803.8             803.8          803.8
reset tree                13,471.9     13,471.9         13,471.9          13,471.9       13,471.9
hold cells                 8,997.6     11,960.5          9,402.2           8,101.3        8,101.3
other delay cells          3,162.5      2,554.7          2,779.7           3,672.3        3,674.2
other cells              742,421.6    748,235.0        750,855.0         742,311.0      742,349.1
total                    794,115.7    801,279.0        804,394.3         795,442.0      795,481.9
=====================  ===========  ===========  ===============  ================  =============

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
``clock-kit-vias`` and 794 on ``clock-final`` (836 on ``spare-reset``). On
``clock-final`` 645 of them delay memory inputs, 183 scan inputs, 168
register data behind an input port and 14 register data behind a register.

Clock cells. Branch delays, clock leaves and tree buffers grew by 1,824 um2
against ``spare-reset``. The rule on routed length gives more nets a
sixteen-drive driver (36 leaves against 13), and a branch delay ahead of such
a group copies that driver (17 sixteen-drive delays against none). The 80
spare flops are now sinks of the tree as well.

Spread on release 1.5's layout
-------------------------------

``make clock-report`` on run ``clock-final``, in ns:

==================  ======  ======================  ======================
group               pins    slow: min / max, skew   fast: min / max, skew
==================  ======  ======================  ======================
memories            6       1.697 / 1.753, 0.056    0.734 / 0.752, 0.018
port registers      339     2.141 / 2.310, 0.169    0.895 / 1.022, 0.128
gated branches      7,524   2.120 / 2.334, 0.215    0.884 / 1.021, 0.136
free registers      69      2.205 / 2.330, 0.125    0.941 / 1.031, 0.090
registers           7,932   2.120 / 2.334, 0.215    0.884 / 1.031, 0.146
spare flops         80      2.184 / 2.340, 0.156    0.919 / 1.049, 0.129
with spare flops    8,012   2.120 / 2.340, 0.220    0.884 / 1.049, 0.164
==================  ======  ======================  ======================

The memories lead the register mean by 0.485 to 0.541 ns at the slow corner
and 0.192 to 0.211 ns at the fast corner. The report's verdict at the slow
corner::

    PASS clock_report: registers within 0.215 ns, port registers 0.169 ns, memories 0.5 +/- 0.15 ns ahead

The same report on ``spare-reset`` fails, as it should::

    FAIL clock_report: register spread 0.363 ns over 0.25; 80 spare flops without a clock

Estimate against extraction
---------------------------

``scripts/clock_correlation.py`` compares the tree stage's estimate of each
register's clock arrival (written at the end of the stage) with the
extraction of the final layout, at the slow corner, on run ``clock-final``:

=======================================  ===========  =======  ========
register                                 tree stage   final    error
=======================================  ===========  =======  ========
``spare_20_11``                          2.232        2.340    +0.107
``spare_20_00``                          2.232        2.340    +0.107
``spare_32_11``                          2.232        2.339    +0.107
``spare_32_00``                          2.233        2.339    +0.107
``u_lane[0].tile_profile[1]``            2.240        2.334    +0.094
``u_lane[0].tile_profile[2]``            2.240        2.334    +0.094
``u_lane[0].tile_profile[0]``            2.241        2.334    +0.093
``u_lane[0].transpose[271]``             2.236        2.333    +0.098
``u_lane[0].transpose[270]``             2.237        2.333    +0.096
``u_lane[0].transpose[276]``             2.236        2.333    +0.097
``u_raster.g_macro[1].macro_din[49]``    2.109        2.120    +0.010
``u_raster.g_macro[1].macro_din[51]``    2.109        2.120    +0.010
``u_raster.g_macro[1].macro_din[34]``    2.109        2.120    +0.011
``u_raster.g_macro[1].macro_din[27]``    2.109        2.120    +0.011
``u_raster.g_macro[1].macro_din[35]``    2.109        2.120    +0.010
``u_raster.g_macro[1].macro_din[46]``    2.109        2.120    +0.010
``u_raster.g_macro[1].macro_din[23]``    2.110        2.120    +0.010
``u_raster.g_macro[1].macro_din[41]``    2.110        2.120    +0.011
``u_raster.g_macro[1].macro_din[22]``    2.111        2.121    +0.009
``u_raster.g_macro[1].macro_din[13]``    2.115        2.121    +0.006
=======================================  ===========  =======  ========

The ten latest registers come 0.09 to 0.11 ns after their estimates, the ten
earliest 0.01 ns. Over all 8,012 registers the extraction is 0.063 ns later
than the estimate on average, from -0.100 to +0.134 ns. The tree stage's
estimates spread over 0.333 ns where the extraction spreads over 0.220 ns.
Their latest registers were the tile buffer's pin registers, 2.420 ns
estimated and 2.320 ns extracted, and their earliest the tile buffer's write
data registers, 2.087 ns estimated and 2.160 ns extracted.

Two errors remain. The mean of +0.063 ns is the detailed routes against the
global routes that the tree stage estimates from, about 0.07 ns as on
earlier layouts (run ``clock-ndr``), which the memory lead allows for. The spread of the
error, about 0.23 ns, comes from the tree stage's global routes. Those routes
have more vias than the detailed routes (39 against 28 on
``clknet_0__00510_`` of ``spare-reset``), so with 20 ohms a via the estimate
now overshoots via-heavy branches, where it fell short at 2 ohms. The tile
buffer's pin registers were estimated 0.10 ns later than they came. The
stage's routes also change after it: the repairs add cells, and the wide
rule's nets are estimated at single width. The balance therefore leaves more
margin than it needs, and the extracted spread of 0.220 ns stays within the
target.

Not done
--------

The tree builder itself still clusters and sizes on placement estimates,
which see no via; only the stages after it, its leaf sizing and the balance
see the kit's values. The error table was not made for the fast corner.
