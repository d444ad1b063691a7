# Dormer-TWE

Dormer-TWE is the toboggan watershed segmentation engine of a machine-vision inspection SoC.
It takes 64x32-pixel regions of 8-bit gradients over an AXI4-Stream, points every pixel at its
lowest neighbour, resolves plateaus, follows pointer chains to their minima and streams each
pixel's direction, flags and 11-bit label to the blob DMA. Firmware programs it over AHB-Lite.
The block is implemented flat in IHP SG13G2 at 120 MHz with ten single-port SRAMs: two gradient
store buffers, four label banks and four walker stacks (`WALKERS` = 4). Revision B adds a
programmable noise threshold and is built from a patch in eco/ in the same outline and pins.

<img src="runs/r25-routed.png" width="480" alt="Routed revision A of release 1.1, run R25">

**Status: releases 1.0 and 1.1 signed off; release 1.2 not signed off.** Release 1.0 is
the release in the outline fixed at RTL freeze, 1,820.16 x 1,213.38 um, signed off by run R19
and repeated by R20 at commit 2daefff. Release 1.1 is a derivative in a smaller outline,
1,769.28 x 1,179.36 um, with shared tie cells and area recovery. Both revisions of release 1.1
pass sign-off with its release bars (SIGNOFF PASS) on the databases that `make signoff` built
from a clean checkout of commit 1571b03 in run R25. The table below gives release 1.1's
figures, from R25; release 1.0's are in runs/r19-signoff-and-release.rst, and
runs/r25-release-1.1.rst compares the two.

Release 1.2, on main, sizes the clock tree to its loads in a re-derived outline of 1,735.20 x
1,156.68 um and mends two faults of the RTL that release 1.1 carries: plateaus without an exit
were labeled in parts on low-noise images, and a reset of one clock domain reached the other
domain's logic between its clock edges. The RTL changes, their bench runs, CI of both
revisions and the documents are complete. Release 1.2 is not signed off: its build from a clean
checkout of commit 7bb855c (run R36) reached no final database. Revision B's routed loop stopped
on a path that only the flow's own mode has, which commit 3bdc361 bounds, and revision A's routed
clk_core latency, 3.121 ns at the slow corner, lies above the insertion limit of 3.0 ns. Main
no longer builds release 1.1; the section on releases names the commits that do.

## Targets and measured results, release 1.1

| Target (specification) | Revision A | Revision B | State |
|---|---|---|---|
| clk_core 120 MHz, slow corner, 5% OCV, 250 ps uncertainty | setup +0.082 ns | +0.056 ns | met |
| hclk 100 MHz | met | met | met |
| Hold at the slow, typical and fast corners, every mode | +0.051 ns | +0.051 ns | met |
| Scan shift at 50 MHz, eight balanced chains | 8 chains of 830 to 831, shift passes | 8 chains of 832 to 833, shift passes | met |
| clk_core insertion delay at most 3.0 ns, every corner, on the models' arcs | 2.606 ns slow, 1.677 typical, 1.138 fast | 2.737 ns slow, 1.767, 1.208 | met |
| clk_core skew at most 0.6 ns, every corner, on the models' arcs | 0.468 ns slow, 0.297 typical, 0.197 fast | 0.420 ns slow, 0.266, 0.181 | met |
| Region cycles at most 2,400 on the testbench images | 2,231 | 2,231 (delta 0) | met |
| Idle standard-cell power at most 15% of the workload's | 5.7% (2.479 of 43.420 mW) | 5.8% (2.585 of 44.567 mW) | met |
| Static IR drop at most 3% a rail, fed at the SoC's strap crossings | 0.053% | 0.059% | met |
| Utilization of revision B between 52.3% and 53.0%, one 3:2 outline | 51.99% | 52.87% | met |
| Die a 3:2 rectangle no larger than release 1.0's (2,208,546 um2) | 1,769.28 x 1,179.36 um, 2,086,618 um2 | same outline, pins identical (245 pins) | met |
| About 31,000 placed cells | 34,323 | 35,171 | recorded, over plan |
| Slew, capacitance and fanout | pass | pass | met |
| Clock slew at most 150 ps (typical), port register skew at most 0.5 ns (func) and 0.6 ns (scan modes) | 94 ps; 0.202 ns; 0.203 ns | 124 ps; 0.173 ns; 0.173 ns | met |
| Crossings | pass | pass | met |
| DRC, LVS, routing, antennas, parasitics | clean | clean | met |
| Equivalence, RTL match, structure, gate-level bench | pass | pass | met |
| Four-state simulation after reset | pass | pass | met |
| Coverage at least 90% of lines and branches | 99.0%, 98.8% | 99.0%, 98.8% | met |
| Mutants, 26 of 30 and 14 of 20 | 27 of 30, 18 of 20 | 27 of 30, 18 of 20 | met |
| Frozen pins, pin order and outline of revision B | n/a | 0 changes | met |
| SIGNOFF PASS with the release bars | SIGNOFF PASS | SIGNOFF PASS | met |

