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
flat level and the work of release 2.0. Release 2.1 adds 72 groups of spare
cells to the routed layout of 2.0, so that a fault found after its masks are
made can be mended in the metal layers alone.

The current release is **release 2.1**, commit 1da0719, signed off by run r7
from a clean checkout with an empty `build/`: one `make signoff` gave
SIGNOFF PASS for `rmsc`, `rmsc_eco1`, `rmsc_eco2`, `rmsc_refs3` and
`rmsc_refs3_spares`, the last with its release bars, with every own check
passing on the five layouts, and the hand-off and view check of
`rmsc_refs3_spares` passed on the same build (`runs/release.rst`). Release
2.0 of `rmsc_refs3` is commit ca63cdb (run r5); r7 rebuilt its routed DEF
byte for byte.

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

Since release 2.1, with no change to any RTL, constraint or layout:

- The patch latency bound is derived from the four patch slots: full rate
  while a block's last patch beat comes within 494 cycles of its first
  request, which with gap-free beats is a first beat within 408 cycles with
  two references and 362 with three, and `(L + 530) / 4` cycles a block
  beyond it (`doc/spec.rst`, Patch latency).
- The benches of 1.2 and 2.0 judge the mean block time and run the latency
  check at the documented bound and beyond it, and `make rate-selftest` (in
  CI) sees that check fail on a wrong bound and rate. `make row-start` measures the row start on
  frames of 120 block columns (`runs/rate.rst`).
- The interface and the specification state when a pending START is
  accepted at a frame's end, which write makes a read wait, when
  FRAME_ABORTED sets, the clock and reset limits, that no stream moves
  between frames, BUSY between a frame's end and a pending START's
  acceptance, and the restart after `hresetn`.

Release 2.1, `rmsc_refs3_spares`, since release 2.0:

- 72 spare groups of 25 cells each (two scan flops, a register clock gate and
  21 logic and tie cells of flavour R, `doc/spec.rst`, Spare cells), 1,800
  cells and 178.5 um2, added by a stage of their own (`make spares`) to the
  routed database of 2.0 with no cell of 2.0 moved or removed. Every logic
  cell lies within 23.52 um of a group's centre; the spare flops are clocked
  from ungated leaves of `clk`, on `scan_en` and in the scan chains, which are
  now 710 to 721 flops long. The RTL is that of 2.0.
- A spare inventory in the hand-off of 2.1 and the procedure for taking spares
  into use by a metal-only change (`eco/README.rst`).
- The outline of `rmsc_refs3` is now held by the locked limits, and
  `make signoff` builds the `rmsc` chain and the `rmsc_refs3` chain side by
  side, runs each sign-off as soon as its layout is built, one at a time, and
  checks the routed DEF of 2.0 by its checksum as it does those of 1.0 to 1.2
  (S1 to S5 of `doc/design_review.rst`).
- The router markers of every layout were read (`runs/markers.rst`): four in
  `rmsc` and six in `rmsc_refs3`, all M4 spacing in 0.032 um slots between
  stacked window banks, which the sign-off's DRC does not count. The rows
  that gave 0 for 1.x are corrected.

Release 2.0, `rmsc_refs3`, since release 1.2:

- Three references per camera: a third matcher, predictor, bank column of
  three window banks and patch buffer, 14 SRAM macros, ID 0x524D0023. Ports,
  pin order, registers, clocks, modes and every budget are those of `rmsc`
  (`doc/interface.rst`, Three references). The patch latency bound stays at
  494 cycles, which with 120 gap-free patch beats needs a block's first patch
  beat within 362 cycles of its first request (`doc/spec.rst`, Patch latency;
  R3-1).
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

