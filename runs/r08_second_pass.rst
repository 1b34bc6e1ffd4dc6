..
   ============================================================================
   r08_second_pass.rst  Gate groups by span, ECO ahead of fill
   ============================================================================

==========================================
r08 Gate groups by span, ECO ahead of fill
==========================================

1 Run
=====

The placed database of run r02c was carried again through ``make final`` at
8 threads, from the clock tree on. Two changes came from run r07.

* Clock gate groups are split until each has at most 16 registers and spans
  at most 30 um in x plus y (``GATE_GROUP_LIMIT``, ``GATE_GROUP_SPAN_UM``).
  In run r07 a copy of the lane gate drove 19 registers over 89 x 14 um and
  gave 125.1 ps of clock slew at TT, against 60 ps.
* The ECO round now runs on ``5_2_route.odb`` and writes ``5_3_eco.odb``.
  Fill and the GDS follow it in ``final``, so ``6_final.odb`` and
  ``6_final.gds`` are the closed database after the ECO. The ECO keeps a
  setup margin of 5 ps (``ECO_SETUP_MARGIN_PS``), since its hold buffers
  took 1.2 ps of setup in run r07.

The ECO ran twice. Round r08a is the ECO as above, and its database is the
closed database. It was copied aside and judged by ``signoff run --only
gatesim,logic,layout,decks,timing`` under a scratch configuration that names
the copy (not committed). Round r08b tried the two changes that r08a called
for (section 4) and failed, so the committed ECO script is that of r08a.

2 Clock tree
============

The 156 gates became 1,370 copies, 420 of them ICGx8DC (more than eight
registers) and 950 ICGx4. The following table gives the late arrival at SS
from ``checks/insertion_delay.tcl``, without and with the 5% derate.

======================================  ===========  ===========  ===========
Database                                Flops, ps    Gated, ps    Macros, ps
======================================  ===========  ===========  ===========
``4_2_cts_repair``, min and max         277, 311     269, 354     300, 319
r08a ``6_final``, min and max           253, 290     244, 325     277, 293
r08a ``6_final``, max with derate       304          341          308
======================================  ===========  ===========  ===========

After the tree 16 gated flops of ``u_loader.u_config.g_weights[3]`` read up
to 354 ps on estimated parasitics. Extracted after routing, the worst pin of
any kind is 325 ps. Sign-off's clock check on r08a passes: no register clock
pin is over 60 ps of slew at TT, and port skew is within its limit.

3 Timing
========

The following table gives the worst slack at each checkpoint in the flow's
own reading, setup at SS and hold at FF.

===========================  ===========  ==========  ==========
Checkpoint                   Setup WNS    Setup TNS   Hold WNS
===========================  ===========  ==========  ==========
``4_2_cts_repair``           +0.9 ps      0           +6.4 ps
``5_1_grt``, before repair   -50.7 ps     -11,376 ps  -3.4 ps
``5_1_grt``                  -13.3 ps     -362 ps     +5.3 ps
``5_2_route``, extracted     -2.5 ps      -2.5 ps     -10.7 ps
r08a ``5_3_eco``, extracted  +9.2 ps      0           +9.8 ps
===========================  ===========  ==========  ==========

Repair after the tree inserted 242 slew buffers, 290 setup buffers and 8,827
hold buffers and swapped 1,081 cells to a lower Vt. Repair on the global
routes inserted 302 setup and 305 hold buffers and swapped 1,569 cells. The
routed hold miss is again the write data of ``u_bank_a_2`` (``wd_in[12]``,
-10.7 ps at FF). The ECO inserted 406 hold buffers and 7 slew buffers.

Detailed routing ended clean after six iterations (34,443, 4,850, 3,325,
102, 7, 0) with 1,224,612 vias.

4 Sign-off of round r08a
========================

Sign-off's reading of r08a, excerpted from its report:

::

    PASS  slack (setup +9.2 ps, hold +9.8 ps, every mode and corner)
    PASS  clocks, routing (0 violations, 0 opens, 0 shorts), drc, lvs,
          gatesim, equiv, rtl, structure, crossings, grid, placement,
          macros, power (58.78 mW), corners, parasitics, sdc, constrained,
          exceptions
    fail  slew/func/SS: 95 pins over; worst
          u_select.g_user[17].u_original_gate.u_icg_copy2/SE 0.3876 ns
          (at most 0.32)
    fail  drop/VSS: 3.3871 % (at most 3), 23.7 mV at clkbuf_5_31__f_clk

Two faults followed from it.

* The scan enable nets of the gate copies break the slew limit at up to
  412 ps. The ECO's ``repair_design`` found only 6 slew violations, because
  it works on the global routes, on which these nets read about 90 ps faster
  than extracted. In r08b a slew margin of 25% found 89 nets and inserted 125
  buffers, but it also sized up cells that the ECO then holds in place while
  it legalizes the new ones, and ``check_placement`` stopped the round on
  four overlaps (DPL-0033, ``_189569_`` AO21x2 over ``_189565_``). The lock
  has to leave resized cells free before the margin can stay. This miss is
  in signoff/pending.
* The first IR run fed each rail at one point on an M9 strap for each bump of
  a 48 um lattice, with the VSS columns 20 um west of the VDD columns. The
  east edge then lay 44 um from the last VSS column. The sources are now a
  checkerboard of 16 um bumps, 24 um apart along rows 48 um apart, each
  feeding its rail's strap at three points along the pad. ``signoff run
  --only power,ir`` on r08a with those sources read 1.548% on VDD and 1.394%
  on VSS.

The router's own report on r08a listed 87 markers after the ECO (shorts and
end-of-line spacing on M2, between new buffer nets and gated clock nets),
which stayed through ten iterations. Sign-off's routing check, which runs the
router's checker afresh, found none, and the DRC deck found none in its
windows. In r08b the ECO destroyed the wires of both nets of each remaining
marker and routed them again, twice. Both rounds left the count where it was
(203, then 208, then 213) at about 15 minutes a round, so the step was
dropped.

The power check of that run gives each macro as follows (from its
``instances.tsv``), 2.28 mW from the Liberty at 800 MHz. The sign-off limits
add 0.72 mW a macro for IR, for the requirements' 3 mW (review row R10).
The ten macros hold 30.05 mW of the 58.78 mW on the workload at TT.

::

    u_bank_a_0.u_ram     internal 2.154 mW  switching 0.0016 mW  leakage 0.129 mW  total 2.284 mW
    u_bank_a_1.u_ram     internal 2.154 mW  switching 0.0015 mW  leakage 0.129 mW  total 2.284 mW
    u_bank_a_2.u_ram     internal 2.154 mW  switching 0.0028 mW  leakage 0.129 mW  total 2.286 mW
    u_bank_a_3.u_ram     internal 2.154 mW  switching 0.0079 mW  leakage 0.129 mW  total 2.291 mW
    u_bank_b_0.u_ram     internal 2.154 mW  switching 0.0012 mW  leakage 0.129 mW  total 2.284 mW
    u_bank_b_1.u_ram     internal 2.154 mW  switching 0.0042 mW  leakage 0.129 mW  total 2.287 mW
    u_bank_b_2.u_ram     internal 2.154 mW  switching 0.0026 mW  leakage 0.129 mW  total 2.286 mW
    u_bank_b_3.u_ram     internal 2.154 mW  switching 0.0017 mW  leakage 0.129 mW  total 2.285 mW
    u_basis_bank.u_ram   internal 2.153 mW  switching 0.0023 mW  leakage 0.129 mW  total 2.284 mW
    u_coef_bank.u_ram    internal 2.153 mW  switching 0.0022 mW  leakage 0.129 mW  total 2.284 mW

5 Not checked
=============

* The ECO's markers were not traced one by one against the DRC deck. The
  deck runs on 116 of 580 windows.
* The flow's extraction leaves the via resistances at the technology LEF's
  values, while sign-off sets those of the platform's RC script. The two
  readings of r08a agree to within 0.1 ps at the worst endpoints.
