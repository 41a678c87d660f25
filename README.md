# jilin-bsp

jilin-bsp is the CABAC bitstream coprocessor of a video decoder SoC, built in
ASAP7 at 850 MHz. Each lane decodes one H.265 or H.266 substream (a tile or a
wavefront row) under the control of the SoC's RV32 control core: one
context-coded bin every two cycles or up to four bypass bins a cycle. The
block has six lanes (its ports carry eight), and eight SRAM macros hold the
lanes' context variables and the bitstream rings. It is one flat level,
`jilin_bsp`, of about 90,000 standard cells, with two ECO revisions on its
routed database: eco1 (bypass alignment) and eco2 (DMA write priority).

![Placement by lane](runs/lanes.png)

Lanes 0 to 5 are green, yellow, cyan, magenta, red and dark green, the shared
units purple and the SRAMs blue (global-route database).

The plan and specification are in `doc/specification.rst`, the ports,
operations and registers in `doc/interface.rst`, the revisions in
`doc/eco1.rst` and `doc/eco2.rst`, the reviews in `doc/design_review.rst` and
the hand-off views in `doc/integration.rst`. Runs and their records are in
`runs/`.

## Status

Release 1.2 is the base, eco1 and eco2 laid out from the mended lane
decoder: the stage inputs of commit 83927f7, run from an empty `build/` at
commit eee7979 (`runs/stopped-decoder.rst`). Each of the three passes the sign-off command with `--record` and under
the release bars, and every own check; their views have the same pin order
and LEF pins, so release 1.2 stands for the base, eco1 and eco2 and
replaces release 1.0.

Release 1.3 is the eight-lane derivative `jilin_bsp8` and its revisions
`jilin_bsp8_eco1` and `jilin_bsp8_eco2` laid out from the mended decoder:
the derivative from an empty `build/bsp8/` at commit 032f9f0, the revisions'
ECO stages on its `final.odb` at commit 2d32406 (`runs/stopped-decoder.rst`).
All three pass the sign-off command with `--record` and under the release
bars, and their views have the same pin order and LEF pins. Every own check
passes except the derivative's floorplan check (44.0% utilization on its
placed database against the band of 46 +/- 2 points), a listed miss: the
outline is fixed at RTL freeze and the band is not changed, so release 1.3
is declared with that miss written down (Known weaknesses). It replaces
release 1.1.

The decoder was mended at commit 60c67c9: a terminate bin of 1 on a decoder
that is already stopped keeps its range, so every later `TERM` returns 1 and
the first bin of a later run is the one that the interface defines, however
many `TERM` came after the stop. The bench's `stopped` case fails on the old
decoder and passes on the mended one at six and eight lanes.

- base: `final.odb` has the SHA-256 deafbfd9...a92a, the same byte for byte
  as the first layout of 83927f7. SIGNOFF PASS with `--record` (28 passed)
  and under the release bars (29 passed); every own check passes, with
  setup +16.0 ps at SS, hold +4.5 ps at FF, skew 64.7 ps at SS and 73.6 ps
  at FF after the skew trim (the tree alone gave 84.4 ps at SS), IR drop
  2.82%.
- eco1: 150 instances on the base database (141 from the edit, 9 hold
  buffers), none moved, 288 nets routed again. SIGNOFF PASS with
  `--record` (29 passed) and under the release bars (30 passed); every
  own check passes, with setup +16.0 ps at SS, hold +2.9 ps at FF (the scan
  path from the new `bypass_align` register), skew 64.6 ps at SS and
  73.6 ps at FF.
- eco2: 32 instances (28 from the edit, 4 hold buffers), none moved, 61
  nets routed again; `final.odb` equal byte for byte to that of the first
  ECO stage on 83927f7's base.
  SIGNOFF PASS with `--record` (29 passed) and under the release bars
  (30 passed); every own check passes, with setup +16.0 ps at SS, hold
  +4.4 ps at FF, skew 65.2 ps at SS and 73.9 ps at FF, refill wait
  2 cycles.
