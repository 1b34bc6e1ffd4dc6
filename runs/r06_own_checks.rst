..
   ============================================================================
   r06_own_checks.rst  Scan shift, Vt mix, leakage and recovery trial
   ============================================================================

============================================
r06 Scan shift, Vt mix, leakage and recovery
============================================

1 Runs
======

The project's own scripts were run on a copy of the placed database of run
r02c (``3_3_place.odb``), since no closed database existed yet:
``make scan-shift``, ``vt-mix``, ``leakage`` and ``slack-compare``, and the
recovery swap ``flow/recover.tcl`` on the same copy with estimated
parasitics. Each script prints one PASS or FAIL line and exits non-zero on a
miss or when it cannot run.

2 Results
=========

The following table gives the results on the placed database and on its
recovered copy.

=================  ========================================  ========================================
Check              Placed database                           Recovered copy
=================  ========================================  ========================================
Scan shift         32 chains of 395 to 396 flops, 12,696     pass
                   bits back in 792 cycles
Vt mix             SLVT 0%, LVT 19.08%, RVT 80.92% of        LVT 6.80%, RVT 93.20%
                   105,843 cells
Leakage, TT        1,339.0 uW (cells 50.0 uW)                1,309.7 uW (cells 20.7 uW)
Leakage, SS 100 C  1,804.6 uW (cells 515.6 uW)               1,532.9 uW (cells 243.9 uW)
Slack comparison   equal to itself in every scene            no scene worse than the placed database
=================  ========================================  ========================================

The recovery swapped 13,006 cells from LVT to RVT and left the 156 clock
gates alone. The worst setup slack of func at SS stayed at -29.969 ps.

The macros' leakage, 1,289 uW of every total, comes from their typical-only
Liberty at both corners, so the SS figures are estimates. The scan shift
simulation renames LVT and SLVT cells to the RVT models, which have the same
function, and gives the flop models 100 ps to QN, because the clock tree has
no delay in the simulation.

3 Failing inputs
================

Each script was seen to fail once, as the following table shows.

==============  ==============================================  =======================================
Script          Bad input                                       Output
==============  ==============================================  =======================================
Scan shift      SE of the 200th flop of chain 5 moved to a      ``SCAN SHIFT FAIL: 1 of 32 chains``,
                tie-low net                                     279 errors in 397 bits
Vt mix          ``RVT_MIN_PCT=85``                              ``VT MIX FAIL: RVT 80.92% under 85%``
Leakage         SLVT Liberty left out, and a missing database   failure and ORD-0007, non-zero exit
Slack compare   one AO221x1 on the worst path swapped to RVT    func SS setup -29.969 to -46.580 ps,
                                                                ``1 of 6 scenes lose worst slack``
Recovery        missing closed database                         ORD-0007, nothing written
==============  ==============================================  =======================================

4 Not checked
=============

None of the scripts has run on a routed or recovered routed database, with
extracted parasitics, or with a propagated clock tree. The recovery finds no
SLVT cell on the placed database, so its SLVT to LVT step is untried.