Figures of release 2.1 come from the release run r7, its sign-off of
`rmsc_refs3_spares` and the own checks of that layout; r7 gave the same
figures as r6, the bench's time aside (`runs/spares.rst`). Figures of release
2.0 come from the release run r5, its sign-off of `rmsc_refs3` and the own
checks of that layout (`runs/release.rst`), which r6 and r7 repeated. Those of
release 1.2 come from the release run r4 unless the row names another run;
release 1.1's are from r3 and release 1.0's from r1. Run r5 gave the same
sign-off figures for the three layouts of `rmsc`, the bench's time aside.
Power and IR figures rest on abstract SRAM models and are estimates. Each level is flat, so the sign-off timing is already flat timing.
The bench figures of 1.2, 2.0 and 2.1 come from runs t2 to t5 (`runs/rate.rst`), on the
benches as they stand since the rate checks were restored. The block time is the mean
interval between neighbouring blocks of a row from the ninth block on, and the row start
is what a row of 120 blocks takes beyond 256 cycles a block with a prompt DMA
(`doc/spec.rst`, Start of a stripe row). The own start-up check bounds the row start from
the workload run, with the frame's own start and end shared over its 8 row starts, at
1.27% with two references and 1.81% with three.

| target | limit | release 2.1, `rmsc_refs3_spares` (r7) | release 2.0, `rmsc_refs3` (r5) | release 1.2 (r4) | release 1.1 (r3) | release 1.0 (r1) |
|---|---|---|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C with OCV and aging | 909 ps, slack >= 0 | +31.3 ps (TT +206, FF +260) | +26.4 ps (TT +197, FF +257) | +24.8 ps (TT +198, FF +266) | +24.8 ps (TT +199, FF +266) | +23.3 ps (TT +208, FF +275) |
| hold at FF with the clock aging derate | slack >= 0 | +0.8 ps | +4.6 ps | +4.6 ps | +4.6 ps | +4.7 ps |
| AHB-Lite clock, 533 MHz | 1,876 ps | met | met (in the setup figure above) | met | met | met |
| scan shift, 100 MHz | setup and hold >= 0 | +1,367 ps, +0.8 ps | +1,366 ps, +4.6 ps | +1,245 ps, +4.6 ps | +1,252 ps, +4.6 ps | +1,271 ps, +4.7 ps |
| grade derates in force at SS, TT and FF | 5% OCV, 10% SRAMs, 4% and 3% aging | 30 of 30 | 30 of 30 | 30 of 30 | 30 of 30 | 30 of 30 |
| steady-state cycles per 16x16 block | at most 256 | 256.00 on average (run t4) | 256.00 on average (run t3) | 256.00 on average (run t2) | 256, median (r3) | 256, median (r1) |
| row start-up cost | within the 10% allowance | 358 cycles, 1.17% of a 120-block row (run t5) | same | 198 cycles, 0.64% (run t5) | not measured on 120 columns | not measured on 120 columns |
| cells | `rmsc`: about 61,000 placed (`doc/spec.rst`, Routed cells); `rmsc_refs3`: ceiling 150,000 | 48,564 synthesized, 74,230 placed (1,800 spares, 34 hold buffers) | 48,564 synthesized, 72,396 placed | 45,014 synthesized, 61,516 placed | 44,951, 61,287 | 44,518, 60,726 |
| SLVT share | at most 32% | 9.54% of the routed cells | 9.78% of the routed cells | 5.45% | 5.42% | 5.35% |
| outline | 1.6:1, long edge north, fixed at RTL freeze | that of 2.0, now in the locked limits | 242.784 x 151.740 um die | 214.704 x 134.190 um die, unchanged | same | same |
| utilization, routed | 52% within one point | 52.83% | 52.32% | 52.91% | 52.81% | 52.98% |
| clock transition / data transition | 60 ps / 120 ps | 42.6 ps at TT (a spare flop); none over either | 33.5 ps at TT; none over either | no pin over either limit | 31.5 ps at TT; none over | 31.4 ps |
| clock trunk on M6/M7 | at least 95%, root to the last buffer level | 99.1%, 0 buffers after a gate | 99.1%, 0 buffers after a gate | 98.9% | 99.0% | 99.0% |
| signal layers / supply layers | M1 to M7 / M8 and M9 | same | M2 to M7 / M1, M2 rails, M5 over the SRAMs, M7 straps, M8 and M9 mesh | same | same | same |
| static IR drop, fed at the SoC bump array | at most 3% per rail | 1.01% VDD, 1.13% VSS (estimate) | 1.01% VDD, 0.96% VSS (estimate) | 1.22%, 1.04% (estimate) | 1.20%, 1.04% | 1.11%, 1.18% |
| power, workload activity | none stated | 70.9 mW, leakage 1.88 mW, against 70.5 and 1.88 mW for 2.0 in the same run (estimates) | 70.5 mW, against 79.1 mW ungated in run u1 (estimates) | 60.3 mW (estimate) | 60.3 mW | 67.5 mW |
| DRC, LVS, router markers | none | 0, pass, 6 | 0, pass, 6 | 0, pass, 4 | 0, pass, 4 | 0, pass, 4 |
| frozen against the layout before | ports, pins, pin order, outline, placement | pass against 2.0, 0 moved, 0 removed, 1,834 added | - | pass against 1.1, 0 moved, 153 removed as listed | pass against 1.0, 0 moved, 115 removed | - |
| equivalence of the final netlist | with the patched RTL | proved by the sign-off; the checker proves the routed netlist without its spares against synthesis | proved by the sign-off; the checker proves synthesis against the RTL and the routed netlist against synthesis | proved (sign-off and the equivalence checker) | proved | proved |
| timing views against the block | within 4 ps a port group | 2.6 ps at SS, 4.0 ps at FF (`make view-check-2.1`) | 2.6 ps at SS, 4.0 ps at FF (`make view-check-2.0`) | 3.1 ps at most (`make view-check`) | 3.1 ps | 3.1 ps |
| coverage | 90% lines and branches | 98.9% lines, 98.0% branches | 98.9% lines, 98.0% branches | 99.0% lines, 98.1% branches | 99.0%, 98.1% | 99.0%, 98.0% |
| mutants (sign-off draw) | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 18 of 20 | 29 of 30, 18 of 20 | 29 of 30, 18 of 20 |
| mutants of the new lines | every one killed or argued equivalent | no RTL change | 47 killed, 20 argued equivalent of 67 | 36 of 36 | 39 of 40, one equivalent | - |
| scan chains | every chain shifts | 16 chains, 1,536 bits, 0 wrong; 710 to 721 flops a chain on `clk` | 16 chains, 1,536 bits, 0 wrong | 16 chains, 1,536 bits, 0 wrong | same | same |
| four-state reset | no control output unknown after reset | 95 of 95 | 95 of 95 | 95 of 95 | 95 of 95 | 95 of 95 |
| release bars (`--release`) | nothing open | pass (within r7) | pass (r5) | pass (r4) | pass (on the build of r4) | pass (r1) |

