..
   ============================================================================
   spec.rst  Lochsa-SUS specification, floorplan and clocking
   ============================================================================

==========================================
Lochsa-SUS specification
==========================================

1 Design
========

Lochsa-SUS selects up to 16 layers from 64 candidate users of a 64-antenna
array by greedy semi-orthogonal user selection. One selector serves one
100 MHz carrier of a massive-MIMO baseband SoC. It runs on one clock, ``clk``,
at 800 MHz, and is implemented flat on ASAP7 as the block ``lochsa_sus`` with
ten ``fakeram_256x128`` macros.

A group is one channel packet of 64 users by 64 antennas. It is selected in
rounds. Round 0 computes each user's norm and picks the user with the largest
weighted norm. Each later round projects every remaining user onto the basis
vector of the previous winner, removes the squared projection from the user's
residual norm, drops users that are not orthogonal enough to the winners so
far, and picks the next winner. Selection ends at the group's layer count
or when no user remains with a metric above zero.

This specification describes release 1.1. It adds a per-group layer cap to
release 1.0.1 (section 2.6), with no port added or changed. The ports, packets
and reset behaviour are given in ``doc/interface.rst``.

2 Function
==========

This section defines the result of a group bit for bit. The reference model
``model/sus_model.py`` follows it, and the RTL must give the same results.

2.1 Notation and formats
------------------------

All values are integers with an implied binary point. ``rnd(x, s)`` is
``floor((x + 2^(s-1)) / 2^s)``, rounding half up, for s of 1 or more.
``sat(x, n)`` clips x to the signed n-bit range and ``usat(x, n)`` to
[0, 2^n - 1]. The following table gives the formats.

======================  =======================  ================================
Quantity                Format                   Unit of one LSB
======================  =======================  ================================
Channel value h         signed 12 bits I and Q   2^-11
Basis value b           signed 12 bits I and Q   2^-11
Projection p            signed 31 bits I and Q   2^-22, exact
Coefficient c           signed 16 bits I and Q   2^-11
Squared projection q    unsigned 24 bits         2^-16
Norms (original, r)     unsigned 24 bits         2^-16
Weight w                unsigned 16 bits         2^-15
Threshold T             unsigned 16 bits         2^-16
Metric                  unsigned 40 bits         2^-31
Rebuilt residual        signed 16 bits I and Q   2^-11
Reciprocal square root  unsigned 17 bits         see 2.5
======================  =======================  ================================

Complex products are exact. ``conj(b) h`` has real part ``bI hI + bQ hQ`` and
imaginary part ``bI hQ - bQ hI``. ``c b`` has real part ``cI bI - cQ bQ`` and
imaginary part ``cI bQ + cQ bI``.

2.2 Round 0
-----------

For every user u, with S the exact sum over the 64 antennas of
``hI^2 + hQ^2``:

* original norm ``o_u = usat(rnd(S, 6), 24)``,
* residual norm ``r_u = o_u``,
* metric ``m_u = w_u r_u``.

Every user is active. The winner of round 0 is chosen as in 2.4.

2.3 Round k, for k = 1 to 15
----------------------------

Round k uses basis vector ``b_(k-1)``, formed from the winner of round k-1
(2.5). For every active user u:

1. projection ``p = sum over a of conj(b_(k-1),a) h_u,a``, exact,
2. coefficient ``c_u,k-1 = (sat(rnd(pI, 11), 16), sat(rnd(pQ, 11), 16))``,
3. squared projection ``q = usat(rnd(cI^2 + cQ^2, 6), 24)``,
4. residual norm ``r_u = max(r_u - q, 0)``,
5. the user is dropped when T is not 0xFFFF and ``q 2^16 > T o_u``,
6. a user that is not dropped has metric ``m_u = w_u r_u``.

A dropped user is inactive from then on and takes no part in this round's
choice. The winner of round k is chosen as in 2.4.

2.4 Choice of the winner
------------------------

The winner of a round is the active user with the largest metric, among
those whose metric is above zero. Ties go to the lower user index. The winner
becomes inactive, and its layer is the round number. Its result beat carries
its residual norm ``r_u`` at the time of the choice.

