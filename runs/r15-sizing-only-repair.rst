=====================================================
R15 Routed repair by sizing only
=====================================================

1. Run
======

Revision A's routed database of R14 before its repair was copied, and the repair stage
(flow/eco_repair.tcl of the commit that lands this record) ran again on it, followed by fill,
the final report and the GDS. ``signoff run signoff/dormer.toml --only
slack,electrical,clocks,antenna,routing,placement`` then judged the result.

2. Cause and fix
================

In R14 the repair's repair_design and its buffering moves placed buffers whose new nets had no
extracted parasitics in that session, so they were sized for no wire. A sg13g2_buf_1 into
219 fF cost the worst path 1.1 ns. The repair now sizes cells and swaps pins only for setup,
and inserts hold buffers next to their endpoints.

3. Results
==========

=============================  ================  ================
Figure (revision A)            R14               R15
=============================  ================  ================
Setup, slow corner             -1.270 ns         -0.105 ns
Failing setup endpoints        88                2
Removal, scan_capture fast     -0.048 ns         -0.048 ns
Slew over the limit, slow      7 pins, 3.017 ns  7 pins, 3.016 ns
Clock slew, typical            175 ps            175 ps
Antenna and routing            pass              pass
=============================  ================  ================

.. code-block:: text

   FAIL  slack   setup/func/slow_1p08V_125C: -0.10471 ns, u_banks.bank_read_data[27]$_DFF_P_/Q
                 to _40964_/GATE; 2 of 13870 endpoints miss, by 0.1182 ns in all

The remaining setup miss and the slew misses lie on one net, the enable of leaf gate
``_40964_``, whose sg13g2_a221oi_1 driver reaches the gate over 154 fF. Sizing alone did not
take it below the slew limit, and a buffer on that net needs its parasitics, which the repair
session does not give to new nets.

4. Not run
==========

Revision B was not repaired again, and no full sign-off run was made on this database.
