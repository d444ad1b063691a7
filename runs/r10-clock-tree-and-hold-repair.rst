=====================================================
R10 Clock tree fork buffers and hold margin
=====================================================

1. Run
======

R09's misses were traced to their causes on the same placement (RTL of commit daa62d9), and the
flow was restarted from the clock tree in ``build/flow-r3`` through detailed routing and the
final report. No sign-off run was made on this database.

2. Causes and fixes
===================

Every leaf clock gate's tree had no buffer at its forks, so its root buffer drove 16 or 32
branches against the kit's fanout limit of 8. A fork buffer on branches longer than 100 um
(``-branching_point_buffers_distance 100``) left no clock buffer over 8 in trials of the tree
builder alone. The SRAM input hold passed at global route by 0.03 ns and missed by 0.27 ns
after extraction, so the flow now repairs hold with a 0.15 ns margin and an extra 0.30 ns of
hold uncertainty at the SRAM clock pins (flow only; sign-off does not read it). Slew and
capacitance are repaired with a 20% margin after the tree.

3. Results
==========

The flow's own figures compare with R06 and R09 as follows (func mode timed alone, routing
guides for the parasitics).

==============================  ====================  ====================
Figure                          R06 and R09           R10
==============================  ====================  ====================
func setup, slow                -0.124 ns (R06)       -0.370 ns
func hold, slow                 -0.285 ns (R07)       -0.143 ns
func hold, fast                 -0.102 ns (R07)       -0.103 ns
Clock buffers over fanout 8     17 (R09)              0
Insertion at global route       2.66 to 3.81 ns       3.32 to 4.37 ns
Skew at global route            1.15 ns               1.05 ns
Detailed route violations       0                     0
==============================  ====================  ====================

Every register and SRAM input now holds at both corners. The remaining hold misses are
``scan_out[1]`` and ``m_axis_label_tdata`` against their budgets from the mean clock arrival.
The worst setup paths are now the walker loop into the bank SRAMs (``u_bank_0`` A_ADDR[0] at
-0.37 ns), and the fork buffers cost about 0.6 ns of insertion delay.

4. Not run
==========

No GDS was merged and no sign-off run was made on this database. Repair after routing, the slew
on ``u_walker[3].walk_error``'s driver (2.86 ns against 2.51) and the walker loop are open.
