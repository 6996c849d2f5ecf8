# Flagfish-SACK

Flagfish-SACK is the selective-acknowledgment scoreboard of one 400GbE
analyzer port. It takes one receive range per cycle from the packet parser,
keeps a 1,024-segment receive window for each of 128 connections in 16 bitmap
memories, and returns for every range one ACK with the cumulative
acknowledgment and up to four SACK blocks (RFC 2018). It is one flat level,
`sack`, in ASAP7, with 21 `fakeregfile_128x64` macros. The base revision is
sold in two speed grades of one die, 850 MHz and 1 GHz (interface
specification, section 8); the D-SACK and limit revisions are 850 MHz parts.
The derivative `sack_768` keeps a 768-segment window in 12 bitmap banks, with
17 macros on its own outline, from the same RTL (`SACK_BANKS=12`).

<img src="doc/images/routed.png" width="300" alt="Routed layout: signal and clock wiring over the I/O and control band in the west, the context column and four bitmap bank columns">

The picture is the routed base revision of run R19, release 1.4, made by
`make layout-image` and reduced with ImageMagick, with the supply grid and
fill hidden. Runs R20, R21 and R22 rebuilt the same layout for releases 1.5
to 1.7. The register port
pins are on the north edge, the scan pins on the south edge and the range and
ACK pins on the west edge.

<img src="doc/images/routed_768.png" width="276" alt="Routed 768-segment part: the band in the west, the context column, and four bitmap bank columns of three with context 4 on the first">

The second picture is the routed 768-segment part of run R22, release 1.7
(`make layout-image-768`, reduced the same way), drawn at the same scale as
the base.

<img src="doc/images/spares.png" width="300" alt="Base revision of release 1.2: cells and macros without wiring, the 42 spare modules cyan, the 62 spare flops magenta and the D-SACK spares yellow">
<img src="doc/images/limit3_eco.png" width="300" alt="Limit revision of release 1.2: the 24 spares that the metal-only change uses marked red and its 52 changed nets cyan, in the west band">

The last two pictures are of release 1.2 (run R17): the base's spare
cells (`make spare-image`), 42 modules of small gates (cyan), 62 spare flops
on the clock branches (magenta) and the D-SACK revision's spares (yellow),
and the limit revision (`make limit3-image`) with the 24 spares that its
metal-only change wires up (red) and the nets that it changes (cyan). The
D-SACK revision's picture is `doc/images/dsack_eco.png`.

## Status

Release 1.7 is made from run R22 (section Release 1.7). It changes no RTL,
testbench, constraint or floorplan. It removes every absolute path of the
machine from the netlists, views and databases, and makes the flow repeat:
every repair and parasitic estimate now runs on one thread, since the
768-segment part's global-route stage at eight threads had given two
results from one database in separate runs (record R22, section 1). All
five configurations are **signed off** (`--release`, SIGNOFF PASS): the
base revision at 850 MHz and 1 GHz, the D-SACK and limit revisions at
850 MHz, and the 768-segment part at 850 MHz. A development build in a
checkout of another path length gave the same hand-off files as the release
build (record R22, section 7). `signoff/pending` is empty.

Release 1.6 was made from run R21 (section Release 1.6). It added the
768-segment part `sack_768`, signed off at 850 MHz
(`signoff/sack_768.toml`) on its own outline, beside the base revision at
both speed grades and the D-SACK and limit revisions, whose layouts are
those of release 1.5. The records are `runs/R21_release.rst` for the
build, `runs/R21a_sack_768_layout.rst` for the part's floorplan and first
layout and `runs/T05_derivative_verification.rst` for its verification.

Release 1.5 was made from run R20 (section Release 1.5). The base revision is
**signed off at both speed grades**, 850 MHz (`signoff/sack.toml`) and
1 GHz (`signoff/sack_1ghz.toml`), on one final database, and the D-SACK and
limit revisions are **signed off at 850 MHz** on their own databases built on
that base. R20 built every result from the release commit 5587d4e in one
make from an empty build folder; every own check passed, both makes ended
with exit status 0, and the layout and its figures equal those of release
1.4. The records are `runs/R20_release.rst` for the build and
`runs/T04_mutant_census.rst` for the verification. R21 rebuilt those three
layouts for release 1.6 and gave the same DEF, SPEF and figures again.

Release 1.4 recovers power and area on the same two grades.

* Each bitmap bank is written only where its clear decision is set or it
  holds a mask word of the range, in place of on every range: 2.46 writes per
  range in place of 16 on the workload, and 118.96 mW in place of 154.2 mW at
  850 MHz (140.14 mW in place of 181.6 mW at 1 GHz). The change is proved by a
  Yosys SAT miter and keeps every port trace (design plan, section 15.2).
* The list ageing compares the late edge with the acknowledgment and the new
  block in parallel, in place of a subtraction followed by compares, proved
  equal to release 1.3's (section 15.4); the 1 GHz grade rested on it.
* The clock trees are built of BUFx12f, one tie of each value serves each
  register file, and the scan enable leaves are BUFx2: 5,222.6 um2 of cells
  in place of 5,500.4, and 54.08 % utilisation in place of 55.25 %
  (section 15.3).
* The utilisation check counts its 7 points from the specification's 48 %
  again (at most 55.0 %), as in release 1.2, and all three revisions lie
  within it (D-SACK 54.27 %).
* The shift constraints bound the crossings by one core cycle at the grade's
  period, as the functional ones do. CI now runs the proofs (`make proofs`).
* The RTL freeze moves to commit b18eefc.

## The 768-segment part

