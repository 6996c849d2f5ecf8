# Flagfish-SACK

Flagfish-SACK is the selective-acknowledgment scoreboard of one 400GbE
analyzer port. It takes one receive range per cycle from the packet parser,
keeps a 1,024-segment receive window for each of 128 connections in 16 bitmap
memories, and returns for every range one ACK with the cumulative
acknowledgment and up to four SACK blocks (RFC 2018), 8 cycles after the
range. It is one flat level, `sack`, in ASAP7, with 21 `fakeregfile_128x64`
macros. The base revision is sold in two speed grades of one die, 850 MHz
and 1 GHz (interface specification, section 8). The D-SACK revision
(RFC 2883 reporting) and the limit revision (at most three SACK blocks) are
850 MHz parts built on the base's layout. The derivative `sack_768` keeps a
768-segment window in 12 bitmap banks, with 17 macros on its own outline,
from the same RTL (`SACK_BANKS=12`).

<img src="doc/images/routed.png" width="300" alt="Routed layout: signal and clock wiring over the I/O and control band in the west, the context column and four bitmap bank columns">

The picture is the routed base revision of run R24, release 1.9 (commit
c3ed9e5), drawn by `flow/scripts/route_image.tcl` (`make layout-image`) and
reduced with ImageMagick, with the supply grid and fill hidden. The register
port pins are on the north edge, the scan pins on the south edge and the
range and ACK pins on the west edge. The pictures of the 768-segment part and
of the revisions' spares and changes are in the
[release notes](doc/releases.rst).

## Targets and results

