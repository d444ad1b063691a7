=====================================================
R08 The project's own checks on bad inputs
=====================================================

1. Runs
=======

Each check that the project writes was run once on an input spoiled on purpose, on the placed
database of the CI flow (commit f0e4b54, ``build/flow-ci``).

==========================  =====================================================  ==========
Check                       Spoiled input                                          Outcome
==========================  =====================================================  ==========
tests/check_model.py        ``--corrupt higher``: one pointer aimed at a higher    fails
                            neighbour
scripts/check_floorplan     bank 2 turned to R0 and freed, one halo removed, the   fails
                            top routing layer set to TopMetal2
flow/place_checks.tcl       the placed database timed without its constraints      fails
==========================  =====================================================  ==========

The spoiling scripts are ``tests/faults/spoil_floorplan.tcl`` and
``tests/faults/place_checks_unconstrained.tcl``.

2. The checks' own lines
========================

::

    pixel 5 has label 0, its chain ends at 8 with 2
    CHECK FAIL

    macros       FAIL  9 of 10 at their place and orientation u_banks.u_bank_2.u_macro R0 at 1071.04 475.415
    channels     FAIL  every channel between macros at least 80.0 um u_banks.u_bank_0.u_macro and u_banks.u_bank_2.u_macro 78.8 um apart
    halos        FAIL  20 macro edges guarded by 20.0 um
    layers       FAIL  signals Metal2 to TopMetal2, supply pins on TopMetal1 signal layer TopMetal2
    FLOORPLAN CHECK FAILED (4)

    [ERROR FLW-0941] Unconstrained endpoints or unclocked registers after global placement

The same floorplan check on the unspoiled database printed ``FLOORPLAN CHECK PASSED``.
