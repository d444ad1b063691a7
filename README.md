# Dormer-TWE

Dormer-TWE is the toboggan watershed segmentation engine of a machine-vision inspection SoC.
It takes 64x32-pixel regions of 8-bit gradients over an AXI4-Stream, points every pixel at its
lowest neighbour, resolves plateaus, follows pointer chains to their minima and streams each
pixel's direction, flags and 11-bit label to the blob DMA. Firmware programs it over AHB-Lite.
The block is implemented flat in IHP SG13G2 at 120 MHz with ten single-port SRAMs: two gradient
store buffers, four label banks and four walker stacks (`WALKERS` = 4). Revision B adds a
programmable noise threshold and is built from a patch in eco/ in the same outline and pins.

<img src="runs/r19-routed.png" width="480" alt="Routed revision A, run R19">

**Status: signed off, release 1.0.** Both revisions pass sign-off with its release bars (SIGNOFF
PASS) on the databases that `make signoff` built from a clean checkout in run R19 (commit
b52c231 for every stage that builds them; the release run at commit 2daefff, which only emptied
the pending list and added `make release`). The outline is fixed at 1,820.16 x 1,213.38 um, and
the RTL freeze admitted one change, the root gates of every clk_core register (specification,
section 18). Run R20 repeated `make signoff` from a clean checkout of commit 2daefff and gave
SIGNOFF PASS for both revisions with the same figures (`signoff: 7 passed, 0 failed`). Figures
come from R19.

## Targets and measured results

| Target (specification) | Revision A | Revision B | State |
|---|---|---|---|
| clk_core 120 MHz, slow corner, 5% OCV, 250 ps uncertainty | setup +0.038 ns | +0.059 ns | met |
| hclk 100 MHz | met | met | met |
| Hold at the slow, typical and fast corners, every mode | +0.040 ns | +0.051 ns | met |
| Scan shift at 50 MHz, eight balanced chains | 8 chains of 830 to 831, shift passes | 8 chains of 832 to 833, shift passes | met |
| clk_core insertion delay at most 3.0 ns, every corner | 2.168 ns slow, 1.383 typical, 0.952 fast | 2.406 ns slow, 1.533, 1.054 | met |
| clk_core skew at most 0.6 ns, every corner | 0.400 ns slow, 0.257 typical, 0.178 fast | 0.456 ns slow, 0.292, 0.199 | met |
| Region cycles at most 2,400 on the testbench images | 2,231 | 2,231 (delta 0) | met |
| Idle standard-cell power at most 15% of the workload's | 5.7% (2.484 of 43.936 mW) | 5.2% (2.285 of 43.794 mW) | met |
| Static IR drop at most 3% a rail, fed at the SoC's strap crossings | 0.051% | 0.059% | met |
| Utilization 53% at revision B, one 3:2 outline | 50.62% | 51.35% | met |
| Outline fixed at RTL freeze | 1,820.16 x 1,213.38 um, 2.209 mm² | same outline, pins identical (245 pins) | met |
| About 31,000 placed cells | 39,696 | 40,546 | recorded, over plan |
| Slew, capacitance and fanout | pass | pass | met |
| Clock slew at most 150 ps (typical), port register skew at most 0.5 ns | 108 ps; 0.457 ns | 104 ps; 0.126 ns | met |
| Crossings | pass | pass | met |
| DRC, LVS, routing, antennas | clean | clean | met |
| Equivalence, RTL match, structure, gate-level bench | pass | pass | met |
| Four-state simulation after reset | pass | pass | met |
| Coverage at least 90% of lines and branches | 99.0%, 98.8% | 99.0%, 98.8% | met |
| Mutants, 26 of 30 and 14 of 20 | 27 of 30, 18 of 20 | 27 of 30, 18 of 20 | met |
| Frozen pins, pin order and outline of revision B | n/a | 0 changes | met |
| SIGNOFF PASS with the release bars | SIGNOFF PASS | SIGNOFF PASS | met |

The clock figures come from the project's clock report on the final database, extracted with
the slow and fast capacitance scaled as sign-off scales it, over every clk_core sink, the SRAM
clock pins included. Sign-off's own clock_skew figure (0.778 ns in A) also spans the scan
modes, where the hclk registers run on clk_core behind the test clock multiplexer; sign-off
judges clock slew and port register skew, which pass.

## Repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog, one module per file; SRAMs, clock gates, the test clock mux and synchronizers behind wrappers |
| tb/ | the self-checking top-level testbench and the scan shift and four-state netlist benches |
| model/ | the Python reference model with the cycle estimate |
| tests/ | the generator of the test images and expected data (tests/cases/), the model check, unit benches and planted faults |
| constraints/ | the SDC for the modes func, scan_shift and scan_capture, and the flow's own mode |
| flow/ | synthesis, scan, floorplan, pins, power grid, clock tree, routed repair and hand-off scripts on OpenROAD-flow-scripts |
| eco/ | revision B as a patch to the RTL and the testbench |
| scripts/ | the project's own checks: floorplan, scan shift, four-state, utilization, clock tree, idle power, IR feed points, pin comparison and abstract check |
| signoff/ | the sign-off configurations of both revisions, their locked limits, the IR feed points and the pending list |
| doc/ | specification, interface, integration notes and design review (reStructuredText) |
| runs/ | the run table, a record of each run that decided something, and layout pictures |

## Tools

The project needs the `signoff` command (the sign-off of record; only SIGNOFF PASS is signed
off), OpenROAD with OpenROAD-flow-scripts and its ihp-sg13g2 platform, Yosys with its built-in
slang front end, Verilator 5, Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2
kit in `$PDK_ROOT`.

## Use

The test command is `make ci`. It runs the model check, `signoff run signoff/dormer.toml
--only lock,design,bench,coverage,mutants`, the flow through global placement with the
floorplan check, and `signoff run --early` on the placed database, and ends with a line
`ci: N passed, N failed`.

`make signoff` builds both revisions from synthesis to GDS side by side (build/flow and
build/flow-revb), runs `signoff run` on each, the project's own checks on each final database
(`scan-shift`, `four-state`, `utilization`, `clock-report`, `idle-power`), the hand-off views
of both (`handoff`, with the abstract check `abstract-check`) and the pin comparison
(`pin-compare`), and ends with a line
`signoff: N passed, N failed`. It took 2 hours 34 minutes on 15 cores in R19.
`make release` then runs sign-off of both revisions with the release bars on the same
databases; under those bars no item may stand in the pending list.

Other targets: `make synth floorplan place cts grt route eco final` for one revision's flow
(`FLOW_WORK=build/flow-revb RTL_DIR=$PWD/build/revb/src/rtl` after `make revb-sources` for
revision B), `make revb-function` and `make revb-area`, `make ir-sources`, `make
timing-report`, `make mode-timing`, `make layout-image`, `make model-check`, `make
signoff-function` and `make signoff-early`.

## Release

Release 1.0 consists of both revisions as built by `make signoff` from commit 2daefff, whose
stages up to the routed databases are those of commit b52c231 (run R19). `make release` ran
`signoff run signoff/dormer.toml --release` and its revision B counterpart on R19's databases,
and both ended in SIGNOFF PASS (runs/r19-signoff-and-release.rst). The hand-off views of both
revisions (GDS, LEF abstract, netlist, SPEF and Liberty at three corners, SDC of each mode) are
built by `make signoff` into build/handoff and build/handoff-revb and are not committed; the
integration notes describe them.

## Open items

Nothing stands in signoff/pending. The following weaknesses remain.

- The root gates' enables are not observable in scan test (design review, G4).
- The region-cycle check of the bench compares with figures recorded from the present RTL.
- The planned 31,000 placed cells are exceeded; the specification records the measured counts.
- The routed repair's repair_design put a sg13g2_buf_8 on the clk_core input net, ahead of the
  clock tree's root buffer.
- Five mutants survive in each revision: an unreachable FIFO entry bit (21), the bank gate's
  test enable (27, 28), a constant in the sequencer's clear state (102) and the record FIFO's
  push (103).
- The project's clock report reads clk_core arrivals 0.2 to 0.5 ns below the clock arcs of the
  hand-off timing models and sign-off's own arrivals, most at the slow corner. Taken from the
  model arcs, revision B's slow insertion would be 2.908 ns and the skew at most 0.496 ns, still
  within the limits. The cause is not found; the via resistance of the extraction is ruled out.
- The repair loop extracts with the via resistance stored in the flow's databases (2 ohms a
  cut on Via1 to Via4, against the kit's 20); its verdicts agreed with sign-off's in R17 to R19.
- The least clock margins are the hclk port register skew of revision A (0.457 ns against
  0.5 ns) and revision B's clk_core port register skew in the scan modes (0.586 ns against
  0.6 ns).
