=====================================================
R07 Scan capture timing at global route
=====================================================

1. Run
======

``make mode-timing FLOW_WORK=build/flow-rtl2 STAGE=5_1_grt MODE=scan_capture CORNER=slow``
and the same with ``CORNER=fast`` timed R06's globally routed database (RTL of commit daa62d9)
in the scan capture mode, with global-route parasitics. In this mode test_mode is 1, scan_en is
0, both domains run from clk_core and the crossings are timed as synchronous paths at 20 ns.
The same script timed the func mode for comparison.

2. Results
==========

The worst slacks were these.

============  ==========  ==========  ==========  ==========
Mode          Setup slow  Hold slow   Setup fast  Hold fast
============  ==========  ==========  ==========  ==========
scan_capture  +4.015      -0.285      +6.394      -0.102
func          -0.124      -0.285      +1.897      -0.102
============  ==========  ==========  ==========  ==========

Every hold miss in both modes is at the label stream's outputs, whose -min budget is 0 ns from
the mean clock arrival.

::

    m_axis_label_tdata[22] (output)         3.31    3.03   -0.29 (VIOLATED)
    m_axis_label_tdata[18] (output)         3.31    3.03   -0.28 (VIOLATED)

Paths into the crossing receivers hold with margin in scan capture, for example
``u_cdc_events.toggle_seen[2]`` at +0.46 ns (slow) and +0.13 ns (fast), and
``u_cdc_status.destination_data[53]`` at +0.63 ns and +0.19 ns. The worst register input is
``u_walker[3].pop_data[2]`` at 0.00 ns at the slow corner.

3. Diagnosis
============

The readout's clock branch arrives about 0.23 ns before the mean of all sinks (R06), so its
output register changes before the mean arrival plus the hold uncertainty. The fix belongs to
the clock tree balancing of the root-gated branches, which R06 also needs for skew, or to hold
buffers on the label outputs. Detailed routing, extraction and the sign-off timing run were not
done on this database.
