..
   ============================================================================
   r14a_eco1.rst  Layer cap ECO and its level on a working build
   ============================================================================

==================================================
r14a Layer cap ECO, first build
==================================================

1 Run
=====

The release's databases were rebuilt from an empty build folder with
``make recover THREADS=8`` at commit 846f8ca, whose stage scripts the lock
holds, and ``make eco1 THREADS=8`` then ran on the recovered database with
the ECO scripts of commit eafc656. This
is a working run, not the release run of release 1.1, which is run r14 and
has not been made. Stage times in seconds: synth 261, floorplan 20, pins 7,
pdn 11, global_place 206, scan 8, place 399, cts 590, global_route 1,097,
detail_route 2,911, eco 2,329, eco_vt 107, final 81, recover 617; ECO
synthesis 249, eco1_insert 283, eco1_route 1,244, eco1_finish 88. Detailed
route and the ECO ran beside CI and test sessions, hence the longer times
than run r13's.

The stage digests are in runs/r14a_digests.txt. Synthesis to placement
equal run r13's; the clock tree stage differs, as it did between runs r12
and r13 (README, section "Repeatability"), and every later stage with it.

The first ``make eco1`` stopped when the kernel killed its detailed route
(``Out of memory: Killed process 12182 (openroad.bin) ...
anon-rss:16918948kB``), which ran beside the sign-offs of the closed and the
recovered level. It ran again alone beside one sign-off and finished, and
``make signoff`` now runs the ECO beside the closed level's sign-off only.

2 ECO
=====

``flow/eco1_cone.py`` found 1 new register, 8 changed registers and 69 cone
cells in the patched netlist. ``flow/eco1_insert.tcl`` reported:

.. code-block:: text

    new cells: 70, new nets: 70
    cells swept: 24
    clock net clknet_leaf_16_clk_regs from u_loader.u_config.layers_q\[0\]$_SDFFE_PN1P_
    scan enable net net36165
    placed 70 cells on the sites of 191 fill cells, 25 fill cells shrunk so far
    scan: u_loader.u_config.cap_enable_q$_SDFFE_PN0P_ follows u_loader.u_config.g_weights\[0\].group_q\[18\]$_DFF_P_ and feeds u_loader.u_config.g_weights\[0\].group_q\[2\]$_DFF_P_
    scan chain 20 grew to 396 flops
    repair: 71 nets and 79 cells free
    repair buffers: 3
    placed 3 cells on the sites of 6 fill cells, 28 fill cells shrunk so far
    nets rerouted: 105, 32 of them with wires of the release

Detailed route ended with 0 violations, without DRT-1231 and without a
retry, and the route check on the written database found 0 violations
(121 and 89 markers in the two tilings). The following table gives the ECO's
record (build/lochsa_sus_eco1/reports/eco1_record.txt).

==============================  ==========================================
Item                            Value
==============================  ==========================================
Cells added                     73: 1 SDFHx1, 12 BUFx2 (9 from synthesis,
                                3 hold buffers), 13 INVx1, 10 NOR2x1,
                                9 AO21x1, 8 OR2x2, 4 AND2x2, 4 OR3x1,
                                3 AND3x1, 3 AOI21x1, 2 MAJx2, 2 NAND2x1,
                                2 OA211x2, all RVT
Cells removed                   24, the old next-state cones
Fill                            197 fill cells taken out, 28 shrunk in place
Nets rerouted                   105 by the ECO, 139 by sign-off's count
Chain that grew                 chain 20, 396 flops
New paths, setup at SS          +585.3 ps func, +9,335.3 ps shift
New paths, hold at FF           +1.7 ps func and shift
New flop's clock arrival        238.4 ps at SS, 152.7 ps at FF
==============================  ==========================================

The worst hold path of the new logic is the scan path from
``u_loader.u_config.g_weights[0].group_q[18]`` to the new flop's SI. That
net kept the hold buffers that fed the next flop of the chain, and the hold
repair timed it on the extraction of its old route, so the repair's 4 ps
margin left 1.7 ps once it was routed and extracted again.

3 Sign-off
==========

``signoff run signoff/lochsa_sus.toml -j 4 --record`` and the same of
``lochsa_sus_recovered`` gave SIGNOFF PASS (closed: setup +5.353 ps at SS,
hold +5.047 ps at FF, 59.212 mW; recovered: +5.412 ps, +5.047 ps, 59.161 mW),
and ``make slack-compare`` passed. ``signoff run
signoff/lochsa_sus_eco1.toml -j 6 --record`` gave:

.. code-block:: text

    FAIL  frozen       6 of 7 items passed, 359 s
            fail placement: 24 changes: _108742_ (removed), _108743_ (removed), ...
    ERROR power        0 of 1 items passed, 659 s
            error run: power.workload is plusargs, or one of the bench's runs: test=workload,cases=cases, ...
    ERROR ir           0 of 1 items passed, 659 s
    PASS  slack        36 of 36 items passed, 1093 s
    PASS  drc          3 of 3 items passed, 1848 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF FAIL lochsa_sus_eco1 (not signed off): 26 passed; failed: frozen, power, ir; ...

Every other check passed, equiv and rtl on the patched RTL and netlist
included. Placement counts the swept cells as removed and does not count
fill. The goals read cells_moved 0, cells_added 73 and nets_rerouted 139.
The swept cells were then listed under ``[frozen] except``, and the power
workload named as the bench names its run. The frozen, power and ir checks
were run again with ``--only`` on the same databases; their result is in
section 5.

``make eco1-slack-compare`` passed: no scene below zero, and the two FF
scenes lose 3.4 ps of hold (5.047 to 1.683 ps) on the new flop's SI path of
section 2. The other scenes move by at most 1.5 ps.

