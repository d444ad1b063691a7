=====================================================
R11 SRAM hold margin, cloned leaf gates, macro gap
=====================================================

1. Run
======

The flow ran from synthesis to global route three times on the previous outline
(1,831.20 µm by 1,220.94 µm), with the macros of each pair 4.80 µm apart in place of abutted,
and the leaf clock gates synthesized on scan_en. Run a is the flow as it stood, run b changes
the SRAM hold margin, and run c adds the cloned leaf gates and the flow mode's bounds on the
test-mode paths. Timing is func mode at the slow corner on the global-route estimate, from the
project's own report.

2. Causes and fixes
===================

2.1 Hold buffers in the walker loop
-----------------------------------

The worst path of run a ran from a bank's read register through the walker decode to a bank's
data input, and ended in three delay cells in series.

.. code-block:: text

   u_banks.bank_read_data[29]$_DFF_P_/CLK         3.757
   _25179_/Y (sg13g2_a21oi_1)                      9.017
   hold18477/X (sg13g2_dlygate4sd3_1)             10.735
   hold18478/X (sg13g2_dlygate4sd3_1)             11.727
   hold18479/X (sg13g2_dlygate4sd3_1)             12.675
   u_banks.u_bank_0.u_macro/A_DIN[4]              12.677
                                                  -0.401   slack (VIOLATED)

The same data pin has a short path from the record just read, so hold repair delays the pin,
and the loop pays for it. R10's extra hold uncertainty of 0.30 ns at the SRAM clock pins asked
for 2.2 ns of delay cells there. The extra margin is now 0.10 ns, and the repair on the routed
database (flow/eco_repair.tcl) takes what extraction still finds.

2.2 Deep trees behind leaf gates
--------------------------------

Synthesis gives one leaf gate to each register enable, and the readout's line buffer put 792
registers behind one gate. The tree builder hung seven levels of buffers behind that gate, and
padded every other branch with delay buffers to match it, so the latest register arrived at
3.94 ns. flow/clone_gates.tcl now clones each leaf gate with more than 48 registers, one clone
to each cluster of its registers by location, before the tree is built. In trials of the tree
builder alone on run a's placement, the latest arrival fell to 3.20 ns with 48 registers a gate,
and was 3.39 and 3.45 ns with 64 and 96.

2.3 Test-mode paths in the flow mode
------------------------------------

The flow leaves test_mode free, so it also times paths that exist only in test mode against
the functional bounds: hresetn through the test-mode reset bypass into the hclk registers, which
the test clock mux then clocks from clk_core. These paths gave the flow's repair a TNS of
-179 ns that no sign-off mode has. The flow mode now bounds them by the tester's 20 ns cycle,
and keeps the functional bound on the core-side crossing reset synchronizer.

3. Results
==========

The table compares the three runs at global route.

==============================  ==============  ==============  ==============
Figure                          Run a           Run b           Run c
==============================  ==============  ==============  ==============
func setup, slow                -0.401 ns       -0.378 ns       -0.340 ns
Failing endpoints               30 or more      4               18
Worst endpoint                  bank A_DIN      leaf gate GATE  bank A_DIN
Flow mode TNS                   -179 ns         -179 ns         see R13
Overflow                        0               0               0
Latest clock arrival (CTS)      3.94 ns         3.94 ns         3.32 ns
Standard-cell area              n/a             n/a             811,140 µm²
==============================  ==============  ==============  ==============

Run c still ends with three delay cells at some bank data pins (bank 2 A_DIN[1] at -0.34 ns),
so the SRAM hold margin alone does not keep hold buffers out of the walker loop. The
standard-cell area of run c gives 51.5% utilization on this outline, and it is the figure from
which the final outline is derived (R12).

4. Not run
==========

These runs stopped at global route and made no sign-off run. The clock figures are the
tree builder's estimate on placement parasitics.