The table gives each target of the specification with the figures of run
R24, the release 1.9 build (record `runs/R24_release.rst`, section 7, where
R23's figures stand beside them). Runs are listed in `runs/runs.csv` and the
recorded sign-off figures in `runs/signoff.csv`.

| Target | Limit | `sack`, 850 MHz | `sack_1ghz` | `sack_dsack`, 850 MHz | `sack_limit3`, 850 MHz | `sack_768`, 850 MHz |
|---|---|---|---|---|---|---|
| Run | | R24 | R24 | R24 | R24 | R24 |
| Setup at SS, extracted | 1.176 ns or 1.0 ns, slack >= 0 | +182.8 ps | +6.8 ps | +145.9 ps | +182.8 ps | +29.4 ps |
| Hold at FF, `func` and `shift` | >= 0, block keeps 6 ps | +10.1, +10.1 ps | +10.1, +10.1 ps | +10.1, +10.1 ps | +6.6, +6.6 ps | +10.2, +10.2 ps |
| Shift setup at SS | >= 0 | +357.8 ps | +181.8 ps | +344.4 ps | +274.7 ps | +472.8 ps |
| Worst slew at SS, TT, FF, both modes | <= 320 ps (project 304 ps) | 288.4, 267.3, 279.3 ps | the same | 288.6, 267.3, 279.3 ps | 288.9, 267.3, 279.3 ps | 288.2, 267.2, 277.0 ps |
| Throughput (bench workload) | >= 850 or 1,000 Mranges/s | 850.3 | 1000 | 850.3 | 850.3 | 850.3 |
| Latency, range to ACK | <= 12 cycles, 8 by design | 8 | 8 | 8 | 8 | 8 |
| Outline | die 1.5:1, 48 % of the frozen netlist, at most 22,170 um2 (`sack_768` 18,560 um2) | 121.500 x 182.250 um (1.5000), 22,143.4 um2, 48.36 % of the core (the cap binds) | the same die | the same outline | the same outline | 111.186 x 166.860 um (1.5007), 18,552.5 um2, 48.53 % (the cap binds) |
| Utilisation after routing (own check) | at most 7 points above 48 % | 53.56 % | 53.56 % | 53.74 % | 53.56 % | 53.63 % |
| Cells, synthesised and placed | about 39,400 (design plan, section 9.1), `sack_768` about 31,000 (section 13.4) | 34,756, 39,306 | the same | 33,976 (own synthesis), 39,672 | 34,307 (own synthesis), 39,306 | 30,353, 34,070 |
| Standard-cell area | reported | 5,147.3 um2 | the same | 5,186.8 um2 | 5,147.3 um2 | 4,437.5 um2 |
| Hold buffers, of them on scan inputs (own census) | reported | 642, 283 | the same | 642, 283 | 642, 283 | 870, 297 |
| ECO instances (added and moved) | <= 500 | not applicable | not applicable | 372 | 0 (metal-only, 13 masks) | not applicable |
| SLVT share (own check) | <= 32 % | 12.03 % | 12.03 % | 12.83 % | 12.03 % | 12.58 % |
| Clock insertion, skew (own check, final SPEF) | <= 350 ps, <= 80 ps | 288.7 ps, 58.0 ps | the same tree | 289.3 ps, 58.0 ps | 288.7 ps, 58.0 ps | 296.6 ps, 53.2 ps |
| Router violations, read-back, DRC, LVS | 0 | 0, 0, 0, pass | 0, 0, 0, pass | 0, 0, 0, pass | 0, 0, 0, pass | 0, 0, 0, pass |
| Equivalence, final to synthesised netlist | proved | proved | proved | proved (own synthesis) | proved (own synthesis) | proved |
| Static IR drop at TT | <= 3 % | 1.42 % (9.91 mV), 1.5 mW per macro | 1.67 % (11.67 mV), 1.8 mW per macro | 1.42 % | 1.42 % | 1.33 % (9.33 mV), 1.5 mW per macro |
| Power on the workload at TT | reported | 119.05 mW | 140.25 mW | 119.14 mW | 119.05 mW | 101.14 mW |
| Idle power (own check) | <= 15 % of full load | 7.61 % | 7.50 % | 7.60 % | 7.61 % | 6.99 % |
| Scan chains (own check) | every chain shifts | 9 of 9, 4,073 of 4,077 flops | the same | 9 of 9, 4,073 of 4,077 flops | 9 of 9, 4,073 of 4,077 flops | 9 of 9, 3,682 of 3,686 flops |
| Spares (own check) | a module within 22 um of every logic cell (design plan, section 9.7) | 21.17 um | the same | 21.17 um | 21.17 um, 23 gates and 1 flop in use | 19.65 um |
| Layers | signals M2-M7, power M8-M9 | routing check passed | the same | the same | the same | the same |

## Status

Release 1.9 is commit c3ed9e5 with the build of run R24 (record
`runs/R24_release.rst`). It mends two faults in the base RTL, which the
revisions and the part share: a register command now enters behind the
ranges that the input buffer holds, and the register port's payload loads
whatever instant the register reset asserts at. The die, not the core, is
now 1.5 times as tall as it is wide, and the post-route stage repairs hold
below its 10 ps margin. Every configuration is built anew from synthesis.
The release history from 1.0 on is in [doc/releases.rst](doc/releases.rst).

The interface specification (sections 2.1 and 6.2) and the integration
notes (section 11) require `clk` to run at least 2.5 times as fast as
`reg_clk`, since with a slower `clk` a register reset can make the core
write data that no request carried (design review R22). The proof
`reset_payload` passes with two `clk` edges in every `reg_clk` period and
fails with one. The bound was added to the documents after release 1.9, and
the RTL and the layouts are release 1.9's, so its sign-off stands. CI
(`.ci/run`, clean clone, empty HOME) passed 10 of 10 steps at 64bde20 in
27 min, alone.

The limit revision's metal-only change runs in rounds. A round that leaves
an input pin of a changed net over the 304 ps slew target is made again with
a spare BUFx4 by the pin's driver (record R25). `THREADS` defaults to 8, the
count of the release builds. In R24's layout (run R25a, 8 threads) the
change passes in one round with the final DEF that it gave before the
rounds, and all five configurations give SIGNOFF PASS with R24's slacks, so
release 1.9's layouts and sign-off stand. R25's layout, built at 4 threads,
takes two rounds, since the new register's scan input reads 315.8 ps in the
first, and all five configurations give SIGNOFF PASS with every own check
passed. CI (`.ci/run`, clean clone, empty HOME) passed 10 of 10 steps at
365a070 in 21 min 21 s, alone.

Closed at release 1.9:

* The testbench's `registers` run, with an INITIALISE and a READ raised over
  two buffered ranges, passes on every configuration. Release 1.8's RTL
  fails it with the ACK mismatch of range #27.
* The proof `reset_payload` passes on the register port and fails on the
  payload gate with the reset term.
* The dies are 1.5000:1 and 1.5007:1 (release 1.8: 1.482:1 and 1.481:1), and
  the floorplan check fails on release 1.8's die (`make check-floorplan-test`).
* The interface specification states the seven behaviours that it left open.
* All five configurations are signed off with `--release` (SIGNOFF PASS):
  `sack` and `sack_1ghz` 29 passed, `sack_dsack` and `sack_limit3` 30,
  `sack_768` 29.
* Every own check passed, and the path check passed 98 of 98 files.
* `signoff/pending` is empty.
* CI (`.ci/run`, clean clone, empty HOME): 10 of 10 steps at e24af79 in 1,417 s (23 min 37 s), alone, and at c3ed9e5 in 1,786 s beside the `--release` run.

Open: the known weaknesses below. No ECO or metal change of an earlier
release is retired, since the D-SACK ECO and the limit change run on the new
base.

## Known weaknesses

Each weakness is stated in full, with its figures and their run, in
[doc/weaknesses.rst](doc/weaknesses.rst), in the section given.

* The 1 GHz grade has 6.8 ps of setup slack at SS, on the typical-only macro model (2.1).
* The revisions met 1.0 ns by 2.5 and 3.2 ps in R19, as figures only, not measured again (2.2).
* `sack_768` sits 1.4 points under the utilisation limit at its cap-bound outline (2.3).
* The static drop rests on estimated macro power (2.4).
* The context memories write on every range (2.5).
* The limit revision keeps 6.6 ps of hold at FF, 0.6 ps above the block's floor, which a metal-only change cannot repair (2.6).
* A register reset keeps a taken request whole only with `clk` at least 2.5 times as fast as `reg_clk`, a bound derived by reading and proved without delays (2.7).
* The D-SACK revision's frozen exceptions name generated cells (3.1).
* The revisions' spare flops follow the placement, so a revision with both changes is not planned (3.2).
* The limit change finds its nets by structure (3.3).
* The bench cannot tell at which stage `LIMIT3` is sampled (3.4).
* `LIMIT3`'s scan input runs about 130 um from a size 1 flop, and only input pins over the slew target are mended by a spare buffer (3.5).
* CI's mutant 0 survives in sign-off's count and is caught by a proof only (4.1).
* Some proofs rest on assumptions that are not proved, and seed 32's mutant 94 has no test or proof of the project's (4.2).
* A draw's mutant score can move by one with the machine's load (4.3).
* `sack_768`'s seed 52 survivor rests on the proof `window_near` and its three unproved statements (4.4).
* `sack_768`'s mutant 0 was matched by its note, not traced (4.5).
* Verilator 5.046 misses class-method writes, so the bench drives pins from module processes (4.6).
* The edges run is near its watchdog, and `start_word` takes about eight minutes (4.7).
* Two other reset crossings were judged harmless by reading, without a proof (4.8).
* The placement bar no longer tells attempts apart (5.1).
* Repair judges on its own estimate, so the post-route stage sizes only (5.2).
* The routing check holds non-default rule nets to the LEF spacing (5.3).
* Sign-off DRC samples windows and sees the register file as its pins (5.4).
* The flow repeats because repair and parasitic estimates run on one thread, and the cause at eight threads was not found (5.5).
* Stage and final databases differ byte for byte between runs with equal DEF (5.6).
* The SDC views' reference register can differ from sign-off's (5.7).
* The repair sees one mode, and a miss that only the shift sessions see is mended by its margin alone (5.8).
* The post-route stage records both modes without a floor, which its ECO applies (5.9).
* The mode sessions at the tree and at global route estimate their own parasitics (5.10).
* A stage runs at the thread count of synthesis whatever `THREADS` says, and a rebuild need not repeat the release layouts (5.11).
* Slew is held to 304 ps on the extraction at SS and FF only, and its cause in placement repair stays (5.12).
* The worst-path list's `launch_ps` column is the arrival at the launch flop's output (5.13).
* The proof checkers repeat RTL port lists and wiring (6.1).
* The AND prefix of the increments is written out in four RTL files (6.2).
* The 12-bank units repeat parts of the 16-bank ones (6.3).
* The chain order repeats walks of the test tree and scan scripts, and three scripts copy the Liberty patch (6.4).
* Releases 1.0 to 1.8 fail some checks when rebuilt, the lock item among them, and releases 1.0 to 1.6 keep the checkout path (7.1).

## Test command

```
make test
```

`make test` runs the targets of `make ci` in the order below. `.ci/run` calls
them step by step, with the proofs and the 768-segment part's placement
started first and run beside the simulation steps.

| Step | Runs |
|---|---|
| `model-test` | The reference model's tests |
| `function` | `signoff run signoff/sack.toml --only lock,design,bench,coverage,mutants` |
| `function-1ghz` | A check that `design_1ghz.json` is what `scripts/grade_design.py` gives, then `signoff run signoff/sack_1ghz.toml --only lock,design,bench` |
| `function-768` | The base's checks on `signoff/sack_768.toml` |
| `function-dsack` | The base's checks on `signoff/sack_dsack.toml` |
| `function-limit3` | The base's checks on `signoff/sack_limit3.toml` |
| `proofs` | The scripts of `tests/cases/README.rst`, sections 5 and 6, side by side, each task with its expected verdict and each proof with a seeded fault that must be found |
| `ci-place` | The flow through detailed placement with its constraint, placement and supply checks, the floorplan check, the spare check and `signoff run --early` on the placed database |
| `ci-place-768` | The same for the 768-segment part |
| `ci-paths` | The path check on the four synthesised netlists of the base, the two revisions and the part, with `make path-check-test`, which must fail on the base's netlist once the checkout path is put into a wire's name |

## Build and sign-off

`make signoff` builds the base to GDS and views at the 1 GHz period
(`flow/grade.mk`), the D-SACK ECO and the limit revision's metal-only change
on the base's final database, each timed at 850 MHz with its own GDS and
views, and beside that chain the part to its views (`make views-768`). It
then runs `signoff run` on the five configurations of `signoff/` side by
side, with the own checks (`make own-checks`, `dsack-checks`,
`limit3-checks`, `own-checks-768`), idle power and the base's worst-path
lists at both grades, and the path check on every synthesised netlist, view
and final and stage database (`make path-check`, `scripts/path_check.py`).
It fails if any of them fails, and writes its outputs to `build/logs`.
`THREADS` defaults to 8, the count at which the release layouts were built.
A rebuild need not repeat the release layouts (known weakness 5.11, record
R26). In R23 (`THREADS=8 SIGNOFF_JOBS=3`) it took 2 h 25 min from an empty
build folder, alone. R24's record run took 3 h 59 min in two parts (record
R24, section 6). `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` and
`SIGNOFF_ARGS=--release` applies the release bars against that record. The
command refuses the two together, so the record is written and committed
first.

