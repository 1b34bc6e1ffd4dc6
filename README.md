# Lochsa-SUS

Lochsa-SUS is the greedy semi-orthogonal user selector of a massive-MIMO
baseband SoC. For each subband group it picks up to 16 layers from 64
candidate users of a 64-antenna array, on four projection lanes, and returns
the selected users and their norms on a 64-bit AXI4-Stream. It is a flat ASAP7
block with ten 256x128 SRAMs, for 800 MHz at the slow corner.

![Routed and filled closed block, run r12 (make runs/final.png)](runs/final.png)

Release 1.0 is made from commit e501617: `make signoff` with `signoff run
--release` on a clean clone that began with an empty build folder (run r12,
runs/r12_release.rst) gave SIGNOFF PASS on the closed database
(`lochsa_sus`) and on the recovered database that is handed over
(`lochsa_sus_recovered`), and every own check passed, the slack comparison
and the check of the hand-off views included. signoff/pending is empty. The
RTL is frozen (section "RTL freeze" below). Integration notes for the top
are in doc/integration.rst. One view of that run was wrong: its shift-mode
SDC referred the port delays to a register 6.9 ps under the mean clock
arrival at SS. Commit 11dbaf3 corrects the script that writes it and adds
the check that found it; at that commit `make views` and `make views-check`
on the release database rebuilt the two SDC files alone and passed
(runs/r12_release.rst, section 7). The hand-off views of release 1.0 are
those of commit 11dbaf3 on the databases of commit e501617, and commit
ee9f99f rebuilds them byte for byte; a full `make signoff` at either commit
was not run.

## Targets and results

The following table gives each target of the requirements against the
latest measured figure, with the run that made it (runs/runs.rst) and its
commit.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Selection time, worst-case group | at most 19,500 cycles | 17,821 cycles, sign-off's bench | r12, e501617 |
| Setup at SS, 800 MHz, with OCV | slack at least 0 | +7.5 ps closed and recovered, sign-off | r12, e501617 |
| Hold at SS, TT and FF | slack at least 0 | +5.0 ps at FF closed and recovered, sign-off | r12, e501617 |
| Clock insertion delay at SS | at most 350 ps | 323.5 ps worst gated flop, routed (339.7 ps with derates) | r12, e501617 |
| Clock slew at TT | at most 60 ps | 31.2 ps closed and recovered, sign-off | r12, e501617 |
| Signal slew | Liberty's 320 ps | 274.3 ps worst at SS, sign-off | r12, e501617 |
| Starting utilization | 53% | 53.02%, floorplan check | r12, e501617 |
| Outline | die 55,290 to 55,300 um2, aspect 1.499 to 1.501 | 288.036 x 191.970 um, 55,294.3 um2, 1.5004, sign-off | r12, e501617 |
| Scan chains | at most 500 flops | 32 chains of 395 to 396, flushed in the routed netlist | r12, e501617 |
| SLVT share, recovered database | at most 32% | 1.52% of 119,220 cells | r12, e501617 |
| RVT share, recovered database | at least 35% | 82.27% | r12, e501617 |
| Static IR drop per rail | at most 3% | 1.25% VDD, 1.45% VSS, sign-off, fed at the bump checkerboard | r12, e501617 |
| Power on the workload at TT | reported | 59.22 mW closed, 59.17 mW recovered, of which 30.06 mW in the macros, sign-off | r12, e501617 |
| Leakage of both databases | reported at TT and SS | closed 1.378 mW at TT, 2.088 mW at SS 100 C; recovered 1.369 and 2.020 mW; macros 1.289 mW of each (typical view) | r12, e501617 |
| Placed cells | about 50,000 (estimate) | 101,810 at synthesis, 119,220 routed without taps and fill | r12, e501617 |
| No timing lost in the recovery | every mode and corner, setup and hold | no scene loses, slack comparison of sign-off's figures | r12, e501617 |
| Mutants caught, all and control | 85% and 70% | 93.3% and 95%, sign-off | r12, e501617 |
| Coverage, lines and branches | 90% each | 98.8% and 96.3%, sign-off | r12, e501617 |
| Hand-off views against the database | within 2 ps | every arc within 0.001 ps, both modes' SDC reference pin within 0.043 ps of the mean clock arrival, at SS, TT and FF, `make views-check` | r12 views at 11dbaf3 |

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

