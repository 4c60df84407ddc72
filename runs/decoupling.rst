Decoupling cells
================

On run ``clock-long`` the rows of ``pierrot_fbd`` hold 38,253 cells
(0.800 mm2) and 88,896 fill cells (1.024 mm2) in 17,273 gaps: 63,552
``sg13g2_fill_8``, 7,389 ``sg13g2_fill_4``, 8,582 ``sg13g2_fill_2`` and
9,373 ``sg13g2_fill_1``. Release 1.4 places the kit's decoupling cells
``sg13g2_decap_4`` and ``sg13g2_decap_8`` in part of that space before
detailed routing. The fill stage has so far placed plain fill only, because
decap cells clashed on Metal1 with the routes.

Cause of the Metal1 clash
-------------------------

A decap cell carries Metal1 supply fingers across the inside of the cell. A
fill cell carries only the two rails. The cells' LEF views
and their GDS give the same shapes:

==================  ============  =============================================  ==================
cell                size um       Metal1 between the rails (y 0.22 to 3.56 um)   share of that band
==================  ============  =============================================  ==================
``sg13g2_decap_4``  1.92 x 3.78   VSS fingers up to y 1.805, VDD down to 1.47    2.59 um2, 40%
``sg13g2_decap_8``  3.36 x 3.78   VSS fingers up to y 1.81, VDD down to 1.475    4.30 um2, 38%
``sg13g2_fill_4``   1.92 x 3.78   none                                           0
``sg13g2_fill_8``   3.84 x 3.78   none                                           0
==================  ============  =============================================  ==================

The VSS fingers reach above the lowest VDD finger, so a horizontal Metal1
wire at any height between the rails meets a finger somewhere across a decap.
The router uses the space over fill cells for Metal1: ``clock-long`` has
71,289 um of signal wire on Metal1. For example, ``net38630`` (from
``load_slew38637`` to ``hold44719``) runs on Metal1 from x = 24.48 to
144.00 um at y = 307.44 um. It crosses ``FILLER_79_32``, an ``sg13g2_fill_8``
at (24.96, 306.18), 1.26 um above the row's lower edge.

To see what decaps placed after routing would do, the final DEF of
``clock-long`` (SHA-256 ``c9407df748f63167...``, GDS ``b1d91c9a0f42e5c4...``)
was read with the technology LEF, the cell LEF and the two memory LEFs,
once into OpenROAD 26Q2 and once into the flow's router, and every twentieth ``sg13g2_fill_8`` and
``sg13g2_fill_4`` by name (3,177 and 369) was given the master
``sg13g2_decap_8`` or ``sg13g2_decap_4`` at its own lower left corner, each
checked to stay inside the fill's footprint. The same swap was written into a
copy of the final GDS with KLayout. The router's check and the kit's DRC deck
(its Metal1 table alone) then ran on the layout as routed and on the swapped
copy, with four threads:

========================================================  ==========  ==============================
check                                                      as routed   3,546 fill cells swapped
========================================================  ==========  ==============================
the flow's router check, as the final stage runs it         0           2,004 on Metal1: 1,592 shorts,
                                                                        412 spacing
OpenROAD's router check (``drt::check_drc``)                12          2,831: the same 12, and on
                                                                        Metal1 2,276 shorts, 543 spacing
the kit's DRC deck, Metal1 table, on the GDS                0           476: M1.b 469, M1.a 7
swapped decaps with a marker (router / kit deck)            \-          600 / 219 of 3,546
========================================================  ==========  ==============================

Every new marker lies within 0.3 um of a swapped decap, and every new router
marker is between ``VDD`` or ``VSS`` and a signal net. 465 of the 3,177
``sg13g2_decap_8`` and 135 of the 369 ``sg13g2_decap_4`` have one. Each
spacing marker of OpenROAD's check spans less than 0.18 um across. Two
examples from that check::

    violation type: Short
        srcs: net:VDD net:net38630
        bbox = (25.1450, 307.3600) - (25.4050, 307.5200) on Layer Metal1
    violation type: Metal Spacing
        srcs: net:VDD net:net39876
        bbox = (26.1800, 308.4850) - (27.1150, 308.6200) on Layer Metal1

and from the kit's deck::

    M1.b | 5.16. M1.b: Min. Metal1 space or notch: 0.18μm. | edge-pair: (2199.425,935.23;2199.685,935.23)|(2199.862,935.26;2199.248,935.26)
    M1.a | 5.16. M1.a: Min. Metal1 width: 0.16 μm. | edge-pair: (951.215,281.809;951.215,281.925)|(951.325,282.041;951.325,281.925)

The rule that the spacing markers break is M1.b of the kit's layout rules,
section 5.16 (Metal1): minimum Metal1 space or notch 0.18 um. No marker falls
under M1.e (0.22 um beside a wide line). The shorts are worse than the rule
names: in the GDS a wire lying on a finger merges with it, so the kit's DRC
sees no spacing fault there, only the slivers of M1.a and the notches of M1.b
at its edges, and the wire is shorted to the supply, which LVS would report.
That is why the kit's deck touches 219 decaps where the router marks 600.

