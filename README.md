# Dormer-TWE

Dormer-TWE is the toboggan watershed segmentation engine of a machine-vision inspection SoC.
It takes 64x32-pixel regions of 8-bit gradients over an AXI4-Stream, points every pixel at its
lowest neighbour, resolves plateaus, follows pointer chains to their minima and streams each
pixel's direction, flags and 11-bit label to the blob DMA. Firmware programs it over AHB-Lite.
The block is implemented flat in IHP SG13G2 at 120 MHz with ten single-port SRAMs: two gradient
store buffers, four label banks and four walker stacks (`WALKERS` = 4). Revision B adds a
programmable noise threshold and is built from a patch in eco/ in the same outline and pins.

<img src="runs/r14-routed.png" width="480" alt="Routed revision A, run R14">

**Status: not signed off.** RTL is frozen (commit daa62d9, revision B patch of commit 6521156)
and the outline is fixed at 1,820.16 x 1,213.38 um. `make signoff` ran once end to end from a
clean checkout of commit ad3190b (run R14); its misses are listed in signoff/pending and
below. Figures come from that run unless a row names another.

## Targets and measured results

| Target (specification) | Revision A | Revision B | Run | State |
|---|---|---|---|---|
| clk_core 120 MHz, slow corner, 5% OCV, 250 ps uncertainty | setup -1.270 ns (88 endpoints); -0.105 ns (2) after the sizing-only repair | -0.328 ns (5 endpoints) | R14, R15 | missed |
| hclk 100 MHz | met | met | R14 | met |
| Hold at the slow and fast corners, every mode | -0.048 ns, removal of hresetn in scan_capture at fast (6 endpoints) | +0.053 ns | R14 | missed (A) |
| Scan shift at 50 MHz, eight balanced chains | 8 chains of 829 to 830, shift passes | 8 chains of 831 to 832, shift passes | R14 | met |
| clk_core insertion delay at most 3.0 ns, every corner | 3.158 ns slow, 2.055 typical, 1.465 fast | 2.962 ns slow, 1.932 typical, 1.382 fast | R14 | missed (A) |
| clk_core skew at most 0.6 ns, every corner | 0.931 ns slow, 0.598 typical, 0.442 fast | 0.824 ns slow, 0.538, 0.419 | R14 | missed |
| Region cycles at most 2,400 on the testbench images | 2,231 | 2,231 (delta 0) | R14 | met |
| Idle standard-cell power at most 15% of the workload's | 19.5% (8.20 of 42.13 mW) | 17.9% (7.46 of 41.76 mW) | R14 | missed |
| Static IR drop at most 3% a rail, fed at the SoC's strap crossings | 0.075% | 0.080% | R14 | met |
| Utilization 53% at revision B, one 3:2 outline | 52.33% | 52.81% | R14 | met (derived, R12) |
| Outline fixed at RTL freeze | 1,820.16 x 1,213.38 um, 2.209 mm² | same outline, pins identical | R12, R14 | met |
| About 31,000 placed cells | 40,756 | 41,541 | R14 | recorded, over plan |
| Slew, capacitance and fanout | 7 slew misses at one enable net; SRAM input slew at typical | 8 slew misses at SRAM inputs | R14, R15 | missed |
| Clock slew at most 150 ps (typical) | 175 ps at 1 pin | 198 ps at 3 pins | R14 | missed |
| DRC, LVS, routing, antennas | clean | clean | R14 | met |
| Equivalence, RTL match, crossings, structure, gate-level bench | pass | pass | R14 | met |
| Four-state simulation after reset | 14 of 14 control outputs known | 14 of 14 | R14 | met |
| Coverage at least 90% of lines and branches | 99.0%, 98.6% | 99.0%, 98.6% | R14 | met |
| Mutants, 26 of 30 | 25 of 30 | 25 of 30 | R14 | missed |
| SIGNOFF PASS | SIGNOFF FAIL | SIGNOFF FAIL | R14 | open |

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
| scripts/ | the project's own checks: floorplan, scan shift, four-state, utilization, clock tree, idle power, IR feed points, pin comparison |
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
of both (`handoff`) and the pin comparison (`pin-compare`), and ends with a line
`signoff: N passed, N failed`. It took 2 hours 7 minutes on 15 cores in R14.

Other targets: `make synth floorplan place cts grt route eco final` for one revision's flow
(`FLOW_WORK=build/flow-revb RTL_DIR=$PWD/build/revb/src/rtl` after `make revb-sources` for
revision B), `make revb-function` and `make revb-area`, `make ir-sources`, `make
timing-report`, `make mode-timing`, `make layout-image`, `make model-check`, `make
signoff-function` and `make signoff-early`.

## Open items

Each miss below stands in signoff/pending with its figure.

- Setup at leaf clock-gate enables: the last gate of the enable logic drives the gate over a
  long net (154 fF), and the routed repair cannot buffer such a net without its parasitics.
  The flow has to keep enable nets short before routing.
- Removal of hresetn at the core crossing reset synchronizer in scan_capture at the fast corner
  (-0.048 ns), which the flow's mode does not time as a hold path.
- Clock skew at the slow corner: the bank SRAM clock pins and the sequencer on the ungated
  branch arrive latest, the loader behind its root gate earliest.
- Idle power: the registers that no root gate covers (bank read registers, crossbar tags, store
  capture registers) keep the upper tree running. Closing it needs an RTL change under a root
  gate, which the RTL freeze admits with this report as its reason.
- Slew at a few SRAM inputs at the typical corner, and clock slew at one to three leaf nets.
- Mutants: 25 of 30 caught in each revision against 26; the survivors change only latency,
  dispatch cycles or clock-gate power, rewrite a write-FIFO entry that is always emptied in the
  next cycle, or need a walk error, which no legal region raises.
- Revision B's figures are not yet recorded in runs/signoff.csv.
- The planned 31,000 placed cells are exceeded; the specification records the measured counts.
