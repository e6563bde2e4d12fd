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

![Routed chip: the main level of run rel17 at b4287df, after its fifth ECO pass (fill is not drawn)](runs/img/rel17_main_routed.png)

**The design is not signed off.** The RTL carries the mends of design
review L10 to L12: a LUN's reservation moves onto its own arrived read
buffer, the channels' core sides and the FIFOs take the other domain's
reset only as a synchronized level, and the release of `tgt_dq` is timed
against the four core cycles that the interface document promises. The
power grid keeps the kit's recommended TopMetal2 wide-line space (TM2.bR),
which sign-off judges with the project's own deck. On that RTL and grid
(b4287df) every level is built and judged whole: the main level in rel17,
the compact level's sign-off and checks in rel18, and the ECO level's
sign-off and checks on one build in rel19 (`runs/rel17.rst`,
`runs/rel18.rst`, `runs/rel19.rst`):

- each level ends `SIGNOFF OPEN` under pending rows only: the main and
  compact levels on the mutant check (25 of 30) and the busy goal, the
  ECO level (rel19, 29 passed) on the busy goal alone, with DRC
  (the project's TopMetal2 deck among its items) and LVS clean;
- `make checks` passes at each level, `make check-tm2-rules` included.

The busy goal, 32.8% against 90%, is open at every level: the architecture
sets it (the specification's Throughput section), not the layout; it is on
the pending list. Releases 1.0 to 1.2 predate the mends and the grid.

## Levels

The main level (`FLOW_VARIANT=base`) is the chain from synthesis to GDS,
timed on the flow platform's Liberty copies (standard cells revision
0.1.3), with four ECO passes on its routed database, and up to two more while
the last leaves a net over the antenna ratio. The ECO level
(`FLOW_VARIANT=eco`, `signoff/fsa_chip-eco.toml`) starts from the main
level's final database and reads the kit's own Liberty
(`$PDK_ROOT/ihp-sg13g2/libs.ref`, standard cells 0.1.4) for cells, pads and
SRAMs. Where that database misses no timing or electrical bar there, the
level keeps it as it is (release 1.1: route17, `runs/kit16.rst`);
otherwise the main level's ECO passes go on with the kit's libraries
(the main level's final database has 3 setup endpoints at up to -0.063 ns
there). Its passes repair hold only where it fails, as its frozen goals ask
(`ECO_HOLD_MARGIN` 0 against the main level's 0.05 ns); in rel18 passes 5
to 7 change 12, 1 and 1 cells. Its GDS differs in its fill: the keep-out carries
none below TopMetal2, and the Activ fill squares are wider.

The compact level (`FLOW_VARIANT=compact`, `flow/compact.mk`,
`signoff/fsa_chip-compact.toml` with the locked compact limits) takes the
main level's synthesized netlist, copied and compared byte for byte, into a
2712 um square die with a 1911.36 x 1912.68 um core at 65%, placed, routed
and repaired on the kit's own Liberty at every step. Its floorplan keeps the
two columns of page buffers with a 235 um spine and 54 um outer bands,
moves each row at most two rows onto a routing tile and puts one spare bank
at the hub's west end (the specification, Floorplan, Compact derivative;
`runs/compact1.rst`). Its global router gets more of Metal2 than the main
level's (0.3 against 0.4 held back), as its west band is narrow
(`runs/rel13.rst`), and more of Metal5 (0.05 against 0.15), which no
cell pin uses (`runs/rel14.rst`). Its bond pads are the project's own (`flow/bondpad.py`),
with the exit metal that the kit's pad rules ask for.

## Targets

The repaired RTL's figures are those of the grid of b4287df, each level
built from an empty `build/`: the main level of rel17 (`runs/rel17.rst`),
judged whole by sign-off there and by its last project checks in rel18;
the ECO level of rel19 (f7bd33a's flow, `runs/rel19.rst`), built on a
main-level database that repeats rel17's ECO passes, cells and area, and
judged whole by sign-off and `make checks` on that one build; and the
compact level of rel17, judged whole by sign-off and `make checks` in rel18
(`runs/rel18.rst`).
The State column is that of the repaired design. Release 1.1's figures come
from route17's ECO level (af58e31), release 1.0.2's from route16 (594252c),
whose final database route17's main level rebuilt byte for byte
(`runs/route17.rst`, `runs/route16.rst`). Release 1.2's come from rel12,
the clean build and sign-off of the compact level from a clean checkout of
1d9deae (`runs/rel12.rst`). A row names another run where it uses one.

| Target | Specification | Repaired RTL on the grid of b4287df: main level (rel17: sign-off; project checks rel17 and rel18), ECO level (rel19: sign-off and project checks on one build; rel18's sign-off gave the same figures), compact level (rel17's layout; sign-off and project checks rel18) | Release 1.1: ECO level, route17, af58e31 | Release 1.0.2: route16, 594252c | Release 1.2: compact level, rel12, 1d9deae | State |
|---|---|---|---|---|---|---|
| Setup, every mode and corner | WNS >= 0 at 8.695 ns (core), 20 ns (NAND), 50 ns (SPI), slow corner with 5% OCV | main: func and bist +0.139 ns slow, +2.272 typical, +2.793 fast; shift +3.228 slow. ECO: func and bist +0.094 ns slow, +2.252 typical, +2.778 fast; shift +3.184 slow. Compact: func and bist +0.169 ns slow, +2.113 typical, +2.707 fast; shift +0.950 slow. TNS 0 | func and bist +0.009 ns slow, +2.329 typical, +2.822 fast; shift +2.478 slow; TNS 0 | func and bist +0.151 ns slow, +2.348 typical, +2.838 fast; shift +2.518 slow; TNS 0 | func and bist +0.024 ns slow, +2.150 typical, +2.716 fast; shift +3.898 slow; TNS 0 | closed at rel16 |
| Hold, every mode and corner | >= 0 | main +0.166 ns slow, +0.098 typical, +0.050 fast; ECO +0.114 / +0.058 / +0.003 ns; compact +0.143 / +0.087 / +0.051 ns | +0.038 ns slow, +0.057 ns typical, +0.013 ns fast in every mode | +0.083 / +0.093 / +0.050 ns | +0.177 / +0.085 / +0.050 ns | closed at rel16 |
| Slew, capacitance, fanout | Liberty, 300 fF, 8 | no miss at any level (sign-off's limits check passes at each) | no miss (28 of 28 items) | no miss | no miss (28 of 28 items) | closed at rel16 |
| Clock-pin slew | 150 ps at typical | main 114.7 ps; ECO 115.7 ps; compact 100.6 ps | worst 84.2 ps | 83.5 ps | 103.3 ps | closed at rel16 |
| Port skew | 0.5 ns core, 0.6 ns NAND | main 0.285 ns worst (core 0.247, NAND 0.266 at the slow corner); ECO 0.285 ns worst; compact 0.280 ns worst (slow corner) | 0.255 ns core, 0.246 ns NAND (slow) | 0.254 / 0.246 ns | 0.276 ns core, 0.148 ns NAND (slow) | closed at rel16 |
| SRAM clock lead over the registers | about 1 ns | main 1.201 ns; ECO 1.215 ns; compact 1.141 ns (mean at the slow corner, `scripts/clock_skew.tcl`) | 1.098 ns | 1.084 ns | 1.104 ns | closed at rel16 |
| Logic cells at the first synthesis | about 31,000, `WINDOW` 8 to 32 | 30,324 logic cells at `WINDOW` = 17 (sign-off's count) | 30,134 logic cells at `WINDOW` = 17 (sign-off's count; 30,871 in run window, aabb156) | same netlist | same netlist (copied, compared) | closed |
| Utilization (cells and macros over the core less the keep-out) | 52% | main 52.69% (931,616 um2 of cells); ECO 52.69% (931,662 um2); compact 65.32% (912,879 um2) against the level's 65% (`scripts/utilization.tcl`) | 51.97% (`scripts/utilization.tcl`) | 51.97% | 64.98% against the level's 65% | closed at rel16 |
| Die area | at most 8,579,041 um2 (2929 um square) | main and ECO 8,579,041 um2; compact 7,354,944 um2 | 8,579,041 um2 | same | 7,354,944 um2 (2712 um square) against at most 7,360,369 | closed |
| Signal and clock wire on TopMetal1 and TopMetal2 | 0 um | 0 um on both at every level | 0 um on both | 0 um | 0 um on both | closed |
| Global-route overflow, router violations | 0 | main: 0 tiles (22.16% used); compact: 0 tiles (26.94% used, Metal5 at 0.05); 0 after detailed routing and after each ECO pass at every level | 0 (the release's wires) | 0 tiles; 0 after detailed routing and after each ECO pass | 0 tiles; 0 after detailed routing and after each ECO pass | closed |
| DRC, LVS, antennas | clean | DRC 0 markers in 4 of 4 items with fill and seal ring at every level (the kit's 591 rules, density and wells, and the project's TopMetal2 deck: 0 TM2.bR in 3,821 TopMetal2 polygons at the main and ECO levels and 3,521 at the compact level); `make check-tm2-rules` 0 TM2.bR on each final GDS (rel17 and rel19 main, rel19 ECO, rel18 compact); LVS 27 of 27 and antennas pass at every level (sign-off) | DRC 0 markers with density fill and seal ring (Activ 35.60%, GatPoly 15.53%, no 800 um window under its minimum), LVS 27 of 27, antennas pass | DRC 0 (Activ 35.53%), LVS 27 of 27, antennas pass | DRC 0 markers with fill and seal ring (Activ 35.68%, GatPoly 15.75%, no density window rule marker), no pad marker inside the pad cells; kit's maximal deck on the pad ring 0 Pad.kR, Pad.d1R, Pad.fR (run on compact4's GDS, clone of bbf8dda, which shows no difference from rel12's in KLayout's comparison); LVS 27 of 27; antennas pass | closed: TM2.bR at rel17 (main level) and rel18 (ECO and compact levels) |
| Keep-out | no cells, macros or wires below TopMetal2 | no cell, macro, wire or via below TopMetal2 at any level; no fill there at the ECO and compact levels, fill on every layer at the main level (`scripts/keepout_gds.py` on the final GDS; rel19 main and ECO, rel18 compact) | none, and no fill below TopMetal2 | no cells, macros or wires; fill on every layer | none, and no fill below TopMetal2 | closed at rel16 |
| Static IR drop per rail at the virus power | <= 1.6% (24 mV at 1.25 times) | main: sign-off VDD 0.198% (2.38 mV), VSS 0.234% (2.81 mV), project maps at 1.25 times VDD 3.01 mV, VSS 3.56 mV; ECO: sign-off VDD 0.199% (2.39 mV), VSS 0.235% (2.82 mV), maps 3.03 / 3.57 mV; compact: sign-off VDD 0.193% (2.31 mV), VSS 0.238% (2.85 mV), maps 2.93 / 3.60 mV | sign-off VDD 0.206% (2.47 mV), VSS 0.248% (2.97 mV), fed at the pads; project maps at 1.25 times 3.11 / 3.76 mV | 0.205% (2.46 mV), 0.247% (2.96 mV); maps 3.09 / 3.75 mV | VDD 0.180% (2.16 mV), VSS 0.225% (2.69 mV); maps at 1.25 times 2.73 / 3.43 mV | closed at rel16 |
| Virus power against the workload | >= 1.3 | main 3.659 (virus 86.50 mW, workload 23.64 mW of core power; sign-off 93.15 mW on the virus window, pads included); ECO 3.643 (86.78 / 23.82 mW) (sign-off 93.41 mW); compact 3.726 (86.32 / 23.17 mW; sign-off 92.95 mW) | 3.764: virus 85.17 mW, workload 22.63 mW of core power (kit Liberty, hand-off netlist); sign-off 91.81 mW on the virus window, pads included | 3.782: virus 84.91 mW, workload 22.45 mW of core power; sign-off 91.55 mW | 3.820: virus 84.65 mW, workload 22.16 mW of core power; sign-off 91.32 mW | closed at rel16 |
| Die-plane busy share on the sustained workload | >= 90% | 32.8% | 32.8% (derived 32.8) | 32.8% | 32.8% (derived 32.8) | open: pending row, the specification's derivation |
| ECO changes | none needed on the kit's libraries | main: five passes, 723, 82, 29, 7 and 1 cells, the fifth for one net that the fourth left over the antenna ratio; ECO: the main level's final database has 3 setup endpoints at up to -0.063 ns on the kit's libraries, and passes 5 to 7 change 12, 1 and 1 cells, which the frozen check counts as 1 cell added, 8 resized, 5 moved and 39 nets rerouted (goals 1,000, 1,000, 1,000 and 2,000); compact: six passes, 266, 21, 23, 12, 1 and 1 cells, the last two for nets left over the antenna ratio | 0 failing endpoints before the ECO; final database equal to the release's byte for byte (`make check-eco-unchanged`) | not applicable | four passes on the level's own routed database: 371, 84, 23 and 2 cells | frozen goals met at rel16; the ECO level needs an ECO (3 setup endpoints on the kit's libraries) |
| Bench runs on RTL and on the final netlist | 12 pass, under 40 s | 12 pass on RTL (101 s in rel17's main-level sign-off, 88 s in rel18's ECO-level one and 108 s in its compact-level one, each beside other builds or checks; 50 s in rel19's CI run of f7bd33a and 53 s in its ECO-level sign-off); 24 of 24 gate-level runs on each level's netlists | 12 pass on RTL in 41.2 s (45.9 s in route17's main level, beside the ECO level's build); 24 of 24 gate-level runs, `+test=bist` on the final netlist among them | 12 pass on RTL in 59.3 s beside the other checks; 24 of 24 gate-level runs | 12 pass on RTL in 44 s beside the other checks; 24 of 24 gate-level runs | open: time (project row) |
| Scan shift on the final netlist | every chain flushes | 4 chains of 2313, 2313, 2314 and 1193 flops flush at every level (the hand-off netlist at the ECO and compact levels); four-state check passes at every level | on the hand-off netlist with its antenna diodes: 4 chains of 2290, 2290, 2290 and 1129 flops | same chains on the flow's netlist | hand-off netlist: 2290, 2290, 2290, 1129 | closed at rel16 |
| Mutants | 26 of 30 and 14 of 20 caught | 26 of 30 (3 equivalent), control 20 of 20, in rel19's ECO-level sign-off and CI run of f7bd33a, where sign-off's proof that mutant 30 changes no output ended; 25 of 30 in rel17's and rel18's sign-offs, where it ran out of its 20 s of processor time | 26 of 30 (3 equivalent), control 19 of 20; the survivors and why each stands are in `doc/checks.rst` | same | same RTL and bench; mutants check passes | open: pending row (tool); the verdict turns on that proof's time |
| Equivalence, RTL to final netlist | equal | 6 of 6 items, scan held off, at every level | 6 of 6 items, scan held off | same | 6 of 6 items | closed at rel16 |
| Coverage | 90% of lines and branches | lines 98.9%, branches 97.4% (sign-off of every level, CI) | lines 98.8%, branches 97.5% | same | passes | closed |
| Scheduler select, issue and mark | one core cycle | RTL assertion and unit bench pass (CI, rel14) | RTL assertion and unit bench pass (tests/unit, in the CI run of c777a58) | same | same | closed |
| Page-buffer read to channel FIFO | <= 5 core cycles | 5, RTL assertion and unit bench (CI, rel14) | 5, RTL assertion and unit bench (tests/unit, in the CI run of c777a58) | same | same | closed |
| Protocol models | no error, each under 5 min | no error: operation model 3 runs (246 s at most), scheduler model 1 run (129 s); the ten planted faults caught (rel14, rumur 2025.02.02) | not run again (RTL and models unchanged); operation model 3 runs, scheduler model 1 run, no error, planted faults caught at 8ab0ec8 and 01cf0d2 | same records | same | closed (rel14) |

The runs and their figures are in `runs/rel19.rst`, `runs/rel18.rst` and `runs/rel17.rst` (the grid of b4287df), `runs/rel16.rst`, `runs/rel15.rst` and `runs/rel14.rst` (the repaired RTL), `runs/rel13.rst`, `runs/rel12.rst` (release 1.2), `runs/route17.rst`, `runs/kit16.rst`
(release 1.0.2's database on the kit's libraries, path classes and the
libraries' differences) and `runs/route16.rst`; every run is listed in
`runs/README.rst`.

## Open

- Sign-off's mutant check sits at its bar, 26 of 30, and one of the 26 is
  mutant 30, which changes no output and counts only once sign-off's
  prover shows that. Sign-off's proof command gives the prover 20 s of
  processor time, and this proof needed 21 to 30 s when the command was
  repeated by hand (rel16), so it ends in time in only some runs. The
  check then reads 25 of 30, as in every sign-off of rel17 and rel18 and
  in five of rel16's seven runs; it passed in rel16's CI run of 23f6ce2
  and in one run of the check alone.
  The miss stands in the pending list as a fault of the command
  (`fsa_chip*:mutants:all`, a 'tool:' row). In a run where the proof ends,
  sign-off reports that row as unused and the check fails on it instead,
  so `make ci` can fail either way. No own check stands in: a proof of
  the mutant would repeat sign-off's. No test can catch mutant 30, and none was found for the four real survivors
  (`doc/checks.rst`); a trial that held the pads' core pins of `scan_en`
  and `test_mode` at 0 did not set survivor 20 aside.
- The main level's clock tree leaves 1.03 ns between the scheduler's send
  gate and the command FIFO's entry gate at the slow corner (a level-3
  buffer driving 0.57 pF to leaves 750 um apart); its first ECO pass
  answers it with 312 hold buffers. The tree was not changed.
- `fsa_chip:drc:rule/TM2.bR`, the kit's recommended TopMetal2 wide-line
  space, which sign-off's run of the kit's deck leaves out and the kit's
  own measure of it cannot find in this KLayout: every release (1.0 to
  1.2) breaks it, with TopMetal2 mesh pairs 4.0 um apart and supply straps
  3.0 um from the shapes beside them (32 markers at the main level from a
  clean checkout of 7f6edb7). The grid now keeps 5.0 um (b4287df), sign-off
  runs the project's deck for the rule (`signoff/tm2_wide_space.drc`) and
  `make checks` runs it on each final GDS (`runs/rel17.rst`); no release
  has been made of that grid.
- The seal ring's GDS carries the date on which the kit's script wrote it,
  and the finish step's stamp reads its bytes. A fresh checkout has newer
  configuration files than a kept `build/`, so make writes the ring again
  and each level's finish step and fill run again, though the stream
  differs only in its date fields (rel18: about an hour at the main
  level). The stamps were left as they are.
- The die-plane busy goal (32.8% against 90%), as above, at every level.
- The bench's run time over 40 s (project row).
- Release 1.1's ECO level was never judged by sign-off's frozen check,
  which stops on an ECO without a change; a byte comparison stood in. The
  check runs on rel16's ECO level, which changes cells, and passes there
  with every goal.
- The ECO level ends at +0.003 ns of fast hold: its passes add no margin
  over the constraints' 50 ps of hold uncertainty, and the database
  brought +0.004 ns from the main level onto the kit's libraries.
- Release 1.1's margins on the kit's libraries are 9 ps of setup and 13 ps of hold. They
  pass every bar, uncertainty and OCV included, and were not widened, so
  as not to change a clean, released layout for no failing check.
- The 1,069 pad-exit markers of the kit's recommended rules inside the pad
  cells of the main and ECO levels come from the kit's I/O cells as the kit
  places their bond pads; the integration notes give the rules, counts and
  cause. The compact level's own bond pad leaves none: sign-off noted no
  marker in rel12, and the kit's maximal deck on its pad ring reported
  no Pad.kR, Pad.d1R or Pad.fR on compact3's and compact4's GDS (`make
  check-pad-rules`; compact4's GDS and rel12's hold the same layout).
- Release 1.2 passes with 24 ps of setup at the slow corner on the kit's
  views (hold 50 ps at the fast corner); its fourth ECO pass gave 13 ps of
  the worst path to mend one net's capacitance and slew (`runs/rel12.rst`).
- The compact level's density windows near the keep-out were not read one
  by one: sign-off's density deck reported no marker on any window rule,
  and writes figures only for failing windows.

## Releases

Every release below carries the faults L10 to L12 of the design review,
which the RTL and constraints now mend; no release of the repaired RTL has
been made. A release is identified by its commit. The tags that earlier records name
(`v1.0`, `v1.0.1`, `v1.0.2`) were made in the clones where those releases
were built and are not part of this repository. Each release is recorded
here, in its run record under `runs/` and in the integration notes
(`doc/integration.rst`), which describe its hand-off views.

| Release | Commit | Layout and run | Libraries timed on | Verdict of `signoff run --release` |
|---|---|---|---|---|
| 1.2 | 1d9deae | compact level of rel12 | kit `libs.ref` (cells 0.1.4) | FAIL on the busy goal alone |
| 1.1 | af58e31 | ECO level of route17 | kit `libs.ref` (cells 0.1.4) | FAIL on the busy goal and on the frozen check and its five goals (open rows) |
| 1.0.2 | 594252c | route16 | flow platform (cells 0.1.3) | FAIL on the busy goal alone |
| 1.0.1 | 4c3d479 | route15 (2e5bf13), the same layout | flow platform | FAIL on the busy goal alone |
| 1.0 | b68aa40 | route14c, the same layout | flow platform | FAIL on the busy goal alone |

### Release 1.2

![Release 1.2, the compact level: routed chip of run rel12 at 1d9deae (fill is not drawn)](runs/img/rel12_routed.png)

Release 1.2 is 1d9deae and rel12, the compact level: the main level's
netlist in a 2712 um die at 65% utilization, placed, routed, repaired and
judged on the kit's Liberty. Rel12 built it from a clean checkout in one
`make signoff-compact` (2 hours 19 minutes, `SIGNOFF OPEN` with the busy goal as the
only open item), and its final database equals compact4's, the working
build whose sign-off first passed every other item. In rel12's clone `make
handoff FLOW_VARIANT=compact` wrote the views to `build/handoff-compact/`
and `make handoff-readback FLOW_VARIANT=compact` read every one back on the
kit's Liberty and rejected the broken copies, among them a copy of its GDS
with fill in the keep-out. `signoff run signoff/fsa_chip-compact.toml
--release` on the same build: `SIGNOFF FAIL fsa_chip-compact (not signed off): 28 passed; failed: goals` (the busy goal alone). The release is not signed off: a
release run takes no pending row, and the busy goal stays open.

### Release 1.1

Release 1.1 is af58e31 and route17's ECO level. `make handoff
FLOW_VARIANT=eco` writes its views to `build/handoff-eco/`: the same views
as 1.0.2 from the ECO level's database, with the two Liberty models timed on
the kit's libraries and the GDS with the keep-out free of fill. `make
handoff-readback FLOW_VARIANT=eco` reads them back on the kit's Liberty,
checks the keep-out and rejects the broken copies. The scan shift, the
four-state check and the power ratio run on the hand-off netlist, with its
antenna diodes. In route17's clone both targets ran after its sign-off
and every view read back; the views equal those written first in the
working build, from which `signoff run signoff/fsa_chip-eco.toml
--release` ran once on the same database: `SIGNOFF FAIL fsa_chip-eco (not
signed off): 29 passed; failed: frozen, goals`. The release is not signed
off: a release run takes no pending row, and the busy goal and the frozen
check's rows stayed open for it (the frozen check runs on an ECO that
changes cells, as rel16's does, and it passes there with its goals).

### Release 1.0.2

Release 1.0.2 is 594252c and route16, on the flow platform's libraries. Its
views equal those of 1.0.1 but for the SPEF files' date lines and the order
of shapes in the GDS. `signoff run signoff/fsa_chip.toml --release` failed
on the busy goal alone (`runs/route16.rst`). Release 1.0.1 differed from it
only in scripts, and release 1.0 in two views: IR maps solved with the
database's wire-estimate resistances and Liberty models timed on the
typical extraction at both corners. Use the views of 1.1, or of 1.0.2 for
the platform's libraries.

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

runs `signoff validate` on the ECO and compact levels' configurations,
`signoff run signoff/fsa_chip.toml --only lock,design,bench,coverage,mutants`, every
unit bench (`tests/unit/run.sh`), the TopMetal2 wide-line rule's failing
case (`make check-tm2-rules-fails`), and at the main and the compact level the
flow through placement with the floorplan check, its failing cases and
`signoff run --early` on the placed database, then the placement checks'
failing case. `.ci/run` installs what these use and calls it.

Other targets: `make synth`, `make place`, `make route`, `make gds`,
`make grt` (through global route, to judge a floorplan), `make eco` (the four ECO passes on the routed database, and up to two more while the last one leaves a net over the antenna ratio, `flow/eco_passes.sh`; part of the `gds` chain), `make keepout-gds FLOW_VARIANT=eco` or `FLOW_VARIANT=compact` (that level to its GDS, with the keep-out free of fill), `make check-eco-diode-fails` (the ECO passes' diode step on a routed database, in the compact level's `make checks`), `make check-eco-kit-fails` and `make check-eco-unchanged` (with `FLOW_VARIANT=eco`, both in that level's `make checks`), `make check-power-window-fails` (after `make checks`: the power ratio's window cut must stop on a broken SAIF), `make check-ir-lef-fails` (after `make checks`, which also runs both cases: the IR maps must stop on a technology LEF without a layer's resistance), `make handoff` (the hand-off views in `build/handoff/`, or `build/handoff-eco/` with `FLOW_VARIANT=eco` and `build/handoff-compact/` with `FLOW_VARIANT=compact`, which `make handoff-readback` reads back), `make check-pad-rules FLOW_VARIANT=compact` and `make check-pad-rules-fails` (the kit's pad rules on the pad ring of the final GDS, and their failing case; outside `make checks`, 10 to 15 minutes), `make check-keepout` and `make check-keepout-fails` (the keep-out of the final GDS, `scripts/keepout_gds.py`, and its failing case; both in `make checks`), `make check-tm2-rules` (the kit's recommended TopMetal2 wide-line space, TM2.bR, on the final GDS with `signoff/tm2_wide_space.drc`, which sign-off also runs as the project's own deck; in `make checks`), `make model` (Murphi models, outside CI), `make cells` (cell count per unit)
`make signoff` (rebuilds the three levels from a clean checkout and runs the
whole sign-off and the project's own checks at each), `make signoff-build` (the same
on the build as it stands, redoing only the stages whose inputs changed) and
`make signoff-compact` (the compact level alone, from its synthesis copy on).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; `fsa_chip` holds the pads, `fsa_core` the units |
| `tb/` | top-level testbench with NAND die, emulator and SPI models and the reference model |
| `tests/unit/` | unit benches; `tests/cases/` inputs for the project's own checks |
| `model/` | Murphi models of the operation protocol and the scheduler pipeline |
| `constraints/` | SDC by mode (`func`, `shift`, `bist`) |
| `flow/` | ORFS configuration (`config.mk`, and `compact.mk` for the compact level) and the project's Tcl hooks |
| `scripts/` | the project's own checks (scan shift, four-state reset, power ratio, utilization, clock skew, IR maps, floorplan) |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, design review, models, integration notes, checks |
| `runs/` | run table and records |

## Design history

The RTL was frozen at 36f21b4, when the misses that route7 left were layout
ones. Since then an RTL change needs a reason from a report, a review finding
or a failing test. Four have been made. In 02e4d65, for a failing test, the
data source reads as invalid in the cycle of a column change: a 06h-E0h that
changed LUN returned A5h for its first data byte when RE# fell at the
specified minimum of 16 core cycles after WE# rose (`+test=basic` makes
eight column changes at 16 and at 17 cycles). In 5a91711 and cd3245e, for
review findings L10 and L11, a LUN's reservation moves onto its own arrived
read buffer, and the channels' core sides and the FIFOs take the other
domain's reset only as a synchronized level, with a handshake after a
FIFO side's own reset (`+test=buffers` and `+test=multiplane`, the FIFO's
unit bench and sign-off's crossing check cover them; design review). With the freeze the core outline was derived again from
route7's routed cell area: the core is 2128.32 x 2128.14 um in a 2929 um die
(8,579,041 um2), the outline of route8 and every run since. The chip is one
flat level, so sign-off times the whole netlist, pads included, with no block
models. Every run and what it decided is in `runs/README.rst`.
