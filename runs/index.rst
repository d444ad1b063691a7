=====================================================
Dormer-TWE run table
=====================================================

Each run that decided something has a record in this folder, named after its number. The table
below gives the figures of each run at the last stage it reached. Timing is clk_core at the slow
corner in functional mode, from the flow's own report unless the notes below say otherwise.
R19 is the first run signed off, and R25 the first of release 1.1.

===  ========  ==============  ========  ========  =========  ========  ========  ====================================
Run  Commit    Stage reached   WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC       Area
===  ========  ==============  ========  ========  =========  ========  ========  ====================================
R01  model     cycle model     n/a       n/a       n/a        n/a       n/a       4,051 cycles a region
R02  5d1c4ff   RTL bench       n/a       n/a       n/a        n/a       n/a       3,429 cycles a region
R03  snapshot  global route    -1.238    -398.6    +0.04      4 gcells  not run   36,331 cells, 60.1% placed
R04  aefa98b   RTL bench       n/a       n/a       n/a        n/a       n/a       2,483 cycles a region
R05  daa62d9   RTL bench       n/a       n/a       n/a        n/a       n/a       2,231 cycles a region
R06  daa62d9   global route    -0.124    -0.124    -0.285     0         not run   38,376 cells, 48.2%
R07  daa62d9   global route    +4.015    0.000     -0.285     0         not run   scan_capture on R06's database
R08  f0e4b54   own checks      n/a       n/a       n/a        n/a       n/a       each check fails on a spoiled input
R09  daa62d9   sign-off        -0.659    -2.701    -0.273     0         612 main  routed R06, 25,320 synthesized cells
R10  daa62d9   detailed route  -0.370    n/a       -0.143     0         0 router  R06's placement, 51.9% cells
R11  working   global route    -0.340    n/a       n/a        0         not run   811,140 µm², 51.5% (run c)
R12  6521156   global route    n/a       n/a       n/a        0         not run   rev. B 815,979 µm², 52.7%
R13  working   sign-off        -0.527    -4.112    +0.022     0         0         807,276 µm², 52.1%
R14  ad3190b   sign-off        -1.270    -35.66    -0.048     0         0         810,395 µm², 52.3%; rev. B -0.328, 52.8%
R15  working   sign-off        -0.105    -0.118    -0.048     0         not run   R14's route, sizing-only repair
R16  working   global route    +0.047    n/a       n/a        0         not run   root gates, tree by script; 50.51%
R17  3e6bfec   sign-off        -0.088    -0.866    -0.006     0         0         783,122 µm², 50.57%; rev. B +0.037, 51.30%
R18  c438584   sign-off        -0.055    -0.288    met        0         not run   two more repair rounds on R17 (A)
R19  b52c231   release         +0.038    0.000     +0.040     0         0         783,982 µm², 50.62%; rev. B +0.059, 51.35%
R20  2daefff   sign-off        +0.038    0.000     +0.040     0         0         repeat of R19 from a clean clone, same figures
R21  cdcdcae   global route    +0.119    0.000     -0.196     0         not run   rev. B 755,585 µm², 52.77%; 296 rows
R22  dd7c632   repair loop     -0.796    n/a       -0.480     0         not run   stopped; size recovery shrank clock cells
R23  dbceb41   sign-off (A)    +0.016    0.000     +0.043     0         not run   745,606 µm², 52.07%; rev. B loop unfinished
R24  1571b03   clock tree (A)  +0.196    n/a       n/a        n/a       not run   test clock chain of 7 buffers, R22's placement
R25  1571b03   release         +0.082    0.000     +0.051     0         0         744,358 µm², 51.99%; rev. B +0.056, 52.87%
R26  fcfaf54   routed loop     +0.082    0.000     +0.051     0         not run   rebuild of R25; rev. B +0.056, views on kit vias
R27  working   global route    -0.075    n/a       +0.048     0         not run   rev. B 710,702 µm², 49.64%; tree stage compared
R28  6da3e31   routed loop     -0.174    n/a       +0.053     0         not run   rev. B 714,003 µm², 52.67%; sign-off setup +0.020
R29  working   clock tree      n/a       n/a       n/a        n/a       not run   tree rules; R28's loop inputs met in flow mode
R30  0c07f4c   sign-off        +0.059    0.000     +0.039     0         0         701,596 µm², 51.75%; rev. B +0.020, 52.47%, PASS
R31  3acd95a   routed loop     +0.019    n/a       +0.054     0         not run   rev. A loop failed (SRAM output load); rev. B met
R33  09ae183   routed loop     -0.562    n/a       -0.067     0         not run   rev. A 695,345 µm² at GRT, routed clk_core 3.057 ns
R34  5a983e0   clock tree      n/a       n/a       n/a        n/a       not run   rev. B stopped, FLW 958 on an hclk net; rev. A latest 3.099 ns
R35  346d276   clock tree      n/a       n/a       n/a        n/a       not run   rev. B stopped, 1,684 scan-mode early nets; rev. A 3.099 ns
R36  7bb855c   routed loop     -0.008    n/a       +0.051     0         not run   rev. A routed clk_core 3.121 ns; rev. B -0.729 (scan_in)
R37  8086a2a   clock tree      n/a       n/a       n/a        n/a       not run   rev. A latest 3.024 ns (2.880 without derate); rev. B 37 scan-mode early nets
R38  8086a2a   sign-off        +0.003    0.000     +0.045     0         0         rev. A PASS, 692,685 µm² at GRT; rev. B -0.525 (scan_in[7], func), FAIL
R39  6415ac5   clock tree      n/a       n/a       n/a        n/a       not run   stopped; its func bound on scan inputs failed sign-off's sdc check
R40  620fced   sign-off        +0.003    0.000     +0.045     0         0         PASS both; rev. B +0.029, 52.21%; reset-paths B -0.619
R41  d9a33d4   sign-off        +0.011    0.000     +0.038     0         0         B PASS; A FAIL, SRAM output 64.14 fF; reset-paths met
R42  4915f37   RTL bench       n/a       n/a       n/a        n/a       n/a       2,460 to 2,636 cycles a region, low noise
R43  13fef91   release         +0.006    0.000     +0.038     0         0         PASS both, release bars; rev. B +0.091, 52.26%
R44  5f3ea91   release         +0.006    0.000     +0.038     0         0         clean checkout, PASS both, release bars; equals R43
R45  8a39a13   routed loop     -0.437    -3.257    +0.049     0         0         SRAM pin diodes; 700,874 µm² at global route; loop stopped
R46  7236d89   global route    +0.089    n/a       +0.006     0         not run   diodes off during repairs; 701,003 µm²; not finished
R47  f711a7b   routed loop     +0.034    0.000     +0.050     0         0         clean clone; loops stalled on slew misses read with diodes on
R48  316544d   routed loop     +0.040    n/a       +0.049     0         not run   trial on R47's routed databases; rev. A round 4, 4 slew pins
===  ========  ==============  ========  ========  =========  ========  ========  ====================================

