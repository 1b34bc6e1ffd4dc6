..
   ============================================================================
   integration.rst  Lochsa-SUS integration notes
   ============================================================================

==========================================
Lochsa-SUS integration notes
==========================================

Lochsa-SUS is a flat ASAP7 block with one clock, ``clk``, at 1.25 ns (800
MHz at SS), ten 256x128 SRAM macros and 32 scan chains. The database handed
over in release 1.1 is the layer cap ECO's (sign-off level
``lochsa_sus_eco1``, ``build/lochsa_sus_eco1/8_eco1.odb`` and
``8_eco1.gds``): the recovered database of release 1.0.1 (level
``lochsa_sus_recovered``, the routed, timing-closed database after a
threshold-voltage swap that moves, adds and removes no cell) with the cap
logic inserted. It keeps every port, pin, cell place and clock tree cell of
the recovered database, removes the 24 cells of the old next-state cones
and adds 73 cells, one of them a flop on scan chain 20. At the ports,
release 1.1 only gives two ignored fields a meaning, and a source that never
sets bit 20 of configuration beat 8 sees release 1.0.1's behaviour. Ports
and their protocol are given in ``doc/interface.rst``, function and budgets
in ``doc/spec.rst``.

Figures in this document come from runs r14 and r14a, release 1.1 (commit
758aca0), on the ECO database, which both runs built alike (equal stage
digests from global route on): sign-off's and the own checks' figures from
run r14 (``runs/r14_release.rst``), the views' and the trial top's from run
r14a (``runs/r14a_eco1.rst``, section 6), unless a row says otherwise.
The SRAM Liberty is typical only, so every figure that rests on it is an
estimate.

1 Views
=======

``make views`` builds the views from the ECO database
(``build/lochsa_sus_eco1/8_eco1.odb``) into ``build/views/``, and ``make
views-check`` holds them together (section 10).
The following table lists them.

===============================  ==================================================
File                             Content
===============================  ==================================================
``lochsa_sus.gds``               Layout, streamed with the platform's layer map.
                                 The SRAM cells are empty (abstract view only)
``lochsa_sus.lef``               Abstract: die outline, port pins, VDD and VSS on
                                 M9, obstructions over the die on M1 to M9 with a
                                 clearance round each pin on its own layer
``lochsa_sus_ss.lib``            Timing model, SS (0.63 V, 100 C)
``lochsa_sus_tt.lib``            Timing model, TT (0.70 V, 25 C)
``lochsa_sus_ff.lib``            Timing model, FF (0.77 V, 0 C)
``lochsa_sus_ss_early.lib``,     Early timing model of each corner, for hold:
``_tt_early.lib``,               the model with each output's clock-to-output
``_ff_early.lib``                at its earliest path
``lochsa_sus.v``                 Signed-off netlist without taps and fill
``lochsa_sus_physical.v``        Netlist with taps and fill, VDD and VSS ports
``lochsa_sus_ss.spef``,          Extraction of the routed database. The extraction
``_tt.spef``, ``_ff.spef``       rules hold one process corner, so the three files
                                 are the same extraction
``lochsa_sus_func.sdc``,         Constraints of each mode, with the port delays
``lochsa_sus_shift.sdc``         written out as numbers against one register
                                 clock pin
===============================  ==================================================

Every SRAM write replaces the word, and the design relies on it. The kit's
Verilog model of ``fakeram_256x128`` ORs a write into the old contents, and a
netlist simulated with it gives wrong selections, so simulation needs a model
that overwrites, such as the testbench's (``tb/models/fakeram_256x128.v``).

Each timing model is written in a session with its corner alone, from the
func constraints without the driving cells, the output load and the
derates, so that none is counted twice into the arcs. The clock's insertion
delay is inside the arcs, and ``clk`` carries it as ``min_clock_tree_path``
and ``max_clock_tree_path`` arcs. The func model has no arc on
``scan_enable``, which is held at 0 in that mode, and none on
``m_axis_tdata[63:62]``, which are tied low.

