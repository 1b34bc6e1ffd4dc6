..
   ============================================================================
   r07_clock_tree_and_route.rst  First pass from placement to GDS
   ============================================================================

==========================================
r07 First pass from placement to GDS
==========================================

1 Run
=====

The placed database of commit bbb0855 was carried through the new stages
``cts``, ``global_route``, ``detail_route``, ``final`` and ``eco`` at 8
threads. Timing is read with the flow constraints, clocks propagated, at SS
for setup and at FF for hold, with both corners loaded in one session.
Parasitics are estimated from placement up to the tree, from the global
routes at global route, and extracted (``rcx_patterns.rules``) on the routed
database. Insertion delay is measured by ``checks/insertion_delay.tcl`` at SS.

The stage scripts ran through their Makefile recipes. The routed stages were
started with ``make --eval`` on the same recipe, because ``flow/settings_route.mk``
was edited after the clock tree ran (filler cells of all three Vt). The
stamps of ``cts`` and ``global_route`` are therefore out of date, and the
next ``make final`` rebuilds from the clock tree. The edit does not touch
those stages. The channel report and the pictures of global route come from
``flow/congestion_map.tcl``, which routes the checkpoint again in a session
with the viewer, because the heat map needs the router's own grid.

2 Clock tree
============

The stock tree put the 156 clock gates on a tree of their own, as it does
macros, built a subtree of up to five levels under each gate, and then
delayed the register tree by a chain of eleven BUFx12f cells (about 205 ps)
to balance the two. Every one of the 12,674 clock pins was over 350 ps.
Without insertion delay balancing, the free flops fell to about 290 ps, but
the gated flops sat behind a gate hung at leaf level and a subtree of four
levels, and reached 598 ps.

The tree is now built for ``clk`` alone. Each gate drives its registers
directly. A group of more than 32 registers is split by location among
copies of its gate, which share ENA and SE, and a copy with more than 16
registers is an ICGx8DC (at 46 fF it gives 70 ps of slew at SS, against
138 ps for ICGx4). The 156 gates became 416. Buffers are at most 40 um
apart, and leaf clusters hold 16 sinks within 30 um. Each macro gets its
own BUFx8 beside the nearest free leaf buffer and fed from the same net.
Joining the macro to that net directly stretched it by up to 60 um, and
three flops on the same branch then arrived at 404 ps.

The following table gives the late arrival at SS for each kind of clock
pin. The stock tree was read with the flow derates, the final one without.

======================================  ===========  ===========  ===========
Tree                                    Flops, ps    Gated, ps    Macros, ps
======================================  ===========  ===========  ===========
Stock, with derates (mean, max)         490, 577     466, 524     490, 531
Final, ``4_2_cts_repair`` (min, max)    257, 291     245, 341     280, 299
Final, ``5_2_route`` (min, max)         234, 263     223, 327     257, 274
======================================  ===========  ===========  ===========

