..
   ============================================================================
   runs.rst  Lochsa-SUS table of runs
   ============================================================================

==========================================
Lochsa-SUS runs
==========================================

Every run that decided something is listed below, with its record. Timing
is setup at SS with the flow constraints, and area is the standard-cell area
that the stage reports. A dash marks a figure that the run does not produce.

======  =======  ==========  =========  ===========  ====  ========  ===  ===========  ======================
Run     Commit   Stage       WNS, ps    TNS, ps      Hold  Overflow  DRC  Area, um2    Record
======  =======  ==========  =========  ===========  ====  ========  ===  ===========  ======================
r01     bbb0855  synthesis   --         --           --    --        --   13,970.5     r01_first_synthesis
r02a    none     placement   -758.2     --           --    --        --   --           r02_placement
r02b    none     placement   -110.8     -10,492.5    --    --        --   --           r02_placement
r02c    bbb0855  placement   -30.0      -462.9       --    --        --   28,696       r02_placement
r03     bbb0855  function    --         --           --    --        --   --           r03_function_checks
r04     bbb0855  four-state  --         --           --    --        --   --           r04_reset_four_state
r05     bbb0855  placement   --         --           --    --        --   --           r05_floorplan_check
======  =======  ==========  =========  ===========  ====  ========  ===  ===========  ======================

The synthesis area is after scan replacement. Runs r02a and r02b were made
on the working tree before the flow was first committed, so they name no
commit. Run r02a is the first placement, whose worst path ran from
``scan_enable`` through chained buffers, and run r02b the placement before
setup repair was added. The
picture ``place.png`` is the placed block of run r02c, made by
``make runs/place.png``.
