Clock network causes on release 1.2
===================================

Release 1.2 is the layout of run ``power-final``, which its release run
``release-1.2`` rebuilt byte for byte. Four things on that layout are traced
here to their causes: the 1,727 um branch net that failed the crosstalk check,
the other long clock nets above the leaves, a register clock spread of 0.348
ns at the slow corner against 0.243 ns on release 1.1, and the port reference
pin and antenna ratios that the flow reads differently from sign-off. Every
figure comes from the release build's databases, logs, SPEFs and reports of
``power-final``, read in timer and database sessions of the flow's own tools
and of OpenROAD. One stage was run again, the clock tree stage, from a copy of
``6_placed.odb`` with a copy of ``flow/clock_tree.tcl`` that only dumps the
register clock arrivals at the slow corner before and after the leaf sizing,
after the branch balance and at the end of the stage. It ran with eight
threads as the flow does, and its log and ``7_clock_tree.odb`` equal the
release's (same SHA-256, lines ``664 leaf buffers made smaller, 473 of them to
the two-drive buffer`` and ``190 delay buffers on early branches in 4
rounds``).

Arrivals are the late (max) rise arrival at the slow corner, as
``scripts/clock_report.tcl`` takes them, on the global-route estimate within
the tree stage and on ``13_eco_before_max.spef`` or ``14_final_max.spef``
(capacitance scaled by 1.12) after routing. The spread is that of the report's
``registers`` row, every scan flop of the block. A branch is the set of
registers whose nearest clock gate upstream is the same gate, and registers
without one are the free registers. Locations are the cells' lower left
corners in um.

The long branch net
-------------------

``clknet_3_0__f__00406_`` lies in the tree of the raster's unit gate
``u_raster.u_unit_gate.u_cg`` (net ``_00406_``), three buffers below the
gate. The builder made its driver ``clkbuf_3_0__f__00406_`` an
``sg13g2_buf_16`` at (1219, 722) and gave it five loads, which the ECO left as
they were::

    clknet_3_0__f__00406_  driver clkbuf_3_0__f__00406_ sg13g2_buf_16 (1219.2 722.0)
                           loads 5, half-perimeter 1548.2 um at the tree stage, routed 1726.8 um
      clkbuf_leaf_0__00406_  sg13g2_buf_8  (409.4 960.1)  drives u_raster.g_capture[0].u_capture_gate.u_cg only
      clkbuf_4_0__f__00406_  sg13g2_buf_8  (1049.8 956.3)
      clkbuf_leaf_1__00406_  sg13g2_buf_4  (1343.0 948.8)  drives u_raster.g_macro[1].u_din_gate.u_cg
      clkbuf_4_1__f__00406_  sg13g2_buf_1  (1406.9 854.3)
      clkbuf_leaf_2__00406_  sg13g2_buf_1  (1720.3 948.8)  drives u_raster.g_macro[3].u_din_gate.u_cg

In the final DEF its wire segments add up to 1,724 um, 1,372 um on Metal5, 350
um on Metal4 and 2 um below, under the builder's rule ``CTS_NDR_0``. The far
load is a leaf of one sink, the clock pin of
``u_raster.g_capture[0].u_capture_gate.u_cg``. That gate drives 128 capture
registers at the west edge of the block. The tree stage moved it from (455.0,
945.0) to their centre (406.6, 956.3), 1,130 um from the unit gate at (1538.9,
619.9). The unit gate itself drives 124 registers, from x = 392 to 2,243 um,
and 14 gates. Seven of its registers sit at the same west edge (``macro_wen``,
``macro_men`` and ``macro_ren`` of ``g_macro[0]`` and ``g_macro[1]``, and
``g_capture[0].capture_enable``, x = 392 to 428 um). The builder kept the
gate's pin apart from them. Those seven hang on ``clkbuf_leaf_9__00406_`` at
(413, 937), reached through ``clknet_6_0_0__00406_`` from (995, 851), which is
routed 1,076 um. So two long wires go west from the middle of the channel, one
to a single gate pin and one to seven registers.

None of the changes of this release made the net:

* The far loads are not new. On release 1.1 the unit gate drove the same 124
  registers and the same 14 gates, with the capture gate at (406.1, 960.1) and
  the west registers at x = 481 to 525 um. The builder then hung the capture
  gate's leaf and the chain to the west registers on one net,
  ``clknet_leaf_1__00406_`` from (959.5, 956.3), 558 um half-perimeter. The 60
  new gates of release 1.2 (48 element gates and 12 history gates) all lie
  behind the three lane gates, none in this tree.
* The branch delays ``clock_delay39716`` and ``clock_delay39674``
  (``sg13g2_buf_1`` at (1537, 620) and (1535, 620)) sit between the unit
  gate's output and ``clkbuf_0__00406_`` and drive 3.6 and 23.5 um. The
  balance inserts them after the builder, at the gate, and changes no net
  below them.
