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

The clock network's routes, every other net hidden, are drawn in [doc/clock_routes.png](doc/clock_routes.png) (`make clock-picture`), and the spare and decap cells over the placement in [doc/spares_decaps.png](doc/spares_decaps.png) (`make spare-picture`), both of run `spare-gated`, as is the layout above.

## Status

Release 1.6 keeps the layout of release 1.5, run `spare-gated`, byte for
byte, so it drops into the SoC floorplan in its place. Its RTL changes in
simulation alone: the raster's and the tile buffer's assertions pause from
the first scan shift edge until the next internal reset, so a scan test
entered in mid-frame no longer stops the simulation, and the synthesized
netlist is byte-equal to release 1.5's. The limits give the planned size of
32,000 cells that the requirements give, and the documents close gaps in the
command, read and rate rules (run record Release 1.6).

Release 1.6 is commit a34e1d3, and every figure below comes from its release
run `release-1.6`. From a fresh clone beside the locked limits, with an empty
build folder, `make signoff` with `--release` rebuilt the layout of
`spare-gated` byte for byte, with the GDS equal by `strmcmp`, and ended in
`SIGNOFF PASS pierrot_fbd: 30 passed` with the lock check, setup slack
+0.929 ns, hold slack +0.054 ns and sign-off's power figure at 40.69 mW.
Every own measurement passed, the views were read back (806 items agree),
the final netlist was proved equivalent to the changed RTL, `make signoff`
exited 0 and `signoff lock` passed after it. The register spread is
0.198 ns at the slow corner, the worst simulated net of `make crosstalk`
moves by 0.191 of the supply, the standard cells with the clock network take
33.354 mW at full load, and the standard-cell area is 793,074 um2 with
spares, decap cells and fill apart. `signoff/pending` is empty.

Every spare flop is clocked in the base masks behind its cluster's clock
gate, which a tie holds shut and the constraints time open, so a spare flop
goes into service in metal without a change of the clock network (run record
Spare flop clock). The metal-only ECO stage put cluster 17's spare flop into
service on this layout with a bank-1 sequence bit in `m_pix_tdata[120]`: 2
spares, 9 nets routed again and no clock net, no base-layer difference, the
changed netlist equivalent to the changed RTL, and sign-off's DRC, LVS,
slack, electrical and frozen checks passed. The trial ran on branch
`eco-trial-1.5g` of a working clone and was not released. The kit's extra
DRC rules ran on the GDS of `spare-gated` (`make drc-extra`, 862 rules) and
found no marker. `.ci/run` passed on commit a34e1d3 in a fresh clone with an
empty HOME, in 879 s.

| release | commit | layout run | release run |
|---|---|---|---|
| 1.6 | a34e1d3 | `spare-gated` | `release-1.6` |
| 1.5 | 07375d2 | `spare-gated` | `release-1.5` |
| 1.4 | 18e3f09 | `spare-reset` | `release-1.4` |
| 1.3 | b0f0800 | `clock-long` | `release-1.3` |
| 1.2 | c73f39e | `power-final` | `release-1.2` |
| 1.1 | 609661f | `route-closure` | `release-1.1` |
| 1.0 | c0a95b3 | `route-closure` | `release-1.0` |

A clone of the repository holds no tags, so releases are named by commit.

The reset reaches every clear pin through a planned tree, at most five
buffers deep, and the flow times and repairs at sign-off's RC corners
(design review rows DR-15 and DR-16). The clock gates sit at their
registers, the gated branches and the registers beside inner gates are
balanced, the memories have clock trunks of their own, and the clock nets are
routed with room against crosstalk (design review rows DR-22, DR-23 and DR-32
to DR-40).

What is open or was not checked:

- A used spare flop stays out of the scan chains, and its register is not
  covered by scan. The cluster's clock gate clocks its spare flops, so no
  spare clock gate is left for a change that needs one.
- The 40 cluster gates lie far apart, and the tree builder's leaves that
  reach them are long (up to 2,150 um routed); they take the wide rule and a
  sixteen-drive driver and pass the crosstalk check.
- The constraints time the cluster gates open, which they are not until a
  change ties their enables high. The spare flops behind them have no path
  but their clock, so this adds checks and removes none, but a timing of the
  block as it stands in silicon sees them unclocked, and the timer warns once
  a gate (section Spare cells of the integration notes).