- jilin_bsp8: laid out from the mended decoder from an empty `build/bsp8/`
  at commit 032f9f0 (`make bsp8-final`, 5:06, `runs/stopped-decoder.rst`).
  The flow reads setup +16.1 ps at SS, hold +15.8 ps at SS and +8.9 ps at
  FF, no slew, capacitance or fanout miss and no route violation; the
  setup stage cloned 30 drivers and swapped no cell. `final.odb` has the
  SHA-256 7f560813...6162, recorded in `runs/bsp8/release-1.3.sha256` as
  the start of its revisions. SIGNOFF PASS with `--record` (28 passed):
  setup +16.1 ps at SS, hold +8.9 ps at FF, IR drop 2.70% on VSS and 2.69%
  on VDD. Own checks: skew 53.4 ps at SS and 41.9 ps at FF, SLVT 4.6%,
  outline, lane locality 75.8%, idle power 8.7%, RTL and netlist
  four-state checks and scan shift 16 of 16 pass; the floorplan check
  FAILS, reading 44.0% utilization on the placed database against its band
  of 46 +/- 2 points (45.9% at sign-off). Views written; their port sides
  and LEF pin directions equal the base's (`make bsp8-views-compare`).
  Release bars (`make bsp8-release`): SIGNOFF PASS, 29 passed.
- jilin_bsp8_eco1: 191 instances on the mended derivative's database (177
  from the edit, 17 of them from its repair, and 14 hold buffers), none
  moved, 366 nets routed again. SIGNOFF PASS with `--record` (29 passed)
  and under the release bars (30 passed); every own check of its rules
  passes (the floorplan check does not run on a revision), with
  setup +16.0 ps at SS, hold +7.7 ps at FF, skew 53.2 ps at SS and 41.6 ps
  at FF, IR drop 2.70% on VSS and 2.69% on VDD.
- jilin_bsp8_eco2: 32 instances (30 from the edit, 1 from setup repair, 1
  hold buffer), none moved, 63 nets routed again. SIGNOFF PASS with
  `--record` (29 passed) and under the release bars (30 passed); every own
  check of its rules passes, with setup +16.1 ps at SS, hold +7.8 ps at FF, skew 53.4 ps
  at SS and 41.8 ps at FF, IR drop 2.70%/2.69%, refill wait 3 cycles and
  DMA write wait 4 cycles at four lanes a bank.

Release 1.0 (the base, eco1 and eco2, commit 9c21a20, `runs/release.rst`)
and release 1.1 (`jilin_bsp8`, below) hold the stopped-decoder fault and
keep their figures in their run records.

Release 1.1 was the eight-lane derivative `jilin_bsp8` (same RTL at
`LANES = 8`, ten SRAMs, its own outline of 256.608 by 160.38 um), whose
layout comes from commit 32e226b: SIGNOFF PASS with `--record` (setup
+10.4 ps at SS, hold +7.4 ps at FF, IR 2.71%) and under the release bars,
every own script passing, idle power at 7.6% of the workload's included
(`runs/bsp8.rst`). A rebuild from an empty build folder at f889a12 gave the
same `final.odb` byte for byte.

The derivative's revisions `jilin_bsp8_eco1` (bypass alignment, `ID`
0x4253_3802) and `jilin_bsp8_eco2` (DMA write priority, `ID` 0x4253_3803)
were judged at placement on release 1.1's `final.odb` (`runs/bsp8-eco.rst`),
and their sources, eight-lane cases and bench pass sign-off's lock, design,
bench, coverage and mutant checks with the mended decoder. Their ECO stages
start only from the database recorded in `runs/bsp8/release-1.3.sha256`, the
mended derivative's `final.odb`, and ran there for release 1.3;
`runs/bsp8/release-1.1.sha256` records release 1.1's, on which they were
judged, and the stage rules of commit 032f9f0 check against it.

![Derivative placement by lane](runs/bsp8/lanes.png)

The derivative at global route: lanes 0 to 3 in the west half, 4 to 7 in the
east half in the same colours, two tiles a column, context banks at the north
and south edges, stream banks at the centre (`runs/bsp8/congestion.png` has
its congestion map).

## Targets and measured results