Selection ends when a round has no user with a metric above zero (``short``
is then set on the group's last beat), or when the winner's layer is n - 1,
where n is the group's layer count (2.6).

2.5 Basis vector of a winner
----------------------------

The basis vector ``b_k`` of the winner v of round k is formed only when
selection goes on to round k+1. Its rebuilt residual, for every antenna a, is

``e_a = sat(rnd(2^11 h_v,a - sum over j < k of c_v,j b_j,a, 11), 16)``

with the exact complex products ``c b`` of 2.1, taken separately for I and Q.
The coefficients ``c_v,j`` are those that v received in rounds 1 to k.

The reciprocal square root takes the winner's residual norm n = ``r_v`` at the
time of its choice:

* ``n' = max(n, 256)``, the input floor,
* ``z`` is the number of leading zeros of n' as a 24-bit value, and
  ``x = floor(z / 2)``,
* ``m = n' 2^(2x)``, which lies in [2^22, 2^24),
* ``y = floor(sqrt(floor(2^54 / m)))``, which lies in [2^15, 2^16].

y is exactly the largest integer with ``y^2 m <= 2^54``, so it can be found
bit by bit with shifts and adds. The basis vector is then, for I and Q of
every antenna,

``b_k,a = sat(rnd(e_a y, 19 - x), 12)``.

The floor bounds the scale for a small norm. The tracked norm and the energy
of the rebuilt residual can part by rounding, so a basis vector can be longer
than one (a norm of 36 has given a squared length of 8.37), and a later
coefficient can then saturate. Basis values saturate to Q1.11 and coefficients
to 16 bits, so no value ever overflows.

2.6 Group and configuration
---------------------------

The weights, threshold T, layer count field L and cap enable of a group are
those of the configuration in force when its first beat arrived (interface,
section 2.3). G is bits 123 to 120 of the group's beat 0. The group's layer
count n is

* ``n = min(L, G) + 1`` when the cap enable is set,
* ``n = L + 1`` when it is clear, whatever G is.

n is fixed at the first beat with the rest of the group's configuration, so a
configuration packet that arrives while the group waits or is selected does
not change it. ``short`` means that selection ended before n layers. Bits 127
to 124 of channel beat 0 and bits 127 to 21 of configuration beat 8 are
ignored. The cap enable is clear after reset and is written only by beat 8 of
a well-formed configuration packet, so a source that never sets it gets the
results of release 1.0.1 for any value of bits 127 to 120 of beat 0.

A group that is malformed, or that arrived while the configuration error
stood, is not selected, and G has no effect on it.

3 Units and pipeline
====================

3.1 Units
---------

The block contains the following units. Each is one module.

=====================  ==================  ===========================================================
Unit                   Module              Function
=====================  ==================  ===========================================================
Reset tree             ``sus_reset``       Pin register, registered copies, port enable
Channel loader         ``sus_loader``      Packet parsing, bank writes, bank set registers
Configuration          ``sus_config``      Pending weights, threshold, layer count, cap enable, error
Sequencer              ``sus_control``     Rounds, batches, bank reads, result events
Projection lanes       ``sus_lane``        One complex multiply-accumulate a cycle, LANES copies
Norm and selection     ``sus_select``      Per-user norms, weights and flags, threshold, argmax
Basis former           ``sus_basis``       Rebuild control, normalization, basis registers
Reciprocal square      ``sus_rsqrt``       Bit-serial reciprocal square root of 2.5
root
Results                ``sus_results``     Held beat, result stream
SRAM wrapper           ``sus_sram``        One ``fakeram_256x128``
Clock gate             ``sus_clock_gate``  One ICG cell, test enable on ``scan_enable``
=====================  ==================  ===========================================================

3.2 Bank sets and groups
------------------------

The channel bank has two sets, A and B, of four macros each. The loader
fills the sets in turn, starting with A after reset, and the sequencer selects
them in the same order. A set is full from the end of its packet until the
sequencer releases it at the end of the group's selection. The loader claims
a set at a packet's first beat and needs it empty. For each set the loader
keeps the group tag, threshold, layer count, ``len_err`` and ``cfg_err`` in
registers, taken at the first beat (tag, threshold, layer count, ``cfg_err``)
and the last beat (``len_err``). The layer count that the loader keeps is the
group's n of 2.6, formed from the pending layer count, the cap enable and G,
so the sequencer and every later unit see only that count.

A configuration packet writes the pending configuration in ``sus_config`` beat
by beat. Beat 8 of a well-formed packet writes the threshold, the layer count
and the cap enable and clears the configuration error. Any malformed
configuration packet sets the error and leaves those three as they were.

3.3 Schedule of a group
-----------------------

The lanes work in lockstep on a batch of LANES users, the next active users in
index order. Every lane takes antenna a in cycle a of the batch, so one basis
value is broadcast to all lanes. A batch takes 64 cycles, and batches are
issued back to back. Round 0 computes the norms, and later rounds the
projections, on the same lanes.

After the winner of round k is registered, and selection goes on,
``sus_rsqrt`` computes y from its residual norm, one bit a cycle. The lanes
then rebuild the winner's residual from its channel words, the coefficient
bank and the basis bank: one channel word, then one basis word and one
coefficient for each earlier basis vector, for each of the 16 words of four
antennas. Lane l takes antenna 4w+l of each word. A word takes k+1 cycles,
and at least four, because ``sus_basis`` normalizes the rebuilt residual one
antenna a cycle with one multiplier for I and one for Q. The normalized
values of ``b_k`` are written into the basis registers, and the projection
pass of round k+1 then starts. ``b_k`` is written into the basis bank, four
antennas a word, during the first batch of that pass, since the bank is read
throughout the rebuild.

When no user is left active for round k+1, ``b_k`` is still formed and the
round has no batch, so it ends without a winner, as in the model.

The last batch of a round presents its LANES results together, and they are
compared in parallel. The round turnaround, from the last projection leaving
its lane to the winner's index in its register, is at most 10 cycles (8 in the
RTL). The argmax compare-and-update is one cycle.