Input checks. ``write_timing_model`` gives each input one setup and one hold
value, taken at one edge and without the derates, and a top's OCV derate
reaches a model's delays but not its checks. The same session therefore
times each input again on the extracted database with the func derates
(0.95 early, 1.05 late) at every transition of the kit's axis, 5 to 320 ps,
and writes its setup and hold as tables over the transition at the pin,
formed as ``write_timing_model`` forms them from the worst path of each
input edge. The input checks thus carry the block's OCV derate, and the top
applies its own derate and clock uncertainty to its own paths only. A first
pass at a sharp edge without the derates must give ``write_timing_model``'s
own values. Every input, ``clk`` and ``scan_enable`` included, carries a
``max_transition``: the slowest edge at the pin at which its worst load
inside the block meets that load's own limit, 272.0 to 319.9 ps (281.1 to
284.0 ps at ``clk``). The top must meet it at every block pin.

Input capacitance. The model gives each input the whole capacitance of its
net, 0.67 to 15.5 fF. A top's driver sees the wire inside the block through
its resistance and so switches sooner than into that lumped load, which
would make hold read better than it is. The early model, which a top reads
for hold, therefore gives each input the near capacitance of its net's pi
model, 0.05 to 2.6 fF, the least that any driver sees.

Outputs. ``write_timing_model`` gives each output one clock-to-output arc,
from its latest path, and leaves out the wire from the last cell to the pin.
The same session therefore times every output on the extracted database at
the func load of 10 fF and moves each output's delay tables: in the model to
the latest path, in the early model to the earliest. The top reads the pair
of each corner as its late and early library, for example in OpenSTA
``read_liberty -max lochsa_sus_ff.lib`` and ``read_liberty -min
lochsa_sus_ff_early.lib``. A top that reads the model alone for hold sees an
output change later than it can: by up to 104.0 ps at FF, 141.4 ps at TT
and 212.7 ps at SS, each at ``s_axis_tready``, which several registers
reach. Away from 10 fF the tables keep the slope that
``write_timing_model`` gives, without the wire's resistance, and the
transitions are those of the latest path. The moves of each output are
listed in ``build/views/work/model_shift_CORNER.txt``. A model session
takes 10 to 15 minutes and about 3 GB.

2 Outline and pins
==================

The die is 288.036 x 191.970 um (55,294 um2, aspect 1.500), with the core
2.16 um inside it on every side. The ten macros stand in one row along the
north edge of the core, and the logic band below them holds every port
register. The following table gives the pin map.

=======  =====  =====  ==============================================
Edge     Layer  Pins   Ports
=======  =====  =====  ==============================================
West     M4     132    ``s_axis_tdata``, ``s_axis_tvalid``,
                       ``s_axis_tready``, ``s_axis_tuser``,
                       ``s_axis_tlast``
West     M6     32     ``scan_in``
East     M4     67     ``m_axis_tdata``, ``m_axis_tvalid``,
                       ``m_axis_tready``, ``m_axis_tlast``
East     M6     32     ``scan_out``
South    M5     3      ``clk``, ``rst_n``, ``scan_enable``, within 12 um
                       of the centre of the core
=======  =====  =====  ==============================================

West and east pins are spread evenly over the height of the logic band,
from 2.16 to 105.81 um above the south edge of the die. Each pin is 0.096 um
deep and as wide as its layer's minimum width.

The block routes signals on M1 to M7 and uses M8 and M9 for power, so the
top must not route over it on any layer. The abstract obstructs M1 to M9
over the whole die except a clearance round each pin shape on the pin's
own layer. The clearance is the widest spacing in the layer's rules, because
a router takes an obstruction for wide metal. The following table gives it.

=========  ==========  ================================================
Layer      Clearance   Pins
=========  ==========  ================================================
M4, M6     0.072 um    West and east signal pins
M5         0.072 um    South signal pins
M9         1.000 um    VDD and VSS straps
=========  ==========  ================================================