Figures of release 1.2 are from its run at commit eee7979 from an empty
`build/` (`runs/stopped-decoder.rst`, `runs/signoff.csv`), those of
release 1.3 from the derivative's layout and sign-off at 032f9f0 and its
revisions' ECO stages, sign-off and release runs at 2d32406
(`runs/stopped-decoder.rst`; release 1.1's are in `runs/bsp8.rst`, the
revisions' first sessions on release 1.1's database in
`runs/bsp8-eco.rst`). Release 1.0's figures are in
`runs/release.rst`; it and release 1.1 hold the stopped-decoder fault. The
SRAMs have typical-only timing views, derated by 10%, so every figure that
rests on them is an estimate. Setup is the worst functional path and hold the
worst of both modes.

| Target | Specification | Base, release 1.2 | eco1, release 1.2 | eco2, release 1.2 | jilin_bsp8, release 1.3 (layout of 032f9f0) | jilin_bsp8_eco1, release 1.3 (2d32406) | jilin_bsp8_eco2, release 1.3 (2d32406) |
|---|---|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS, release bars | PASS: --record 28 passed, release bars 29 passed (eee7979) | PASS: --record 29 passed, release bars 30 passed (eee7979) | PASS: --record 29 passed, release bars 30 passed (eee7979) | PASS: --record 28 passed, release bars 29 passed (032f9f0 layout); own floorplan check fails | PASS: --record 29 passed, release bars 30 passed | PASS: --record 29 passed, release bars 30 passed |
| Setup slack | 1,176 ps at SS, 5% OCV, 35 ps uncertainty | +16.0 SS, +164.7 TT, +233.7 FF ps | +16.0 SS, +163.7 TT, +233.2 FF ps | +16.0 SS, +163.7 TT, +233.0 FF ps | +16.1 SS, +177.5 TT, +234.1 FF ps | +16.0 SS, +176.7 TT, +233.3 FF ps | +16.1 SS, +177.4 TT, +235.7 FF ps |
| Hold slack | 8 ps uncertainty | +14.4 SS, +13.0 TT, +4.5 FF ps | +14.4 SS, +12.7 TT, +2.9 FF ps | +15.0 SS, +12.8 TT, +4.4 FF ps | +15.8 SS, +11.2 TT, +8.9 FF ps | +14.4 SS, +9.9 TT, +7.7 FF ps | +14.5 SS, +9.9 TT, +7.8 FF ps |
| Skew | within 80 ps, both clocks | 64.7 SS, 73.6 FF ps (own check, after the skew trim); SRAM pins -16.2 to +30.1 ps (SS), -25.9 to +32.8 ps (FF) from the mean | 64.6 SS, 73.6 FF ps (own check) | 65.2 SS, 73.9 FF ps (own check) | 53.4 SS, 41.9 FF ps (own check); SRAM pins -1.9 to +20.7 ps (SS), -13.4 to +25.7 ps (FF) from the mean | 53.2 SS, 41.6 FF ps (own check) | 53.4 SS, 41.8 FF ps (own check) |
| Port budgets | 470, 640, 530 and 1,180 ps | sdc, constrained, clocks, exceptions pass | sdc, constrained, clocks, exceptions pass | sdc, constrained, clocks, exceptions pass | sdc, constrained, clocks, exceptions pass | sdc, constrained, clocks, exceptions pass | sdc, constrained, clocks, exceptions pass |
| Outline | 226.8 x 141.75 um, fixed at freeze | 226.8 x 141.75 um, 32,149 um2 (outline check passes) | same (frozen; frozen check passes) | same (frozen; frozen check passes) | 256.608 x 160.38 um, 41,155 um2; floorplan check FAILS: 44.0% utilization on the placed database (band 44.0 to 48.0), 45.9% at sign-off | same (frozen; frozen and outline checks pass; no placement of its own, floorplan check not run) | same (frozen; frozen and outline checks pass; no placement of its own, floorplan check not run) |
| Static IR drop | within 3% per rail | 2.82% VSS, 2.14% VDD | 2.82% VSS, 2.14% VDD | 2.82% VSS, 2.14% VDD | 2.70% VSS, 2.69% VDD | 2.70% VSS, 2.69% VDD | 2.70% VSS, 2.69% VDD |
| Slew, capacitance | Liberty limits at SS, TT, FF | every item passes | every item passes | every item passes | every item passes | every item passes | every item passes |
| DRC, LVS | no class beyond a stock block's | pass (drc 0 beyond stock on 69 windows, lvs 7 of 7) | pass (drc 0 beyond stock on 69 windows, lvs 7 of 7) | pass (drc 0 beyond stock on 69 windows, lvs 7 of 7) | pass (drc 0 beyond stock on 89 of 442 windows, lvs 7 of 7) | pass (drc 0 beyond stock on 89 of 442 windows, lvs 7 of 7) | pass (drc 0 beyond stock on 89 of 442 windows, lvs 7 of 7) |
| SLVT share | at most 32% | 4.7% of 88,519 cells | 4.7% of 88,669 cells | 4.7% of 88,551 cells | 4.6% of 113,080 cells | 4.6% of 113,271 cells | 4.6% of 113,112 cells |
| Idle power | within 15% of workload | 10.3% at SS, extracted parasitics | 10.3% at SS, extracted parasitics | 10.3% at SS, extracted parasitics | 8.7% at SS, extracted parasitics | 8.7% at SS, extracted parasitics | 8.7% at SS, extracted parasitics |
| Context-coded bin rate | at least 80% of peak | 86.8% over 32,513 cycles | 86.8% over 32,513 cycles | 86.8% over 32,513 cycles | 84.6% over 33,423 cycles, over 4 bins a cycle | 84.6% over 33,423 cycles | 84.6% over 33,423 cycles |
| Coverage, mutants | 90%; 85% of 30, 70% of 20 | 100%/100%; 29/30, 20/20 | 100%/100%; 29/30, 20/20 | 100%/100%; 29/30, 20/20 | 100%/100%; 29/30, 19/20 | 100%/100%; 29/30, 20/20 | 100%/100%; 29/30, 20/20 |
| Scan shift | every chain | 16 of 16 | 16 of 16 | 16 of 16 | 16 of 16 | 16 of 16 | 16 of 16 |
| Four-state reset | no unknown control output | RTL and netlist pass | RTL and netlist pass | RTL and netlist pass | RTL and netlist pass | RTL and netlist pass | RTL and netlist pass |
| ECO instances | at most 400 |  | 150 (141 edit, 9 hold; none moved) | 32 (28 edit, 4 hold; none moved) |  | 191 (177 edit, 14 hold; none moved) | 32 (30 edit, 1 setup repair, 1 hold; none moved) |
| Longest refill wait | 2 cycles (eco2) |  |  | 2 cycles (workload and write priority test) |  |  | 3 cycles at four lanes a bank (limit 3): workload, write priority and four-start tests (own check on the release 1.3 sources) |
| Longest DMA write wait | measured (derivative) | not run |  | 4 cycles (workload and write priority test) | 8 cycles workload, 184 cycles four-start test (sign-off bench) | 8 cycles workload, 184 cycles four-start test (sign-off bench) | 4 cycles on the workload, write priority and four-start tests |
| Cells | about 50,000 planned | 87,875 synthesized, 88,519 placed | 89,016 synthesized | 87,822 synthesized | 113,292 synthesized, 113,080 placed; 228,000 planned | 114,541 synthesized, 113,271 placed | 113,182 synthesized, 113,112 placed |

