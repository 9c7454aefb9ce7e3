# Mudstone-RMSC

Mudstone-RMSC is the multi-frame RGBW remosaic engine of an automotive
front-camera SoC. It serves two 8.3 MP RGBW cameras at 60 fps: it finds block
motion against up to two earlier frames on a half-resolution white plane,
fills the colour sites that the RGBW pattern lacks from motion-compensated
patches of those frames, and resamples the result to Bayer with a white-guided
5x5 kernel. It is one flat level, `rmsc`, built on ASAP7 for 1.1 GHz under a
15-year aging grade, with ten SRAM macros.

This is **release 1.2**, commit fca010a, signed off by run r4 from a
clean checkout with an empty `build/`. Release 1.2 is a functional ECO on the
routed database of release 1.1 (commit 5ba6bd6), which is itself an ECO on
release 1.0 (commit 77825f1). Both earlier releases stay buildable as they
were. The commits after fca010a add only records and
documents.

![Routed rmsc](doc/layout.png)

The picture shows the routed layout of release 1.2 (runs x10 and r4): the tile buffer
at the north-west, the two window bank columns with the vector row buffer
between them, the two patch buffers, and the north strip of port flops under
the 670 north pins.

## Changes

Release 1.2, since release 1.1:

- FRAME_CYCLES at 0x028 has 32 bits and saturates at 0xFFFFFFFF, so a
  product frame reads its true count (finding E2 closed). ID bits 7..4 read
  REVISION 2. No port or other register changes (`doc/interface.rst`).
  Software written for 1.1 that masks the register to 24 bits must be changed
  (`doc/integration.rst`).
- The change was reviewed before the patch (`doc/design_review.rst`, F1 to
  F8, no fault found). It is built as a second set of patches
  (`eco/release-1.2`) and as an ECO on the routed 1.1 database with the same
  ECO stage and rules as release 1.1: 382 cells added, 153 removed, none
  resized or moved, 1,029 nets rerouted (`runs/eco2.rst`).
- The ECO plan also simulates skewed random patterns and marks each register
  that reads a new one, because uniform patterns missed the change to the low
  24 bits of the count. The plan of release 1.1 is unchanged by it.

Release 1.1, since release 1.0: FRAME_CYCLES with 24 bits and REVISION 1, the
fix of a lost frame-done event found by its review (E1), and the M7 straps
and routed cell origins in the specification (`runs/eco1.rst`).

## Targets and results

Figures come from the release run r4 unless the row names another run;
release 1.1's are from r3 and release 1.0's from r1. Power and IR figures rest on abstract SRAM models and are estimates. The
design is one flat level, so the sign-off timing is already flat timing.

