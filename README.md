# Lochsa-SUS

Lochsa-SUS is the greedy semi-orthogonal user selector of a massive-MIMO
baseband SoC. For each subband group it picks up to 16 layers from 64
candidate users of a 64-antenna array, on four projection lanes, and returns
the selected users and their norms on a 64-bit AXI4-Stream. It is a flat ASAP7
block with ten 256x128 SRAMs, for 800 MHz at the slow corner.

![Placed block, run r02c](runs/place.png)

The design is not signed off. `make signoff` ran from an empty build to the
end (run r09) and exits 1: closed level SIGNOFF OPEN, recovered level
SIGNOFF FAIL, every own check passing except the slack comparison. The closed database passes sign-off's timing, clock, routing,
DRC, LVS, netlist and gate-level checks; 14 scan enable pins of clock gate
copies break the slew limit by up to 21 ps. The recovered database misses
setup by 154 ps at SS, because the recovery judges slack on placement
estimates. Both misses stand in signoff/pending. The RTL is frozen (section
"RTL freeze" below).

## Targets and results

The following table gives each target of the requirements against the
latest measured figure, with the run that made it (runs/runs.rst) and its
commit.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Selection time, worst-case group | at most 19,500 cycles | 17,821 cycles | bench workload, r03, bbb0855 |
| Setup at SS, 800 MHz, with OCV | slack at least 0 | +8.9 ps closed, -154.2 ps recovered (pending), sign-off | r09, 4c9d89d |
| Hold at SS, TT and FF | slack at least 0 | +9.3 ps at FF, sign-off, closed database | r09, 4c9d89d |
| Clock insertion delay at SS | at most 350 ps | 326.2 ps worst gated flop, routed (342.5 ps with derates) | r09, 4c9d89d |
| Clock slew at TT | at most 60 ps | 31.5 ps, sign-off | r09, 4c9d89d |
| Signal slew | Liberty's 320 ps | 332.1 ps at SS on 14 scan enable pins of clock gate copies (340.9 ps at FF), sign-off (pending) | r09, 4c9d89d |
| Starting utilization | 53% | 53.02% | r01, bbb0855 |
| Outline | 3:2, long edges north and south | 288.036 x 191.970 um die, frozen | r01, 06fd09f |
| Scan chains | at most 500 flops | 32 chains of 395 to 396 | r02c, bbb0855 |
| SLVT share, recovered database | at most 32% | 0.48% of 118,601 cells | r09, 4c9d89d |
| RVT share, recovered database | at least 35% | 93.98% | r09, 4c9d89d |
| Static IR drop per rail | at most 3% | 1.54% VDD, 1.39% VSS, sign-off, fed at the bump checkerboard | r09, 4c9d89d |
| Power on the workload at TT | reported | 58.79 mW, of which 30.06 mW in the macros | r09, 4c9d89d |
| Leakage of both databases | reported at TT and SS | closed 1.380 mW at TT, 2.097 mW at SS 100 C; recovered 1.322 and 1.641 mW; macros 1.289 mW of each (typical view) | r09, 4c9d89d |
| Placed cells | about 50,000 (estimate) | 101,820 at synthesis, 118,601 routed without taps and fill, corrected | r01, r09 |
| Mutants caught, all and control | 85% and 70% | 93.3% and 95% | sign-off mutants, ee10fb8 |
| Coverage, lines and branches | 90% each | 98.8% and 96.3% | r03, 2f47669 |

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
database, the floorplan check and sign-off's early run on the placed
database. It takes about 18 minutes on 8 threads. Other targets:

| Target | Result |
|---|---|
| `make sim` | every testbench run in Verilator, with the throughput figure |
| `make synth`, `floorplan`, `place` | the flow to that stage, in build/lochsa_sus |
| `make cts`, `global-route`, `route`, `eco`, `final` | clock tree, routing, the ECO round on the routed database, fill and GDS of the closed database |
| `make recover` | the Vt recovery swap on the closed database, with its GDS |
| `make signoff` | both databases to GDS, `signoff run` on both levels and every own check, with a summary in build/signoff/summary.txt (several hours from an empty build) |
| `make insertion-delay`, `scan-shift`, `vt-mix`, `leakage`, `slack-compare` | the project's own checks on a database |
| `make floorplan-check`, `utilization` | the floorplan and scan targets, the Vt split |
| `make xreset` | the four-state reset check in Icarus |
| `make early` | `signoff run --early` on the placed database |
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
| doc/ | specification, interface, review table |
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

The misses that sign-off has shown stand in signoff/pending with their
figures. Beyond those:

* The recovery judges slack on placement estimates and leaves the recovered
  database 154.2 ps short of setup at SS on 643 endpoints (run r09). It has
  to read the routed extraction (``6_final.spef``) before it swaps. The slack
  comparison fails with it.
* 14 scan enable pins of clock gate copies break the slew limit by up to
  21 ps at SS (run r09), after a 25% slew margin in repair on global routes
  and in the ECO took them from 95 pins at up to 387.6 ps (run r08).
* After the ECO the router's own report keeps markers (742 in run r09) that
  sign-off's routing check and the DRC deck do not find. They were not
  traced one by one, and the deck runs on 116 of 580 windows.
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
* The recovery measures slack on estimated parasitics; the slack comparison
  reads the extracted SPEF of both databases.