Views of each revision are written by `make views` (GDS, LEF, Liberty for SS,
TT and FF, both netlists, SPEF per corner, SDC per mode, pin order). The pin
order and the LEF pins of the three are equal (`scripts/compare_pins.tcl`,
release 1.2 run: 549 rows of pin order and 509 LEF pins in each), and so
are those of `jilin_bsp8` and its two revisions (`make
bsp8-eco-views-compare`, release 1.3 run: 555 rows of pin order and 509 LEF
pins in each).

## Known weaknesses

- Release 1.0 (the base, eco1 and eco2) and release 1.1 (`jilin_bsp8`)
  hold the stopped-decoder fault that commit 60c67c9 mends; releases 1.2
  and 1.3 replace them.
- jilin_bsp8 (release 1.3): the floorplan check fails, reading 44.0%
  utilization on the placed database against its band of 46 +/- 2 points.
  The outline was fixed from the first eight-lane synthesis, and the mended
  netlist has 1,304 fewer cells (`runs/stopped-decoder.rst`). The outline
  stays frozen and the band unchanged; release 1.3 carries the miss. The
  revisions have no placement of their own, so the check does not run on
  them.
- The tree alone leaves the base 84.4 ps of skew at SS, over the
  specification's 80; the skew trim after the closure brings it to 64.7 ps
  at SS and 73.6 ps at FF, which leaves 6.4 ps at FF (`runs/stopped-decoder.rst`).