The clock figures are the project's clock report, which reads the clock tree path arcs of the
hand-off timing models at each corner (the larger of the two edges) and agrees with its own
timing of the final database within 0.005 ns. In the scan modes the hclk registers run on
clk_core behind the test clock multiplexer; the report records that spread without a limit,
0.468 ns in revision A and 0.648 ns in revision B at the slow corner.

## Release 1.2

Release 1.2 keeps the constraints of the sign-off modes and every target. It changes the RTL in
two places, adds two bench runs, and changes the clock tree, the repairs and the outline.

- The descent's pass limit is 1,024 with a ten-bit pass counter, a limit that no region reaches,
  because a shortest path of equal pixels holds at most two pixels of a quad (specification,
  section 5.3). With eight passes a serpentine corridor of 1,007 pixels was sent under five
  labels and a low-noise scene split plateaus of gradient 0 in three of 18 regions. The passes
  of any region end within 1,066,496 cycles; the slowest region known, the zigzag case, takes
  662 passes and 279,157 cycles in the reference model.
- Each half of the clock-domain crossings takes the two resets through a two-stage synchronizer
  without a clear on its own clock, so it enters as well as leaves reset at its own clock's
  edges (specification, section 9.1). A core reset no longer changes `s_ahb_hrdata`,
  `hreadyout`, `hresp` or `irq` between `hclk` edges, and `hresetn` no longer clears the core's
  copy of `CONTROL` between `clk_core` edges. `CORE_READY` falls at the second or third `hclk`
  edge of a core reset, and each reset must be low for at least 40 ns and three cycles of the
  slower clock. The held words of the crossings keep their value through a reset. The
  `reset-paths` check times the paths from the crossing reset synchronizers through the clear
  pins, which static timing leaves out.
- The bench adds the runs `plateaus` (the serpentine corridor and a low-noise scene of 18
  regions) and `reset_edges` (core resets at twelve instants of a read's data phase, every
  other one in its last 4.5 ns, and `hresetn` at eight instants of a `clk_core` cycle). Both
  fail on the RTL before the change. The checks of the former `revision` run now end the `ahb`
  run, so that the bench keeps sign-off's limit of twelve runs.
- The clock networks of both clocks, gated nets included, are traced from the ports and held
  out of every repair from placement on. Placement's repair and the clock tree stage hold every
  data net to 0.75 ns of slew (specification, section 12.7), against the kit's 2.5 ns.
- The tree builder builds with sg13g2_buf_8 and a sg13g2_buf_16 root. Each cluster buffer then
  takes the smallest clock buffer that keeps 100 ps of slew at the typical corner, and the
  tree builder's delay buffers take sg13g2_buf_8. When the tree's latest sink lies above the
  insertion limit of 3.0 ns, as in revision A, the delay buffers that the tree builder put
  ahead of leaf gates in the clk_core branches are taken out (runs R33 to R35). The balancing
  chains, early-sink buffers and test clock chain start from sg13g2_buf_2, and leaf gate
  clusters that span more than 600 um are cloned.