`sack_768` is the base function with a 768-segment window, the low end that
the specification accepts (interface specification, section 4.6). It has the
base's ports, clocks (`clk`, `reg_clk`), modes (`func`, `shift`), register
map, latency of 8 cycles and pin edges, and no D-SACK, limit or 1 GHz
variant. Its design file `design_768.json` sets `SACK_BANKS=12`, and its
sign-off configuration is `signoff/sack_768.toml` with the specification's
limits `signoff/sack_768.limits.toml`.

* **Bank map.** 2^26 words do not divide by 12, so a word's bank is not its
  index mod 12. Each connection keeps the bank offset of its retire point in
  context 0, advanced mod 12 with the window and set to 0 by an
  INITIALISE, and each source of the window in the merge stage decodes the
  banks from its own retire point and offset (design plan, section 13). The
  12-bank units are `rtl/sack_offset_window.sv`, `sack_offset_ack_search.sv`
  and `sack_offset_run_search.sv`; every other unit is shared.
* **Base unchanged.** At 16 banks every new line lies in an
  `ifdef SACK_BANKS` block. The base's synthesised netlist equals R20's line
  for line, once attributes and the checkout path are left out, the proof
  `depth16` shows the flattened RTL equal to release 1.5's, and
  `make trace-depth16` gives 0 differing lines over the workload and the
  same-connection burst (record T05, section 1). The revision patches rebase
  with line numbers and one context line changed.
* **Verification.** The model and the testbench take the depth from the same
  define. Every base run prints at 16 banks what it printed before, and the
  part adds the run `depth` (design review R14 at every bank offset across
  the 2^26 word wrap, a far jump, the top edge, bursts across the wrap).
  Coverage is 670 of 670 lines and 231 of 231 branches. CI's mutant draw
  catches 28 of 30 and 20 of 20, seed 31 29 and 20, seed 32 29 and 19, and
  every survivor of the three has a test or a proof; seeds 51 and 52 first
  gave 28 and 20, and 25 and 19 (below the bar of 26), and drawn again on
  7b70a3a after the new tests and proofs, 28 and 20 each (record T05).
* **Floorplan.** The specification's die cap of 18,560 um2 binds: the core is
  107.622 x 161.460 um (die 18,557.7 um2). A column of five context memories
  does not fit, so the 12 banks stand in four columns of three and context 4
  stands on the first bank column (design plan, section 13.3). Design review
  section 5 lists the five findings on the plan and their fixes.
* **Layout (R22, release 1.7).** Setup +37.0 ps at SS, hold +7.7 ps at FF
  in func and +5.8 ps in shift, no overflow and no router violation, 34,512
  placed cells, utilisation 53.68 %, static drop 1.23 % at TT, all own
  checks passed, and sign-off with `--release`: SIGNOFF PASS, 29 passed,
  with DRC, LVS, equivalence, gate simulation, coverage and mutants (record
  R22, sections 6 and 8). Its wiring is that of its first layout R21a; the
  release 1.6 build R21 had routed two nets otherwise in a run that did not
  repeat (+40.8 ps, record R22, section 1). The part's views are built by
  `make views-768`, and its integration notes are section 12 of
  `doc/integration.rst`.
* **CI.** `make test` adds the part's bench, coverage and mutants
  (`make function-768`) and its placement check (`make ci-place-768`, in the
  background from the start). `.ci/run` on a clean clone with an empty HOME
  passed all 9 steps at dcfb423 in 19 min 10 s, with a build of the part
  beside it, at e5f2c45, alone, in 17 min 18 s, and at 6863c11 (release
  1.6, with the proof `window_near`) in 13 min 25 s, with a detailed
  routing run of the part beside it. At 9078fa5, whose CI files are those
  of release 1.7, it passed all 10 steps (with the path check) in 18 min
  31 s, with the development build of record R22 beside it, and at
  1b0717c, alone, in 17 min 31 s.

## Release 1.7

Release 1.7 is commit 7d22628 with the build of run R22, made from a64da93,
from which it differs only in the part's recorded figures. It changes no
RTL, testbench, constraint, floorplan or limit, and rebuilds every layout.

* **Cause.** Two builds of the part whose checkout paths differ in length
  gave the same databases and guides, with the old names and with names free
  of the path. R21's own clock tree database, run through global routing a
  second time at eight threads, gave the other builds' guides, not its own.
  The cause of R21's different routing is therefore a difference between runs
  of OpenROAD at eight threads, which first shows inside `repair_timing`, and
  not the checkout path (record R22, section 1).
* **Fix.** Every `repair_design`, `repair_timing` and
  `estimate_parasitics` runs on one thread (`flow/scripts/load.tcl`).
  Yosys reads the RTL by its path from the project root
  (`flow/scripts/yosys.sh`), the synthesis stage cuts Yosys's own install
  paths out of the netlist's attributes and title
  (`flow/scripts/synth.tcl`), and the SDC views are written with each
  clock's reference register resolved on the layout
  (`flow/scripts/views_sdc.tcl`), so that no netlist, view or database
  holds a path of the machine. Every generated name of synthesis is kept.
* **Own check.** `make ci-paths` (in CI) and `make path-check` (in `make
  signoff`) fail on any absolute path; the check's own test puts the
  checkout path into one wire's name and must see it fail.

A fresh clone of a64da93 in a checkout of 11 characters, with an empty
build folder, ran `make signoff THREADS=8 SIGNOFF_JOBS=3
SIGNOFF_ARGS=--record` once, without interruption and with nothing beside it
(2 h 14 min, exit status 0). All five `--record` runs passed, every own
check passed, and the path check passed 98 of 98 files. The clone was then
brought to 7d22628, which commits the part's four changed figures in
`runs/signoff.csv`, and `make signoff THREADS=8 SIGNOFF_JOBS=3
SIGNOFF_ARGS=--release` found every stage up to date and gave:

