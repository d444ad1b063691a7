=====================================================
R09 First routed database and first full sign-off run
=====================================================

1. Run
======

R06's database (RTL of commit daa62d9, flow of commit e158b4b) was taken on by
``make route final FLOW_WORK=build/flow-rtl2`` with eight threads, and the result was judged by
``signoff run signoff/dormer.toml -D flow_work=build/flow-rtl2 --out build/signoff-full``.
Detailed routing took 17 minutes and ended clean.

::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.

The flow's own final report read clk_core WNS -0.20 ns with TNS -0.20 ns. The picture of the
routed block is ``r09-routed.png``.

2. Sign-off results
===================

The sign-off run gave the following verdicts per check. The DRC deck's extra rules were still
running when this record was written, so drc has no verdict here.

=============  =======  ============================================================
Check          Verdict  Finding
=============  =======  ============================================================
lock, design   pass
size           pass     25,320 of 62,000 cells
placement      pass
equiv          pass     compared with scan_en = 0 and test_mode = 0
antenna        pass
parasitics     pass
corners        pass
bench          pass     eleven runs
grid           pass
constrained    pass
clocks         pass
exceptions     pass
sdc            pass
coverage       pass
power          pass
routing        pass
macros         pass
ir             pass     fed over the TopMetal1 pins, not yet at the SoC's strap crossings
lvs            pass     the kit's SRAMs as black boxes
structure      fail     29 unread AHB inputs not listed
crossings      fail     95 crossings in func and 1,576 in scan_capture not listed
electrical     fail     clock buffers with fanout 32 and 16, 17 slew misses, one SRAM output over 64 fF
slack          fail     setup -0.659 ns, hold -0.273 ns at the slow corner
gatesim        fail     the test_mode run on both netlists
rtl            fail     hresetn declared as a synchronous reset
mutants        open     25 of 30, listed in the bench's pending list
=============  =======  ============================================================

The worst setup path runs from ``u_walker[3].state[2]`` to the enable of a leaf clock gate.
The worst hold path runs from ``u_loader.store_data[38]`` to ``A_DIN[38]`` of a store buffer,
whose hold requirement is 0.85 ns at the slow corner. Each mode and corner misses on 12 to 92
endpoints.

::

    fail setup/func/slow_1p08V_125C: -0.65855 ns (at least 0), u_walker[3].state[2]$_DFFE_PN0P_/Q to _40970_/GATE; 14 of 13799 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.22735 ns (at least 0), u_loader.store_data[38]$_DFFE_PP_/Q to u_store.u_buffer_1.u_macro/A_DIN[38]; 86 of 13607 endpoints miss

The DRC deck's main rules had finished. The back-end rules reported 604 markers of M1.b and
the well rules 8 of NW.b1, all on the vertical line x = 1,307.9 um, where the two macros of
each abutted pair meet.

3. Fixes
========

The structure and crossing entries were written into the sign-off configuration and hresetn
is now declared as an asynchronous reset, since its registers use it so. A rerun of structure
and crossings on the same database passed both (``build/signoff-sc``). The abutted pairs break
the kit's Metal1 and n-well spacing at their shared edge, so the pairs need a gap of a few
micrometres; the floorplan is to be changed accordingly. Hold repair at the SRAM inputs, the
clock tree's fanout and the walker's clock-gate enable path are flow work for the next run.
