# Lochsa-SUS

Lochsa-SUS is the greedy semi-orthogonal user selector of a massive-MIMO
baseband SoC. For each subband group it picks up to 16 layers from 64
candidate users of a 64-antenna array, on four projection lanes, and returns
the selected users and their norms on a 64-bit AXI4-Stream. It is a flat ASAP7
block with ten 256x128 SRAMs, for 800 MHz at the slow corner.

![Routed and filled closed block, run r13 (make runs/final.png)](runs/final.png)

Release 1.0.1 is made from commit 09a9eb9: `make signoff THREADS=8
SIGNOFF_FLAGS=--release` on a clean clone that began with an empty build
folder (run r13, runs/r13_release.rst) gave SIGNOFF PASS on the closed
database (`lochsa_sus`) and on the recovered database that is handed over
(`lochsa_sus_recovered`), and every own check passed, the check of the
hand-off views with its abstract check and trial top included.
signoff/pending is empty. The RTL is frozen (section "RTL freeze" below).
Integration notes for the top are in doc/integration.rst.

Release 1.0.1 differs from release 1.0 (commit e501617, run r12) in the
following points. RTL, constraints and every flow stage script other than
detailed route are unchanged.

* The abstract leaves a clearance round every pin shape on its own layer,
  so that each edge pin has a lane from the die edge and the M9 straps are
  open. The abstract of release 1.0 obstructed every pin.
* `make views-check` reads the abstract's pins against its obstructions,
  and builds, routes and times a trial top from the views.
* The shift-mode hand-off SDC is written with the sequential libraries that
  sign-off reads (commit 11dbaf3). Release 1.0's named a reference register
  6.9 ps under the mean clock arrival at SS.
* Detailed route keeps routed V1 cuts 23 nm from the cells' own V1 cuts.
  Four further draws of sign-off's DRC windows on release 1.0 each found one
  V1.S.2 marker beside an ICGx8DC clock pin.
* Each flow stage logs a digest of its database (section "Repeatability").

In that run the kernel stopped the closed level's sign-off for want of
memory, 15 minutes in, after two DRC draws and three insertion delay
reports had been started beside it. It ran again alone in the same clone
and build, with the command that `make signoff` gives, and passed, and the
slack comparison, which had failed for want of its report, passed when run
again. Every other step ran once.

## Release 1.1, in progress

Release 1.1 adds a per-group layer cap as a functional ECO on the recovered
database of release 1.0.1. Two fields that release 1.0.1 ignores take a
meaning: bit 20 of configuration beat 8 enables the cap, and bits 123 to 120
of channel beat 0 give the group's cap minus one (doc/interface.rst,
sections 2.2, 2.3 and 3.1). No port is added. A source that never sets bit
20 of configuration beat 8 sees release 1.0.1's behaviour.

The RTL, model, testbench and case changes are one patch, eco/layer_cap.patch,
which make applies to a copy of the frozen tree in build/lochsa_sus_eco1/src
and synthesizes with the frozen script. `make eco1` inserts the changed
register cones of the patched netlist into the recovered database
(flow/eco1.mk), and the level `lochsa_sus_eco1` signs it off. The ECO
database build/lochsa_sus_eco1/8_eco1.odb, with its GDS, is the one handed
over in release 1.1, and the views are built from it.

Release 1.1 is not made yet: its release run (r14, `make signoff THREADS=8
SIGNOFF_FLAGS=--release` on a clean clone) has not run. On a working build
(run r14a, runs/r14a_eco1.rst) the closed and recovered levels gave SIGNOFF
PASS with `--record`. The ECO level failed frozen, power and ir on its
configuration in its first run, and after the fix a whole run gave `SIGNOFF
PASS lochsa_sus_eco1: 30 passed` (without `--release`), with every own check
of the ECO database passing. The ECO added 73 cells (70 of the patched logic
and 3 hold buffers), moved none, and rerouted 139 nets by sign-off's count.
Its new paths have +585.3 ps of setup at SS and +1.7 ps of hold at FF,
against +5.0 ps of hold in the recovered database. tb/pending no longer
holds the locked row `lochsa_sus_eco1:*`, since nothing fails under it.

## Targets and results