The two single macros are never read and written in the same pass. The
coefficient bank is written during projection passes and read only during
rebuilds, and the basis bank is read during a rebuild and written in the
following pass.

3.4 Bank reads
--------------

At LANES = 4 the lanes read one channel word a cycle between them. Lane l
reads its next word in cycle l of each four-cycle word period, so four lanes
whose users share one macro still read it in turn, and each lane holds a
second word register. Lane counts of five and six are not implemented. Four
lanes meet the throughput requirement, and the first synthesis at four lanes
already exceeds the cell estimate (section 8).

3.5 Cycle budget
----------------

The requirement is at most 19,500 cycles a selection. The following table
gives the worst case, with no user dropped and 16 layers, at LANES = 4.

==============================================  ======
Phase                                           Cycles
==============================================  ======
Round 0 norm pass, 16 batches of 64             1,024
Projection passes of rounds 1 to 15, 216        13,824
batches
Rebuilds of basis vectors 0 to 14, 16 words     2,016
of max(k+1, 4) cycles
Reciprocal square root, 15 x 21                 315
Turnarounds, 16 x 8                             128
Planned total                                   17,307
==============================================  ======

The RTL takes 17,821 cycles for such a group at the ports, the rest being
pipeline fill between phases and the result beats, so 1,679 cycles of the
requirement are left. The throughput figure is ``FIGURE selection_cycles N``
of the workload run of the testbench: the largest selection time of the run,
counted at the ports from the later of the group's last input beat and the
previous group's last result beat, to the group's last result beat. The
workload holds worst-case groups and keeps ``m_axis_tready`` high. The layer
cap can only end a selection sooner, so it leaves the worst case unchanged.

4 Memories
==========

All ten macros are ``fakeram_256x128``: 256 words of 128 bits, one port, read
data valid in the cycle after a read with ``ce_in`` high. The macro has no
write mask, so every write is a whole word. Every write replaces the word, and
the design relies on it. The kit's Verilog model ORs a write into the old
contents, so simulation needs a model that overwrites, such as the
testbench's (``tb/models/fakeram_256x128.v``). The following table gives their
contents.

==========================  =====================  =========================================
Instances                   Address                Word
==========================  =====================  =========================================
``u_bank_a_0`` to           user u in macro        Antennas 4w to 4w+3 of user u as in the
``u_bank_a_3``,             u mod 4, word          channel beat, bits 95 to 0. Word w = 0
``u_bank_b_0`` to           (u div 4) 16 + w       also holds the user's weight in bits 111
``u_bank_b_3``                                     to 96. Other bits zero
``u_coef_bank``             16 j + (u div 4)       Coefficient ``c_u,j`` of users 4q to 4q+3,
                                                   32 bits each, user 4q+i in bits 32i+31 to
                                                   32i, I in the low half