* The leaf sizing takes only leaves whose loads are all registers.
  ``clkbuf_leaf_0__00406_`` drives a gate and kept the builder's
  ``sg13g2_buf_8``, and the 16-drive buffer is not a leaf. The ECO neither
  hung this subtree elsewhere nor enlarged either cell.

The cause is the builder's topology for a far cluster of sinks. It gave the
capture gate's pin a leaf of its own and hung that leaf from a third-level
buffer at x = 1,219 um, whose other four loads lie within 500 um of it. The
16-drive buffer is the builder's answer to that load. The screening estimate
of the net is 0.209 of the supply at the slow corner and 0.230 at the fast one
(``measure/logs/crosstalk.log``), and the simulation of ``make crosstalk``
reached 0.245 at ``clkbuf_leaf_0__00406_/A`` (release log). On this net the
estimate is below the simulated peak.

Other clock nets above the leaves
---------------------------------

The screening estimate of ``scripts/crosstalk.py`` (function ``screen``) was
computed for every clock net of the final DEF from ``14_final_max.spef`` and
``14_final_min.spef`` with the driver slews that ``make crosstalk`` kept
(``measure/logs/crosstalk/slews_slow.txt`` and ``slews_fast.txt``). It
reproduces the log's figures. Of 786 clock nets above the leaves (nets that
drive clock buffers, gates or the memory trunks and ladders, 69 on the trunk,
666 in gated branches and 51 of the memory trunks), 55 pass 0.15 of the supply
at one corner or both. The 54 besides ``clknet_3_0__f__00406_`` are listed
below with their routed length on Metal2 to Metal5. Cc and Cg are at the slow
corner, and the last column is the peak of ``make crosstalk``'s simulation
where that net was simulated. No memory trunk, ladder or tap net passes 0.15
(highest ``clknet_u_raster_u_bank0_ram0_u_sram_trunk_2``, 0.149), and 48 of
the 1,126 leaf nets do.

