# Pierrot-FBD

Pierrot-FBD is the compressed-reference output formatter of a 130-nm automotive
cockpit video SoC. It reads frames that the video decoder keeps in DRAM as
fixed-rate 16x4-sample tiles of 32 bytes, decodes them in three lanes
(coefficient unpack, dequantization, inverse 4x4 Hadamard transform,
prediction and reconstruction), and sends raster lines to the cluster and
center-stack display pipelines on a 128-bit AXI4-Stream output, up to
1920x720 at 60 Hz each. It is hardened on IHP SG13G2 as one flat macro,
`pierrot_fbd`, with one clock at 115 MHz and six SRAMs.

![Routed layout](doc/layout.png)

The clock network's routes, every other net hidden, are drawn in [doc/clock_routes.png](doc/clock_routes.png) (`make clock-picture`, run `clock-long`).

## Status

Release 1.3 lays out the clock network of release 1.2 again on the same
outline, pins and RTL, so it drops into the SoC floorplan in place of
release 1.2. Release 1.2 had given back two of the project's own targets: a
long clock net failed the crosstalk check, and the register clock spread was
0.348 ns against 0.25 ns. Their causes were traced on release 1.2's own
databases (run record Clock network causes on release 1.2) and fixed in the
clock tree stage and the ECO (run record Clock network on release 1.3): the
clock nets above the leaves and every clock net that spans more than 600 um
are routed at twice the spacing, the long ones with a sixteen-drive driver,
the branch balance and the leaf sizing keep the arrivals together, and the
ECO leaves the clock network in place and repairs hold once more on the
extraction of its own routes. The layout is that of run `clock-long`.

The whole sign-off run on run `clock-long` (`make signoff` with `--record` on
commit 0b7cd7d) ended in `SIGNOFF PASS pierrot_fbd: 29 passed`, with
sign-off's power figure at 40.23 mW, setup slack +0.762 ns and hold slack
+0.090 ns. Every own measurement passed with it: `make crosstalk` (worst
0.153 of the supply, a reset net), `make clock-report` (register spread
0.215 ns, memories 0.546 to 0.557 ns ahead), the stricter antenna deck (no
marker), the lane proof, the views' read-back (806 items agree, with release
1.1's size and pins) and the final netlist's equivalence proof. At full load
the standard cells with the clock network take 32.793 mW (release 1.2:
32.422 mW) and the whole block 53.397 mW. The standard-cell area is 800,341
um2, 965 um2 over the target of release 1.1's, and stays open in
`signoff/pending`.

Release 1.3 is commit b0f0800, tagged `v1.3`. From a fresh clone of it,
beside the locked limits, with an empty build folder, `make signoff` with
`--release` (run `release-1.3`) rebuilt the layout of clock-long byte for
byte and ended in `SIGNOFF PASS pierrot_fbd: 30 passed` with the lock and
record checks on 2026-12-21, and `make signoff` exited 0: every own
measurement passed, the views were read back (806 items agree) and the final
netlist was proved equal to the RTL. SoC integration has not yet accepted
them (run record Release 1.3). The kit's extra DRC rules (`make drc-extra`)
found no marker on the same GDS. The flow scripts on main were restructured
after the release (commit bc34c9a) and rebuild the same layout byte for byte.

Release 1.2 (commit c73f39e, tag `v1.2`) keeps the layout of run
`power-final`, and was rebuilt from its tag in this release's session with
its netlists, DEF and views equal to its release run (run record Release
1.3). Release 1.1 (commit 609661f, tag `v1.1`) and release 1.0 (commit
c0a95b3, tag `v1.0`) keep the layout of run `route-closure`.

The reset reaches every clear pin through a planned tree, at most five
buffers deep, and the flow times and repairs at sign-off's RC corners
(design review rows DR-15 and DR-16). The clock gates sit at their
registers, the gated branches and the registers beside inner gates are
balanced, the memories have clock trunks of their own, and the clock nets are
routed with room against crosstalk (design review rows DR-22 and DR-23).

What is open or was not checked:

- The standard-cell area is 800,341 um2 against the target of 799,376 um2
  (`signoff/pending`). The repair after the tree, on placement estimates,
  puts delay cells at 155 input ports where release 1.2 had 30, though the
  routed block has 0.113 ns of input hold, and 297 hold buffers (2,156 um2)
  stand before the output ports against 32 on release 1.2, because the
  flow's timer checks output hold against the port reference's late arrival
  where sign-off takes the early one. Three attempts at the clock network
  missed the target; timing the flow's output hold as sign-off does is the
  next step (run record Clock network on release 1.3).
