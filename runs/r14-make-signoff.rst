=====================================================
R14 make signoff of both revisions
=====================================================

1. Run
======

``make signoff RECORD=--record`` ran in a clean checkout, which was updated to commit ad3190b
before the routed repair started. Synthesis and floorplan came from a first start on commit
b464585, which was stopped during placement, and whose sources for those stages are the same.
Both revisions were built side by side to GDS (revision A on 8 threads, revision B on 6), signed off side by side, and checked by the
project's own scripts. The run took 2 hours 7 minutes and ended with
``signoff: 4 passed, 3 failed``.

2. Sign-off
===========

Both revisions fail setup at the slow corner, clock slew at the typical corner and slew at a
few pins. Every other check passes or is N/A, with DRC and LVS clean, and revision B's
``frozen`` check shows its pins, pin order and outline identical to revision A's.

.. code-block:: text

   SIGNOFF FAIL dormer (not signed off): 25 passed; failed: slack, clocks, electrical; open: mutants
   SIGNOFF FAIL dormer_revb (not signed off): 26 passed; failed: mutants, slack, clocks, electrical, record

   dormer       setup/func/slow: -1.2702 ns, u_banks.bank_read_data[27]$_DFF_P_/Q to _40964_/GATE; 88 of 13870 endpoints
   dormer       removal/scan_capture/fast: -0.048388 ns, hresetn to u_core_crossing_reset.second_stage/RESET_B; 6 endpoints
   dormer       slew/func/slow: 7 pins over; worst _40964_/GATE 3.017 ns (at most 2.507)
   dormer       clock slew/func/typ: 175.24 ps (at most 150), u_scan.labeled[1]$_DFF_PN0_/CLK
   dormer_revb  setup/func/slow: -0.32804 ns, u_banks.bank_read_data[27]$_DFF_P_/Q to _42675_/GATE; 5 endpoints
   dormer_revb  slew/func/slow: 8 pins over; worst u_banks.u_bank_3.u_macro/A_ADDR[0] 0.9626 ns (at most 0.5952)
   dormer_revb  port_skew/func/slow/clk_core: 0.52625 ns (at most 0.5), u_scan.pending[269]$_DFF_PN0_/CLK
   dormer_revb  frozen: pins, pin_order, outline: 0 changes

The sign-off figures of the two revisions are compared below.

=============================  ================  ================
Figure                         Revision A        Revision B
=============================  ================  ================
Placed cells                   40,756            41,541
Standard-cell area             810,395 µm²       817,770 µm²
Setup, slow corner             -1.270 ns         -0.328 ns
Hold, all modes and corners    -0.048 ns         +0.053 ns
Power on the workload          49.69 mW          49.33 mW
Static drop, strap feed        0.075%            0.080%
DRC markers (862 rules)        0                 0
Router violations              0                 0
Lines and branches covered     99.0%, 98.6%      99.0%, 98.6%
=============================  ================  ================

3. Own checks
=============

The project's own checks gave the following figures on the two final databases.

=========================  ===================  ===================  ==========
Check                      Revision A           Revision B           Limit
=========================  ===================  ===================  ==========
Scan shift, 8 chains       pass, 829 to 830     pass, 831 to 832     pass
Four-state after reset     pass, 14 of 14       pass, 14 of 14       pass
Utilization                52.33%               52.81%               53%
Insertion, slow            2.226 to 3.158 ns    2.962 ns max         3.0 ns
Skew, slow                 0.931 ns             0.824 ns             0.6 ns
Skew, typical and fast     0.598, 0.442 ns      0.538, 0.419 ns      0.6 ns
Idle to workload power     19.5%                17.9%                15%
Pin comparison             identical, 245 pins                       identical
=========================  ===================  ===================  ==========

4. Causes
=========

The worst setup path of revision A ends at the enable of a leaf clock gate. Its last gate, a
sg13g2_a221oi_1, drives 154 fF to the gate and a diode that the routed repair's antenna round
added, and takes 2.53 ns. The repair's repair_design had put a sg13g2_buf_1 into 219 fF on the
same path, because new nets carry no extracted parasitics in that session. R15 repeats the
repair without buffering.

At the slow corner the latest clock sinks are the bank SRAM clock pins and the sequencer on the
ungated branch (3.16 ns), and the earliest the loader behind its root gate (2.23 ns). The tree
builder balances the gated branches against the ungated one only coarsely.

Idle power is spent mostly in the clock tree above the root gates, which keeps clocking the
registers that no root gate covers: the bank read registers, the crossbar tags and the store's
capture registers.

5. Not run
==========

Revision B's figures were not recorded in runs/signoff.csv, since the recording option applied
to revision A alone, so its record check could not compare.
