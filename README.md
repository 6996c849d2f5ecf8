# Flagfish-SACK

Flagfish-SACK is the selective-acknowledgment scoreboard of one 400GbE
analyzer port. It takes one receive range per cycle from the packet parser,
keeps a 1,024-segment receive window for each of 128 connections in 16 bitmap
memories, and returns for every range one ACK with the cumulative
acknowledgment and up to four SACK blocks (RFC 2018). It is one flat level,
`sack`, in ASAP7 at 850 MHz, with 21 `fakeregfile_128x64` macros.

<img src="doc/images/routed.png" width="300" alt="Routed layout: signal and clock wiring over the I/O and control band in the west, the context column and four bitmap bank columns">

The picture is the routed base revision of run R12 (commit 83afd33), made by
`make layout-image` and reduced with ImageMagick, with the supply grid and
fill hidden. The register port pins are on the north edge, the scan pins on
the south edge and the range and ACK pins on the west edge.

<img src="doc/images/dsack_eco.png" width="300" alt="D-SACK revision: cells and macros without wiring, the ECO's cells and new registers marked red in the west band">

The second picture is the D-SACK revision of run R15 with its cells and
macros only. The 355 cells that the ECO added and its five new registers are
drawn red with a yellow edge, at least 0.6 um wide; they sit in the band
in the west. It was made by `eco/dsack/eco_image.sh` (`make
dsack-image`) on R15's final database and reduced with ImageMagick.

## Status

Both revisions are **signed off**, and release 1.0 is made from run R15
(section Release 1.0). Run R15 built both revisions with `make signoff
THREADS=8` in a clean clone with an empty `HOME`: the base revision to GDS
and views, then the D-SACK revision as an ECO on the base's final database.
It then recorded the sign-off figures of both and ran the sign-off command
with the release bars and the project's own checks on both. The base's
stage and sign-off figures in R15 equal those of R12, whose record is
`runs/R12_closure.rst`. `signoff/pending` holds no row.

The D-SACK revision (interface specification, section 4.4) is built as an
ECO on the base revision's final database (`make dsack`). Its RTL and bench
changes are patches in `eco/dsack/`, and its bench, coverage and mutants
pass in CI (`make function-dsack`). Its port traces with the enable clear
equal the base's (`make trace-dsack`, record T01). The ECO stage renames five
spare flops to the new registers on their clock leaves and chain places,
adds 355 cells and removes one tie cell, leaves the clock tree untouched,
and removes and routes again only the wires of the 630 nets that changed, in
about 13 minutes (sign-off counts 1,295 nets rerouted: the router also
changed wires of nets that the ECO did not touch). The
record is `runs/R14_dsack_eco.rst`. The route stops of R13 came from the
base database as the router reads it back: the clock nets' double-spacing
rule gave 818 violations against the supply rails with no edit at all, so
the ECO lifts that rule for its route and puts it back after it.

Five sign-off checks were not applicable on the base and four on the
revision, with the command's reasons: frozen (the base configuration freezes
nothing), antenna (ASAP7 has no antenna rules), rebuilt (no committed view is
listed), levels (no macro is a hardened block) and faults (no
project-specific fault is listed). The DRC check ran on 50 of the die's 247
windows, its default sample, and LVS traced metal and vias to the cell pins,
since ASAP7 has no LVS deck.

RTL freeze is declared at commit 1f36bca, the last commit that changed
`rtl/`. The block is one flat level, so its flat timing is the sign-off
timing.

## Release 1.0

Release 1.0 is commit 9dca812 with the build of run R15. At that commit,
`make signoff THREADS=8 SIGNOFF_ARGS=--release` found every stage of both
revisions up to date and gave, with the release bars:

```
SIGNOFF PASS sack: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
SIGNOFF PASS sack_dsack: 30 passed; not applicable: antenna, rebuilt, levels, faults
```

