..
   ============================================================================
   r11_make_signoff.rst  Fitted wire parasitics, small ECO, recovery by scene
   ============================================================================

==================================================
r11 Fitted wire parasitics, small ECO, recovery
==================================================

1 Run
=====

The build folder was empty. The flow ran stage by stage at 8 threads
(``make route``, ``eco``, ``eco-vt``, ``final``), then ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record`` at commit 6349356. Global route stopped
twice on GRT-0228 before its fallback took its committed form (section 5),
so that stage ran three times and the detailed route once more; each later
stage ran once on the committed scripts, which the content stamps confirm.
Stage times (``logs/times.txt``, the runs kept): synth 225 s, floorplan 18,
pins 7, pdn 8, global_place 199, scan 7, place 372, cts 492, global_route
1,084, detail_route 2,307, eco 1,455, eco_vt 98, final 73, recover 542 s to its scene check (with GDS and extraction after it).

2 Slack comparison against sign-off
===================================

On run r10 the comparison read 5.557 ps of shift hold at FF on the closed
database, where sign-off read 1.676 ps, equal to its func figure, and its
shift setup figures were 2 to 5 ps off sign-off's. Sign-off times with copies
of the sequential libraries in which the ICG clock arc (GCLK from CLK) has no
``when`` condition. With the kit's view, OpenSTA passes no clock through a
gate whose test enable is held at 1, which the shift mode does by case
analysis, so every gated register went untimed in the shift mode, and the
worst hold path of both modes (QN to SI behind ``u_icg_copy74``) was not
seen. The project now makes the same copies at run time (``make
timing-libs``: one line less for each of the ten ICG cells, checked by
count), and the copies equal sign-off's apart from blank lines.

The comparison no longer times the databases itself. It reads
``setup_slack_MODE_CORNER_ns`` and ``hold_slack_MODE_CORNER_ns`` from each
level's report.json, after matching the digest that the report holds for the
database to the file in the build, so its figures are sign-off's. On run r10
it fails as it should, and it fails on a report made from another database:

.. code-block:: text

    func   TT          329.207      328.633       13.461       13.855  LOSS
    shift  SS         5528.092     5519.443       22.286       23.940  LOSS
    SLACK COMPARE FAIL: 4 of 6 scenes lose worst slack
    SLACK COMPARE FAIL: build/signoff/lochsa_sus_recovered/report.json was
    not made from build/recover_trial/7_recovered.odb

3 Recovery in every mode and corner
===================================

The recovery's search still times func at TT, SS and FF in one session. The
result is then timed in one OpenROAD session per mode and corner, as sign-off
times it (``flow/scene_timing.tcl``), and a scene that loses setup or hold
slack sends back the swapped cells on its paths. On r10's closed database the
six sessions read sign-off's figures exactly (shift FF 5725.210 and
1.676 ps, func TT 329.207 and 13.461 ps), where the search session reads TT
setup 0.49 ps and FF setup 1.85 ps apart. The search keeps clear of the
cells on every scene's paths within 20 ps of its worst slack where the two
readings differ (the shift scenes, func TT and FF: 524 cells).

A first trial swapped 6,800 flops as before and lost slack in three scenes
(func TT, shift SS and FF) on paths without a swapped cell. A flop's Vt sets
the load of its clock pin, so the swap moved the arrivals on its leaf net,
the mean clock arrival and the reference pin of the port budgets. Clock
sinks now keep their Vt with the clock gates and buffers. The second trial
on r10's closed database lost no slack in any scene:

.. code-block:: text

    scene round 1: no scene loses slack, 0 swapped cells on their paths, 525 s
    func_tt           329.207      329.207       13.461       13.461
    func_ss            16.169       16.275       22.286       22.286
    shift_ss         5528.092     5528.092       22.286       22.286
    moves: 12165 SLVT to LVT, 0 SLVT to RVT, 99489 LVT to RVT, 14452 clock cells left alone
    mix: SLVT 1.77%, LVT 16.62%, RVT 81.61% of 119278 cells

4 Router markers after the ECO
==============================

None of r10's 3,373 ECO markers is in the written database. The router's
checker, run afresh on 5_2_route, 5_3_eco_1, 5_4_eco_vt and 6_final in strips
with two tilings half a tile apart, keeping only markers that both report,
finds no violation on any of them. The markers came from the ECO session:
its first detailed route stopped on DRT-1231 in iteration 0, the nets named
were freed, and the router ran three more times in the same session. The
router keeps its own copy of the design between calls and takes in no wire
change, so each attempt started from the aborted one (12,066 to 12,947
violations at iteration 0) and reported shapes that were never written. One
marker of each class was traced against the written database:

=========================  ===========================================================
Class                      Finding in 5_3_eco_1.odb
=========================  ===========================================================
Short, M3                  ``s_axis_tdata[7]`` has no M3 there, its wire is 54 nm east
Lef58EolKeepOut, M2        the new net's M2 ends 41 nm short of the keep-out
Metal Spacing, M2          neither net has a shape there (91 and 64 nm away)
Lef58CutSpacingTable, V3   the net's nearest V3 cut is 96 nm away
Recheck, M3                the rerouted scan enable net's M3 lies 270 nm west
Lef58SpacingEndOfLine, M3  the new net's M3 runs 54 nm east, not at the line end
Cut Short, V2              the new net's nearest V2 is 144 nm away
=========================  ===========================================================

In 3,499 of 3,712 references to a rerouted net, that net has no shape at the
marker, and 59% of the markers lie within 40 nm of a router tile edge. The
ECO now checks its written database in a session of its own
(``flow/route_check.tcl``) after every round and fails on any violation.
The check fails on a copy with one wire of ``s_axis_tdata[7]`` moved onto
``s_axis_tdata[10]`` (2 shorts), and on a missing or unreadable database.
5 Wire parasitics and repair at global route
============================================

``checks/rc_correlation.tcl`` times the same nets three ways: the routed
extraction, a fresh global route with the flow's settings, and the placement
estimate. On r10 the kit's setRC.tcl read the scan enable nets of the clock
gate copies 15.8 ps fast at global route and 41.6 ps fast at placement. The
cause is vias, not per-layer R or C: they carry 32 of the extraction's 57
ohm/um on signal nets, and the detailed route has 2.3 times the V2 and 5
times the V3 of the global route. ``flow/rc.tcl`` takes each layer's R and C
from a least-squares fit of the extraction over routed length and vias,
adds 15.5 ohm/um on M2 and M3 for the via stacks of long trunks, keeps the
extraction's own cut resistances (they are stored in the database, and
sign-off's extraction reads them), and sets the placement wire RC from the
extracted totals. It is used from global placement to the ECO. The following
table gives the mean estimate minus extraction of the worst load's slew at
global route, the mean delay ratio at global route, and the mean slew
difference at placement, with the kit's file and with the fitted one on r10's
nets, and with the fitted one on r11's routed database (nets and extracted
slew are r10's).

.. code-block:: text

    Group              Nets   Slew |  GR slew difference  |    GR delay ratio    | Placement slew diff. 
                                ps |    kit    fit    r11 |    kit    fit    r11 |    kit    fit    r11
    all              118900   32.6 |    1.5    1.3    1.3 |  0.983  1.015  1.016 |   -0.6    0.1    0.1
    clock              2083   27.1 |    0.9    0.6    0.6 |  1.118  1.141  1.160 |   -0.7   -0.6   -0.6
    scan_enable         375  176.2 |   11.5   12.5   12.2 |  0.908  0.966  0.987 |  -17.3   -5.7   -4.0
    scan_enable_icg      47  142.7 |  -15.8   -8.3   -4.3 |  0.876  0.945  0.965 |  -41.6    2.2    4.1
    reset                53   95.5 |    6.0    5.3    6.5 |  1.055  1.084  1.125 |   -1.6    8.7    9.8
    fanout 16+         1962  123.6 |    0.1    0.1    1.1 |  0.885  0.929  0.931 |  -11.5   -1.1   -2.7
    layer M2          48310   27.9 |    1.5    1.3    1.3 |  0.965  0.960  0.968 |   -0.5   -0.2   -0.2
    layer M3          60900   32.1 |    1.5    1.5    1.5 |  0.949  1.045  1.051 |   -0.5    0.0   -0.0
    layer M4           7163   47.6 |    1.3    0.3    0.5 |  1.075  1.039  1.031 |   -1.7    0.8    0.4
    layer M6           1788  101.4 |   -0.5   -1.3   -2.2 |  0.986  0.979  0.937 |   -2.8    9.5    8.5

Single nets with detours keep reading fast (net29055: 306 um routed against
168 um globally, 556 ps extracted against 149 ps estimated), which no wire
parasitics model. Global route therefore repairs slew at a margin of 30%,
which covers the 5% of nets over 150 ps whose global route reads at least
28% fast.

The incremental update after that repair stopped with GRT-0228 (edge usage
65535 at (368, 181), an underflow of this OpenROAD release) in both tries.
``global_route.tcl`` now catches it, routes the block again from scratch,
repairs once more outside the incremental mode and routes again (about a
minute a route). The following table compares r10 and r11.

