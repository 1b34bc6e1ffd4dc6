..
   ============================================================================
   r01_first_synthesis.rst  First synthesis at four lanes
   ============================================================================

==========================================
r01 First synthesis at four lanes
==========================================

1 Run
=====

``make synth`` on the full RTL at four lanes, with the flow's own Yosys
script (LVT and RVT at SS, no kit adder map, five rounds of delay mapping in
ABC). The figures below are from the run at commit bbb0855, read from
``build/lochsa_sus/reports/1_synth_stat.txt`` and ``2_floorplan.txt``.

2 Result
========

The following table compares the synthesized netlist with the plan.

==============================  =============  ============
Quantity                        Plan           Measured
==============================  =============  ============
Cells, macros included          about 50,000   101,820
Buffers among them                             8,548
Flops                           about 9,500    12,664
Clock gates                                    156
Standard-cell area, scan flops  about 7,000    13,970.5 um2
Core at 53%                     40,000 um2     53,240 um2
==============================  =============  ============

Norm and selection holds most of the cells: 64 users of residual norm,
original norm, weight and active flag in flops, their write and read
multiplexers, and four lane pipelines of squares, products and compares.

3 Decisions
===========

* Four lanes stay. Four is the least lane count that meets the 19,500-cycle
  limit, and more lanes would only move the size further from the estimate,
  so the planned size is corrected to the measured one instead.
* 12,664 flops do not fit 24 chains of at most 500 (12,000), so the scan
  ports widen to 32 chains of 396 flops.
* The outline follows the measured area (283.7 x 187.7 um core), and the
  macro row of 237.2 um fits it with 23.3 um to spare at each end, so no
  channel is narrowed.

4 Not checked
=============

Cell counts after the clock tree and routing are not known yet. Scan and
timing repair add area, so utilization after repair is above 53%.