- No sink may stay above 2.90 ns at the tree stage, read with the flow's late derate of 1.05:
  the tree builder's delay buffers on the paths of later sinks come out one at a time (R37).
- Balancing chains stop at the tree's latest sink or at 2.90 ns, and are measured again once
  legalized, since the legalizer moved R36's chain buffers apart and its walker branches ended
  the stage up to 0.2 ns later than balanced. The early-sink step holds its reference latest
  sink, raises a buffer that overshoots it, takes out one still late as sg13g2_buf_16, and runs
  once more in test mode against the hclk registers, on the rising edge, as the clock report
  judges the scan modes. The stage measures every latency on both edges at three corners and
  stops on a sink more than 0.45 ns early (FLW 958) or a clk_core spread above 0.6 ns in func or
  on the rising edge in the scan modes (FLW 959).
- The flow's own mode bounds the bus inputs into the hclk registers over clk_core, and the scan
  inputs into them over hclk, by the tester's cycle. The routed loop reads every clock pin at the typical corner against 140 ps
  and buffers the far pins of a net over it, and buffers a macro driver's net over its limit at
  the driver pin. Scan chains end on clk_core flip-flops.
- Every extraction sets the kit's cut and via resistances. `make clock-inventory` lists every
  clock cell of both clocks by role with count, area, input capacitance and power on the idle
  check's windows. The clock report holds the scan modes' spread to 0.6 ns.
- The outline is 290 rows by 3,489 sites, 1,735.20 x 1,156.68 um (2,007,071 um2), derived from
  revision B's area at global route (R27); the feed points follow it.
- `make ci` checks revision B as well as revision A: it applies the patch and runs both
  revisions' function runs and early runs side by side.

The runs of release 1.2 with the RTL changes are recorded in runs/. R33, from 09ae183, showed
revision A's routed clk_core latency at 3.057 ns, and its routed database passed sign-off's
crossing check with the new crossing entries and the `reset-paths` check (worst slack +1.770 ns
at `s_ahb_hrdata[10]`). R34 and R35 were stopped at the clock tree stage while the rule on the
tree builder's delay buffers was narrowed to the clk_core branches and to trees above the
insertion limit. R36, from 7bb855c, built both revisions with every change up to the routed loop,
which reached no met verdict (runs/r36-release-1.2-with-rtl-changes.rst). The function runs of CI at commit
eb575d8 passed both revisions: the twelve bench runs, coverage of 98.6% of lines and 98.4% of
branches, and 26 of 30 and 18 of 20 mutants killed. The figures of release 1.2's clock tree and
outline before the RTL changes, from run R30, are in runs/r30-release-1.2.rst.

## Repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog, one module per file; SRAMs, clock gates, the test clock mux and synchronizers behind wrappers |
| tb/ | the self-checking top-level testbench and the scan shift and four-state netlist benches |
| model/ | the Python reference model with the cycle estimate |
| tests/ | the generator of the test images and expected data (tests/cases/), the model check, unit benches and planted faults |
| constraints/ | the SDC for the modes func, scan_shift and scan_capture, and the flow's own mode |
| flow/ | synthesis, scan, floorplan, pins, power grid, tie sharing, clock tree, area recovery, routed repair and hand-off scripts on OpenROAD-flow-scripts |
| eco/ | revision B as a patch to the RTL and the testbench |
| scripts/ | the project's own checks: floorplan, scan shift, four-state, utilization, clock tree, crossing reset paths, idle power, IR feed points and their check, pin comparison and abstract check, and the outline derivation |
| signoff/ | the sign-off configurations of both revisions, their locked limits, the IR feed points and the pending list |
| doc/ | specification, interface, integration notes and design review (reStructuredText) |
| runs/ | the run table, a record of each run that decided something, and layout pictures |