Each signal pin therefore has a clear lane on its own layer from the die
edge, as wide as the pin plus the clearance on each side, and the top's
router reaches it from outside the die. The supply straps are reached
through V9 from above. No other part of M1 to M9 inside the die is open.

3 Power
=======

The block's supply pins are its M9 straps, 1.6 um wide at a 16 um pitch, VDD
and VSS alternating, running north to south over the whole die. They feed M8
straps, short M7 straps, M6 and M5 straps and the M1 and M2 rails; the macros
join the grid by M5 straps across their M4 supply stripes.

The IR figure assumes supply bumps of 16 um in a checkerboard, 24 um apart
along rows 48 um apart, so that each rail has a bump every 48 um in both
directions, with each bump feeding the M9 strap of its rail beneath it. The
bump positions are listed under ``[power]`` in ``signoff/lochsa_sus.toml``.
The following table gives the static drop on the workload at TT with every
macro active.

=========  ===========  ==========
Rail       Drop         Limit
=========  ===========  ==========
VDD        1.25%        3%
VSS        1.45%        3%
=========  ===========  ==========

A sparser bump pattern than this raises the drop. The top must supply at
least this density over the block.

4 Clock
=======

``clk`` enters on the south edge and drives one tree for registers and
macros, with the root buffer at the centre of the logic band. Clock gates
(ICG cells with their test enable on ``scan_enable``) replace leaf buffers.
The following table gives the insertion delay from the ``clk`` pin on the
recovered database at each corner, with the extraction and without derates.

=========  ==============  ============  ============  ============
Corner     Pins            Earliest, ps  Mean, ps      Latest, ps
=========  ==============  ============  ============  ============
SS         registers         247.1         277.5         323.7
SS         macros            281.0         288.9         298.7
TT         registers         187.6         211.6         251.7
TT         macros            213.0         220.6         229.1
FF         registers         154.6         175.0         212.2
FF         macros            175.4         182.8         190.6
=========  ==============  ============  ============  ============

The figures come from ``make insertion-delay`` with ``INSERTION_CORNER`` set,
on the latest nominal arrival of the rising edge at each of the 12,665
register and 10 macro clock pins. The ECO's new flop hangs on the leaf of
``layers_q`` and is clocked at 238.4 ps at SS and 152.7 ps at FF. The port budgets count from another mean,
the one that the constraints' clock arrival procedures compute and sign-off
reads: at each register clock pin, clock gates and macros left out, midway
between the early and the late latency, both with the constraints' derates
(0.95 early, 1.05 late). The same report prints it: 269.5 ps at SS,
205.8 ps at TT and 170.6 ps at FF, which lies 8.0, 5.8 and 4.4 ps under the
latest nominal mean of the table. A top that balances this block to its
neighbours against that mean meets the budgets as signed off.

5 Port timing
=============

Every port is timed to the rising edge of ``clk``, against the mean clock
arrival at the registers. The following table gives the budgets that the
block is signed off against in the func mode. Minimum input and output
delays are 0.

==============  ============  ============
Ports           Input delay   Output delay
==============  ============  ============
``s_axis_*``    560 ps        560 ps
``m_axis_*``    625 ps        625 ps
others          625 ps        625 ps
==============  ============  ============

Inputs are driven by BUFx4_ASAP7_75t_R and ``clk`` by BUFx8_ASAP7_75t_R, and
outputs see 10 fF. Sign-off meets these budgets with the rest of the block:
the worst output setup slack is 206.6 ps at SS (``m_axis_tvalid``), the
worst output hold slack 55.6 ps at FF (``scan_out[14]``), and paths from
inputs are inside the block's worst setup and hold slack of 5.4 ps at SS and
1.7 ps at FF. Port registers lie within 40.7 ps of the mean clock arrival at
SS (limit 62.5 ps). In the shift mode (10 ns) every port has 4.0 ns.