So decap cells may only be placed where the router sees their fingers, before
detailed routing. The ECO fills the gaps again after its routes, so it must
keep to plain fill, and a decap that a new cell displaces is removed, never
put back after routing.

Capacitance and leakage
-----------------------

``scripts/decap_cap.py`` takes each cell's transistor netlist from the kit's
SPICE view of the standard cells at run time, writes one ngspice deck per
corner into the folder that it is given, with the kit's low-voltage MOS
corner library (sections ``mos_tt``, ``mos_ss``, ``mos_ff``) and start-up
file, and runs them with ngspice 45. A deck holds VDD at the supply against
VSS and measures the leakage at the operating point, the capacitance from an
AC sweep from 100 MHz to 1 GHz, C = -Im(I) / (2 pi f V), and the charge that
a 5% supply step gives back. A strip of the rows' n-well, 4.06 um wide and
1 mm long (the merged well of two flipped rows), is measured the same way with
the kit's n-well to substrate diode (``dio_*`` sections). The figures below
are those of ``python3 scripts/decap_cap.py WORK`` on the kit as installed
(IHP SG13G2 0.3.0), which ended in ``PASS decap_cap: 20 decks, every figure
parsed``:

==================  ==========  ========  ===========  =========  ===========
item                corner      V         C fF         leakage    leakage pW
                                                       nA
==================  ==========  ========  ===========  =========  ===========
``sg13g2_decap_4``  tt 25 C     1.20      17.92        0.330      395.6
``sg13g2_decap_4``  tt 25 C     1.08      17.88        0.190      205.4
``sg13g2_decap_4``  tt 125 C    1.20      17.65        0.594      713.0
``sg13g2_decap_4``  ss 125 C    1.08      17.07        0.091      98.7
``sg13g2_decap_4``  ff -40 C    1.32      18.62        1.113      1468.6
``sg13g2_decap_8``  tt 25 C     1.20      35.47        0.669      802.7
``sg13g2_decap_8``  tt 25 C     1.08      35.40        0.385      416.1
``sg13g2_decap_8``  tt 125 C    1.20      34.94        1.208      1449.8
``sg13g2_decap_8``  ss 125 C    1.08      33.77        0.185      199.9
``sg13g2_decap_8``  ff -40 C    1.32      36.87        2.263      2987.4
``sg13g2_fill_8``   every one   \-        0            0          0
n-well strip        tt 25 C     1.20      861.3        0.005      5.8
n-well strip        tt 125 C    1.20      802.8        9.70       11635
==================  ==========  ========  ===========  =========  ===========

The capacitance is the same at 100 MHz and 1 GHz, and the 5% step gives it
within 0.3%. ``sg13g2_decap_8`` holds 2.79 fF per um2 of cell and
``sg13g2_decap_4`` 2.47 fF per um2, so two decap_4 (8 sites, 35.84 fF) give
slightly more than one decap_8 (7 sites). ``sg13g2_fill_8`` has no device.
The leakage rises only 1.8 times from 25 C to 125 C and is lowest at the slow
corner, as gate current does. The kit's Liberty agrees within 0.1% for
``sg13g2_decap_4`` at its three corners (395.59, 98.643 and 1468.61 pW) and
gives 1.3 to 1.7% less for ``sg13g2_decap_8`` (791.198, 197.301 and
2937.24 pW). The n-well gives
0.212 fF per um2 of well at 1.2 V, mostly at its edges.

The script exits 1 when a deck's figure is missing. It failed on two bad
inputs, each a copy of the kit's netlist given with ``--netlist``:

* ``sg13g2_decap_8`` with its n-channel device's model misspelt: ngspice
  stopped on ``Error: unknown subckt``, no measurement was printed, and each
  of its five decks failed with ``not parsed: leakage, c_100meg, c_1g,
  charge``.
* ``sg13g2_decap_8`` with a capacitor to a floating node: the operating point
  did not converge, and ngspice still printed every figure from its
  fall-back start, a leakage of 68.3 nA instead of 0.669 nA. The first
  version of the script passed this deck. It now also fails a deck whose log
  names an error, a singular matrix or a failed stepping, and it failed all
  five with ``log says "Warning: singular matrix: check node xcell.float"``.

Sizing estimate
---------------

The estimate treats the block as one node, whose own decoupling supplies the
charge drawn just after the rising clock edge, before the SoC's grid and
package can respond. The block's decoupling share of the droop is set at 5%
of VDD. The grid and the package take the rest of the supply's budget. At
the slow corner the charge and the droop allowed both scale with the supply,
so the result holds there too.

============================================  ==============  ==================================================
quantity                                      value           basis
============================================  ==============  ==================================================
power P, cells with the clock network         32.8 mW         full load, typical corner, power breakdown of
                                                              ``clock-long``
switched capacitance C_sw = P / (V^2 f)       198 pF          1.2 V, 115 MHz
charge per cycle Q = C_sw V                   238 pC          27.3 mA on average
share drawn just after the edge               72.8%           clock network 16.21 mW (flop clock pins 9.401,
                                                              tree buffers 6.356, clock gates 0.453) and the
                                                              flops' other power 7.666 mW, of 32.793 mW
