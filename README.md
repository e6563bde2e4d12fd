# Dabola-FSA

Dabola-FSA is a NAND flash speed adapter for an emulator daughter card, built in
IHP SG13G2 as one flat level, `fsa_chip`. A flash controller running in the
emulator at a few MHz sees one ONFI target with two LUNs on the west pads.
Behind it the chip drives two real 8-bit asynchronous SDR NAND channels at
timing mode 5, each with two dies of two planes, and moves pages between the
two sides through eight 4 KiB page buffers. The core runs at 115 MHz, holds
about 31,000 logic cells and eleven SRAM macros, and sits in a ring of 88
pads with a 400 um keep-out at its northeast corner for the analog team.

![Placed chip, run place4](runs/img/place4_place.png)

The design is **not signed off**. Placed timing closes at the slow corner and
on the frozen outline the tree database reaches 52.33% utilization, but the
latest routed pass (route5, 58169ac) stopped in global routing with 747
overflowing tiles and a congestion stop in antenna repair, so there is no
routed database, GDS or whole sign-off run yet. The RTL is not frozen.
Every miss that has a figure
stands in `signoff/pending`; the checks that need the routed database
(routing, antennas, power, IR drop, DRC, LVS, extracted timing, equivalence,
gate simulation) have not run.

## Targets

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Core clock, slow corner with 5% OCV | 8.695 ns, WNS >= 0 | WNS +0.17 ns at a073dda; +0.013 ns at 5895ee8 after the RTL timing fixes, the scheduler loop binding (placed, ideal clocks) | place4; ci_flow clone | placed only |
| Setup and hold after the clock trees | >= 0 | setup -0.221 ns, hold -1.140 ns (target strobe synchronizer) on the frozen outline; setup -0.391 ns, hold -0.188 ns after repair at global route | route5, 58169ac | open |
| SRAM clock lead over the register leaves | about 1 ns | 1.03 ns (slow corner, mean) | route1, 67e974a | closed at the tree |
| Logic cells at the first synthesis | about 31,000, `WINDOW` 8 to 32 | 30,871 at `WINDOW` = 17 | window, aabb156 | closed |
| Utilization (cells and macros over the core less the keep-out) | 52% | 52.33% after the clock trees on the frozen outline (54.9% on the first outline) | route5 58169ac, route1 67e974a | open until routed |
| Global-route overflow | 0 | 0 placed; 747 tiles in the first route on the frozen outline | place4, route5 58169ac | open |
| Die-plane busy share on the sustained workload | >= 90% | 32.8% (derived 32.8) | bench `+test=workload`, 3eab6d9 | open: the specification's derivation shows the cause |
| Scheduler select, issue and mark | one core cycle | RTL assertion and unit bench pass | tests/unit | closed |
| Page-buffer read to channel FIFO | <= 5 core cycles | 5, RTL assertion and unit bench | tests/unit | closed |
| Virus power against the workload | >= 1.3 | not measured yet | | open |
| Static IR drop per rail at the virus power | <= 1.6% (24 mV at 1.25 times) | not measured yet | | open |
| DRC, LVS, antennas | clean | not run yet | | open |
| Bench runs on RTL | 12 pass, under 40 s | 12 pass, 38.8 s | sign-off bench, 3eab6d9 | closed |
| Mutants | 26 of 30 and 14 of 20 caught | 21 of 30 (3 equivalent) and 17 of 20 | sign-off mutants, 58169ac | open |
| Coverage | 90% of lines and branches | passes (3 of 3 items) | sign-off coverage, 58169ac | closed |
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