```
SIGNOFF PASS sack: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
SIGNOFF PASS sack_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
SIGNOFF PASS sack_dsack: 30 passed; not applicable: antenna, rebuilt, levels, faults
SIGNOFF PASS sack_limit3: 30 passed; not applicable: antenna, rebuilt, levels, faults
SIGNOFF PASS sack_768: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
```

The base at both grades and both revisions give every sign-off figure,
stage table and own check figure of R21, and their final DEF and SPEF equal
R21's once the checkout path is cut from R21's names. The D-SACK revision
has 391 ECO instances with its tree and placement frozen, and the limit
revision is metal-only on spares, on 13 masks (M1 to M7, V1 to V6). The
part's wiring is R21a's, and its figures that moved from R21 are listed
below (record R22, section 8).

| Figure | R21 (release 1.6) | R22 (release 1.7) |
|---|---|---|
| Setup at SS, func | +40.8 ps | +37.0 ps |
| Hold at FF, func and shift | +9.1 ps, +7.1 ps | +7.7 ps, +5.8 ps |
| Shift setup at SS | +418.5 ps | +418.9 ps |
| Worst slew at SS and FF (limit 320 ps) | 309.7 ps, 298.1 ps | 307.9 ps, 315.5 ps |
| Clock insertion and skew (own check, SS) | 287.1 ps, 51.1 ps | 286.5 ps, 50.3 ps |
| Power on the workload at TT | 100.787 mW | 100.791 mW |
| Wire length | 378,457 um | 378,478 um |

A development build at 9078fa5 (the same layout inputs) in a checkout of 9
characters gave the same hand-off files as the release build for all five
configurations: the synthesised netlist, the final and ODB-written DEF, the
SPEF without its date line, the GDS with its dates set to zero, and the LEF,
Liberty, netlist, SPEF and SDC views (64 of 64 files, and the four final
databases byte for byte; record R22, section 7). CI (`.ci/run`, clean clone, empty HOME) passed all 10 steps at 9078fa5 in
18 min 31 s, beside the development build, and at 1b0717c, alone, in
17 min 31 s; the commits after 1b0717c change the record and README only.

## Release 1.6

Release 1.6 is commit d89c312 with the build of run R21. It adds the
768-segment part `sack_768` (section The 768-segment part) and changes no
input of the base's or the revisions' layouts in effect. A fresh clone of
commit 7b70a3a with an empty build folder ran
`make signoff THREADS=8 SIGNOFF_JOBS=3 SIGNOFF_ARGS=--record` once, without
interruption (2 h 23 min, exit status 0), which builds the base and its two
revisions and, beside them, the part, and signs off the five configurations
side by side. The clone was then brought to d89c312, which commits the
part's recorded figures, the proof `window_near` and documents, and
`make signoff THREADS=8 SIGNOFF_JOBS=3 SIGNOFF_ARGS=--release` found every
stage up to date and gave:

```
SIGNOFF PASS sack: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
SIGNOFF PASS sack_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
SIGNOFF PASS sack_dsack: 30 passed; not applicable: antenna, rebuilt, levels, faults
SIGNOFF PASS sack_limit3: 30 passed; not applicable: antenna, rebuilt, levels, faults
SIGNOFF PASS sack_768: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
```

Every own check of the three revisions and of the part passed in both makes.
The base's, 1 GHz and revisions' 70 figures in `runs/signoff.csv`, their
stage tables and own check logs, and their final DEF and SPEF equal R20's,
apart from the checkout path in 89 net names (record R21, section 3). The
part's figures from the release build, beside its first layout R21a:

| Figure | R21a (development build) | R21 (release) |
|---|---|---|
| Setup at SS, func | +37.0 ps | +40.8 ps |
| Hold at FF, func and shift | +7.7 ps, +5.8 ps | +9.1 ps, +7.1 ps |
| Clock insertion and skew (own check, SS) | 286.5 ps, 50.3 ps | 287.1 ps, 51.1 ps |
| Worst slew at SS | 307.9 ps | 309.7 ps |
| Power on the workload at TT | 100.79 mW | 100.79 mW |
| Static drop at TT | 1.23 % | 1.23 % |
| Cells, synthesised and placed | 29,938, 34,512 | 29,938, 34,512 |
| Utilisation | 53.68 % | 53.68 % |

The part's frozen netlist, the 12-bank synthesis of 7b70a3a, has 29,938
standard cells and 3,610.2 um2 of cell area; its outline is the largest
1.5:1 core within the specification's die cap of 18,560 um2, a core of
107.622 x 161.460 um in a die of 111.942 x 165.780 um (18,557.7 um2), at
48.26 % with the macros. Three more DRC draws on the part's release layout
(`--only drc --seed` 161, 162 and 163, each with its own `--out`) passed,
three of three. The part's mutant scores and the answers to every survivor
are in record T05; CI's draw catches 28 of 30 and 20 of 20, and so did the
release runs.

## Release 1.5

Release 1.5 is commit 5587d4e with the build of run R20. It closes the
verification of release 1.4 and changes no RTL, constraint, flow script or
layout. A fresh clone of that commit with an empty build folder ran
`make signoff THREADS=8 SIGNOFF_ARGS=--record` once, without interruption,
and then `make signoff THREADS=8 SIGNOFF_ARGS=--release` on the same build:

```
SIGNOFF PASS sack: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
SIGNOFF PASS sack_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
SIGNOFF PASS sack_dsack: 30 passed; not applicable: antenna, rebuilt, levels, faults
SIGNOFF PASS sack_limit3: 30 passed; not applicable: antenna, rebuilt, levels, faults
```