4 DRC draws
===========

Sign-off's drc check on the ECO's GDS passed in the full run, and in four
draws of other windows (``signoff run signoff/lochsa_sus_eco1.toml --only drc
--seed N -j 3``), two at a time beside other runs. The following table gives
them.

=====  ========  ==========  ============
Seed   Windows   Violations  Stock markers
=====  ========  ==========  ============
1      116/580   0           60,507
2      116/580   0           59,477
3      116/580   0           58,105
4      116/580   0           62,596
=====  ========  ==========  ============

How many of the 580 windows the draws covered together was not counted.

5 Checks after the first run
============================

``signoff run signoff/lochsa_sus_eco1.toml --only frozen,power,ir --record``
on the same databases passed all three:

.. code-block:: text

    PASS  frozen       7 of 7 items passed, 208 s
            note: placement: frozen.except allows 24 changes
            note: clock_tree: frozen.except allows 1 changes
    PASS  power        3 of 3 items passed, 421 s

Power on the workload is 59.165 mW at TT (recovered 59.161 mW), and the
static drop 1.25% on VDD and 1.45% on VSS, as on the recovered database.
The own checks of ``make signoff`` on the ECO database passed:

.. code-block:: text

    XRESET PASS: 22200 cycles, 19 result beats, no unknown control output
    VT MIX PASS: SLVT 1.48% (at most 32%), RVT 82.44% (at least 35%) of 119263 cells
    LEAKAGE PASS: 1368.200 uW at TT, 2015.966 uW at SS, macros 94.2% and 63.9%
    pass  scan chains: 32 chains of 395 to 396 flops, 12665 flops in all
    pass  scan enable: SE of 12665 flops and 1340 clock gates on scan_enable
    insertion delay within 350 ps  (worst gated flop 323.7 ps at SS, 339.9 ps with derates)
    SCAN SHIFT PASS: 32 chains, 12665 flops, 12697 bits back in 792 cycles

The four-state check ran on the patched RTL, the others on
build/lochsa_sus_eco1/8_eco1.odb. A whole run of the level with the
corrected configuration, ``signoff run signoff/lochsa_sus_eco1.toml -j 6``,
then gave:

.. code-block:: text

    PASS  frozen       7 of 7 items passed, 406 s
    PASS  slack        36 of 36 items passed, 1198 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS lochsa_sus_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

It ran without ``--release``, beside two drc draws and a CI run. The views
of the ECO database and their check were not built in this run.

6 Views of the ECO database
===========================

``make -j3 views VIEWS_THREADS=2`` and ``make views-check VIEWS_THREADS=4``
then ran at commit 758aca0 on the ECO database of this build, beside the
first stages of the release run r14, and passed in 28 minutes. Session
times: layout 49 s, models 582, 596 and 603 s (SS, TT, FF, side by side),
SDC 152 and 148 s, insertion delay reports 117 and 115 s; trial top route
71 s, model timing 7 to 8 s a corner, flat timing 51 s at SS and 50 s at FF.

.. code-block:: text

    VIEWS ABSTRACT PASS: 266 signal and 36 supply pin shapes clear of obstructions, 266 edge lanes clear, M1 to M9 obstructed elsewhere
    VIEWS CHECK PASS: ... SS arcs within 0.001 ps, input checks over the edge, edge limits within 0.000 ps
    VIEWS CHECK PASS: ... TT arcs within 0.001 ps, input checks over the edge, edge limits within 0.000 ps
    VIEWS CHECK PASS: ... FF arcs within 0.002 ps, input checks over the edge, edge limits within 0.000 ps
    VIEWS REFERENCE PASS: the func reference pin lies within 0.059 ps of the mean clock arrival at SS
    VIEWS REFERENCE PASS: the func reference pin lies within 0.057 ps of the mean clock arrival at TT
    VIEWS REFERENCE PASS: the func reference pin lies within 0.012 ps of the mean clock arrival at FF
    VIEWS TOP PASS: build/views/lochsa_sus.lef, 266 block pins routed, none through an obstruction, 0 violations;
      262 port paths met at SS, TT, FF (worst setup 666.5 ps at SS, worst hold 22.7 ps at FF); 3 pins without
      an arc untimed; flat SS SETUP and FF HOLD within the tolerance of the model

The shift SDC named the same reference pin,
``u_select.g_user[20].residual_q[3]$_DFF_P_/CLK``, within the same figures.
The trial top's repair added 50 buffers. Its model and flat slack per port
group are in doc/integration.rst, section 10; the largest lead of the model
over flat was 4.96 ps of hold at FF at ``s_axis_tready`` (13.7 fF in the
top), against the check's 5 ps.

7 DRC windows
=============

``make drc-windows`` (flow/drc_windows.py) read the clips of the four draws
of section 4 and placed each in sign-off's 29 x 20 grid of 10 um windows:

.. code-block:: text

    build/signoff/drc_eco1_seed_1: 116 windows, 116 not in an earlier draw, at most 10.1% of a clip's shapes outside its window
    build/signoff/drc_eco1_seed_2: 116 windows, 74 not in an earlier draw, at most 11.1% of a clip's shapes outside its window
    build/signoff/drc_eco1_seed_3: 116 windows, 46 not in an earlier draw, at most 13.5% of a clip's shapes outside its window
    build/signoff/drc_eco1_seed_4: 116 windows, 35 not in an earlier draw, at most 9.9% of a clip's shapes outside its window
    together: 271 of 580 windows

The draw favours windows with more signal wire: of the 319 windows in rows
0 to 10 (the logic band, up to 105.6 um) the draws covered 200, and of the
261 in rows 11 to 19 (the macro row) 71.