Sign-off places each port delay against the register whose clock arrival
is nearest the mean at the corner being timed, so its reference register
changes with the corner. The hand-off SDC of both modes names one register
for every corner, ``u_select.g_user[20].residual_q[3]$_DFF_P_/CLK``. Its
clock arrival, taken midway between early and late with the derates as the
mean is, lies 0.059 ps above that mean at SS, 0.057 ps below it at TT and
0.012 ps above it at FF (``make views-check``, section 10).
A top that reads the hand-off SDC therefore times the ports as sign-off did,
to within these figures.

6 Reset
=======

``rst_n`` is synchronous and active low. It is registered at the pin and
spread by registered copies of equal depth, so a reset takes effect in the
cycle after ``rst_n`` is sampled low, and both handshake outputs can rise in
the cycle after edge R+3, the fourth edge at which it is sampled high
(``doc/interface.rst``, section 4). The block needs no reset for its
datapath registers and none at power-up beyond one ``rst_n`` pulse of at
least one cycle. After scan shift, functional operation starts with a reset.

7 Scan
======

Every flop is a scan flop (SDFHx1, mux-D), and shift runs on ``clk`` with
``scan_enable`` high. The shift mode holds ``scan_enable`` at 1 and
``rst_n`` at 1, and is timed at 10 ns. The clock gates pass the clock while
``scan_enable`` is high.

There are 32 chains, ``scan_in[i]`` to ``scan_out[i]``, of 395 or 396 flops,
12,665 in all, stitched by placement after global placement. The ECO's new
flop, ``u_loader.u_config.cap_enable_q``, follows
``u_loader.u_config.g_weights[0].group_q[18]`` on chain 20, which grew to
396 flops. The SDFH cell's output is QN,
so every flop inverts the chain, and repair can add inverters between flops.
The sense of each chain, ``scan_out[i]`` against ``scan_in[i]``, is therefore
the parity of both. ``make scan-shift`` prints each chain's length and sense,
writes the full order (``build/scan_shift/chains.txt``) and flushes every
chain in a simulation of the routed netlist.

8 Power and Vt mix
==================

The following table gives power on the testbench workload at TT and leakage
at TT and at SS, 100 C, for the three databases of run r14. Macro power
rests on the SRAM's typical Liberty plus the 0.72 mW a macro that the
sign-off limits add, and is an estimate.

================================  ==========  ==========  ==========
Quantity                          Closed      Recovered   ECO
================================  ==========  ==========  ==========
Power on the workload at TT       59.21 mW    59.16 mW    59.17 mW
Of which macros                   30.06 mW    30.06 mW    30.06 mW
Leakage at TT, 25 C               1.378 mW    1.368 mW    1.368 mW
Leakage at SS, 100 C              2.088 mW    2.016 mW    2.016 mW
Of which macros, both corners     1.289 mW    1.289 mW    1.289 mW
================================  ==========  ==========  ==========

The following table gives the Vt mix over standard-cell instances, without
taps and fill (``make vt-mix``, run r14). Clock cells and every clock sink
keep their Vt in the recovery, and the ECO's 73 cells are all RVT.

=========  ==========  ==========  ==========
Vt         Closed      Recovered   ECO
=========  ==========  ==========  ==========
SLVT       2.05%       1.48%       1.48%
LVT        18.88%      16.09%      16.08%
RVT        79.07%      82.43%      82.44%
Cells      119,214     119,214     119,263
=========  ==========  ==========  ==========

9 Estimates and limits of these notes
=====================================

* Every figure on the SRAM rests on its typical-only Liberty, derated by 10%
  in sign-off, and on an assumed power of 3 mW a macro. The SRAM GDS cells are
  empty, so DRC and LVS do not cover the macros.
* The extraction rules hold one process corner, so SS, TT and FF share one
  extraction.
* The IR figure is static, at TT, on the bump pattern of section 3.
* The views were timed in a top only in the trial top of section 10: through
  the models and flat, with an ideal clock up to the block's pin and with
  sign-off's OCV derate and clock uncertainty in both runs. The clock arcs
  are taken at a sharp clock edge, which that ideal clock does not test.