which runs the reference model's self-test, sign-off's lock, design, bench,
coverage and mutant checks, the four-state reset check, the flow to the placed
database, the floorplan check and sign-off's early run of both levels on the placed
database. It took 23.5 minutes at `THREADS=4` on a clean clone of commit
e501617 (runs/r12_release.rst, section 5). Other targets:

| Target | Result |
|---|---|
| `make sim` | every testbench run in Verilator, with the throughput figure |
| `make synth`, `floorplan`, `place` | the flow to that stage, in build/lochsa_sus |
| `make cts`, `global-route`, `route`, `eco`, `eco-vt`, `final` | clock tree, routing, the ECO rounds on the routed database, the Vt ECO, fill and GDS of the closed database |
| `make recover` | the Vt recovery swap on the closed database, with its GDS |
| `make signoff` | both databases to GDS, `signoff run` on both levels and every own check, with a summary in build/signoff/summary.txt (several hours from an empty build) |
| `make insertion-delay`, `scan-shift`, `vt-mix`, `leakage` | the project's own checks on a database (`INSERTION_CORNER=tt` or `ff` reports the tree at that corner) |
| `make slack-compare` | sign-off's worst slack of both levels, mode by mode and corner by corner, from their reports |
| `make views`, `views-check` | the hand-off views of the recovered database in build/views (GDS, LEF, a timing model and an early model for hold at each of SS, TT and FF, both netlists, SPEF, SDC of each mode) and their own check (doc/integration.rst, sections 1 and 10) |
| `make rc-correlation` | global-route and placement estimates with flow/rc.tcl against the routed extraction, by net class and layer |
| `make floorplan-check`, `utilization` | the floorplan and scan targets, the Vt split |
| `make xreset` | the four-state reset check in Icarus |
| `make early` | `signoff run --early` on the placed database, for both levels |
| `python3 model/gen_cases.py` | the case files in tests/cases, from the model |

Each flow stage restarts from the previous checkpoint and is redone only when
the content of its inputs changes. `build/` may be a link to a cache folder.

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

Sign-off showed no miss on either level in the release run r12, and
signoff/pending is empty. Beyond that:

* Global route stops on GRT-0228 (an edge usage of 65535, an underflow of
  this OpenROAD release) in its incremental update after repair. The stage
  then routes again from scratch and repairs once more outside the
  incremental mode (flow/global_route.tcl); the ECO routes globally again in
  full if it meets the same error.
* Single nets with detours still read up to half their extracted slew at
  global route, whatever the wire parasitics (runs/r11_make_signoff.rst,
  section 5), so global route repairs slew at a 30% margin.
* The route check of the ECO keeps only markers that both of its tilings
  report, to drop the checker's false markers at tile edges, so a real
  violation seen by one tiling alone would be missed. The ECO still retries
  in the same session after DRT-1231, which did not occur in run r11.
* The recovery leaves clock sinks at their Vt, since a swapped flop moves the
  clock arrivals and the port budgets' reference pin; recovered leakage at
  SS is 2.020 mW against 1.894 mW in run r10, which swapped them.
* The mean clock arrival that the port budgets count from is the midway
  between early and late latency with the derates, clock gates and macros
  left out, and lies 4.4 to 8.1 ps under the latest nominal register mean
  (doc/integration.rst, section 4). A top must balance the block to the
  former.
* The timing models' tables are exact only at the func load of 10 fF: away
  from it they keep the slope that `write_timing_model` gives, without the
  wire's resistance, and the early model keeps the latest path's
  transitions (doc/integration.rst, section 1).
* Timing of the block inside a top, with the views or flat, was not run.
  Hold at FF has 5.0 ps of margin inside the block.
* The abstract obstructs M1 to M9 over the whole die, pins included
  (`write_abstract_lef -bloat_occupied_layers`), so the top's router must
  reach each pin from outside the die edge.
* The DRC deck runs on 116 of the die's 580 windows.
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
