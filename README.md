# Lochsa-SUS

Lochsa-SUS is the greedy semi-orthogonal user selector of a massive-MIMO
baseband SoC. For each subband group it picks up to 16 layers from 64
candidate users of a 64-antenna array, on four projection lanes, and returns
the selected users and their norms on a 64-bit AXI4-Stream. It is a flat ASAP7
block with ten 256x128 SRAMs, for 800 MHz at the slow corner.

![Routed and filled closed block, run r13 (make runs/final.png)](runs/final.png)

Release 1.1 is made from commit 758aca0: `make signoff THREADS=8
SIGNOFF_FLAGS=--release` on a clean clone that began with an empty build
folder (run r14, runs/r14_release.rst) gave SIGNOFF PASS on the closed
database (`lochsa_sus`), on the recovered database (`lochsa_sus_recovered`)
and on the layer cap ECO's database (`lochsa_sus_eco1`), which is the one
handed over, and every own check that ended passed, those of the ECO
database included. The machine was shut down while the run built the
hand-off views, and its build was lost, so that run has no summary and no
views. The views of the same ECO database (equal stage digests), built at
the same commit in run r14a, passed their check with the trial top
(runs/r14a_eco1.rst, section 6). signoff/pending is empty, and `signoff
lock` passes with the locked sources unchanged.
Integration notes for the top are in doc/integration.rst.

Release 1.1 adds a per-group layer cap as a functional ECO on the recovered
database of release 1.0.1 (commit 09a9eb9, run r13). At the ports, two
fields that release 1.0.1 ignores take a meaning: bit 20 of configuration
beat 8 enables the cap (reset value 0, taken from a well-formed packet
only), and bits 123 to 120 of channel beat 0 give the group's cap minus one,
so that a capped group selects min(L, G) + 1 layers (doc/interface.rst,
sections 2.2, 2.3 and 3.1). No port is added or changed, and a source that
never sets bit 20 of configuration beat 8 sees release 1.0.1's behaviour.

The RTL, model, testbench and case changes are one patch,
eco/layer_cap.patch, which make applies to a copy of the frozen tree in
build/lochsa_sus_eco1/src (failing on any offset, fuzz or reject) and
synthesizes with the frozen script. `make eco1` inserts the changed register
cones of the patched netlist into the recovered database (flow/eco1.mk):
73 cells added (70 of the patched logic and 3 hold buffers), 24 cells of the
old cones removed, none moved, 139 nets rerouted by sign-off's count, the
new flop on scan chain 20 (now 396 flops). The ECO database
build/lochsa_sus_eco1/8_eco1.odb, with build/lochsa_sus_eco1/8_eco1.gds, is
handed over, and the views are built from it. The frozen levels keep their
configurations and sign off from `make signoff` as in release 1.0.1. Their
stage scripts are locked, and their databases repeat run r13's up to
placement; from the clock tree stage's known tie on they differ from r13's
in detail (section "Repeatability").

## Targets and results

