..
   ============================================================================
   r09_make_signoff.rst  make signoff from an empty build
   ============================================================================

==========================================
r09 make signoff from an empty build
==========================================

1 Run
=====

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran at commit 4c9d89d on an
empty build folder: synthesis to GDS, the ECO, the recovery, ``signoff run``
on both levels and every own check. The flow stages ran at 8 threads, the
recovery at 8 and each sign-off run at ``-j 6``. Synthesis, the floorplan, the
placement and the clock tree were rebuilt from the same committed files as in
run r08 and gave the same figures (clock tree repair: 242 slew buffers, 290
setup buffers, 8,827 hold buffers, 1,081 cells to a lower Vt; +0.9 ps setup
and +6.4 ps hold).

Two changes came from run r08.

* Repair on the global routes and in the ECO works with a slew margin of 25%
  (``ROUTE_SLEW_MARGIN_PCT``), since the global routes read the scan enable
  nets of the clock gate copies about 90 ps faster than extracted.
* The ECO holds a cell in place during legalization only while its master
  and location are unchanged, so that resized cells may move (round r08b
  stopped on four overlaps).

Repair on the global routes found 93 slew violations with the margin (r08:
6 without it) and inserted 158 buffers in 83 nets. After that repair the
worst setup endpoint read -65.9 ps at SS (``g_lane[1].u_lane.x_re_q[8]``,
behind a BUFx2 that drives 36.8 fF at 305.6 ps of slew) and the next -13.4
ps; hold read +5.3 ps at FF.

Stage times (``logs/times.txt``): synth 187 s, floorplan 16 s, pins 6 s, pdn
8 s, global_place 182 s, scan 6 s, place 293 s, cts 459 s, global_route 715 s.
Detailed routing ended clean (34,815, 4,731, 3,199, 82, 8, 8, 0 violations;
2,129 s). The routed database read -34.5 ps of setup at SS on the same
endpoint and -9.3 ps of hold at FF in the flow's extraction.

2 ECO
=====

The ECO's repair with the 25% slew margin found 44 slew violations, resized 4
cells and inserted 47 buffers in 42 nets; hold repair inserted 509 hold
buffers. Legalization held 118,041 unchanged cells in place and ended
without overlaps. 1,103 nets were routed again. The flow's extraction of
``5_3_eco`` read +8.9 ps of setup at SS and +9.3 ps of hold at FF (2,799 s).

The router's own report kept 742 markers after the ECO (385 shorts, 220
end-of-line keep-out, 50 metal spacing, 49 cut spacing, 33 end-of-line
spacing, 5 cut shorts), unchanged through its last iterations. Sign-off's
routing check, which runs the router's checker afresh, found none, as in
run r08, and the DRC deck passed in its windows. The markers were not traced
one by one.

3 Sign-off of the closed level
==============================

Excerpt of ``build/signoff/lochsa_sus.log``::

    OPEN  electrical   7 of 13 items passed
          fail slew/func/SS: 14 pins over; worst
          u_select.g_user[42].u_original_gate.u_icg_copy4/SE 0.3321 ns (at most 0.32)
          fail slew/func/FF: 18 pins over; worst ... 0.3409 ns (at most 0.32)
    PASS  slack        36 of 36 items passed
    PASS  routing, drc, lvs, gatesim, equiv, rtl, structure, crossings,
          mutants, coverage, clocks, power, ir, grid, placement, macros
    SIGNOFF OPEN lochsa_sus (not signed off): 27 passed; open: electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: setup_slack_ns=0.008873 hold_slack_ns=0.009266
    cell_area_um2=16010 wire_length_um=6.8545e+05 power_mw=58.788

Other figures of the same run: clock slew 31.5 ps at TT, clock latency 264 ps
at SS, skew 77 ps, port skew 50.3 ps at SS (limit 62.5), IR drop 1.538% on
VDD and 1.392% on VSS, power 58.79 mW on the workload at TT of which 30.06 mW
in the macros and 1.38 mW leakage. The slew margin took the scan enable
misses from 95 pins at up to 387.6 ps (r08) to 14 pins at up to 332.1 ps at
SS.

4 Recovery and sign-off of the recovered level
==============================================

The recovery (2,159 s) swapped 12,699 SLVT cells to LVT and 124,654 LVT cells
to RVT in two passes, and left 2,083 clock cells alone: SLVT 0.48%, LVT
5.54%, RVT 93.98% of 118,601 cells.

