..
   ============================================================================
   r12_release.rst  Release 1.0: make signoff with signoff run --release
   ============================================================================

==================================================
r12 Release 1.0
==================================================

1 Run
=====

Commit e501617 was cloned into an empty folder, whose ``build/`` was a link
to an empty cache folder, and ``make signoff THREADS=8`` ran in it. The first
invocation passed ``SIGNOFF_FLAGS="--release --record"``. It built every
stage from the empty build and the recovery, and then both sign-off runs
stopped at once with ``SIGNOFF ERROR: CI and releases compare figures with
the record; write it in a run of your own``: a release compares the run's
figures with ``runs/signoff.csv`` and cannot write them in the same run. The
own checks that had started were stopped, and ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` ran in the same clone and build. Its ``make
final`` and ``make recover`` found every stage up to date and rebuilt
nothing, so this second invocation ran sign-off on both levels with
``--release``, then every own check and the views. ``runs/signoff.csv``
keeps run r11's figures, which the release's record check compared with.

Stage times from ``build/lochsa_sus/logs/times.txt`` (the first invocation,
beside a CI run at 4 threads up to global route): synth 265 s, floorplan 24,
pins 9, pdn 9, global_place 235, scan 8, place 385, cts 539, global_route
1,119, detail_route 2,454, eco 1,364, eco_vt 89, final 65, recover 587 s to
its scene check. Global route met GRT-0228 once in its incremental update
and took its fallback (``flow/global_route.tcl``). The second invocation took 46 minutes: 30 minutes for sign-off of
both levels side by side, 16 for the own checks and the views.

2 Sign-off
==========

Both levels gave SIGNOFF PASS with ``--release``: ``lochsa_sus`` 29 checks
passed (frozen, antenna, rebuilt, levels and faults not applicable),
``lochsa_sus_recovered`` 30 (antenna, rebuilt, levels and faults not
applicable). The record check passed 16 of 16 items on each. Both logs and the
summary are in ``runs/r12_signoff.txt``.

.. code-block:: text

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
    slack-compare: PASS
    views: PASS

Every figure of sign-off equals run r11's: setup 7.461 ps closed and 7.462
ps recovered at SS, hold 5.009 ps at FF, 119,220 placed cells, 687,155 um of
wire, 59.215 and 59.166 mW on the workload, IR drop 1.45%, clock slew 31.2
ps, port skew 40.9 ps, and the mean clock arrival of the port budgets 269.4,
205.8 and 170.6 ps at SS, TT and FF. The global route and ECO reports equal
run r11's too (setup -18.7 ps and hold +9.7 ps at global route, +7.5 and
+4.0 ps after the ECO, 30,312 and 30,317 um2). The flow repeats exactly at 8
threads. ``make runs/final.png`` on this build gave a picture that
ImageMagick's ``compare -metric AE`` finds equal to run r11's in every
pixel; it is committed as this run's.

3 Own checks
============

.. code-block:: text

    Mode   Corner   Setup (ps)    Recovered    Hold (ps)    Recovered  Result
    func   TT          330.456      330.456       10.752       10.752  pass
    func   SS            7.461        7.462       20.616       20.616  pass
    func   FF          399.407      399.407        5.009        5.009  pass
    shift  TT         5672.274     5672.274       10.752       10.752  pass
    shift  SS         5547.569     5547.569       20.616       20.616  pass
    shift  FF         5739.783     5739.783        5.009        5.009  pass
    SLACK COMPARE PASS: no scene loses worst setup or hold slack

    LEAKAGE PASS: 1378.213 uW at TT, 2087.713 uW at SS, macros 93.5% and 61.7%   (closed)
    LEAKAGE PASS: 1368.848 uW at TT, 2020.232 uW at SS, macros 94.2% and 63.8%   (recovered)
    VT MIX PASS: SLVT 2.05% (at most 32%), RVT 79.07% (at least 35%) of 119220 cells   (closed)
    VT MIX PASS: SLVT 1.52% (at most 32%), RVT 82.27% (at least 35%) of 119220 cells   (recovered)
    SCAN SHIFT PASS: 32 chains, 12664 flops, 12696 bits back in 792 cycles

The insertion delay check of ``make signoff`` runs at SS on the closed
database. The same script ran at SS, TT and FF on the recovered database of
this build (``make insertion-delay CLOCK_DB=build/lochsa_sus/7_recovered.odb
INSERTION_CORNER=...``, each with a results folder of its own):

.. code-block:: text

    Corner  Kind         Pins   Min ps  Mean ps  Max ps   OCV ps
    SS      flop         3600    253.4    268.8   289.4    303.9
    SS      gated flop   9064    247.1    281.0   323.5    339.7
    SS      macro          10    280.4    288.7   298.9    313.8
    TT      flop         3600    193.0    205.1   223.4    234.6
    TT      gated flop   9064    187.6    214.1   251.6    264.2
    TT      macro          10    212.7    220.4   229.2    240.7
    FF      flop         3600    159.4    169.5   186.4    195.7
    FF      gated flop   9064    154.6    177.2   211.9    222.5
    FF      macro          10    175.2    182.6   190.6    200.2

    Register mean, latest nominal arrival:  277.5 (SS)  211.6 (TT)  175.0 (FF) ps
    Register mean as the port budgets count it:  269.4 (SS)  205.8 (TT)  170.6 (FF) ps

The second mean is sign-off's ``clock_arrival_clk_func`` figure at each
corner to 0.1 ps.

4 Views
=======

``make views`` (at ``-j3``) took 36 s for the layout, abstract and netlists,
100 to 102 s for each corner's models and 128 to 137 s for each mode's SDC.
``make views-check`` passed at every corner:

.. code-block:: text

    Corner  s_axis setup  s_axis hold  m_axis_tvalid  Worst output diff  Model above earliest
    SS      98.055 ps     178.063 ps   623.970 ps     0.001 ps           214.867 ps (s_axis_tready fall)
    TT      43.331        141.393      448.536        0.001              142.826    (s_axis_tready fall)
    FF      16.522        124.293      347.451        0.001              104.945    (s_axis_tready rise)

The first three columns are the largest setup, the largest hold and the
later edge of ``m_axis_tvalid``, each in the model and within 0.001 ps of
the report on the database. The last column is how much earlier an output
can change than the model's single arc says, which the early model takes
out. The check was then run at FF on two copies of the release's views,
each with one bad file, and failed on both as it should:

.. code-block:: text

    lochsa_sus_ff.lib replaced by the SS model, library renamed lochsa_sus_ff:
    clock to m_axis_tvalid fall             623.970      347.451    276.519
    VIEWS CHECK FAIL: the FF model differs from the database by 276.519 ps, more than 2.0 ps

    lochsa_sus_ff_early.lib replaced by the FF model, library renamed lochsa_sus_ff_early:
    VIEWS CHECK FAIL: the FF early model's clock-to-output at s_axis_tready rise differs
    from the earliest path by 104.945 ps, more than 2.0 ps

Without the renaming, each copy failed first on the library name (``no
library lochsa_sus_ff with cell lochsa_sus``).

5 CI
====

``.ci/run`` on a clean clone of the same commit, with an empty HOME and
``THREADS=4``, ran beside the first invocation and passed in 23.5 minutes
(``ci: early passed``, 6 passed, 0 failed).

6 Not done in this run
======================

* Timing of the block inside a top, with the views or flat, was not run.
* The DRC deck ran on 116 of the die's 580 windows, as sign-off chooses.
* ``make signoff`` was not run again in full at commit 11dbaf3, whose change
  rebuilds only the hand-off SDC files (section 7).
* The release made no new record: ``runs/signoff.csv`` holds run r11's
  figures, which this run's equal.

7 Hand-off constraints after the release
========================================

A check added after the release (``checks/views_reference.tcl``, part of
``make views-check``) requires every port delay of each mode's hand-off SDC
to name one reference pin whose clock arrival, midway between early and late
with the derates, lies within 2 ps of the mean clock arrival that the port
budgets count from, in one session for each mode and corner. On the views of
this run the func SDC passed, and the shift SDC failed at every corner:

.. code-block:: text

    Mode   Reference pin                                 Early      Late    Midway      Mean      Diff
    func   u_rsqrt.mantissa_q[14]$_DFFE_PP_/CLK        248.941   290.002   269.471   269.429     0.043
    shift  u_select.best_metric_q[36]$_DFFE_PP_/CLK    242.635   282.360   262.497   269.429    -6.931
    VIEWS REFERENCE FAIL: the shift reference pin lies 6.931 ps from the mean clock arrival at SS, more than 2.0 ps
    (TT -5.192 ps, FF -4.329 ps)

``flow/views_sdc.tcl`` had read the kit's sequential libraries. OpenSTA
passes no clock through those clock gates while the test enable is held at
1, as the shift mode holds it, so the mean clock arrival of that session
left out the 9,064 gated registers. Commit 11dbaf3 writes the SDC with the
run-time copies that sign-off's reading matches. ``make -j3 views`` and
``make views-check`` at that commit, in the release clone on the release
database, rebuilt the two SDC files and nothing else; the shift SDC now
names ``u_rsqrt.mantissa_q[14]$_DFFE_PP_/CLK`` as the func SDC does, and is
otherwise equal to the one of this run. Every check passed at each corner:

.. code-block:: text

    views sdc_func
    views sdc_shift
    VIEWS CHECK PASS: ports of LEF, 6 Liberty and 2 netlists match the RTL, LEF 288.036 x 191.97 um, SS arcs within 0.001 ps
    VIEWS REFERENCE PASS: the func reference pin lies within 0.043 ps of the mean clock arrival at SS
    VIEWS REFERENCE PASS: the shift reference pin lies within 0.043 ps of the mean clock arrival at SS
    VIEWS CHECK PASS: ports of LEF, 6 Liberty and 2 netlists match the RTL, LEF 288.036 x 191.97 um, TT arcs within 0.001 ps
    VIEWS REFERENCE PASS: the func reference pin lies within 0.033 ps of the mean clock arrival at TT
    VIEWS REFERENCE PASS: the shift reference pin lies within 0.033 ps of the mean clock arrival at TT
    VIEWS CHECK PASS: ports of LEF, 6 Liberty and 2 netlists match the RTL, LEF 288.036 x 191.97 um, FF arcs within 0.001 ps
    VIEWS REFERENCE PASS: the func reference pin lies within 0.043 ps of the mean clock arrival at FF
    VIEWS REFERENCE PASS: the shift reference pin lies within 0.043 ps of the mean clock arrival at FF
    exit 0 after 724 s

The new check was also seen failing on a func SDC whose every port delay
named ``u_loader.u_config.g_weights[5].group_q[32]$_DFF_P_/CLK`` (-2.871 ps
at SS) and on one in which a single port delay named it (two reference
pins). Sign-off's own reading of the shift mode places its port delays per
corner and is not affected; the databases, sign-off's figures and the other
views of this run stand. The release's shift SDC is the one built at commit
11dbaf3.

Commit ee9f99f moves the library lists and settings that the view scripts
and their checks shared into ``flow/views_common.tcl``. At that commit, in
the same clone, ``make -j3 views`` rebuilt the six timing models and both
SDC files, each equal byte for byte to the file before it (``cmp``), and
``make views-check`` passed every check again at each corner and mode, in
789 s for both steps.