The `--record` make took 2 h 55 min and the `--release` make, which found
every stage up to date, 57 min; both ended with exit status 0 and every own
check of the three revisions passed. `runs/signoff.csv` from the `--record`
runs is byte for byte that of release 1.4, and the stage tables, own check
figures, worst-path lists, final DEF and SPEF equal R19's, apart from 89 net
names that carry the checkout's path (record R20, section 3). Three more DRC
draws on each configuration (`--only drc --seed` 141, 142 and 143, each with
its own `--out`) passed, twelve of twelve; six of them were run a second time
after the first run stopped on a full disk (record R20, section 2).

The mutant scores of sign-off's draws (all mutants and control logic, caught
of 30 and of 20) before the tests (commit 86d1946; seeds 51 and 52 first
drawn on a4f5ae8) and after them (the release commit) are given below. The
bars are 26 of 30 and 14 of 20. The three revisions gave the same scores
except where the table says otherwise.

| Draw | Before | After |
|---|---|---|
| CI's draw | 28, 19 | 29, 20 |
| Seed 31 | 28, 20 (D-SACK and limit 29, 20) | 28, 20 (D-SACK 29, 20) |
| Seed 32 | 24, 18 (below the bar) | 29, 19 |
| Seed 41 | 28, 20 | 29, 20 |
| Seed 42 | 25, 20 (below the bar) | 30, 20 |
| Seed 51 | 26, 20 | 27, 20 |
| Seed 52 | 29, 19 | 29, 20 |

* Tested: the counters carried into bit 17 or 20 and read back at seven
  points of a run of 163,882 back-to-back ranges; every register file write
  checked in every cycle against the write set of design plan 15.2, and no
  port clock edge with its enable low; the exact release time of the core
  reset, now fixed in interface specification 6.1; window tests at every
  bank (a run to the window's last word, the word above the top, ranges
  beyond the top behind another, the window group carried into every bit);
  a register read withdrawn by `reg_rst_n` in each cycle of its transfer,
  where both allowed `reg_rdata` changes occur and their values are checked;
  requests at the minimum spacing.
* Proved rather than tested (`make proofs`, in CI): the four counter mutants
  that need 2^20 to 2^26 ranges on one connection (found by the counter wrap
  proof), the duplicate count mutant (equivalent), the hazard bubble and
  bit 2 mutants, the register port's acknowledge terms with a host clocked by
  `reg_clk`, the start word mask, the write gate enable at the macro.
* Listed: the assumptions and arguments that those proofs rest on, seed 32's
  mutant 94, which sign-off set aside, and CI's mutant 0, which no
  simulation reaches (Known weaknesses; record T04).

`signoff/pending` is empty. The case coverage table is in the design plan,
section 12.1 (181 cases of the interface specification, each reached except
a residue bucket that must stay at 0), and the review of the new tests is
section 4 of `doc/design_review.rst`. CI (`.ci/run` on a clean clone, empty
HOME) passed at 5587d4e in 18 min 51 s with the census draws beside it, and
at 424d7de, the last commit that changes a file that CI runs, in 16 min 8 s
beside the release build, at 13d8dd1 in 20 min 26 s beside six DRC draws,
and at a7a9a8d, alone, in 15 min 29 s; it starts the proofs first and runs them beside the simulation steps.

## Release 1.4

Release 1.4 is commit 3b05ba9 with the build of run R19. At that commit,
`make -j2 signoff THREADS=8 SIGNOFF_ARGS=--release` found every stage of the
three revisions up to date and gave, with the release bars:

```
SIGNOFF PASS sack: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
SIGNOFF PASS sack_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
SIGNOFF PASS sack_dsack: 30 passed; not applicable: antenna, rebuilt, levels, faults
SIGNOFF PASS sack_limit3: 30 passed; not applicable: antenna, rebuilt, levels, faults
```

Every own check of the three revisions passed, the worst-path lists of each
at both grades equal sign-off's figures (`runs/R19`), and the make ended
with exit status 0. A first run of that make, beside the DRC draws, lost the
limit revision's sign-off to the out-of-memory killer and was run again
alone (record R19, section 9). Three more DRC draws on each configuration (`--only drc
--seed` 131, 132 and 133, each with its own `--out`) passed as well. The
figures below against the targets of release 1.4 are those of the
`--record` runs on the same build (`runs/signoff.csv`):

| Target of the release | Bound | Release 1.3 (R18) | Release 1.4 (R19) |
|---|---|---|---|
| Power on the workload at TT, 850 MHz | at most 131 mW (15 % below R18) | 154.2 mW | 118.96 mW (-22.9 %) |
| Power on the workload at TT, 1 GHz | reported | 181.6 mW | 140.14 mW |
| Utilisation, base | at most 55.0 % | 55.25 % | 54.08 % |
| Utilisation, D-SACK and limit revisions | at most 55.0 % | 55.44 %, 55.25 % | 54.27 %, 54.08 % |
| Setup at SS, 1 GHz grade, both modes | >= 0 | +6.3 ps | +3.3 ps (shift +211.0 ps) |
| Hold at FF, 1 GHz grade, both modes | >= 0 | +7.9 ps | +10.2 ps |
| D-SACK ECO instances | at most 500 | 374 | 391 |
| Limit revision | metal-only | 11 masks | 13 masks (M1 to M7, V1 to V6), no cell added, removed, moved or resized |

The base's RTL freeze moves to commit b18eefc, the last commit of this
release that changes `rtl/`, for the power report of record R19, section 1.
The base revision ships in both grades from one set of views in
`build/flow/views`; its `sack_func.sdc` and `sack_shift.sdc` take the grade's
period from `CLK_PERIOD_PS` (1176 or 1000 ps). The D-SACK revision's views
are in `build/eco/flow/views` and the limit revision's in
`build/limit3/flow/views` (integration notes, section 2).