``u_basis_bank``            16 j + w               Antennas 4w to 4w+3 of ``b_j``, packed as
                                                   in the channel beat, bits 127 to 96 zero
==========================  =====================  =========================================

The coefficient bank is written from a staging register that collects the
coefficients of one user quad in one round, since the users of a quad are
projected in turn. Slots of users that are inactive in that round hold
values that are never read. Words 240 to 255 of the coefficient and basis
banks are unused.

5 Clocks, reset and modes
=========================

5.1 Modes
---------

The block has one clock, ``clk``, and two modes. The following table gives
them, with the names that the sign-off limits use.

=========  ============  ==========================================
Mode       Period        Case analysis
=========  ============  ==========================================
``func``   1.25 ns       ``scan_enable`` = 0
``shift``  10 ns         ``scan_enable`` = 1, ``rst_n`` = 1
=========  ============  ==========================================

Every flop is a scan flop (SDFH, whose QN output inverts the chain) with a
synchronous reset where it has one. After scan shift, functional operation
starts with a reset.

5.2 Reset tree
--------------

``rst_n`` is registered at the pin and spread by registered copies of equal
depth: the pin register, then level 1, then one level-2 copy for each unit.
Both handshake outputs are gated by the pin register, so they fall in the
cycle after ``rst_n`` is sampled low, and by a port enable that rises only
after the last copy has released. Control state and the configuration are
reset. Datapath registers are not, and no control path reads them before they
are written.

5.3 Clock gates
---------------

Clock gates are ICG cells in ``sus_clock_gate``, with SE on ``scan_enable``,
on each user's register group in ``sus_select``, the basis registers, the
pending configuration and idle lanes. Each gate drives its registers directly,
so it takes the place of a leaf buffer rather than adding a stage. The clock
tree stage splits a gate's registers by location among copies of the gate,
which share the enables, until each copy drives at most 16 registers within
30 um in x plus y (``GATE_GROUP_LIMIT`` and ``GATE_GROUP_SPAN_UM`` in
``flow/settings_route.mk``), and gives a copy of more than 8 registers an
ICGx8DC and the others an ICGx4. The 156 gates of the RTL are 1,340 in the
ECO database of release 1.1, each with SE on ``scan_enable`` (scan enable
check of run r14).

5.4 Insertion delay budget
--------------------------

The clock insertion delay is at most 350 ps at SS, measured to every register
and macro clock pin, because the top balances this block to its neighbours
without retiming. The root buffer sits at the centre of the logic band, near
the ``clk`` pin on the south edge. The macros' clock pins face the band
(section 7), so they join the register tree after it is built rather than a
separate macro tree. Clock cells are LVT or SLVT and stay out of the
recovery swap. The following table gives the budget at SS with LVT clock
cells, from the kit's Liberty (BUFx12f about 40 ps at 20 to 40 fF and 40 ps
input slew, ICGx4 about 45 ps) and about 6 ps of M5 wire for each 60 um
trunk segment.

=========================================  =========
Stage                                      Delay, ps
=========================================  =========
Pin to root buffer                         10
Root buffer                                40
Trunk, three buffered 60 um segments       138
Clock gate or leaf buffer                  45
Leaf net                                   15
Total                                      248
Margin to 350 ps                           102
=========================================  =========

The margin covers a fourth trunk level, should the tree builder need one,
and the larger loads of the macro clock pins (about 25 fF each). On the
closed database of runs r11 and r12 the latest pins at SS are 289.4 ps for free
flops, 323.5 ps for gated flops and 298.9 ps for macro clock pins, without
derates, and 339.7 ps for gated flops with the 5% late derate.

6 Timing budgets
================

6.1 Ports
---------

Budgets count from the mean clock arrival at the registers, since the SoC
balances this block to its neighbours. Each interface keeps one budget for
both directions. The following table gives the port delays.

