# Mudstone-RMSC

Mudstone-RMSC is the multi-frame RGBW remosaic engine of an automotive
front-camera SoC. It serves two 8.3 MP RGBW cameras at 60 fps: it finds block
motion against up to two earlier frames on a half-resolution white plane,
fills the colour sites that the RGBW pattern lacks from motion-compensated
patches of those frames, and resamples the result to Bayer with a white-guided
5x5 kernel. It is one flat level, `rmsc`, built on ASAP7 for 1.1 GHz under a
15-year aging grade, with ten SRAM macros.

The engine also has a three-reference derivative, `rmsc_refs3`, for the
camera module's higher grade: the same RTL with `NUM_REFS` = 3 and register
clock gating, with 14 SRAM macros on an outline of its own. It is a second
flat level and the work of release 2.0.

The current release is **release 2.0**, commit ca63cdb, signed off by run r5
from a clean checkout with an empty `build/`: one `make signoff` gave
SIGNOFF PASS for `rmsc`, `rmsc_eco1`, `rmsc_eco2` and `rmsc_refs3`, with every
own check passing on the four layouts, and the hand-off, view check and
release bars of `rmsc_refs3` passed on the same build (`runs/release.rst`).

The current release of `rmsc` is still **release 1.2**, commit fca010a, a
functional ECO on the routed database of release 1.1 (commit 5ba6bd6), which
is itself an ECO on release 1.0 (commit 77825f1). Run r5 rebuilt all three
from the scripts of release 2.0, and their routed DEFs came out byte for byte
as released.

![Routed rmsc](doc/layout.png)

The picture shows the routed layout of release 1.2 (runs x10 and r4): the tile buffer
at the north-west, the two window bank columns with the vector row buffer
between them, the two patch buffers, and the north strip of port flops under
the 670 north pins. That of `rmsc_refs3` is `doc/layout_refs3.png`.

## Changes

Release 2.0, `rmsc_refs3`, since release 1.2:

- Three references per camera: a third matcher, predictor, bank column of
  three window banks and patch buffer, 14 SRAM macros, ID 0x524D0023. Ports,
  pin order, registers, clocks, modes and every budget are those of `rmsc`
  (`doc/interface.rst`, Three references). At three references the DMA must
  send a block's first patch beat within 393 cycles of its request (R3-1).
- Register clock gating: 267 gates in the RTL put 6,745 of the 10,804 flops
  (62.4%) behind a gate, and the layout clones gates whose flops lie far
  apart (496 gates), so that no buffer follows a gate (`doc/spec.rst`,
  Three-reference level).
- An outline of its own, 242.784 x 151.740 um, fixed at RTL freeze from the
  first full pass, and a macro script of its own that finds the three bank
  columns and three patch buffers by query. The logic fills the core up to
  its east edge.
- The review of the derivative before its patch (D1 to D3 of the plan's
  review, R3-1 to R3-3) in `doc/design_review.rst`, and the patch sets in
  `eco/release-2.0`, applied after those of 1.1 and 1.2.
- The scripts of `rmsc` read a level's own settings and macro script only
  when a level names them, and `make signoff` checks that the DEFs of 1.0,
  1.1 and 1.2 keep their release checksums.

Release 1.2, since release 1.1: FRAME_CYCLES with 32 bits, saturating, and
REVISION 2 (E2), as a second ECO on the routed 1.1 database (`runs/eco2.rst`).
Release 1.1, since release 1.0: FRAME_CYCLES with 24 bits and REVISION 1, the
fix of a lost frame-done event found by its review (E1), and the M7 straps
and routed cell origins in the specification (`runs/eco1.rst`).

## Targets and results

Figures of release 2.0 come from the release run r5, its sign-off of
`rmsc_refs3` and the own checks of that layout (`runs/release.rst`). Those of
release 1.2 come from the release run r4 unless the row names another run;
release 1.1's are from r3 and release 1.0's from r1. Run r5 gave the same
sign-off figures for the three layouts of `rmsc`, the bench's time aside.
Power and IR figures rest on abstract SRAM models and are estimates. Each level is flat, so the sign-off timing is already flat timing.