The own checks and the worst-path listing are given below.

| Target | Check |
|---|---|
| `scan-sim` | Scan shift simulation |
| `xcheck` | Four-state simulation, no control output unknown after reset |
| `clock-check` | Clock insertion, skew and clock-pin slew at every corner, final SPEF |
| `util-check` | Utilisation within 7 points above 48 % |
| `vt-check` | SLVT share |
| `idle-power` | Idle power against full load at the grade's clock |
| `route-readback` | The router's first pass on the final database counts no violation |
| `spare-check` | Spare module spacing (design plan, section 9.7) |
| `hold-buffers` | Hold buffers by the endpoint they serve (a census, design plan, section 15.6) |
| `worst-paths` | Five worst setup paths at SS and hold paths at FF in each mode, failing where a worst slack differs from sign-off's (`PATHS_REPORT`) |

`make compare-builds OTHER=<build folder>` compares this build's hand-off
files with another build's of the same commit (`scripts/compare_builds.py`:
netlist, final and ODB-written DEF, SPEF without its date line, GDS with its
dates zeroed, LEF, Liberty, SDC and the final database), after `make
compare-defs` in both checkouts.

Each flow stage has its own target (`make place`, `cts`, `route`, `eco`,
`finish`, `views`, `dsack`, `limit3`), the part the same with the suffix
`-768`. `make trace`, `trace-depth16`,
`trace-dsack` and `trace-limit3` compare port traces with earlier RTL,
`make model` runs the Murphi models, and `make layout-image` and its
neighbours draw the pictures. The measurement scripts of the design plan,
sections 14 and 15, are in `scripts/`.

## Tools

The project's sign-off tool is the installed `signoff` command (version
1.6d). The project also needs OpenROAD-flow-scripts with the ASAP7 platform
in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout, Python 3 with pytest, rumur for `make model`, ImageMagick
for the reduced pictures, and SymbiYosys with Yices and ABC for the proofs
in `tests/cases/mutant_proofs`, `lost_reset`, `bubble_forward` and `reset_payload`, which CI
runs.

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
| `doc/` | Interface specification, design plan, design review, integration notes, release notes, known weaknesses |
