# Dormer-TWE

Dormer-TWE is the toboggan watershed segmentation engine of a machine-vision inspection SoC.
It takes 64x32-pixel regions of 8-bit gradients over an AXI4-Stream, points every pixel at its
lowest neighbour, resolves plateaus, follows pointer chains to their minima and streams each
pixel's direction, flags and 11-bit label to the blob DMA. Firmware programs it over AHB-Lite.
The block is implemented flat in IHP SG13G2 at 120 MHz with ten single-port SRAMs: two gradient
store buffers, four label banks and four walker stacks (`WALKERS` = 4).

<img src="runs/r09-routed.png" width="480" alt="Routed revision A, run R09">

**Status: not signed off.** Revision A is routed at full size with no router or antenna
violation, and its first sign-off run (R09) passes 21 checks and fails slack, electrical,
gatesim and DRC; revision B is not yet built. The figures below come from commit daa62d9 (RTL)
and commit e158b4b (flow), in the runs named.

## Targets and measured results

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| clk_core 120 MHz, slow corner, 5% OCV, 250 ps uncertainty | sign-off setup -0.659 ns (14 endpoints); -0.124 ns at global route | R09, R06 | missed |
| hclk 100 MHz | no failing endpoint | R06 | open (flow estimate) |
| Hold at the fast and slow corners, 50 ps uncertainty | sign-off hold -0.273 ns slow, -0.227 ns fast, at the store buffers' data inputs | R09 | missed |
| Scan capture mode (setup and hold, both domains on clk_core) | setup +4.015 ns, crossing receivers hold +0.13 ns or more | R07 | open (flow estimate) |
| clk_core insertion delay at most 3.0 ns | 2.66 to 3.81 ns | R06 | missed |
| clk_core skew at most 0.6 ns | 1.15 ns | R06 | missed |
| Region cycles at most 2,400 on the testbench images | 2,231 (bench), 2,158 (model) | R05 | met on RTL |
| About 31,000 placed cells | 35,487 placed, 38,376 at global route | R06 | recorded |
| Utilization 53% at revision B (revision A near 49%) | 48.2% revision A at global route | R06 | revision B not built |
| Eight balanced scan chains | 6,638 flip-flops in chains of 829 and 830 | R06 | met |
| Pin edges and routing layers | held by the floorplan check in CI | R06 | met |
| Idle standard-cell power at most 15% of the workload's | not measured | | open |
| Static IR drop, fed over the TopMetal1 pins | signoff ir passes | R09 | open (not yet fed at the SoC's strap crossings) |
| LVS | pass, the kit's SRAMs as black boxes | R09 | met |
| DRC | 604 M1.b and 8 NW.b1 markers where the macros of each pair abut; extra rules not finished | R09 | missed |
| SIGNOFF PASS | not reached | R09 | open |

## Repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog, one module per file; SRAMs, clock gates, the test clock mux and synchronizers behind wrappers |
| tb/ | the self-checking top-level testbench and its pending list |
| model/ | the Python reference model with the cycle estimate |
| tests/ | the generator of the test images and expected data (tests/cases/), the model check and unit benches |
| constraints/ | the SDC for the modes func, scan_shift and scan_capture |
| flow/ | synthesis, scan, floorplan, power grid, placement, clock tree and routing settings and scripts on OpenROAD-flow-scripts |
| signoff/ | the sign-off configuration, its locked limits and the pending list |
| doc/ | specification, interface and design review (reStructuredText) |
| runs/ | the run table and a record of each run that decided something |

## Tools

The project needs the `signoff` command (the sign-off of record; only SIGNOFF PASS is signed
off), OpenROAD with OpenROAD-flow-scripts and its ihp-sg13g2 platform, Yosys with its built-in
slang front end, Verilator 5, Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Use

The test command is `make ci`. It runs the model check, `signoff run signoff/dormer.toml
--only lock,design,bench,coverage,mutants`, the flow through global placement with the
floorplan check, and `signoff run --early` on the placed database, and ends with a line
`ci: N passed, N failed`.

Other targets: `make synth floorplan place cts route final` for the flow in build/flow,
`make timing-report STAGE=...` and `make layout-image STAGE=...` for a stage's report and
picture, `make model-check`, `make signoff-function` and `make signoff-early`.

## Open items

- Sign-off misses of R09: setup and hold (the SRAM inputs need hold buffers), clock-tree
  fanout over 8, slew on 17 pins, the test_mode bench run on both netlists, and DRC at the
  abutted macro pairs, which need a gap.
- Clock insertion and skew: the tree builder's delay chains behind the root clock gates give
  1.15 ns of skew.
- Hold at the label stream's outputs misses by 0.285 ns in the flow's estimate, because the
  readout's clock branch arrives early (R07).
- Idle power, IR drop, the scan shift simulation and the four-state reset simulation are not
  yet run.
- Mutants: 25 of 30 are caught, against 26 needed (listed in tb/pending with the survivors'
  reasons).
- Revision B (the noise threshold) is not yet written as a patch.
- The descent's RTL does not compile in Icarus, so the four-state simulation will run on the
  synthesized netlist.