* The early models' input capacitance is each net's near capacitance, so
  hold through them reads pessimistic at an input (up to 5.1 ps worse than
  flat timing in the trial top, at ``rst_n``). The output tables are exact
  only at the func load of 10 fF, and away from it keep the slope of a
  lumped load without the wire's resistance. At an output loaded above 10
  fF, hold through the early model therefore reads later, and so better,
  than flat: by 4.96 ps at ``s_axis_tready`` in the trial top (13.7 fF,
  most of it the top's wire), just inside the check's 5 ps. A top that
  loads an output well above 10 fF should leave that margin in its hold.
* The input checks carry the block's 5% OCV derate inside the tables. A top
  that derates the model's checks again counts it twice.

10 View check
=============

``make views-check`` first reads the abstract against the technology LEF.
No pin shape, signal or supply, may lie under an obstruction on its own
layer or within the clearance of section 2, every signal pin needs a clear
lane from its die edge as wide as the pin plus the clearance on each side,
and no part of M1 to M9 inside the die may be open away from the pins. The
abstract of release 1.0, with one obstruction over the whole die on each
layer, failed on every one of its 266 signal pins and 36 strap shapes. The
check also failed on an abstract with one M4 obstruction left out and on
one with an obstruction 0.05 um beside a pin.

It then requires the LEF's size to equal the die, and the ports of the LEF,
of the six Liberty files and of both netlists to equal the RTL's. Then, in
one session a corner, with that corner's libraries and the extraction, it
requires within 2 ps of a report on the database the model's
clock-to-output at every output against its latest path, and the early
model's against its earliest path, each at the func load of 10 fF. Every
arc agreed within 0.001 ps at SS and TT and 0.002 ps at FF in run r14a. The check was seen failing on an FF
model that carried SS delays (by 276.5 ps) and on an early model equal to
the model (by 104.9 ps).

Each model's input checks are then read in full: every input's setup and
hold tables, its ``max_transition`` and its capacitance, in both models of
the corner. At the largest setup and the largest hold input of each input
group, the tables must equal, at every transition of the axis, the checks
timed again on the derated database (within 2 ps; within 0.002 ps at every
corner in run r14a), each limit must equal the edge at which the pin's worst
load meets its own limit (within 0.02 ps), and the early model's tables
must equal the model's while its capacitance lies at or below the
model's. The input check failed on the models of release 1.0.1, whose
checks were single values without the derate, on ``s_axis`` setup tables
20 ps low, on a limit of 320 ps at ``s_axis_tlast``, on a hold table cut off
at 160 ps, on an early model with a larger capacitance than the model and
on an early model whose tables differ from the model's.

In one session for each mode and corner, with sign-off's constraints of that
mode and the sequential libraries as sign-off reads them, it also requires
every port delay of the mode's hand-off SDC to name one reference pin, whose
clock arrival, midway between early and late with the derates, lies within
2 ps of the mean clock arrival that the port budgets count from. The
shift-mode SDC built at the release commit e501617 failed it, with
``u_select.best_metric_q[36]$_DFFE_PP_/CLK`` 6.931 ps under the mean at SS,
5.192 ps at TT and 4.329 ps at FF: it had been written with the kit's
sequential libraries, through whose clock gates OpenSTA passes no clock
while the shift mode holds the test enable at 1, so its mean left out the
9,064 gated registers. The SDC is now written with the run-time copies that
sign-off's reading matches, and both modes pass (``runs/r12_release.rst``,
section 7). The check also failed on a func SDC whose every port delay named
``u_loader.u_config.g_weights[5].group_q[32]$_DFF_P_/CLK`` (2.871 ps under the
mean at SS), and on one in which a single port delay named it.

Last, ``make views-top`` builds a trial top in ``build/views_top`` from the
views alone. The die is 25.92 um larger than the block on every side, and the
block stands at R0 from its abstract. One DFFHQNx1_ASAP7_75t_R register
stands at each signal pin: west of the block for ``s_axis``, east for
``m_axis``, and south for ``rst_n``, ``scan_enable`` and the scan ports.
``clk`` comes from a top pin, and M9 straps lie over the block's supply
straps. OpenROAD places the registers, repairs the top's own nets at SS
against the models' edge limits (a DFFHQNx1 that drives a pin across the
die misses them), and routes the top globally and in detail. Every block
pin, ``clk`` included, must be reached by its net on the pin's layer, with
no router violation and no wire inside an obstruction.

