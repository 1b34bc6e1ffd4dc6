# Lochsa-SUS

Lochsa-SUS is the greedy semi-orthogonal user selector of a massive-MIMO
baseband SoC. For each subband group it picks up to 16 layers from 64
candidate users of a 64-antenna array, on four projection lanes, and returns
the selected users and their norms on a 64-bit AXI4-Stream. It is a flat ASAP7
block with ten 256x128 SRAMs, for 800 MHz at the slow corner.

![Placed block, run r02c](runs/place.png)

The design is not signed off. The flow runs from RTL to GDS, and sign-off's
timing and layout checks have run once on the closed database; DRC, LVS,
the netlist checks, gate-level simulation and the recovered database have
not.

## Targets and results

The following table gives each target of the requirements against the
latest measured figure, with the run that made it (runs/runs.rst) and its
commit.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Selection time, worst-case group | at most 19,500 cycles | 17,821 cycles | bench workload, r03, bbb0855 |
| Setup at SS, 800 MHz, with OCV | slack at least 0 | +2.0 ps, sign-off, closed database | r07, 5c0a2d5 |
| Hold at SS, TT and FF | slack at least 0 | -9.8 ps at FF on 16 endpoints, sign-off; +6.6 ps after the ECO, own extraction | r07, 5c0a2d5 |
| Clock insertion delay at SS | at most 350 ps | 327 ps worst gated flop, routed (343 ps with derates) | r07, 5c0a2d5 |
| Clock slew at TT | at most 60 ps | 125.1 ps on 28 of 12,664 pins, sign-off | r07, 5c0a2d5 |
| Starting utilization | 53% | 53.02% | r01, bbb0855 |
| Outline | 3:2, long edges north and south | 288.0 x 192.0 um die | r01, bbb0855 |
| Scan chains | at most 500 flops | 32 chains of 395 to 396 | r02c, bbb0855 |
| SLVT share, recovered database | at most 32% | not built (2.4% on the closed database at global route) | r07, 5c0a2d5 |
| RVT share, recovered database | at least 35% | not built (79.9% on the closed database at global route) | r07, 5c0a2d5 |
| Static IR drop per rail | at most 3% | 0.78%, sign-off, fed over the M9 pins | r07, 5c0a2d5 |
| Power on the workload at TT | reported | 55.3 mW, of which 30.1 mW in the macros | r07, 5c0a2d5 |
| Leakage of both databases | reported at TT and SS | 1.38 mW at TT on the closed database, macros included; SS and the recovered database not measured | r07, 5c0a2d5 |
| Placed cells | about 50,000 (estimate) | 101,820 at synthesis, 125,305 after the ECO, corrected | r01, r07 |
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
| `make cts`, `global-route`, `route`, `final`, `eco` | clock tree, routing, fill and GDS, and the ECO round |
| `make insertion-delay`, `scan-shift`, `vt-mix`, `leakage`, `slack-compare` | the project's own checks on a database |
| `make recover` | the Vt recovery swap on the closed database |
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

The misses that sign-off has shown stand in signoff/pending with their
figures. Beyond those:

* DRC, LVS, equivalence, the netlist structure and crossing checks, and
  gate-level simulation have not run. The GDS of the closed database was
  streamed before the ECO, and sign-off has not seen the ECO database.
* The recovery swap and the recovered level's sign-off have not run on a
  routed database (run r06 tried the swap on the placed one).
* The IR drop is fed over the block's M9 pins, not over the SoC's bump
  positions, so it reads low.
* Three mutants over all modules survive (run r03): a coefficient never
  saturates in any case, since basis vectors are of unit norm; a clock gate
  inverted on one register group does not change a result at zero delay; and
  a batch load on an empty pending list is not observed. Two survive in the
  control draw: an inverted lane bit and a stuck write valid in the per-user
  write-back.
* The coverage figures exclude nothing. The branches not reached are the
  saturation arms of the coefficient, squared projection, rebuilt residual
  and basis values, the unreachable default state of the sequencer, and three
  leading-zero ranges of the reciprocal square root.
* The cell count is about twice the requirements' estimate (run r01).
* Setup after the ECO reads -1.2 ps on one endpoint in the flow's own
  extraction (run r07).