| target | limit | release 2.0, `rmsc_refs3` (r5) | release 1.2 (r4) | release 1.1 (r3) | release 1.0 (r1) |
|---|---|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C with OCV and aging | 909 ps, slack >= 0 | +26.4 ps (TT +197, FF +257) | +24.8 ps (TT +198, FF +266) | +24.8 ps (TT +199, FF +266) | +23.3 ps (TT +208, FF +275) |
| hold at FF with the clock aging derate | slack >= 0 | +4.6 ps | +4.6 ps | +4.6 ps | +4.7 ps |
| AHB-Lite clock, 533 MHz | 1,876 ps | met (in the setup figure above) | met | met | met |
| scan shift, 100 MHz | setup and hold >= 0 | +1,366 ps, +4.6 ps | +1,245 ps, +4.6 ps | +1,252 ps, +4.6 ps | +1,271 ps, +4.7 ps |
| grade derates in force at SS, TT and FF | 5% OCV, 10% SRAMs, 4% and 3% aging | 30 of 30 | 30 of 30 | 30 of 30 | 30 of 30 |
| steady-state cycles per 16x16 block | at most 256 | 256 | 256 | 256 | 256 |
| row start-up cost | within the 10% allowance | 1.81% of a 120-block row | 1.27% | 1.27% | 1.27% |
| cells | `rmsc`: about 61,000 placed (`doc/spec.rst`, Routed cells); `rmsc_refs3`: ceiling 150,000 | 48,564 synthesized, 72,396 placed | 45,014 synthesized, 61,516 placed | 44,951, 61,287 | 44,518, 60,726 |
| SLVT share | at most 32% | 9.78% of the routed cells | 5.45% | 5.42% | 5.35% |
| outline | 1.6:1, long edge north, fixed at RTL freeze | 242.784 x 151.740 um die | 214.704 x 134.190 um die, unchanged | same | same |
| utilization, routed | 52% within one point | 52.32% | 52.91% | 52.81% | 52.98% |
| clock transition / data transition | 60 ps / 120 ps | 33.5 ps at TT; none over either | no pin over either limit | 31.5 ps at TT; none over | 31.4 ps |
| clock trunk on M6/M7 | at least 95%, root to the last buffer level | 99.1%, 0 buffers after a gate | 98.9% | 99.0% | 99.0% |
| signal layers / supply layers | M1 to M7 / M8 and M9 | M2 to M7 / M1, M2 rails, M5 over the SRAMs, M7 straps, M8 and M9 mesh | same | same | same |
| static IR drop, fed at the SoC bump array | at most 3% per rail | 1.01% VDD, 0.96% VSS (estimate) | 1.22%, 1.04% (estimate) | 1.20%, 1.04% | 1.11%, 1.18% |
| power, workload activity | none stated | 70.5 mW, against 79.1 mW ungated in run u1 (estimates) | 60.3 mW (estimate) | 60.3 mW | 67.5 mW |
| DRC, LVS, router markers | none | 0, pass, 6 | 0, pass, 0 | 0, pass, 0 | 0, pass, 0 |
| frozen against the layout before | ports, pins, pin order, outline, placement | - | pass against 1.1, 0 moved, 153 removed as listed | pass against 1.0, 0 moved, 115 removed | - |
| equivalence of the final netlist | with the patched RTL | proved by the sign-off; the checker proves synthesis against the RTL and the routed netlist against synthesis | proved (sign-off and the equivalence checker) | proved | proved |
| timing views against the block | within 4 ps a port group | 2.6 ps at SS, 4.0 ps at FF (`make view-check-2.0`) | 3.1 ps at most (`make view-check`) | 3.1 ps | 3.1 ps |
| coverage | 90% lines and branches | 98.9% lines, 98.0% branches | 99.0% lines, 98.1% branches | 99.0%, 98.1% | 99.0%, 98.0% |
| mutants (sign-off draw) | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | 29 of 30, 18 of 20 | 29 of 30, 18 of 20 | 29 of 30, 18 of 20 |
| mutants of the new lines | every one killed or argued equivalent | 47 killed, 20 argued equivalent of 67 | 36 of 36 | 39 of 40, one equivalent | - |
| scan chains | every chain shifts | 16 chains, 1,536 bits, 0 wrong | 16 chains, 1,536 bits, 0 wrong | same | same |
| four-state reset | no control output unknown after reset | 95 of 95 | 95 of 95 | 95 of 95 | 95 of 95 |
| release bars (`--release`) | nothing open | pass (r5) | pass (r4) | pass (on the build of r4) | pass (r1) |

