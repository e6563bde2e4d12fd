# Dabola-FSA

Dabola-FSA is a NAND flash speed adapter for an emulator daughter card, built in
IHP SG13G2 as one flat level, `fsa_chip`. A flash controller running in the
emulator at a few MHz sees one ONFI target with two LUNs on the west pads.
Behind it the chip drives two real 8-bit asynchronous SDR NAND channels at
timing mode 5, each with two dies of two planes, and moves pages between the
two sides through eight 4 KiB page buffers. The core runs at 115 MHz, holds
about 31,000 logic cells and eleven SRAM macros, and sits in a ring of 88
pads with a 400 um keep-out at its northeast corner for the analog team.

![Routed chip, run route13](runs/img/route13_routed.png)

The design is **not signed off**. Route13 is the whole chain from a clean
checkout with the ECO on the routed database (`flow/eco.tcl`) in it, run as
`make route` at 2d483f9 and then `make signoff-build` at c4c1967 in the same
clone (the commits between change no input of the steps up to routing), and
the best run: its sign-off leaves open only what `signoff/pending` lists.
Setup and hold pass in all three modes at every corner on sign-off's own
extraction (setup +0.103 ns at the slow corner, hold +0.072 ns slow and
+0.050 ns fast). Slew, capacitance and fanout meet their limits, and every
clock pin is under 150 ps at the typical corner (worst 126.7 ps). DRC (with
density fill and the seal ring) finds no marker, LVS passes, and the
project's checks all pass. What stays open: the mutant score (25 of 30, 26
needed), the die-plane busy goal, the bench's run time, and the routing
check's top layer, which the specification's limit sets to Metal5 for ports
too, where each signal port of this chip is a pad's bond pad on TopMetal2.

