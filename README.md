# Dabola-FSA

Dabola-FSA is a NAND flash speed adapter for an emulator daughter card, built in
IHP SG13G2 as one flat level, `fsa_chip`. A flash controller running in the
emulator at a few MHz sees one ONFI target with two LUNs on the west pads.
Behind it the chip drives two real 8-bit asynchronous SDR NAND channels at
timing mode 5, each with two dies of two planes, and moves pages between the
two sides through eight 4 KiB page buffers. The core runs at 115 MHz, holds
about 31,000 logic cells and eleven SRAM macros, and sits in a ring of 88
pads with a 400 um keep-out at its northeast corner for the analog team.

![Routed chip, run route12](runs/img/route12_routed.png)

The design is **not signed off**. Route12 (the flow of 5dde204 on route10's
routed database) is the best run, and its sign-off run ends SIGNOFF OPEN
with 23 checks passed. Setup and hold pass in all three modes at every
corner on sign-off's own extraction (setup +0.109 ns at the slow corner,
hold +0.052 ns slow and +0.051 ns fast), after the three-pass ECO on the
routed database (`flow/eco.tcl`), which is now part of the `gds` chain. DRC
(with density fill and the seal ring) finds no marker, LVS passes, and the
project's checks all pass. What stays open is listed in `signoff/pending`:
56 clock pins over 150 ps of slew at the typical corner, three SRAM inputs
over their slew limit, the mutant score (24 or 25 of 30, 26 needed), the
die-plane busy goal, the bench's run time and a `tool:` row on the routing
layers. Route10 is the whole chain from a clean checkout (`make signoff` on
40b472e, before the ECO joined the chain), which ended SIGNOFF OPEN with
setup at -0.336 ns.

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
outline of route8 and of route10 to route12. Route6 and route7 ran on the
previous outline, 2108.64 x 2109.24 um in 2910 um.

The chip is one flat level, so its timing is flat already: sign-off times the
whole netlist, pads included, with no block models.

Sign-off's routing check counts the signal pads' bond pads, the ports' pins
on TopMetal2, as nets above Metal5. Tried again with sign-off 1.6d on route10
to route12, it still does; the detailed router's layer summary (no wire on TopMetal1 or TopMetal2)
stands in for it, and the item is a `tool:` row in the pending list.

## Targets

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Core clock, slow corner with 5% OCV | 8.695 ns, WNS >= 0 | WNS +0.109 ns on extracted wires with propagated clocks (placed with ideal clocks: +0.17 ns at a073dda, +0.013 ns at 5895ee8) | route12 sign-off, 5dde204; place4; ci_flow clone | closed |
| Setup and hold after the clock trees | >= 0 | setup +0.081 ns (repair margin 0.1); after the second repair at global route setup -0.324 ns on a scheduler clock-gate enable, hold -0.077 ns, which the ECO on the routed database closes | route10, 40b472e | closed at sign-off |
| Setup and hold on extracted wires, every mode | >= 0 | setup +0.109 ns slow in func and bist (+2.725 ns in shift), hold +0.052 ns slow and +0.051 ns fast in every mode; before the ECO (route10) setup -0.336 ns and hold -0.054 / -0.038 ns | route12 sign-off, 5dde204 | closed |
| Slew, capacitance, fanout, clock-pin slew | Liberty, 300 fF, 8, 150 ps at typical | 3 SRAM inputs over their 0.595 ns slew limit (worst 0.640 ns); no capacitance or fanout miss; 56 clock pins over 150 ps (worst 249.8 ps) | route12 sign-off, 5dde204 | open |
| SRAM clock lead over the register leaves | about 1 ns | 1.188 ns (slow corner, mean of the 11 macro pins against the 6,870 registers) | route12, `scripts/clock_skew.tcl`, 5dde204 | closed |
| Logic cells at the first synthesis | about 31,000, `WINDOW` 8 to 32 | 30,871 at `WINDOW` = 17 | window, aabb156 | closed |
| Utilization (cells and macros over the core less the keep-out) | 52% | 52.03% on the frozen outline (`scripts/utilization.tcl`, 902,738 um2 of cells) | route12, 5dde204 | closed |
| Global-route overflow, router violations | 0 | 0 tiles; 0 violations after detailed routing and after each of the three ECO passes | route10, 40b472e; route12, 5dde204 | closed |
| Die-plane busy share on the sustained workload | >= 90% | 32.8% (derived 32.8) | bench `+test=workload`, 3eab6d9 | open: the specification's derivation shows the cause |
| Scheduler select, issue and mark | one core cycle | RTL assertion and unit bench pass | tests/unit | closed |
| Page-buffer read to channel FIFO | <= 5 core cycles | 5, RTL assertion and unit bench | tests/unit | closed |
| Virus power against the workload | >= 1.3 | 1.753: virus 39.35 mW, workload 22.45 mW of core power (sign-off's power reads 36.42 mW on the virus, pads included) | route12, `scripts/power_ratio.sh`, 5dde204 | closed |
| Static IR drop per rail at the virus power | <= 1.6% (24 mV at 1.25 times) | sign-off: VDD 0.126% (1.51 mV), VSS 0.117% (1.41 mV); the hand-off maps at 1.25 times the virus read 8.00 mV (VDD) and 5.50 mV (VSS) | route12 sign-off and `scripts/ir_maps.tcl`, 5dde204 | closed |
| DRC, LVS, antennas | clean | DRC 0 markers (density included, the kit's extra rules off for over 10,000 cells), LVS 27 of 27, antennas pass | route12 sign-off, 5dde204 (route11 the same) | closed |
| Bench runs on RTL and on the final netlist | 12 pass, under 40 s | 12 pass on RTL in 43.4 s (route11's sign-off run; 57.2 s in route12's, beside other checks); gate simulation 24 of 24 | route11 and route12 sign-off | open: time |
| Mutants | 26 of 30 and 14 of 20 caught | 25 of 30 (3 equivalent) in route10 and route11, 24 of 30 in route12, where one equivalence proof did not end; control passes | route10 to route12 sign-off | open |
| Equivalence, RTL to final netlist | equal | passes (6 of 6 items, scan held off) | route12 sign-off, 5dde204 | closed |
| Coverage | 90% of lines and branches | lines 98.8%, branches 97.5% | route12 sign-off, 5dde204 | closed |
| Protocol models | no error, each under 5 min | operation model 3 runs, scheduler model 1 run, no error; planted faults caught | `make model` | closed |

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
`make eco` (the three-pass ECO on the routed database, part of the `gds` chain), `make model` (Murphi models, outside CI), `make cells` (cell count per unit)
and `make signoff` (rebuilds from a clean checkout and runs the whole
sign-off and the project's own checks).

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