=============================  ==============  ==============
Figure                         r10             r11
=============================  ==============  ==============
Placement setup at SS          -30.0 ps        -29.9 ps
Global route setup, TNS        -65.9, -408.6   -18.7, -32.8
Global route hold              +5.3 ps         +9.7 ps
Global route slew violations   6               0
Routed setup, TNS              -34.5, -34.5    +1.9, 0
Routed hold, TNS               -9.3, -38.5     -5.6, -11.2
Routed slew violations         8               0
Design area after route        30,224 um2      30,312 um2
=============================  ==============  ==============

6 ECO
=====

The ECO now repairs hold at its own 4 ps margin (``ECO_HOLD_MARGIN_PS``), as
it times on the routed extraction, and slew at 10%; at the stages' 10 ps and
40% it buffered 510 hold endpoints and 427 nets in r10. New cells get a
site of padding on each side before legalization, and after each round the
written database passes the route check in a session of its own. The
following table gives the ECO of both runs.

==============================  ====================  ====================
Figure                          r10                   r11
==============================  ====================  ====================
Slew buffers                    723 in 427 nets       0
Hold buffers                    510                   69
Resized cells                   --                    1
Nets rerouted                   2,280                 141
Route attempts, DRT-1231        4, 3 stops            1, none
Router markers at the end       3,373                 0
Route check on the database     --                    0 violations
Slew violations, extraction     0                     0
Setup, hold after the ECO       -3.3, -6.1 ps         +7.5, +4.0 ps
Stage time                      4,625 s               1,455 s
==============================  ====================  ====================

The Vt ECO then made 17 swaps for hold: setup +7.5 ps at SS and hold
+5.0 ps at FF in the flow's reading (r10: 30 swaps, +16.2 and +1.7 ps in
sign-off's).

7 Sign-off
==========

Both levels gave SIGNOFF PASS, and every own check passed:

.. code-block:: text

    SIGNOFF PASS lochsa_sus: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lochsa_sus_recovered: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    func   SS            7.461        7.462       20.616       20.616  pass
    shift  FF         5739.783     5739.783        5.009        5.009  pass
    SLACK COMPARE PASS: no scene loses worst setup or hold slack

The recovery's own per-scene reading of the closed database equals
sign-off's in all twelve figures. The following table gives the main figures
of both runs.

==================================  ==================  ==================
Figure                              r10                 r11
==================================  ==================  ==================
Setup at SS, closed / recovered     +16.2 / +16.3 ps    +7.5 / +7.5 ps
Hold at FF, closed / recovered      +1.7 / +1.7 ps      +5.0 / +5.0 ps
Worst signal slew at SS             253.8 ps            274.3 ps
Clock slew at TT                    31.8 ps             31.2 ps
Port skew at SS                     51.0 ps             40.9 ps
IR drop VDD / VSS                   1.54 / 1.40%        1.25 / 1.45%
Power at TT, closed / recovered     58.81 / 58.59 mW    59.22 / 59.17 mW
Leakage at SS 100 C, closed / rec.  2.110 / 1.894 mW    2.088 / 2.020 mW
SLVT / RVT, recovered               1.91 / 87.22%       1.52 / 82.27%
Placed cells                        119,278             119,220
Die                                 288.036 x 191.970   288.036 x 191.970
Slack comparison                    FAIL                PASS
==================================  ==================  ==================

Setup at SS closes with less margin than in r10 (7.5 against 16.2 ps),
since the Vt ECO aims at 5 ps and starts from +7.5 ps; hold closes with more
(5.0 against 1.7 ps). The recovery keeps clock sinks at their Vt, so the
recovered database leaks more at SS than r10's (2.020 against 1.894 mW) and
has fewer RVT cells, both well inside the limits.

8 Not done and weaknesses
=========================

* The build went stage by stage, with two reruns of global route while its
  GRT-0228 fallback was written; the release run is to start from a clean
  checkout with an empty build.
* GRT-0228 remains a fault of this OpenROAD release. The fallback repairs
  outside the incremental mode, where changed nets are timed on placement
  estimates until the final global route.
* The route check keeps markers that both tilings report, so a real
  violation that only one tiling shows would be missed.
* The ECO still retries in the same session after DRT-1231. It did not occur
  in this run.
* The search session of the recovery reads TT and FF setup up to 2.7 ps
  apart from sign-off, and guards 2,727 cells for that reason.
* The DRC deck ran on 116 of 580 windows.