- The cell count is 1.8 times the plan's estimate, mainly from the lanes.
- About 40% of a lane's cells lie in its own tile (`make lanes`); regions that
  held them there cost wire length and setup (`runs/lane-locality.rst`).
- The block takes 2.82% of the 3% IR budget on VSS, which leaves the top
  0.18%.
- Setup at SS is +16.0 ps inside lane 1's decoder (held context to the
  context window), and hold at FF +4.5 ps at stream bank 1's SRAM write data,
  on typical-only SRAM views.
- eco1's hold at FF is +2.9 ps, on the scan path from its new
  `bypass_align` register to the next flop of its chain. The ECO's hold
  repair gave its touched endpoints 10 ps on the parasitics before the
  route, and the routed wires took at least 7 ps of it.
- `scan_out` has no defined value in functional mode in the layout.
- The flow's two-corner sessions give `lite_clk` the wrong latency; the
  closure repairs one corner a session on extracted parasitics.
- Three mutants of the seed-7 draw change no port and cannot be caught.
- One mutant of the sign-off draw (bit 0 of the range that a terminate bin
  of 1 keeps, stuck at 0) changes only bins that the interface leaves
  undefined after a stop, so no bench run can catch it.
- Results of one lane leave the packer at most every other cycle, which
  halves back-to-back RAW and bypass runs to one lane.
- eco1's per-run exemption (`NOALIGN`) awaits the customer's profile
  commitment.
- eco1's `PROFILE` is cleared by a core reset as well as by the AXI4-Lite
  reset, so software writes it again after either (design review E8).
- Two make invocations started at the same moment over one `build/` race on
  the stage stamps (`runs/release.rst`); start them apart or use one `make -j`.
- DRC is sampled by the sign-off command on 69 of the die's 345 windows.
- Releases 1.0 and 1.2 were built as separate make targets
  (`runs/release.rst`, `runs/stopped-decoder.rst`), not as one
  `make signoff` invocation over the whole build; the targets and their
  inputs are the same.
- Memory: an ECO route takes about 30 GB and a sign-off run up to about
  15 GB, so on a 47 GB machine a route fits beside one sign-off run only, and
  three sign-off runs at once were killed (`runs/release.rst`). An eco1
  route beside a sign-off run and a views run was killed, and a sign-off run
  of eco2 beside eco1's route, whose process had a raised OOM score
  (`runs/stopped-decoder.rst`).