========================== ====== ====================================== ================== ====== ====== ======== ===== ===== ===========
net                        level  behind gate                            M2/M3/M4/M5 um     Cc fF  Cg fF  driver   slow  fast  simulated
========================== ====== ====================================== ================== ====== ====== ======== ===== ===== ===========
clknet_0__00445_           branch u_lane[2].g_row[0].g_element[0].u_gate 0/0/52/169         18.5   14.4   buf_4    0.260 0.232 0.142
clknet_3_0_0__00421_       branch u_lane[0].u_lane_gate                  1/1/86/109         13.4   13.9   buf_2    0.247 0.222 0.128
clknet_4_1_0_clk           trunk  -                                      0/2/73/156         18.9   16.9   buf_2    0.236 0.222 0.120
clknet_0__00500_           branch u_lane[2].g_coefficient[3].u_gate      0/0/24/375         27.8   27.6   buf_4    0.232 0.216 0.120
clknet_0__00501_           branch u_lane[0].g_coefficient[0].u_gate      24/270/0/0         26.1   20.3   buf_4    0.228 0.212 0.097
clknet_6_5__f_clk          trunk  -                                      0/0/85/9           8.2    6.4    buf_1    0.227 0.207 0.112
clknet_0__00509_           branch u_lane[2].u_entry_gate                 0/0/13/387         37.1   23.3   buf_4    0.227 0.211 0.112
clknet_0__00473_           branch u_lane[0].g_row[2].g_element[3].u_gate 0/1/76/138         16.9   17.3   buf_2    0.224 0.200 0.120
clknet_0__00414_           branch u_raster.g_capture[0].u_capture_gate   0/1/10/566         31.7   37.7   buf_8    0.220 0.202 0.164
clknet_6_1_0__00406_       branch u_raster.u_unit_gate                   15/48/771/264      102.1  65.7   buf_8    0.199 0.216 0.110
clknet_6_0__f_clk          trunk  -                                      0/0/89/71          6.4    13.2   buf_1    0.216 0.197 0.134
clknet_0__00474_           branch u_lane[0].g_row[3].g_element[2].u_gate 0/3/42/170         15.7   15.7   buf_2    0.208 0.187 0.113
clknet_0__00495_           branch u_lane[0].u_dequantized_gate           61/131/8/0         14.9   16.4   buf_2    0.208 0.184 0.101
clknet_0__00528_           branch u_cmd.g_stage_entries[4].u_gate        13/174/301/349     56.9   64.3   buf_8    0.208 0.198 0.098
clknet_0__00526_           branch u_cmd.g_stage_entries[2].u_gate        1/86/278/428       52.8   61.7   buf_8    0.206 0.193 0.114
clknet_0__00488_           branch u_lane[1].g_row[1].g_element[3].u_gate 0/1/160/113        32.1   18.1   buf_4    0.204 0.189 0.081
clknet_0__00458_           branch u_lane[2].g_row[3].g_element[2].u_gate 65/169/11/0        18.8   23.8   buf_4    0.203 0.182 0.093
clknet_0__00464_           branch u_lane[0].g_row[2].g_element[0].u_gate 0/0/63/129         12.0   15.6   buf_2    0.197 0.176 -
clknet_0__00466_           branch u_lane[0].g_row[3].g_element[0].u_gate 3/0/79/149         20.4   16.2   buf_4    0.197 0.182 -
clknet_0__00460_           branch u_lane[2].g_row[2].g_element[2].u_gate 43/146/16/0        17.1   19.2   buf_4    0.196 0.172 -
clknet_2_1_0_clk           trunk  -                                      2/7/840/1008       97.3   139.5  buf_16   0.176 0.194 -
clknet_5_5__f_clk          trunk  -                                      0/0/173/28         13.9   14.2   buf_2    0.192 0.175 -
clknet_0__00446_           branch u_lane[2].g_row[1].g_element[0].u_gate 1/105/49/82        18.5   19.9   buf_4    0.190 0.170 -
clknet_0__00487_           branch u_lane[1].g_row[3].g_element[1].u_gate 18/80/121/0        19.7   20.2   buf_4    0.189 0.171 -
clknet_2_0__f__00517_      branch u_cmd.g_profile[4].u_gate              0/2/360/78         30.1   31.2   buf_8    0.180 0.168 -
clknet_3_0_0__00444_       branch u_tile_buf.u_unit_gate                 0/3/826/1175       90.0   158.6  buf_16   0.164 0.179 -
clknet_0__00467_           branch u_lane[0].g_row[0].g_element[3].u_gate 0/1/83/147         17.0   18.1   buf_4    0.179 0.163 -
clknet_leaf_0__00444_      branch u_tile_buf.u_unit_gate                 0/1/302/849        88.1   75.7   buf_16   0.143 0.179 -
clknet_0__00486_           branch u_lane[1].g_row[1].g_element[2].u_gate 1/4/142/121        26.5   23.1   buf_4    0.175 0.162 -
clknet_5_4__f_clk          trunk  -                                      70/129/5/0         13.2   16.6   buf_2    0.175 0.158 -
clknet_4_1_0__00444_       branch u_tile_buf.u_unit_gate                 0/0/0/233          14.8   14.9   buf_2    0.173 0.166 -
clknet_leaf_0_clk          trunk  -                                      2/13/730/723       64.1   120.8  buf_16   0.164 0.173 -
clknet_3_3__f_clk          trunk  -                                      3/34/753/1184      85.0   152.6  buf_16   0.152 0.171 -
clknet_0__00465_           branch u_lane[0].g_row[0].g_element[2].u_gate 4/3/66/210         21.5   20.6   buf_4    0.170 0.158 -
clknet_0__00470_           branch u_lane[0].g_row[1].g_element[2].u_gate 0/2/76/155         19.4   16.7   buf_4    0.169 0.154 -
clknet_0__00459_           branch u_lane[2].g_row[3].g_element[3].u_gate 57/134/27/0        16.4   21.1   buf_4    0.169 0.150 -
clknet_0__00456_           branch u_lane[2].g_row[1].g_element[3].u_gate 0/0/80/165         16.3   19.0   buf_4    0.168 0.153 -
clknet_0__00520_           branch u_cmd.g_profile[7].u_gate              0/1/358/448        36.2   67.4   buf_8    0.167 0.153 -
clknet_0__00490_           branch u_lane[1].g_row[3].g_element[2].u_gate 0/2/163/125        28.9   21.3   buf_8    0.166 0.155 -
clknet_0__00455_           branch u_lane[2].g_row[3].g_element[1].u_gate 0/1/196/170        21.3   29.1   buf_8    0.163 0.148 -
clknet_0__00462_           branch u_lane[0].g_row[1].g_element[0].u_gate 0/0/65/168         18.4   17.3   buf_4    0.163 0.148 -
clk                        trunk  -                                      3/9/622/223        30.1   76.7   port     0.163 0.158 -
clknet_0__00447_           branch u_lane[2].g_row[0].g_element[1].u_gate 0/1/64/181         12.4   20.7   buf_4    0.163 0.146 -
clknet_4_1__f__00422_      branch u_lane[1].u_lane_gate                  0/0/84/208         13.2   23.7   buf_2    0.162 0.152 -
clknet_2_0__f__00514_      branch u_cmd.g_profile[1].u_gate              6/94/253/76        28.9   33.4   buf_8    0.157 0.141 -
clknet_0__00476_           branch u_lane[0].g_row[2].g_element[2].u_gate 0/3/85/194         14.3   23.2   buf_4    0.157 0.142 -
clknet_0__00514_           branch u_cmd.g_profile[1].u_gate              0/1/59/509         37.9   40.4   buf_8    0.157 0.146 -
clknet_0__00471_           branch u_lane[0].g_row[3].g_element[1].u_gate 1/0/68/191         13.0   21.3   buf_4    0.156 0.142 -
clknet_0__00457_           branch u_lane[2].g_row[2].g_element[3].u_gate 49/143/38/0        15.8   23.4   buf_4    0.156 0.140 -
clknet_0__00449_           branch u_lane[2].g_row[0].g_element[2].u_gate 0/2/125/240        26.7   27.5   buf_8    0.155 0.141 -
clknet_2_2__f__00519_      branch u_cmd.g_profile[6].u_gate              43/309/91/0        33.9   36.1   buf_8    0.154 0.140 -
clknet_2_0__f__00518_      branch u_cmd.g_profile[5].u_gate              0/8/270/202        27.7   38.1   buf_8    0.153 0.141 -
clknet_3_1__f__00406_      branch u_raster.u_unit_gate                   0/14/985/997       82.1   151.1  buf_16   0.119 0.151 -
_00415_                    branch u_raster.g_macro[2].u_din_gate         9/48/0/0           8.2    4.1    slgcp_1  0.150 0.138 -
========================== ====== ====================================== ================== ====== ====== ======== ===== ===== ===========