The following table gives each target of the requirements against the
latest measured figure, with the run that made it (runs/runs.rst) and its
commit.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Selection time, worst-case group | at most 19,500 cycles | 17,821 cycles, sign-off's bench | r13, 09a9eb9 |
| Setup at SS, 800 MHz, with OCV | slack at least 0 | +5.5 ps closed and recovered, sign-off | r13, 09a9eb9 |
| Hold at SS, TT and FF | slack at least 0 | +5.1 ps at FF closed and recovered, sign-off | r13, 09a9eb9 |
| Clock insertion delay at SS | at most 350 ps | 323.7 ps worst gated flop, routed (339.9 ps with derates) | r13, 09a9eb9 |
| Clock slew at TT | at most 60 ps | 30.4 ps recovered, sign-off | r13, 09a9eb9 |
| Signal slew | Liberty's 320 ps | 278.2 ps worst at FF, recovered, sign-off | r13, 09a9eb9 |
| Starting utilization | 53% | 53.02%, floorplan check | r13, 09a9eb9 |
| Outline | die 55,290 to 55,300 um2, aspect 1.499 to 1.501 | 288.036 x 191.970 um, 55,294.3 um2, 1.5004, sign-off | r13, 09a9eb9 |
| Scan chains | at most 500 flops | 32 chains of 395 to 396, flushed in the routed netlist | r13, 09a9eb9 |
| SLVT share, recovered database | at most 32% | 1.49% of 119,213 cells | r13, 09a9eb9 |
| RVT share, recovered database | at least 35% | 82.42% | r13, 09a9eb9 |
| Static IR drop per rail | at most 3% | 1.25% VDD, 1.45% VSS, sign-off, fed at the bump checkerboard | r13, 09a9eb9 |
| Power on the workload at TT | reported | 59.21 mW closed, 59.16 mW recovered, of which 30.06 mW in the macros, sign-off | r13, 09a9eb9 |
| Leakage of both databases | reported at TT and SS | closed 1.378 mW at TT, 2.088 mW at SS 100 C; recovered 1.368 and 2.016 mW; macros 1.289 mW of each (typical view) | r13, 09a9eb9 |
| Placed cells | about 50,000 (estimate) | 101,810 at synthesis, 119,213 routed without taps and fill | r13, 09a9eb9 |
| No timing lost in the recovery | every mode and corner, setup and hold | no scene loses, slack comparison of sign-off's figures | r13, 09a9eb9 |
| Mutants caught, all and control | 85% and 70% | 93.3% and 95%, sign-off | r13, 09a9eb9 |
| Coverage, lines and branches | 90% each | 98.8% and 96.3%, sign-off | r13, 09a9eb9 |
| Hand-off views against the database | within 2 ps | every arc within 0.001 ps, both modes' SDC reference pin within 0.079 ps of the mean clock arrival, at SS, TT and FF; abstract pins clear; trial top routed with 0 violations and every port path met, `make views-check` | r13, 09a9eb9 |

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

Sign-off showed no miss on the two levels of release 1.0.1 in its release
run r13, nor on the three levels of release 1.1 in the working run r14a, and
tb/pending is empty. Beyond that:

* Release 1.1's release run r14 has not run, and with it the views, the
  view check and the trial top of the ECO database, and the figures of the
  ECO database against the recovered one in a single run. The figures above
  the targets table are release 1.0.1's.
* The new logic's worst hold path at FF, the scan path into the new flop's
  SI, has 1.7 ps of slack (run r14a). The ECO's hold repair timed that net on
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
  repaired against the models' edge limits (50 buffers). On the recovered
  database of run r14a, inputs read within 0.02 ps of flat at SS setup and
  up to 5.1 ps worse at FF hold, and outputs within 0.8 ps at SS and 5.0 ps
  at FF (`s_axis_tready`, 4.96 ps better through the early model, loaded by
  0.9 fF against the 10 fF at which its arc is exact); `make views-check`
  passed there. The models of release 1.0.1 failed this comparison by up to
  102.3 ps. A model session now takes 12 to 15 minutes and about 3 GB. The
  clock arcs are taken at a sharp clock edge, which the ideal clock of the
  trial top does not test. The views of the ECO database were not built.
* The trial top clocks its registers at the mean clock arrival of the
  insertion delay reports that `make views` writes from the views' own
  database.
* Each draw of the DRC deck runs on 116 of the die's 580 windows. Four
  further draws ran on release 1.0's database and two on release 1.0.1's
  (runs/r13_release.rst, section 3). The draws share many windows, and
  how much of the die they cover together was not counted.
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
