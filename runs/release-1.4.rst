Release 1.4
===========

Release 1.4 keeps the outline, pins and RTL of release 1.3 and adds spare
cells in the base layers (run record Spare cells), decap cells placed before
detailed routing (run record Decoupling cells) and the flow's metal-only ECO
stage (run record Metal-only ECO trial). It recovers the standard-cell area
at the port hold repair (run record Area at the port hold repair). Its
layout is that of run ``spare-reset``, which the release run built again
from a fresh clone.

Layout runs
-----------

Every run went through the whole layout from the synthesized netlist of
release 1.3, which did not change, on eight threads. The runs table holds a
row for each.

=================  ==========================================================  ============================
run                change                                                      outcome
=================  ==========================================================  ============================
spare-ideal-edge   spares, output delays on the ideal clock edge, input hold   654 hold cells at the output
                   on routes, 400 pF of decap cells as a placeholder           ports; not taken
spare-reference    output delays keep the reference pin, moved by the          no hold cell at an output;
                   late-to-early gap and the reconvergence credit              tie nets named as their
                                                                               cells stopped sign-off's
                                                                               netlist reader
spare-decap        1.55 nF of decap cells from the sizing estimate             routed clean in 2 minutes
spare-ties         tie nets renamed                                            sign-off ``slack`` failed
                                                                               by 0.009 ns on two hold
                                                                               paths
spare-final        the ECO and final stage extract at the kit's cut            SIGNOFF PASS; ``make
                   resistances                                                 crosstalk`` failed on a
                                                                               reset net (0.211)
spare-reset        a reset net to clear pins whose pins span over 300 um       SIGNOFF PASS; the layout of
                   takes the spacing rule and an eight-drive driver            release 1.4
spare-drivers      the ECO gives a sixteen-drive driver to clock nets routed   sign-off ``electrical``
                   over 600 um                                                 failed on a memory read
                                                                               data net; not taken
=================  ==========================================================  ============================

Each of ``spare-ties`` and ``spare-final`` changed only what its
predecessor's sign-off run had shown. On ``spare-ties`` the capture clock of
the two failing paths passes a 1.6 mm clock net with 74 vias, which the
flow's extraction read at 857 ohms and sign-off's at 2,198 with the same
capacitance, because the platform's wire values in the database give each via
2 ohms where the kit gives 20 (run record Area at the port hold repair). On
``spare-final`` the reset net ``reset_tree_034224``, 740 um of wire from a
four-drive buffer to eight clear pins of ``u_raster.g_capture[1]``, coupled
0.211 of the supply into a clear pin at the fast corner. The placed stage now
gives the spacing rule and an eight-drive driver to the eight nets to clear
pins whose pins span more than 300 um.

Release run
-----------

Release 1.4 is commit 18e3f09. A fresh clone of it beside the locked limits,
with an empty build folder, ran ``signoff lock`` (``LOCK PASS``) and then
``make signoff SIGNOFF_FLAGS=--release VIEWS_RUN=release-1.4`` (run
``release-1.4``) from 04:05 UTC on 2026-12-22. The flow rebuilt the layout of
spare-reset byte for byte: the synthesized, placed and final netlists, the
placed and final DEF, the final SPEF at both corners and both pictures are
equal to those of spare-reset's build, and the GDS is equal by ``strmcmp``.
Sign-off, with the lock and record checks, ended::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        42 of 42 items passed, 264 s
    PASS  power        3 of 3 items passed, 716 s
    PASS  lvs          11 of 11 items passed, 1250 s
    PASS  drc          3 of 3 items passed, 1536 s
    PASS  ir           2 of 2 items passed, 1689 s
    PASS  mutants      2 of 2 items passed, 1750 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS pierrot_fbd: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal those recorded on spare-reset in ``runs/signoff.csv``:
setup +0.770 ns at the slow corner, hold +0.026 ns at the fast corner, power
39.98 mW, sign-off's cell area 812,840 um2, 12,521 samples per 1,000 cycles.

Every measurement that followed passed but the crosstalk check, as on
spare-reset::

    PASS antenna_strict: 31 rules, 0 markers on build/flow/14_final.gds
    PASS gated_share: 99.1% of flops behind clock gates, limit 90%
    PASS scan_shift: 8 chains, 7932 flops, 148 bits compared, 1009 shifts at 40 ns
    PASS power_ratio: idle 4.8% and quarter 36.4% of workload standard-cell power
    PASS power_breakdown: 32.552 mW in standard cells with the clock network, 53.156 mW in all
    PASS reset_timing: worst slack 2.006 ns at the slow corner (max), 167 ports; ... the clear is at
        every one of 5136 cleared registers at least 5.568 ns before edge E1 + 2
    PASS reset_timing: worst slack 0.654 ns at the fast corner (min), ... at least 7.129 ns
    PASS reset_xinject (netlist and RTL), PASS xprop (netlist and RTL), PASS ir_sources
    FAIL crosstalk: clknet_leaf_2__00530_, fast corner, victim high: 0.217 of the supply at
        u_lane[2].payload_high[99]$_DFF_P_/CLK, 3 of 8 receiving pins above 0.2
    FAIL crosstalk: clknet_0__00510_, fast corner, victim high: 0.248 of the supply at
        clkbuf_2_0__f__00510_/A, 2 of 5 receiving pins above 0.2
    PASS grid_em: every branch of VDD and VSS within its LEF limit, highest 11.91% on Metal1 (VSS)
    PASS lane_proof: 81 assertions proved by induction at depth 3 for every cycle after the reset, in 399 s
    PASS cell_area: 794,115.7 um2 of standard cells, spares, decap cells and fill apart, within the
        limit of 799,376 um2

