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

## Status

Release 1.2 is commit c73f39e, tagged `v1.2`. It spends less
power than release 1.1 on the same outline and pins, so it drops into the
SoC floorplan in place of release 1.1. At full load the standard cells with
the clock network take 32.422 mW against 37.284 mW, and the whole block
53.026 mW against 57.887 mW (views' power table, typical corner). The causes
were found by a breakdown of release 1.1's power by class of cell and by unit
(run record Where the power goes on release 1.1) and fixed where they arose
(run record Power recovery): the lanes' transposing arrays and row histories
are now written in place behind a clock gate per element or row, the clock
tree's leaves are sized to their load, the flow's hold margin follows its
correlation with sign-off, and the memories' tie cells are shared. The layout
is that of run `power-final`.

The whole sign-off run on run `power-final` (`make signoff` with
`--record` on commit 963572f) ended in `SIGNOFF PASS pierrot_fbd: 29
passed`, with sign-off's power figure at 39.93 mW against release 1.1's
44.04 mW. Its measurements then failed on one item, which stands in
`signoff/pending`: a long net of the clock tree moves by 0.245 of the supply
at the fast corner under crosstalk, against the specification's 0.2. Four
attempts to mend it in the ECO missed either the area target or sign-off's
hold (run record Power recovery).

From a fresh clone of the release commit, beside the locked limits, with an
empty build folder, `make signoff` with `--release` (run `release-1.2`)
rebuilt the layout of power-final and ended in `SIGNOFF PASS pierrot_fbd: 30
passed` with the lock and record checks on 2026-12-21. Every own measurement
passed but `make crosstalk`, the stricter antenna deck found no marker, the
lane proof passed (81 assertions), the final netlist was proved equal to the RTL
(EQUIVALENT), and the hand-off views were read back by `make views-check`
(806 items agree), which also holds their size and pins to release 1.1's. SoC
integration has not yet accepted them (run record Release 1.2).

Release 1.1 (commit 609661f, tag `v1.1`) and release 1.0 (commit c0a95b3, tag
`v1.0`) keep the layout of run `route-closure`. Release 1.0 was rebuilt byte
for byte from its tag for release 1.1; neither was rebuilt for release 1.2.

The reset reaches every clear pin through a planned tree, at most five
buffers deep, and the flow times and repairs at sign-off's RC corners
(design review rows DR-15 and DR-16). The clock gates sit at their
registers, the gated branches are balanced, and the memories have clock
trunks of their own.

What is open or was not checked:

- `make crosstalk` fails on one clock net, 0.245 of the supply against 0.2
  (`signoff/pending`); the reset and the other simulated clock nets pass.
- The register clock spread is 0.348 ns at the slow corner against the
  project's 0.25 ns target (0.243 ns on release 1.1, `signoff/pending`): the
  leaves sized to their load spread the arrivals. Sign-off's `clocks` check, which holds the
  port registers, passes (0.096 ns by the clock report).
- SoC integration has not yet accepted the views.
- The kit's extra DRC rules are not part of the sign-off run. On release
  1.1's GDS, `make drc-extra` found no marker (run record The kit's extra DRC
  rules); it was not run on release 1.2's. The density rules were not run,
  because the block carries no metal fill; the SoC fills over it, within the
  layers and keep-outs of the integration notes.
- Two mutants survive sign-off's testbench, each explained in the
  verification description. Three more are caught only by the clock gate
  probe, which reaches inside the block and so runs outside sign-off
  (`make bench-probe`); sign-off counts them as survivors. The third is new
  in release 1.2, whose changed RTL changed the draw of mutants; the
  testbench is locked and was not changed.
- Groups of clear-pin paths miss setup at the slow corner. The clear reaches
  every register that it clears before the capture edge at both corners, and
  X set into the lanes' data registers at that edge stays out of the ports,
  the memories and the other registers but the lanes' `coefficient_nonzero`
  flags, which are read only behind their valid bit (`make reset-timing`,
  `make reset-xinject`). For the lanes this is also proved on the RTL by
  induction for a reset of one cycle at any point of the traffic (`make
  lane-proof`); a longer reset is argued, not proved, and the other units
  rest on the simulation of one reset in mid-frame.
- Crosstalk is checked by simulation on twelve nets of the reset and clock
  trees; the other nets rest on the check's screening estimate, and sign-off
  has no noise check.
- The grid's current density is checked at DC against the kit's limits for
  105 C; no derating to 125 C, no AC or peak limits, no dynamic drop.
- The flow's own extraction reads long nets faster than sign-off's, and its
  port reference clock pin can differ from sign-off's by about 0.1 ns (run
  records Timing at sign-off's RC corners and Power recovery). The flow keeps a hold margin of
  0.02 ns, set from four layouts on which its worst hold lay at most 9 ps
  above sign-off's.
- The clock tree stage sizes the leaves on the global route's estimate, which
  missed one long leaf; the ECO sizes them again on extracted wires (run
  record Power recovery).