The check fails with an error when no tree is built (``3_3_place.odb``:
"u_basis.basis_value_q[0] hangs on the clock port") and when the limit is set
lower (``INSERTION_LIMIT_PS=300`` on ``4_2_cts_repair.odb``: "921 clock pins
exceed 300 ps"). Both outputs are in ``insertion_delay_fail_*.txt``.

3 Timing
========

The following table gives the worst slack and the total negative slack at
each checkpoint. Setup is at SS and hold is the worse of SS and FF, always
FF here. At ``4_1_cts`` the ENA nets of the gate copies were not yet
buffered (one OR4x1 drove 32 gates at 1,044 ps of slew).

===========================  ===========  ==========  ==========  ==========
Checkpoint                   Setup WNS    Setup TNS   Hold WNS    Hold TNS
===========================  ===========  ==========  ==========  ==========
``4_1_cts``, before repair   -145.0 ps    -18,104 ps  -60.0 ps    -24,056 ps
``4_2_cts_repair``           +0.1 ps      0           -1.2 ps     -1.2 ps
``5_1_grt``, before repair   -59.2 ps     -11,153 ps  -4.6 ps     -6.8 ps
``5_1_grt``                  -22.9 ps     -463 ps     +2.2 ps     0
``5_2_route``, extracted     +2.0 ps      0           -9.8 ps     -54.1 ps
``6_eco``, extracted         -1.2 ps      -1.2 ps     +6.6 ps     0
===========================  ===========  ==========  ==========  ==========

Repair after the tree inserted 339 setup buffers, swapped 1,266 cells to a
lower Vt and inserted 9,676 hold buffers, most of them on shift paths into
SI. Repair on the global routes added 525 hold buffers. The routed hold
misses are the write data of ``u_bank_a_2`` (``wd_in[12]``, -9.8 ps at FF),
where the macro is clocked 40 ps after its launching flop and needs 50 ps of
hold.

4 Routing
=========

Global route left no overflow with the layer adjustment of 0.25 on M2 to
M7, so the layout was not changed. The following table gives the usage of
the router's grid from ``5_1_channel.txt``, in the coefficient and basis
channel (mouth included) and over the die.

======  ===============  ==================
Layer   Channel mean     Die mean
======  ===============  ==================
M2      62.5%            71.4%
M3      65.4%            62.0%
M4      34.4%            55.2%
M5      46.1%            44.1%
M6      49.7%            49.4%
M7      39.7%            37.4%
======  ===============  ==================

The channel is filled with standard cells above its mouth blockage
(``channel.png``), and no layer there is more crowded than the die as a
whole. Detailed routing reached no violation in six iterations (34,531,
4,808, 3,364, 83, 11, 11, 0), with 672,659 um of wire and 1,202,776 vias.
The GDS holds the cells as instances and 1.3 million via instances, so the
vias were streamed.

5 ECO
=====

The ECO round on ``6_final`` met the routed hold misses with 558 hold
buffers (hold margin 10 ps) and 4 slew buffers, and rebuilt the wires of
1,113 nets. Two faults stopped the first rounds.

* The round extracted parasitics in its own session, which drops the
  router's patches. Detailed routing then met them again as 2.1 million
  violations in its first iteration. The round now reads
  ``5_2_route.spef``, since fill adds no wire.
* Detailed routing stopped with DRT-1231 on
  ``u_select.g_user[32].residual_q[8]/SE``, a scan enable pin that was not
  touched and lost its access point beside a new buffer. The round now
  destroys the wires of such a net and routes again, up to three times.

The third round routed clean in seven iterations (818, 101, 68, 2, 2, 2,
0) after one retry on that net. On its own extraction, setup at SS reads
-1.2 ps on one endpoint (``u_select.test_high_q[26]``), hold at FF +6.6 ps,
and no slew, capacitance or fanout limit is broken. ``6_final.gds`` was not
streamed again from ``6_eco``.

6 Area and run time
===================

The following table gives the size, without fill, and the run time of each
stage. The ECO time is that of its last round.

=================  ============  ===========  ==========
Stage              Cells         Area, um2    Run time
=================  ============  ===========  ==========
``4_2_cts``        123,891       29,779       529 s
``5_1_grt``        124,743       29,854       906 s
``5_2_route``      124,743       29,854       2,323 s
``6_final``        124,743       29,854       36 s
``6_eco``          125,305       29,894       1,832 s
=================  ============  ===========  ==========

Utilization is 56%. At global route 17.7% of the cells are LVT, 79.9% RVT
and 2.4% SLVT.

7 Not checked
=============

* ``signoff run --only timing,layout`` ran on ``6_final`` (before the ECO).
  Its excerpt is ``r07_signoff_closed.txt``: setup met at every corner
  (+2.0 ps at SS), hold -9.8 ps at FF on 16 endpoints, register clock slew
  125.1 ps at TT on 28 pins against 60 ps, seven signal pins over the slew
  limit, 0 router violations, static IR drop 0.78%, 55.3 mW on the workload
  with 30.06 mW in the ten macros (3.0 mW each, as the limits intend).
  DRC, LVS, the netlist checks and gate-level simulation were not run, and
  sign-off has not seen ``6_eco``.
* The clock slew at gated flops was not judged against the 60 ps limit at
  TT. On global routes it reached 150 ps at SS on lane groups of 32, and a
  trial with groups of 16 read 92 ps at most.
* Before the ECO, seven pins broke the Liberty slew limit of 320 ps (worst
  ``_169644_/A1``, 447 ps). The ECO left none.
* The FF Liberty of a few RVT XOR, XNOR and HA cells lacks arcs of the SS
  view (STA-1111), so those arcs are timed from one corner only.
* ASAP7 has no antenna rules and no diode cell, so antenna repair did nothing.