| target | limit | release 1.2 (r4) | release 1.1 (r3) | release 1.0 (r1) |
|---|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C with OCV and aging | 909 ps, slack >= 0 | +24.8 ps (TT +198, FF +266) | +24.8 ps (TT +199, FF +266) | +23.3 ps (TT +208, FF +275) |
| hold at FF with the clock aging derate | slack >= 0 | +4.6 ps | +4.6 ps | +4.7 ps |
| AHB-Lite clock, 533 MHz | 1,876 ps | met (in the setup figure above) | met | met |
| scan shift, 100 MHz | setup and hold >= 0 | +1,245 ps, +4.6 ps | +1,252 ps, +4.6 ps | +1,271 ps, +4.7 ps |
| grade derates in force at SS, TT and FF | 5% OCV, 10% SRAMs, 4% and 3% aging | 30 of 30 | 30 of 30 | 30 of 30 |
| steady-state cycles per 16x16 block | at most 256 | 256 | 256 | 256 |
| row start-up cost | within the 10% allowance | 1.27% of a 120-block row | 1.27% | 1.27% |
| cells | about 50,000 planned; corrected: about 61,000 placed, about 41,000 of them from synthesis (`doc/spec.rst`, Routed cells) | 45,014 synthesized, 61,516 placed | 44,951 synthesized, 61,287 placed | 44,518 synthesized, 60,726 placed |
| SLVT share | at most 32% | 5.45% of the routed cells | 5.42% | 5.35% |
| outline | 1.6:1, long edge north, die area fixed at 28,811 um2 | 214.704 x 134.190 um die, unchanged | same | same |
| utilization, routed | 52% within one point | 52.91% | 52.81% | 52.98% |
| clock transition / data transition | 60 ps / 120 ps | no pin over either limit | 31.5 ps at TT; none over | 31.4 ps |
| clock trunk on M6/M7 | at least 95% | 98.9% | 99.0% | 99.0% |
| signal layers / supply layers | M1 to M7 / M8 and M9 | M2 to M7 / M1, M2 rails, M5 over the SRAMs, M7 straps, M8 and M9 mesh | same | same |
| static IR drop, fed at the SoC bump array | at most 3% per rail | 1.22% VDD, 1.04% VSS (estimate) | 1.20%, 1.04%; 1.54% and 1.23% fed at each pad's centre | 1.11%, 1.18% |
| power, workload activity | none stated | 60.3 mW (estimate) | 60.3 mW | 67.5 mW |
| DRC, LVS, router markers | none | 0, pass, 0 | 0, pass, 0 | 0, pass, 0 |
| frozen against the layout before | ports, pins, pin order, outline, placement | pass against 1.1, 0 moved, 153 removed as listed | pass against 1.0, 0 moved, 115 removed | - |
| equivalence of the final netlist | with the resynthesized patched RTL | proved (sign-off and the equivalence checker) | proved | proved |
| timing views against the block | within 4 ps a port group | 3.1 ps at most (`make view-check`) | 3.1 ps | 3.1 ps |
| coverage | 90% lines and branches | 99.0% lines, 98.1% branches | 99.0% lines, 98.1% branches | 99.0%, 98.0% |
| mutants (sign-off draw) | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20, the same three survivors as 1.0 | 29 of 30, 18 of 20 | 29 of 30, 18 of 20 |
| mutants of the new lines | every one killed | 36 of 36 | 39 of 40, one equivalent | - |
| scan chains | every chain shifts | 16 chains, 1,536 bits, 0 wrong | 16 chains, 1,536 bits, 0 wrong | same |
| four-state reset | no control output unknown after reset | 95 of 95 | 95 of 95 | 95 of 95 |
| release bars (`--release`) | nothing open | pass (r4) | pass (on the build of r4) | pass (r1) |

## Status

Release 1.2 is **signed off**. In the release run r4, `make signoff` on a
clean checkout of fca010a with an empty `build/` gave SIGNOFF PASS for `rmsc`
(29 checks), `rmsc_eco1` (30 checks) and `rmsc_eco2` (30 checks, the frozen
check against the 1.1 layout among them) in 120 minutes. The rebuilt DEFs of
releases 1.0 and 1.1 equal those of their release runs, every own check
passed on the three layouts, the equivalence checker proved each ECO's final
netlist equal to its patched RTL, and the unit, crossing and mutant checks of
the new logic passed. `make handoff` and `make view-check` built and checked
the hand-off of release 1.2. The release bars (`--release`) then passed for
`rmsc_eco1` and `rmsc_eco2` on the same build (`runs/release.rst`).

Closed in release 1.2:

- E2: FRAME_CYCLES has 32 bits, so a product frame reads its true count. The
  unit check reads a frame of 2^24 + 6 cycles exactly, which fails on the
  1.1 copy, and preloaded frames of 0xFFFFFFFE, 0xFFFFFFFF and more cycles
  saturate (`tests/bench.rst`).
- The ECO: one stage and one set of rules serve releases 1.1 and 1.2, the
  1.1 DEF keeps its checksum, the 1.2 layout passes the frozen check against
  1.1 with the 153 removed cells listed, and every target of release 1.0
  holds on it, the utilization band included.
- The review findings F1 to F8 of the change have their checks.

Open and watched:

- Hold at FF is met by 4.6 ps inside the block. A top level that times the
  block flat may read a few ps less.
- Three mutants of release 1.0 survive that no test at the ports can reach
  (`tests/bench.rst`).
- Power, the IR drop and the paths through the SRAMs rest on abstract SRAM
  models and are estimates.
- Software written for release 1.1 that masks FRAME_CYCLES to 24 bits or takes
  0xFFFFFF as an overrun reads long frames of release 1.2 wrongly (F4 of
  `doc/design_review.rst`), which the customer's software must allow for.