==============  ======  ======================  ======================
Ports           Mode    Input delay max, min    Output delay max, min
==============  ======  ======================  ======================
``s_axis_*``    func    560 ps, 0               560 ps, 0
``m_axis_*``    func    625 ps, 0               625 ps, 0
all others      func    625 ps, 0               625 ps, 0
all             shift   4.0 ns, 0               4.0 ns, 0
==============  ======  ======================  ======================

Inputs are driven by BUFx4_ASAP7_75t_R and ``clk`` by BUFx8_ASAP7_75t_R, and
outputs see 10 fF. The implementation constraints leave ``scan_enable`` free,
so that hold is repaired on the shift paths, and cut only its setup paths.
That exception is exact: both sign-off modes hold ``scan_enable`` constant by
case analysis, and the block changes mode only through a reset (section 5.1),
so no timed path ever starts at ``scan_enable``. Setup uncertainty is 38 ps and hold uncertainty 8 ps in
both modes, with 5% OCV on cells and nets and 10% on the macros, whose
Liberty is typical only. Setup is closed at SS (0.63 V, 100 C) and hold at SS,
TT and FF.

An input beat leaves 1,250 - 560 - 38 = 652 ps, less OCV and setup, for the
decode into the loader's first flops, so that logic is kept to a few gate
levels. Every output is driven from a flop, and the handshake outputs through
one AND gate with the port enable.

6.2 SRAM read path
------------------

The read path from a bank macro to a lane's word register is the longest
fixed path of the block. The following table gives its budget at SS.

=================================================  =========
Part                                               Delay, ps
=================================================  =========
Macro clock-to-output, 218 ps plus 10% derate      240
Read bus to the channel mouth, M5 and M7           110
Set multiplexer in the channel                     40
Bus to the lane register in the logic band         110
Setup, uncertainty and OCV                         120
Total                                              620
=================================================  =========

The path leaves about 600 ps, so it closes without a pipeline stage between
the macro and the lane. Macro inputs need 50 ps of hold at every corner, which
the flow meets with hold buffers in the channels.

7 Floorplan
===========

7.1 Outline
-----------

The outline is a rectangle of 3:2 aspect with its long edges north and
south. Its core is sized for 53% starting utilization, counted as standard
cells with taps and the macros over the core area, after scan replacement and
tap insertion. The outline was fixed at RTL freeze from the area measured on
the frozen RTL. The following table gives the derivation.

=======================================  ==============
Quantity                                 Value
=======================================  ==============
Standard cells after scan replacement    13,970.5 um2
Taps                                     211.8 um2
Macros, 10 x 16.72 x 84.0 um             14,044.8 um2
Core area at 53%                         53,239 um2
Core, width x height                     283.716 x 187.650 um
Die, with a 2.16 um margin               288.036 x 191.970 um
Starting utilization                     53.02%
=======================================  ==============

The core edges are snapped to the placement grid, so the utilization lands at
53.02% rather than exactly 53%. The floorplan stage still computes the
outline from the netlist, and the floorplan check fails if the die moves off
288.036 x 191.970 um, so that an RTL change after freeze cannot move the
outline unnoticed.

7.2 Macro row
-------------

The ten macros stand in one row, flush with the north edge of the core, in
five facing pairs west to east: (a0, b0), (a1, b1), (a2, b2), (a3, b3) and
(coefficient, basis). The first of each pair is placed R180 and the second MX,
so that pins face a shared channel, and ``clk``, ``ce_in``, ``we_in`` and the
address sit at the south end of each pin edge, next to the logic band. Backs
of neighbouring pairs abut. The following table gives the row.

=============================================  ========
Part                                           Width, um
=============================================  ========
Ten macros                                     167.2
Four bank channels of 12 um                    48.0
Coefficient and basis channel                  22.0
Row                                            237.2
Core width                                     283.6
Left at each end of the row                    23.2
=============================================  ========

A bank channel holds its pair's set multiplexer and the write drivers. The
coefficient and basis channel carries about 470 nets with no multiplexer,
which is why it is 22 um wide. Each channel has a soft placement blockage at
its mouth. All ten macros stay in the row whatever the core width: if the
row were wider than the core, the channels would narrow together, and no
macro moves to a corner of the core, since no corner position fits beside the
row at this height.

7.3 Logic band and pins
-----------------------