## Release 1.3

Release 1.3 is commit 2525c45 with the build of run R18. At that commit,
`make signoff THREADS=8 SIGNOFF_ARGS=--release` found every stage of the
three revisions up to date and gave, with the release bars:

```
SIGNOFF PASS sack: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
SIGNOFF PASS sack_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
SIGNOFF PASS sack_dsack: 30 passed; not applicable: antenna, rebuilt, levels, faults
SIGNOFF PASS sack_limit3: 30 passed; not applicable: antenna, rebuilt, levels, faults
```

Every own check of the base and the limit revision passed, and the base's
worst-path lists at both grades equal sign-off's figures. Of the D-SACK
revision's own checks, the utilisation check failed (55.44 % against the
55.33 % it then allowed, record R18), so the make ended with exit status 1 and
did not reach the D-SACK worst-path lists, which were written afterwards by
hand (`runs/R18`). Every other own check of the D-SACK revision passed.
Three more DRC draws on each configuration (`--only drc --seed` 121, 122 and
123, each with its own `--out`) passed as well. The base
revision ships in both grades from one set of views in `build/flow/views`;
its `sack_func.sdc` takes the grade's period from `CLK_PERIOD_PS` (1176 or
1000 ps). The D-SACK revision's views are in `build/eco/flow/views` and the
limit revision's in `build/limit3/flow/views` (integration notes, section 2).

## Release 1.2

Release 1.2 is commit d8d7ee8 with the build of run R17
(`runs/R17_release.rst`). Its base RTL is frozen at 1f36bca.

## Building the earlier releases

Releases 1.0 (commit 9dca812, run R15), 1.1 (8117aab, R16), 1.2 (d8d7ee8,
R17), 1.3 (2525c45, R18), 1.4 (3b05ba9, R19), 1.5 (5587d4e, R20) and 1.6
(d89c312, R21) stay buildable from their commits: in a clean clone, `git checkout` the commit, make `build/` an empty
folder (or a link to one), and run `make signoff THREADS=8
SIGNOFF_ARGS=--release`, which builds that release's revisions and applies
the release bars against the figures recorded in that commit. Their lock item
compares the project with today's lock, which holds the specification's
limits (`signoff/sack.limits.toml` and `signoff/sack_1ghz.limits.toml`) and
no longer the testbench. Releases 1.0 to 1.2 have no 1 GHz limits file, so
the lock item fails at each of them. At 2525c45 the D-SACK revision's own
utilisation check fails as it did in R18 (55.44 %), so that make ends with
exit status 1. The other checks judge each release as before. None of them
was rebuilt for release 1.7. Their netlists, databases and views keep the
checkout path in 89 net names and in the source attributes, and their SDC
views source the sign-off helper by its absolute path, so their files differ
between checkouts at different paths; they have no path check.

## Targets and results

The table compares each target of the specification with the measured
figures: the base revision at each speed grade on its one final database,
and the D-SACK and limit revisions at 850 MHz. Runs are listed in
`runs/runs.csv`, and the sign-off figures of R19 in `runs/signoff.csv`.
Timing, slew, drop and power are the recorded sign-off runs of R19 (record
R19, section 7), and the own checks are those of its record make at commit
a275075. Runs R20, R21 and R22 rebuilt the same layout from the release 1.5,
1.6 and 1.7 commits and gave every one of these figures again (records R20
and R21, section 3, and R22, section 8). The 768-segment part's column is
its release build, run R22, with sign-off's figures from its `--release` run
(SIGNOFF PASS, 29 passed) and its own checks; its DRC ran on 41 of the die's
204 windows in the default draw on that layout, and in four draws on R21a's
layout, whose wiring it shares.

