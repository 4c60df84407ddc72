Measurements on the final layout
================================

``make measure`` ran on the final stage of the layout run that wrote
``build/flow/14_final.*`` at 17:20 UTC; main was at 8281070 when that run
began. The netlist, DEF, SPEF and chain list were copied aside first
(``14_final.v`` sha256 bfd838f489e4, ``14_final.def`` e0f2c396ec05,
``14_final.spef`` 33448d5017ac) and the targets pointed at the copy with
``MEASURE_STAGE``, ``MEASURE_SPEF`` and ``MEASURE_CHAINS``; the scripts are
those of 629c3ff. The power is read
from the routed layout with its extracted parasitics at the typical corner,
with the activity of the bench's runs on the routed netlist, clock tree
included.

=====================  =====================  =====================  ========
measurement            figure                 limit                  verdict
=====================  =====================  =====================  ========
gated share            99.1% (7,831 of 7,902  at least 90%           PASS
                       flops)
scan shift             8 chains of 987 to     each scan_out after    PASS
                       989 flops, 146 bits    its chain's length
X after reset          netlist and RTL        handshakes low in      PASS
                                              reset, controls known
                                              4 cycles after
IR feed points         VDD 372 on 31 straps,  one or more on every   PASS
                       VSS 384 on 32 straps   strap
utilization            55.19%                 (figure only)          --
idle / workload        4.2%                   at most 15%            PASS
quarter / workload     40.7%                  at most 40%            FAIL
=====================  =====================  =====================  ========

::

    area: standard cells 785831 um2, macros 786771 um2, core 2849551 um2, utilization 55.19%

    run       window ns            cycles  internal switching   leakage  cells mW  sequential   combin.     clock macros mW
    workload  10048.2-42040.8        3679    26.269    11.864    0.0099    38.143      21.945     7.740     8.458    20.604
    idle      213.1-30531.7          3487     1.110     0.467    0.0095     1.586       0.550     0.013     1.023     0.002
    quarter   27353.3-146305.9      13681    10.927     4.589    0.0099    15.526       8.516     2.414     4.597     1.924

    clock network by gate, the gate and the buffers behind it, mW (the first 12 by the quarter run):
        gate                                workload      idle   quarter
        trunk from clk                         0.913     0.913     0.913
        u_raster.u_unit_gate                   0.719     0.002     0.719
        u_tile_buf.u_unit_gate                 0.494     0.002     0.494
        u_axi_rd.u_unit_gate                   0.279     0.002     0.279
        u_axi_rd.u_data_gate                   0.221     0.002     0.252

    FAIL power_ratio: quarter at 40.7% of workload, limit 40% (extracted parasitics, build/measure/snapshot-final/14_final.def)

The quarter-rate run misses its limit by 0.7 points. Its clock network takes
4.60 mW of its 15.53 mW, against 8.46 of 38.14 mW at full rate; without the
clock network the ratio would be 36.8%; the placed layout, with one ideal
clock net and no tree, estimated 37.4%. Of the 4.60 mW, 2.66 mW do not fall with the tile rate:
the trunk from ``clk`` to the gates (0.91 mW, the same in all three runs) and
the subtrees behind the unit gates of ``u_raster``, ``u_tile_buf`` and
``u_axi_rd`` and behind ``u_axi_rd``'s data gate, which stay open for the
whole frame at either rate. Behind the same gates, ``u_axi_rd``'s read data
registers take 0.55 mW at quarter rate against 0.65 mW at full rate, and its
three address walk registers 0.13 mW each at both. The macros (20.60 and
1.92 mW) are left out of both ratios, as the specification's Power section
says.

At idle the trunk is 0.91 of the 1.59 mW of standard-cell power, and the
command parser, whose word gate stays open while it waits for a word, 0.41
mW.

The gated share, scan shift and X figures match those of the placed netlist
apart from the flop count, which the later RTL lowered by 18. The clock
tree's buffers and inverters are followed back to ``clk`` in the gated share
check, so the 71 flops outside the gates are the same ones.

The X check on the RTL first read the work tree's RTL, which then held edits
not yet committed; it was repeated on the committed RTL of 629c3ff and
passed. Unchecked here: the window of the quarter run is its frame, first
beat to last, and the product's own mix (a frame at peak rate, then idle) is
not simulated.

Final layout after the activity gating
--------------------------------------

The quarter-rate miss above led to the activity-gated unit clocks of the
raster, tile buffer and read master (RTL of commit 56dbe59, record Unit
clocks that open on activity). ``make measure`` then ran at 19:10 UTC on the
final stage of run ``route-l3-margin``, the layout that passed the whole
sign-off (``14_final.v`` sha256 d8c35d098832, ``14_final.def`` 9603eba2173a,
``14_final.spef`` 19bbe98611e9), with its extracted parasitics at the typical
corner. Every measurement passed.

=====================  ====================  ====================  ========
measurement            before (first route)  final layout          limit
=====================  ====================  ====================  ========
gated share            99.1%                 99.1% (7,835 of       >= 90%
                                             7,907 flops)
scan shift             PASS                  PASS, 7,907 flops     --
X after reset          PASS                  PASS                  --
IR feed points         372 VDD, 384 VSS      372 VDD, 384 VSS      --
idle / workload        4.2%                  3.9%                  <= 15%
quarter / workload     40.7%                 35.2%                 <= 40%
=====================  ====================  ====================  ========

::

    run       window ns            cycles  internal switching   leakage  cells mW  sequential   combin.     clock macros mW
    workload  10048.2-42040.8        3679    24.963    11.590    0.0100    36.562      21.057     7.976     7.529    20.604
    idle      213.1-30531.7          3487     0.932     0.499    0.0096     1.441       0.385     0.017     1.039     0.002
    quarter   27353.3-146305.9      13681     8.783     4.069    0.0101    12.862       6.977     2.504     3.381     1.924
    PASS power_ratio: idle 3.9% and quarter 35.2% of workload standard-cell power (extracted parasitics, build/flow/14_final.def)

At quarter rate the clock network fell from 4.60 to 3.38 mW. The trunk from
``clk`` to the gates (0.99 mW) is still the same in all three runs and is
most of the idle power.