- Of the three RTL assertions that now pause in scan shift, only the
  raster's write and read check was seen to fire in a mid-frame test entry
  before the pause. The other two never fired in any entry tried, so their
  pause rests on reasoning (verification description, Known weaknesses).
- The trial's branch was never merged, so its change list, changed RTL and
  cluster measure script are not in the repository and the trial cannot be
  repeated from it; the run record Spare flop trial describes them.
- In the trial, the base netlist's equivalence proof against the changed RTL
  ended without an answer rather than showing the difference, which only the
  trial's bench shows, and sign-off's bench fails on the changed RTL, whose
  reference model knows no sequence bit.
- The worst net of the crosstalk check, a reset net, is at 0.191 of the
  supply against 0.2.
- SoC integration has not yet accepted the views.
- The density
  rules were not run, because the block carries no metal fill; the SoC fills
  over it, within the layers and keep-outs of the integration notes.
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
- Crosstalk is checked by simulation on the reset and clock nets whose
  screening estimate is highest; the other nets rest on that estimate, and
  sign-off has no noise check.
- The grid's current density is checked at DC against the kit's limits for
  105 C; no derating to 125 C, no AC or peak limits, no dynamic drop.
- The decap cells' capacitance comes from ngspice on the kit's models at
  small signal; the resistance of their channels and of the grid between a
  decap and the cells it serves is not in the sizing.
- Bits 31:0 of each lane's write port leave a select, not a flop (design
  review row DR-20).
- Capture mode is not timed, and there are no test patterns.

## Targets and results

Figures of the release run `release-1.6` on commit a34e1d3, which rebuilt
the layout of run `spare-gated`: the whole sign-off run and the measurements,
views, view read-back, clock report and equivalence proof made with it by
`make signoff` with `--release`. Earlier releases' figures are in the release
notes.

| target | limit | measured | source |
|---|---|---|---|
| clock | 8.695 ns (115 MHz), slow corner with 5% OCV | setup slack +0.929 ns | sign-off, `slack` |
| hold | slow and fast corners | hold slack +0.054 ns (fast corner) | sign-off, `slack` |
| scan shift mode | 40 ns | setup +28.195 ns, recovery +26.296 ns, hold +0.054 ns | sign-off, `slack` |
| uncertainty | setup 0.26 ns, hold 0.05 ns | as stated in both SDC files | sign-off, `sdc` |
| port budgets | AXI 3.9 ns, output 3.5 ns, command 4.35 ns | met, port register skew 0.101 ns at the slow corner | sign-off, `sdc`, `clocks` |
| clock slew at registers | at most 150 ps at typical | 106.6 ps | sign-off, `clocks` |
| reset at the ports | the output budgets | +2.152 ns slow, +0.651 ns fast (hold) | `make reset-timing` |
| reset tree | at most 10 buffers to a clear pin | 5 | `make check-floorplan` |
| clock balance | registers and port registers within 0.25 ns, memories 0.5 +/- 0.15 ns ahead | registers 0.198 ns, port registers 0.129 ns, spare flops inside, memories 0.488 to 0.538 ns ahead, slow corner | `make clock-report` |
| clear before the capture edge | every register that the reset clears | at least 5.592 ns slow, 7.101 ns fast | `make reset-timing` |
| X in the lanes' data registers at reset | no X at a port, a memory or another register | none but the listed flags, frame exact | `make reset-xinject` |
| lanes' data registers after a reset at any cycle | write ports of two lanes with free data registers agree | proved on the RTL by induction, for a reset one cycle long | `make lane-proof` |
| crosstalk on the reset and clock trees | below 0.2 of the supply at both corners | 0.191 on reset net `reset_tree_234442`, 0.130 on the worst clock net | `make crosstalk` |
| clock network through the ECO | no clock cell or register moved or changed | 10,096 unchanged | `make clock-network` |
| grid current density | within the technology LEF's DC limits | 15.6% of the limit (Metal1 rail) | `make grid-em` |
| antennas, kit's stricter deck | no marker | 0 markers, 31 rules | `make antenna-strict` |
| throughput | at least 12,000 samples per 1,000 cycles | 12,521 | testbench `test=workload` |
| outline and pins | those of release 1.1, 2,405.28 x 1,209.60 um | equal, 380 pins; 806 items of the views' read-back agree | `make views-check` against the pin reference |
| static IR drop | at most 3% per rail | VDD 0.064%, VSS 0.056% at the SoC's feed points | sign-off `ir` |
| full-load power, standard cells and clock network | at most 33.5 mW, spares and decap cells in | 33.354 mW (release 1.4: 32.552 mW) | `make power-breakdown` |
| full-load power, whole block | at most release 1.1's 57.887 mW | 53.958 mW | `make power-breakdown` |
| sign-off's power figure | below 44.0 mW | 40.69 mW | sign-off, `goals` |
| standard-cell area | at most release 1.1's 799,376 um2, spares, decap cells and fill apart | 793,074 um2 (811,509 um2 with the spares, as sign-off counts it) | `make cell-area`, sign-off `placement` |
| spare cells | at least 1% of the logic cells, every register near a full cluster | 960 cells of logic and flops in 40 clusters (3.4%), every register within 339.4 um | placed stage |
| decap cells | the droop at the clock edge within 5% of the supply | 1.55 nF in 46,763 cells | fill stage |
| idle power | at most 15% of full load | 7.3% | `make measure` |
| quarter-rate power | at most 40% of full load | 38.0% | `make measure` |
| gated flops | at least 90% | 99.1%, and 99.1% with the 80 spare flops counted in | `make measure` |
| DRC, LVS | no marker | 0 markers, LVS clean | sign-off `drc`, `lvs` |
| coverage | 90% lines and branches | 100% and 100% | sign-off `coverage` |
| mutants | 85% of all, 70% of control | 86.7% and 95% | sign-off `mutants` |
| size | about 32,000 cells planned, so at most 48,000 logic cells | 28,003 logic cells, 29,757 after synthesis, 38,861 placed | sign-off `size`, `placement` |