Most of these are short nets with small drivers. Of them, 24 are the first net
behind one of the new element gates of the lanes (``g_row[*].g_element[*]``),
193 to 369 um driven by an ``sg13g2_buf_2``, ``sg13g2_buf_4`` or
``sg13g2_buf_8``. Six are upper nets of the builder with an ``sg13g2_buf_16``,
1,153 to 2,004 um. Every other net that ``make crosstalk`` simulated peaked at
0.08 to 0.16 of the supply, well below its estimate, so the screen is
pessimistic for short nets. As ``clknet_3_0__f__00406_`` shows, it is no bound
for a long one, where the wire to the far receiver adds to the driver's
resistance.

A length per driver follows from the same figures. For the nets of one driver
size and one routing rule, the estimate grows about in proportion to the
length. The median estimate per mm of wire (in parts of the supply) is given
below, and the length at which it reaches 0.15 at the worse corner is the
bound. The builder's rule ``CTS_NDR_0`` (0.44 um on Metal5 and 0.56 um on
Metal4, on its 38 upper nets) is about twice the default spacing of 0.21 um
that every other clock net has. Coupling per um of wire at the slow corner is
0.055 fF at the default spacing and 0.041 fF under ``CTS_NDR_0``, since many
wires have no neighbour at the minimum spacing anyway.

=============  ==============  ==================  ========  ==================  ========
driver         drive ohm       default spacing               twice, CTS_NDR_0
               (slow / fast)   per mm slow / fast  length    per mm slow / fast  length
=============  ==============  ==================  ========  ==================  ========
sg13g2_buf_1   6,587 / 2,727   1.00 / 0.88         150 um    no net              -
sg13g2_buf_2   3,438 / 1,443   0.60 / 0.52         250 um    no net              -
sg13g2_buf_4   1,833 / 781     0.53 / 0.48         280 um    0.27 / 0.24         550 um
sg13g2_buf_8   877 / 370       0.25 / 0.22         610 um    0.23 / 0.21         670 um
sg13g2_buf_16  443 / 189       0.12 / 0.13         1,150 um  0.08 / 0.09         1,750 um
=============  ==============  ==================  ========  ==================  ========

The drive resistance is the rising delay slope of the kit's Liberty, as the
screen takes it. The rates are medians over 10 to 208 nets of each driver at
the default spacing and 3 to 12 under ``CTS_NDR_0``, and single nets lie up to
about half either side by their neighbours. At the default spacing the
shortest net over 0.15 was 95 um for ``sg13g2_buf_1``, 193 um for
``sg13g2_buf_2``, 205 um for ``sg13g2_buf_4`` and 291 um for ``sg13g2_buf_8``.
About twice the spacing raised the bound by half for ``sg13g2_buf_16`` and
about doubled it for ``sg13g2_buf_4``, but by only a tenth for
``sg13g2_buf_8`` on five nets, so the gain of the wider rule is uncertain for
that size.

Register clock spread
---------------------

The flow asks the builder for a skew of 0.15 ns (``clock_max_skew``), which it
meets by its own measure on placement estimates: the builder's log on
``power-final`` gives a skew of 104.4 ps between latencies of 1.891 and
1.995 ns, and warns that by the timer the registers lie 309.7 ps apart with
derates (Log excerpts, section Clock tree builder on power-final).

The timer's spread is what the clock report measures. Through the flow it went
as follows (ns, slow corner). The first four rows are the re-run of the tree
stage on its global-route estimate, the last two the release's routed stages
on their extraction.

===================================  =====  =====  =====  ======  ============
point                                min    mean   max    spread  branch means
===================================  =====  =====  =====  ======  ============
tree stage, before leaf sizing       1.943  2.043  2.570  0.627   0.331
after leaf sizing (664 smaller)      1.900  2.052  2.575  0.675   0.369
after branch balance (190 delays)    2.104  2.311  2.586  0.482   0.171
end of tree stage                    2.142  2.349  2.624  0.482   0.171
before the ECO (12_detailed_route)   2.257  2.454  2.763  0.506   0.206
final (14_final)                     2.186  2.449  2.534  0.348   0.206
release 1.1 final                    2.069  2.169  2.312  0.243   0.153
===================================  =====  =====  =====  ======  ============