## Status

Release 2.1 is **signed off** by the release run r7 (`runs/release.rst`):
`make signoff` on a clean checkout of 1da0719 took 170 minutes and gave
SIGNOFF PASS for `rmsc` (29 checks), `rmsc_eco1` (30), `rmsc_eco2` (30),
`rmsc_refs3` (29) and `rmsc_refs3_spares` (30, with the release bars). Every
own check passed on the five layouts, among them for `rmsc_refs3_spares` the
largest distance to a group (23.52 um), the group count, area and
utilization, fill changed only where a group went, every one of the 10,948
flops on a chain once, scan shift through all 16 chains, the trunk with 0
buffers after a gate, four-state reset, SLVT, grade derates, drop map, row
start-up and the two-step equivalence proof on a copy without the spares. The
routed DEFs of 1.0, 1.1, 1.2 and 2.0 kept their release sums, and that of 2.1
equals the one that run r6 built. On the same build, `make handoff-2.1` and
its view check passed. Release 2.0 was signed off by run r5 and release 1.2
of `rmsc` by run r4 in the same way. With the rate checks restored in the
benches of 1.2 and 2.0, the whole sign-offs of `rmsc_eco2`, `rmsc_refs3` and
`rmsc_refs3_spares` passed again on commit da1bd4f, with their own checks
(runs t8 to t10, `runs/rate.rst`).

Open for release 2.1:

- Hold at FF is met by 0.8 ps inside the block (4.6 ps in 2.0), on the write
  data of the third patch buffer, a path whose SRAM timing is an estimate.
  The spare stage's hold repair left 5.1 ps by its estimate before routing;
  the incremental route took most of it (`runs/spares.rst`).
- 72 groups and 1.79% of the standard-cell area, against the plan's about 60
  groups and about 1.5%, because 15 groups beside the tall macros are needed
  to bring every logic cell within 25 um of a group.
