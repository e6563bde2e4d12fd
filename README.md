# Dabola-FSA

Dabola-FSA is a NAND flash speed adapter for an emulator daughter card, built in
IHP SG13G2 as one flat level, `fsa_chip`. A flash controller running in the
emulator at a few MHz sees one ONFI target with two LUNs on the west pads.
Behind it the chip drives two real 8-bit asynchronous SDR NAND channels at
timing mode 5, each with two dies of two planes, and moves pages between the
two sides through eight 4 KiB page buffers. The core runs at 115 MHz, holds
about 31,000 logic cells and eleven SRAM macros, and sits in a ring of 88
pads with a 400 um keep-out at its northeast corner for the analog team.

![Routed chip, run route6](runs/img/route6_routed.png)

The design is **not signed off**. The frozen outline routes: in route6
(4b55bae) global routing ended with no overflow, detailed routing with no
violation, and the filled GDS with its seal ring went through a whole
`signoff` run in all three modes at both corners. That run passes the
function, equivalence, gate simulation, power, IR, grid, placement and antenna
checks, but its extracted wires miss setup by 3.75 ns at the slow corner and
break the slew, capacitance and clock-slew limits on nets that repair at
global route had closed. The ECO stage (`flow/eco.tcl`) repairs them on the
extracted wires; its detailed route has not completed yet, so it stays outside `make gds`. Every miss
stands in `signoff/pending` with its figure. One is the command's own: its
routing check counts the signal pads' bond pads, the ports' pins on
TopMetal2, as wires above Metal5, so the detailed router's layer summary
(no wire on TopMetal1 or TopMetal2) stands in for it. The RTL is not frozen.

## Targets

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Core clock, slow corner with 5% OCV | 8.695 ns, WNS >= 0 | WNS +0.17 ns at a073dda; +0.013 ns at 5895ee8 after the RTL timing fixes, the scheduler loop binding (placed, ideal clocks) | place4; ci_flow clone | placed only |
| Setup and hold after the clock trees | >= 0 | setup +0.018 ns, target input hold +0.06 ns after the delay cells; after repair at global route setup +0.006 ns, hold at the 0.05 ns margin | route6, 4b55bae | closed before routing |
| Setup and hold on extracted wires, every mode | >= 0 | func and bist: setup -3.747 ns slow (233 endpoints), recovery -0.082 ns, hold -0.207 / -0.098 / -0.116 ns slow / typical / fast; shift: hold -2.18 ns slow on NAND inputs | route6 sign-off, 4b55bae | open, ECO stage |
| Slew, capacitance, clock-pin slew | Liberty, 300 fF, 150 ps at typical | 389 pins over slew, 144 over capacitance, 174 clock pins up to 399 ps | route6 sign-off, 4b55bae | open, ECO stage |
| SRAM clock lead over the register leaves | about 1 ns | 1.03 ns (slow corner, mean) | route1, 67e974a | closed at the tree |
| Logic cells at the first synthesis | about 31,000, `WINDOW` 8 to 32 | 30,871 at `WINDOW` = 17 | window, aabb156 | closed |
| Utilization (cells and macros over the core less the keep-out) | 52% | 52.84% routed (`scripts/utilization.tcl`, 894,751 um2 of cells) | route6, 4b55bae | closed |
| Global-route overflow, router violations | 0 | 0 tiles; 0 violations after detailed routing and antenna repair | route6, 4b55bae | closed |
| Die-plane busy share on the sustained workload | >= 90% | 32.8% (derived 32.8) | bench `+test=workload`, 3eab6d9 | open: the specification's derivation shows the cause |
| Scheduler select, issue and mark | one core cycle | RTL assertion and unit bench pass | tests/unit | closed |
| Page-buffer read to channel FIFO | <= 5 core cycles | 5, RTL assertion and unit bench | tests/unit | closed |
| Virus power against the workload | >= 1.3 | virus 22.5 mW (sign-off power); the ratio script (`make checks`) fails on the bench's renamed window figures, so no ratio | route6, 4b55bae | open |
| Static IR drop per rail at the virus power | <= 1.6% (24 mV at 1.25 times) | VDD 0.09% (1.07 mV), VSS 0.08% (1.01 mV); passes | route6 sign-off, 4b55bae | closed |
| DRC, LVS, antennas | clean | LVS passes (27 of 27 items), antennas pass; DRC had not finished when the run was recorded, and its partial reports list density, TopMetal2 spacing and slit items | route6 sign-off, 4b55bae | open: DRC |
| Bench runs on RTL and on the final netlist | 12 pass, under 40 s | 12 pass on RTL; gate simulation 24 of 24 on the synthesized and final netlists; the 12 runs took 90 s in a loaded CI run | route6 sign-off, d76b7b4 | open: time |
| Mutants | 26 of 30 and 14 of 20 caught | 24 of 30 (2 equivalent) and 19 of 20 | route6 sign-off, d76b7b4 | open |
| Equivalence, RTL to final netlist | equal | passes (6 of 6 items, scan held off) | route6 sign-off, 4b55bae | closed |
| Coverage | 90% of lines and branches | passes (3 of 3 items) | route6 sign-off, d76b7b4 | closed |
| Protocol models | no error, each under 5 min | operation model 3 runs, scheduler model 1 run, no error; planted faults caught | `make model` | closed |

The figures come from the run records in `runs/`, each of which names its
commit.

## Tools

The project needs the machine's sign-off command `signoff` (its verdict is the
only sign-off), OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys
with read_slang, Verilator 5, Icarus Verilog, KLayout, the IHP SG13G2 kit in
`$PDK_ROOT`, and rumur for the protocol models (Debian package).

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
`make model` (Murphi models, outside CI), `make cells` (cell count per unit)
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