The last column is the range of the branch means. The release 1.1 row is its
own ``14_final.odb`` and ``14_final_max.spef``, read the same way, and gives
the clock report's 0.243 ns.

Branches that set the spread, mean arrival with the branch's own spread in
brackets:

=================================  ====  =============  =============  =============  =============  =============  =============
branch (gate)                      regs  before sizing  after sizing   after balance  before ECO     final          release 1.1
=================================  ====  =============  =============  =============  =============  =============  =============
u_lane[1].u_lane_gate              57    1.995 (0.092)  1.995 (0.091)  2.194 (0.091)  2.322 (0.113)  2.323 (0.111)  2.176 (0.045)
u_lane[2].u_lane_gate              57    1.999 (0.123)  1.995 (0.181)  2.194 (0.181)  2.342 (0.167)  2.328 (0.187)  2.093 (0.069)
u_tile_buf.u_unit_gate             124   2.200 (0.227)  2.215 (0.182)  2.217 (0.182)  2.363 (0.206)  2.339 (0.130)  2.112 (0.102)
u_lane[0].u_lane_gate              57    2.004 (0.043)  2.007 (0.052)  2.210 (0.050)  2.361 (0.045)  2.362 (0.046)  2.169 (0.057)
u_tile_buf.u_din_gate              128   2.286 (0.354)  2.291 (0.356)  2.302 (0.356)  2.444 (0.399)  2.409 (0.284)  2.184 (0.101)
u_raster.u_unit_gate               124   2.086 (0.154)  2.092 (0.164)  2.294 (0.163)  2.431 (0.255)  2.415 (0.220)  2.192 (0.193)
free registers                     73    1.984 (0.093)  1.981 (0.142)  2.300 (0.102)  2.432 (0.163)  2.432 (0.162)  2.187 (0.103)
u_cmd.g_profile[4].u_gate          208   2.020 (0.053)  2.052 (0.070)  2.342 (0.070)  2.488 (0.076)  2.488 (0.243)  2.152 (0.076)
u_lane[0].g_row[3].g_element[0]    18    2.001 (0.005)  2.040 (0.010)  2.356 (0.010)  2.507 (0.019)  2.508 (0.019)  new
u_lane[2].g_row[3].g_element[3]    18    2.006 (0.004)  2.034 (0.012)  2.349 (0.012)  2.511 (0.008)  2.510 (0.008)  new
u_lane[0].g_row[2].g_element[3]    18    2.031 (0.010)  2.043 (0.017)  2.359 (0.017)  2.528 (0.008)  2.529 (0.008)  new
=================================  ====  =============  =============  =============  =============  =============  =============

The final spread of 0.348 ns runs from 2.186 ns, at three registers of the
tile buffer's write data (``u_tile_buf.pin_din[95]``, ``[91]``, ``[77]``), to
2.534 ns, at registers of the command parser's profile 4 on
``clkbuf_leaf_2__00517_`` (an ``sg13g2_buf_4`` that the ECO left alone). Three
causes add up to it.

The ECO overshot on one leaf. ``clkbuf_leaf_4__00510_`` (``sg13g2_buf_4``,
five registers at x = 361 to 403 um) was the latest leaf of the block at every
point of the tree stage and before the ECO (2.718 to 2.763 ns, slew 0.298 ns).
The rehook hung it from ``clkbuf_0__00510_`` with a landing estimated 0.05 ns
ahead of the mean, and the enlarging then took the same buffer from
``sg13g2_buf_4`` to ``sg13g2_buf_16``, which the rehook's estimate did not
foresee. Its registers came to 2.186 to 2.211 ns, 0.24 to 0.26 ns ahead of the
mean and up to 0.05 ns ahead of every other register. Without these five the
final spread would be 0.297 ns, from the own registers of lane 2's gate on
``clkbuf_leaf_16__00420_`` (2.237 ns) to profile 4 (2.534 ns). From the ECO's
log::

    clock subtrees: clkbuf_leaf_4__00510_ moves to clkbuf_0__00510_, registers due -0.050 ns behind the mean, were 0.284

The six rehooked leaves, before and after the ECO:

==========================  ===========================  ====  ===============  ===============
leaf                        size before and after        regs  before ECO       final
==========================  ===========================  ====  ===============  ===============
clkbuf_leaf_4__00510_       buf_4, buf_16                5     2.718 to 2.763   2.186 to 2.211
clkbuf_leaf_2__00510_       buf_4, buf_4                 8     2.583            2.404
clkbuf_leaf_25__00517_      buf_4, buf_8                 8     2.536 to 2.537   2.291
clkbuf_leaf_22__00406_      buf_2, buf_4                 7     2.549            2.339
clkbuf_leaf_21__00406_      buf_2, buf_4                 4     2.536            2.334 to 2.335
clkbuf_leaf_2__00530_       buf_2, buf_2                 6     2.534            2.503
==========================  ===========================  ====  ===============  ===============

