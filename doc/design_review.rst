########################
Dormer-TWE design review
########################

Before any design work, the architecture of Dormer-TWE was reviewed against
the customer's requirements by working concrete cases through it step by step
and recomputing its budgets. Only faults that could be shown with a failing
case were recorded. The architecture was then fixed, and the specification
holds the fixes. A second review of the fixed architecture found four more
cases. The change that replaced the walker flood by descent passes, the
later change of the region schedule, and the change of the clock-gating plan
after the RTL freeze went through the same questions. The plan of release
1.1, which takes back area that does no work and fixes a smaller outline,
was reviewed in the same way against the requirements and the plan alone,
by working its limits, its error cases and its budgets, before the flow was
changed. The plan of release 1.2, which sizes the clock tree to its loads,
holds the clock nets out of every repair from placement on and extracts
with the kit's cut resistances, was reviewed in the same way before the
flow was changed. The two changes of the RTL after release 1.2's first
runs, the pass limit and the crossing resets, were reviewed against the
requirements and the plan in the same way once they were made.

==========
1. Results
==========

The table below lists every finding with its severity, its fix and the test or
run that covers it. Cases R1 to R14 come from the first review, S1 to S4 from
the second, A1 to A3 are the architecture changes, G1 to G4 come from the
review of A3, T1 to T5 from the review of release 1.1, U1 to U7 from the
review of release 1.2, and V1 to V9 from the two changes of the RTL and
their review. A serious finding gives wrong labels, loses or repeats
a transfer, or misses a target, and a minor one does so only in a narrow case
or misstates a budget. Bench runs are named by their test (``+test=NAME``),
flow runs by their stage, and timing modes by their name in the constraints.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix or outcome
     - Covered by
   * - R1
     - The raster tie order made minima that were not regional minima. In an
       image of 9s with (10,10) = 5, (10,11) = 5 and (10,12) = 3, pixel
       (10,10) became a minimum labeled 650, although its plateau drains to
       (10,12) and must carry 652. A zero background split by a bar of 9 in
       column 10, rows 0 to 20, got two labels (0 and 11).
     - serious
     - A plateau drains to an exit, and a plateau without exit is one
       regional minimum labeled with its lowest address. First fixed by a
       walker flood, now by the descent passes (A1). The specification,
       sections 4 and 5.
     - ``directed``: both cases, a flat region, a plateau with two exits,
       bit for bit against the model. ``workload``: region cycles.
   * - R2
     - A registered tready duplicated or dropped beats. With only a
       registered label tready, the pattern 0, 1, 1 sent quad 0 twice and
       1, 1, 0 lost quad 1. A registered ``hreadyout`` had the same fault.
     - serious
     - The label stream's tready drives the load enable of its register
       slice. The gradient stream's tready comes from a flip-flop and is high
       only in a cycle in which the beat held in the loader's one input
       register is written. The AHB-Lite slave is zero-wait, with a
       registered address phase and read data from the read multiplexer. The
       specification, section 12.2, and the interface specification,
       section 2.2.
     - ``backpressure``: label tready 0-1-1, 1-1-0 and random, gradient
       tvalid gaps. ``ahb``: back-to-back reads and writes, IDLE with hsel
       high.
   * - R3
     - A root clock gate on the register block lost writes and the
       interrupt. After the last region the gate closed, a following
       ``CONTROL`` write completed with OKAY but was not written, and the
       done event arrived after the gate had closed, so ``irq`` never rose.
     - serious
     - The AHB-Lite front end, the interrupt logic and the crossing receivers
       are never gated. The register file has leaf gates only, with enables
       formed on ``hclk``. The specification, section 10.
     - ``idle_wake``: a write, a read and an interrupt while idle, and the
       first write after idle.
   * - R4
     - A line buffer overwritten in place gave the up-left neighbour the
       label from two rows below. Quad (q, k + 1) read entry 2k + 1 after quad
       (q, k) had replaced it with row 2q + 1.
     - minor
     - The write of the column that the next quad still reads is delayed by
       one quad. The specification, section 5.5.
     - ``directed``: an up-left pointer across a quad boundary.
   * - R5
     - Crossings were reset from one side only. After an odd number of
       regions a core reset alone cleared the core's done toggle while the
       ``hclk`` receiver kept its copy, which raised a false interrupt. An
       ``hresetn`` alone could start a command that was never written.
     - serious
     - Both halves of every crossing are reset by either reset (see S3). An
       access to a core-side register during a core reset gets ERROR. The
       specification, section 9.
     - ``core_reset`` and ``ahb_reset``: each reset alone in mid-traffic,
       after an odd and an even number of regions, and an access in the
       first cycle after it ends. ``resets``: both together.
   * - R6
     - A synchronizer on ``hresetn`` lost the first AHB-Lite transfer. A
       NONSEQ write in the first cycle after the release was missed by a
       slave held in reset one more edge, and completed with OKAY.
     - serious
     - ``hresetn`` is used directly, with recovery and removal timed on
       ``hclk`` at the AHB-Lite budget. The specification, sections 9.1 and
       12.2.
     - ``ahb_reset``: a write and a read in the first cycle after
       ``hresetn`` rises. ``func`` timing: recovery and removal.
   * - R7
     - Revision B's compare could wrap and form a two-pixel loop. With delta
       15 and gradients 3 and 4 side by side, an 8-bit threshold g − delta
       wraps to 244 and 245, each pixel counts the other as lower, and a
       walker never ends.
     - serious
     - The compare is g_p − g_n > delta in 9 bits. A walk that needs more than
       2,047 reads ends with a walk error and an interrupt. The specification,
       sections 7.2 and 16.
     - ``ahb``, revision cases: gradients 0, 15, 240 and 255 side by side with delta
       0 and 15, and delta changed between regions.
   * - R8
     - A root-gated unit could lose the handshake that woke it. A beat that
       entered the skid buffer while the loader's clock was stopped was
       handed over one edge before the loader's first clock edge.
     - minor
     - Ready and idle outputs of a gated unit are qualified by its gate
       enable, and a sender's valid opens the gate in the same cycle. The
       specification, section 10.
     - ``idle_wake``: a beat in the first cycle after idle, and a pixel
       dispatched to a walker that has just gone idle.
   * - R9
     - Channels of 40 µm between SRAM pairs would not route. Pairs 40.2 µm
       apart with 20 µm halos left 0.2 µm, and the kit's own record shows
       ten SRAMs with such channels failing global route.
     - serious
     - The macros of a pair abut, since their pins lie on one edge, and
       every other channel is at least 80 µm wide. The specification,
       sections 14.2 and 15.2.
     - global route of the full-size floorplan with no overflow, picture in
       the run records
   * - R10
     - Resizing the die at RTL freeze broke the macro table. The macro rows
       used 1,000 µm of the 1,020 µm core height, while the expected cell
       count at 53% gives a core about 905 µm high.
     - serious
     - The macro placement is derived again for the resized core, which is
       placed and globally routed before the outline is fixed. The
       specification, sections 14.1 and 15.6.
     - placement and global route of the resized floorplan
   * - R11
     - Clocking the SRAMs 0.3 ns early used half of the skew limit. With
       root-gated branches across a 1.56 mm core, the kit's tree builder
       balanced gated against free branches only to within 0.27 to 0.33 ns.
     - serious
     - No intended SRAM clock advance, and the bank read capture keeps about
       1.0 ns. The specification, sections 12.3 and 15.3.
     - clock tree: insertion delay and skew over all ``clk_core`` sinks,
       SRAM clock pins included, at every corner
   * - R12
     - The start pixel's read was both saved and required. The walker's
       first read was saved, yet an already labeled start pixel was dropped
       only after it had been read, and the walk budget of about 1,300 cycles
       had no room for 225 to 320 cycles of extra reads.
     - serious
     - The dispatch queue compares the walkers' label writes with the
       addresses that it holds and drops labeled pixels without a read. The
       reference model counts the phase cycles before the RTL. The
       specification, sections 7.1 and 15.5.
     - ``directed``: merging chains with pixels queued behind a relabel.
       ``workload``: region cycles.
   * - R13
     - The walker loop budget was overstated at 8.3 ns. Uncertainty,
       clock-to-output, clock on-chip variation and the derate leave about
       7.3 ns, and the hold delay on the bank inputs leaves about 6.4 ns.
     - minor
     - The budget is 6.4 ns for logic and wire. The specification,
       section 15.4.
     - placement: slow-corner timing report of the loop, excerpt in the run
       records
   * - R14
     - Utilization was defined two ways. The sign-off figure counts the
       macros and reads 67% for the planned 53%.
     - minor
     - Utilization is the standard-cell area over the core area less the
       macro area, on the final database without fill, measured by the
       project's own script. The specification, section 14.4.
     - placement: the script on every placed database, also in the floorplan
       check of the continuous integration
   * - S1
     - The plateau flood could not tell an exit from a higher neighbour.
       Walkers read only records, so a flood would take a higher neighbour,
       an unlabeled record pointing back, for an exit and form a cycle, or
       miss a real exit. In revision B with delta 3, a pair of 10s beside a
       pair of 9s would merge into one plateau.
     - serious
     - Fixed by the descent passes, which decide equality from the
       gradients. The specification, sections 5 and 17.1.
     - ``directed``: a pair of 5s in 9s. ``ahb``, revision cases: a pair of 10s beside
       a pair of 9s with delta 3.
   * - S2
     - Hold on the clock-domain crossings was never timed in scan capture.
       In test mode both domains run from ``clk_core``, so the capture paths
       between the ``hclk`` and ``clk_core`` domains are synchronous, but
       neither ``func`` nor ``scan_shift`` times them.
     - serious
     - A timing mode ``scan_capture`` with ``test_mode`` = 1 and
       ``scan_en`` = 0, both domains on ``clk_core`` and the crossings
       timed. The specification, section 12.1.
     - ``scan_capture`` timing: setup and hold at the slow and fast corners
   * - S3
     - ``hresetn`` was released into ``clk_core`` flip-flops without
       synchronization. Both halves of every crossing are reset by either
       reset, and a release could fall in the recovery window of the other
       clock.
     - serious
     - One combined crossing reset per domain, asserted by either reset and
       released through a two-stage synchronizer on that domain's clock,
       which since V2 asserts it too. Its release is included in the minimum
       reset length. The specification, section 9.1.
     - ``resets``: each reset and both at the minimum length, from a random
       start state and in each cycle of a crossing transfer. ``func``
       timing: recovery and removal of the crossing resets.
   * - S4
     - Serial flooding could not meet the cycle budget on flat image areas.
       A flat region is one plateau of 2,048 pixels, about 6,144 cycles.
     - serious
     - The descent passes end a flat region after pass 0. The workload
       includes flat regions. The specification, section 5.4.
     - ``directed``: a fully flat region. ``workload``: region cycles with
       flat background.
   * - A1
     - Descent passes replace the walker flood. They answer S1 and S4 and
       keep the R1 cases. The same questions raised three cases of their own.
       Drain information that must flow against the pass order (R1's first
       case) needs a second pass. A plateau that winds back and forth in
       raster order can need more passes than allowed. A backward pass reads
       the line buffer mirrored, so R4's delay applies to the left column.
     - serious
     - AGAIN starts another pass in the other direction. After eight passes
       the region goes on with the records as they stand and raises
       ``PASS_LIMIT``. The line buffer delays the column that the next quad
       reads in either direction. The later passes first ran over the whole
       region, which A2 changed. The specification, sections 5 and 17.1.
     - ``directed``: R1's cases, a plateau that needs more than eight
       passes, and a pointer across a quad boundary in a backward pass.
       ``ahb``, revision cases: S1's cases. ``workload``: region cycles. Absence of
       cycles is checked on every region.
   * - A2
     - The region-cycle budget was missed. The reference model counted
       4,051 cycles a region with four walkers on the testbench images,
       against 2,400. About 41% of the pixels are plateau pixels, because
       sensor noise gives gradients of 0 to 6, so every later pass ran over
       the whole region. Pixels whose target follows them in quad order
       could not be labeled by pass 0 and were all left to the walkers,
       whose walk phase waited for the last pass.
     - serious
     - Later passes process only the quad rows that can change. Walks start
       when pass 0 ends and run alongside the later passes, which write only
       changed records, and a walk that reads a PENDING record while passes
       run is abandoned and restarted. Only pointers into a later quad start
       walks, and the readout resolves the rest. The specification,
       sections 5.6, 5.7, 7, 8 and 17.2.
     - ``workload``: region cycles.
   * - A3
     - Idle standard-cell power was 19.5% (revision A) and 17.9% (revision B)
       of the workload's in R14, against 15%. The bank read registers, the
       crossbar tags and the store capture registers had no root gate, so
       the whole upper tree toggled while idle.
     - serious
     - Every ``clk_core`` register and SRAM clock pin stands behind a root
       gate: new store, bank and control gates, the store and bank gates open
       two cycles after their last user. The root gates stand together at
       the core centre. The specification, sections 10, 12.3 and 18.
     - ``idle_wake``: the first access after idle in each newly gated unit.
       Idle-power report of the final netlist.
   * - G1
     - The multiplexer enables that replace leaf gates in the walker loop add
       about 4,700 µm², which estimated revision B at 53.1% against the 53%
       of the outline. The flow's first trial of the change reached 53.06%
       at global route.
     - serious
     - Hold is repaired in the flow with the routed repair's margin only,
       which took the tree step from 2,192 to 527 hold buffers (R16).
       Revision B reached 51.30% on its final database (R17).
     - Utilization report of revision B on the final database.
   * - G2
     - Delay chains that balance the branches can only add insertion delay.
       Balancing a copy of R14's tree moved the gated sinks from 2.58 to
       3.37 ns up to 3.03 to 3.49 ns at the slow corner. At global route a
       root gate's weak cell took 0.8 ns to drive its branch's first wire.
     - serious
     - A buffer of the tree beside each root gate drives the branch, the
       tree builder's trunk delay buffers are removed, and the chains
       balance to the latest branch as built. Insertion 2.168 ns and skew
       0.400 ns at the slow corner in revision A (R17).
     - Clock report at three corners on the final database.
   * - G3
     - Delay chains in front of the root gates keep toggling while idle,
       about 23 µW for each ``sg13g2_buf_16`` at 120 MHz.
     - minor
     - The chains stand after the root gates and stop with their branches.
     - Idle-power report of the final netlist.
   * - G4
     - The root gates' test enable is ``test_mode`` or ``scan_en``, so a
       stuck-at fault on a root gate's enable, or on the store and bank
       gates' tail registers, changes no captured value in scan test. The
       eight gates of the first plan had the same property.
     - minor
     - Open. A stuck enable stops its unit in function, which the bench
       finds, but scan test does not. Capturing the enables in a scan
       register would make them observable.
     - Not covered by scan test.
   * - T1
     - Area recovery inside the routed repair would undo the walker loop's
       fix. The routed repair times each net that it changes without wire
       parasitics. After R19 the ``sg13g2_buf_8`` beside ``_21842_``, on
       300 µm of wire from ``u_walker[3].pop_queue_count[1]`` to
       ``u_walker[3].read_count[1]``, leaves slack to spare, so a recovery
       there would remove it, take the merged net as mended and give back
       R18's -0.055 ns at the next extraction. The loop also handed on its
       last round untimed when it reached its round limit.
     - serious
     - Buffers are taken back after the tree and sizes at the end of global
       routing, both on estimated parasitics and before detailed routing,
       so the routed loop's drive, slew and SRAM hold cells are never taken
       back. The loop ends only on a met verdict, and reaching five rounds
       fails the stage. The specification, sections 12.5 and 12.6.
     - R21: the walker loop's slack at each stage of revision B's trial,
       and the loop with a round limit of one on a release 1.0 database,
       which failed the stage. R25: the loop met in round 3 in revision A
       and round 4 in revision B, with the walker loop at +0.290 ns and
       +0.254 ns, and sign-off's setup passed at +0.082 ns and +0.056 ns.
   * - T2
     - A band of half a point around 53% would fail the utilization check.
       The check fails above 53.0%, one row moves revision B by about
       0.48 points, placements vary by about 0.2 points, and the growth
       from global routing to the final database came from a flow without
       recovery and was not recorded.
     - serious
     - The outline is the smallest whose projection is at most 53.0%, a
       trial of revision B between 52.3% and 53.0% is accepted, and the
       growth is taken from a measured run. The specification,
       section 15.6.
     - R21: revision B's trial at 52.77% at global routing, projected at
       52.88%. R25: revision B's final database at 52.87%, a growth of
       3,696 µm² from the size recovery at global routing, and revision A
       at 51.99%.
   * - T3
     - The clock limits would have been judged on a report that reads 17 to
       20% low. In R19 the report gave 2.168 ns at revision A's slow corner
       against the model arc's 2.674 ns, and the derate explains only a
       quarter of the gap, so a tree that the report puts at 2.5 ns could
       carry more than 3.0 ns in the models.
     - serious
     - The report's extraction never reached the timer, and it kept a
       driver on the clock port that the models do not have. Both limits
       are judged on the hand-off models' arcs at every corner, the
       report's own sink arrivals must agree with the arcs within 0.005 ns,
       and the scan-mode spread is recorded with the scan modes' hold
       slack. The specification, section 12.3.
     - R21: the term-by-term trace on R20's databases, and the report
       failing on a model whose arc was raised by 0.02 ns. R25: both
       revisions' figures at three corners on their own views, insertion
       2.606 ns and 2.737 ns and skew 0.468 ns and 0.420 ns at the slow
       corner.
   * - T4
     - The feed points of the static drop would have stayed on the release
       1.0 grid. The committed points reach x = 1,785.24 µm and
       y = 1,155.24 µm, and ``make signoff`` did not generate them again,
       so in the smaller die some points fall off the stripes and the drop
       check cannot run.
     - serious
     - The feed points are generated from the new grid and committed with
       the outline. ``ir-sources-check`` compares the committed points with
       those of each final database's own grid and fails on a difference,
       and ``make signoff`` and ``make release`` run it before sign-off.
       The integration notes, section 2.
     - R21: the check failing on release 1.0's points and passing on the
       new ones. R25: the check passed before sign-off in both revisions,
       and sign-off's drop check read 0.053% and 0.059%.
   * - T5
     - Tie cells shared without a bound would break the fanout limit. The
       kit's Liberty sets a default maximum fanout of 8, and the routed
       loop leaves fanout out of its verdict, so 5,250 reset pins need at
       least 657 tie cells.
     - minor
     - A tie cell serves at most eight nearby loads. The specification,
       section 12.6.
     - R21: 657 ``sg13g2_tiehi`` and 84 ``sg13g2_tielo`` for 5,921 loads
       at placement. R23: sign-off's parasitics check failed on the tie
       nets, which carried their cells' names, and the nets now have names
       of their own. R25: sign-off's electrical and parasitics checks
       passed in both revisions.
   * - U1
     - The outline would have been projected with a growth figure from
       another flow. The plan's first version added R25's growth from
       global routing to the final database, 3,696 µm² in revision B, which
       was measured on a tree of ``sg13g2_buf_16`` and a routed loop on
       2-ohm cuts, and release 1.2 changes both. The growth had already
       moved from 1,586 µm² (R20) to 3,696 µm² (R25), and R25's growth on
       R21's trial area projects 53.03%, above the check's 53.0%.
     - serious
     - Revision B's trial is carried through the routed loop to a final
       database, and the outline is fixed on the growth measured there. It
       is derived once more if that database lies outside 52.3% to 53.0%.
       The specification, section 15.6.
     - R28: the utilization script on revision B's trial, 52.67% with a
       growth of 719 µm², outline kept. R30: 52.47% in revision B (growth
       1,335 µm²) and 51.75% in revision A on their final databases.
   * - U2
     - Clock slew would have been chosen on estimates that no later step
       can mend. The buffers sized at the tree stage are held out of every
       later repair, the routed loop's verdict leaves clock nets out, and
       the constraints set no clock transition, so the 150 ps limit is
       first read on extracted wires at sign-off. Revision B read 124 ps
       with ``sg13g2_buf_16`` (R25), and earlier trees failed at 208.89 ps
       (R13) and 175.24 ps (R14).
     - serious
     - Cluster buffers are sized to a slew target below the limit, and the
       sizes are judged on the trial's routed and extracted database, where
       the gap between the tree-stage estimate and the extracted slew sets
       the margin. The specification, section 12.3.
     - R28: sign-off read 106 ps on the trial. R30: 143 ps in revision B
       and 157 ps at one pin of revision A, which failed. The routed loop
       now reads every clock pin at the typical corner against 140 ps and
       buffers the far pins of a net over it (commit 3acd95a, seen to find
       that pin on one routed round); a full run with it is open.
   * - U3
     - Insertion delay and skew would have been judged where their judge
       cannot run, and on one edge. The clock report needs a routed
       database and the hand-off models, and its link to the tree-stage
       estimate was known only for a tree of ``sg13g2_buf_16``. The
       balancing, early-sink and test clock steps read the rising edge
       alone, while the insertion delay is that of the later edge, and in
       release 1.0 revision B's fall arc was the later, at 2.936 ns.
     - serious
     - The trial's tree is judged by the clock report on its routed
       database with the models of three corners, and every step of the
       tree stage measures both edges at three corners. The specification,
       section 12.3.
     - R28, and R30 on both final databases: the clock report with the
       rise and fall arcs of three corners listed in R30's record. R30:
       insertion 2.862 and 2.662 ns, skew 0.484 and 0.442 ns at the slow
       corner, scan-mode spread 0.561 and 0.584 ns.
   * - U4
     - Idle power was neither measured nor aimed at. The plan argued from
       default activity, in which every subtree toggles, while in idle only
       the trunk, the control branch, the ``hclk`` tree and the test clock
       chain run, and the chain sits on ``clk_core`` ahead of the test
       clock multiplexer. Only the idle share was a target, and the share
       rises as the workload's power falls.
     - minor
     - The clock inventory gives every clock cell by role with the clock
       group's power on the workload and in idle, for release 1.1 and 1.2,
       by one script on the same bench windows. Idle power in mW is a
       target beside the share, and the parts that run in idle are sized in
       the same pass as the rest. The specification, section 12.3.
     - R26 and R30: the idle power check and the clock inventory on
       release 1.1 rebuilt and on release 1.2. R30's revision A draws
       2.748 mW in idle against 2.479 mW, the ``hclk`` tree's share having
       grown from 0.566 to 0.849 mW, which stays open.
   * - U5
     - Revision B's routed loop had one round to spare. In R25 it met in
       round 4 of 5, after round 3 fell back from -0.133 ns to -0.811 ns,
       and release 1.2 changes the loop's extraction and every clock cell.
     - minor
     - The round counts are recorded, and a trial that needs the loop's last
       round is mended before the release run.
     - R28: no met verdict, traced to a path that only the flow's mode
       had (R29). R30: met in round 3 of 5 in revision A and in round 2
       in revision B.
   * - U6
     - The extraction change might not have reached the views that judge
       the clock. The hand-off views and the clock report extracted with
       the databases' 2 ohm a cut, as the loop did, so changing the loop
       alone would have left the limits on 2-ohm arcs while the loop and
       sign-off time the kit's values.
     - minor
     - The routed loop, the hand-off parasitics, the clock report and the
       window power script all set the kit's cut and via resistances before
       they extract, and release 1.1's arcs are rebuilt on them as the
       baseline. Extraction reads the via definitions, which already
       carried the kit's values, so the rebuilt arcs equal R25's and the
       2 ohm of the cut layers reached only the estimates before routing.
       The specification, sections 12.3 and 12.5.
     - R26 and R30: the clock report within its 0.005 ns tolerance on
       views built with the kit's cut resistances, for release 1.1 rebuilt
       and for release 1.2.
   * - U7
     - The early-sink step stopped without a check after four passes, while
       the specification said that it ran until no early sink was left,
       and with a smaller buffer each pass adds less delay.
     - minor
     - The step runs at most six passes, and a sink still more than 0.45 ns
       early on either edge at any corner stops the stage, unless no
       buffer fits below the latest sink, in which case the sink stays
       early and the stage's spread bound of 0.6 ns judges it. The
       specification, section 12.3.
     - The tree-stage log of both revisions with no sink more than 0.45 ns
       early (R30), except the sinks whose buffer, still late as
       ``sg13g2_buf_16``, was taken out again (33 in revision B), which
       the spread bound of the stage judges. R27: the step seen to fail
       once on a bound that it cannot meet.
   * - V1
     - Plateaus without an exit were labeled in parts on ordinary low-noise
       images. A corridor of 20 in 60 on the even rows, joined at
       alternate ends, is one plateau of 1,007 pixels with its lowest
       address 1. After eight passes the sequencer stopped with
       ``PASS_LIMIT`` and sent it under the labels 1, 129, 385, 641 and 897.
       In a scene with noise of sigma 1, three of 18 regions stopped the
       same way on a plateau of gradient 0.
     - serious
     - The pass limit is 1,024, which no region reaches, because a shortest
       path of equal pixels holds at most two pixels of a quad. The
       specification, section 5.3.
     - ``plateaus``: the serpentine corridor and a low-noise scene of 18
       regions, both failing on the RTL of eight passes.
   * - V2
     - A reset of one domain reached the other domain's logic between its
       clock edges. A core reset 1.962 ns before the ``hclk`` edge that
       ends a read of ``STATUS`` changed ``s_ahb_hrdata`` from 4 to 0 at
       once, and ``hresetn`` cleared the core's copy of ``CONTROL``
       between ``clk_core`` edges.
     - serious
     - Each half of the crossings enters and leaves reset through a
       two-stage synchronizer on its own clock. The specification,
       sections 9.1 to 9.3.
     - ``reset_edges``: core resets at twelve instants of a read's data
       phase and ``hresetn`` at eight instants of a ``clk_core`` cycle,
       failing on the RTL before the change. ``core_reset`` and
       ``ahb_reset``: the latencies of the restated sections.
   * - V3
     - With a clock below its rated frequency the minimum reset of 40 ns
       left one half of a crossing running. With ``clk_core`` at 10 MHz a
       40 ns ``hresetn`` reset only the ``hclk`` half, after which
       ``IRQ_STATUS`` showed a ``REGION_DONE`` that no region raised and
       ``CORE_READY`` stayed 0.
     - serious
     - The minimum length is at least 40 ns and at least three cycles of
       the slower clock at the frequency at which it runs. The
       specification, section 9.1.
     - Not covered by the bench, which runs the rated clocks. The case was
       shown by simulations outside the bench at clock periods of 100 ns.
   * - V4
     - After V2 a read of a core-side register whose address phase falls
       in the first ``hclk`` cycles of a core reset gets OKAY, while the
       interface specification promised ERROR for the whole reset.
     - serious
     - The window is specified: ``CORE_READY`` falls at the second or
       third ``hclk`` edge, and until then reads return the ``hclk`` copy
       with OKAY. Interface specification, sections 4.2, 6 and 7.
     - ``reset_edges``: every read inside the window returns its held
       value with OKAY, and ``core_reset`` sees ERROR after it.
   * - V5
     - After V2 the source half of a crossing could clear its held word
       at the edge at which the other half takes it, which hands the
       other half a word of old and cleared bits.
     - minor
     - The held word has no clear, so a capture in that window takes a
       whole earlier word.
     - None in the bench, whose zero-delay simulation cannot place the
       capture in the clear's window.
   * - V6
     - After V2 the crossing resets reach the read data, the responses,
       ``irq`` and the core's copy of ``CONTROL`` through the clear
       pins of the crossing registers, and static timing leaves
       clear-to-output arcs out, so neither the flow nor sign-off times
       those paths.
     - minor
     - From the clock tree stage on, the flow times those arcs for the
       crossing registers, so its repairs see the paths, and the
       project's ``reset-paths`` report times them on the final databases.
       The specification, sections 9.1 and 12.4.
     - ``reset-paths``, one of the own checks of ``make signoff``, on the
       final databases of run R43: revision A meets by 1.838 ns at
       ``s_ahb_hrdata[9]`` and revision B by 0.108 ns at
       ``s_ahb_hrdata[1]``. Before the flow timed the arcs, revision B
       missed by 0.619 ns in run R40.
   * - V7
     - The slowest region given for V1 was understated: a plateau of 714
       pixels in eleven two-row zigzags turns against the pass order at
       every step and needs 662 passes, not 302.
     - minor
     - The specification gives it as the ``zigzag`` case. The
       specification, section 5.3.
     - The reference model on the ``zigzag`` case: 662 passes and 279,157
       region cycles.
   * - V8
     - After V1 no input reaches ``PASS_LIMIT``, so its interrupt bit and
       counter report only a fault, the bench cannot run them, and a
       region may take far longer than firmware expects.
     - minor
     - The guard is kept and described as one, with the bound on a
       region's passes for firmware watchdogs. Interface specification,
       section 5.2.
     - None. The mutant that holds the ``PASS_LIMIT`` event's
       synchronizer at 0 survives.
   * - V9
     - The pass cost of specification section 5.6 understates a pass that
       reloads a row between processed rows, by up to 21 cycles.
     - minor
     - The bound of section 5.3 allows for it, because such a pass writes
       fewer quads.
     - None as a check. The descent unit bench prints the cycles of the
       passes beside the model's.