and every own check of both revisions passed (make exit 0). Both revisions
ship: the base revision's views in `build/flow/views` and the D-SACK
revision's in `build/eco/flow/views` (integration notes, section 2). The run
record is `runs/R15_release.rst`.

## Targets and results

The table compares each target of the specification with the measured
figures of both revisions and the run that gave them. Runs are listed in
`runs/runs.csv`, and the sign-off figures of R15 in `runs/signoff.csv`. R15's
build ran at commits b0c2561 (base stages) and c089db7 (the revision's
stages), and its sign-off at commit 9dca812 (`runs/R15_release.rst`). Its base
figures equal R12's (commit 83afd33) in every stage and sign-off figure.

| Target | Limit | Base revision | D-SACK revision | Run |
|---|---|---|---|---|
| Core clock, setup at SS, extracted | 1.176 ns, slack >= 0 | +19.0 ps | +10.8 ps | R15 |
| Hold at FF, extracted | >= 0 | +9.9 ps | +10.3 ps | R15 |
| Shift mode, setup and hold | >= 0 | +281.6 ps at SS, +9.9 ps at FF | +258.0 ps at SS, +10.3 ps at FF | R15 |
| Slew at SS, both modes | <= 320 ps | 312.7 ps | 315.5 ps | R15 |
| Throughput (bench workload) | >= 850 Mranges/s | 850.3 | 850.3 | R15 |
| Latency, range to ACK | <= 12 cycles | 8 | 8 | R15 |
| Outline | 1.5:1, 48 %, at most 22,170 um2 | 121.7 x 180.4 um, 21,953 um2, 47.98 % of the core | the same outline | R15 (outline R07, commit 2a6f41c) |
| Utilisation after routing | 48 %, up to 7 points above | 53.6 % | 53.8 % | R15, own check |
| Cells | about 50,000 | 33,585 synthesised, 39,438 placed | 34,284 synthesised, 39,792 placed | R15 |
| ECO instances (added and moved) | <= 500 | not applicable | 360 | R15 |
| SLVT share | <= 32 % | 13.1 % | 13.8 % | R15, own check |
| Clock insertion, skew | <= 350 ps, <= 80 ps | 309.6 ps, 38.7 ps at SS | 310.0 ps, 39.0 ps at SS | R15, own check (final SPEF) |
| Router violations, DRC, LVS | 0 | 0, 0, pass | 0, 0, pass | R15 |
| Equivalence, final to synthesised netlist | proved | proved, nothing undecided (3,852 of 3,852 registers in R12) | proved against the revision's own synthesis, nothing undecided (3,858 registers, as counted in R14b) | R15 |
| Static IR drop at TT | <= 3 % (grid sized for 2 %) | 1.66 % (11.6 mV) | 1.66 % (11.6 mV) | R15 |
| Power on the workload at TT | | 152.4 mW (130.5 mW of it in macros in R12) | 152.5 mW | R15 |
| Idle power | <= 15 % of full load | 7.0 % | 7.0 % | R15, own check |
| Scan chains | every chain shifts | 9 of 9, 3,816 of 3,820 flops | 9 of 9, 3,816 of 3,820 flops | R15, own check |
| Layers | signals M2-M7, power M8-M9 | routing check passed | routing check passed | R15 |

## Known weaknesses

* After detailed routing, functional nets exceed the slew limit by up to
  32 ps although global route repairs with a 10 ps margin. The base ECO
  stage then repairs them and redraws every signal wire along the kept
  guides, since the router, given only the changed nets, stopped at a pin
  without an access point (DRT-1231) in R11. In R12 and R15 that cost about
  50 minutes. The cause found for the D-SACK ECO (below) probably explains
  R11's stop too, but the base stage was not changed, since that would
  change the signed-off base.
* The D-SACK ECO lifts the clock nets' double-spacing rule while it routes
  and puts it back after it. New wires may therefore lie at the layers' own
  spacing from a clock wire; how many do was not counted. Sign-off's routing
  check holds nets with a non-default rule to the LEF's spacing in both
  revisions.
