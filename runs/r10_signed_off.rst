..
   ============================================================================
   r10_signed_off.rst  ECO rounds, Vt ECO, recovery on the extraction
   ============================================================================

==================================================
r10 ECO rounds, Vt ECO and recovery on extraction
==================================================

1 Run
=====

The build folder was empty (new machine). The flow was run stage by stage
at 8 threads (``make place``, ``cts``, ``route``, ``eco``, ``eco-vt``), then
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from the Vt ECO on, at
commit 433aa48 with signoff/pending emptied beforehand. Synthesis, floorplan,
placement, clock tree and global route are the committed scripts of run r09
and gave its figures again (global route: 93 slew violations, 158 buffers in
83 nets; 302 setup buffers; routed -34.5 ps setup at SS, -9.3 ps hold at
FF). Stage times (``logs/times.txt``): synth 213 s, floorplan 16, pins 6,
pdn 8, global_place 219, scan 7, place 320, cts 513, global_route 859,
detail_route 2,405, eco 4,625, eco_vt 115, final 86, recover 752.

Three changes came from run r09:

* The ECO repairs with a slew margin of 40% (``ECO_SLEW_MARGIN_PCT``) and
  runs in rounds, each in an OpenROAD session of its own, while its
  extraction still finds a slew violation. OpenROAD times a net that the
  ECO changes on global-route estimates, which read the scan enable nets of
  the clock gate copies about 90 ps faster than extracted.
* A Vt ECO stage (``5_4_eco_vt``) fixes the last setup and hold misses by
  Vt swaps alone, so nothing is placed or routed again.
* The recovery times slack on the closed database's routed extraction
  instead of placement estimates, and the slack comparison times each
  database, mode and corner in a session of its own.

2 ECO
=====

Round 1 read the routed extraction: the repair found 476 slew violations
with the margin, resized 55 cells and inserted 723 buffers in 427 nets; setup
repair swapped one cell's Vt and hold repair inserted 510 hold buffers.
Legalization held 117,989 unchanged cells in place; 2,280 nets were routed
again. The router stopped four times on a pin that had lost its access point
(DRT-1231), each time on an untouched scan pin beside a new cell. A first
ECO try freed only the first net each log named and stopped after three
attempts (made no database); the committed script frees every net named and
routed on its fourth attempt. The router's own report ended at 3,373
markers (1,557 shorts, 1,023 end-of-line keep-out, 296 metal spacing, 215
cut spacing, 137 recheck, 128 end-of-line spacing, 17 cut shorts),
unchanged for its last iterations; sign-off's routing check found none
(section 3). The markers were not traced one by one.

The flow's extraction of round 1 read no slew violation, so no second round
ran, and -3.3 ps of setup at SS (two endpoints, -4.0 ps total) and -6.1 ps
of hold at FF (one endpoint, ``u_basis.rebuild_coef_q[30]`` on its scan
input, behind an RVT hold buffer).

The Vt ECO (``flow/eco_vt.tcl``) moved 29 cells of the worst setup path to
the next lower Vt (setup +16.2 ps at SS, hold unchanged) and the launching
flop of the hold path, ``g_lane[0].u_lane.high_4_q[15]``, from LVT to RVT
(hold +1.7 ps at FF). Its next hold pass found no swap that improved hold,
so it ends under its 5 ps hold aim; sign-off's hold limit is 0.

3 Sign-off of the closed level
==============================

Excerpt of ``build/signoff/lochsa_sus.log``::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc, lvs, gatesim, equiv, rtl, structure, crossings, mutants,
          coverage, clocks, power, ir, grid, placement, macros, ...
    SIGNOFF PASS lochsa_sus: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record
    figures: setup_slack_ns=0.016169 hold_slack_ns=0.001676
    cell_area_um2=16139 wire_length_um=6.865e+05 power_mw=58.807

Figures of the same run (``report.json``): worst signal slew 253.8 ps at SS
(``wire45910/A``), the scan enable pins of the clock gate copies at most
217.6 ps at FF; clock slew 31.8 ps at TT, clock latency 263.7 ps at SS,
skew 77.0 ps, port skew 51.0 ps; IR drop 1.543% on VDD and 1.402% on VSS;
power 58.81 mW on the workload at TT, of which 30.06 mW in the macros and
1.39 mW leakage; 119,278 placed cells, design area 30,396 um2.

4 Recovery and sign-off of the recovered level
==============================================

The recovery read ``6_final.spef`` at TT, SS and FF (343 drivers without
parasitics; on ``5_2_route`` the same count were all drivers without loads,
183 clock tree dummy loads and 160 unused macro read-data bits) and timed a batch in 10 to 23 s. Pass 1 swapped
114,123 cells and pass 2 11,760: 11,868 SLVT to LVT and 114,015 LVT to RVT,
2,083 clock cells left alone. Its func slack table::

    Scene          Setup (ps)    Recovered    Hold (ps)    Recovered
    func_tt           328.715      328.971       13.461       13.855
    func_ss            16.169       16.316       22.286       23.940
    func_ff           395.480      395.699        1.676        1.695

Mix: SLVT 1.91%, LVT 10.87%, RVT 87.22% of 119,278 cells.

