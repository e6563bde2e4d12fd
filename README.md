# Dabola-FSA

Dabola-FSA is a NAND flash speed adapter for an emulator daughter card, built in
IHP SG13G2 as one flat level, `fsa_chip`. A flash controller running in the
emulator at a few MHz sees one ONFI target with two LUNs on the west pads.
Behind it the chip drives two real 8-bit asynchronous SDR NAND channels at
timing mode 5, each with two dies of two planes, and moves pages between the
two sides through eight 4 KiB page buffers. The core runs at 115 MHz, holds
about 31,000 logic cells and eleven SRAM macros, and sits in a ring of 88
pads on a 2929 um square die, with a 400 um keep-out at its northeast corner
for the analog team's process monitor and temperature sensor.

![Routed chip, runs route15 and route16 (the same picture)](runs/img/route15_routed.png)

**The design is not signed off.** Route16, one `make signoff` from a clean checkout of 594252c,
ends `SIGNOFF OPEN`: 27 of sign-off's checks pass, and the only open item is
the die-plane busy goal on the pending list (`signoff/pending`). Its figure,
32.8% against 90%, is set by the architecture, not by the layout: the
specification's Throughput section derives it from the target port's rate
of 4 core cycles a byte and the mix of commands that a flash translation
layer sends, and an emulator at a few MHz strobes far slower than the
bench's fastest legal strobes, so the share in use will be lower still. The
project's own pending row, the bench's run time (59.3 s in route16, 57.1 s in
route15 and 44.0 s in route14c against the plan's 40 s), limits no function. Timing, clocks, electrical rules, DRC, LVS,
antennas, IR drop, power, coverage, mutants, equivalence and the gate-level
runs all pass.

## Targets

Every figure below comes from route16, one `make signoff` from a clean
checkout of 594252c (`runs/route16.rst`), unless the row names another
run. 594252c carries the final flow, checks and hand-off scripts; the
commits after it change records and documents only. Route16 built a final
database byte for byte equal to those of route15 (2e5bf13) and route14c
(b68aa40), and every sign-off figure but the bench's run time is equal in
the three. The column "Before" gives route13, the
best run before the closure work.

| Target | Specification | route16, 594252c | Before: route13, c4c1967 | State |
|---|---|---|---|---|
| Setup, every mode and corner | WNS >= 0 at 8.695 ns (core), 20 ns (NAND), 50 ns (SPI), slow corner with 5% OCV | func and bist +0.151 ns slow, +2.348 typical, +2.838 fast; shift +2.518 slow; TNS 0 | +0.103 ns slow | closed |
| Hold, every mode and corner | >= 0 | +0.083 ns slow, +0.093 ns typical, +0.050 ns fast in every mode | +0.072 / +0.081 / +0.050 ns | closed |
| Slew, capacitance, fanout | Liberty, 300 fF, 8 | no miss (28 of 28 items) | no miss | closed |
| Clock-pin slew | 150 ps at typical | worst 83.5 ps | 126.7 ps | closed |
| Port skew | 0.5 ns core, 0.6 ns NAND | 0.254 ns core, 0.246 ns NAND (slow) | 0.338 ns | closed |
| SRAM clock lead over the registers | about 1 ns | 1.084 ns | 1.214 ns | closed |
| Logic cells at the first synthesis | about 31,000, `WINDOW` 8 to 32 | 30,134 logic cells at `WINDOW` = 17 (sign-off's count; 30,871 in run window, aabb156) | same netlist | closed |
| Utilization (cells and macros over the core less the keep-out) | 52% | 51.97% (`scripts/utilization.tcl`) | 52.01% | closed |
| Die area | at most 8,579,041 um2 (2929 um square) | 8,579,041 um2 | same | closed |
| Signal and clock wire on TopMetal1 and TopMetal2 | 0 um | 0 um on both | 0 um (power13) | closed |
| Global-route overflow, router violations | 0 | 0 tiles; 0 after detailed routing and after each ECO pass | 0 | closed |
| DRC, LVS, antennas | clean | DRC 0 markers with density fill and seal ring, LVS 27 of 27, antennas pass | same | closed |
| Static IR drop per rail at the virus power | <= 1.6% (24 mV at 1.25 times) | sign-off VDD 0.205% (2.46 mV), VSS 0.247% (2.96 mV), fed at the pads; project maps at 1.25 times 3.09 mV (VDD), 3.75 mV (VSS), that is 2.48 / 3.00 mV at the virus power | 2.54 / 2.87 mV (power13, route13's database) | closed |
| Virus power against the workload | >= 1.3 | 3.782: virus 84.91 mW, workload 22.45 mW of core power (`scripts/power_ratio.sh`); sign-off 91.55 mW on the virus window, pads included | 3.788 (power13) | closed |
| Die-plane busy share on the sustained workload | >= 90% | 32.8% (derived 32.8) | 32.8% | open: pending row, the specification's derivation |
| Bench runs on RTL and on the final netlist | 12 pass, under 40 s | 12 pass on RTL in 59.3 s beside the other checks (57.1 s in route15, 44.0 s in route14c, 37.1 s in route14a); 24 of 24 gate-level runs, `+test=bist` on the final netlist among them | 50.5 s | open: time (project row) |
| Scan shift on the final netlist | every chain flushes | 4 chains of 2290, 2290, 2290 and 1129 flops flushed (`scripts/scan_shift.sh`) | same | closed |
| Mutants | 26 of 30 and 14 of 20 caught | 26 of 30 (3 equivalent), control 19 of 20; the survivors and why each stands are in `doc/checks.rst` | 25 of 30 | closed |
| Equivalence, RTL to final netlist | equal | 6 of 6 items, scan held off | same | closed |
| Coverage | 90% of lines and branches | lines 98.8%, branches 97.5% | same | closed |
| Scheduler select, issue and mark | one core cycle | RTL assertion and unit bench pass (tests/unit, in CI on 5e67e96; the unit benches passed again in the clean-clone CI runs of d2c0900 and ae944b0) | same | closed |
| Page-buffer read to channel FIFO | <= 5 core cycles | 5, RTL assertion and unit bench (tests/unit, in CI on 5e67e96) | same | closed |
| Protocol models | no error, each under 5 min | operation model 3 runs, scheduler model 1 run, no error; planted faults caught | model records at 8ab0ec8 and 01cf0d2 | closed |

The run and its figures are in `runs/route16.rst`, route14c's fuller tables
in `runs/route14c.rst`; the route13 column comes from `runs/route13.rst`
and `runs/power13.rst`. Route14a, b68aa40 with the tree stage's clock-leaf
step switched off (`CLOCK_LEAVES=0`), reproduced route13.

## Closed and open

Closed since route13, each shown in route14c and again in route15 and route16:

- The locked limits: the routing check's top-layer bar, which counted the
  pads' bond pads, is replaced by two goals on TopMetal1 and TopMetal2 wire
  and the frozen die area; all three pass.
- Mutants: `+test=busydie` streams a channel at a 100 ns core clock, where
  the write FIFO runs empty at every pointer value, and catches the
  synchronizer mutant that no 115 MHz run could; 26 of 30.
- Sign-off reads the virus's own power window, and feeds IR at the pads'
  straps over the pads; the project's maps use the same feed points and,
  since 5b3f93b, the kit's layer resistances, where they had read the
  wire-estimate figures that the flow leaves in the database. The two now
  agree within 0.04 mV on the worst drop of each rail (runs ir14c, route15).
- Clock leaf nets: the tree stage gives sinks across an SRAM row from their
  buffer a buffer of their own; the ECO's clock buffers fell from 54 to 3,
  the worst clock pin from 126.7 to 83.5 ps, the core clock's register
  spread from 1.664 to 1.399 ns.
- Every stage from synthesis to the ECO reruns on a change of its inputs'
  content, the tree step also on a `CLOCK_LEAVES` value from the command
  line; the ECO and the clock-leaf step find clock nets by the timer's clock
  network. The hand-off takes the IR maps only when they are of the final
  database by content.
- The hand-off views (`make handoff`), read back in other tools
  (`make handoff-readback`), and the integration notes
  (`doc/integration.rst`). Each Liberty model is now timed on its own
  corner's SPEF, and the read-back checks that the fast model is faster on
  every arc.

Open:

- The die-plane busy goal (32.8% against 90%), as above.
- The bench's run time over 40 s (project row).
- The nand_clk register spread is 0.12 ns wider than without the
  clock-leaf step: the tree as a whole arrives 0.17 ns earlier while channel
  0's gated read-FIFO entries keep their arrival (runs ir14c). The NAND port
  skew, which sign-off judges, is 0.246 ns against 0.6 ns; nothing was
  changed for it.

## Release 1.0.2

Release 1.0.2 is the tag `v1.0.2` on 594252c, the commit whose clean
`make signoff` (route16) gave the targets table. Its flow, checks and
hand-off scripts are the final ones; the commits after it change records
and documents only. In route16's clone, after its sign-off, `make handoff`
kept every flow stage, the finish and fill steps by content and took the IR
maps of the run's `make checks` (their hash names the final database);
`make handoff-readback` passed on every view and rejected the four broken
copies (`runs/route16.rst`, `doc/integration.rst`). The views equal those of
1.0.1 byte for byte, but for the SPEF files' date lines and the order of
shapes in the GDS.

`signoff run signoff/fsa_chip.toml --release` ran once on route16's
database: `SIGNOFF FAIL fsa_chip (not signed off): 28 passed; failed: goals; not applicable: lock, frozen, rebuilt, levels, faults` (22:40 to 23:16, 8 threads, `--out build/signoff/release`, beside the hand-off steps for its first 6 minutes). The one bar that it does not pass is the goal
`bench_dieplane_busy_pct`, 32.8 against at least 90: a release takes no
pending row, and this figure is the specification's derivation for the
workload's mix (Throughput section), not a layout result. Every other bar
passed as in the run itself (DRC with the kit's extra rules not run above
10,000 cells, and the 1,069 markers where bond pads meet their I/O cells
lying inside the pad cells, which sign-off reads as black boxes), and lock,
frozen, rebuilt, levels and faults had nothing to judge (no locked copy
beside the clone; nothing frozen, rebuilt or hardened; no fault listed).

The release is therefore not signed off. What is open at 1.0.2: the
die-plane busy goal and the bench time (59.3 s in route16 against 40 s).

## Earlier releases

Release 1.0.1 (tag `v1.0.1` on 4c3d479) holds route15's layout (the clean
`make signoff` of 2e5bf13), which 4c3d479 builds unchanged by content, and
the views that `make handoff` of 4c3d479 wrote from it: the same views as
1.0.2 but for the SPEF files' date lines and the GDS's shape order. Its one
`--release` run (18:05 to 18:40) gave the same verdict as 1.0.2's, failing
on the busy goal alone (`runs/route15.rst`).

Release 1.0 (tag `v1.0` on b68aa40, route14c) had the same layout and the
same sign-off verdict. Its hand-off differed in two views: the IR maps
solved with the database's wire-estimate resistances (9.92 / 8.31 mV at
1.25 times, against 3.09 / 3.75 mV now) and Liberty models timed on the
typical extraction at both corners. Use the views of 1.0.2, which equal
those of 1.0.1.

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
`make eco` (the three-pass ECO on the routed database, part of the `gds` chain), `make check-power-window-fails` (after `make checks`: the power ratio's window cut must stop on a broken SAIF), `make check-ir-lef-fails` (after `make checks`, which also runs both cases: the IR maps must stop on a technology LEF without a layer's resistance), `make handoff` (the hand-off views in `build/handoff/`, which `make handoff-readback` reads back), `make model` (Murphi models, outside CI), `make cells` (cell count per unit)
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

## Design history

The RTL was frozen at 36f21b4, when the misses that route7 left were layout
ones. Since then an RTL change needs a reason from a report, a review finding
or a failing test, and one has been made, for a failing test: a 06h-E0h that
changed LUN returned A5h for its first data byte when RE# fell at the
specified minimum of 16 core cycles after WE# rose, because the target's LUN
select moved one cycle ahead of that LUN's read column. In 02e4d65 the data
source reads as invalid in that cycle, and `+test=basic` makes eight column
changes at 16 and at 17 cycles (it fails with A5h on every LUN switch at
36f21b4's RTL). With the freeze the core outline was derived again from
route7's routed cell area: the core is 2128.32 x 2128.14 um in a 2929 um die
(8,579,041 um2), the outline of route8 and every run since. The chip is one
flat level, so sign-off times the whole netlist, pads included, with no block
models. Every run and what it decided is in `runs/README.rst`.