Sign-off of the recovered level failed on setup::

    FAIL  slack        35 of 36 items passed
          fail setup/func/SS: -0.15424 ns (at least 0),
          g_lane[3].u_lane.acc_im_q[2]$_DFFE_PP_/QN to
          g_lane[3].u_lane.acc_im_q[31]$_DFFE_PP_/D; 643 of 27918 endpoints miss
    OPEN  electrical   the same 14 scan enable pins as the closed level
    PASS  frozen, lvs, gatesim, equiv, drc, routing, ir, clocks, power, mutants, ...
    SIGNOFF FAIL lochsa_sus_recovered (not signed off): 27 passed; failed: slack;
    open: electrical; not applicable: antenna, rebuilt, levels, faults, record

The recovery judges slack on placement estimates, which read paths faster
than the extracted routes, so it swapped cells on paths that have no slack
after extraction. It must read the routed database's extraction. This miss
is in signoff/pending.

5 Own checks
============

The own checks were first run by their ``make signoff-own-*`` steps by hand
beside the sign-off runs, on ``6_final.odb`` (closed) and ``7_recovered.odb``
(recovered); ``make signoff`` then ran them again after both levels and
ended with exit status 1. Its summary (``build/signoff/summary.txt``)::

    lochsa_sus: SIGNOFF OPEN
    lochsa_sus_recovered: SIGNOFF FAIL
    utilization: PASS
    floorplan-check: PASS
    xreset: PASS
    insertion-delay: PASS
    scan-shift: PASS
    vt-mix-closed: PASS
    vt-mix-recovered: PASS
    leakage-closed: PASS
    leakage-recovered: PASS
    slack-compare: FAIL

The figures below are from the runs by hand.

* insertion delay at SS, extracted: flops 252.5 to 287.8 ps, gated flops
  244.5 to 326.2 ps, macros 276.7 to 291.1 ps; 302.2, 342.5 and 305.7 ps
  with the derate; within 350 ps.
* scan shift: 32 chains, 12,664 flops, 12,696 bits back in 792 cycles, pass.
* Vt mix, closed: SLVT 2.26%, LVT 18.90%, RVT 78.84% of 118,601 cells.
* leakage, closed: 1,379.7 uW at TT 25 C and 2,096.8 uW at SS 100 C, the
  macros 1,289 uW of it at both (typical view only).
* starting utilization 53.02%; floorplan check 18 of 18 passed.
* Vt mix, recovered: SLVT 0.48%, LVT 5.54%, RVT 93.98%, pass.
* leakage, recovered: 1,322.2 uW at TT 25 C and 1,641.4 uW at SS 100 C.
* four-state reset check: pass (summary above).
* slack comparison: FAIL, 3 of 6 scenes lose worst slack. Its table::

    Mode   Corner   Setup (ps)    Recovered    Hold (ps)    Recovered  Result
    func   tt          130.587      130.923     -163.839     -161.699  pass
    func   ss          -45.605     -154.236     -202.584     -198.177  LOSS
    func   ff          229.797      230.080     -143.699     -144.493  LOSS
    shift  tt         5482.058     5482.398     -163.839     -161.699  pass
    shift  ss         5306.798     5307.214     -202.584     -198.177  pass
    shift  ff         5579.897     5580.188     -143.699     -144.493  LOSS

  The recovered setup loss at SS agrees with sign-off (-154.2 ps). The
  check's own readings of the closed database do not: it reads -45.6 ps of
  setup at SS and -143.7 ps of hold at FF where sign-off reads +8.9 and
  +9.3 ps. The check sets up its scenes differently from sign-off (not yet
  traced: constraints, case analysis or corner set-up), so its absolute
  figures are not to be quoted; only its loss at SS matches sign-off.

6 Failing input of the frozen outline
=====================================

The floorplan check's frozen outline was run on a copy of ``3_3_place.odb``
whose die was widened by 2.16 um (``make floorplan-check
PLACED_DB=<copy>``, exit status 2)::

    FAIL  outline: aspect 1.512, long edges must run east-west at 3:2
    FAIL  frozen outline: die 290.196 x 191.970 um, frozen at 288.036 x 191.970 um
    FAIL  pin sides: m_axis_tdata[0] is on the none edge, not east
    15 passed, 3 failed

7 Not checked
=============

* The recovered level's setup row was added to
  signoff/pending after its run had started, so that run names it failed.
* The router's 742 ECO markers were not traced one by one.
* The disagreement between the slack comparison and sign-off on the closed
  database was not traced.