- The FF timing view of 2.1 differs from the block by 4.0 ps at one Bayer
  output (`bayer_data[23]` setup), at the 4 ps tolerance of the view check,
  as that of 2.0 did at `bayer_data[31]`.
- Only the sign-off of `rmsc_refs3_spares` runs with the release bars inside
  the release run; those of the other four configurations passed in runs r1,
  r4 and r5.

Open for release 2.0 and 2.1:

- The bench's twelve runs took 45 to 52 s on the gated RTL in the full
  sign-offs of 2.0 and 2.1 beside other runs, over the 40 s that the sign-off
  command advises for its gate-level and mutant runs, and 24 to 31 s in runs
  t3, t4, t9 and t10 (`tests/bench.rst`).
- The rate is checked on the workload case alone, with gap-free patches and
  prompt outputs, and the row start and the allowance's latency come from
  frames of 120 columns that `make row-start` writes and CI does not run.
- 20 mutants of the new lines of 2.0 are argued equivalent, not proved, and
  several arguments rest on the sequencer's order of units.
- Every layout has router markers, 4 in `rmsc` and 6 in `rmsc_refs3`: M4
  spacing in 0.032 um slots between stacked window banks, which the
  sign-off's DRC does not count. They cannot be mended without changing the
  released DEFs (`runs/markers.rst`).

Open and watched for both levels:

- Hold at FF is met by 4.6 ps inside `rmsc` and `rmsc_refs3` and 0.8 ps inside
  `rmsc_refs3_spares`. A top level that times the block flat may read a few
  ps less.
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
`rmsc_refs3` is now a goal of the locked limits (36,839 to 36,841 um2 of
die), which `signoff/rmsc_refs3.toml` and `signoff/rmsc_refs3_spares.toml`
include.

### Building each release

`make` builds release 1.0 into `build/pnr` and `build/final` as before, and
`make signoff-rmsc` signs it off with `signoff/rmsc.toml`; `make handoff-1.0`
gathers its hand-off into `build/handoff-1.0/`. `make eco1` and `make eco2`
build releases 1.1 and 1.2, `make signoff-eco1` and `make signoff-eco2` sign
them off, and `make handoff-1.1` and `make handoff` gather their hand-offs.
`make refs3` builds `rmsc_refs3` into `build/refs3`, `make signoff-refs3`
signs it off with `signoff/rmsc_refs3.toml` and runs its own checks, and
`make handoff-2.0` gathers its hand-off into `build/handoff-2.0/`.
`make spares` adds the spare groups of release 2.1 to the routed database of
2.0 in `build/spares`, `make signoff-spares` signs it off with
`signoff/rmsc_refs3_spares.toml`, frozen against the routed DEF of 2.0, and
runs its own checks, and `make handoff-2.1` gathers its hand-off with the
spare inventory into `build/handoff-2.1/`.
`make start-def` checks that the rebuilt DEFs of 1.0, 1.1 and 1.2 equal those
of their release runs (`runs/rebuild_1.0.txt`, `runs/rebuild_1.1.txt`,
`runs/rebuild_1.2.txt`), and `make refs3-def-check` and
`make spares-def-check` do the same for 2.0 and 2.1 (`runs/rebuild_2.0.txt`,
`runs/rebuild_2.1.txt`). To build exactly the files of a release, check out
its commit: 77825f1 for 1.0, 5ba6bd6 for 1.1, fca010a for 1.2, ca63cdb for
2.0, 1da0719 for 2.1.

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
synthesized netlist and of its placed DEF (`make refs3-ci`), and the spare
checks and the checksum check on a small generated layout, each passing it
and failing a damaged copy (`make spares-selftest-ci`), and the latency runs
of the 1.2 and 2.0 benches failing on the old rate figures and passing on the
documented ones (`make rate-selftest`). `.ci/run` runs three of these steps
side by side, in about 15 minutes.