Sign-off of the recovered level passed::

    PASS  frozen       logic, placement and clock tree: 0 changes
    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    SIGNOFF PASS lochsa_sus_recovered: 29 passed; not applicable: antenna,
    rebuilt, levels, faults, record
    figures: setup_slack_ns=0.016316 hold_slack_ns=0.001695
    cell_area_um2=16139 wire_length_um=6.865e+05 power_mw=58.595

Power on the workload at TT 58.59 mW (leakage 1.36 mW), IR drop 1.540% on
VDD and 1.397% on VSS, clock slew 31.5 ps.

5 Own checks
============

``make signoff`` ran every own check after both levels and exited 1 on the
slack comparison. Its summary (``build/signoff/summary.txt``)::

    lochsa_sus: SIGNOFF PASS
    lochsa_sus_recovered: SIGNOFF PASS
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

* insertion delay at SS, extracted: flops 252.6 to 287.7 ps, gated flops
  245.0 to 326.4 ps, macros 276.9 to 290.0 ps; 302.1, 342.7 and 304.5 ps
  with the derate; within 350 ps.
* scan shift: 32 chains, 12,664 flops, 12,696 bits back in 792 cycles, pass.
* Vt mix: closed SLVT 2.35%, RVT 78.64%; recovered SLVT 1.91%, LVT 10.87%,
  RVT 87.22% of 119,278 cells; both pass.
* leakage: closed 1,381.5 uW at TT 25 C and 2,110.3 uW at SS 100 C;
  recovered 1,356.5 and 1,894.0 uW; the macros 1,289 uW of each (typical
  view only).
* starting utilization 53.02%; floorplan check pass; four-state reset
  check pass.
* slack comparison, one session for each database, mode and corner, FAIL::

    Mode   Corner   Setup (ps)    Recovered    Hold (ps)    Recovered  Result
    func   tt          329.207      328.633       13.461       13.855  LOSS
    func   ss           16.169       16.316       22.286       23.940  pass
    func   ff          393.629      393.812        1.676        1.695  pass
    shift  tt         5655.099     5650.088       16.231       17.362  LOSS
    shift  ss         5530.672     5521.745       29.775       29.743  LOSS
    shift  ff         5726.400     5721.589        5.557        5.205  LOSS
    SLACK COMPARE FAIL: 4 of 6 scenes lose worst slack

  The func figures equal sign-off's. The recovery judged func setup at TT
  in its three-corner session as 328.715 ps closed and 328.971 ps
  recovered, where one session for TT reads 329.207 and 328.633 ps: the two
  set-ups differ by about 0.5 ps at TT, and the swap that cost 0.6 ps
  passed the recovery's test. The shift mode, which the recovery does not
  judge, loses 5 to 9 ps of its more than 5 ns of setup slack and 0.35 ps
  of hold at FF. The check's shift figures differ from sign-off's (sign-off
  reads shift hold equal to func hold at each corner, 1.7 ps at FF, and
  5,528.1 ps of setup at SS); not traced.

6 Failing inputs of the changed checks
======================================

The slack comparison was run on the routed database ``5_2_route`` against
itself (pass, every scene equal) and against a copy whose worst setup path
at SS had nine cells moved from LVT to RVT (``make slack-compare
CLOSED=build/lochsa_sus/5_2_route.odb RECOVERED=<copy>``)::

    Mode   Corner   Setup (ps)    Recovered    Hold (ps)    Recovered  Result
    func   tt          326.793      303.025       -2.149      -17.672  LOSS
    func   ss          -34.507     -110.796       12.279      -22.276  LOSS
    func   ff          394.984      380.748       -9.301      -19.686  LOSS
    shift  tt         5652.962     5651.268        4.890       -6.918  LOSS
    shift  ss         5528.065     5524.720       12.318       -3.757  LOSS
    shift  ff         5724.883     5722.528       -6.764      -19.686  LOSS
    SLACK COMPARE FAIL: 6 of 6 scenes lose worst slack

The nine cells included clock buffers of the launching register's path,
which is why hold moved too. On ``5_2_route`` the per-session figures
(-34.5 ps setup at SS, -9.3 ps hold at FF) equal the flow's report, where
the six-scene session of run r09 read -52.4 ps and -149.2 ps: that session
left the reference pin's clock arrival out of the port budgets (an input
arrived at 65.8 ps at a register's D pin).

The recovery's timing set-up was checked on ``5_2_route`` by swapping the
two cells of the worst SS setup path that have a higher Vt: setup at SS went
from -34.5 to -91.5 ps with the annotation count unchanged, and back to
-34.5 ps when they were swapped back.

7 Not checked
=============

* The router's 3,373 ECO markers were not traced one by one; sign-off's
  routing check and the DRC deck (116 of 580 windows) found none.
* The Vt ECO ends at +1.7 ps of hold at FF, under its own 5 ps aim.
* The recovery judges the func mode only, and in a session whose TT reading
  differs from one session per corner by about 0.5 ps; the slack comparison
  fails on it (section 5).
* The difference between the slack comparison's shift-mode figures and
  sign-off's was not traced.
