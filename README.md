# Mudstone-RMSC

Mudstone-RMSC is the multi-frame RGBW remosaic engine of an automotive
front-camera SoC. It serves two 8.3 MP RGBW cameras at 60 fps: it finds block
motion against up to two earlier frames on a half-resolution white plane,
fills the colour sites that the RGBW pattern lacks from motion-compensated
patches of those frames, and resamples the result to Bayer with a white-guided
5x5 kernel. It is one flat level, `rmsc`, built on ASAP7 for 1.1 GHz under a
15-year aging grade, with ten SRAM macros.

![Placed rmsc](doc/layout.png)

The picture shows the placed design of runs b11 and b12 (`make image`): the
tile buffer at the north-west, the two window bank columns with the vector
row buffer between them, the two patch buffers, and the north strip of port
flops under the 670 north pins.

## Targets and results

Figures come from the whole sign-off run b12 (`make signoff`, layout of
commit d42393d, RTL frozen at 7ff1109) unless the row names another run.
Power and IR figures rest on abstract SRAM models and are estimates. The
design is one flat level, so the sign-off timing is already flat timing.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C with OCV and aging | 909 ps, slack >= 0 | +19.6 ps (TT +226, FF +284) | b12 |
| hold at FF with the clock aging derate | slack >= 0 | +2.5 ps | b12 |
| AHB-Lite clock, 533 MHz | 1,876 ps | met (in the setup figure above) | b12 |
| scan shift, 100 MHz | setup and hold >= 0 | +1,364 ps, +2.5 ps | b12 |
| grade derates in force at SS, TT and FF | 5% OCV, 10% SRAMs, 4% and 3% aging | 30 of 30 (`make grade-derates`) | ci3 |
| steady-state cycles per 16x16 block | at most 256 | 256 | bench, b12 |
| row start-up cost | within the 10% allowance | 1.27% of a 120-block row | ci3 |
| cells | about 50,000 | 44,518 synthesized, 60,409 placed | b12 |
| SLVT share | at most 32% | 7.4% (synthesized netlist) | ci3 |
| outline | 1.6:1, long edge north | 214.704 x 134.190 um die, 210.384 x 129.870 um core | b12 |
| utilization, routed | 52% within one point | 52.9% | b12 |
| clock transition / data transition | 60 ps / 120 ps | 32.5 ps at TT; no pin over either limit | b12 |
| clock trunk on M6/M7 | at least 95% | 99.0% (`make check-trunk`) | b11 |
| signal layers / supply layers | M1 to M7 / M8 and M9 | M2 to M7 / M8 and M9 | b12 |
| static IR drop, fed at the SoC bump array | at most 3% per rail | 8.9% VDD, 7.9% VSS (estimate) **open** | b12 |
| power, workload activity | none stated | 67.2 mW, 42.4 mW of it SRAMs (estimate) | b12 |
| DRC, LVS, router markers | none | 0, pass, 0 | b12 |
| SRAM input hold cells | about 2,000 budgeted | 150 to 480 of about 1,250 hold cells | b11 |
| coverage | 90% lines and branches | 99.0% lines, 98.0% branches | b12 |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | b12 |
| scan chains | every chain shifts | 16 chains, 1,536 bits, 0 wrong (`make check-scan`) | b11 |
| four-state reset | no control output unknown after reset | 95 of 95 (`make fourstate`) | ci3 |

## Status

The design is **not signed off**. The whole sign-off run b12 ends SIGNOFF
OPEN: 27 checks pass and one stands open in `signoff/pending`.

Closed:

- Function: the testbench's twelve runs match the bit-exact model
  (`model/`) on every output beat, at 256 cycles per block, with mutants
  and coverage above their bars. The gate-level runs, the equivalence of the
  final netlist and its comparison with the RTL pass.
- Timing in both modes at SS, TT and FF, clock slew and skew, port budgets,
  electrical limits, constraints and exceptions.
- Placement, routing, grid, DRC and LVS of the routed GDS.
- The project's own checks: floorplan and pin order, scan chains and their
  shift, routed utilization, trunk layers, SLVT share, grade derates,
  four-state reset and start-up cost.

Open:

- The static IR drop fed at the SoC bump array is 8.9% on VDD and 7.9% on
  VSS against 3%. The grid's M8 straps are too thin to carry current between
  the M9 straps that the bumps do not cover (`runs/backend.rst`).
- Hold at FF is met by 2.5 ps and routed utilization lies near the top of its
  band (52.8 to 53.2% from run to run), so both are watched in every run.
- Three mutants survive that no test at the ports can reach (the reasons are
  in `tests/bench.rst`).
- Placement pulls the fill and resample logic west, so the east fifth of the
  core under the output pins stays nearly empty.

The RTL is frozen at commit 7ff1109 (`runs/freeze.rst`).

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs, in order: the
sign-off command's lock, design, bench and mutant checks on the RTL
(`make function`), synthesis, the floorplan and placement with scan
stitching, the constraint check on the placed design and its self-test, the
floorplan and scan check and its self-test, the equivalence proof of the
placed netlist against the RTL, and the early sign-off of the placed DEF.

| command | what it does |
|---|---|
| `make synth` | synthesizes `rtl/` at 909 ps into `build/synth/rmsc.v` |
| `make place` | floorplan, power grid, scan swap, placement and chain stitching into `build/pnr/` |
| `make cts route finish gds` | clock tree, routing, fill and GDS |
| `make signoff` | the whole sign-off run on the routed design |
| `make image` | redraws `doc/layout.png` from the placed DEF |

You need the installed sign-off command `signoff`, the tools named in
`tools/README.rst` (which holds every tool-specific command), OpenROAD,
KLayout, Verilator and Python 3. `build/` holds every product, and each
stage reruns only when the content of its inputs changes.

## Documents

| file | contents |
|---|---|
| `doc/spec.rst` | the specification: function, arithmetic, memories, clocks, resets, floorplan |
| `doc/interface.rst` | ports, registers and the outcome where requests meet |
| `doc/units.rst` | each RTL unit's signals |
| `doc/design_review.rst` | review findings, fixes and the tests that cover them |
| `doc/integration.rst` | notes for the SoC team: pins, resets, DMA, bump array, scan |
| `tests/bench.rst` | the testbench runs and what each covers |
| `runs/` | the run table (`runs.csv`) and the records of decisive runs |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
