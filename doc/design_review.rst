..
   ============================================================================
   design_review.rst  Lochsa-SUS review findings and their cover
   ============================================================================

==========================================
Lochsa-SUS design review
==========================================

1 Findings
==========

The plan was reviewed against the requirements before design work began,
and again in a second reading of the plan. Each finding below is a failing
case worked through the plan, with the fix that the specification now
carries and the test or run that covers it. Severity is serious where a group
could be selected wrongly or a target missed, and minor where only a budget or
a margin moved.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - Configuration C1, group G1, configuration C2 and group G2 arrive back
       to back. C2 is taken while G1 is still in round 0, and G1 runs with
       C2's threshold and layer count.
     - serious
     - The loader copies threshold and layer count into a register of the
       bank set at the group's first beat. Selection reads only that copy.
     - Testbench run ``config``, with C2 sent in the cycle after G1's last
       beat.
   * - R2
     - A channel packet in the first cycle after reset, with no
       configuration since. Weights, threshold and layer count are unknown,
       and the result valid goes unknown in four-state simulation.
     - serious
     - The configuration resets to 16 layers, the threshold off and unit
       weights. A packet of the wrong length is never selected.
     - Testbench run ``first``, and the four-state reset simulation.
   * - R3
     - Reset sampled low in the middle of a result packet. With a pin
       register and two copy levels the handshake flops clear three cycles
       late, and beats transfer while the block is in reset.
     - serious
     - Both handshake outputs are gated by the pin register and a port
       enable that rises only after the last copy releases.
     - Testbench reset runs, with an assertion that no handshake completes in
       reset, a reset at each beat of a result packet, and an access in the
       first cycle after reset.
   * - R4
     - The block alone is reset while a group is at beat 600, and the
       estimator sends the rest, which is taken as a new group. A lost tlast
       merges two groups.
     - serious
     - A 24-bit group tag is returned in every result beat. A channel packet
       is closed at 1,024 beats, and an early or missing tlast is flagged.
       The interface states which tags a reset loses.
     - Testbench runs ``reset_load`` and ``malformed``.
   * - R5
     - An all-zero group. Every metric is zero, user 0 wins the tie, and the
       reciprocal square root sees zero. With all weights zero user 0 is
       still selected.
     - serious
     - Only a metric above zero can win, and selection ends with the
       ``short`` bit when none does. The reciprocal square root has an input
       floor of 256, and basis values saturate.
     - Testbench run ``zero``: all-zero group, all-zero weights, rank-1
       group.
   * - R6
     - 16 layers configured and every other user dropped in round 1. Round
       0's winner leaves at once with tlast low, and no beat ever carries
       tlast.
     - serious
     - The newest result beat is held until the next winner is known or the
       selection ends.
     - Testbench run ``drop``, which checks exactly one beat with tlast.
   * - R7
     - Drops leave several users of one macro in a batch, and their lanes
       need the same macro in the same cycle.
     - serious
     - Reads are staggered one lane a cycle, with a second word register per
       lane. At four lanes a batch can never hold more than four users of one
       macro.
     - Testbench run ``onemacro``, checked against the model.
   * - R8
     - With the macro clock pins at the far north edge and a buffer per
       macro and per gate, insertion delay reaches 345 to 400 ps against a
       350 ps limit.
     - serious
     - Macros are placed R180 and MX so that their clock pins face the logic
       band, clock gates replace leaf buffers, clock cells are LVT or SLVT,
       and the insertion delay is budgeted stage by stage (spec, section 5).
     - Insertion delay script at SS after the clock tree and on the routed
       database.
   * - R9
     - The coefficient and basis channel carries about 470 nets with no set
       multiplexer. At 12 um, M3 would be 98% full before hold buffers.
     - serious
     - That channel is 22 um wide.
     - Global-route congestion report and layout picture at that channel,
       recorded in runs/.
   * - R10
     - The macro Liberty already gives 2.28 mW at 800 MHz, and adding 3 mW a
       macro on top counts the power twice.
     - minor
     - The sign-off limits add 0.72 mW a macro, for 3 mW in all.
     - Macro power lines of the sign-off power report, quoted in the IR run
       record.
   * - R11
     - An outline taken from the synthesized netlist starts near 55%, since
       scan replacement and taps add about 900 um2.
     - minor
     - The outline is fixed from the area after scan replacement and tap
       insertion.
     - Utilization script at the floorplan, run in CI.
   * - R12
     - Two or three lanes would fit the 500 us slot.
     - minor
     - None. The sign-off limits hold 19,500 cycles for four lanes.
     - ``FIGURE selection_cycles`` of the workload run.
   * - S1
     - A configuration packet is cut by a reset after beat 4, and the
       source sends beats 5 to 8. The loader takes beat 5 as a new
       configuration packet and stores data as weights, threshold and layer
       count. A configuration packet with an early tlast does the same. Every
       later group is then selected with wrong weights and normal status.
     - serious
     - Configuration packets are length-checked too. A malformed one sets a
       configuration error, and every channel group is answered with one beat
       flagged ``cfg_err``, without selection, until a well-formed
       configuration packet or a reset.
     - Testbench runs ``malformed`` (early tlast on a configuration packet)
       and the cut configuration after a reset.
   * - S2
     - The fallback that moves the coefficient and basis pair to the
       south-east corner cannot fit: at 5,500 um2 of cells the core is about
       235 x 157 um, the row and a corner pair overlap vertically, and side
       by side they need 237 um.
     - serious
     - No fallback. All ten macros stay in the north row, and the channels
       are narrowed to the measured core width if needed (spec, section 7).
     - Floorplan check in CI, which holds all ten macros to the north row.
   * - S3
     - The result beat cannot hold a 32-bit tag, the user index, the norm,
       the layer and status in 64 bits. A results unit that cuts the tag
       returns equal tags for 0x00000001 and 0x80000001.
     - serious
     - The tag is the low 24 bits of the spare field of beat 0, and the upper
       eight are ignored. The beat layout is given bit by bit, with six
       status bits left.
     - Testbench compares every beat, with tags that use all 24 bits and
       non-zero ignored bits.

