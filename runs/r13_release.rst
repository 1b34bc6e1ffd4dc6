..
   ============================================================================
   r13_release.rst  Release 1.0.1: make signoff with signoff run --release
   ============================================================================

==================================================
r13 Release 1.0.1
==================================================

1 Run
=====

Commit 09a9eb9 was cloned into an empty folder, whose ``build/`` was a link
to an empty cache folder, and ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` ran in it once. A CI run at 4 threads ran beside
it up to the clock tree stage, and a rerun of the clock tree stage (section
4) beside global route.

Stage times from ``build/lochsa_sus/logs/times.txt``: synth 228 s, floorplan
22, pins 6, pdn 8, global_place 190, scan 6, place 366, cts 518,
global_route 1,043, detail_route 2,358, eco 2,469, eco_vt 93, final 93,
recover 664 s. Global route met GRT-0228 once in its incremental update and
took its fallback, as in run r12.

2 Sign-off
==========

The recovered level gave SIGNOFF PASS with ``--release`` (30 checks passed;
antenna, rebuilt, levels and faults not applicable). The closed level's
sign-off was stopped by the kernel's out-of-memory killer 15 minutes in
(``Out of memory: Killed process 13845 (python3) ... anon-rss:9833548kB``),
after two drc draws (section 3) and three insertion delay reports
(section 6) had been started beside the two sign-off runs. Its log ended
after the lvs check, with no verdict, so the summary of ``make signoff`` had
no verdict for ``lochsa_sus`` and the slack comparison failed for want of
its report:

.. code-block:: text

    lochsa_sus:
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
    views: PASS
    digests: PASS

``signoff run signoff/lochsa_sus.toml -j 6 --release``, the command of
``make signoff``, then ran alone in the same clone and build and gave
``SIGNOFF PASS lochsa_sus: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults``. ``make signoff-own-slack-compare`` passed after
it. The record check passed 16 of 16 items on each level against run r11's
figures in ``runs/signoff.csv``.

.. code-block:: text

    Mode   Corner   Setup (ps)    Recovered    Hold (ps)    Recovered  Result
    func   TT          329.895      329.895       10.654       10.654  pass
    func   SS            5.474        5.533       20.290       20.290  pass
    func   FF          400.599      400.599        5.071        5.071  pass
    shift  TT         5672.159     5672.159       10.654       10.654  pass
    shift  SS         5547.308     5547.308       20.290       20.290  pass
    shift  FF         5741.350     5741.350        5.071        5.071  pass
    SLACK COMPARE PASS: no scene loses worst setup or hold slack

The following table gives sign-off's figures of the recovered level against
run r12's.

==========================  ============  ============
Figure                      r12           r13
==========================  ============  ============
Setup at SS, closed         +7.461 ps     +5.474 ps
Setup at SS, recovered      +7.462 ps     +5.533 ps
Hold at FF                  +5.009 ps     +5.071 ps
Placed cells                119,220       119,213
Wire                        687,155 um    687,108 um
Power at TT, closed         59.215 mW     59.213 mW
Power at TT, recovered      59.166 mW     59.161 mW
IR drop, VSS                1.452%        1.452%
Clock slew at TT            31.2 ps       30.4 ps
Port skew at SS             40.9 ps       40.6 ps
Mean clock arrival, SS      269.43 ps     269.52 ps
Stock drc markers           59,705        59,905
SLVT, RVT, recovered        1.52%, 82.27% 1.49%, 82.42%
==========================  ============  ============

Bench, coverage and mutant figures equal run r12's (17,821 cycles, 98.8% and
96.3%, 93.3% and 95%).

3 Design rule check over more of the die
========================================

Sign-off's drc check ran on the release 1.0 database (run r12) with four
other draws of windows, ``signoff run signoff/lochsa_sus_recovered.toml
--only drc --seed N`` for N = 1 to 4, side by side at ``-j 3``. Each draw
checked 116 of the 580 windows, and each failed on the same marker:

.. code-block:: text

    FAIL  drc          3 of 4 items passed, 1413 s
            fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances—both
            with a 5 nm M2 end-cap : 23nm' at (270.92, 110.53) in lochsa_sus; stock blocks have none

======  ========  =====================  ==============  ======
Seed    Windows   Markers outside stock  Stock markers   Time
======  ========  =====================  ==============  ======
1       116       1 (V1.S.2)             60,624 in 18    1413 s
2       116       1 (V1.S.2)             59,500 in 17    1399 s
3       116       1 (V1.S.2)             58,326 in 16    1368 s
4       116       1 (V1.S.2)             62,742 in 18    1376 s
======  ========  =====================  ==============  ======

All four draws held the window of this marker, and the release run's own
draw did not. The marker lies at the
clock pin of ``u_basis.g_word[8].u_word_gate.u_icg`` (ICGx8DC_ASAP7_75t_L,
mirrored). The router dropped a V1 cut from the pin's M1 at (270.909,
110.511), 10 nm across and 18 nm up from a V1 cut that the cell carries in
its own layout (20.6 nm corner to corner, against 23 nm). The technology LEF
gives the router 18 nm of V1 spacing only, and the cells' own cuts lie off
the routing grid, so nothing keeps a routed cut 23 nm from them. A search of
the whole GDS of run r12 for routed V1 cuts within 23 nm of a cell's V1 cut,
corner to corner, found this one alone among 4,344,216 routed and 202,530
cell cuts.

Commit 09a9eb9 gives every cell V1 cut a router obstruction 5 nm wider on
each side before detailed route (``flow/detail_route.tcl``), which the
database keeps for the ECO. Pin access then found 15,847 valid via access
points against 15,879 in run r12, and still none without access. The same
four draws on this run's recovered database:

======  ========  =====================  ==============  ======
Seed    Windows   Markers outside stock  Stock markers   Time
======  ========  =====================  ==============  ======
1       116       0                      60,272 in 18    2228 s
2       116       0                      59,482 in 17    2218 s
======  ========  =====================  ==============  ======

Both passed (``PASS  drc          3 of 3 items passed``). Seeds 3 and 4 were
not run on this database: they were held back after the out-of-memory stop
of section 2, and there was no time for them after sign-off.

4 Repeatability
===============

Each stage now logs the digest of its database. ``runs/r13_digests.txt``
holds this run's (``make digests``), and ``runs/r12_digests.txt`` those of
run r12, taken from its databases after that run.

======================  =============  ======================
Stage                   Database       Against run r12
======================  =============  ======================
synth to place (7)      each stage's   equal
cts                     4_2            differs
global_route            5_1            equal
detail_route to recover 5_2 to 7       differ
======================  =============  ======================

``make digests DIGESTS=runs/r12_digests.txt`` names the first stage that
differs: ``digests: first stage that differs from runs/r12_digests.txt:
cts``.

The clock tree stage's database differs from run r12's although none of its
inputs changed. Written out as DEF, the two differ in two cells, hold
buffers whose orientation is S in one and FS in the other, from
``optimize_mirroring`` (43,170 cells mirrored in run r12, 43,168 here). The
stage was run a third time on run r12's placed database, beside this run's
global route, and gave a third digest, with four cells mirrored differently
from this run's (two AO cells and two hold buffers) and 43,168 mirrored. The
orientation of a cell whose wire length is equal either way is therefore
decided differently from run to run, on one machine at 8 threads. The
global route reports equal run r12's (-18.7 ps before repair at SS), so the
difference did not reach timing there. Detailed route differs from run r12
by the V1 obstructions as well, so later stages cannot show which of the two
made the rest of the difference.

5 Detailed route and ECO
========================

======================  =============  =============
Quantity                r12            r13
======================  =============  =============
Wire after detail       687,036 um     687,004 um
Vias after detail       1,230,306      1,229,982
Setup at SS, routed     +1.9 ps        +3.7 ps
Hold at FF, routed      -5.6 ps        -4.8 ps
ECO cells added         69             62
ECO nets rerouted       141            127
Setup at SS after ECO   +7.5 ps        +5.5 ps
Hold at FF after ECO    +4.0 ps        +4.0 ps
======================  =============  =============

The ECO's first detailed route stopped on DRT-1231 (``Pin
u_basis.g_word[11].u_word_gate.u_icg_copy8/SE does not have access
point``), which had not occurred since run r10. The ECO's retry took that
net's wires off and routed again. The router's own count then stayed at 65
violations over every iteration, where run r12's fell from 65 to 0. The
route check on the written database, on both tilings, kept none of them (116
and 89 markers, none in both), and sign-off's routing and drc checks
then found no violation either (section 2).

6 Own checks and views
======================

Every own check passed in ``make signoff`` (section 2). The figures:

.. code-block:: text

    LEAKAGE PASS: 1378.200 uW at TT, 2087.587 uW at SS, macros 93.5% and 61.7%   (closed)
    LEAKAGE PASS: 1368.238 uW at TT, 2016.173 uW at SS, macros 94.2% and 63.9%   (recovered)
    VT MIX PASS: SLVT 2.05% (at most 32%), RVT 79.07% (at least 35%) of 119213 cells   (closed)
    VT MIX PASS: SLVT 1.49% (at most 32%), RVT 82.42% (at least 35%) of 119213 cells   (recovered)
    SCAN SHIFT PASS: 32 chains, 12664 flops, 12696 bits back in 792 cycles

``make insertion-delay`` on the recovered database at SS, TT and FF, each
with a results folder of its own, gave the register mean that the port
budgets count from as 269.5, 205.9 and 170.6 ps, and the latest gated flop
at 323.7 ps at SS (339.9 ps with derates). The first attempt of these
reports stopped on a missing reports folder and was run again.

``make views-check`` passed:

.. code-block:: text

    VIEWS ABSTRACT PASS: 266 signal and 36 supply pin shapes clear of obstructions, 266 edge lanes clear, M1 to M9 obstructed elsewhere
    VIEWS CHECK PASS: ports of LEF, 6 Liberty and 2 netlists match the RTL, LEF 288.036 x 191.97 um, SS arcs within 0.001 ps
    VIEWS REFERENCE PASS: the func reference pin lies within 0.061 ps of the mean clock arrival at SS
    VIEWS REFERENCE PASS: the func reference pin lies within 0.059 ps of the mean clock arrival at TT
    VIEWS REFERENCE PASS: the func reference pin lies within 0.079 ps of the mean clock arrival at FF
    VIEWS TOP PASS: build/views/lochsa_sus.lef, 266 block pins routed, none through an obstruction, 0 violations;
    262 port paths met at SS, TT, FF (worst setup 745.9 ps at SS, worst hold 41.9 ps at FF); 3 pins without an arc untimed

Both modes' hand-off SDC name ``u_rsqrt.trial_q[5]$_DFFE_PP_/CLK``. The
trial top's slack by port group is in the integration notes, section 10.
On the release 1.0 views, the abstract check failed on 568 faults (every
signal pin under an obstruction and without a lane, every strap shape
under one), and the trial top routed with 0 violations but failed on the
266 pins whose routes end inside an obstruction. The trial top clocks its
registers at run r12's mean clock arrival (269.4 ps at SS), 0.1 ps under
this run's.

``make runs/final.png`` on this build gave the committed picture.

CI at 4 threads on a clean clone of the same commit, with an empty HOME, ran
beside the flow up to the clock tree stage and passed in 21 minutes
(``6 passed, 0 failed``).

7 Not done in this run
======================

* Drc draws 3 and 4 on this run's database (section 3).
* Flat timing of the block inside a top.
* ``runs/signoff.csv`` keeps run r11's figures. No run with ``--record``
  was made for this release.
* The clock tree stage's tie in ``optimize_mirroring`` (section 4) was not
  removed.