The RTL is frozen at 36f21b4: the misses that route7 leaves are layout
ones, and none asks for an RTL change. From here on an RTL change needs a
reason from a report, a review finding or a failing test. One change has
been made since, for a failing test: a 06h-E0h that changed LUN returned A5h
for its first data byte when RE# fell at the specified minimum of 16 core
cycles after WE# rose, because the target's LUN select moved one cycle ahead
of that LUN's read column and the data cache first fetched the old column's
word. In 02e4d65 the data source reads as invalid in that cycle, and
`+test=basic` now makes eight column changes at 16 and at 17 cycles (it
fails with A5h on every LUN switch at 36f21b4's RTL). With the freeze
the core outline was derived again from route7's routed cell area: the core
is 2128.32 x 2128.14 um in a 2929 um die (`die_area_um2` 8,579,041), the
outline of route8 and of route10 to route13. Route6 and route7 ran on the
previous outline, 2108.64 x 2109.24 um in 2910 um.

The chip is one flat level, so its timing is flat already: sign-off times the
whole netlist, pads included, with no block models.

Sign-off's routing check holds ports to the top signal layer too, and
finds the 66 signal pads' bond pads on TopMetal2. The requirement routes
signals on Metal1 to Metal5, which the layout keeps (no signal wire on
TopMetal1 or TopMetal2 in route13), so the limit misstates the requirement
for a chip with pads; the item stays in the pending list.

## Targets

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Core clock, slow corner with 5% OCV | 8.695 ns, WNS >= 0 | WNS +0.103 ns on extracted wires with propagated clocks (placed with ideal clocks: +0.17 ns at a073dda, +0.013 ns at 5895ee8) | route13 sign-off, c4c1967; place4; ci_flow clone | closed |
| Setup and hold after the clock trees | >= 0 | after the second repair at global route setup -0.452 ns on the scheduler's held-command clock-gate enables, hold -0.089 ns, which the ECO on the routed database closes | route13, 2d483f9 | closed at sign-off |
| Setup and hold on extracted wires, every mode | >= 0 | setup +0.103 ns slow in func and bist (+2.296 ns in shift), hold +0.072 ns slow and +0.050 ns fast in every mode, TNS 0; before the ECO setup -0.648 ns and hold +0.041 / -0.024 ns | route13 sign-off, c4c1967 | closed |
| Slew, capacitance, fanout, clock-pin slew | Liberty, 300 fF, 8, 150 ps at typical | no miss; worst clock pin 126.7 ps (route12: 3 SRAM inputs over their slew limit and 56 clock pins over 150 ps) | route13 sign-off, c4c1967 | closed |
| SRAM clock lead over the register leaves | about 1 ns | 1.214 ns (slow corner, mean of the 11 macro pins against the 6,870 registers) | route13, `scripts/clock_skew.tcl`, c4c1967 | closed |
| Logic cells at the first synthesis | about 31,000, `WINDOW` 8 to 32 | 30,871 at `WINDOW` = 17 | window, aabb156 | closed |
| Utilization (cells and macros over the core less the keep-out) | 52% | 52.01% on the frozen outline (`scripts/utilization.tcl`, 901,965 um2 of cells) | route13, c4c1967 | closed |
| Global-route overflow, router violations | 0 | 0 tiles; 0 violations after detailed routing and after each of the three ECO passes | route13, 2d483f9 and c4c1967 | closed |
| Die-plane busy share on the sustained workload | >= 90% | 32.8% (derived 32.8) | bench `+test=workload`, 3eab6d9 | open: the specification's derivation shows the cause |
| Scheduler select, issue and mark | one core cycle | RTL assertion and unit bench pass | tests/unit, in CI on 5e67e96 | closed |
| Page-buffer read to channel FIFO | <= 5 core cycles | 5, RTL assertion and unit bench | tests/unit, in CI on 5e67e96 | closed |
| Virus power against the workload | >= 1.3 | 1.757: virus 39.10 mW, workload 22.26 mW of core power (sign-off's power reads 36.20 mW on the virus, pads included) | route13, `scripts/power_ratio.sh`, c4c1967 | closed |
| Static IR drop per rail at the virus power | <= 1.6% (24 mV at 1.25 times) | sign-off: VDD 0.111% (1.33 mV), VSS 0.133% (1.60 mV); the hand-off maps at 1.25 times the virus read 9.20 mV (VDD) and 6.58 mV (VSS) | route13 sign-off and `scripts/ir_maps.tcl`, c4c1967 | closed |
| DRC, LVS, antennas | clean | DRC 0 markers (density included, the kit's extra rules off for over 10,000 cells), LVS 27 of 27, antennas pass | route13 sign-off, c4c1967 | closed |
| Bench runs on RTL and on the final netlist | 12 pass, under 40 s | 12 pass on RTL in 50.5 s beside the other checks (route13; 43.4 s in route11, 57.2 s in route12), 34.3 to 46.0 s in bench-only runs; gate simulation 24 of 24 | route13 sign-off, c4c1967 | open: time |
| Mutants | 26 of 30 and 14 of 20 caught | 25 of 30 (3 equivalent), control 19 of 20 | route13 sign-off, c4c1967 (route10 and route11 the same, route12 24) | open |
| Equivalence, RTL to final netlist | equal | passes (6 of 6 items, scan held off) | route13 sign-off, c4c1967 | closed |
| Coverage | 90% of lines and branches | lines 98.8%, branches 97.5% | route13 sign-off, c4c1967 | closed |
| Protocol models | no error, each under 5 min | operation model 3 runs, scheduler model 1 run, no error; planted faults caught | `make model`; model records at 8ab0ec8 (operation) and 01cf0d2 (scheduler) | closed |

The figures come from the run records in `runs/`, each of which names its
commit.

## Tools

The project needs the machine's sign-off command `signoff` (its verdict is the
only sign-off), OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys
with read_slang, Verilator 5, Icarus Verilog, KLayout, the IHP SG13G2 kit in
`$PDK_ROOT`, rumur for the protocol models (Debian package), and Python 3 with
numpy for the wire parasitics fit (`scripts/rc_fit.py`, outside CI).

## Test

```
make ci
```

runs `signoff run signoff/fsa_chip.toml --only lock,design,bench,mutants`, every unit
bench (`tests/unit/run.sh`), and the flow through placement with the
floorplan check, the placement checks, their failing cases and
`signoff run --early` on the placed database. `.ci/run` installs what these
use and calls it.

Other targets: `make synth`, `make place`, `make route`, `make gds`,
`make eco` (the three-pass ECO on the routed database, part of the `gds` chain), `make handoff` (the hand-off views in `build/handoff/`, which `make handoff-readback` reads back), `make model` (Murphi models, outside CI), `make cells` (cell count per unit)
`make signoff` (rebuilds from a clean checkout and runs the whole
sign-off and the project's own checks) and `make signoff-build` (the same
on the build as it stands, redoing only the stages whose inputs changed).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; `fsa_chip` holds the pads, `fsa_core` the units |
| `tb/` | top-level testbench with NAND die, emulator and SPI models and the reference model |
| `tests/unit/` | unit benches; `tests/cases/` inputs for the project's own checks |
| `model/` | Murphi models of the operation protocol and the scheduler pipeline |
| `constraints/` | SDC by mode (`func`, `shift`, `bist`) |
| `flow/` | ORFS configuration and the project's Tcl hooks |
| `scripts/` | the project's own checks (scan shift, four-state reset, power ratio, utilization, clock skew, IR maps, floorplan) |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, design review, models, integration notes, checks |
| `runs/` | run table and records |