- SoC integration has not yet accepted the views.
- The kit's extra DRC rules are not part of the sign-off run; `make
  drc-extra` ran them on release 1.3's GDS and found no marker (run record
  Release 1.3). The density rules were not run, because the block carries no
  metal fill; the SoC fills over it, within the layers and keep-outs of the
  integration notes.
- Two mutants survive sign-off's testbench, each explained in the
  verification description. Three more are caught only by the clock gate
  probe, which reaches inside the block and so runs outside sign-off
  (`make bench-probe`); sign-off counts them as survivors. The testbench is
  locked and was not changed.
- Groups of clear-pin paths miss setup at the slow corner. The clear reaches
  every register that it clears before the capture edge at both corners, and
  X set into the lanes' data registers at that edge stays out of the ports,
  the memories and the other registers but the lanes' `coefficient_nonzero`
  flags, which are read only behind their valid bit (`make reset-timing`,
  `make reset-xinject`). For the lanes this is also proved on the RTL by
  induction for a reset of one cycle at any point of the traffic (`make
  lane-proof`); a longer reset is argued, not proved, and the other units
  rest on the simulation of one reset in mid-frame.
- Crosstalk is checked by simulation on 24 nets of the reset and clock
  trees, every net whose screening estimate passes the limit among them; the
  other nets rest on that estimate, and sign-off has no noise check. The
  bound of 600 um on a clock net's span rests on the runs of the clock
  network record, not on a simulation of nets of that length, and is judged
  on the pins' span: a leaf net whose pins span 225 um is routed 1,019 um
  round a memory without the rule, and passes at 0.149 of the supply.
- The grid's current density is checked at DC against the kit's limits for
  105 C; no derating to 125 C, no AC or peak limits, no dynamic drop.
- The flow's own extraction reads long nets faster than sign-off's, and its
  timer takes the port reference's late arrival on output hold where
  sign-off takes the early one (run record Clock network causes on release
  1.2). The flow keeps a hold margin of 0.02 ns, set from four layouts on
  which its worst hold lay at most 9 ps above sign-off's; on `clock-long` the
  flow's last hold repair read +0.113 ns into the input ports and sign-off's
  worst hold is +0.090 ns.
- The clock tree stage sizes the leaves on the global route's estimate, with
  22 ps of room for extraction; the ECO would enlarge a leaf over 0.18 ns,
  and on `clock-long` found none.
- Bits 31:0 of each lane's write port leave a select, not a flop (design
  review row DR-20).
- Capture mode is not timed, and there are no test patterns.

## Targets and results

Figures of run `clock-long`: the whole sign-off run and the measurements,
views, view read-back, clock report and equivalence proof made with it by
`make signoff` with `--record` on commit 0b7cd7d. Earlier releases' figures
are in the release notes.

| target | limit | measured | source |
|---|---|---|---|
| clock | 8.695 ns (115 MHz), slow corner with 5% OCV | setup slack +0.762 ns | sign-off, `slack` |
| hold | slow and fast corners | hold slack +0.090 ns (fast corner) | sign-off, `slack` |
| scan shift mode | 40 ns | setup +26.20 ns, hold +0.090 ns | sign-off, `slack` |
| uncertainty | setup 0.26 ns, hold 0.05 ns | as stated in both SDC files | sign-off, `sdc` |
| port budgets | AXI 3.9 ns, output 3.5 ns, command 4.35 ns | met, port register skew 0.051 ns in `func`, 0.114 ns in `shift` | sign-off, `sdc`, `clocks` |
| clock slew at registers | at most 150 ps at typical | 112.7 ps | sign-off, `clocks` |
| reset at the ports | the output budgets | +2.039 ns slow, +0.659 ns fast (hold) | `make reset-timing` |
| reset tree | at most 10 buffers to a clear pin | 5 | `make check-floorplan` |
| clock balance | registers and port registers within 0.25 ns, memories 0.5 +/- 0.15 ns ahead | registers 0.215 ns, port registers 0.128 ns, memories 0.546 to 0.557 ns ahead (fast corner 0.093 ns, 0.058 ns, 0.190 to 0.198 ns) | `make clock-report` |
| clear before the capture edge | every register that the reset clears | at least 5.786 ns slow, 7.313 ns fast | `make reset-timing` |
| X in the lanes' data registers at reset | no X at a port, a memory or another register | none but the listed flags, frame exact | `make reset-xinject` |
| lanes' data registers after a reset at any cycle | write ports of two lanes with free data registers agree | proved on the RTL by induction, for a reset one cycle long | `make lane-proof` |
| crosstalk on the reset and clock trees | below 0.2 of the supply at both corners | 0.153 on a reset net, 0.149 on a clock net, 24 nets simulated | `make crosstalk` |
| grid current density | within the technology LEF's DC limits | 17.6% of the limit (Metal1 rail) | `make grid-em` |
| antennas, kit's stricter deck | no marker | 0 markers, 31 rules | `make antenna-strict` |
| throughput | at least 12,000 samples per 1,000 cycles | 12,521 | testbench `test=workload` |
| outline and pins | those of release 1.1, 2,405.28 x 1,209.60 um | equal, 380 pins | `make views-check` against the pin reference |
| starting utilization | 54% | 54.44% at the floorplan by its estimate, 54.22% placed, 55.7% routed | floorplan log, `make check-floorplan`, sign-off `placement` |
| static IR drop | at most 3% per rail | VDD 0.075%, VSS 0.088% at the SoC's feed points | sign-off `ir` |
| full-load power, standard cells and clock network | at most 33.5 mW | 32.793 mW (release 1.2: 32.422 mW) | `make power-breakdown`, views' power table |
| full-load power, whole block | at most release 1.1's 57.887 mW | 53.397 mW | views' power table |
| sign-off's power figure | below 44.0 mW | 40.23 mW | sign-off, `goals` |
| standard-cell area | at most release 1.1's 799,376 um2 | 800,341 um2 (target missed, pending; 1,315 hold buffers) | sign-off `placement` |
| idle power | at most 15% of full load | 5.1% | `make measure` |
| quarter-rate power | at most 40% of full load | 36.7% | `make measure` |
| gated flops | at least 90% | 99.1% | `make measure` |
| DRC, LVS | no marker | 0 markers, LVS clean | sign-off `drc`, `lvs` |
| coverage | 90% lines and branches | 100% and 100% | sign-off `coverage` |
| mutants | 85% of all, 70% of control | 86.7% and 95% | sign-off `mutants` |
| size | about 32,000 cells planned | 28,003 logic cells, 29,757 after synthesis, 38,253 placed | sign-off `size`, `placement` |

## Documents

- [Specification](doc/spec.rst): formats, decoding rules, units, memories,
  slot schedule, internal interfaces, reset, clocking, budgets, floorplan and
  power.
- [Interface description](doc/interface.rst): ports, command set, outcomes
  where requests meet.
- [Integration notes](doc/integration.rst): views, pins, clock and reset
  requirements, supply and feed points, layers, fill, scan, power.
- [Design review](doc/design_review.rst): faults found in the plan, their
  fixes and the tests or runs that cover them.
- [Verification](doc/verification.rst): reference model, testbench runs,
  coverage and mutants.
- [Run records](runs/): one table of the layout runs and a record of each run
  that decided something.
- [Release notes](doc/release_notes.rst): what each release contains and
  changes, and what remains open.
- [Tools](tools/README.rst): the tools, their versions and which one runs
  each step.

## Building and testing

The project needs the machine's installed tools: synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
Verilator, OpenROAD, KLayout, ngspice with the kit's compiled device models, the IHP SG13G2 kit in `$PDK_ROOT`, and the
`signoff` command, which is the project's sign-off. Only its verdict SIGNOFF
PASS counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, unit benches, the testbench with its mutants in sign-off, the flow through placement with its constraint, floorplan and scan checks, equivalence of the placed netlist, the early sign-off, and the stricter antenna deck on a drawn bad input |
| `make place` | synthesis and layout through placement and scan stitching |
| `make gds` | the routed block, its extracted parasitics, its GDS and picture |
| `make views` | hand-off views: GDS, LEF, Liberty models, netlist, SPEF at both corners, an SDC per mode and the power table |
| `make views-check` | reads the views back as integration would and compares them with the layout, sign-off, and the pins and size of release 1.1 |
| `make measure` | the project's own measurements: power ratios, the power breakdown by class, unit and memory access, gated-flop share, scan shift, unknowns after reset, IR feed points, the reset at the ports and through the clear pins, X injection at reset, the formal proof of the lanes' data registers, crosstalk on the reset and clock trees, the grid's current density |
| `make antenna-strict` | the kit's antenna deck made stricter, on the final GDS (about 15 minutes on four threads; also run by `make signoff`) |
| `make drc-extra` | sign-off's DRC check with the kit's extra rules, on the final GDS (about an hour) |
| `make clock-report` | clock arrivals by group and the memories' lead on the routed block, at the slow and the fast corner |
| `make clock-picture` | the clock network's routes on the final layout, every other net hidden |
| `make measure-bad-inputs`, `make views-bad-inputs`, `make check-bad-inputs`, `make antenna-strict-bad-input` | feed each of the project's own checks a bad input, which must fail it |
| `make bench-probe` | the testbench under the clock gate probe |
| `make signoff` | everything from a clean checkout to GDS, the whole sign-off run with the stricter antenna deck beside it, the own measurements, the views and their read-back, the clock report and the final netlist's equivalence proof; `SIGNOFF_FLAGS=--release` applies the release bars |

`build/` holds every result and is never committed. `.ci/run` runs `make ci`.
