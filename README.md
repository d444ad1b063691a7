# Dormer-TWE

Dormer-TWE is the toboggan watershed segmentation engine of a machine-vision inspection SoC.
It takes 64x32-pixel regions of 8-bit gradients over an AXI4-Stream, points every pixel at its
lowest neighbour, resolves plateaus, follows pointer chains to their minima and streams each
pixel's direction, flags and 11-bit label to the blob DMA. Firmware programs it over AHB-Lite.
The block is implemented flat in IHP SG13G2 at 120 MHz with ten single-port SRAMs: two gradient
store buffers, four label banks and four walker stacks (`WALKERS` = 4). Revision B adds a
programmable noise threshold and is built from a patch in eco/ in the same outline and pins.

<img src="runs/r43-routed.png" width="480" alt="Routed revision A of release 1.2, run R43">

**Status: releases 1.0, 1.1 and 1.2 passed sign-off. Revision B of release 1.2 breaks the kit's
antenna rule at one SRAM pin, which sign-off did not check. Main gives every SRAM pin a diode
and runs the stricter antenna deck in sign-off, and is not signed off: its two builds (runs R45
and R47) stopped in the routed repair loop, which did not converge.**
Release 1.0 is the release in the outline fixed at RTL freeze, 1,820.16 x 1,213.38 um, signed
off by run R19 and repeated by R20 at commit 2daefff. Release 1.1 is a derivative in a smaller
outline, 1,769.28 x 1,179.36 um, signed off by run R25 from commit 1571b03; its figures are in
runs/r25-release-1.1.rst.

Release 1.2 sizes the clock tree to its loads in a re-derived outline of 1,735.20 x
1,156.68 um and mends two faults of the RTL that release 1.1 carries: plateaus without an exit
were labeled in parts on low-noise images, and a reset of one clock domain reached the other
domain's logic between its clock edges. `make signoff RECORD=--record` of commit 13fef91 (run
R43) ended in SIGNOFF PASS for both revisions, and every own check passed, the crossing reset
paths included. `make release` on the same databases ended in SIGNOFF PASS for both revisions.
R43 ran in a copy of the folder of run R41 and rebuilt the routed loop and every later step.
Run R44 then built both revisions from a clean checkout of commit 5f3ea91, which has the same
flow, constraints and RTL, and `make signoff RECORD=--record` ended with "signoff: 5 passed, 0
failed" and `make release` with SIGNOFF PASS for both revisions. R44's final databases, hand-off
views and figures are identical to R43's, so the table below holds for both runs. Main no
longer builds release 1.1 or 1.2; the section on releases names the commits that do.

A later check of release 1.2's GDS found one net of revision B over the kit's antenna rule. The
check ran the kit's antenna deck with each diffusion counted only from the metal that joins it,
on the GDS with the SRAMs' own gates and wires: the route to `A_ADDR[5]` of bank 1 reached a
cumulative ratio of 260 on Metal4 against 200. Sign-off's antenna check reads the SRAMs through
their LEF, and the kit's deck counts a driver that only a higher metal reaches, so both passed
that net. Revision A was not measured that way.

## Targets and measured results, release 1.2

The figures are sign-off's and the own checks' on the final databases of run R44 (commit
5f3ea91), which equal those of run R43 (commit 13fef91).