The RTL of release 1.0 is frozen at commit 7ff1109 (`runs/freeze.rst`), and
the project's copies of `rtl/`, `tb/`, `design.json` and `tests/cases/` equal
the locked ones. The locked `tb/pending` held one row, `*`; the project drops
it, as the lock allows, and keeps its one list of open items in
`signoff/pending`, which is empty. No limit in `signoff/rmsc.limits.toml`
misstates the requirements.

### Building releases 1.0 and 1.1 themselves

`make` builds release 1.0 into `build/pnr` and `build/final` as before, and
`make signoff-rmsc` signs it off with `signoff/rmsc.toml`; `make handoff-1.0`
gathers its hand-off into `build/handoff-1.0/`. `make eco1` builds release
1.1 into `build/eco1`, `make signoff-eco1` signs it off with
`signoff/rmsc_eco1.toml`, and `make handoff-1.1` gathers its hand-off into
`build/handoff-1.1/`. `make start-def` checks that the rebuilt DEFs of both
equal those of their release runs (`runs/rebuild_1.0.txt`,
`runs/rebuild_1.1.txt`). To build exactly the files of a release, check out
its commit: 77825f1 for 1.0, 5ba6bd6 for 1.1.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs, in order: the
sign-off command's lock, design, bench and mutant checks on the RTL of
release 1.0 (`make function`), synthesis, the floorplan and placement with
scan stitching, the constraint check on the placed design and its self-test,
the floorplan and scan check and its self-test, the equivalence proof of the
placed netlist against the RTL, the early sign-off of the placed DEF, and for
releases 1.1 and 1.2 the lock, design and bench checks of each patched copy
with the unit and crossing checks at its count's width and their self-tests
(`make eco1-ci eco2-ci`).

| command | what it does |
|---|---|
| `make synth` | synthesizes `rtl/` at 909 ps into `build/synth/rmsc.v` |
| `make place` | floorplan, power grid, scan swap, placement and chain stitching into `build/pnr/` |
| `make cts route finish gds` | clock tree, routing, fill and GDS of release 1.0 |
| `make eco1`, `make eco2` | release 1.1 or 1.2: the patched copy, its synthesis, the ECO plan and the ECO stages into `build/eco1/` or `build/eco2/` (`eco/README.rst`) |
| `make signoff` | all three releases: the rebuilt 1.0 and 1.1 DEFs against their release runs', each sign-off run and the project's own checks on each layout |
| `make handoff` | the hand-off folder `build/handoff/` of release 1.2 (`doc/handoff.rst`), after `make signoff` |
| `make view-check` | the timing views of the hand-off against the routed block at SS and FF |
| `make eco2-ir-centre` | power and IR drop of release 1.2 fed at each pad's centre |
| `make eco2-image` | redraws `doc/layout.png` from the routed DEF of release 1.2 |

You need the installed sign-off command `signoff`, which is the project's
sign-off, the tools named in `tools/README.rst` (which holds every
tool-specific command), OpenROAD, KLayout, Verilator and Python 3. `build/`
holds every product, and each stage reruns only when the content of its
inputs changes. From an empty `build/`, `make signoff` takes about 120 minutes
for the three releases and up to 36 GB.

## Documents

| file | contents |
|---|---|
| `doc/spec.rst` | the specification: function, arithmetic, memories, clocks, resets, floorplan, power grid, routed cells |
| `doc/interface.rst` | ports, registers (FRAME_CYCLES from release 1.1, 32 bits from 1.2) and the outcome where requests meet |
| `doc/units.rst` | each RTL unit's signals |
| `doc/design_review.rst` | review findings, fixes and the tests that cover them, E1 to E8 for release 1.1 and F1 to F8 for release 1.2 |
| `doc/integration.rst` | notes for the SoC team: pins, clocks, hold at the ports, resets, DMA, bump array and IR, power, scan, views |
| `doc/handoff.rst` | the hand-off items and the make command of each |
| `eco/README.rst` | the patches and the ECO stage of releases 1.1 and 1.2 |
| `tests/bench.rst` | the testbench runs, the checks of releases 1.1 and 1.2 and what each covers |
| `runs/` | the run table (`runs.csv`) and the records of decisive runs, `eco1.rst`, `eco2.rst` and `release.rst` last |
| `signoff/` | the sign-off configurations of the three releases, the locked limits and the open items |