2 Change 1, per-group layer cap
===============================

The layer cap of release 1.1 (specification, section 2.6) changes the
architecture, so it was reviewed in the same way, against the requirements,
the plan of the change and the released design. The cases worked through the
loader, configuration and sequencer RTL held: the cap off, and on below, at
and above the configured count in both bank sets, a configuration packet in
the cycle after a group's last beat or while a group waits or is selected,
malformed packets, the configuration error, a reset in mid-load, and scan
shift followed by reset.

The four faults found are in the ECO and its sign-off. The ECO stage
(``make eco1``, ``flow/eco1.mk``) inserts the change into the recovered
database, and the result is signed off as the level ``lochsa_sus_eco1``, with
the build folder ``build/lochsa_sus_eco1``. The cover of each finding is a
check of that stage or level. On the working build of run r14a
(runs/r14a_eco1.rst) they ran as follows, and the release run of release 1.1
has not run them yet. C1: the slack check passed in both modes at FF, with
+1.7 ps of hold on the new flop's scan input, the ECO's report gives the same
figure, and 3 hold buffers were added. C2: the route log shows no DRT-1231,
and the routing check passed. C3: the structure and equiv checks passed, and
the floorplan check's scan enable item is in section 5 of the run record. C4:
the routing and drc checks passed on the ECO's GDS. The following table gives
the findings.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Cover
   * - C1
     - ``cap_enable_q`` is spliced into a scan chain between flops A and B,
       which makes two direct flop-to-flop shift paths, from A to its SI and
       from it to the SI of B. Such paths took most of the 9,676 hold
       buffers inserted after the clock tree (run r07), and the beat 8 path
       into the new flop has the shape of the released path into
       ``layers_q``, which needed hold buffers too. With every cell locked
       and no repair step, shift-mode hold fails at FF.
     - serious
     - The ECO repairs hold and setup on the new and changed nets alone,
       with the existing cells still locked, inside the ``cells_added``
       bound of the level.
     - Sign-off's slack check of ``lochsa_sus_eco1`` in both modes at FF,
       and the ECO's report of the slack of the new paths.
   * - C2
     - A new gate placed on fill sites beside an existing scan flop covers
       the only access point of that flop's SI pin. If only nets whose pins
       changed are routed again, the router stops on DRT-1231 and writes no
       database, as the timing ECO of run r10 did four times.
     - serious
     - Each new cell keeps a site of padding on either side, and every net
       that the router names for a pin without an access point loses its
       wires and is routed again, as in the timing ECO.
     - Route log of ``make eco1``, and sign-off's routing check on
       ``lochsa_sus_eco1``.
   * - C3
     - With only the flop and the changed cones of ``set_layers_q``
       inserted, the D pin of ``cap_enable_q`` is undriven and its SE pin is
       off ``scan_enable``. The structure, equiv and floorplan checks then
       fail.
     - minor
     - The ECO also inserts the flop's own next-state cone from the patched
       synthesis (the beat 8 write enable and the synchronous reset) and
       joins SE to the nearest ``scan_enable`` leaf net.
     - Sign-off's structure and equiv checks, and the scan enable item of
       the floorplan check, on the ECO database.
   * - C4
     - Extraction drops the router's patches from an open database, so an
       ECO that extracts and then writes its database and GDS in the same
       session hands over a layout without them.
     - minor
     - The ECO's route step writes the routed database first, extraction runs in
       a session of its own, and the GDS is written from the written
       database.
     - Sign-off's routing and drc checks on the GDS of the ECO.