The rehook of ``clkbuf_leaf_25__00517_`` (also enlarged) widened profile 4
from 0.076 to 0.243 ns, from 2.291 to 2.534 ns, inside one branch. The other
112 enlarged leaves (101 from two to four drives, 11 from four to eight) moved
their 831 registers by -0.145 to +0.003 ns, -0.029 ns on average, and moved
the ends of the block little. Leaving the registers of the six rehooked leaves
out, the block ran from 2.257 to 2.534 ns before the ECO and from 2.237 to
2.534 ns after it. The memory tap retune moved all six taps one ladder stage
later (memory pins from 1.847 to 1.856 ns before to 1.945 to 1.954 ns after).
The taps hang on their own trunks, apart from the register tree, and the
register mean went from 2.454 to 2.449 ns.

The lane gates cannot be balanced against their new element gates. Each of the
three lane gates drives 57 registers of its own and, on this release, 30
gates, 16 of them element gates and 4 history gates that are new. The balance
puts its delay at the gate's output, which delays the gate's registers and all
30 gates alike, and it stops when the latest of them is within 0.05 ns of the
target (2.291 ns). After the leaf sizing the lane gates' own registers came at
1.995 to 2.007 ns and their gates at 1.923 to 2.093 ns. After the balance the
own registers were at 2.194 to 2.210 ns and the gates at 2.247 to 2.365 ns,
some past the target. On the final layout the lane gates' own registers are
the earliest branches of the block (2.323 to 2.362 ns, 0.09 to 0.13 ns ahead
of the mean) and three element gates behind them are the latest (2.508 to
2.529 ns). On release 1.1 the lane gates had 12 gates each, and the range of
branch means was 0.153 ns against 0.206 ns now.

The leaf sizing added less. It made 664 leaves smaller (401 from four to two
drives, 186 from eight to four, 71 from eight to two, 6 from sixteen), which
moved their 4,800 registers by -0.081 to +0.072 ns, +0.017 ns on average, and
the other 3,132 by -0.096 to +0.005 ns. The spread grew from 0.627 to 0.675 ns
on the estimate and the branch means from 0.331 to 0.369 ns. It moved the mean
of the 48 element gates by -0.010 to +0.055 ns (median +0.026) while the lane
gates' own registers stayed within 0.004 ns, which widened the gap that the
balance cannot close. It also took 60% of the clock pins above 0.10 ns of slew
against 9% before, with the leaves at the 0.14 ns aim on the estimate. On
extraction 116 of them went over the aim and were enlarged by the ECO, among
them four of the rehooked leaves. The spread within a branch other than these
stayed as before, 0.018 ns standard deviation of a register from its branch
mean at every point of the tree stage and 0.019 to 0.021 ns after routing,
against 0.019 ns on release 1.1.

Port reference pin
------------------

