# Flagfish-SACK

Flagfish-SACK is the selective-acknowledgment scoreboard of one 400GbE
analyzer port. It takes one receive range per cycle from the packet parser,
keeps a 1,024-segment receive window for each of 128 connections in 16 bitmap
memories, and returns for every range one ACK with the cumulative
acknowledgment and up to four SACK blocks (RFC 2018). It is one flat level,
`sack`, in ASAP7 at 850 MHz, with 21 `fakeregfile_128x64` macros.

<img src="doc/images/routed.png" width="300" alt="Routed layout: signal and clock wiring over the I/O and control band in the west, the context column and four bitmap bank columns">

The picture is the routed design of run R11 (commit 19c8fad), made by
`make layout-image` and reduced with ImageMagick, with the supply grid and
fill hidden. The register port pins are on the north edge, the scan pins on
the south edge and the range and ACK pins on the west edge.

## Status

The design is **not signed off**. Run R11, `make signoff` from a clean
checkout (commit b8c2db0, resumed at the ECO stage at commit 19c8fad), passed
25 checks of the sign-off command, among them slack in both modes at every
corner, DRC, LVS, routing, power and IR, and every one of the project's own
checks. Two items are not met and stand in `signoff/pending`:

* equiv: two of the eight spare flops for the D-SACK revision are left
  undecided by the equivalence check. The cause is not found.
* electrical: one pin, the scan enable at a clock gate, is 1 ps over the
  320 ps slew limit at SS.