## Tools

The project needs the `signoff` command (the sign-off of record; only SIGNOFF PASS is signed
off), OpenROAD with OpenROAD-flow-scripts and its ihp-sg13g2 platform, Yosys with its built-in
slang front end, Verilator 5, Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2
kit in `$PDK_ROOT`.

## Use

The test command is `make ci`. It runs the model check and applies eco/revb.patch to a copy of
the sources (`revb-design`), which fails on an offset or fuzzy hunk as well as on a rejected one.
Four lanes then run side by side. For each revision one lane runs `signoff run --only
lock,design,bench,coverage,mutants` on its configuration (signoff/dormer.toml or
signoff/dormer_revb.toml), and the other runs the flow through global placement with the
floorplan check, followed by `signoff run --early` on the placed database. The run uses 12 cores,
set by CI_FLOW_CORES, CI_FUNCTION_CORES and CI_EARLY_CORES, ends with a line `ci: N passed, N
failed`, and took 14 minutes on 15 cores at commit fb1390a.

`make signoff` builds both revisions from synthesis to GDS side by side (build/flow and
build/flow-revb), checks the committed feed points against each final database's grid
(`ir-sources-check`) and runs `signoff run` on each, builds the hand-off views of both
(`handoff`, with the abstract check `abstract-check`), runs the project's own checks on each
final database (`scan-shift`, `four-state`, `utilization`, `clock-report` on the views' clock
arcs, `reset-paths` on the views' slow-corner parasitics, `idle-power`, `clock-inventory` on
the idle check's activity windows) and the pin
comparison (`pin-compare`), and ends with a line
`signoff: N passed, N failed`. The two revisions' views and own checks run side by side. It
took 3 hours 11 minutes on 15 cores in R25 and 2 hours 3 minutes in R30.
`make release` then runs sign-off of both revisions with the release bars on the same
databases; under those bars no item may stand in the pending list.

Other targets: `make synth floorplan place cts grt route eco final` for one revision's flow
(`FLOW_WORK=build/flow-revb RTL_DIR=$PWD/build/revb/src/rtl` after `make revb-sources` for
revision B), `make revb-function` and `make revb-area`, `make ir-sources` and `make
ir-sources-check`, `python3 scripts/outline.py`, `make
timing-report`, `make mode-timing`, `make layout-image`, `make model-check`, `make
signoff-function`, `make signoff-early`, `make signoff-function-b` and `make signoff-early-b`.

## Releases

| Release | Outline | Commit that builds it | Run | State |
|---|---|---|---|---|
| 1.0 | 1,820.16 x 1,213.38 um, 305 rows | 2daefff (tag release-1.0) | R19, repeated by R20 | SIGNOFF PASS in both revisions with the release bars |
| 1.1 | 1,769.28 x 1,179.36 um, 296 rows | 1571b03 | R25 (R21 trial, R22 to R24 on the way) | SIGNOFF PASS in both revisions with the release bars |
| 1.2 | 1,735.20 x 1,156.68 um, 290 rows | main from 7bb855c, not yet released | R26 to R31 for the clock tree, R33 to R35 for the RTL changes, R36 `make signoff` | not signed off; R36 reached no final database |

Release 1.0 consists of both revisions as built by `make signoff` from commit 2daefff, whose
stages up to the routed databases are those of commit b52c231 (run R19). `make release` ran
`signoff run signoff/dormer.toml --release` and its revision B counterpart on R19's databases,
and both ended in SIGNOFF PASS (runs/r19-signoff-and-release.rst). To build it again, check out
2daefff and run `make signoff` and then `make release`. The hand-off views of both revisions
(GDS, LEF abstract, netlist, SPEF and Liberty at three corners, SDC of each mode) are built by
`make signoff` into build/handoff and build/handoff-revb and are not committed; the
integration notes describe them.

Release 1.1 keeps the RTL, the testbench, the test cases and every target of release 1.0 and
changes the flow and the outline. It consists of both revisions as built by `make signoff` from
commit 1571b03 in run R25, and `make release` on those databases ended in SIGNOFF PASS for both
(runs/r25-release-1.1.rst). To build it again, check out 1571b03 (tag release-1.1) or fcfaf54,
the last commit before release 1.2's flow, and run `make signoff` and then `make release`; R26
rebuilt it from fcfaf54 with the same routed verdicts. It differs from release 1.0 as
follows.

- One tie cell serves up to eight nearby reset pins of flip-flops without a reset (the kit's
  fanout limit). Each revision's 5,920 or so tie cells become 741, and their area falls from
  about 43,000 to 5,378 um2 (runs R20 and R25).
- Every clock net, both ports' nets included, is held out of every repair after the clock
  tree, and every cell that drives a clock net keeps its size in the size recovery.
- Buffers that no longer do work are taken back after the clock tree (321 in revision A and 354
  in revision B in R25), and cell sizes at the end of global routing, before detailed routing.
- A chain of clock buffers ahead of the test clock multiplexer's clk_core input brings the hclk
  registers to the clk_core registers' mean arrival in the scan modes (seven buffers in
  revision A, four in revision B). Without it sign-off's port register skew of the scan modes
  read 0.645 ns against 0.6 ns (R23); with it 0.203 ns (R25).