* The D-SACK ECO's own repair sees placement parasitics, which were 38 ps
  optimistic at the new-block edge registers in R14a. The timing round on
  the extracted route (`eco/dsack/eco_timing.tcl`) would repair such a miss
  with new cells and changed nets only, but its repair branch has not run:
  R14b, R14c and R15 met the floors (5 ps setup, 6 ps hold) without it.
* The sign-off DRC ran on 50 of the die's 247 windows (its default sample),
  and the register file has no layout, so DRC sees it as its LEF pins.
* The static drop rests on the macro model's Liberty power and on the 1.5 mW
  that the specification adds for each macro. Both are estimates. At SS the
  drop is 2.04 % (sign-off's power and IR checks on R11's database with the
  new M8 and M9 pitch, design plan, section 10).
* Verilator missed changes that class methods made to DUT pins, so the
  testbench drives the stream pins and test mode from module code. The
  register port and reset pins are still written from class tasks. They pass,
  but follow the same pattern.

## Test command

```
make test
```

It runs the reference model's tests, `signoff run signoff/sack.toml --only
lock,design,bench,coverage,mutants`, the same checks on the D-SACK revision
(`signoff/sack_dsack.toml`), and the flow through detailed placement with its
constraint, placement and supply checks, the floorplan check and
`signoff run --early` on the placed database. `.ci/run` calls it step by step.

`make signoff` rebuilds both revisions from a clean checkout: the base to GDS
and the hand-off views, then the D-SACK ECO on the base's final database with
its own GDS and views. It runs `signoff run` on `signoff/sack.toml` and on
`signoff/sack_dsack.toml`, the project's own checks on each revision (`make
own-checks`, `make dsack-checks`) and the worst-path report, and fails if any
fails. In R15 (`THREADS=8`) the base took 116 minutes and the D-SACK revision
19. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`, and
`SIGNOFF_ARGS=--release` applies the release bars, which compare against
that record; the command refuses the two together, so the record is written
and committed first. The own checks are the scan
shift simulation (`make scan-sim`), a four-state simulation in which no
control output is unknown after reset (`make xcheck`), clock insertion delay,
skew and clock-pin slew at every corner with the final SPEF (`make
clock-check`), utilisation against 48 % (`make util-check`), the SLVT share
(`make vt-check`) and idle power against full load (`make idle-power`). `make
worst-paths` lists the five worst setup paths at SS and hold paths at FF in
each mode.

Other targets: `make trace` (port-trace comparison of the current RTL with the
RTL before restructuring, commit c17f430), `make trace-dsack` (the same for
the D-SACK revision with its enable clear against the base), `make eco-tree`
(the revision's source tree in `build/eco/dsack`), `make model` (Murphi models, outside
CI), `make place`, `make cts`, `make route`, `make eco`, `make finish`,
`make views` (GDS, LEF, Liberty and SPEF for SS, TT and FF, netlist and SDC in
`build/flow/views`), `make dsack` (the D-SACK ECO and its final database),
`make dsack-views` (the same views of the D-SACK revision in
`build/eco/flow/views`), `make place-image` and `make layout-image`.

## Tools

The project needs the machine's `signoff` command (version 1.6d), which is its
sign-off, OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`,
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout,
Python 3 with pytest, rumur for `make model`, and ImageMagick for the
reduced pictures.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | Simulation models of the register file macro and the clock gate cell |
| `tb/` | Testbench, its reference model, the trace bench |
| `model/` | Python reference model and Murphi models |
| `tests/cases/` | Vector files written by `model/gen_cases.py` |
| `constraints/` | SDC for modes `func` and `shift` |
| `flow/` | Synthesis settings and the flow stages |
| `eco/` | D-SACK revision: RTL and bench patches, delta logic and ECO stage |
| `scripts/` | Own checks and the trace comparison |
| `signoff/` | Sign-off configuration, locked limits, open items |
| `runs/` | Run table and run records |
| `doc/` | Interface specification, design plan, design review |