The following table gives each target of the requirements against the
latest measured figure on the database handed over, the ECO database
(`lochsa_sus_eco1`), with the run that made it (runs/runs.rst) and its
commit. The closed and recovered levels' own figures are in
runs/r14_release.rst.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Selection time, worst-case group | at most 19,500 cycles | 17,821 cycles with the cap off, sign-off's bench on the patched RTL | r14, 758aca0 |
| Setup at SS, 800 MHz, with OCV | slack at least 0 | +5.4 ps, sign-off (closed +5.4 ps) | r14, 758aca0 |
| Hold at SS, TT and FF | slack at least 0 | +1.7 ps at FF, the scan path into the new flop's SI, sign-off (recovered +5.0 ps) | r14, 758aca0 |
| Clock insertion delay at SS | at most 350 ps | 323.7 ps worst gated flop, routed (339.9 ps with derates); new flop 238.4 ps | r14, 758aca0 |
| Clock slew at TT | at most 60 ps | 30.7 ps, sign-off | r14, 758aca0 |
| Signal slew | Liberty's 320 ps | 276.1 ps worst at SS, sign-off | r14, 758aca0 |
| Starting utilization | 53% | 53.02%, floorplan check | r14, 758aca0 |
| Outline | die 55,290 to 55,300 um2, aspect 1.499 to 1.501 | 288.036 x 191.970 um, 55,294.3 um2, 1.5004, sign-off | r14, 758aca0 |
| Scan chains | at most 500 flops | 32 chains of 395 to 396, 12,665 flops, flushed in the routed netlist | r14, 758aca0 |
| SLVT share | at most 32% | 1.48% of 119,263 cells | r14, 758aca0 |
| RVT share | at least 35% | 82.44% | r14, 758aca0 |
| Static IR drop per rail | at most 3% | 1.25% VDD, 1.45% VSS, sign-off, fed at the bump checkerboard | r14, 758aca0 |
| Power on the workload at TT | reported | 59.16 mW, of which 30.06 mW in the macros, sign-off | r14, 758aca0 |
| Leakage | reported at TT and SS | 1.368 mW at TT, 2.016 mW at SS 100 C; macros 1.289 mW of each (typical view) | r14, 758aca0 |
| Placed cells | about 50,000 (estimate) | 101,427 at the patched synthesis, 119,263 routed without taps and fill | r14, 758aca0 |
| ECO bounds | cells moved 0, added at most 150, nets rerouted at most 300 | 0, 73 and 139, sign-off's goals | r14, 758aca0 |
| No timing lost in the recovery and the ECO | every mode and corner at least 0; a loss over 2 ps explained | recovery: no scene loses; ECO: every scene above 0, the two FF scenes lose 3.4 ps of hold on the new flop's SI path (runs/r14_release.rst) | r14, 758aca0 |
| Mutants caught, all and control | 85% and 70% | 93.3% and 95%, sign-off on the patched RTL | r14, 758aca0 |
| Coverage, lines and branches | 90% each | 98.8% and 96.3%, sign-off on the patched RTL | r14, 758aca0 |
| Hand-off views against the database | within 2 ps | arcs and input tables within 0.002 ps, edge limits within 0.02 ps, both modes' SDC reference pin within 0.059 ps of the mean clock arrival, at SS, TT and FF; abstract pins clear; trial top routed with 0 violations, every port path met, model within 5 ps of flat, `make views-check` | r14a, 758aca0 |