| Target | Limit | Base, 850 MHz | Base, 1 GHz | D-SACK revision, 850 MHz | Limit revision, 850 MHz | Run | 768-segment part, 850 MHz (R22) |
|---|---|---|---|---|---|---|---|
| Core clock, setup at SS, extracted | 1.176 ns or 1.0 ns, slack >= 0 | +179.3 ps | +3.3 ps | +178.5 ps | +179.2 ps | R19 | +37.0 ps |
| Hold at FF, extracted | >= 0 | +10.2 ps | +10.2 ps | +10.2 ps | +10.2 ps | R19 | +7.7 ps |
| Shift mode, setup at SS and hold at FF | >= 0 | +387.0 ps, +10.2 ps | +211.0 ps, +10.2 ps | +328.5 ps, +10.2 ps | +208.2 ps, +10.2 ps | R19 | +418.9 ps, +5.8 ps |
| Slew at SS, both modes | <= 320 ps | 289.1 ps | 289.1 ps | 289.1 ps | 289.1 ps | R19 | 307.9 ps (315.5 ps at FF) |
| Throughput (bench workload) | >= 850 or 1,000 Mranges/s | 850.3 | 1000 | 850.3 | 850.3 | R19 | 850.3 |
| Latency, range to ACK | <= 12 cycles, 8 by design | 8 | 8 | 8 | 8 | R19 | 8 |
| Outline | 1.5:1, 48 % of the frozen netlist, at most 22,170 um2 | 122.040 x 180.900 um, 22,077 um2, 48.0 % of the core | the same die | the same outline | the same outline | R19 | 111.942 x 165.780 um, 18,557.7 um2, 48.26 % of the core (the part's cap of 18,560 um2 binds) |
| Utilisation after routing | at most 7 points above 48 % | 54.08 % | 54.08 % | 54.27 % | 54.08 % | R19, own check | 53.68 % |
| Cells | about 39,400 at the 1,024-segment window (design plan, section 9.1) | 33,987 synthesised, 40,658 placed | the same | 33,852 synthesised (own synthesis), 41,043 placed | 34,008 synthesised (own synthesis), 40,658 placed | R19 | 29,938 synthesised, 34,512 placed (about 31,000 planned, design plan, section 13.4) |
| ECO instances (added and moved) | <= 500 | not applicable | not applicable | 391 | 0 (a metal-only change) | R19 | not applicable |
| SLVT share | <= 32 % | 13.2 % | 13.2 % | 14.0 % | 13.2 % | R19, own check | 12.61 % |
| Clock insertion, skew | <= 350 ps, <= 80 ps | 264.9 ps, 34.3 ps | the same tree | 265.6 ps, 34.3 ps | 264.9 ps, 34.3 ps | R19, own check (final SPEF) | 286.5 ps, 50.3 ps |
| Router violations, read-back, DRC, LVS | 0 | 0, 0, 0, pass | 0, 0, 0, pass | 0, 0, 0, pass | 0, 0, 0, pass | R19 | 0, 0, 0, pass |
| Equivalence, final to synthesised netlist | proved | proved | proved | proved against the revision's own synthesis | proved against the revision's own synthesis | R19 | proved |
| Static IR drop at TT | <= 3 % | 1.31 % (9.14 mV), 1.5 mW per macro | 1.54 % (10.76 mV), 1.8 mW per macro | 1.31 % | 1.31 % | R19 | 1.23 % (8.59 mV), 1.5 mW per macro |
| Power on the workload at TT | | 118.96 mW | 140.14 mW | 119.05 mW | 118.96 mW | R19 | 100.79 mW |
| Idle power | <= 15 % of full load | 7.66 % | 7.54 % | 7.65 % | 7.65 % | R19, own check | 6.56 % |
| Scan chains | every chain shifts | 9 of 9, 4,070 of 4,074 flops | the same | 9 of 9, 4,070 of 4,074 flops | 9 of 9, 4,070 of 4,074 flops | R19, own check | 9 of 9, 3,680 of 3,684 flops |
| Spares | a module within 22 um of every logic cell (design plan, section 9.7) | 19.30 um | the same | 19.30 um | 19.30 um, 23 gates and 1 flop in use | R19, own check | 19.55 um |
| Layers | signals M2-M7, power M8-M9 | routing check passed | routing check passed | routing check passed | routing check passed | R19 | routing check passed |

## Known weaknesses

* The 1 GHz grade has 3.3 ps of setup slack at SS, on the context 0 read
  into a bank's write data, so it rests on the register file's typical-only
  timing model (record R19, section 8). The post-route stage ended below its
  own 5 ps floor at 1.0 ns and passed under the 1.176 ns rule (FLW-0163).
* The D-SACK revision meets 1.0 ns by 2.5 ps and the limit revision by
  3.2 ps, as figures only; both are 850 MHz parts.
* Mutant 0 of CI's draw (an AND of the counter 3 increment's prefix
  inverted) still survives in sign-off's count, since it shows only after
  3.9 million malformed ranges on one connection. The counter wrap proof
  (`tests/cases/counter_wrap`) fails with it, as with three more counter
  mutants of other draws (record T04, section 6).
* The context memories still write on every range, though context 0 stores
  an unchanged word on 99.8 % of the trace workload's ranges (design plan,
  section 15.2), and the high mask word's bank is written on single-word
  ranges too (about 1 mW).
* The D-SACK revision's frozen exceptions name generated cells (the tie that
  held ACK bit 7 low and the five spare flops), which change with each new
  synthesis or placement of the base; they were taken from R19's logs
  (design review, section 3, P1).
* The placement bar (5 % of the period) no longer tells attempts apart,
  because the placement stage repairs setup to zero; the tree and global
  route stages did (record R18, section 3). Attempt A1 was judged at
  placement only.
* The limit revision and the D-SACK revision both turn `spare_SDFHx1_8`
  into their control bit, so a revision with both changes would need
  another spare flop. No such revision is part of this release.
* The limit change finds the base nets it joins by their structure from
  named registers (`eco/limit3/eco.tcl`). It now reads both forms of
  `CONTROL.ENABLE`'s load logic that synthesis has given, but another
  synthesis may give a third; the stage stops on a structure it does not
  recognise, and equivalence judges the result.
* Repair judges the nets it touches on its own estimate, which run D3 showed
  11.7 ps optimistic on one net (record R17, section 7), and in attempt A2 a
  gate clone that looked better on the estimate lost 54 ps once routed. The
  post-route stage now sizes only, and every ECO stage fails on a miss of
  its floors on the extraction rather than repairing it.
* Sign-off's routing check holds nets with a non-default rule to the LEF's
  spacing, not to `CLOCK_TRUNK`'s. The router's read-back (`make
  route-readback`) is what checks the rule, on its first pass only.
* The sign-off DRC runs on 50 of the die's 247 windows per draw (four draws
  on each configuration in R19), and on 41 of 204 on the 768-segment part
  (four draws in R21a and four on the release layout in R21, which places
  every cell as R21a did), and the register file has no layout, so DRC sees it
  as its LEF pins.
* The static drop rests on the macro model's Liberty power and on the 1.5 mW
  (850 MHz) or 1.8 mW (1 GHz) that the specification adds for each macro.
  Both are estimates.
* Verilator 5.046 does not re-evaluate logic fed only by variables that
  class methods write (`tests/cases/verilator_class_write`). The testbench
  therefore writes every DUT pin from a module-level process, and other
  draws of mutants run (record T02).
