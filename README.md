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

The routed macro is signed off. On commit bde54cf, `make signoff` rebuilt
the layout (run `route-reset-global`) and the whole sign-off run ended in
`SIGNOFF PASS pierrot_fbd: 29 passed` on 2026-12-21, with the grid fed at
the SoC's feed points of the integration notes. Every measurement of the
project's own passed on the same layout, and the final netlist was proved
equal to the RTL. The previous layout of the same RTL (commit cc26ceb) was
also rebuilt byte for byte from a clean clone and signed off with the record
check; that rebuild was not repeated for `route-reset-global`. The hand-off
views are built by `make views` and have not yet been accepted by SoC
integration.

The RTL changed after the first freeze (commit 56dbe59): the reset
synchronizer now synchronizes the assertion of `rst_n` as well as its
release, and a frame start is rejected until geometry and bases have been
loaded since reset (commit e7d426a, design review rows DR-13 and DR-14). The
outline fixed at the first freeze was kept, since the change removed 178
cells. The output registers have a reset branch of their own, and the reset's
path through their clear pins to the ports is timed by `make reset-timing`,
which sign-off's timer does not cover (run record Reset assertion and frame
start after a reset of the block alone).

What is open or was not checked:

- The kit's extra DRC rules and its density rules were not run
  (`[decks] extra_rules = false`, as the command allows above 10,000 cells),
  and neither was the kit's stricter antenna deck.
- Four mutants survive the testbench; each is listed with its reason in the
  verification description, with the bench's other known weaknesses.
- The clock arrival at the registers spreads by 0.60 ns, and the memory clock
  pins lead the register mean by 0.51 to 1.04 ns against the planned 0.5 ns;
  sign-off passes with both, and neither was balanced by hand.
- The reset reaches the registers other than the output registers through a
  chain of buffers, which has only to meet recovery. The paths from a clear
  pin into the D pins of other registers are not timed.
- Global routing reports 249 tracks over the reduced via capacity, all with
  free tracks; detailed routing is clean.
- The locked limits plan 64,000 cells, where the requirements plan about
  32,000; the size check passes against either (26,815 logic cells).

## Targets and results

Figures from the whole sign-off run and the measurements named in the status
above (run record Reset assertion and frame start after a reset of the block
alone, section Synchronizer held from global placement).

| target | limit | measured | source |
|---|---|---|---|
| clock | 8.695 ns (115 MHz), slow corner with 5% OCV | setup slack +0.400 ns | sign-off, `slack` |
| hold | slow and fast corners | hold slack +0.131 ns (fast corner) | sign-off, `slack` |
| scan shift mode | 40 ns | setup +23.4 ns, hold +0.131 ns | sign-off, `slack` |
| uncertainty | setup 0.26 ns, hold 0.05 ns | as stated in both SDC files | sign-off, `sdc` |
| port budgets | AXI 3.9 ns, output 3.5 ns, command 4.35 ns | met, port skew 0.41 ns | sign-off, `sdc`, `clocks` |
| reset at the ports | the output budgets | +2.23 ns slow, +0.77 ns fast (hold) | `make reset-timing` |
| throughput | at least 12,000 samples per 1,000 cycles | 12,521 | testbench `test=workload` |
| starting utilization | 54% | 53.97% at the floorplan, 56.5% routed | floorplan log, sign-off `placement` |
| static IR drop | at most 3% per rail | VDD 0.073%, VSS 0.069% at the SoC's feed points | sign-off `ir` |
| idle power | at most 15% of full load | 3.5% | `make measure` |
| quarter-rate power | at most 40% of full load | 35.2% | `make measure` |
| gated flops | at least 90% | 99.1% (7,835 of 7,908 flops) | `make measure` |
| DRC, LVS | no marker | 0 markers, LVS clean | sign-off `drc`, `lvs` |
| coverage | 90% lines and branches | 100% and 100% | sign-off `coverage` |
| mutants | 85% of all, 70% of control | 90% and 95% | sign-off `mutants` |
| size | about 32,000 cells | 28,607 after synthesis, 40,287 placed | sign-off `size`, `placement` |

## Documents

- [Specification](doc/spec.rst): formats, decoding rules, units, memories,
  slot schedule, internal interfaces, reset, clocking, budgets, floorplan and
  power.
- [Interface description](doc/interface.rst): ports, command set, outcomes
  where requests meet, integration notes.
- [Design review](doc/design_review.rst): faults found in the plan, their
  fixes and the tests or runs that cover them.
- [Verification](doc/verification.rst): reference model, testbench runs,
  coverage and mutants.
- [Run records](runs/): one table of the layout runs and a record of each run
  that decided something.
- [Tools](tools/README.rst): the tools, their versions and which one runs
  each step.

## Building and testing

The project needs the machine's installed tools: synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
Verilator, OpenROAD, KLayout, the IHP SG13G2 kit in `$PDK_ROOT`, and the
`signoff` command, which is the project's sign-off. Only its verdict SIGNOFF
PASS counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, unit benches, the testbench with its mutants in sign-off, the flow through placement with its constraint, floorplan and scan checks, equivalence of the placed netlist, and the early sign-off |
| `make place` | synthesis and layout through placement and scan stitching |
| `make gds` | the routed block, its extracted parasitics, its GDS and picture |
| `make views` | hand-off views: GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF and SDC |
| `make measure` | the project's own measurements: power ratios, gated-flop share, scan shift, unknowns after reset, IR feed points, the reset at the ports |
| `make signoff` | everything from a clean checkout to GDS, the whole sign-off run, the own measurements and the final netlist's equivalence proof |

`build/` holds every result and is never committed. `.ci/run` runs `make ci`.