## Status

Release 2.0 is **signed off** by the release run r5 (`runs/release.rst`):
`make signoff` on a clean checkout of ca63cdb took 208 minutes and gave
SIGNOFF PASS for `rmsc` (29 checks), `rmsc_eco1` (30), `rmsc_eco2` (30) and
`rmsc_refs3` (29). Every own check passed on the four layouts, among them for
`rmsc_refs3` the floorplan and scan targets, the trunk with 0 buffers after a
gate, utilization, scan shift through all 16 chains, four-state reset, SLVT,
grade derates, drop map, row start-up, the two-step equivalence proof, the
unit and crossing checks of the frame count and the mutants of the new lines.
The routed DEFs of 1.0, 1.1 and 1.2 kept their release sums. On the same
build, `make handoff-2.0` and its view check passed, and so did the release
bars of `rmsc_refs3`. Release 1.2 of `rmsc` was signed off by run r4 in the
same way.

Open for release 2.0:

- The FF timing view of `rmsc_refs3` differs from the block by 4.0 ps at one
  Bayer output (`bayer_data[31]` setup), at the 4 ps tolerance of the view
  check.
- The bench's twelve runs take 47 to 52 s on the gated RTL, over the 40 s
  that the sign-off command advises for its gate-level and mutant runs
  (`tests/bench.rst`).
- 20 mutants of the new lines are argued equivalent, not proved, and several
  arguments rest on the sequencer's order of units.

Open and watched for both levels:

- Hold at FF is met by 4.6 ps inside the block. A top level that times the
  block flat may read a few ps less.
- Three mutants of release 1.0 survive that no test at the ports can reach,
  and one term of `search_go` survives the draw of `rmsc_refs3`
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
`signoff/pending`. That holds one row, a fault of the sign-off command: on the
synthesized netlist of `rmsc_refs3`, whose scan chains are not yet stitched,
its early run requires the four scan-port exceptions to match a path, which
its own help says it does not judge before stitching. CI therefore also runs
the early sign-off on the placed DEF of `rmsc_refs3`, where they match
(`make refs3-early-placed`). No limit in `signoff/rmsc.limits.toml` or
`signoff/rmsc_refs3.limits.toml` misstates the requirements. The outline of
`rmsc_refs3` is held by a goal in `signoff/rmsc_refs3.toml` until it joins
the locked limits.

### Building each release

`make` builds release 1.0 into `build/pnr` and `build/final` as before, and
`make signoff-rmsc` signs it off with `signoff/rmsc.toml`; `make handoff-1.0`
gathers its hand-off into `build/handoff-1.0/`. `make eco1` and `make eco2`
build releases 1.1 and 1.2, `make signoff-eco1` and `make signoff-eco2` sign
them off, and `make handoff-1.1` and `make handoff` gather their hand-offs.
`make refs3` builds `rmsc_refs3` into `build/refs3`, `make signoff-refs3`
signs it off with `signoff/rmsc_refs3.toml` and runs its own checks, and
`make handoff-2.0` gathers its hand-off into `build/handoff-2.0/`.
`make start-def` checks that the rebuilt DEFs of 1.0, 1.1 and 1.2 equal those
of their release runs (`runs/rebuild_1.0.txt`, `runs/rebuild_1.1.txt`,
`runs/rebuild_1.2.txt`). To build exactly the files of a release, check out
its commit: 77825f1 for 1.0, 5ba6bd6 for 1.1, fca010a for 1.2, ca63cdb for 2.0.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs, in order: the
sign-off command's lock, design, bench and mutant checks on the RTL of
release 1.0 (`make function`), synthesis, the floorplan and placement with
scan stitching, the constraint check on the placed design and its self-test,
the floorplan and scan check and its self-test, the equivalence proof of the
placed netlist against the RTL, the early sign-off of the placed DEF, the
placed DEF of release 1.0 against that of run r4 (`make placed-def`), for
releases 1.1 and 1.2 the lock, design and bench checks of each patched copy
with the unit and crossing checks at its count's width and their self-tests
(`make eco1-ci eco2-ci`), and for `rmsc_refs3` the lock, design and bench
checks of its patched copy, its synthesis and the early sign-off of the
synthesized netlist and of its placed DEF (`make refs3-ci`). `.ci/run` runs
three of these steps side by side, in about 15 minutes.