* Every survivor of the draws of record T04 has a proof, and some proofs
  rest on assumptions or arguments that are not proved (record T04, sections
  2 and 6): the first offset proof assumes that the new acknowledgment is
  never a range's first segment; the bubble forward proof assumes that every
  slot before the first one reaches AG after a core reset is an
  initialisation; the lost reset proof compares the slot flags and handshakes
  but not the ACK contents; the start word proof and the hazard proofs rest
  partly on a check of the source text. The register port proof of seed 32's
  mutant 102 assumes a host clocked by `reg_clk`; a host that lowers `reg_req`
  within the cycle in which `reg_ack` rose would see `reg_ack` fall one
  cycle early. Seed 32's mutant 94 is set aside by sign-off's rule and has no
  test or proof of the project's.
* Sign-off replaces a mutant that its own equivalence proof decides within
  its time, so a draw's score can move by one with the load of the machine
  (seed 31 in record T04, section 4).
* The edges run uses 127,996 of its 130,000 watchdog cycles at 1.0 ns, so
  new stimulus goes into other runs. The proof `start_word` takes about
  eight minutes, so CI runs the proofs beside the simulation steps.
* The proof checkers in `tests/cases` repeat the port lists and instance
  wiring of the RTL units that they check, their `run.sh` scripts share
  their opening lines, and `bubble_forward/run.sh` holds the RTL lines whose
  text it guards (`duplicates`).