The top is then timed in one session a corner with the kit's libraries and
the model pair (``read_liberty -max`` the model, ``-min`` the early model),
with the func constraints' OCV derate (0.95 early, 1.05 late) and clock
uncertainty (38 ps setup, 8 ps hold). The clock is ideal, ``clk`` at the
block's pin at 0 and the registers at the mean clock arrival that ``make
views`` reads from the insertion delay report of the views' own database
(section 4). OpenSTA takes an ideal latency on a model's clock pin as the
latency of the block's registers, and takes the model's clock tree arcs
off it, so the pin is given those arcs as its latency. Every port path must
be timed and met, except on the three pins that have no arc (section 1),
and every edge in the top, at the block's pins as at the top's own cells,
must meet its limit, except on the ideal ``clk`` net.

Last, the top is timed flat in OpenSTA, at SS for setup and at FF for hold:
the block's routed netlist and its extraction stand in place of the model,
and its clock is propagated from the top's ``clk`` through the block's own
tree, with the same derate and uncertainty. The top's registers keep the
ideal latency of the model run, so that the two runs differ only in the
block. A port path whose slack through the model is more than 5 ps better
than flat is a fault of the views. The trial top is a fixture of the check.
It is not signed off and not handed over.

The following tables give the worst slack of each port group in the trial
top of run r14a's ECO database, built with the views of commit 758aca0, in
ps. The top of release 1.0's abstract routed with no router violation, but
the route of every one of its 266 pins ended inside an obstruction, so it
failed. The trial top's repair added 50 buffers on its own nets; the
slowest edge at a block input was then 308.5 ps at SS, 197.5 ps at TT and
140.6 ps at FF, at ``scan_in[17]`` (limit 319.8 ps).

==============  =====  =====  ========  =======  ========  =======  ========  =======
Ports           Pins   Timed  SS setup  SS hold  TT setup  TT hold  FF setup  FF hold
==============  =====  =====  ========  =======  ========  =======  ========  =======
s_axis inputs   131    131    666.5     146.0    843.4     90.7     939.0     59.9
s_axis_tready   1      1      784.9     125.2    901.8     96.4     973.0     75.4
m_axis outputs  66     64     838.9     56.1     949.5     37.2     1017.0    22.7
m_axis_tready   1      1      905.0     173.1    1007.8    108.2    1062.8    72.3
rst_n           1      1      868.3     171.8    980.4     106.4    1041.9    71.5
scan_enable     1      0      --        --       --        --       --        --
scan_in         32     32     730.9     183.7    884.2     109.3    960.9     69.5
scan_out        32     32     839.4     84.5     947.3     60.3     1010.9    43.2
==============  =====  =====  ========  =======  ========  =======  ========  =======

The following table sets the model runs against flat timing. Inputs read
within 0.02 ps of flat at SS setup and up to 5.1 ps worse through the early
model at FF hold (``rst_n``); outputs read within 0.8 ps at SS and up to
4.96 ps better at FF (``s_axis_tready``, section 9).

==============  =====  =============  =============  =============  =============
Ports           Pins   SS setup,      SS setup,      FF hold,       FF hold,
                       model          flat           model          flat
==============  =====  =============  =============  =============  =============
s_axis inputs   131    666.5          671.8          59.9           64.4
s_axis_tready   1      784.9          793.1          75.4           70.5
m_axis outputs  66     838.9          839.3          22.7           21.9
m_axis_tready   1      905.0          905.0          72.3           76.0
rst_n           1      868.3          868.4          71.5           76.6
scan_enable     1      --             --             --             --
scan_in         32     730.9          730.9          69.5           72.3
scan_out        32     839.4          839.6          43.2           43.5
==============  =====  =============  =============  =============  =============