The logic band below the row is 103.7 um tall and follows the data flow west
to east: loader and configuration, lanes with the basis registers, norm and
selection, basis former and results. The input stream and ``scan_in`` pins
are on the west edge within the band, the result stream and ``scan_out`` on
the east edge, and ``clk``, ``rst_n`` and ``scan_enable`` on the south edge
near the centre. West and east pins use M4 and M6, south pins M5.

7.4 Routing and power
---------------------

Signals route on M1 to M7. The grid has M1 and M2 rails, M5 and M6 straps,
and M8 and M9 straps for power alone, with the block's supply pins on M9. The
macros join it by M5 straps across their M4 supply stripes. M6 and M8 both
run east to west, so short M7 straps (0.544 um every 16 um, under the M9
straps) join them. They take about 7% of the M7 tracks. Static IR drop is
at most 3% per rail, with every macro taken as active at 3 mW (2.28 mW from
its Liberty at 800 MHz, plus 0.72 mW that the sign-off limits add).

8 Size and scan
===============

The requirements estimate about 50,000 placed cells and accept two to six
lanes. At four lanes, the least that meets the throughput limit, synthesis
of the frozen RTL gives 101,820 cells, of which 8,548 are buffers, and 12,664
flops. The planned size is therefore corrected to the measured one, and the
lane count stays at four: more lanes would move the size further from the
estimate. Norm and selection holds most of the cells, with 64 users of
residual norm, original norm, weight and active flag in flops and four lane
pipelines of squares, products and compares.

The RTL is frozen at this size. A later change to ``rtl/`` needs a reason
from a report, a review or a failing test, and the outline of section 7.1
stays as it is.

Every flop is a scan flop. At 12,664 flops, 32 chains of 396 flops stay
under the limit of 500 with room for later growth, so the block has 32
``scan_in`` and ``scan_out`` ports. Chains are stitched by placement after
global placement.

Release 1.1 leaves ``rtl/`` and the stage scripts as they are, so that make
still rebuilds the databases of release 1.0.1. Its changes to the RTL, the
model and the testbench are one patch in ``eco/``, which make applies to a
copy in ``build/lochsa_sus_eco1``. The ECO stage (``make eco1``,
``flow/eco1.mk``) inserts the patched logic into the recovered database
without moving an existing cell, and splices the new flop into the chain of
its nearest neighbour, which stays under 500 flops. The result is signed off
as the level ``lochsa_sus_eco1``, and the hand-off views of release 1.1 are
built from it.

9 Threshold voltage and recovery
================================

The Vt mix is counted over standard-cell instances, with taps, fill and decap
left out. SLVT must be at most 32% of them and RVT at least 35% on the
recovered database and on the ECO database of release 1.1 (section 8), which is
the one handed over. Synthesis maps to LVT and RVT, and SLVT enters only where
repair needs it. Clock cells are LVT or SLVT.

The recovery swaps cells to a higher threshold voltage by slack on the closed
database, without moving, adding or removing a cell. Clock cells keep their
Vt: clock gates, clock buffers and every clock sink, because a sink's input
capacitance sets the arrivals on its leaf net, the mean clock arrival and
with it the reference pin of the port budgets. A swap is kept only if no
mode and corner loses worst setup or hold slack against the closed
database. The search times the func mode at TT, SS and FF in one session,
and the result is then timed as sign-off times it, in one session per mode
and corner on the routed extraction, which a swap does not change. A scene
that loses slack sends back the swapped cells on its paths, and every scene
is timed again. Sign-off's figures of both levels are then compared by the
project's slack comparison.
Leakage of both databases is reported at TT
from the sign-off power check and at SS, 100 C, the hot case of the SoC's
budget, from the project's own power report.

10 Verification
===============

The reference model (``model/sus_model.py``) is written from section 2 and the
interface. Its generator (``model/gen_cases.py``) writes every case file in
``tests/cases/``, and a self-test checks the model against the rules above and
against the case files. The self-checking testbench (``tb/``) runs the RTL in
Verilator with an SRAM model that overwrites, compares every result beat with
the model's, and checks the AXI4-Stream rules on the output in every run. Its
runs, and the review items that each covers, are listed in
``tb/README.rst``.

The sign-off command runs the testbench on the RTL and on both netlists, and
draws mutants from the RTL. Coverage is held to 90% of lines and branches from
RTL freeze on.