| command | what it does |
|---|---|
| `make synth` | synthesizes `rtl/` at 909 ps into `build/synth/rmsc.v` |
| `make place` | floorplan, power grid, scan swap, placement and chain stitching into `build/pnr/` |
| `make cts route finish gds` | clock tree, routing, fill and GDS of release 1.0 |
| `make eco1`, `make eco2` | release 1.1 or 1.2: the patched copy, its synthesis, the ECO plan and the ECO stages into `build/eco1/` or `build/eco2/` (`eco/README.rst`) |
| `make refs3` | `rmsc_refs3`: the patched copy (`eco/release-2.0`), its synthesis and every layout stage with its own settings into `build/refs3/` |
| `make spares` | release 2.1: the spare groups on the routed database of 2.0, the incremental route, fill and GDS into `build/spares/` |
| `make signoff` | all five configurations, the `rmsc` chain and the `rmsc_refs3` chain side by side: the rebuilt DEFs of 1.0 to 2.0 (and of 2.1 after its release) against their release runs', each sign-off run, one at a time, and the project's own checks on each layout |
| `make handoff-2.1`, `make view-check-2.1` | the hand-off of release 2.1 with the spare inventory in `build/handoff-2.1/` and the check of its timing views |
| `make spares-image` | redraws `doc/layout_refs3_spares.png`, the routed 2.1 layout with its spare groups framed |
| `make handoff-2.0`, `make view-check-2.0` | the hand-off of `rmsc_refs3` in `build/handoff-2.0/` and the check of its timing views |
| `make refs3-ungated-power` | the workload power of the same RTL without gating, on the outline and flow of `rmsc_refs3` |
| `make handoff` | the hand-off folder `build/handoff/` of release 1.2 (`doc/handoff.rst`), after `make signoff` |
| `make view-check` | the timing views of the hand-off against the routed block at SS and FF |
| `make eco2-ir-centre` | power and IR drop of release 1.2 fed at each pad's centre |
| `make eco2-image` | redraws `doc/layout.png` from the routed DEF of release 1.2 |
| `make rate-selftest` | the latency runs of the 1.2 and 2.0 benches on the old and the documented rate figures |
| `make row-start` | the row start and the allowance's patch latency on frames of 120 block columns, at both reference counts |

You need the installed sign-off command `signoff`, which is the project's
sign-off, the tools named in `tools/README.rst` (which holds every
tool-specific command), OpenROAD, KLayout, Verilator and Python 3. `build/`
holds every product, and each stage reruns only when the content of its
inputs changes. From an empty `build/`, `make signoff` took 170 minutes for
the five configurations in run r7 (208 minutes for four in r5, one after the
other), with one sign-off run at a time; the largest peaked at 24.2 GB. Of that, `rmsc_refs3`
takes about 15 minutes of layout, 40 of sign-off and checks and 30 for the
mutants of its new lines (`make refs3-mutants`: 47 of 67 killed and 20
equivalent, in 29 minutes on eight jobs).

## Documents

| file | contents |
|---|---|
| `doc/spec.rst` | the specification: function, arithmetic, memories, clocks, resets, floorplan, power grid, routed cells, and the three-reference level |
| `doc/interface.rst` | ports, registers (FRAME_CYCLES from release 1.1, 32 bits from 1.2) and the outcome where requests meet |
| `doc/units.rst` | each RTL unit's signals |
| `doc/design_review.rst` | review findings, fixes and the tests that cover them, E1 to E8 for release 1.1, F1 to F8 for release 1.2, D1 to D3 and R3-1 to R3-3 for release 2.0, S1 to S5 for release 2.1 |
| `doc/integration.rst` | notes for the SoC team: pins, clocks, hold at the ports, resets, DMA, bump array and IR, power, scan, views |
| `doc/handoff.rst` | the hand-off items and the make command of each |
| `eco/README.rst` | the patches and the ECO stage of releases 1.1 and 1.2, the patches of release 2.0, and the procedure for taking the spares of 2.1 into use |
| `tests/bench.rst` | the testbench runs, the checks of releases 1.1, 1.2 and 2.0 and what each covers |
| `runs/` | the run table (`runs.csv`) and the records of decisive runs, `eco1.rst`, `eco2.rst`, `release.rst`, `refs3.rst`, `spares.rst`, `markers.rst` and `rate.rst` last |
| `signoff/` | the sign-off configurations of the five configurations, the locked limits and the open items |