charge of the edge Q_e                        173 pC          72.8% of Q
droop allowed dV                              60 mV           5% of 1.2 V
capacitance needed Q_e / dV                   2.88 nF
quiet nodes                                   0.35 nF         half of 708 pF, see below
n-well                                        0.21 nF         0.212 fF/um2 over 0.980 mm2 of well (4.06 um of
                                                              each 7.56 um row pair over 1.825 mm2 of rows)
decoupling to add                             2.32 nF         2.88 - 0.35 - 0.21 nF
as ``sg13g2_decap_8``                         65,500 cells    35.47 fF each, tt 1.2 V
area                                          0.832 mm2       12.70 um2 each, 81% of the fill's area
leakage                                       52.6 uW         tt 25 C; 94.9 uW at tt 125 C, 13.1 uW at ss
                                                              1.08 V 125 C, 195.6 uW at ff 1.32 V -40 C
============================================  ==============  ==================================================

The quiet nodes are the data nets that do not switch in a cycle. Their
capacitance is 806.6 pF: 475.7 pF of wire on the nets other than the clock
nets in the final SPEF of ``clock-long`` and 330.9 pF of input pins, other
than clock pins, at the typical corner. The switching power of flops,
logic, repair and hold buffers (8.203 mW) charges 49.5 pF per cycle, so
about 99 pF change state and 708 pF stay. Only half is counted, because how much
of a node's capacitance lies between the rails depends on its state and its
neighbours, and it reaches the rails through its driver. Cell-internal nodes
and diffusion are not counted.

In ``sg13g2_decap_4`` alone the same capacitance takes 129,600 cells,
0.941 mm2 and 51.3 uW. Filled in each gap with the best mix of the two
cells, the whole fill of ``clock-long`` would hold at most 63,949 decap_8
and 25,740 decap_4, 2.73 nF in 0.999 mm2, so the estimate takes 85% of
what the whitespace can hold. With all of it the droop would come to 4.4%.
Without the intrinsic share, 2.88 nF does not fit. The estimate moves with
its assumptions:

* About half of the internal power at the clock pins, buffers and gates is
  drawn on the falling edge, half a period later. The kit's Liberty gives
  the scan flop's clock pin equal energy on both edges while the flop holds
  its state, and all of it on the falling edge when it takes a new value.
  Counting only the rising edge's share (53.4%) gives 1.55 nF to add,
  43,800 decap_8. The table counts the whole clock network at the edge.
* A block share of 10% of VDD gives 0.88 nF to add, 24,800 decap_8.

Placement
---------

The fill stage (``flow/fill.tcl``) fills every gap with decap cells first,
keeps those nearest the cells that switch most (the clock network, the
lanes' registers and the port registers) until the 1.55 nF of the estimate
above is reached, and fills the rest with plain filler cells. The estimate's
share for a droop of 5% of the supply at the rising clock edge was taken
(1.55 nF), which leaves 0.45 of the fill's area to plain filler for the
repairs that follow. The decap cells are fixed. The ECO removes only plain
fill before its repairs, takes out and logs any decap cell that a new or
changed cell would stand on, and places plain fill after its routes. The
metal-only ECO stage never removes one.

===============================================  ================================
figure                                           run ``spare-reset``
===============================================  ================================
decap cells                                      46,853 (1.550 nF), 560,381 um2
switching cells they stand beside                5,573, every decap within 40 um
decap cells that the ECO took out                none
leakage, typical corner (power breakdown)        0.035 mW
router markers, detailed routing and final       none
sign-off ``drc`` and ``lvs``                     passed
===============================================  ================================

``doc/spares_decaps.png`` (``make spare-picture``) shows the decap cells in
blue and the spare cells in red over the placement of ``spare-reset``.
Sign-off's LVS extraction took 10 min 45 s on ``spare-reset`` against
6 min 14 s on the release run of release 1.3, with more runs sharing the
machine, so the cost of the 46,853 decap cells in LVS time is not measured
apart from that.

Not checked
-----------

* What the decap cells' Metal1 fingers cost in routing was not measured
  apart from the rest of release 1.4's changes. Metal1 carries 30,013 um of
  signal wire on run ``spare-reset`` against 71,289 um on ``clock-long``.
* OpenROAD's check marks 12 faults on the routed DEF (six same-net spacings
  on Metal1, four on Metal4, two Metal2 widths) that the flow's router check
  does not. They are the same in both runs and were not traced.
* The kit's deck ran its Metal1 table alone. LVS was not run on the swapped
  copy, so the shorts are the router's figure only.
* The models are quasi-static. The resistance of the decaps' 1 um channels
  and of the grid between a decap and the cells it serves are not in the
  figures, so the capacitance at the edge is taken as the small-signal one.
* The memories (20.6 mW) are outside the estimate, and neither their own
  decoupling nor their share of the edge's charge was measured. The estimate
  spreads the charge over the whole block and leaves out where the clock
  buffers and registers cluster.