- The routed repair loop ends only on a met verdict on its extracted input; reaching its limit
  of five rounds fails the stage (shown with a limit of one round in R21). Its setup repair
  removes no buffer, and it buffers drivers still over their slew or capacitance limit.
- The outline is the smallest 3:2 outline on whole rows whose projection for revision B stays
  at or below 53.0%: 296 rows by 3,560 sites. Macro places, pin places and the IR feed points
  follow from the outline by script, and `make signoff` and `make release` fail when the
  committed feed points differ from the final database's grid.
- The clock report judges the insertion and skew limits on the clock arcs of the hand-off
  timing models at every corner. On R20's databases it read release 1.0's insertion as 2.704 ns
  (A) and 2.936 ns (B) at the slow corner and the skew as 0.528 and 0.517 ns, within the limits
  (R21).
- Final databases, release 1.0 against 1.1 (R20 and R25): placed cells 39,696 and 40,546
  against 34,323 and 35,171; standard-cell area 783,982 and 795,212 um2 against 744,358 and
  756,959 um2; routed wire 4.7% and 3.5% longer in the denser core.

The runs on the way to release 1.1 are recorded in runs/: the trial of revision B in the new
outline (R21), a run stopped because the size recovery shrank clock cells (R22), revision A's
sign-off with two misses that commits 39cb1f6 and 1571b03 mend (R23), and the test clock chain
on revision A's placement (R24).

## Open items

Releases 1.0 and 1.1 are signed off and signoff/pending is empty. Release 1.2 is open.

- `make signoff RECORD=--record` and `make release` from commit 3bdc361 or later have not run.
  R36 left revision B's routed loop at -0.729 ns on `scan_in[7]` into an hclk register at the
  start of scan chain 7, timed only in the flow's own mode; with the bound of commit 3bdc361 its
  first routed input re-timed at +0.029 ns.
- Revision A's routed clk_core latency lies above the insertion limit: 3.121 ns at the slow
  corner at walker 3's stack SRAM and 85 sinks above 3.0 ns in R36, against 3.057 ns in R33.
  Taking out the tree builder's delay buffers ahead of leaf gates lowered the latest sink at the
  tree stage from 3.200 to 3.099 ns but not the routed one, since the balancing chains raise the
  walker branches to the tree stage's latest sink and routing adds more to those branches. The
  chains and the early-sink ceiling are to be held below the insertion limit less that growth,
  which has not been tried. Revision A's routed loop also reached no met verdict in five rounds,
  by 0.008 ns in the fifth.
