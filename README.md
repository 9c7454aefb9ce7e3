# Mudstone-RMSC

Mudstone-RMSC is the multi-frame RGBW remosaic engine of an automotive
front-camera SoC. It serves two 8.3 MP RGBW cameras at 60 fps: it finds block
motion against up to two earlier frames on a half-resolution white plane,
fills the colour sites that the RGBW pattern lacks from motion-compensated
patches of those frames, and resamples the result to Bayer with a white-guided
5x5 kernel. It is one flat level, `rmsc`, built on ASAP7 for 1.1 GHz under a
15-year aging grade, with ten SRAM macros.

This is **release 1.0**, commit 77825f1, built and signed off by run
r1 from a clean checkout with an empty `build/`.

![Routed rmsc](doc/layout.png)

The picture shows the routed layout of run r1: the tile buffer at the
north-west, the two window bank columns with the vector row buffer between
them, the two patch buffers, and the north strip of port flops under the 670
north pins.

## Targets and results

Figures come from the release run r1 (`make signoff` and `make handoff` on
commit 77825f1) unless the row names another run. Power and IR figures
rest on abstract SRAM models and are estimates. The design is one flat level,
so the sign-off timing is already flat timing.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C with OCV and aging | 909 ps, slack >= 0 | +23.3 ps (TT +208, FF +275) | r1 |
| hold at FF with the clock aging derate | slack >= 0 | +4.7 ps (inputs at least +7.4 ps) | r1 |
| AHB-Lite clock, 533 MHz | 1,876 ps | met (in the setup figure above) | r1 |
| scan shift, 100 MHz | setup and hold >= 0 | +1,271 ps, +4.7 ps | r1 |
| grade derates in force at SS, TT and FF | 5% OCV, 10% SRAMs, 4% and 3% aging | 30 of 30 (`make grade-derates`) | r1 |
| steady-state cycles per 16x16 block | at most 256 | 256 | r1 |
| row start-up cost | within the 10% allowance | 1.27% of a 120-block row | r1 |
| cells | about 50,000 | 44,518 synthesized, 60,726 placed | r1 |
| SLVT share | at most 32% | 5.35% of the routed cells (`make slvt-routed`) | r1 |
| outline | 1.6:1, long edge north, die area fixed at 28,811 um2 | 214.704 x 134.190 um die, 210.384 x 129.870 um core | r1 |
| utilization, routed | 52% within one point | 52.98% | r1 |
| clock transition / data transition | 60 ps / 120 ps | 31.4 ps at TT; no pin over either limit | r1 |
| clock trunk on M6/M7 | at least 95% | 99.0% (`make check-trunk`) | r1 |
| signal layers / supply layers | M1 to M7 / M8 and M9 | M2 to M7 / M8 and M9 | r1 |
| static IR drop, fed at the SoC bump array | at most 3% per rail | 1.11% VDD, 1.18% VSS (estimate) | r1 |
| power, workload activity | none stated | 67.5 mW, 42.4 mW of it SRAMs (estimate) | r1 |
| DRC, LVS, router markers | none | 0, pass, 0 | r1 |
| timing views against the block | within 4 ps a port group | 3.1 ps at most (`make view-check`) | r1 |
| coverage | 90% lines and branches | 99.0% lines, 98.0% branches | r1 |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | r1 |
| scan chains | every chain shifts | 16 chains, 1,536 bits, 0 wrong (`make check-scan`) | r1 |
| four-state reset | no control output unknown after reset | 95 of 95 (`make fourstate`) | r1 |

## Status

The design is **signed off**. The release run r1 ends with SIGNOFF PASS
(28 checks pass, and frozen, antenna, rebuilt, levels, faults and record are
not applicable), the project's own checks pass, and the release bars
(`signoff run signoff/rmsc.toml --release`) pass as well (`runs/release.rst`).

Closed:

- Function: the testbench's twelve runs match the bit-exact model
  (`model/`) on every output beat, at 256 cycles per block, with mutants
  and coverage above their bars. The gate-level runs, the equivalence of the
  final netlist and its comparison with the RTL pass.
- Timing in both modes at SS, TT and FF, clock slew and skew, port budgets,
  electrical limits, constraints and exceptions.
- Static IR drop at the SoC bump array, with the grid of `doc/spec.rst`
  (Power grid), and power at the workload.
- Placement, routing, grid, DRC and LVS of the routed GDS, on the outline
  fixed at RTL freeze.
- The project's own checks: floorplan and pin order, scan chains and their
  shift, routed utilization, trunk layers, SLVT share of the routed netlist,
  grade derates, four-state reset, start-up cost, the drop map, the hand-off
  pin order and the timing views against the block. Most have a self-test
  that damages their input, and the utilization check failed on run c20.

Open and watched:

- Routed utilization is 52.98%, inside its band by 0.02 point. The causes and
  the attempts to lower it are in `runs/closure.rst`, and a change of
  netlist or flow can take it over.
- Hold at FF is met by 4.7 ps inside the block and at least 7.4 ps at the
  inputs. A top level that times the block flat may read a few ps less.
- Three mutants survive that no test at the ports can reach (the reasons are
  in `tests/bench.rst`).
- Power, the IR drop and the paths through the SRAMs rest on abstract SRAM
  models and are estimates.

The RTL is frozen at commit 7ff1109 (`runs/freeze.rst`). No limit in
`signoff/rmsc.limits.toml` misstates the requirements, and `signoff/pending`
is empty.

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
| `make signoff` | the whole sign-off run on the routed design, then the project's own checks |
| `make handoff` | the hand-off folder `build/handoff/` (`doc/handoff.rst`), after `make signoff` |
| `make view-check` | the timing views against the routed block at SS and FF |
| `make image` | redraws `doc/layout.png` from the routed DEF |

You need the installed sign-off command `signoff`, which is the project's
sign-off, the tools named in `tools/README.rst` (which holds every
tool-specific command), OpenROAD, KLayout, Verilator and Python 3. `build/`
holds every product, and each stage reruns only when the content of its
inputs changes. From an empty `build/`, `make signoff` takes about 45 minutes
and up to 36 GB.

## Documents

| file | contents |
|---|---|
| `doc/spec.rst` | the specification: function, arithmetic, memories, clocks, resets, floorplan, power grid |
| `doc/interface.rst` | ports, registers and the outcome where requests meet |
| `doc/units.rst` | each RTL unit's signals |
| `doc/design_review.rst` | review findings, fixes and the tests that cover them |
| `doc/integration.rst` | notes for the SoC team: pins, clocks, hold at the ports, resets, DMA, bump array and IR, power, scan, views |
| `doc/handoff.rst` | the hand-off items and the make command of each |
| `tests/bench.rst` | the testbench runs and what each covers |
| `runs/` | the run table (`runs.csv`) and the records of decisive runs, `closure.rst` and `release.rst` last |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
