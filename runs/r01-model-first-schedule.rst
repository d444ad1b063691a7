=====================================================
R01 Reference model, first schedule
=====================================================

1. Run
======

The reference model (``python3 model/twe_model.py --case workload``) counted cycles for the
first schedule of the specification: full-length later passes, a scan over every pending quad
and walkers after the passes. It ran on the 30 workload regions of the testbench images with
two, three and four walkers.

2. Result
=========

The model's own lines for four walkers were these.

::

    walkers 4  passes 1,893  walk 1,642  readout 516  region mean 4,051  worst 6,125 (region 2)

About 41% of the pixels are plateau pixels, because sensor noise gives gradients of 0 to 6
with many ties. A region left 896 pixels to the walkers, against the 450 to 640 that the plan
expected, and nearly every one of them was a short walk of its own.

3. Decision
===========

The region budget is 2,400 cycles, so the schedule was changed before more RTL was written:
later passes process only the quad rows that can change, the readout labels every pointer
whose target precedes it, walks run alongside the later passes and abandon a walk that meets a
pending plateau record, and walker starts are limited to pointers into a later quad. The
specification, section 17, records each step with the model's figure.