- Revision B's scan-mode early-sink step buffers 1,002 clk_core sinks, because its hclk
  registers arrive later than the clk_core sinks in test mode, where the test clock chain cannot
  help. Its standard cells at global route, 716,947 um2, lie 6,985 um2 above R30's, near the
  utilization limit of 53%.
- The integration notes give release 1.2's outline, pins and supply stripes, and still give
  release 1.1's figures for the static drop, clock latency, scan chains, cell counts, views and
  sign-off results until release 1.2 is signed off.

The following weaknesses remain.

- No test reaches the pass limit: with 1,024 passes no region can, so the `PASS_LIMIT` bit and
  counter report only a fault, and the mutant that holds that event's synchronizer at 0
  survives. The bench's stall watchdog of 40,000 cycles without a beat would also stop a region
  of many passes, such as the zigzag case (279,157 cycles in the model), which the bench
  therefore does not stream (design review, V8).
- The bench runs the rated clocks only, so the minimum reset length at a slow clock (design
  review, V3) rests on simulations outside the bench, and the bench's crossing wait of 24 `hclk`
  cycles is looser than the bound of specification 9.2 at the rated clocks.
- On low-noise scenes a region takes 3,062 cycles on average (bench case low_noise), above the
  target of 2,400 on the testbench images and above the camera's 2,976; two walkers miss the
  target on the testbench images too (2,473 cycles).
- The root gates' enables are not observable in scan test (design review, G4).
- The region-cycle check of the bench compares with figures recorded from the present RTL.
- The planned 31,000 placed cells are exceeded; the specification records the measured counts.
- Six mutants survive in each revision (CI's function runs at commit eb575d8, 26 of 30 and 18
  of 20 killed, coverage 98.6% of lines and 98.4% of branches): an unreachable FIFO entry bit
  (22), the `PASS_LIMIT` event's synchronizer (23), the bank gate's test enable (27, 29), a
  constant in the sequencer's clear state (103) and the record FIFO's push (104).
- Releases 1.0 and 1.1 carry the two faults of the RTL that release 1.2 mends (design review,
  V1 and V2).
- The clock tree of release 1.1, 2,320 cells and 102,452 um2 in revision A, most of them
  sg13g2_buf_16, draws 24.1 of revision A's 43.4 mW of standard-cell power on the workload
  window (R26), which release 1.2 addresses.
- Revision B of release 1.1 spreads 0.648 ns in the scan modes at the slow corner, which the
  clock report of release 1.2 fails. Its latest sink, u_cdc_config.primed, lies behind three
  sg13g2_buf_8 repeaters (wire18734 to wire18736) that the clock tree stage put on its leaf
  gate's long branch; the placed database carries none (R26), so the earlier reading that
  placement's repair put them there was wrong.
- Revision B of release 1.1 leaves the least margins: clock slew 124 ps against 150 ps,
  utilization 52.87% against 53.0%, setup +0.056 ns.
- Every extraction of releases 1.0 and 1.1 already used the kit's via resistance from the via
  definitions; the 2 ohm a cut that the platform stores on the cut layers reach only the
  estimates before routing (R26).
- In release 1.0 the routed repair's repair_design put a sg13g2_buf_8 on the clk_core input
  net, ahead of the clock tree's root buffer, and its own clock report read 0.2 to 0.5 ns below
  the hand-off models' arcs; release 1.1 mends both. Release 1.0's least clock margins are the
  hclk port register skew of revision A (0.457 ns against 0.5 ns) and revision B's clk_core
  port register skew in the scan modes (0.586 ns against 0.6 ns).
- R25 is a single `make signoff` of release 1.1; R26 repeated its flows from a clean clone
  with the same routed verdicts and views, without sign-off.
