..
   ============================================================================
   r14_release.rst  Release 1.1: make signoff with signoff run --release
   ============================================================================

==================================================
r14 Release 1.1
==================================================

1 Run
=====

Commit 758aca0 was cloned into an empty folder, whose ``build/`` was a link
to an empty cache folder, and ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` ran in it once, from 04:30 UTC until the machine
was shut down, after 09:22, while the views of the ECO database were being
built. The clone and its build folder were lost with the machine, so the
run has no summary, no views and no digest file, and two of its drc draws
did not end. What it gave before then is recorded here. Beside
it ran, in another clone and build: ``make views`` and ``views-check`` of
run r14a's ECO database (04:30 to 04:59, about 3 GB a model session), a CI
run at 4 threads (05:08 to 05:34, during global and detailed route), and a
picture of run r14a's ECO database (one OpenROAD session at 2 threads).
The drc draws of section 6 ran beside the own checks, after the three
sign-offs had ended. No step stopped for want of memory; the most in use
was 35 GB of 47, while the recovered and ECO levels were signed off side by
side.

Stage times in seconds: synth 250, floorplan 20, pins 7, pdn 10,
global_place 256, scan 9, place 348, cts 593, global_route 1,196,
detail_route 3,059, eco 2,901, eco_vt 114, final 84, recover 736; ECO
synthesis 261, eco1_insert 296, eco1_route 1,324, eco1_finish 88. Global
route met GRT-0228 in its incremental update and took its fallback, as in
runs r12, r13 and r14a.

2 Sign-off
==========

Each level gave SIGNOFF PASS with ``--release``:

.. code-block:: text

    SIGNOFF PASS lochsa_sus: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lochsa_sus_recovered: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS lochsa_sus_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The lock check passed in each, and the record check passed 16 of 16 items
on each level against runs/signoff.csv (run r14a's figures). ``make
signoff`` writes its summary (build/signoff/summary.txt) once every own
check has ended; the run was cut off before that. The own checks that had
ended each gave PASS: utilization, floorplan check, the four-state reset
check, insertion delay, scan shift, Vt mix and leakage of the closed and
the recovered database, slack compare, the mutants of the release's RTL,
and the ECO database's four-state check, insertion delay, scan shift, Vt
mix, leakage, floorplan check and slack compare (section 4). The views and
their check were running, and the digests had not been listed.

3 ECO
=====

The ECO gave the same database as run r14a (section 5), and its record
(build/lochsa_sus_eco1/reports/eco1_record.txt) equals run r14a's line for
line:

==============================  ==========================================
Item                            Value
==============================  ==========================================
Cells added                     73: 1 SDFHx1, 12 BUFx2 (9 from synthesis,
                                3 hold buffers), 13 INVx1, 10 NOR2x1,
                                9 AO21x1, 8 OR2x2, 4 AND2x2, 4 OR3x1,
                                3 AND3x1, 3 AOI21x1, 2 MAJx2, 2 NAND2x1,
                                2 OA211x2, all RVT
Cells removed                   24, the old next-state cones
Cells moved                     0
Fill                            197 fill cells taken out, 28 shrunk in place
Nets rerouted                   105 by the ECO, 139 by sign-off's count
Detailed route                  0 violations, no DRT-1231, no retry; route
                                check 0 violations (121 and 89 markers in
                                the two tilings)
Chain that grew                 chain 20, 396 flops
New paths, setup at SS          +585.3 ps func, +9,335.3 ps shift
New paths, hold at FF           +1.7 ps func and shift
New flop's clock arrival        238.4 ps at SS, 152.7 ps at FF
==============================  ==========================================

Sign-off's goals read cells_moved 0, cells_added 73 and nets_rerouted 139,
against 0, 150 and 300. Sign-off's count of nets rerouted is higher than
the ECO's own, and counts no fill cell; its placement check counts the 24
swept cells as removed, which ``[frozen] except`` lists. The worst hold
path of the new logic is the scan path from
``u_loader.u_config.g_weights[0].group_q[18]`` to the new flop's SI (run
r14a's record, section 2, gives its cause). ``runs/eco1.png`` (``make
runs/eco1.png``) shows the ECO's region with its 73 cells filled in.

4 ECO database against the recovered database
=============================================

Sign-off's figures of the two levels in this run:

==========================  ==============  ==============
Figure                      Recovered       ECO
==========================  ==============  ==============
Setup at SS                 +5.412 ps       +5.412 ps
Hold at FF                  +5.047 ps       +1.683 ps
Hold at SS                  +20.404 ps      +20.172 ps
Hold at TT                  +10.782 ps      +10.926 ps
Placed cells                119,214         119,263
Registers                   12,664          12,665
Cell area                   16,060.2 um2    16,064.2 um2
Wire                        687,101 um      687,982 um
Vias                        1,230,445       1,231,207
Power at TT                 59.161 mW       59.165 mW
Leakage at TT, sign-off     1.3708 mW       1.3708 mW
IR drop, VDD and VSS        1.252%, 1.452%  1.252%, 1.452%
Clock slew at TT            30.68 ps        30.73 ps
Port skew at SS             40.69 ps        40.67 ps
Mean clock arrival, SS      269.44 ps       269.46 ps
Stock drc markers           59,915          59,926
Coverage, lines, branches   98.75%, 96.31%  98.76%, 96.32%
Mutants, all and control    93.3%, 95%      93.3%, 95%
==========================  ==============  ==============

The own checks of the ECO database:

.. code-block:: text

    XRESET PASS: 22200 cycles, 19 result beats, no unknown control output
    flop            3601     253.3     268.5     289.0     303.4  u_basis.rebuild_coef_q\[14\]$_DFFE_PP_/CLK
    gated flop      9064     247.1     281.1     323.7     339.9  u_basis.g_word\[8\].basis_q\[85\]$_DFF_P_/CLK
    insertion delay within 350 ps
    SCAN SHIFT PASS: 32 chains, 12665 flops, 12697 bits back in 792 cycles
    VT MIX PASS: SLVT 1.48% (at most 32%), RVT 82.44% (at least 35%) of 119263 cells
    LEAKAGE PASS: 1368.200 uW at TT, 2015.966 uW at SS, macros 94.2% and 63.9%
    pass  scan chains: 32 chains of 395 to 396 flops, 12665 flops in all
    pass  scan enable: SE of 12665 flops and 1340 clock gates on scan_enable

The four-state check ran on the patched RTL, the others on
build/lochsa_sus_eco1/8_eco1.odb. On the recovered database the same checks
gave SLVT 1.48% and RVT 82.43% of 119,214 cells, and leakage 1.368 mW at TT
and 2.016 mW at SS; on the closed database SLVT 2.05%, RVT 79.07%, 1.378 mW
and 2.088 mW.

``make eco1-slack-compare`` set each mode's and corner's worst slack of the
ECO level against the recovered level's:

.. code-block:: text

    Mode   Corner   Setup (ps)        Level    Hold (ps)        Level  Result
    func   TT          329.312      328.221       10.782       10.926  pass
    func   SS            5.412        5.412       20.404       20.172  pass
    func   FF          400.278      401.720        5.047        1.683  loses over 2 ps
    shift  TT         5671.779     5670.696       10.782       10.926  pass
    shift  SS         5547.893     5549.347       20.404       20.172  pass
    shift  FF         5741.175     5742.622        5.047        1.683  loses over 2 ps
      hold/func/FF: 0.001683 ns (at least 0), u_loader.u_config.g_weights[0].group_q[18]$_DFF_P_/QN to u_loader.u_config.cap_enable_q$_SDFFE_PN0P_/SI
    SLACK COMPARE PASS: no scene below zero, 2 losing over 2 ps, each with its paths above

Every scene stays above 0. The two FF scenes lose 3.4 ps of hold, on the
scan path into the new flop's SI; no other scene loses more than 2 ps.

5 Stage digests
===============

``make digests`` had not run when the run was cut off, and no digest file
was kept. The stage digest files (build/lochsa_sus/logs/STAGE.sha256 and
the ECO's) were read as each stage ended. Against run r13
(runs/r13_digests.txt), synthesis to placement are equal and the clock tree
stage differs by the known tie of its last ``optimize_mirroring`` (README,
section "Repeatability"), and every later stage with it; no other stage
differs first. Against run r14a (runs/r14a_digests.txt), every stage is
equal but the clock tree stage: global route gave run r14a's database
again, and so did every stage after it, the recovery and the three ECO
stages included. The ECO database handed over,
build/lochsa_sus_eco1/8_eco1.odb, is therefore run r14a's
(f6880fe05b870efe...), on which the views of run r14a's section 6 were
built.

6 DRC draws
===========

Draws 1 and 2 (``make -j2 drc-draws DRC_SEEDS="1 2"``) ran on this run's
ECO database, beside the own checks, and gave run r14a's figures on the
same database (runs/r14a_eco1.rst, section 4): 0 violations each, with
60,507 and 59,477 stock markers, in 1,468 s and 1,459 s. Draws 3 and 4 were
running when the machine was shut down, and the windows were not counted
in this run.

7 Views
=======

The views of this run's ECO database were being built when the machine was
shut down; none was checked. The views of the same database, built in run
r14a, passed their check (runs/r14a_eco1.rst, section 6).
