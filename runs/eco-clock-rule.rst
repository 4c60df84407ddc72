ECO clock rule
==============

The ECO stage repairs the routed block on its extraction: limits and setup
after the tree's repairs, then hold on the extraction of its own routes. On
run ``spare-reset`` its repair moved clock cells, and nine nets above the
leaves were routed again; the ECO of release 1.3 had left the clock network
alone. Release 1.5 holds the clock network fixed through the ECO and fails
the stage on any change of it (specification, section Clock network and ECO
readiness).

Cause
-----

``make clock-network`` compares the clock cells and registers of the ECO's
result with those of the routed block before it. Run on ``spare-reset``'s
databases, it fails::

    FAIL clock_network: clock network: 13_eco: 108 changes of clock cells or registers

Nine clock buffers moved, and 99 registers, whose leaves were then routed
again. Both came from the repair's cell moves: setup repair moves cells for
shorter wires and off sagging rails, clock cells and registers among them.
The ECO fixed the clock cells only around its detailed placement, not during
the repair.

Rule
----

* Before its repairs, the ECO keeps every clock cell from the repairs
  (``dont_touch``) and fixes every clock cell and every register in place.
  Clock cells are the clock buffers and leaves, branch delays, clock gates,
  and the memory trunks, ladders and taps.
* Setup repair moves no cell from the clock tree stage on
  (``repair_after_tree`` in ``flow/scenes.tcl``).
* The ECO no longer sizes leaf buffers. The clock tree stage sizes them for
  the slew, and on ``clock-long`` and ``spare-reset`` the ECO had found none
  to change.
* After the repair, after the hold repair and at the end, the stage compares
  each clock cell's master, place, orientation and clock pin nets, and each
  register's place and clock net, with a snapshot taken before the repairs.
  Any difference is an error, and the stage stops. A clock gate's enable pins
  are data and are left out, since hold repair may buffer them.
* New cells take their room from plain fill. A decap cell that a new or moved
  cell would stand on is taken out and logged with its capacitance, and the
  total lost is printed.

Result
------

From the ECO's log on run ``spare-gated``, the layout of release 1.5::

    eco: 10096 clock cells and registers fixed
    eco: repair: 0 decap cells taken out, 0.00 fF of decoupling lost
    clock network: repair: 10096 clock cells and registers unchanged
    eco: repair: 39 new cells, 1176 nets routed again
    eco: repair: 4 antenna diodes added, wires of 19 nets changed by the antenna repair
    eco: hold: 0 decap cells taken out, 0.00 fF of decoupling lost
    clock network: hold: 10096 clock cells and registers unchanged
    eco: hold: 3 new cells, 22 nets routed again
    clock network: final: 10096 clock cells and registers unchanged
    eco: 0 missed checks, 0 limit violations, 0 router markers after
    eco: port reference u_lane[1].residual[15]$_DFF_P_/CLK, worst input hold 0.063 ns at the fast corner

The count takes in every clock buffer, delay buffer and clock gate, the 40
cluster gates among them, and every register, the spare flops among them. It
was 10,082 on run ``clock-final``, whose tree differs.

==========================================  ==============  ===============  ===============
ECO                                         spare-reset     clock-final      spare-gated
==========================================  ==============  ===============  ===============
new cells, repair / hold                    72 / 7          27 / 5           39 / 3
nets routed again, repair / hold            1,303 / 213     861 / 197        1,176 / 22
clock nets above the leaves routed again    9               0                0
antenna diodes added                        3               12               4
decap cells taken out                       0               0                0
worst input hold after, fast corner         0.026 ns        0.059 ns         0.063 ns
==========================================  ==============  ===============  ===============

On ``clock-final`` the twelve diodes stood on AXI read data and command
inputs, whose hold cells took fill farther from the fixed registers. The stricter antenna
deck judges the result in ``make signoff``.

``make clock-network`` on ``spare-gated`` passes, and fails on each of its
bad inputs, copies of the ECO's result edited before the comparison
(``tests/cases/clock_network``)::

    PASS clock_network: 10096 clock cells and registers of 13_eco as before it
    tests/cases/clock_network/buffer_moved.tcl: clock network: 13_eco: clock cell place changed: clkbuf_leaf_0_clk 1393440 574560 -> 1393920 574560
    tests/cases/clock_network/buffer_resized.tcl: clock network: 13_eco: clock cell master changed: clkbuf_2_0__f_clk sg13g2_buf_8 -> sg13g2_buf_16
    tests/cases/clock_network/register_moved.tcl: clock network: 13_eco: register place changed: u_axi_rd.address_upper\[10\]$_DFF_PP0_ 96480 11340 -> 96960 11340

Not checked
-----------

The ECO's new cells were not measured for their distance from the pins they
serve. The worst input hold and the count of hold cells (727 on
``spare-gated`` against 836 on ``spare-reset``) stand for it. No decap cell was taken out on either layout,
so the logging of the capacitance lost has run only with a count of zero.