## Documents

- [Specification](doc/spec.rst): formats, decoding rules, units, memories,
  slot schedule, internal interfaces, reset, clocking, budgets, floorplan and
  power.
- [Interface description](doc/interface.rst): ports, command set, outcomes
  where requests meet.
- [Integration notes](doc/integration.rst): views, pins, clock and reset
  requirements, supply and feed points, layers, fill, decoupling, scan,
  power, spare cells and metal-only changes.
- [Metal-only ECO](doc/metal_eco.rst): the stage that maps a change onto the
  spare cells, its change format, its refusals and its base-layer check.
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
| `make measure` | the project's own measurements: power ratios, the power breakdown by class, unit and memory access, gated-flop share, scan shift, unknowns after reset, IR feed points, the reset at the ports and through the clear pins, X injection at reset, the formal proof of the lanes' data registers, crosstalk on the reset and clock trees, the grid's current density, the standard-cell area with spares, decap cells and fill apart |
| `make antenna-strict` | the kit's antenna deck made stricter, on the final GDS (about 15 minutes on four threads; also run by `make signoff`) |
| `make drc-extra` | sign-off's DRC check with the kit's extra rules, on the final GDS (about an hour) |
| `make clock-report` | clock arrivals by group and the memories' lead on the routed block, at the slow and the fast corner |
| `make clock-picture` | the clock network's routes on the final layout, every other net hidden |
| `make spare-table`, `make spare-picture` | the integration notes' tables of the spare cells, and the map of the spare and decap cells, from the final DEF |
| `make metal-eco ECO_CHANGE=FILE` | the metal-only ECO stage on the final layout, with `make base-layers-check` for its XOR of the layers under Metal1; `make metal-eco-bad-inputs` and `make base-layers-bad-inputs` feed both bad inputs |
| `make measure-bad-inputs`, `make views-bad-inputs`, `make check-bad-inputs`, `make antenna-strict-bad-input` | feed each of the project's own checks a bad input, which must fail it |
| `make bench-probe` | the testbench under the clock gate probe |
| `make signoff` | everything from a clean checkout to GDS, the whole sign-off run with the stricter antenna deck beside it, the own measurements, the views and their read-back, the clock report and the final netlist's equivalence proof; `SIGNOFF_FLAGS=--release` applies the release bars |

`build/` holds every result and is never committed. `.ci/run` runs `make ci`.