- The floorplan check traces chains only on the placed database.
- jilin_bsp8: the base's closure leaves it 0.9 ps from a setup miss at SS
  (22.9 ps short on release 1.1's netlist), so the derivative has an own
  stage after the closure (`bsp8/setup.tcl`) that clones the drivers of the
  slowest nets (30), routes every net a second time (about an hour at 36 GB,
  alone on the machine) and swaps cells to a faster flavour where setup
  needs it (none in the mended layout). It also carries the base's 60 ps
  range update margin for eco1, which it does not need.
- jilin_bsp8 (release 1.3): built once, by `make bsp8-final` from an empty
  `build/bsp8/` at 032f9f0; no second build has confirmed its `final.odb`,
  nor the revisions' `final.odb` files.
- The derivative's setup stage repeats the closure's retry of pins without
  access, because the base's closure script must keep its content.
- jilin_bsp8: the idle-power check takes the bench's real-valued variables
  out of its dumps, since OpenSTA's VCD reader stops on them. The base's
  idle power was not measured again with that script.
- jilin_bsp8: a `LANE_START` that makes four lanes of a bank drop the rest of
  their substreams holds DMA writes to that bank for the whole drop (184
  cycles in the four-start test), because the derivative keeps the base's
  arbitration (design review D11).
- jilin_bsp8: twelve scan chains of 778 flops and four of 592 or 593.
- The second test of a shared bench run (`+then=`) runs without the first
  test's gaps, back-pressure and case; only the seed is shared.
- jilin_bsp8_eco1: no mutant of the sign-off draw falls in the new eco1
  logic; hand-made faults in a scratch copy (alignment tied off in lanes 6
  and 7, `NOALIGN` inverted, `PROFILE` kept through either reset, the old
  `ID`) are caught by the bench.
- jilin_bsp8 revisions: placement estimates read the sequencer's next-code
  paths about 200 ps worse than extraction on release 1.1 (lane 2: +259.5
  against +458.2 ps), so the derivative's size session may have sized eco1's
  new cells more than the routed paths need.
- The eight-lane bench reads each case twice (from `tests/cases` and then
  from `tests/cases8`), because the ECO patches fix the lines that build the
  case path, so every eight-lane case shares a name with a six-lane one.

## Use

Required tools, all on the `chip` machine image: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD,
Yosys with `read_slang`, Verilator 5, Icarus Verilog 13, KLayout and
Python 3.11. `make images` also needs Debian's `xvfb` and ImageMagick.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-check, four-state reset check, sign-off's lock, design, bench, coverage and mutants, the derivative's and its revisions' lock, design and bench, the flow through global placement, the early sign-off run and the floorplan check |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route` | flow stages, each saving its database under `build/flow/` |
| `make closure` | threshold swap, slew and hold repair after routing, one corner a session |
| `make trim` | skew trim of the closed database: clock buffers and gates step one threshold flavour on extracted parasitics at SS, nothing moves |
| `make final` | fill, final report and GDS from the trimmed database |
| `make signoff` | the whole sign-off command on the base and both revisions (figures into `runs/signoff.csv`) and every own check, after `make final`, `make eco1` and `make eco2` |
| `make skew`, `vt`, `outline`, `lanes`, `idle-power`, `scan-sim`, `xcheck-netlist`, `eco2-refill-wait` | own checks of targets that sign-off does not measure |
| `make views` | hand-off views under `build/views/` and of each revision, and the pin comparison |
| `make release` | the release bars (`signoff run --release`) on the base and both revisions, after `make signoff` |
| `make eco1`, `make eco2` | the ECO stage of a revision on the base database |
| `make xcheck` | four-state reset check of the RTL in Icarus |
| `make selftest` | the reference model's encoder round trip and vector check |
| `make bsp8-synth` ... `bsp8-closure`, `bsp8-setup`, `bsp8-final` | the derivative's flow stages under `build/bsp8/flow/`, from the sources that `make bsp8-source` patches into `build/bsp8/src/`; `bsp8-setup` is its own slew and setup repair after the base's closure |
| `make bsp8-signoff`, `bsp8-release`, `bsp8-views` | the derivative's sign-off with every own check, its release bars and its views (macro `jilin_bsp8`) |
| `make bsp8-skew`, `-lanes`, `-idle-power`, `-scan-sim`, `-xcheck`, `-xcheck-netlist`, `-floorplan-check`, `-images` | the derivative's own checks |
| `make cases8`, `make selftest8` | the eight-lane cases in `tests/cases8/` and their self-check |
| `make bsp8-eco1`, `make bsp8-eco2` | the revisions of the derivative: sources patched into `build/bsp8/ecoN/src/`, synthesis, the ECO stage on the mended derivative's `final.odb` (stopped on any other start, `runs/bsp8/release-1.3.sha256`), finish and GDS |
| `make bsp8-eco1-signoff`, `bsp8-eco2-signoff`, `-release`, `-views`, `bsp8-eco-views-compare` | sign-off of a revision with every own check, its release bars, its views (macro `jilin_bsp8`) and the pin comparison with the derivative's views |
| `make bsp8-eco1-cases`, `bsp8-eco2-cases`, `bsp8-eco2-refill-wait` | a revision's eight-lane cases (written into its `tests.patch`) and eco2's refill-wait check at four lanes a bank |

`build/` may be a link to a cache folder. Nothing under it is committed.

`make -j N` runs independent targets side by side (for example the base and
the derivative, or the own checks of `make signoff`), while every ORFS call
runs serially (`-j1`), since the ORFS rules race under a job server. The flow
stages of one design still follow one another. Thread counts come from
`NUM_CORES` and `ECO_THREADS`, not from `-j`. `make -j2 bsp8-grt` from an
empty `build/` ran through, and `make -j2 bsp8-final` over it passed the
detailed route and the closure (`runs/bsp8.rst`).