The SRAM Liberty is typical only, so every figure that rests on it is an
estimate.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` signs the design off. It also uses Yosys (with
`read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and the
ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`,
where they lie. `.ci/run` installs any missing Debian package that it uses.

## Use

The test command is

    make ci

which runs the reference model's self-test, on the release's tree and on
the patched copy, sign-off's lock, design, bench and coverage checks of the
release and the same with mutants on the patched copy (`lochsa_sus_eco1`),
the four-state reset check, the flow to the placed database beside the
patched synthesis, the floorplan check, and sign-off's early run of both
release levels on the placed database and of the ECO level on its
synthesized netlist. The release's RTL and testbench are locked, so their
mutants run in `make signoff` (`make mutants`) rather than in CI. It took
23 minutes (1,355 s) at `THREADS=8` on a clean clone of commit 22a41c2 with
an empty HOME and nothing beside it, and 28 minutes at `THREADS=4` on commit
5f313b6 beside a sign-off run and two drc draws of run r14a. Other targets:

| Target | Result |
|---|---|
| `make sim` | every testbench run in Verilator, with the throughput figure |
| `make synth`, `floorplan`, `place` | the flow to that stage, in build/lochsa_sus |
| `make cts`, `global-route`, `route`, `eco`, `eco-vt`, `final` | clock tree, routing, the ECO rounds on the routed database, the Vt ECO, fill and GDS of the closed database |
| `make recover` | the Vt recovery swap on the closed database, with its GDS |
| `make signoff` | the release's databases and the ECO database to GDS, `signoff run` on the three levels and every own check, those of the ECO database included, with a summary in build/signoff/summary.txt (several hours from an empty build) |
| `make eco1-tree`, `eco1-synth`, `eco1` | the patched copy in build/lochsa_sus_eco1/src, its synthesis, and the ECO on the recovered database with its record (build/lochsa_sus_eco1/reports/eco1_record.txt) |
| `make eco1-function-signoff`, `eco1-early`, `eco1-slack-compare` | sign-off's function checks and early run of the ECO level, and its worst slack against the recovered level's |
| `make insertion-delay`, `scan-shift`, `vt-mix`, `leakage` | the project's own checks on a database (`INSERTION_CORNER=tt` or `ff` reports the tree at that corner) |
| `make slack-compare` | sign-off's worst slack of both levels, mode by mode and corner by corner, from their reports |
| `make views`, `views-check` | the hand-off views of the ECO database in build/views (GDS, LEF, a timing model and an early model for hold at each of SS, TT and FF, both netlists, SPEF, SDC of each mode) and their own check, the abstract's pin access and the trial top included (doc/integration.rst, sections 1 and 10) |
| `make views-top` | the trial top alone in build/views_top, routed from the views and timed through the models and flat |
| `make digests` | the digest of each stage's database, and with `DIGESTS=FILE` the first stage that differs from it |
| `make rc-correlation` | global-route and placement estimates with flow/rc.tcl against the routed extraction, by net class and layer |
| `make floorplan-check`, `utilization` | the floorplan and scan targets, the Vt split |
| `make xreset` | the four-state reset check in Icarus |
| `make early` | `signoff run --early` on the placed database, for both levels |
| `python3 model/gen_cases.py` | the case files in tests/cases, from the model |

Each flow stage restarts from the previous checkpoint and is redone only when
the content of its inputs changes. `build/` may be a link to a cache folder.

## Repeatability

Each stage writes the SHA-256 digest of its database to
`build/lochsa_sus/logs/STAGE.sha256`, and `make digests` lists them in flow
order. With `DIGESTS=runs/r13_digests.txt` it names the first stage whose
database differs from run r13's, so a run elsewhere shows where it parts
from the release. The databases hold no time stamp, so equal digests mean
equal databases.

On one machine at 8 threads the stages repeat their databases exactly,
except the clock tree stage. Its last `optimize_mirroring` breaks ties
between equal orientations differently from run to run: three runs of the
stage on run r12's placed database gave three digests, in which 2 to 4 of
about 119,000 cells were mirrored differently and nothing else differed.
In run r13 every stage up to global route had run r12's digest except the
clock tree stage, and global route, whose repair places the cells again,
gave run r12's database once more. Detailed route then differs by the V1
obstructions of release 1.0.1, and every later stage with it.

In runs r14a and r14, with the stage scripts of commit 846f8ca, every stage
up to placement gave run r13's digest, and the clock tree stage a digest of
its own in each. Global route and every later stage then gave equal
databases in both runs, the recovered database and the ECO database
included (runs/r14_release.rst, section 5).

On another machine of the same kind (15 cores, 47 GB), `make signoff
THREADS=8` at commit bb7ee41 gave SIGNOFF PASS on both levels, with global
route and the ECO's counts equal to run r12's (-18.7 ps, 69 hold buffers, 1
resize). Detailed route differed: setup +7.98 ps at SS against +7.46 ps,
hold +5.047 ps at FF against +5.009 ps, 687,150 um of wire against 687,160
um, recovered power 59.165 mW against 59.166 mW and RVT 82.24% against
82.27%. That run logged no digests, so the first stage in which it differed
is not known. Figures of a rebuild therefore agree with the release's to
about this spread, and sign-off's record check allows 2% of each figure
(25 ps of slack).

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | the Verilog, one module per file |
| tb/ | the self-checking testbench and simulation models of the SRAM and clock gate |
| model/ | the bit-exact reference model, its self-test and the case generator |
| tests/cases/ | case files written by model/gen_cases.py |
| constraints/ | SDC for the `func` and `shift` modes and for the flow |
| flow/ | Yosys and OpenROAD scripts, one a stage, and their settings |
| checks/ | the project's own checks |
| signoff/ | sign-off configuration and the locked limits |
| doc/ | specification, interface, integration notes, review table |
| runs/ | table of runs, run records and the layout picture |

## RTL freeze

The RTL is frozen at commit ee10fb8. Synthesis gives 101,820 cells and 12,664
flops. After scan replacement and tap insertion the standard cells take
13,970.5 um2 and the taps 211.8 um2, and with the ten macros (14,044.8 um2)
53% utilization gives a core of 283.716 x 187.650 um and a 3:2 die of
288.036 x 191.970 um (specification, section 7.1). The floorplan check holds
the die to that outline. A later change to rtl/ needs a reason from a
report, a review or a failing test. Coverage is part of CI from here on.

## Open items and known weaknesses

Sign-off showed no miss on the three levels of release 1.1 in its release
run r14, and tb/pending is empty. That run was cut off before its views
were built (runs/r14_release.rst, section 1). Beyond that:

* The new logic's worst hold path at FF, the scan path into the new flop's
  SI, has 1.7 ps of slack (runs r14a and r14), the ECO level's worst hold
  slack, against 5.0 ps in the recovered database. The ECO's hold repair timed that net on
  the extraction of its route before the splice, and its 4 ps margin was
  lost once the net was routed and extracted again. A margin of its own for
  the ECO, or a second repair round on the ECO's extraction, was not tried.
* Neither mutant draw on the patched RTL (default seed and seed 2) picked a
  mutant in the new logic; broken copies of the RTL stood in for it (cap
  enable reset to 1, cap enable from bit 21, G from bits 124 to 121, either
  bank set ignoring the cap, the cap always on or never on, max in place of
  min), and each failed the bench. A cap enable taken from a malformed
  configuration packet passes every run, since the configuration error
  refuses every group until a well-formed packet sets the enable again, so
  the value is never seen at the ports.

* Global route stops on GRT-0228 (an edge usage of 65535, an underflow of
  this OpenROAD release) in its incremental update after repair. The stage
  then routes again from scratch and repairs once more outside the
  incremental mode (flow/global_route.tcl); the ECO routes globally again in
  full if it meets the same error.
* The clock tree stage does not repeat exactly from run to run: its last
  `optimize_mirroring` orients 2 to 4 cells differently (section
  "Repeatability").
* Single nets with detours still read up to half their extracted slew at
  global route, whatever the wire parasitics (runs/r11_make_signoff.rst,
  section 5), so global route repairs slew at a 30% margin.
* The route check of the ECO keeps only markers that both of its tilings
  report, to drop the checker's false markers at tile edges, so a real
  violation seen by one tiling alone would be missed. The ECO still retries
  in the same session after DRT-1231. In run r13 it met DRT-1231 on a clock
  gate's SE pin, and after the retry the router's own count stayed at 65
  violations, which the route check on the written database and sign-off's
  routing and drc checks did not find.
* Detailed route keeps routed V1 cuts 23 nm from the cells' own V1 cuts by
  obstructions 5 nm wider than each cell cut. Two routed cuts are kept apart
  only by the routing grid, on which no two can come within 23 nm corner to
  corner.
* The recovery leaves clock sinks at their Vt, since a swapped flop moves the
  clock arrivals and the port budgets' reference pin; recovered leakage at
  SS is 2.016 mW against 1.894 mW in run r10, which swapped them.
* The mean clock arrival that the port budgets count from is the midway
  between early and late latency with the derates, clock gates and macros
  left out, and lies 4.5 to 8.1 ps under the latest nominal register mean
  (doc/integration.rst, section 4). A top must balance the block to the
  former.
* The timing models' input checks are tables over the transition at the pin,
  from 5 to 320 ps, and carry sign-off's 5% OCV derate, which a top's derate
  does not reach. Every input carries a `max_transition` of 272.0 to 319.9
  ps, which a top must meet at every block pin. The early models give each
  input only the near capacitance of its net, so hold through them reads up
  to 5.1 ps worse than flat. The output tables are exact only at the func
  load of 10 fF (doc/integration.rst, section 1).
* The trial top is timed through the timing models and flat, with sign-off's
  OCV derate and clock uncertainty in both (`make views-top`), its own nets
  repaired against the models' edge limits (50 buffers). On the ECO
  database of run r14a, inputs read within 0.02 ps of flat at SS setup and
  up to 5.1 ps worse at FF hold, and outputs within 0.8 ps at SS and 4.96
  ps better at FF hold (`s_axis_tready`, loaded by 13.7 fF in the top,
  above the 10 fF at which its arc is exact), just inside the check's 5 ps
  (doc/integration.rst, section 9). A model session takes 10 to 15 minutes
  and about 3 GB. The clock arcs are taken at a sharp clock edge, which the
  ideal clock of the trial top does not test.
* The trial top clocks its registers at the mean clock arrival of the
  insertion delay reports that `make views` writes from the views' own
  database.
* Each draw of the DRC deck runs on 116 of the die's 580 windows of 10 um,
  and favours windows with more signal wire. Seeds 1 to 4 on the ECO
  database covered 271 windows together (`make drc-windows`,
  runs/r14a_eco1.rst, section 7): 200 of the 319 in the logic band and 71
  of the 261 in the macro row. The other 309 windows were checked by no
  draw on this database.
* The IR drop assumes supply bumps of 16 um in a checkerboard, 24 um apart
  along rows 48 um apart (signoff/lochsa_sus.toml). Chip integration must
  give at least that density over the block.
* Three mutants survive: a coefficient saturation constant (saturation is
  reachable, but a saturated coefficient zeroes the residual either way, and
  that user never wins again), a clock gate inverted on one register group
  (the register takes the same value half a cycle early, and is never read
  sooner than 111 cycles after its write), and an inverted write-back lane
  bit that only differs while no write-back runs.
* The coverage figures exclude nothing. The branches not reached are the
  saturation arms of the coefficient, squared projection, rebuilt residual
  and basis values, the unreachable default state of the sequencer, and three
  leading-zero ranges of the reciprocal square root.
* The `lone` case kills the pending-list mutant only while a hold of 159 to
  161 cycles reaches it. A change of the pipeline latency by more than about
  six cycles needs a new sweep range (tb/README.rst, section 5).
* The cell count is about twice the requirements' estimate (run r01).
