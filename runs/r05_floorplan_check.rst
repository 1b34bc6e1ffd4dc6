..
   ============================================================================
   r05_floorplan_check.rst  Floorplan and scan check
   ============================================================================

==========================================
r05 Floorplan and scan check
==========================================

1 Run
=====

``make floorplan-check`` runs ``checks/floorplan.tcl`` on the floorplan and
placed databases and on the flow settings. It holds them to the starting
utilization (53% within half a point), the 3:2 outline, the macro row
(order, orientation, fixed placement, flush with the north edge, abutted
backs, channel widths), the soft blockages at the channel mouths, taps in
every row within reach, pin sides, the routing layers (signals M1 to M7,
supply pins on M9), and the scan chains (count, length at most 500, every SE
pin on ``scan_enable``).

2 Result
========

At commit bbb0855 all 17 checks passed, for example::

   pass  scan chains: 32 chains of 395 to 396 flops, 12664 flops in all
   pass  scan enable: SE of 12664 flops and 156 clock gates on scan_enable
   17 passed, 0 failed

3 Failing inputs
================

Each check was seen to fail once, on doctored copies of the databases or
with one setting overridden, and each run exited with status 1. The bad
inputs were a macro rotated to R0, a macro moved 10 um down, the basis macro
moved 3 um east, a macro deleted, one mouth blockage removed, the taps of one
row removed, ``s_axis_tdata[0]`` moved to the east edge, the routing layer
limit raised to M8, one SI pin and one SE pin disconnected, a wider core, a
square die, the settings ``CORE_UTILIZATION=50``, ``DIE_ASPECT=2``,
``SIGNAL_LAYERS=M2-M8`` and ``SCAN_CHAINS=24``, and a missing floorplan or
placed database.