The slack check of R11 also failed on a pending row of R10 under which nothing
failed any more. With that row removed, `signoff run signoff/sack.toml` on
R11's database (commit 671ebbe) gave `SIGNOFF OPEN sack (not signed off): 27
passed; open: equiv, electrical`, and its record check passed against
`runs/signoff.csv`.

The static IR drop (2.82 % at TT) is within the 3 % limit but above the 2 %
that the grid is sized for, because the sign-off counts 6.2 mW for each macro
(its Liberty power plus the specification's 1.5 mW).

The block is one flat level, so its flat timing is the sign-off timing.

Five sign-off checks were not applicable in R11, with the command's reasons:
frozen (the configuration freezes nothing, since there is no ECO
configuration yet), antenna (ASAP7 has no antenna rules), rebuilt (no
committed view is listed), levels (no macro is a hardened block) and faults
(no project-specific fault is listed). The DRC check ran on 50 of the die's
247 windows, its default sample, and LVS traced metal and vias to the cell
pins, since ASAP7 has no LVS deck.

RTL freeze is declared at commit 1f36bca, the last commit that changed
`rtl/`. Later RTL changes need a reason from a report, a review or a
failing test. From the freeze on, CI also runs the coverage check (R10: 100 %
of lines and branches, with two unreachable branches excluded in
`signoff/sack.toml` with their reasons; mutants 100 %).

Spares for the D-SACK revision (eight scan flops and 64 gates) are placed
among the RB and AG acknowledgment registers. The design plan, section 9.2,
gives the room there (153 um2 free in a 20 x 20 um window in R11).

## Targets and results

The table compares each target of the specification with the latest measured
figure and the run that gave it. Runs are listed in `runs/runs.csv`, and the
sign-off figures of R11 in `runs/signoff.csv`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS, extracted | 1.176 ns, slack >= 0 | +16.7 ps | R11, 19c8fad |
| Hold at FF, extracted | >= 0 | +10.8 ps | R11, 19c8fad |
| Shift mode, setup and hold | >= 0 | +357.0 ps, +10.8 ps | R11, 19c8fad |
| Slew at SS | <= 320 ps | 321 ps, 1 pin over | R11, 19c8fad |
| Throughput (bench workload) | >= 850 Mranges/s | 850.3 | R11, 19c8fad |
| Latency, range to ACK | <= 12 cycles | 8 | R11, 19c8fad |
| Outline | 1.5:1, 48 % | 1.4995, 47.98 % (117.40 x 176.04 um core) | R07, 2a6f41c |
| Utilisation after routing | 48 %, up to 7 points above | 53.6 % | R11, own check |
| Cells | about 50,000 | 33,585 synthesised, 39,425 placed | R11, 19c8fad |
| SLVT share | <= 32 % | 12.8 % | R11, own check |
| Clock insertion, skew | <= 350 ps, <= 80 ps | 310 ps, 39 ps at SS (extracted) | R11, own check with the SPEF |
| Router violations, DRC, LVS | 0 | 0, 0, pass | R11, 19c8fad |
| Equivalence, final to synthesised netlist | proved | 2 spare flops undecided | R11, 19c8fad |
| Static IR drop at TT | <= 3 % (grid sized for 2 %) | 2.82 % | R11, 19c8fad |
| Power on the workload at TT | | 152.4 mW, 130.5 mW of it in macros | R11, 19c8fad |
| Idle power | <= 15 % of full load | 6.9 % | R11, own check |
| Scan chains | every chain shifts | 9 of 9, 3,814 of 3,818 flops | R11, own check |
| Layers | signals M2-M7, power M8-M9 | routing check passed | R11, 19c8fad |

## Known weaknesses

* Global placement stalls at an overflow of 0.11 to 0.14 and then diverges
  (GPL-0305), so it stops at 0.15 and legalisation removes the rest. Region
  groups (fences) for the bitmap slices made it diverge too, so the slices sit
  beside their banks only through connectivity.
* The ECO stage redraws every signal wire along the kept guides. Given only
  the changed nets, the router stopped at a pin without an access point
  (DRT-1231) on a net that repair had not touched. A repair therefore costs a
  whole detailed route.
* The sign-off DRC ran on 50 of the die's 247 windows in R10 and R11 (its
  default sample), and the register file has no layout, so DRC sees it as its
  LEF pins.
* In R11, `make clock-check` read the final database with parasitics
  estimated from placement (242 ps of insertion, 35 ps of skew), since
  `CHECK_SPEF` was empty. Run again by hand with the extracted SPEF it gave
  310 ps and 39 ps at SS. It now takes the final SPEF by default, which no
  full run has used yet.
* The static drop rests on the macro model's Liberty power, which makes up
  99 mW of the 130.5 mW counted in the macros, and on the 1.5 mW that the
  specification adds for each macro. Both are estimates.
* Verilator missed changes that class methods made to DUT pins, so the
  testbench drives the stream pins and test mode from module code. The
  register port and reset pins are still written from class tasks. They pass,
  but follow the same pattern.

## Test command

```
make test
```

It runs the reference model's tests, `signoff run signoff/sack.toml --only
lock,design,bench,coverage,mutants`, and the flow through detailed placement with its
constraint, placement and supply checks, the floorplan check and
`signoff run --early` on the placed database. `.ci/run` calls it step by step.

`make signoff` rebuilds every stage from a clean checkout to GDS and the
hand-off views, runs `signoff run signoff/sack.toml` in full and then the
project's own checks (`make own-checks`), and fails if either fails. It takes
about 100 minutes on 8 threads (`THREADS=8`). `SIGNOFF_ARGS=--record` renews
`runs/signoff.csv`. The own checks are the scan shift simulation (`make
scan-sim`), a four-state simulation in which no control output is unknown after
reset (`make xcheck`), clock insertion delay, skew and clock-pin slew at every
corner (`make clock-check`), utilisation against 48 % (`make util-check`), the
SLVT share (`make vt-check`) and idle power against full load (`make
idle-power`).

Other targets: `make trace` (port-trace comparison of the current RTL with the
RTL before restructuring, commit c17f430), `make model` (Murphi models, outside
CI), `make place`, `make cts`, `make route`, `make eco`, `make finish`,
`make views` (GDS, LEF, Liberty and SPEF for SS, TT and FF, netlist and SDC in
`build/flow/views`), `make place-image` and `make layout-image`.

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
| `scripts/` | Own checks and the trace comparison |
| `signoff/` | Sign-off configuration, locked limits, open items |
| `runs/` | Run table and run records |
| `doc/` | Interface specification, design plan, design review |
