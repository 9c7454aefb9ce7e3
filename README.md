# Mudstone-RMSC

Mudstone-RMSC is the multi-frame RGBW remosaic engine of an automotive
front-camera SoC. It serves two 8.3 MP RGBW cameras at 60 fps: it finds block
motion against up to two earlier frames on a half-resolution white plane,
fills the colour sites that the RGBW pattern lacks from motion-compensated
patches of those frames, and resamples the result to Bayer with a white-guided
5x5 kernel. It is one flat level, `rmsc`, built on ASAP7 for 1.1 GHz under a
15-year aging grade, with ten SRAM macros.

This is **release 1.1**, commit 5ba6bd6, signed off by run r3 from a clean
checkout with an empty `build/`; its hand-off was gathered on b7b1459, which
changes only the hand-off's copy of the sign-off figures. Release 1.1 is a
functional ECO on the routed database of release 1.0 (commit 77825f1), which
stays buildable as it was. The commits after b7b1459 add only records and
documents.

![Routed rmsc](doc/layout.png)

The picture shows the routed layout of release 1.1 (runs x7 and r3): the tile buffer
at the north-west, the two window bank columns with the vector row buffer
between them, the two patch buffers, and the north strip of port flops under
the 670 north pins.

## Changes since release 1.0

- FRAME_CYCLES at 0x028 counts the `clk` cycles of each frame reported done,
  saturating at 0xFFFFFF, and ID bits 7..4 read REVISION 1
  (`doc/interface.rst`). No port changes.
- The review of the change (`doc/design_review.rst`, E1 to E8) found that a
  START pending at a frame's end could lose the next frame's FRAME_DONE, a
  race present in release 1.0. Release 1.1 fixes it.
- The change is built as patches (`eco/`) on a copy of the frozen sources
  and as scripted ECO stages on the routed 1.0 database: 676 cells added,
  115 removed, 4,108 resized in place, none moved, 10,623 nets rerouted
  (`runs/eco1.rst`). It is an all-layer ECO, because the 1.0 database has no
  spare cells.
- The specification states the M7 supply straps and counts the routed cells
  by origin. The floorplan check reports every layer of each supply net.

## Targets and results

Figures come from the release run r3 unless the row names another run;
release 1.0's are from r1. Power and IR figures rest on abstract SRAM models and are estimates. The
design is one flat level, so the sign-off timing is already flat timing.

| target | limit | release 1.1 (r3) | release 1.0 (r1) |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C with OCV and aging | 909 ps, slack >= 0 | +24.8 ps (TT +199, FF +266) | +23.3 ps (TT +208, FF +275) |
| hold at FF with the clock aging derate | slack >= 0 | +4.6 ps | +4.7 ps |
| AHB-Lite clock, 533 MHz | 1,876 ps | met (in the setup figure above) | met |
| scan shift, 100 MHz | setup and hold >= 0 | +1,252 ps, +4.6 ps | +1,271 ps, +4.7 ps |
| grade derates in force at SS, TT and FF | 5% OCV, 10% SRAMs, 4% and 3% aging | 30 of 30 | 30 of 30 |
| steady-state cycles per 16x16 block | at most 256 | 256 | 256 |
| row start-up cost | within the 10% allowance | 1.27% of a 120-block row | 1.27% |
| cells | about 50,000 planned; corrected: about 61,000 placed, about 41,000 of them from synthesis (`doc/spec.rst`, Routed cells) | 44,951 synthesized, 61,287 placed | 44,518 synthesized, 60,726 placed |
| SLVT share | at most 32% | 5.42% of the routed cells | 5.35% |
| outline | 1.6:1, long edge north, die area fixed at 28,811 um2 | 214.704 x 134.190 um die, unchanged | same |
| utilization, routed | 52% within one point | 52.81% | 52.98% |
| clock transition / data transition | 60 ps / 120 ps | 31.5 ps at TT; no pin over either limit | 31.4 ps |
| clock trunk on M6/M7 | at least 95% | 99.0% | 99.0% |
| signal layers / supply layers | M1 to M7 / M8 and M9 | M2 to M7 / M1, M2 rails, M5 over the SRAMs, M7 straps, M8 and M9 mesh | same |
| static IR drop, fed at the SoC bump array | at most 3% per rail | 1.20% VDD, 1.04% VSS (estimate); 1.54% and 1.23% fed at each pad's centre | 1.11%, 1.18% |
| power, workload activity | none stated | 60.3 mW over a workload run twice as long (estimate) | 67.5 mW |
| DRC, LVS, router markers | none | 0, pass, 0 | 0, pass, 0 |
| frozen against the 1.0 layout | ports, pins, pin order, outline, placement of the 1.0 cells | pass, 0 cells moved, 115 removed as listed | - |
| equivalence of the final netlist | with the resynthesized patched RTL | proved (sign-off and the equivalence checker) | proved |
| timing views against the block | within 4 ps a port group | 3.1 ps at most (`make view-check`) | 3.1 ps |
| coverage | 90% lines and branches | 99.0% lines, 98.1% branches | 99.0%, 98.0% |
| mutants (sign-off draw) | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20, the same three survivors as 1.0 | 29 of 30, 18 of 20 |
| mutants of the new lines | every one killed | 39 of 40, one equivalent | - |
| scan chains | every chain shifts | 16 chains, 1,536 bits, 0 wrong | same |
| four-state reset | no control output unknown after reset | 95 of 95 | 95 of 95 |

## Status