| Target (specification) | Revision A | Revision B | State |
|---|---|---|---|
| clk_core 120 MHz, slow corner, 5% OCV, 250 ps uncertainty | setup +0.006 ns | +0.091 ns | met |
| hclk 100 MHz | met | met | met |
| Hold at the slow, typical and fast corners, every mode | +0.038 ns | +0.035 ns | met |
| Scan shift at 50 MHz, eight balanced chains | 8 chains of 831 to 832, shift passes | 8 chains of 833 to 834, shift passes | met |
| clk_core insertion delay at most 3.0 ns, every corner, on the models' arcs | 2.800 ns slow, 1.753 typical, 1.163 fast | 2.757 ns slow, 1.742, 1.162 | met |
| clk_core skew at most 0.6 ns, every corner, on the models' arcs | 0.489 ns slow, 0.303 typical, 0.196 fast | 0.541 ns slow, 0.341, 0.228 | met |
| clk_core spread at most 0.6 ns in the scan modes, hclk registers included | 0.489 ns slow | 0.524 ns slow | met |
| Region cycles at most 2,400 on the testbench images | 2,231 | 2,231 (delta 0) | met |
| Static IR drop at most 3% a rail, fed at the SoC's strap crossings | 0.050% | 0.053% | met |
| Utilization of revision B at most 53.0% | 51.22% | 52.26% | met |
| Die a 3:2 rectangle no larger than release 1.0's (2,208,546 um2) | 1,735.20 x 1,156.68 um, 2,007,071 um2 | same outline | met |
| About 31,000 placed cells | 34,995 | 36,048 | recorded, over plan |
| Clock slew at most 150 ps (typical), port register skew | 126 ps; 0.181 ns | 128 ps; 0.301 ns | met |
| Crossings, slew, capacitance and fanout | pass | pass | met |
| Crossing reset paths within the port budgets (`reset-paths`) | +1.838 ns | +0.108 ns | met |
| DRC, LVS, routing, antennas, parasitics | clean | clean | met |
| Antenna rule on the GDS, SRAMs' gates and wires included, each diffusion from the metal that joins it | not measured | 260 against 200 at one SRAM pin | missed |
| Equivalence, RTL match, structure, gate-level bench | pass | pass | met |
| Four-state simulation after reset | pass | pass | met |
| Mutants, 26 of 30 and 14 of 20 | 26 of 30, 18 of 20 | 26 of 30, 18 of 20 | met |
| SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | met |
| SIGNOFF PASS with the release bars (`make release`) | SIGNOFF PASS | SIGNOFF PASS | met |

The clock figures are the project's clock report, which reads the clock tree path arcs of the
hand-off timing models at each corner (the larger of the two edges in func, the rising edge in
the scan modes) and agrees with its own timing of the final database within 0.005 ns. Power on
the workload window is 38.57 mW (A) and 39.76 mW (B), of which the clock group draws 11.68 and
12.64 mW. Idle power is 5.3% (1.645 of 31.071 mW) and 6.8% (2.210 of 32.278 mW) of the busy
window's, against the limit of 15%, and the two revisions' pins are identical (245 pins).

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
- From the clock tree stage on, the flow's own mode times the clear-to-output arcs of the
  crossing registers, so that the repairs see the paths from the crossing reset synchronizers
  through the clear pins to the read data, the responses, `irq` and the core's copy of
  `CONTROL` (specification, section 12.4). Every other register keeps the arc off.
- The routed loop counts a pin as over its slew or capacitance limit by the sign of its slack in
  the timer's full report, since the timer's violation count passed over an SRAM output at
  64.14 fF against 64 fF (R41).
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

The runs of release 1.2 with the RTL changes are recorded in runs/. R33 to R36 built both
revisions with the two RTL changes; R36 left revision A's routed clk_core latency at 3.121 ns,
above the insertion limit. R37 tried the capped tree stage on R36's placements, and revision A's
routed latency fell to 2.864 ns. R38, from 8086a2a, passed sign-off in revision A and failed
revision B on one scan-input setup path into an hclk register at the start of chain 7, which
620fced mends by starting every chain on a clk_core flip-flop. R39 was stopped. R40, from
620fced, passed sign-off in both revisions and failed revision B's crossing reset paths by
0.619 ns. R41, from d9a33d4, whose flow times those paths, met them in both revisions, passed
sign-off in revision B and failed one SRAM output capacitance in revision A, which 13fef91
mends. R43, from 13fef91 on R41's routed databases, passed sign-off, the release bars and every
own check in both revisions (runs/r43-release-1.2-signoff.rst). R44, from a clean clone of
5f3ea91, repeated R43's databases and verdicts from an empty build folder
(runs/r44-release-1.2-clean-checkout.rst). R42 measured the region cycles
of low-noise scenes without saturated parts. The figures of
release 1.2's clock tree and outline before the RTL changes, from run R30, are in
runs/r30-release-1.2.rst.

## Diodes at the SRAM pins (main)

Main changes release 1.2's flow and sign-off in two places (specification, section 12.8).

- Every SRAM input and every gate that an SRAM output drives gets an `sg13g2_antennanp` of its
  own, 1,528 in each revision, placed at the end of the clock tree stage. The global routing
  stage and each round of the routed repair take the diodes off their nets while their repairs
  run, because the repairs count a diode toward the fanout limit and sign-off does not, and then
  join every pin to a diode again.
