..
   ============================================================================
   runs.rst  Lochsa-SUS table of runs
   ============================================================================

==========================================
Lochsa-SUS runs
==========================================

Every run that decided something is listed below, with its record. Timing
is setup at SS, and hold at FF, with the flow constraints unless the row says
sign-off. Area is the design area with macros and taps. A dash marks a figure
that the run does not produce.

======  =======  ==========  =========  ===========  ====  ========  ===  ===========  ======================
Run     Commit   Stage       WNS, ps    TNS, ps      Hold  Overflow  DRC  Area, um2    Record
======  =======  ==========  =========  ===========  ====  ========  ===  ===========  ======================
r01     bbb0855  floorplan   --         --           --    --        --   28,227       r01_first_synthesis
r02a    none     placement   -758.2     --           --    --        --   --           r02_placement
r02b    none     placement   -110.8     -10,492.5    --    --        --   --           r02_placement
r02c    bbb0855  placement   -30.0      -462.9       --    --        --   28,696       r02_placement
r03     bbb0855  function    --         --           --    --        --   --           r03_function_checks
r04     bbb0855  four-state  --         --           --    --        --   --           r04_reset_four_state
r05     bbb0855  placement   --         --           --    --        --   --           r05_floorplan_check
r06     bdfbf77  placement   -30.0      --           --    --        --   --           r06_own_checks
r07a    5c0a2d5  clock tree  +0.1       0            -1.2  --        --   29,779       r07_clock_tree_and_route
r07b    5c0a2d5  global      -22.9      -463         +2.2  0         --   29,854       r07_clock_tree_and_route
r07c    5c0a2d5  sign-off    +2.0       0            -9.8  0         0    29,854       r07_signoff_closed
r07d    5c0a2d5  ECO         -1.2       -1.2         +6.6  0         0    29,894       r07_clock_tree_and_route
r08     c942dda  global      -13.3      -362         +5.3  0         --   30,201       r08_second_pass
r08a    c942dda  sign-off    +9.2       0            +9.8  0         0    30,231       r08_signoff_closed
r08b    none     ECO         --         --           --    0         213  --           r08_second_pass
r09a    4c9d89d  sign-off    +8.9       0            +9.3  0         0    30,266       r09_make_signoff
r09b    4c9d89d  recovered   -154.2     -36,670      --    0         0    30,266       r09_make_signoff
r10a    433aa48  ECO         -3.3       -4.0         -6.1  0         M    30,396       r10_signed_off
r10b    433aa48  Vt ECO      +16.2      0            +1.7  0         --   30,396       r10_signed_off
r10c    433aa48  sign-off    +16.2      0            +1.7  0         0    30,396       r10_signed_off
r10d    433aa48  recovered   +16.3      0            +1.7  0         0    30,396       r10_signed_off
r11a    6349356  global      -18.7      -32.8        +9.7  0         --   30,312       r11_make_signoff
r11b    6349356  ECO         +7.5       0            +4.0  0         0    30,317       r11_make_signoff
r11c    6349356  sign-off    +7.5       0            +5.0  0         0    30,317       r11_make_signoff
r11d    6349356  recovered   +7.5       0            +5.0  0         0    30,317       r11_make_signoff
r12a    e501617  global      -18.7      -32.8        +9.7  0         --   30,312       r12_release
r12b    e501617  ECO         +7.5       0            +4.0  0         0    30,317       r12_release
r12c    e501617  sign-off    +7.5       0            +5.0  0         0    30,317       r12_release
r12d    e501617  recovered   +7.5       0            +5.0  0         0    30,317       r12_release
r13a    09a9eb9  global      -18.7      -32.8        +9.7  0         --   30,312       r13_release
r13b    09a9eb9  ECO         +5.5       0            +4.0  0         0    30,317       r13_release
r13c    09a9eb9  sign-off    +5.5       0            +5.1  0         0    30,317       r13_release
r13d    09a9eb9  recovered   +5.5       0            +5.1  0         0    30,317       r13_release
r14a    846f8ca  sign-off    +5.4       0            +5.0  0         0    --           r14a_eco1
r14b    846f8ca  recovered   +5.4       0            +5.0  0         0    --           r14a_eco1
r14c    eafc656  ECO level   +5.4       0            +1.7  0         0    --           r14a_eco1
r14d    758aca0  sign-off    +5.4       0            +5.0  0         0    --           r14_release
r14e    758aca0  recovered   +5.4       0            +5.0  0         0    --           r14_release
r14f    758aca0  ECO level   +5.4       0            +1.7  0         0    --           r14_release
======  =======  ==========  =========  ===========  ====  ========  ===  ===========  ======================

The floorplan area is after scan replacement and taps. Runs r02a and r02b were made
on the working tree before the flow was first committed, so they name no
commit. Run r02a is the first placement, whose worst path ran from
``scan_enable`` through chained buffers, and run r02b the placement before
setup repair was added. The
picture ``place.png`` is the placed block of run r02c, made by
``make runs/place.png``, ``final.png`` the routed and filled closed block of
the latest run, made by ``make runs/final.png``, and ``congestion.png`` and ``channel.png`` are the
global route of run r07b from ``make congestion-map``. Run r07c is
sign-off's timing and layout checks on the routed database before the ECO,
whose DRC column counts router violations. Runs r06 to r08 were made on
databases built from the same placement as r02c, before their scripts were
committed in the commit named. Run r08a is sign-off's reading of the closed
database after the ECO, whose DRC column counts sign-off's routing
violations. Runs r09a and r09b are sign-off's reading of the closed and the
recovered database of ``make signoff`` from an empty build; r09b's hold
column is left out because the run's summary names only its setup miss.
Run r08b is an ECO trial whose legalization failed, so it made no
database, and its DRC column counts the router's own markers. Run r10a is the ECO's first round, whose DRC
column reads M because the router's own report kept 3,373 markers, more than
the column holds, which sign-off's routing check did not find; r10b the Vt ECO on it, and r10c and
r10d sign-off's reading of the closed and the recovered database of ``make
signoff``, both SIGNOFF PASS.
Runs r11a to r11d are the global route, the ECO's first round (its DRC
column counts violations of the route check on the written database), and
sign-off's reading of the closed and the recovered database of ``make
signoff``, both SIGNOFF PASS. Runs r12a to r12d are the same stages of the
release, ``make signoff`` with ``signoff run --release`` from a clean clone
and an empty build, both levels SIGNOFF PASS; every figure equals run r11's,
and ``final.png`` shows run r12's closed block, equal in every pixel to run
r11's. Runs r13a to r13d are the same stages of release 1.0.1, made the same
way, with V1 obstructions in detailed route; the closed level's sign-off ran
a second time after an out-of-memory stop (runs/r13_release.rst). Runs r14a to r14c are a working build of release 1.1: sign-off of
the closed and recovered databases rebuilt at commit 846f8ca, both SIGNOFF
PASS with ``--record``, and of the layer cap ECO on the recovered one, level
``lochsa_sus_eco1``, whose first run failed frozen, power and ir on its
configuration and whose second gave SIGNOFF PASS (runs/r14a_eco1.rst); the area column is left out, since these
runs read only sign-off's figures. Runs r14d to r14f are
sign-off's reading of the three levels in the release run of release 1.1,
``make signoff`` with ``signoff run --release`` from a clean clone and an
empty build, each SIGNOFF PASS; the run was cut off by a shutdown of the
machine while it built the views, and its global route and ECO stage
figures were not kept (runs/r14_release.rst). ``eco1.png`` shows the ECO's
region in run r14a's ECO database, whose digest runs r14 and r14a share,
made by ``make runs/eco1.png``.