* The log-depth AND prefix of the new increments is written out in four RTL
  files (the window, the acknowledgment search, the run search and the
  pipeline's counters) rather than once in a shared function; moving it would
  change the frozen RTL, so it stays for a later release.
* The limit revision's bench cannot tell at which stage `LIMIT3` is sampled
  inside the window that the rule of section 4.4 leaves free.

* The 768-segment part's seed 52 draw first caught 25 of 30 mutants, below
  the bar of 26. Drawn again on the release commit 7b70a3a, after the tests
  and proofs for seven of the eight survivors of seeds 51 and 52, both catch
  28 of 30 and 20 of 20. Seed 52's remaining survivor, mutant 24, lies in
  `source_new_offset`, a call that forms a new offset, where it is harmless
  if each stored window lies 0 to 12 words above its retire point (proof
  `bank_at`). The proof `window_near` shows that invariant, but rests on
  three statements read and not proved: no command or range before the
  reset sweep ends, forwarding only from valid slots, and a register file
  that returns the last row written (record T05, section 4).
* The part's mutant 0 of CI's draw was matched to the base's census bit by
  its note, not traced in the part's mutated netlist (record T05).
* The part's hold margin is 5.8 ps in shift and 7.7 ps in func, against the
  base's 10.2 ps, because its post-route stage times only the functional
  constraints and found 6.5 ps on its own extraction, above its floor of
  6 ps. The shift figure is the port path from `scan_in[1]` to the first flop
  of chain 1, held to the input budget's minimum of 0. Its worst slew is
  315.5 ps at FF and 307.9 ps at SS against the limit of 320 ps, and its
  utilisation of 53.68 % sits at the cap-bound outline, 1.3 points below the
  limit (record R22, section 8). R21's +7.1 ps and 309.7 ps came from a
  routing that did not repeat.
* The floorplan check's branch for a binding die cap was exercised only on a
  scratch netlist, since the part lands within 48 % +/- 0.5 at the cap.
* The flow repeats because every repair and parasitic estimate runs on one
  thread. At eight threads the part's global-route stage gave two results
  from one clock tree database in separate runs, first seen as a slack 33 fs
  apart at one move of `repair_timing` (record R22, section 1). The cause
  inside OpenROAD was not found, and the one-thread rule was shown to repeat
  on that stage only, by two runs on one database and by the two builds of
  record R22; other stages may hold differences that these builds did not
  meet.
* The stage databases are not equal byte for byte between runs that write
  equal DEF, guides and views: three runs of the part's global-route stage
  wrote databases of 40,613,402 to 40,613,466 bytes, which differ first in a
  count of 633 or 634 object numbers (record R22, section 4). The final
  databases are compared in record R22, section 7.
* The SDC views name each clock's reference register as found with SS, TT
  and FF loaded together. Sign-off finds its reference in each corner's own
  session, so its register can differ from the view's by a few picoseconds of
  arrival.
* The 12-bank units repeat parts of the 16-bank ones (the stored-window
  tests, the group increments and the acknowledgment's carry select), and
  the 12-bank proof checkers repeat the window's port list (`duplicates`),
  because the 16-bank units stay as released.

## Test command

```
make test
```

It runs the reference model's tests, `signoff run signoff/sack.toml --only
lock,design,bench,coverage,mutants`, the 1 GHz grade's bench (`signoff run
signoff/sack_1ghz.toml --only lock,design,bench`, after checking that
`design_1ghz.json` is what `scripts/grade_design.py` gives), the same checks
as the base on the D-SACK revision (`signoff/sack_dsack.toml`), on the
limit revision (`signoff/sack_limit3.toml`) and on the 768-segment part
(`make function-768`, `signoff/sack_768.toml`), the proofs (`make proofs`:
the scripts of `tests/cases/README.rst`, sections 5 and 6, side by side,
each task with its expected verdict and each proof with a seeded fault that
must be found), and the flow through detailed placement with its
constraint, placement and supply checks, the floorplan check, the spare
check and `signoff run --early` on the placed database, for the base and for
the 768-segment part (`make ci-place-768`), and the path check on the four
synthesised netlists of the base, the two revisions and the part (`make
ci-paths`, with the check's own test `make path-check-test`, which must
fail on the base's netlist once the checkout path is put into a wire's
name). `.ci/run` calls it step by step, with the proofs started first and
run beside the simulation steps.

`make signoff` rebuilds the three revisions and the 768-segment part from a
clean checkout: the base to GDS and the hand-off views at the 1 GHz period
(`flow/grade.mk`), then the D-SACK ECO and the limit revision's metal-only
change on the base's final database, each with its own GDS and views and
timed at 850 MHz, and beside that chain the part to its views (`make
views-768`). It then runs `signoff run` on `signoff/sack.toml`,
`signoff/sack_1ghz.toml`, `signoff/sack_dsack.toml`,
`signoff/sack_limit3.toml` and `signoff/sack_768.toml` side by side, and the
project's own checks on each revision and on the part (`make own-checks`,
`make dsack-checks`, `make limit3-checks`, `make own-checks-768`) side by
side, with idle power and the worst-path lists of the base at both grades,
and the path check on every synthesised netlist, view and final and stage
database (`make path-check`, `scripts/path_check.py`), and fails if any
fails. The outputs are in `build/logs`. `SIGNOFF_JOBS`
gives each sign-off run its cores (half of `THREADS` unless set). In R21
(`THREADS=8 SIGNOFF_JOBS=3`, no `-j`) the whole make took 2 h 23 min from an
empty build folder: 64 minutes to the base's views, with the part's flow
(44 minutes) beside it, 20 for the D-SACK revision and 15 for the limit
revision, then 44 for the five sign-off runs and the own checks. `SIGNOFF_ARGS=--record`
renews `runs/signoff.csv`, and `SIGNOFF_ARGS=--release` applies the release
bars, which compare against that record; the command refuses the two
together, so the record is written and committed first. The own checks are
the scan shift simulation (`make scan-sim`), a four-state simulation in which
no control output is unknown after reset (`make xcheck`), clock insertion
delay, skew and clock-pin slew at every corner with the final SPEF (`make
clock-check`), utilisation within 7 points above 48 % (`make util-check`), the SLVT share (`make vt-check`), idle
power against full load at the grade's clock (`make idle-power`), the
router's first pass on the final database, which must count no violation
(`make route-readback`), and the spare check (`make spare-check`). `make
worst-paths` lists the five worst setup paths at SS and hold paths at FF in
each mode and fails where a scene's worst slack differs from the sign-off
report's (`PATHS_REPORT`).

`make compare-builds OTHER=/path/to/build` compares this build's hand-off
files with another build's of the same commit (`scripts/compare_builds.py`:
netlist, final and ODB-written DEF, SPEF without its date line, GDS with its
dates zeroed, LEF, Liberty, SDC and the final database), after `make
compare-defs` in both checkouts.

Other targets: `make trace` (port-trace comparison of the current RTL with the
RTL before restructuring, commit c17f430), `make trace-depth16` (the 16-bank
RTL against release 1.5's, commit 5587d4e), `make trace-dsack` and `make
trace-limit3` (the same for each revision with its bit clear against the
base), `make eco-tree` and `make limit3-tree` (the revisions' source trees in
`build/eco/dsack` and `build/eco/limit3`), `make model` (Murphi models, outside
CI), `make place`, `make placed-timing` (the placed slack at SS against 5 % of
the period), `make cts`, `make route`, `make eco`, `make finish`,
`make views` (GDS, LEF, Liberty and SPEF for SS, TT and FF, netlist and SDC in
`build/flow/views`), `make dsack` and `make limit3` (each revision's final
database), `make dsack-views` and `make limit3-views` (the same views in
`build/eco/flow/views` and `build/limit3/flow/views`), `make limit3-masks`
(the layers whose shapes differ from the base's), `make spare-check-test`
(the spare check on the database before any spare, which must fail), `make
place-image`, `make layout-image`, `make spare-image`, `make dsack-image` and
`make limit3-image`. The 768-segment part has the same flow targets with the
suffix `-768` (`make place-768`, `make placed-timing-768`, `make route-768`,
`make finish-768`, `make views-768` and the others), which run the same
stage scripts with the part's settings from `flow/sack_768.mk` in
`build/768/flow`, and `make own-checks-768` runs the own checks on its final
database. `scripts/path_classes.tcl` and `scripts/path_classes.py`
sort the setup endpoints below a bound into the closure classes of the design
plan, section 14. `scripts/power_breakdown.py` and `scripts/bank_writes.py`
split a sign-off run's power into parts and count the memory clocks per
range, `scripts/area_breakdown.tcl` breaks the cell growth between stage
databases down by kind, and `scripts/census.sh` counts the register file
writes that store an unchanged word (design plan, section 15.1).

## Tools

The project needs the machine's `signoff` command (version 1.6d), which is its
sign-off, OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`,
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout,
Python 3 with pytest, rumur for `make model`, ImageMagick for the reduced
pictures, and SymbiYosys with Yices and ABC for the proofs in
`tests/cases/mutant_proofs`, `tests/cases/lost_reset` and
`tests/cases/bubble_forward`, which CI runs.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | Simulation models of the register file macro and the clock gate cell |
| `tb/` | Testbench, its reference model, the trace bench |
| `model/` | Python reference model and Murphi models |
| `tests/cases/` | Vector files written by `model/gen_cases.py`, the proofs and a bad input for the measurement scripts |
| `constraints/` | SDC for modes `func` and `shift` |
| `flow/` | Synthesis settings and the flow stages |
| `eco/` | D-SACK revision (RTL and bench patches, delta logic, ECO stage) and limit revision (RTL and bench patches, metal-only change) |
| `scripts/` | Own checks and the trace comparison |
| `signoff/` | Sign-off configuration, locked limits, open items |
| `runs/` | Run table and run records |
| `doc/` | Interface specification, design plan, design review |
