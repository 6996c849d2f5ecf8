# Flagfish-SACK

Flagfish-SACK is the selective-acknowledgment scoreboard of one 400GbE
analyzer port. It takes one receive range per cycle from the packet parser,
keeps a 1,024-segment receive window for each of 128 connections in 16 bitmap
memories, and returns for every range one ACK with the cumulative
acknowledgment and up to four SACK blocks (RFC 2018). It is one flat level,
`sack`, in ASAP7 at 850 MHz, with 21 `fakeregfile_128x64` macros.

<img src="doc/images/routed.png" width="300" alt="Routed layout: signal and clock wiring over the I/O and control band in the west, the context column and four bitmap bank columns">

The picture is the routed base revision of run R17, release 1.2, made by
`make layout-image` and reduced with ImageMagick, with the supply grid and
fill hidden. The register port pins are on the north edge, the scan pins on
the south edge and the range and ACK pins on the west edge.

<img src="doc/images/spares.png" width="300" alt="Base revision: cells and macros without wiring, the 42 spare modules cyan, the 62 spare flops magenta and the D-SACK spares yellow">
<img src="doc/images/limit3_eco.png" width="300" alt="Limit revision: the 24 spares that the metal-only change uses marked red and its 52 changed nets cyan, in the west band">

The second picture shows the base's spare cells of R17 (`make spare-image`):
42 modules of small gates (cyan), 62 spare flops on the clock branches
(magenta) and the D-SACK revision's spares (yellow). The third shows the
limit revision of R17 (`make limit3-image`): the 24 spares that its
metal-only change wires up (red) and the 52 nets that it changes (cyan).
The D-SACK revision's picture is `doc/images/dsack_eco.png`.

## Status

The three revisions are **signed off**, and release 1.2 is made from run R17
(section Release 1.2). Run R17 built the base, the D-SACK revision and the
limit revision in a clean clone with an empty `HOME`, which took each later
fix as it landed (record R17, section 9), recorded the sign-off figures of
all three, and ran `make signoff THREADS=8
SIGNOFF_ARGS=--release` on the same build: the sign-off command with the
release bars and the project's own checks on each revision. The record is
`runs/R17_release.rst`. `signoff/pending` holds no row.

Release 1.2 adds room for metal-only changes and one such change. The RTL
of the base stays as it was frozen (commit 1f36bca).