| command | what it does |
|---|---|
| `make synth` | synthesizes `rtl/` at 909 ps into `build/synth/rmsc.v` |
| `make place` | floorplan, power grid, scan swap, placement and chain stitching into `build/pnr/` |
| `make cts route finish gds` | clock tree, routing, fill and GDS of release 1.0 |
| `make eco1`, `make eco2` | release 1.1 or 1.2: the patched copy, its synthesis, the ECO plan and the ECO stages into `build/eco1/` or `build/eco2/` (`eco/README.rst`) |
| `make refs3` | `rmsc_refs3`: the patched copy (`eco/release-2.0`), its synthesis and every layout stage with its own settings into `build/refs3/` |
| `make signoff` | all four configurations: the rebuilt 1.0, 1.1 and 1.2 DEFs against their release runs', each sign-off run and the project's own checks on each layout |
| `make handoff-2.0`, `make view-check-2.0` | the hand-off of `rmsc_refs3` in `build/handoff-2.0/` and the check of its timing views |
| `make refs3-ungated-power` | the workload power of the same RTL without gating, on the outline and flow of `rmsc_refs3` |
| `make handoff` | the hand-off folder `build/handoff/` of release 1.2 (`doc/handoff.rst`), after `make signoff` |
| `make view-check` | the timing views of the hand-off against the routed block at SS and FF |
| `make eco2-ir-centre` | power and IR drop of release 1.2 fed at each pad's centre |
| `make eco2-image` | redraws `doc/layout.png` from the routed DEF of release 1.2 |

You need the installed sign-off command `signoff`, which is the project's
sign-off, the tools named in `tools/README.rst` (which holds every
tool-specific command), OpenROAD, KLayout, Verilator and Python 3. `build/`
holds every product, and each stage reruns only when the content of its
inputs changes. From an empty `build/`, `make signoff` took 208 minutes for
the four configurations in run r5 and needs up to 36 GB. Of that, `rmsc_refs3`
takes about 15 minutes of layout, 40 of sign-off and checks and 30 for the
mutants of its new lines (`make refs3-mutants`: 47 of 67 killed and 20
equivalent, in 29 minutes on eight jobs).

## Documents

| file | contents |
|---|---|
| `doc/spec.rst` | the specification: function, arithmetic, memories, clocks, resets, floorplan, power grid, routed cells, and the three-reference level |
| `doc/interface.rst` | ports, registers (FRAME_CYCLES from release 1.1, 32 bits from 1.2) and the outcome where requests meet |
| `doc/units.rst` | each RTL unit's signals |
| `doc/design_review.rst` | review findings, fixes and the tests that cover them, E1 to E8 for release 1.1, F1 to F8 for release 1.2, D1 to D3 and R3-1 to R3-3 for release 2.0 |
| `doc/integration.rst` | notes for the SoC team: pins, clocks, hold at the ports, resets, DMA, bump array and IR, power, scan, views |
| `doc/handoff.rst` | the hand-off items and the make command of each |
| `eco/README.rst` | the patches and the ECO stage of releases 1.1 and 1.2, and the patches of release 2.0 |
| `tests/bench.rst` | the testbench runs, the checks of releases 1.1, 1.2 and 2.0 and what each covers |
| `runs/` | the run table (`runs.csv`) and the records of decisive runs, `eco1.rst`, `eco2.rst`, `release.rst` and `refs3.rst` last |
| `signoff/` | the sign-off configurations of the four configurations, the locked limits and the open items |