Release 1.1 is **signed off**. In the release run r3, `make signoff` on a
clean checkout of 5ba6bd6 with an empty `build/` gave SIGNOFF PASS for
`rmsc` (29 checks) and for `rmsc_eco1` (30 checks, the frozen check against
the 1.0 layout among them). The rebuilt 1.0 DEF equals the one built from
77825f1, every own check on both layouts passed, the equivalence checker
proved the ECO's final netlist equal to the patched RTL, and the unit,
crossing and mutant checks of the new logic passed. `make handoff` and
`make view-check` built and checked the hand-off (`runs/release.rst`). The
first release run r2 gave the same verdicts but was stopped by a fault of
the ECO's equivalence target, fixed in 5ba6bd6. The release bars
(`--release`) were not run for release 1.1.

Closed in release 1.1:

- FRAME_CYCLES and REVISION, with the frame-done fix E1, checked by the
  patched testbench in every run, a unit check of saturation and a crossing
  check with late synchronizers (`tests/bench.rst`).
- The ECO: the rebuilt 1.0 DEF equals the one built from 77825f1; the ECO's
  layout passes the frozen check against it, with the 115 removed cells
  listed, and every target of 1.0 holds on it, the utilization band included.
- The M7 straps are stated in the specification's power grid section and the
  integration notes, and the floorplan check reports every supply layer
  against the settings. The routed cells are counted by origin. The feed at
  each pad's centre was rerun on the ECO's layout (`doc/integration.rst`).

Open and watched:

- E2: the 24-bit count saturates about 0.09% above a 3840x2160 frame without
  stalls, below the 60 fps budget of 18.3 million cycles, so software cannot
  check a product frame against its budget. Release 1.1 implements the 24
  bits as requested; a wider field or a coarser count needs the customer's
  decision (`doc/design_review.rst`).
- Hold at FF is met by 4.6 ps inside the block. A top level that times the
  block flat may read a few ps less.
- Three mutants of release 1.0 survive that no test at the ports can reach
  (`tests/bench.rst`).
- Power, the IR drop and the paths through the SRAMs rest on abstract SRAM
  models and are estimates.

The RTL of release 1.0 is frozen at commit 7ff1109 (`runs/freeze.rst`), and
the project's copies of `rtl/`, `tb/`, `design.json` and `tests/cases/` equal
the locked ones. The locked `tb/pending` held one row, `*`; the project drops
it, as the lock allows, and keeps its one list of open items in
`signoff/pending`, which is empty. No limit in `signoff/rmsc.limits.toml`
misstates the requirements.

### Building release 1.0 itself

`make` builds release 1.0 into `build/pnr` and `build/final` as before, and
`make signoff-rmsc` signs it off with `signoff/rmsc.toml`. `make handoff-1.0`
gathers its hand-off into `build/handoff-1.0/`. To build exactly the files of
release 1.0, check out 77825f1.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs, in order: the
sign-off command's lock, design, bench and mutant checks on the RTL of
release 1.0 (`make function`), synthesis, the floorplan and placement with
scan stitching, the constraint check on the placed design and its self-test,
the floorplan and scan check and its self-test, the equivalence proof of the
placed netlist against the RTL, the early sign-off of the placed DEF, and for
release 1.1 the lock, design and bench checks of the patched copy with the
unit and crossing checks and their self-tests (`make eco-ci`).

| command | what it does |
|---|---|
| `make synth` | synthesizes `rtl/` at 909 ps into `build/synth/rmsc.v` |
| `make place` | floorplan, power grid, scan swap, placement and chain stitching into `build/pnr/` |
| `make cts route finish gds` | clock tree, routing, fill and GDS of release 1.0 |
| `make eco` | release 1.1: the patched copy, its synthesis, the ECO plan and the ECO stages into `build/eco1/` |
| `make signoff` | both releases: the rebuilt 1.0 DEF against 77825f1's, each sign-off run and the project's own checks on each layout |
| `make handoff` | the hand-off folder `build/handoff/` of release 1.1 (`doc/handoff.rst`), after `make signoff` |
| `make view-check` | the timing views of the hand-off against the routed block at SS and FF |
| `make eco-ir-centre` | power and IR drop of release 1.1 fed at each pad's centre |
| `make eco-image` | redraws `doc/layout.png` from the ECO's routed DEF |

You need the installed sign-off command `signoff`, which is the project's
sign-off, the tools named in `tools/README.rst` (which holds every
tool-specific command), OpenROAD, KLayout, Verilator and Python 3. `build/`
holds every product, and each stage reruns only when the content of its
inputs changes. From an empty `build/`, `make signoff` takes about
80 minutes for both releases and up to 36 GB.

## Documents

| file | contents |
|---|---|
| `doc/spec.rst` | the specification: function, arithmetic, memories, clocks, resets, floorplan, power grid, routed cells |
| `doc/interface.rst` | ports, registers (FRAME_CYCLES from release 1.1) and the outcome where requests meet |
| `doc/units.rst` | each RTL unit's signals |
| `doc/design_review.rst` | review findings, fixes and the tests that cover them, E1 to E8 for release 1.1 |
| `doc/integration.rst` | notes for the SoC team: pins, clocks, hold at the ports, resets, DMA, bump array and IR, power, scan, views |
| `doc/handoff.rst` | the hand-off items and the make command of each |
| `eco/README.rst` | the release 1.1 patches and ECO stages |
| `tests/bench.rst` | the testbench runs, the release 1.1 checks and what each covers |
| `runs/` | the run table (`runs.csv`) and the records of decisive runs, `eco1.rst` and `release.rst` last |
| `signoff/` | the sign-off configurations of both releases, the locked limits and the open items |
