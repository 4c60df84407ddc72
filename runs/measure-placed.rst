Measurements on the placed netlist
==================================

``make measure`` ran the five measurements that sign-off does not make on
the placed stage of the layout run that wrote ``build/flow/6_placed.*`` at
17:13 UTC, while main was at 1899582 (``6_placed.v`` sha256 aa0b0f38affa,
``6_placed.def`` 393ef0f4eec8). The files were copied aside first, as later
layout runs rewrote ``build/flow`` during the measurement, and the targets
were pointed at the copy with ``MEASURE_STAGE`` and ``MEASURE_CHAINS``. The
scripts are those of de87ce2, and of 629c3ff for the power.

The power figures are estimates. The placed layout has no clock tree and no
wires, so the parasitics come from placement (``estimate_parasitics
-placement``) and the clock net is one ideal net from the port to the gates
and flops. Each run of the bench simulated the placed netlist with the kit's
cell and memory models, and the dump covers only its window: the idle run
from 20 cycles after reset release to its end, the workload and quarter runs
from the first output beat to the last. Every cell pin took its activity
from the dump.

=====================  =====================  =====================  ========
measurement            figure                 limit                  verdict
=====================  =====================  =====================  ========
gated share            99.1% (7,849 of 7,920  at least 90%           PASS
                       flops)
scan shift             8 chains of 989 to     each scan_out after    PASS
                       991 flops, 144 bits    its chain's length
X after reset          netlist and RTL        handshakes low in      PASS
                                              reset, controls known
                                              4 cycles after
IR feed points         VDD 372 on 31 straps,  one or more on every   PASS
                       VSS 384 on 32 straps   strap
utilization            54.03%                 (figure only)          --
idle / workload        2.0%                   at most 15%            PASS
quarter / workload     37.4%                  at most 40%            PASS
=====================  =====================  =====================  ========

::

    area: standard cells 753849 um2, macros 786771 um2, core 2851272 um2, utilization 54.03%

    run       window ns            cycles  internal switching   leakage  cells mW  sequential   combin.     clock macros mW
    workload  10048.2-42040.8        3679    22.223     9.003    0.0091    31.236      21.940     7.637     1.659    20.604
    idle      213.1-30531.7          3487     0.591     0.030    0.0086     0.630       0.551     0.015     0.064     0.002
    quarter   27353.3-146305.9      13681     8.732     2.940    0.0091    11.681       8.516     2.395     0.770     1.924

    PASS power_ratio: idle 2.0% and quarter 37.4% of workload standard-cell power (estimate without SPEF, build/measure/snapshot-placed/6_placed.def)

The 71 flops outside the clock gates are 47 in ``u_cmd``, 9 in
``u_tile_buf``, 4 in ``u_axi_rd``, 3 in ``u_raster``, 2 in each lane and the
two reset synchronizer stages. In the idle run, 0.41 mW of the 0.63 mW of
standard-cell power is ``u_cmd``, whose registers behind the word gate are
clocked while the parser waits for a word; during a frame that gate is
closed.

The quarter run keeps 37.4% of the workload's power for 25% of its tile
rate. The part that does not scale with the rate is the unit gates of
``u_raster``, ``u_tile_buf`` and ``u_axi_rd``, which stay open for the whole
frame, and ``u_axi_rd``, whose read data registers and address walk take
1.22 mW at quarter rate against 1.32 mW at full rate. The routed layout adds
the clock tree behind those gates and misses the limit (Measurements on the
final layout).

The X check on the RTL first read the work tree's RTL, which then held edits
not yet committed; it was repeated on the committed RTL of 629c3ff and
passed. Unchecked here: the scan shift compares each chain for 16 to 19
shifts past its length, not a full second pass; the IR drop itself is
sign-off's, and only its feed points are made here.
