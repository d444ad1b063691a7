=====================================================
R12 Revision B area and the outline at RTL freeze
=====================================================

1. Run
======

Revision B was written as a patch to revision A (eco/revb.patch), applied to a copy of the RTL
and bench by ``make revb-sources``, and checked by ``make revb-function``. Both revisions were
synthesized by the flow with the same settings (``make revb-area``). The outline was then
derived from the measured areas, and revision B was placed and globally routed in it twice,
first at 306 rows and then at 305.

2. Revision B
=============

The patch changes five files. The register block gains ``CONTROL.DELTA`` (bits 11:8, reset by
hresetn) and reads ID 0x5457_0042, the configuration crossing carries five bits in place of
one, the descent samples delta when pass 0 of a region starts, and the first compare stage
compares the 9-bit difference with delta in place of zero. The bench package takes revision B's
ID, CONTROL mask and delta-15 case. All eleven bench runs pass on revision B, and its workload
run gives 2,231 cycles a region, as revision A's does, because the workload runs at delta 0.

Revision B synthesizes 1.75% larger than revision A, far below the plan's 8%. Revision A's
first compare stage already forms the 9-bit differences and compares them with a threshold
held at zero, so revision B adds only the delta registers and a compare with a variable
threshold in place of the constant.

=============================  ==============  ==============
Synthesis                      Revision A      Revision B
=============================  ==============  ==============
Standard-cell area             512,210.2 µm²   521,188.7 µm²
Cells                          27,877          28,723
=============================  ==============  ==============

3. Outline
==========

Revision A's standard-cell area at global route on the previous outline was 811,140 µm²
(R11 run c). Scaled by 1.0175, revision B needs about 825,300 µm², which at 53% on whole rows
and sites at 3:2 gave 306 rows by 3,678 sites. Revision B's own place and global route on that
outline measured less, and the outline was derived once more from that figure.

==================  ===================  ==============  ============  ========
Outline             Die                  Cell area (B)   Utilization   Overflow
==================  ===================  ==============  ============  ========
307 x 3,689 (R11)   1,831.20 x 1,220.94  825,300 est.    52.4% est.    n/a
306 x 3,678         1,825.92 x 1,217.16  819,475 µm²     52.5%         0
305 x 3,666         1,820.16 x 1,213.38  815,979 µm²     52.7%         0
==================  ===================  ==============  ============  ========

The outline is fixed at 305 rows by 3,666 sites, a die of 1,820.16 µm by 1,213.38 µm
(2.209 mm²) with the core 30.24 µm inside it. The cell area moves by about 0.4% from one
placement to the next, which is as much as one row changes the utilization, so the outline was
not derived a third time. Revision B's final database adds the routed repair's buffers on top of
the 52.7% measured at global route.

4. Not run
==========

Revision B's runs stopped at global route. Its coverage and mutants runs give the same figures
and survivors as revision A's.