R03 ran on a copy of the RTL taken between commits 5d1c4ff and aefa98b, and its WNS and TNS
are after the clock tree, where the flow repairs timing. R06 is Run B of its record. R06's hold is the func mode's worst at the slow corner as R07 measured it on the same database, at the label outputs (the flow's own report, which leaves the outputs out, read -0.00 ns). R07 gives the scan capture mode. R09 is the first sign-off run, whose timing comes from extracted parasitics, and whose DRC count is the deck's main rules (the extra rules had not finished). R10's figures are the flow's own, not sign-off's. R11 ran on the working tree between
commits d228e9e and 6698dcb, on the previous outline, and its figures are the flow's own at
global route. R12's area and utilization are revision B's at global route. R13 ran on the
working tree between commits 6521156 and e60b15b, and its figures are sign-off's. R14 is
``make signoff`` of both revisions; its row gives revision A, and revision B's setup and
utilization follow it. R15 repeated R14's routed repair for revision A with the repair of the
commit that records it, and was judged by sign-off's timing and layout checks only.
R16 is a series of trials of the root gates and the scripted clock tree on the working tree
between commits 3e98d7f and f770e21; its row gives the last trial (a5) of revision A at global
route, from the flow's own report. R17 is ``make signoff`` of both revisions; its row gives
revision A, and revision B's setup and utilization follow it. R18 ran two repair rounds and
sign-off's timing checks on R17's revision A only. R19 is ``make signoff`` of both revisions
followed by the release bars of sign-off on the same databases at commit 2daefff; its figures
are sign-off's, its row gives revision A, and revision B's setup and utilization follow it.
R20 repeated ``make signoff`` at commit 2daefff and passed sign-off in both revisions.
R21 is the trial of release 1.1, revision B alone in the 296-row outline from placement to
global route at commit cdcdcae. Its figures are the flow's own after the size recovery at the
end of global route, and its hold miss is left to the routed repair loop, which the trial did
not run.
R22 is the first ``make signoff`` of release 1.1, stopped in revision A's first repair round;
its row gives that round's verdict. R23 restarted R22's clone from global route at commit
dbceb41. Its row gives revision A's verdict on the repair loop's last input; sign-off ran on
revision A only and failed on the tie nets' parasitics and the scan-mode port register skew.
R24 ran the clock tree stage of revision A on R22's placement; its WNS is the walker loop's
slack after the stage's repair, on estimated parasitics.
R25 is ``make signoff`` of both revisions of release 1.1 from a clean clone, followed by the
release bars of sign-off on the same databases; its figures are sign-off's, its row gives
revision A, and revision B's setup and utilization follow it.
R26 rebuilt release 1.1 from a clean clone of fcfaf54 on a new machine, without sign-off; its
row gives revision A's verdict of the routed loop's last input, and the hand-off views, clock
report, idle power check and clock inventory ran on its final databases.
R27 compared clock trees of release 1.2 at the clock tree stage of revision B in release 1.1's
outline, on the working tree between fcfaf54 and c8d2fa4, and took the chosen tree to global
route; its row gives the flow's own figures after the size recovery at the end of global route.
R28 is the trial of revision B in release 1.2's outline, started at commit c8d2fa4 and restarted
from its routed database at 6da3e31 after its loop stopped on RSZ-0074. Its row gives the
flow's verdict of the fifth round's input; the loop reached no met verdict in five rounds. The
area and utilization are those of round 4's output taken through the final stage by hand, on
which sign-off's clock and timing checks passed with setup +0.020 ns.
R29 re-timed R28's routed loop inputs with the flow mode's new bound and compared tree-stage
variants of both revisions between commits 50bf642 and 0c07f4c; its figures are in its record.
R30 is ``make signoff`` of both revisions of release 1.2 from a clean clone of 0c07f4c; its
figures are sign-off's, its row gives revision A, which failed the crossing and clock slew
items, and revision B's setup and utilization follow it; revision B passed sign-off.
R31 is the second ``make signoff`` of release 1.2, from a clean clone of 3acd95a, stopped after
revision A's routed loop failed on an SRAM output's load; its row gives revision A's fifth
round input from the flow's own verdict.
R33 is the first ``make signoff`` with the pass limit of 1,024 and the crossing resets entered on
each half's own clock, from a clean clone of 09ae183, stopped in revision A's first routed round
when its routed database read 3.057 ns of ``clk_core`` latency at the slow corner; its row gives
that round's input from the flow's own verdict.
R34 is ``make signoff`` from a clean clone of 5a983e0, stopped when revision B's clock tree stage
failed; its row gives revision A's latest sink at the tree stage.
R35 is ``make signoff`` from a clean clone of 346d276, stopped during revision B's clock tree
stage, whose scan-mode early-sink step buffered far more nets than R33's; its row gives revision
A's latest sink at the tree stage.
R36 is ``make signoff`` from a clean clone of 7bb855c. Revision A's routed loop reached no met
verdict in five rounds, and revision B's stood at -0.729 ns in each round on a path that only the
flow's mode has. Its row gives revision A's fifth round input from the flow's own verdict.
R37 ran the clock tree stage of commit 8086a2a on R36's placements of both revisions; its row
gives the stage's latest sink of revision A, with the flow's derate and without it, and the nets
that revision B's scan-mode early-sink step buffered.
R38 is ``make signoff`` from a clean clone of 8086a2a, stopped during its own checks; its figures
are sign-off's, its row gives revision A, which passed, and revision B's failing setup path.
R39 is ``make signoff`` from a clean clone of 6415ac5, stopped at the clock tree stage once
sign-off's constraint check, run on R38's databases, had failed that commit's bound.
R40 is ``make signoff`` from a clean clone of 620fced; its figures are sign-off's, its row gives
revision A and revision B's setup and utilization, and revision B's own check of the crossing
reset paths, which failed.
R41 is ``make signoff`` from a clean clone of d9a33d4; its figures are sign-off's, its row gives
revision A, which failed one capacitance item, and notes revision B's pass and the crossing reset
paths, which met in both revisions.
R42 ran the workload run of the bench on eight low-noise scenes without saturated parts, built for
four and for two walkers; its row gives the four-walker range.
R43 is ``make signoff`` of 13fef91 in a copy of R41's folder, which kept R41's stages up to
detailed routing; its figures are sign-off's, its row gives revision A and revision B's setup and
utilization.
R44 is ``make signoff`` and ``make release`` from a clean clone of 5f3ea91; its figures are
sign-off's, and its databases and every figure equal R43's.
R45 is ``make signoff`` of 8a39a13 on the placements of a clean clone of 0d493e6, stopped in the
routed repair loop; its row gives revision A's sixth round input from the flow's own verdict, and
the standard-cell area after the recovery at global routing.
R46 is ``make signoff`` of 7236d89 on R45's tree databases, which did not get beyond detailed
routing; its row gives revision A after the recovery at global routing, from the flow's log.
R47 is ``make signoff`` from a clean clone of f711a7b, stopped in the routed repair loop; its row
gives revision A's sixth round input from the flow's own verdict, which also found one pin over
the slew limit.
R48 ran the routed loop of 316544d on R47's routed databases of both revisions and was stopped in
revision A's fourth round; its row gives that round's input from the flow's own verdict.