- Bits 31:0 of each lane's write port now leave a select, not a flop (design
  review row DR-20).
- Capture mode is not timed, and there are no test patterns.

## Targets and results

Figures of run `power-final`: the whole sign-off run and the measurements
made with it by `make signoff` on commit 963572f, repeated with the same
figures by the release run `release-1.2` on commit c73f39e, which also gave
the views, their read-back, the clock report and the equivalence proof.
Release 1.1's figures are in the release notes.

| target | limit | measured | source |
|---|---|---|---|
| clock | 8.695 ns (115 MHz), slow corner with 5% OCV | setup slack +0.444 ns | sign-off, `slack` |
| hold | slow and fast corners | hold slack +0.073 ns (fast corner) | sign-off, `slack` |
| scan shift mode | 40 ns | setup +26.19 ns, hold +0.073 ns | sign-off, `slack` |
| uncertainty | setup 0.26 ns, hold 0.05 ns | as stated in both SDC files | sign-off, `sdc` |
| port budgets | AXI 3.9 ns, output 3.5 ns, command 4.35 ns | met, port register skew 0.237 ns | sign-off, `sdc`, `clocks` |
| clock slew at registers | at most 150 ps at typical | 107.6 ps | sign-off, `clocks` |
| reset at the ports | the output budgets | +2.03 ns slow, +0.54 ns fast (hold) | `make reset-timing` |
| reset tree | at most 10 buffers to a clear pin | 5 | `make check-floorplan` |
| clock balance | registers and port registers within 0.25 ns, memories 0.5 +/- 0.15 ns ahead | registers 0.348 ns (target missed), port registers 0.096 ns, memories 0.50 ahead (fast corner 0.154 ns, 0.057 ns, 0.16 to 0.17 ns) | `make clock-report` |
| clear before the capture edge | every register that the reset clears | at least 5.819 ns slow, 7.345 ns fast | `make reset-timing` |
| X in the lanes' data registers at reset | no X at a port, a memory or another register | none but the listed flags, frame exact | `make reset-xinject` |
| lanes' data registers after a reset at any cycle | write ports of two lanes with free data registers agree | proved on the RTL by induction, for a reset one cycle long | `make lane-proof` |
| crosstalk on the reset and clock trees | below 0.2 of the supply | 0.245 on one clock net (failed, pending), reset nets below 0.2 | `make crosstalk` |
| grid current density | within the technology LEF's DC limits | 18.4% of the limit (Metal1 rail) | `make grid-em` |
| antennas, kit's stricter deck | no marker | 0 markers, 31 rules | `make antenna-strict` |
| throughput | at least 12,000 samples per 1,000 cycles | 12,521 | testbench `test=workload` |
| outline and pins | those of release 1.1, 2,405.28 x 1,209.60 um | equal, 380 pins | `make views-check` against the pin reference |
| starting utilization | 54% | 54.44% at the floorplan by its estimate, 54.22% placed, 55.6% routed | floorplan log, `make check-floorplan`, sign-off `placement` |
| static IR drop | at most 3% per rail | VDD 0.087%, VSS 0.081% at the SoC's feed points | sign-off `ir` |
| full-load power, standard cells and clock network | at most 33.5 mW (release 1.1: 37.284 mW) | 32.422 mW | `make power-breakdown`, views' power table |
| full-load power, whole block | at most release 1.1's 57.887 mW | 53.026 mW | views' power table |
| sign-off's power figure | below release 1.1's 44.04 mW | 39.93 mW | sign-off, `goals` |
| standard-cell area | at most release 1.1's 799,376 um2 | 798,276 um2 (1,388 hold buffers) | sign-off `placement` |
| idle power | at most 15% of full load | 5.0% | `make measure` |
| quarter-rate power | at most 40% of full load | 36.4% | `make measure` |
| gated flops | at least 90% | 99.1% | `make measure` |
| DRC, LVS | no marker | 0 markers, LVS clean | sign-off `drc`, `lvs` |
| coverage | 90% lines and branches | 100% and 100% | sign-off `coverage` |
| mutants | 85% of all, 70% of control | 86.7% and 95% | sign-off `mutants` |
| size | about 32,000 cells planned | 28,003 logic cells, 29,757 after synthesis, 38,318 placed | sign-off `size`, `placement` |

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
| `make measure-bad-inputs`, `make views-bad-inputs`, `make check-bad-inputs`, `make antenna-strict-bad-input` | feed each of the project's own checks a bad input, which must fail it |
| `make bench-probe` | the testbench under the clock gate probe |
| `make signoff` | everything from a clean checkout to GDS, the whole sign-off run with the stricter antenna deck beside it, the own measurements, the views and their read-back, the clock report and the final netlist's equivalence proof; `SIGNOFF_FLAGS=--release` applies the release bars |

`build/` holds every result and is never committed. `.ci/run` runs `make ci`.