* The base carries spare cells over the whole block (design plan, sections
  9.6 and 9.7): 42 modules of NAND2, NOR2, AOI22, OAI22, XNOR2, AO22,
  inverters and two buffers, tied low, on a grid over the band, the strips
  and the slice channels, so that every logic cell lies within 22 um of a
  module, and 62 spare scan flops on the 37 clock branches that drive
  flops. They are 712 cells, 1.76 % of the base's. The own check `make
  spare-check` reports them by kind, region and branch and fails on a
  region or branch without spares; it fails on release 1.1's base.
* The limit revision (interface specification, section 4.5) caps every ACK
  at three SACK blocks under `CONTROL.LIMIT3`. Its RTL and bench changes are
  patches in `eco/limit3/`, its bench, coverage and mutants run in CI (`make
  function-limit3`), and its port traces with the bit clear equal the base's
  (`make trace-limit3`, record T03).
* The limit revision's layout is a metal-only change on the base's final
  database (`make limit3`, `eco/limit3/eco.tcl`): 23 spare gates and one
  spare flop are wired up, no cell is added, removed, moved or resized, fill
  included, and only the 52 changed nets differ. It needs nine masks, M1 to
  M5 and V1 to V4. Before the route is accepted the stage times it on its
  extraction against the base's floors.
* The base's post-route repair ran in a build for the first time: one net
  was 0.5 ps over the slew limit, and the stage now sizes up the driver of a
  net that `repair_design` leaves over a limit. Every ECO stage now holds its
  extraction to the 6 ps hold and 5 ps setup floors.
* The D-SACK revision is built again on the new base with its ECO and
  configuration unchanged: 358 ECO instances of the 500 allowed.

The D-SACK revision (interface specification, section 4.4) and the limit
revision are each built on the base revision's final database (`make dsack`,
`make limit3`). The D-SACK ECO renames five spare flops to its new
registers, adds 353 cells and removes one tie cell, and routes again only
the 622 nets that changed (sign-off counts 976 nets rerouted, since the
router also changed wires of nets next to new cells). The limit change
renames one spare flop to `control.limit3` and sign-off counts exactly its
52 nets rerouted.

Four sign-off checks were not applicable on each revision, and frozen on the
base too, with the command's reasons: antenna (ASAP7 has no antenna rules),
rebuilt (no committed view is listed), levels (no macro is a hardened block),
faults (no project-specific fault is listed) and frozen (the base
configuration freezes nothing). The DRC check ran on 50 of the die's 247
windows, its default sample, and three more draws of 50 ran on each
revision at the release. LVS traced metal and vias to the cell pins, since
ASAP7 has no LVS deck.

RTL freeze is declared at commit 1f36bca, the last commit that changed
`rtl/`. The block is one flat level, so its flat timing is the sign-off
timing.

## Release 1.2

Release 1.2 is commit d8d7ee8 with the build of run R17. At that commit,
`make signoff THREADS=8 SIGNOFF_ARGS=--release` found every stage of the
three revisions up to date and gave, with the release bars:

```
SIGNOFF PASS sack: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
SIGNOFF PASS sack_dsack: 30 passed; not applicable: antenna, rebuilt, levels, faults
SIGNOFF PASS sack_limit3: 30 passed; not applicable: antenna, rebuilt, levels, faults
```

and every own check of the three revisions passed (make exit 0). Three more
DRC draws on each revision (`--only drc --seed` 111, 112 and 113, each with
its own `--out`) passed as well. All three revisions ship: the base
revision's views in `build/flow/views`, the D-SACK revision's in
`build/eco/flow/views` and the limit revision's in
`build/limit3/flow/views` (integration notes, section 2).

## Release 1.1

Release 1.1 is commit 8117aab with the build of run R16
(`runs/R16_release.rst`). It stays buildable from that commit: in a clean
clone, `git checkout 8117aab`, make `build/` an empty folder (or a link to
one), and run `make signoff THREADS=8 SIGNOFF_ARGS=--release`, which builds
the base and the D-SACK revision and applies the release bars against the
figures recorded in that commit.

## Release 1.0

Release 1.0 is commit 9dca812 with the build of run R15
(`runs/R15_release.rst`). It stays buildable from that commit: in a clean
clone, `git checkout 9dca812`, make `build/` an empty folder (or a link to
one), and run `make signoff THREADS=8 SIGNOFF_ARGS=--release`, which builds
both revisions and applies the release bars against the figures recorded in
that commit.

## Targets and results

The table compares each target of the specification with the measured
figures of the three revisions and the run that gave them. Runs are listed
in `runs/runs.csv`, and the sign-off figures of R17 in `runs/signoff.csv`.
Timing, slew, drop and power are the recorded sign-off runs of R17 (record
R17, section 9), and the own checks are those of its release make at commit
d8d7ee8. The commits after d8d7ee8 change documents and records, and add the spare
check to CI's placement checks (`flow/flow.mk`), which no build stage reads.

| Target | Limit | Base revision | D-SACK revision | Limit revision | Run |
|---|---|---|---|---|---|
| Core clock, setup at SS, extracted | 1.176 ns, slack >= 0 | +49.7 ps | +29.6 ps | +49.2 ps | R17 |
| Hold at FF, extracted | >= 0 | +10.2 ps | +10.9 ps | +10.4 ps | R17 |
| Shift mode, setup at SS and hold at FF | >= 0 | +297.3 ps, +10.2 ps | +278.9 ps, +10.9 ps | +230.6 ps, +10.4 ps | R17 |
| Slew at SS, both modes | <= 320 ps | 302.5 ps | 302.5 ps | 302.5 ps | R17 |
| Throughput (bench workload) | >= 850 Mranges/s | 850.3 | 850.3 | 850.3 | R17 |
| Latency, range to ACK | <= 12 cycles | 8 | 8 | 8 | R17 |
| Outline | 1.5:1, 48 %, at most 22,170 um2 | 121.7 x 180.4 um, 21,953 um2, 47.98 % of the core | the same outline | the same outline | R17 (outline R07, commit 2a6f41c) |
| Utilisation after routing | 48 %, up to 7 points above | 54.3 % | 54.5 % | 54.3 % | R17, own check |
| Cells | about 50,000 planned, corrected to about 39,400 at the 1,024-segment window (design plan, section 9.1) | 33,585 synthesised, 40,409 placed, 712 of them spares | 34,284 synthesised, 40,761 placed | 33,237 synthesised, 40,409 placed | R17 |
| ECO instances (added and moved) | <= 500 | not applicable | 358 | 0 (a metal-only change) | R17 |
| SLVT share | <= 32 % | 13.0 % | 13.8 % | 13.0 % | R17, own check |
| Clock insertion, skew | <= 350 ps, <= 80 ps | 326.9 ps, 56.8 ps at SS | 326.9 ps, 56.8 ps at SS | 327.0 ps, 56.8 ps at SS | R17, own check (final SPEF) |
| Router violations, read-back, DRC, LVS | 0 | 0, 0, 0, pass | 0, 0, 0, pass | 0, 0, 0, pass | R17 |
| Equivalence, final to synthesised netlist | proved | proved, nothing undecided | proved against the revision's own synthesis | proved against the revision's own synthesis | R17 |
| Static IR drop at TT | <= 3 % (grid sized for 2 %) | 1.66 % (11.6 mV) | 1.66 % (11.6 mV) | 1.66 % (11.6 mV) | R17 |
| Power on the workload at TT | | 153.1 mW | 153.2 mW | 153.1 mW | R17 |
| Idle power | <= 15 % of full load | 9.4 % | 9.4 % | 9.4 % | R17, own check |
| Scan chains | every chain shifts | 9 of 9, 3,878 of 3,882 flops | 9 of 9, 3,878 of 3,882 flops | 9 of 9, 3,878 of 3,882 flops | R17, own check |
| Spares | a module within 22 um of every logic cell (design plan, section 9.7) | 19.16 um, 42 modules, 62 flops | 19.16 um | 19.16 um, 23 gates and 1 flop in use | R17, own check |
| Layers | signals M2-M7, power M8-M9 | routing check passed | routing check passed | routing check passed | R17 |

## Known weaknesses

* The spare flops made the clock tree larger (record R17, section 2):
  insertion delay rose from 305.6 to 326.9 ps and skew from 37.1 to 56.8 ps
  at SS, against limits of 350 and 80 ps, and idle power from 7.0 % to 9.4 %
  of full load. Which spare flops cause it was not found.
* The limit revision and the D-SACK revision both turn `spare_SDFHx1_8`
  into their control bit, so a revision with both changes would need
  another spare flop. No such revision is part of this release.
* The limit change finds the base nets it joins by their structure from
  named registers (`eco/limit3/eco.tcl`), so a base netlist synthesised
  otherwise needs its net finders checked again; the stage stops on a
  structure it does not recognise, and equivalence judges the result.
* The base's post-route repair ran in R17 and sized one driver up because
  `repair_design` left a net 0.5 ps over the slew limit. Repair judges the
  nets it touches on its own estimate, which run D3 showed 11.7 ps
  optimistic on one net (record R17, section 7); the stages now fail on any
  miss of the floors on the extraction, but do not repair such a miss by
  themselves. The D-SACK timing round has never repaired anything.
* Sign-off's routing check holds nets with a non-default rule to the LEF's
  spacing, not to `CLOCK_TRUNK`'s. The router's read-back (`make
  route-readback`) is what checks the rule, on its first pass only.
* The sign-off DRC runs on 50 of the die's 247 windows per draw (four draws
  on each revision in R17), and the register file has no layout, so DRC
  sees it as its LEF pins.
* The static drop rests on the macro model's Liberty power and on the 1.5 mW
  that the specification adds for each macro. Both are estimates. At SS the
  drop is 2.04 % (sign-off's power and IR checks on R11's database with the
  new M8 and M9 pitch, design plan, section 10).
* Verilator 5.046 does not re-evaluate logic fed only by variables that
  class methods write (`tests/cases/verilator_class_write`). The testbench
  therefore writes every DUT pin from a module-level process, and other
  draws of mutants run (record T02).
* Mutants left by other draws (record T02): 8 and 104 are redundant terms
  shown by argument only, 24 needs a reset shorter than the specified
  minimum, 10 shows only with `scan_en` high and 16 changes no output; 10
  and 16 rest on SymbiYosys proofs in `tests/cases/mutant_proofs`, which CI
  does not run. Draws with seeds 31, 32, 41 and 42 on the limit revision
  left 11 more survivors in base logic, which the base bench leaves with the
  same seeds (32 and 42 checked); they have no test yet. The bench allows,
  but never provokes, the two `reg_rdata` changes that follow a register
  reset (interface specification, section 2.4).
* The limit revision's bench cannot tell at which stage `LIMIT3` is sampled
  inside the window that the rule of section 4.4 leaves free.

## Test command

```
make test
```

It runs the reference model's tests, `signoff run signoff/sack.toml --only
lock,design,bench,coverage,mutants`, the same checks on the D-SACK revision
(`signoff/sack_dsack.toml`) and on the limit revision
(`signoff/sack_limit3.toml`), and the flow through detailed placement with
its constraint, placement and supply checks, the floorplan check, the spare
check and `signoff run --early` on the placed database. `.ci/run` calls it
step by step.

`make signoff` rebuilds the three revisions from a clean checkout: the base
to GDS and the hand-off views, then the D-SACK ECO and the limit revision's
metal-only change on the base's final database, each with its own GDS and
views. It runs `signoff run` on `signoff/sack.toml`, `signoff/sack_dsack.toml`
and `signoff/sack_limit3.toml`, the project's own checks on each revision
(`make own-checks`, `make dsack-checks`, `make limit3-checks`) and the
worst-path report, and fails if any fails. In R17 (`THREADS=8`), with other runs
sharing the machine, the base took 68 minutes of stage time to its views,
the D-SACK revision 24 and the limit revision 19. `SIGNOFF_ARGS=--record` renews
`runs/signoff.csv`, and `SIGNOFF_ARGS=--release` applies the release bars,
which compare against that record; the command refuses the two together, so
the record is written and committed first. The own checks are the scan
shift simulation (`make scan-sim`), a four-state simulation in which no
control output is unknown after reset (`make xcheck`), clock insertion delay,
skew and clock-pin slew at every corner with the final SPEF (`make
clock-check`), utilisation against 48 % (`make util-check`), the SLVT share
(`make vt-check`), idle power against full load (`make idle-power`), the
router's first pass on the final database, which must count no violation
(`make route-readback`), and the spare check (`make spare-check`). `make
worst-paths` lists the five worst setup paths at SS and hold paths at FF in
each mode.

Other targets: `make trace` (port-trace comparison of the current RTL with the
RTL before restructuring, commit c17f430), `make trace-dsack` and `make
trace-limit3` (the same for each revision with its bit clear against the
base), `make eco-tree` and `make limit3-tree` (the revisions' source trees in
`build/eco/dsack` and `build/eco/limit3`), `make model` (Murphi models, outside
CI), `make place`, `make cts`, `make route`, `make eco`, `make finish`,
`make views` (GDS, LEF, Liberty and SPEF for SS, TT and FF, netlist and SDC in
`build/flow/views`), `make dsack` and `make limit3` (each revision's final
database), `make dsack-views` and `make limit3-views` (the same views in
`build/eco/flow/views` and `build/limit3/flow/views`), `make limit3-masks`
(the layers whose shapes differ from the base's), `make spare-check-test`
(the spare check on the database before any spare, which must fail), `make
place-image`, `make layout-image`, `make spare-image`, `make dsack-image` and
`make limit3-image`.

## Tools

The project needs the machine's `signoff` command (version 1.6d), which is its
sign-off, OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`,
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout,
Python 3 with pytest, rumur for `make model`, ImageMagick for the reduced
pictures, and SymbiYosys with Yices for the two proofs in
`tests/cases/mutant_proofs`, which run outside CI.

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
| `eco/` | D-SACK revision (RTL and bench patches, delta logic, ECO stage) and limit revision (RTL and bench patches, metal-only change) |
| `scripts/` | Own checks and the trace comparison |
| `signoff/` | Sign-off configuration, locked limits, open items |
| `runs/` | Run table and run records |
| `doc/` | Interface specification, design plan, design review |