The views were written and read back (``806 items agree``, ``PASS
views_check``), with the LEF's size and every pin equal to the pin reference
of release 1.1. The clock report gives, at the slow corner, a register spread
of 0.363 ns, port registers within 0.069 ns and the memories 0.415 to 0.507 ns
ahead of the register mean; at the fast corner 0.216 ns, 0.049 ns and 0.161
to 0.195 ns. The final netlist was proved equal to the RTL (``Verdict:
EQUIVALENT``). ``make signoff`` ended with exit 2 at 05:25 UTC, 79 minutes
after it started, on the crosstalk miss. The clone's work tree was unchanged
by the run.

The ``cell_area`` row of ``signoff/pending`` was removed after this run,
whose ``make cell-area`` measured it closed. The ``crosstalk`` and
``clock_spread`` rows stay.

After the release, commits 963b78d and fcce228 moved the span of a net's pins
into ``flow/common.tcl`` and merged both GDS recipes into one. The flow on
main at fcce228 rebuilt the layout of spare-reset from the synthesized
netlist: placed and final netlists, DEF, SPEF and pictures byte-equal, and
the GDS equal by ``strmcmp``.

Two commits between the record run and the release mended own checks that
counted the spare flops as faults: the views' read-back (f0e9990), which had
stopped the record run, and the floorplan check's scan chains (18e3f09),
which failed CI on e228d5e. ``.ci/run`` passed in a fresh clone of 18e3f09
with an empty HOME (exit 0).

Misses
------

The whole sign-off run of ``spare-reset`` (``make signoff`` with
``--record`` on commit df0e58a) ended in ``SIGNOFF PASS pierrot_fbd: 29
passed``, and every own measurement passed but one::

    FAIL crosstalk: clknet_leaf_2__00530_, fast corner, victim high: 0.217 of the supply at
        u_lane[2].payload_high[99]$_DFF_P_/CLK, 3 of 8 receiving pins above 0.2
    FAIL crosstalk: clknet_0__00510_, fast corner, victim high: 0.248 of the supply at
        clkbuf_2_0__f__00510_/A, 2 of 5 receiving pins above 0.2
    measurements failed: crosstalk

``clknet_0__00510_`` is a branch net routed 1.16 mm, 897 um of it on Metal5,
at twice the spacing from a sixteen-drive driver, and 71 fF of its coupling
is to other clock nets beside it. ``clknet_leaf_2__00530_`` is a leaf routed
653 um from an eight-drive driver, although its pins span less than the
600 um reach that would have given it a sixteen-drive one. The clock report
gives a register spread of 0.363 ns at the slow corner, against the
project's 0.25 ns::

    group              pins      min     mean      max     skew  (ns, slow corner, stage 14_final)
    memories              6    1.749    1.785    1.841    0.092
    port registers      339    2.223    2.249    2.292    0.069
    registers          7932    2.142    2.256    2.505    0.363

The latest registers (``u_tile_buf.pin_addr``, 2.505 ns) hang on leaves of
the tile buffer's branch, whose nets run over a millimetre with many vias.
The tree stage balances on estimates with the platform's 2 ohms a via, while
the extraction and sign-off take the kit's 20, so these branches come late.

Two attempts were made, each a layout run judged on the failing measurement
and sign-off's ``slack`` and ``electrical`` checks:

* ``spare-drivers``: the ECO gave a sixteen-drive driver to each clock net
  routed over 600 um (four nets). The leaf's driver was among them, but the
  branch net already had the strongest driver, and sign-off's ``electrical``
  check failed on a memory read data pin that the ECO's new routes loaded
  with 110.8 fF against 64.
* ``spare-vias``: every stage from the clock tree on estimated with the
  kit's via resistances. The spread came to 0.324 ns, and the standard-cell
  area to 801,279 um2, over its target.

Neither was taken. Both rows stand in ``signoff/pending``. The next steps are
a clock rule judged on the routed length with a repeater or wider spacing
for branch nets, and a tree stage that estimates with the kit's vias and
holds the area that the repairs then add.

Rebuild of release 1.3
----------------------

Release 1.3 was built again from commit b0f0800 in a clone of its own, with
``make gds`` and ``make views`` (run ``release-1.3-rebuild``), and compared
with the build of its release run:

=====================================  ==========================================
output                                 against the release run of release 1.3
=====================================  ==========================================
synthesized netlist                    byte-equal
placed netlist and DEF                 byte-equal
final netlist, DEF and SPEF            byte-equal
final GDS                              equal by ``strmcmp``
views: LEF, netlist, Liberty models,   byte-equal
SDC files
views: GDS                             equal by ``strmcmp``
views: SPEF at both corners            equal but for the ``*DATE`` line
views: power table                     equal but for the run name
=====================================  ==========================================