The constraints give every port delay from one register clock pin near the
mean clock arrival (``at_mean_arrival`` of ``/opt/signoff/sdc.tcl``). The
flow's timer and OpenROAD run different procedures of that file. In the flow's
session of two modes and two corners, the procedure takes the mean over the
rising-edge registers at each scene and picks the pin whose largest distance
from the mean over the four scenes is least. It counts the six memory clock
pins too (7,938 pins against sign-off's 7,932), which moves the mean by less
than 0.001 ns. Sign-off reads the SDC in one session for each mode and corner,
after its own extraction, and picks for that corner alone.

The flow's pins come from its own sessions on ``12_detailed_route.odb`` with
``13_eco_before_{max,min}.spef`` (the pin that the ECO's repair used), on
``13_eco.odb`` with ``13_eco_after_{max,min}.spef`` and on ``14_final.odb``
with ``14_final_{max,min}.spef``. The last two give the same pin and figures.
Sign-off's pins are those of ``signoff/pierrot_fbd/timing/*/*/effective.sdc``,
which an OpenROAD session on sign-off's ``layout/final.odb`` and
``parasitics/*.spef`` picks again. Arrivals are midway between early and late,
as those procedures take them, in ns. The func and shift scenes give the same
figures.

===============================================  =========================  =========  =========  ========  ========  ========
pin (``/CLK``)                                   chosen by                  flow slow  flow fast  sign-off  sign-off  sign-off
                                                                                                  slow      fast      typical
===============================================  =========================  =========  =========  ========  ========  ========
``u_lane[0].payload_high[15]$_DFF_P_``           flow, 13_eco and 14_final  2.3316     0.9288     2.3544    0.9628    1.4663
``u_raster.g_macro[1].macro_din[58]$_DFF_PP0_``  flow, ECO repair           2.3368     0.9298     2.3525    0.9642    1.4659
``u_lane[1].transpose[262]$_DFF_P_``             sign-off, slow             2.3293     0.9235     2.3670    0.9631    1.4701
``u_raster.marks_capture[4]$_DFF_PP0_``          sign-off, fast             2.3566     0.9261     2.3883    0.9732    1.4863
``u_cmd.luma_base_upper[24]$_DFF_PP0_``          sign-off, typical          2.3601     0.9346     2.3804    0.9673    1.4798
register mean                                                               2.3319     0.9282     2.3670    0.9732    1.4798
===============================================  =========================  =========  =========  ========  ========  ========

The flow's columns are on ``14_final`` except for ``macro_din[58]``, whose
figures on ``13_eco_before`` were 2.3363 and 0.9297 ns. Each tool's pin lies
within 0.01 ns of its own mean, and any of the five pins is within 0.03 ns of
the mean in either timer. The pin itself explains no 0.1 ns. Two differences
remain.

Sign-off's clock arrives later. Its register mean is 0.035 ns later at the
slow corner and 0.045 ns later at the fast one than the flow's, from its own
extraction, which starts at the clock port (``clk (in)`` at 0.0672 ns against
0.0402 ns, fast corner, early). The flow's pin sits 0.013 and 0.010 ns below
the mean in sign-off's timer, so the flow's budgets count from an arrival
0.035 and 0.044 ns earlier than sign-off's.

The two timers take opposite ends of the derated reference arrival on output
checks. For an output hold check the flow's timer takes the reference pin's
late arrival and credits clock reconvergence, and sign-off takes its early
arrival. For output setup they swap. On the input checks both take the early
arrival for hold and the late one for setup. Worst port paths of ``func``,
from ``report_checks -from [all_inputs]`` and ``-to [all_outputs]`` in each
timer:

=================  ==================================  =====================  ==========  ==============
check              path                                reference arrival      flow slack  sign-off slack
                                                       (flow / sign-off)
=================  ==================================  =====================  ==========  ==============
output hold, fast  m_pix_tdata[96] register to port    0.9752 late, -0.0185   +0.1007     +0.1695
                                                       / 0.9245 early
output hold, slow  m_pix_tdata[39] register to port    2.4481 late, -0.0486   +0.3184     +0.4892
                                                       / 2.2486 early
input hold, fast   scan_in[0] to g_capture[0].data[0]  0.8823 / 0.9245 early  +0.0963     +0.0797
input hold, slow   m_axi_rdata[97] to beat_data[97]    2.2150 / 2.2486 early  +0.3035     +0.3052
=================  ==================================  =====================  ==========  ==============

At the fast corner the reference of an output hold check stands 0.074 ns later
in the flow than its early arrival would (0.9752 less the 0.0185 credit,
against 0.8823), about the 0.1 ns by which the derates of 0.95 and 1.05
separate early and late, and 0.032 ns later than in sign-off. Timed with the
early arrival, the flow's output hold slack would be +0.175 ns at the fast
corner and +0.503 ns at the slow one, against sign-off's +0.1695 and +0.4892.
On input hold paths the later mean of sign-off's clock works the other way. On
``scan_in[0]`` sign-off's reference is 0.042 ns later but the capture
register's late clock 0.061 ns later (1.0547 against 0.9942), and sign-off
reads 0.017 ns less slack than the flow. On ``power-final`` the worst port
paths read at most 0.017 ns less slack in sign-off than in the flow. The run
record Power recovery found the flow's reference about 0.1 ns later than
sign-off's on an input hold path of ``power-spacing5``. On this layout the
input paths do not show it, and a gap of that size appears only as the end of
the derated reference arrival that the flow's timer takes on output checks.

``flow/eco.tcl`` reads the SDC of both modes three times. It reads them when
it loads ``12_detailed_route`` (``load_scenes``), before any parasitics. It
reads them again in ``read_extracted`` on ``13_eco_before.spef``, where the
reference pin becomes ``macro_din[58]``. It then hangs the six late subtrees
from earlier buffers, enlarges 116 leaves, runs ``repair_after_tree`` (design
repair, setup repair and the hold repair with its 0.02 ns margin) and retunes
the memory taps, all without reading the SDC again. The hold repair therefore
times the port paths from the pin that was chosen before the clock changes,
whose own arrival follows the tree (2.453 ns late before the ECO and 2.454 ns
after, slow corner). The SDC is read a third time in ``read_extracted`` on
``13_eco_after.spef`` after the routes, for the stage's report only, and the
final stage reads it once more on ``14_final.spef``. No hold repair follows
either reading.

Antenna ratios of the memory pin nets
-------------------------------------

Both antenna reports of ``power-final`` are empty. The flow's
``reports/14_final_antennas.rpt`` and sign-off's
``signoff/pierrot_fbd/antenna/antenna.rpt`` list violations only, and both
checks found none (``Found 0 net violations``, ``Found 0 pin violations``).
Sign-off's ratio of a net that passes is therefore not written anywhere, and
the flow's under-count per net cannot be read on this layout. Sign-off's check
was not run again to get them.

The flow's own reading of every net was taken with ``check_antennas -verbose``
on ``14_final.odb``. It gives 612 nets on the 1,700 memory input pins. Their
highest twenty, by the cumulative area ratio on the layer that comes nearest
its limit:

========  ===============================================  ======  ======  ======  ============
net       memory pin                                       layer   ratio   limit   ratio x 1.15
========  ===============================================  ======  ======  ======  ============
net39853  ``u_tile_buf.u_ram0.u_sram/A_DIN[20]``           Metal3  172.30  200.00  198.1
net38420  ``u_raster.u_bank0_ram1.u_sram/A_DIN[10]``       Metal4  155.25  200.00  178.5
net38453  ``u_raster.u_bank0_ram1.u_sram/A_DIN[3]``        Metal3  153.84  200.00  176.9
net38442  ``u_raster.u_bank0_ram1.u_sram/A_DIN[2]``        Metal4  142.31  200.00  163.7
net38460  ``u_raster.u_bank0_ram1.u_sram/A_DIN[44]``       Metal3  138.33  200.00  159.1
net38421  ``u_raster.u_bank0_ram1.u_sram/A_DIN[11]``       Metal3  136.93  200.00  157.5
net38434  ``u_raster.u_bank0_ram1.u_sram/A_DIN[22]``       Metal3  136.18  200.00  156.6
net38683  ``u_tile_buf.u_ram1.u_sram/A_DIN[24]``           Metal3  133.50  200.00  153.5
net38426  ``u_raster.u_bank0_ram1.u_sram/A_DIN[16]``       Metal3  132.21  200.00  152.0
net38427  ``u_raster.u_bank0_ram1.u_sram/A_DIN[17]``       Metal4  132.11  200.00  151.9
net39862  ``u_tile_buf.u_ram0.u_sram/A_DIN[7]``            Metal4  128.55  200.00  147.8
net39852  ``u_tile_buf.u_ram0.u_sram/A_DIN[19]``           Metal4  126.61  200.00  145.6
net35674  ``u_tile_buf.u_ram0.u_sram/A_BIST_ADDR[5]``      Metal2  125.47  200.00  144.3
net35301  ``u_raster.u_bank1_ram0.u_sram/A_BIST_ADDR[5]``  Metal2  124.80  200.00  143.5
net35730  ``u_raster.u_bank0_ram1.u_sram/A_BIST_ADDR[5]``  Metal2  124.53  200.00  143.2
net35792  ``u_raster.u_bank0_ram0.u_sram/A_BIST_ADDR[5]``  Metal2  124.38  200.00  143.0
net35744  ``u_tile_buf.u_ram1.u_sram/A_BIST_ADDR[5]``      Metal2  123.80  200.00  142.4
net39851  ``u_tile_buf.u_ram0.u_sram/A_DIN[17]``           Metal3  123.18  200.00  141.7
net39839  ``u_tile_buf.u_ram1.u_sram/A_ADDR[5]``           Metal4  122.26  200.00  140.6
net38496  ``u_raster.u_bank0_ram1.u_sram/A_DIN[62]``       Metal3  119.48  200.00  137.4
========  ===============================================  ======  ======  ======  ============

On ``power-spacing3`` (not kept) the flow read 175.6 on ``net38031`` and
sign-off 201.9, a ratio of 1.15, because sign-off counts the Metal2 below a
memory pin's Metal3 (run record Power recovery). On ``power-final`` that net
(``u_raster.u_bank1_ram0.u_sram/A_ADDR[3]``) reads 47.9 in the flow. If the
same factor held, the highest net, ``net39853`` on ``A_DIN[20]`` of
``u_tile_buf.u_ram0``, would read 198.1 in sign-off, 1% under the limit of
200, and every other net would be under 179. The factor depends on the Metal2
under each pin, so this is an estimate and not a measurement. The antenna
stage repairs to 20% under the limits on the global routes and the ECO to 5%
on the detailed routes. In the flow's own reading ``net39853`` stands 14%
under its limit.

What was not measured
---------------------

* Sign-off's antenna ratio of any net on ``power-final``, and so the
  under-count per net, as above.
* Why the builder hung the capture gate's leaf on a third-level buffer. Its
  clustering and topology are inside the builder and its log does not give
  them. The record shows where the sinks and buffers are and which later steps
  did not change the net.
* The rehook's own landing estimate for each subtree was not repeated in a
  timer. The overshoot of ``clkbuf_leaf_4__00510_`` is read from the arrivals
  before and after the ECO, which also include the enlarging, the repair and
  the routes of the other nets.
* Arrivals within the tree stage are on the global-route estimate of the
  stage, not on extraction, so the first four rows of the spread table do not
  compare exactly with the last two.
* The length bound rests on the screening estimate, which fell below the
  simulated peak on ``clknet_3_0__f__00406_``. It was not checked by
  simulating nets of the bound's length, and the column at twice the spacing
  rests on 3 to 12 nets of each driver.
* Release 1.1's arrivals were read with the constraints of the current tree,
  which are those of release 1.1 unchanged. They reproduce its clock report
  (0.243 ns).
* Port paths were compared at their worst path of each kind only, in the
  ``func`` mode. ``power-spacing5`` was not kept, so its input path of 0.1 ns
  could not be read again.
