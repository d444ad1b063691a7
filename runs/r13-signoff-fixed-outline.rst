=====================================================
R13 First sign-off on the fixed outline
=====================================================

1. Run
======

Revision A was built from synthesis to GDS on the fixed outline of R12 (1,820.16 µm by
1,213.38 µm), with the cloned leaf gates and the SRAM hold margin of R11, and the first routed
repair (flow/eco_repair.tcl on nominal parasitics). The sources were those of commit 6521156,
with the pin placer still choosing pin places and the chains still ending where the stitch cut
them. ``signoff run signoff/dormer.toml -j 4`` then judged the final database, fed over the
TopMetal1 pins, in 56 minutes.

2. Results
==========

Sign-off passed 24 checks and failed five, and mutants stayed open as the
project's pending list then gave them.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3367 s
   PASS  lvs          12 of 12 items passed, 1149 s
   PASS  gatesim      22 of 22 items passed, 1152 s
   FAIL  antenna      net20908 on Metal4 at u_walker_gate[1].u_cell/SCE (ratio 369.58, at most 200.00)
   FAIL  slack        setup/func/slow_1p08V_125C: -0.52704 ns, u_walker[3].pop_head_index[1]$_DFF_PN0_/Q
                      to _41019_/GATE; 25 of 13870 endpoints miss
   FAIL  electrical   slew/func/slow_1p08V_125C: 9 pins over; worst _23961_/B 3.151 ns (at most 2.507)
                      slew/func/typ_1p20V_25C: u_banks.u_bank_1.u_macro/A_DIN[13] 0.4808 ns (at most 0.476)
   FAIL  clocks       slew/func/typ_1p20V_25C: 208.89 ps (at most 150), u_xbar.tag_read[1]$_DFF_PN0_/CLK
   ERROR record       runs/signoff.csv has no row for dormer

DRC now passes with the deck's main and extra rules, so the 4.80 µm gap between the macros of
each pair removed R09's 612 markers. Hold passed in every mode at both corners (+0.022 ns),
and the test-mode gate-level runs that failed in R09 pass on both netlists.

3. Causes and fixes
===================

The routed repair read the kit's nominal extraction and closed setup against it, while
sign-off times the slow corner with 1.12 times that capacitance, so the leaf gates' enables
missed by 0.53 ns. The repair now reads a SPEF for each corner scaled as sign-off scales it,
and the typical corner too, whose Liberty limits the slew at the SRAM data inputs more tightly.
Its reroute broke the antenna rule on one net, so it now repairs antennas and routes again
until check_antennas is clean. On this database the changed repair ended at +0.058 ns against
its 0.05 ns margin, with 32 cells resized and no antenna violation.

The project's own checks on this database found scan_out unknown after reset wherever a chain
ended on a flip-flop without a reset, and each chain now ends on one with a reset. They also
found the clock skew over its limit at the slow corner and idle power over its limit, as the
next table gives.

=========================  ==================  ==============
Own check                  Figure              Limit
=========================  ==================  ==============
Utilization                52.13%              53% (rev. B)
Insertion delay, slow      2.254 to 2.942 ns   3.0 ns
Skew, slow                 0.687 ns            0.6 ns
Skew, typical and fast     0.506 and 0.426 ns  0.6 ns
Idle to workload power     18.6%               15%
Static drop, strap feed    0.064% VDD          3%
=========================  ==================  ==============

4. Not run
==========

runs/signoff.csv did not exist, so the record check could not compare. Revision B was not
built to GDS in this run.
