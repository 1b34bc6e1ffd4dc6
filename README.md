# Lochsa-SUS

Lochsa-SUS is the greedy semi-orthogonal user selector of a massive-MIMO
baseband SoC. For each subband group it picks up to 16 layers from 64
candidate users of a 64-antenna array, on four projection lanes, and returns
the selected users and their norms on a 64-bit AXI4-Stream. It is a flat ASAP7
block with ten 256x128 SRAMs, for 800 MHz at the slow corner.

![Placed block, run r02c](runs/place.png)

The design is not signed off. The flow reaches detailed placement; clock tree,
routing, GDS and the recovered database are not built yet.

## Targets and results

The following table gives each target of the requirements against the
latest measured figure, with the run that made it (runs/runs.rst) and its
commit.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Selection time, worst-case group | at most 19,500 cycles | 17,821 cycles | bench workload, r03, bbb0855 |
| Setup at SS, 800 MHz, with OCV | slack at least 0 | -30.0 ps placed, ideal clocks | r02c, bbb0855 |
| Hold at SS, TT and FF | slack at least 0 | not measured (no clock tree) | |
| Clock insertion delay at SS | at most 350 ps | not measured (no clock tree) | |
| Starting utilization | 53% | 53.02% | r01, bbb0855 |
| Outline | 3:2, long edges north and south | 288.0 x 192.0 um die | r01, bbb0855 |
| Scan chains | at most 500 flops | 32 chains of 395 to 396 | r02c, bbb0855 |
| SLVT share, recovered database | at most 32% | not built (0% SLVT at synthesis) | r01, bbb0855 |
| RVT share, recovered database | at least 35% | not built (74% RVT at synthesis) | r01, bbb0855 |
| Static IR drop per rail | at most 3% | not measured | |
| Leakage of both databases | reported | not measured | |
| Placed cells | about 50,000 (estimate) | 101,820 at synthesis, corrected | r01, bbb0855 |
| Mutants caught, all and control | 85% and 70% | 90% and 90% | r03, bbb0855 |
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

## Open items and known weaknesses

* Clock tree, routing, fill, GDS, the ECO stage, the recovery swap and the
  sign-off of both levels are not run, so no timing, power, IR, DRC or LVS
  figure exists yet.
* Three mutants over all modules survive (run r03): a coefficient never
  saturates in any case, since basis vectors are of unit norm; a clock gate
  inverted on one register group does not change a result at zero delay; and
  a batch load on an empty pending list is not observed. Two survive in the
  control draw: an inverted lane bit and a stuck write valid in the per-user
  write-back.
* The cell count is about twice the requirements' estimate (run r01).
* The coverage figures exclude nothing. The branches not reached are the
  saturation arms of the coefficient, squared projection, rebuilt residual
  and basis values, the unreachable default state of the sequencer, and three
  leading-zero ranges of the reciprocal square root.
