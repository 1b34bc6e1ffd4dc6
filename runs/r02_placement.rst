..
   ============================================================================
   r02_placement.rst  Placed timing at SS
   ============================================================================

==========================================
r02 Placed timing at SS
==========================================

1 Run
=====

``make place`` through synthesis, floorplan, pins, power grid, global
placement, scan stitching and repair with detailed placement, 8 threads.
Timing is read at SS with the flow constraints: ideal clocks, placement
parasitics, 38 ps setup uncertainty, 5% derates and 10% on the macros, scan
flops and clock gates in the netlist.

2 First placements
==================

The first placed database missed by far on two kinds of path.

* ``scan_enable`` drives all 12,664 scan enable pins. Repair built it as
  chains of BUFx2 cells, each driving 24 pins and the next buffer, and the
  path from the port read -758.2 ps (``fanout1009`` to ``fanout994`` in
  ``3_place_timing.rpt``). Both sign-off modes hold ``scan_enable`` constant
  by case analysis, so the flow constraints now cut its setup paths with a
  written reason and keep its hold paths.
* Without setup repair after placement, register paths through the lane and
  selection multipliers ended at -110.8 ps (TNS -10,492 ps). ``repair_timing
  -setup`` was added to the placement stage, which swapped 1,003 cells from
  RVT to LVT.

3 Result
========

The following table gives the worst slack by path group at the run of
commit bbb0855. Setup TNS is -462.9 ps over 110 endpoints, all between
registers. No slew, capacitance or fanout limit is broken.

===========  ============  =============================================
Group        Worst slack   Worst endpoint
===========  ============  =============================================
clk          -30.0 ps      ``g_lane[0].u_lane.low_2_q[21]``
inputs       +242.5 ps     ``u_loader.beat_count_q[9]``
outputs      +99.5 ps      ``m_axis_tvalid``
sram_read    +326.8 ps     ``g_lane[3].u_lane.x_re_q[6]`` from ``u_bank_b_3``
sram_write   +348.7 ps     ``u_coef_bank`` address
===========  ============  =============================================

The worst register paths are the 16 x 7 partial products of the lane
multiplier (``low_2_q <= x_im_q * y_im_low`` in ``sus_lane``), the
coefficient square in ``sus_select`` and the lane's complex sum. The bank
read path, planned as the longest fixed path, closes with over 300 ps to
spare. The placed result is within the target of 5% of the period (-62 ps).

4 Not checked
=============

No clock tree was built, so hold and the clock insertion delay are not known.
Congestion was not read, since the flow stops before global routing.