- Sign-off runs a copy of the kit's antenna deck in which each diffusion counts only from the
  metal that joins it, written from the installed kit at build time. `make antenna-probe` runs it
  and the kit's deck on three small layouts, and the copy alone flags a diode that joins an SRAM
  pin's wire only through Metal3.

Run R45 built both revisions with the diodes and without the second part of the first item. The
routed layouts before the repair loop passed the copy of the deck with no marker in either
revision. The loop did not converge in either revision, because each round split nets that the
diodes had taken over the fanout limit, stranded diodes and placed new ones, and so built ever
longer buffer chains to the banks' mask pins (revision A: -0.437 ns in its sixth round). The
diodes take 8,317 um2, and revision B read 52.69% of utilization at the tree stage. Two rounds
of the mended loop ran on R45's routed revision A (commit c67fbea). Its second round found no
net over the fanout limit and placed no diode, and that round's input read +0.008 ns of setup
with one pin over the slew limit, where R45's read -0.028 ns with six
(runs/r45-sram-pin-diodes.rst). Run R46 ran the mended global routing stage of both revisions
on R45's tree databases and did not get beyond detailed routing.

Run R47 built main from a clean checkout (commit f711a7b). Its placed and tree databases equal
R45's, and its routed loops found nets over the fanout limit only in their first rounds and
placed no new diode. Neither loop converged, for two further causes
(runs/r47-routed-loop-with-diodes.rst). The repairs run with the diodes off their nets and so
read less load on nets into SRAMs than the round's verdict: revision A's fifth round found one
SRAM pin over the slew limit and changed nothing, and revision B's fourth found nine and buffered
none. A round also did not route again the nets of pins that its setup repair had swapped.
Commit 316544d buffers the nets of the verdict's misses as well and reroutes the nets
of any pin whose net changed. Run R48 ran that loop on R47's routed databases: its rounds
buffered every net of their verdicts' misses, and it reached no met verdict in the four rounds
of revision A and two of revision B that it ran (same record). The mended flow has not been
built in full.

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
failed`, and took 13 minutes on 15 cores at commit 6ab8d9e.

`make signoff` builds both revisions from synthesis to GDS side by side (build/flow and
build/flow-revb), checks the committed feed points against each final database's grid
(`ir-sources-check`) and runs `signoff run` on each, builds the hand-off views of both
(`handoff`, with the abstract check `abstract-check`), runs the project's own checks on each
final database (`scan-shift`, `four-state`, `utilization`, `clock-report` on the views' clock
arcs, `reset-paths` on the views' slow-corner parasitics, `idle-power`, `clock-inventory` on
the idle check's activity windows) and the pin
comparison (`pin-compare`), and ends with a line
`signoff: N passed, N failed`. The two revisions' views and own checks run side by side. It
took 3 hours 11 minutes on 15 cores in R25, 2 hours 3 minutes in R30, 2 hours 49 minutes in
R40 and 3 hours 2 minutes in R41, whose flows took 1 hour 56 minutes while other runs shared
the machine.
`make release` then runs sign-off of both revisions with the release bars on the same
databases; under those bars no item may stand in the pending list.

Other targets: `make synth floorplan place cts grt route eco final` for one revision's flow
(`FLOW_WORK=build/flow-revb RTL_DIR=$PWD/build/revb/src/rtl` after `make revb-sources` for
revision B), `make revb-function` and `make revb-area`, `make ir-sources` and `make
ir-sources-check`, `python3 scripts/outline.py`, `make
timing-report`, `make mode-timing`, `make layout-image`, `make model-check`, `make
signoff-function`, `make signoff-early`, `make signoff-function-b`, `make signoff-early-b`, `make
antenna-deck` and `make antenna-probe`.

## Releases

| Release | Outline | Commit that builds it | Run | State |
|---|---|---|---|---|
| 1.0 | 1,820.16 x 1,213.38 um, 305 rows | 2daefff (tag release-1.0) | R19, repeated by R20 | SIGNOFF PASS in both revisions with the release bars |
| 1.1 | 1,769.28 x 1,179.36 um, 296 rows | 1571b03 | R25 (R21 trial, R22 to R24 on the way) | SIGNOFF PASS in both revisions with the release bars |
| 1.2 | 1,735.20 x 1,156.68 um, 290 rows | 5f3ea91 (tag release-1.2) | R44 (R26 to R31 before the RTL changes, R33 to R43 with them) | SIGNOFF PASS in both revisions with the release bars; revision B breaks the antenna rule at one SRAM pin, which sign-off did not check |
| main | 1,735.20 x 1,156.68 um, 290 rows | main | R45 and R47, stopped in the routed repair loop | not signed off |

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

Release 1.2 consists of both revisions as built by `make signoff` from a clean checkout of
commit 5f3ea91 in run R44, and `make release` on those databases ended in SIGNOFF PASS for both
(runs/r44-release-1.2-clean-checkout.rst). To build it again, check out 5f3ea91 (tag
release-1.2) and run `make signoff` and then `make release`. Its changes against release 1.1
are listed in the section on release 1.2 above.

## Open items

Releases 1.0, 1.1 and 1.2 passed sign-off, and signoff/pending is empty, since main has no
final database for sign-off to judge. The following items are open.

- Main's flow has no final database. Its routed repair loop did not converge in R45 or in R47,
  and the mend of R47's two causes (commit 316544d) has run only in the trial R48. A full `make
  signoff` and `make release` of main is the next step.
- The repairs of each routed round still time the nets into SRAMs without the diodes' pins, so
  a miss that only the diodes' load causes is buffered one round after it appears.
- A routed round reroutes every net of an instance whose pins changed net, where only the
  changed pins' nets need it. R48's first rounds rerouted 922 and 661 nets, where R47's had
  rerouted 420 and 444.
- Revision B of release 1.2 breaks the antenna rule at `A_ADDR[5]` of bank 1 (ratio 260 against
  200 on Metal4), and release 1.2 stays in the releases table with that fault.
- Revision B's utilization with the diodes is known only at the tree stage, 52.69% against the
  limit of 53.0%.
- Sign-off runs the antenna deck on one core. With two threads it took 986 s and 1,046 s on
  R45's routed layouts.

The following items of release 1.2 are open as well.

- Revision A's setup slack is +0.006 ns at sign-off, against an aim of +0.15 ns; its routed loop
  met in the fourth of its seven rounds, and revision B's (+0.091 ns) in the second. Revision
  B's crossing reset path to `s_ahb_hrdata[1]` meets the output budget by 0.108 ns.
- The tree stage's latest-sink cap leaves revision A's readout branch at 3.024 ns at the stage
  (2.880 ns without derate), since its late sinks have no delay buffer to take out, and revision
  B's scan-mode spread on the falling edge at 0.601 ns there, which no limit judges.

The following weaknesses remain.

- flow/scan_stitch.tcl searches for the nearest flip-flop of a chain twice, for the chain's
  end and for its start, with eight lines of the same shape; a shared procedure would serve
  both, and is left for a change that is built and signed off again.
- The flow picks the registers whose clear-to-output arcs it times by their instance names, those
  of the three crossings. A register that a crossing reset clears elsewhere would be timed only
  by the own check `reset-paths`, which follows the synchronizers' fanout.
- No test reaches the pass limit: with 1,024 passes no region can, so the `PASS_LIMIT` bit and
  counter report only a fault, and the mutant that holds that event's synchronizer at 0
  survives. The bench's stall watchdog of 40,000 cycles without a beat would also stop a region
  of many passes, such as the zigzag case (279,157 cycles in the model), which the bench
  therefore does not stream (design review, V8).
- The bench runs the rated clocks only, so the minimum reset length at a slow clock (design
  review, V3) rests on simulations outside the bench, and the bench's crossing wait of 24 `hclk`
  cycles is looser than the bound of specification 9.2 at the rated clocks.
- Low-noise scenes take 2,460 to 3,062 cycles a region on average, above the target of 2,400 on
  the testbench images (specification 15.5). Scenes with parts at the black or white level take
  2,645 to 3,062 cycles, and the slowest of them, the bench case low_noise, is also above the
  camera's 2,976. Scenes without saturated parts take 2,460 to 2,636 cycles (run R42, made by
  tests/scene_cycles.py). Two walkers miss the target on the testbench images too (2,473
  cycles).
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
