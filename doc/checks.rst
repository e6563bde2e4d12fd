Project checks
==============

Sign-off (the ``signoff`` command) judges timing, layout, power, IR drop,
equivalence, crossings, coverage and mutants. A few targets of the
specification fall outside it, and we check those with short scripts of our
own under ``scripts/``. Each one reads the flow's results, prints its figures
and ends on a line with PASS (or DONE for the two measurements) or FAIL. It
exits non-zero when it fails, and also when it cannot run: a missing tool or
file, an unreadable database, an unparsed line or a bench run that does not
pass all count as failures.

Every script runs from the project root and takes its inputs as arguments,
with the flow's final results as defaults. Build output goes to
``build/checks/``.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Script
     - Checks or measures
     - Command
   * - ``scan_shift.sh``
     - Every scan chain shifts a random pattern from ``scan_in[k]`` to
       ``scan_out[k]`` with exactly the latency that the netlist's stitching
       gives
     - ``scripts/scan_shift.sh $(RESULTS)/6_final.v``
   * - ``xprop_sim.sh``
     - No control output and no data bus is unknown (X) after reset, in a
       four-state simulation
     - ``scripts/xprop_sim.sh $(RESULTS)/6_final.v``
   * - ``power_ratio.sh``
     - The power virus draws at least 1.3 times the sustained workload's
       power
     - ``scripts/power_ratio.sh $(RESULTS)/6_final.v $(RESULTS)/6_final.spef``
   * - ``utilization.tcl``
     - Utilization is the level's target (52%, or 65% at the compact
       level) within one point
     - ``scripts/utilization.tcl $(RESULTS)/6_final.odb 52``
   * - ``clock_skew.tcl``
     - Insertion delay and skew per clock and per group (measurement)
     - ``scripts/clock_skew.tcl $(RESULTS)/6_final.odb constraints/func.sdc $(RESULTS)/6_final.spef``
   * - ``ir_maps.tcl``
     - Static IR drop map per rail at 1.25 times the virus power, the
       hand-off view (measurement)
     - ``scripts/ir_maps.tcl $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef build/checks/power/virus.saif``
   * - ``keepout_gds.py``
     - No cell, macro, wire or via below TopMetal2 inside the keep-out of
       the final GDS, and at the ECO and compact levels no fill there
     - ``make check-keepout`` (``klayout -b -r scripts/keepout_gds.py
       -rd gds=$(RESULTS)/6_final.gds -rd keepout="X0 Y0 X1 Y1"``)
   * - ``tm2_rules.sh``
     - No TopMetal2 line lies less than 5.0 um beside a TopMetal2 line
       wider than 5.0 um over a parallel run of more than 50 um (the
       kit's recommended rule TM2.bR) in the final GDS
     - ``make check-tm2-rules`` (``scripts/tm2_rules.sh
       $(RESULTS)/6_final.gds fsa_chip build/checks/tm2_rules``)
   * - ``handoff_readback.sh``
     - The hand-off views read back in KLayout and OpenSTA, as the
       integration notes (Hand-off views) describe
     - ``scripts/handoff_readback.sh build/handoff`` (``make handoff-readback``)

Here ``$(RESULTS)`` is ``build/flow/results/ihp-sg13g2/fsa_chip/base``. The IR
maps read the virus activity that the power ratio script writes, so they run
after it. The read-back runs on the views of ``make handoff``, outside
``make checks``.

The ECO level (``FLOW_VARIANT=eco``) runs the same checks on
``build/flow/results/ihp-sg13g2/fsa_chip/eco`` into ``build/checks-eco/``,
with two differences. The scan shift, the four-state check and the power
ratio read the netlist that the level hands off, with its antenna diodes,
and the power ratio reads the typical SPEF of the hand-off
(``build/handoff-eco/fsa_chip.v`` and ``fsa_chip_typ.spef``). The power
ratio, the IR maps and the clock measurement read the kit's Liberty
(``CHECK_LIBRARIES=kit``, ``scripts/liberty_dirs.tcl``) where the main level
reads the platform's copies. The level's read-back reads the kit's Liberty
too, and fails on any fill shape in the keep-out below TopMetal2.

Scan shift
----------

The script first traces the chains in the netlist with OpenSTA. From
``scan_in[k]`` it follows each net to the one scan input (SCD) or lockup latch
that it feeds, through buffers, inverters and pads, until it reaches
``scan_out[k]``. A chain that breaks, forks or meets a flop twice fails the
trace, and so does a scan flop that lies on no chain. For each chain the trace
gives the number of flops, the lockup latches, the inversion and the shift
latency in cycles. A falling-edge flop or a lockup latch passes data within
the cycle in which it arrives after the rising edge, so the latency counts
only the rising-edge flops after such a stage.

Icarus then simulates the netlist with cell models that Yosys writes from the
kit's typical Liberty, the kit's pad models, empty shells for the SRAMs (a
shift never reads them) and our own model of ``sg13g2_slgcp_1`` in
``scripts/scan_cells.v``, which Liberty does not describe. The testbench holds
``test_mode`` and ``scan_en`` at 1 and ``rst_n`` at 1, and drives one 40 ns
waveform on all three clock pads. It shifts twice the longest latency plus 64
bits into every chain at once and compares each ``scan_out[k]`` with the bit
driven one latency earlier. Pad fill, corners, bond pads and core fill cells
are removed from the netlist first, because they have no function.

Four-state reset check
----------------------

Icarus (``-g2012``) simulates the netlist with the kit's own cell models, pad
models and SRAM models (``-DFUNCTIONAL``). The testbench runs the core and
NAND clocks at their functional periods, holds every input idle (the SPI
clock stopped and ``spi_cs_n`` high, both channels' R/B# high) and asserts
``rst_n`` for 200 ns. From two core cycles into the reset until 10 us after
its release it samples, at every falling core clock edge, the target's R/B#,
``spi_miso``, every channel control output and the three DQ buses. Any bit
that reads X fails the check. Both channel engines send their RESET command
after the release, so WE# pulses on each channel during the check, and the
script prints the count of WE# edges.

The kit's flop and latch models change Q in the same time step as their clock
pin. Behind a clock tree of zero-delay buffers, a flop on a deeper branch
would then capture the new value of its neighbour. The script therefore
compiles a copy of the kit's cell models, made at run time under
``build/checks/``, with 0.1 ns on every flop and latch output.

Power ratio
-----------

Verilator builds the top-level testbench with the final netlist as its
``dut``, Liberty cell models, our clock gate model and the kit's SRAM models.
A wrapper (``power_ratio_top`` in ``scripts/power_ratio.sv``) instantiates the
bench, which itself is unchanged and writes no file. Only the netlist under
``dut`` is traced (``scripts/power_ratio.vlt``). Tracing the bench's own
variables stops Verilator 5.046 with an internal error.

Each of ``+test=workload`` and ``+test=virus`` runs twice. The first run must
end with BENCH PASS, and gives the measurement window that the bench prints
(``FIGURE workload_start_ns`` and ``workload_end_ns``, or ``virus_start_ns`` and ``virus_end_ns``). The second run dumps a
SAIF file inside that window. OpenSTA then reads the final netlist, the
typical corner's Liberty, ``constraints/func.sdc``, the extracted SPEF and the
SAIF, and reports the power of the core: the design less its 88 pad cells,
which draw on the I/O supply rather than on the core rails that the virus
loads (sign-off's power figure leaves the pads out as well). The simulator's
SAIF starts its toggle counts and each net's time at 1 when the dump starts,
but it counts the time before that as time at 0 and gives the duration from
time zero. The script takes that time off the duration and off each net's
time at 0 before reading the file. Through route13 it scaled the times at 0
and at 1 by the window's share instead, which gave each net its duty over the
whole run. The SRAMs' enables, high for most of the virus window, then read
as nearly always low, and the macros' clock power was a seventh of the
window's. At least 95% of the pins must carry activity from the SAIF. The check passes when the
virus power is at least 1.3 times the workload's.

Utilization
-----------

Utilization counts standard cells, without fill and decap, plus the macros,
over the core area less the 400 um keep-out square. The script prints the
areas, the utilization and the side of the square core that would give 52%
with the cells found, which is the figure that fixes the outline at RTL
freeze. It fails when the utilization is more than one point from 52%.

Clock insertion and skew
------------------------

The script reads a routed database with the libraries of one corner (slow by
default) and ``constraints/func.sdc``, and extracts the routed wires with
OpenRCX unless a SPEF is given. It fails if any register's clock net has no
routed wires. For every clock it takes the arrival of the clock's rising
source edge at each sink's clock pin and reports the count, least, mean and
largest insertion delay, and their spread as skew, for three groups:

* registers (every flop and latch),
* macros (the SRAM clock pins),
* port registers (the first register behind a data input and the last one
  before a data output; clock, reset and test ports are left out).

It also prints how far the macros' mean arrival leads the registers' on
``core_clk``, where the specification plans about 1 ns.

IR maps
-------

The script reads the final database, its SPEF and the virus run's SAIF from
the power ratio script, at the typical corner. It sets every routing and cut
layer's resistance from the kit's technology LEF (Metal1 0.135 ohm a square,
Metal2 to Metal5 0.103, each via 20 ohm a cut, TopVia1 4.0, TopVia2 2.2),
because the database does not hold the kit's figures: the flow's detailed
placement script sources the platform's ``setRC.tcl`` whatever
``LAYER_PARASITICS_FILE`` names, its ``set_layer_rc`` writes its own figures
into the layers (Metal1 1.367, each via 2 ohm), and every later stage keeps
them. A layer without a resistance in the LEF, or with one that is not a
number, stops the script. Each rail is fed only at its six core supply pads, at the same
points as sign-off's ``[power]`` sources, which ``scripts/ir_sources.tcl``
writes. Both scripts take the points from ``scripts/pad_feeds.tcl``: one for
each piece of the rail's top-layer strap over a pad, in the middle of the
area where it overlaps the pad. So the straps from the pads to the core ring
are in the path. Each point becomes a pin box on the strap's own layer, as
wide as the overlap's smaller side, and the net's own pin (the bond pad of one
supply pad) is taken off for the solve. A pad without such a strap fails
both scripts. The pad cells' own power is left out of the load, as in
sign-off, because they draw it at the pad. For each rail
``analyze_power_grid`` solves the grid at the virus power, and the script
writes ``build/checks/ir/VDD.csv`` and ``VSS.csv`` with the drop at every
cell's supply pin. Static drop is linear in the load current, so the drop at
1.25 times the virus power is the solved drop times 1.25, which is what the
files hold. The script prints the worst drop per rail but judges no limit,
because the limit is sign-off's.

Sign-off's IR check and the maps solve the same grid with the same solver
and feed points; sign-off sets each instance's power from its own power run
and the resistances from the kit, and keeps the net's bond pad as wire,
where the maps take the power from the virus SAIF in their own session and
remove that pin. Until the maps read the kit's resistances they read about
three times sign-off's worst drop, at a spot where Metal1 rails run far
between vias, while their average lay below sign-off's (runs ir14c). Now,
on route14c's database and on route15's and route16's (the same layout),
the two agree: VDD 2.48 against 2.46 mV and VSS
3.00 against 2.96 mV at the virus power, at the same place beside page
buffer 4, and pin by pin within 0.2 mV everywhere but at some pad cells and
I/O fillers in the ring (at most 0.58 mV). The maps carry 0.3% more core
power (84.91 against 84.67 mW).

The compact level (``FLOW_VARIANT=compact``) runs them as the ECO level
does, into ``build/checks-compact/`` on the views of
``build/handoff-compact/``, with its 65% target for the utilization, and
adds one case: ``tests/cases/eco_diode_case.tcl`` (``make
check-eco-diode-fails``) runs the ECO passes' diode step twice on the
level's routed database, the first time with one listed pin's cell resized,
and fails unless every listed pin gets a diode of its own on its net. The
old step, which kept pin handles and named diodes by count alone, stopped
on the second run (a diode name already taken); the step as it stands
passes.

TopMetal2 wide-line space
-------------------------

Sign-off runs the kit's main deck without its recommended rules. Of those,
TM2.bR is the one that the chip's layout can break: at least 5.0 um of
space beside a TopMetal2 line wider than 5.0 um, where the two run side by
side for more than 50 um. The power grid's TopMetal2 mesh (pairs of 10 um
stripes across the core) and the supply pads' straps to the core ring are
such lines. The other recommended rules of the main deck are Pad.fR
(``scripts/pad_rules.sh``, below), MIM.gR and npn13G2.bR, and the chip
has no MIM capacitor and no npn transistor.

The kit's deck has TM2.bR, but with KLayout 0.30.8 its separation check
between the TopMetal2 layer and that layer's own wide lines reports
nothing even for two 10 um lines 4.0 um apart, since each line's own copy
shields it from the other. ``signoff/tm2_wide_space.drc`` measures the
same rule, with the values of the kit's rule table, without shielding.
Sign-off runs it as one of the project's own decks (``[decks] own`` in
each level's configuration, items ``own/tm2_wide_space/TM2.bR``), and
``scripts/tm2_rules.sh`` (``make check-tm2-rules``, in ``make checks``)
runs it on the level's final GDS, counts the markers and the places
(one pair of lines gives one marker from each side), prints the first
ten places and fails on any marker, on a deck that does not run and on a
report that is missing or unreadable. ``tests/cases/tm2_rules_case.sh``
(``make check-tm2-rules-fails``, in CI) draws two 10 um lines 100 um long,
4.0 um apart and then 5.0 um apart, and requires the script to fail the
first with TM2.bR markers and to pass the second.

``scripts/pad_rules.sh`` (``make check-pad-rules``, outside ``make checks``
since it takes 10 to 15 minutes and 6 GB) runs the kit's maximal deck, with
its recommended rules, and the main deck's pad and passivation tables on
the pad ring of a final GDS, cut outside the core box, because the maximal
deck derives every layer of the whole chip before its first rule and did
not reach it in over an hour. It counts markers by rule and fails on any
Pad.kR, Pad.d1R or Pad.fR marker, on a deck that does not run and on a
report that is missing or unreadable. ``tests/cases/pad_rules_case.sh``
(``make check-pad-rules-fails``) builds one input pad with the flow
platform's bond pad at the main level's offset and requires the script to
fail with Pad.kR 144, Pad.d1R 1 and Pad.fR_M2 3. In deep mode the maximal
deck counts a marker once per cell context, so its counts are not per pad.

The floorplan check in CI (``scripts/check_floorplan.tcl``) reads the
level's settings (``CHECK_CONFIG``, the level's flow configuration files in
order) and holds, on each placed database, the macros, keep-out, grid,
routing layers, pads and scan chains, and the placed utilization against
the level's target less the 122,342 um2 that route7 added after placement.
For the macro stack it holds, as placed, the south band, both channels
and the hub against their planned heights less the tile move at each edge,
the stack top below the keep-out, the spare banks' places, and the spine's
usable vertical tracks against the nets that cross the PB2/PB3 row and
cannot take an outer band. ``tests/cases/bad_floorplan.tcl`` breaks a copy
six ways and ``tests/cases/bad_stack.tcl`` breaks the stack (rows moved into
the bands and the keep-out, the spine narrowed to two fifths, a spare bank
in the south band); ``make check-floorplan-fails`` runs both at each level
and requires each check to fail by name.

Keep-out
--------

The script reads the level's final GDS through its whole hierarchy and
takes every shape, on every layer but TopMetal2 and the two outline layers
(the top cell's boundary and the seal ring's, which span the die), that has
area inside the keep-out square, the core's north-east 400 um. A drawn shape
there fails the check. Fill (datatype 22) fails it at the ECO and compact
levels (``-rd fill=none``) and is reported at the main level, whose fill
covers every layer as release 1.0.2's did. It also fails when the GDS does
not read, holds more than one top cell, or the box is not inside it. Its
failing case (``make check-keepout-fails``, in ``make checks``) draws one
Metal2 wire 5 um into the keep-out of a copy of the level's unfilled GDS.

On rel15's final GDS, run with the same commands before ``make checks``
took them in: at the main level no drawn shape, and fill on Activ, GatPoly,
Metal1 to Metal5 and TopMetal1; at the ECO and compact levels nothing below
TopMetal2. The wire was rejected at all three levels (``make
check-keepout-fails`` at the compact level, the two scripts by hand at the
others), and with ``fill=none`` the main level's GDS failed on its fill.

Runs and failing inputs
-----------------------

The full-size routed database did not exist yet when the scripts were
written. They were run on the trial placement (flow variant ``scaffold``), on
a routed and filled copy of it that we took through the flow's clock tree,
routing and final steps under ``build/checks/``, on a synthesis of the current
RTL, and on bad inputs that scripts under ``tests/cases/`` make. In that copy each port
kept one pin, because global routing stops on the trial's pads with
DRT-0302 (several pins on one port).

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Script
     - Input
     - Result
   * - scan shift
     - trial netlist after placement
     - PASS: chains of 99, 99, 99 and 52 flops (chain 3 with one lockup
       latch), 163 to 210 bits checked on each
   * - scan shift
     - ``scan_enable_tied.v`` (``tests/cases/scan_cases.sh``)
     - FAIL: the trace passes, the shift gets 210 bits wrong on chain 3
   * - scan shift
     - ``scan_chain_cut.v`` (same generator)
     - FAIL: chain 3 breaks at ``core_ch0_ale`` after 10 flops
   * - four-state
     - synthesis of the current RTL (commit aabb156, 38,037 cells),
       under ``build/checks/``
     - PASS: 1,173 samples over 10 us after reset, 4 WE# edges
   * - four-state
     - trial synthesized netlist
     - FAIL: ``tgt_rb_n`` unknown from 278 ns. The trial's top drives it
       from a register summed from SRAM outputs that were never written
   * - four-state
     - ``tests/cases/xprop_unreset.v``
     - FAIL: ``ch0_we_n`` unknown from 43 ns (a toggle flop without reset)
   * - utilization
     - trial placement
     - FAIL: 35.11%. The trial has 4,032 cells (57,823 um2) and the 11
       macros (1,370,646 um2) in the 2,056 um core sized for the full design
   * - utilization
     - trial placement redrawn to 52% and to 60%
       (``tests/cases/utilization_cases.tcl``)
     - PASS at 52.00%, FAIL at 60.00%
   * - clock skew
     - routed copy of the trial, slow corner
     - DONE: see the table below
   * - clock skew
     - the same with one clock leaf net's wires removed
       (``tests/cases/clock_unrouted.tcl``)
     - FAIL: 1 of 66 clock leaf nets has no routed wires
   * - IR maps
     - routed copy of the trial
     - FAIL: ``u_pad_vdd_e0`` has no VDD strap. In that database only
       ``u_pad_vss_e0`` and ``u_pad_vss_w0`` of the twelve core supply pads
       are strapped to the core ring
   * - power ratio
     - routed copy of the trial
     - FAIL: ``workload run does not pass`` (see below)
   * - IR maps
     - route14c's final database with the kit's LEF without Metal1's
       resistance, and with Via2's given as a word
       (``tests/cases/ir_lef_case.sh``, runs ir14c)
     - FAIL on each: ``no resistance for Metal1``, ``unparsed resistance of
       Via2``
   * - ECO level's first step (``flow/eco_kit.tcl``)
     - route16's final database on the kit's Liberty, with the core clock's
       setup uncertainty raised from 0.261 to 0.511 ns
       (``make check-eco-kit-fails``, in the ECO level's ``make checks``)
     - 57 failing endpoints counted (worst -0.241 ns at the slow corner),
       where the same database with the specification's uncertainty gives 0
   * - ECO level's database against the release database
       (``make check-eco-unchanged``, in the ECO level's ``make checks``
       when its first step finds no miss, standing in for sign-off's frozen
       check, which stops on an ECO without a change)
     - the ECO level's final database, then route16's database after its
       second ECO pass in its place
     - PASS on the first (equal byte for byte), FAIL on the second
   * - hand-off GDS, keep-out
     - route16's GDS (release 1.0.2), read as the ECO level's view with the
       keep-out box (in the ECO level's ``make check-handoff-readback-fails``)
     - FAIL: fill in the keep-out on Activ (6,721 shapes), GatPoly (13,360),
       Metal1 to Metal5 (4,761 to 10,509) and TopMetal1 (1,686)
   * - hand-off GDS, keep-out, compact level
     - a copy of the compact level's hand-off GDS with one 2 um Metal1 fill
       square (8/22) drawn at the keep-out's centre
       (``tests/cases/handoff_keepout_fill.py``, in the compact level's
       ``make check-handoff-readback-fails``)
     - FAIL: ``fill in the keep-out: Metal1 1`` on compact4's and rel12's views, whose
       own GDS passed (no fill in the keep-out below TopMetal2)

Clock insertion delay of route16 (the clean ``make signoff`` of 594252c, the
same as route15's of 2e5bf13 and route14c's of b68aa40) at the slow corner, from the flow's SPEF of the final database:

.. list-table::
   :header-rows: 1

   * - Clock
     - Group
     - Sinks
     - Least (ns)
     - Mean (ns)
     - Largest (ns)
     - Skew (ns)
   * - core_clk
     - registers
     - 6870
     - 2.633
     - 3.087
     - 4.032
     - 1.399
   * - core_clk
     - macros
     - 11
     - 1.878
     - 2.003
     - 2.135
     - 0.257
   * - core_clk
     - port registers
     - 24
     - 2.962
     - 3.003
     - 3.029
     - 0.067
   * - nand_clk
     - registers
     - 1001
     - 1.833
     - 2.355
     - 3.044
     - 1.211
   * - nand_clk
     - port registers
     - 52
     - 2.120
     - 2.209
     - 2.346
     - 0.226
   * - spi_sck
     - registers
     - 129
     - 0.878
     - 0.892
     - 0.913
     - 0.035
   * - spi_sck
     - port registers
     - 82
     - 0.878
     - 0.889
     - 0.913
     - 0.034

The macros lead the registers by 1.084 ns on ``core_clk``, where the plan
asks for about 1 ns. On route13 (c4c1967), the same chain without the tree
stage's clock-leaf step, the register spread was 1.664 ns on the core clock
and 1.088 ns on the NAND clock, and the lead 1.214 ns (route14a, the same
commit as route14c without the step, gave the same figures). The step hangs
the sinks that lay across an SRAM row from their buffer on buffers of their
own, which took 0.27 ns off the core clock's spread. The spread that stays
comes from registers behind clock gates, which arrive up to 1 ns after the
rest. The port registers sit within 0.07 ns (core) and 0.23 ns (NAND) of
each other.

Results on the chip
-------------------

``make checks`` ran every script on route16's final results (the clean
``make signoff`` of 594252c) beside its sign-off, and all passed, with the
same figures as on route15 (2e5bf13):

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Script
     - Result on route16
   * - scan shift
     - PASS: chains of 2290, 2290, 2290 and 1129 flops (chain 3 with one
       lockup latch), up to 3,515 bits checked on each
   * - four-state
     - PASS: 1,173 samples over 10 us after reset, 4 WE# edges, behind the
       routed clock trees
   * - power ratio
     - PASS: virus 84.91 mW, workload 22.45 mW of core power, 3.782; all
       pins annotated from the windowed SAIF in both runs
   * - utilization
     - PASS: 51.97% (900,271 um2 of cells)
   * - clock skew
     - DONE: the table above
   * - IR maps
     - DONE: at 1.25 times the virus activity, worst drop 3.09 mV on VDD and
       3.75 mV on VSS (limit 24 mV), with the kit's layer resistances
   * - IR maps, broken LEF
     - FAIL on each of the two broken copies, as required
   * - power window case
     - the window cut stopped on the broken SAIF, as required

The scripts' results are the same as on route14c (b68aa40), whose layout
route15 and route16 reproduced, except the IR maps, which read 9.92 mV (VDD) and 8.31 mV
(VSS) there with the database's resistances. The power ratio's window cut
was first seen to stop on a broken SAIF on route14c's checks
(``tests/cases/power_window_case.sh``, ``make check-power-window-fails``). On route13 (c4c1967) all passed with power ratio
1.757 (3.788 once the window cut was mended, runs power13), utilization
52.01% and IR maps 9.20 mV (VDD) and 6.58 mV (VSS), before the maps took
sign-off's feed points and the kit's layer resistances.
On route12 (5dde204, the ECO on route10's routed database) all passed with
power ratio 1.753, utilization 52.03% and IR maps 8.00 mV (VDD) and
5.50 mV (VSS).
On route10 (40b472e, the database before the ECO, in ``make signoff``) all
passed with the figures of route8: power ratio 1.753, utilization 51.99%,
IR maps 8.01 mV (VDD) and 5.50 mV (VSS). The ECO's pad buffer on nand_clk
took about 0.5 ns off that clock's insertion delay (registers 3.044 to
2.535 ns mean). On route7 (c7f304f) all passed as well: power ratio 1.783,
utilization 52.97%, IR maps 9.85 mV (VDD) and 17.87 mV (VSS). The VSS figure
of route7 against route8's 5.50 mV was not looked into. Not run: the checks
on route11's database.

On route6 (4b55bae) the power ratio first failed because the bench had
renamed its window figures, and then, once it read them, on the whole
design's power (1.19): the pads draw 17.2 mW in the workload against
6.9 mW in the virus, from the I/O supply. The core's power gave 1.83, and the
script now compares that. The clock skew script stopped there with STA-2204
on a path end with two cells, and the IR maps had no activity file; both ran
on route6 once mended.

The IR maps' worst VSS drop nearly tripled from route6 to route7 on the same
grid and fell back on route8. The cause was not looked into; sign-off's own
IR check on route7 reads 0.17% (2.0 mV) at the virus power.

Reset crossings
---------------

Sign-off's crossing check follows clocks, not resets: its help leaves
reset-domain crossings to the project, and it takes a register as belonging
to its clock even when another domain's reset clears it. It therefore did
not see the scheduler sampling the channel's asynchronously asserted NAND
reset (design review L11). With the reset entries narrowed to name only the
reset synchronizers as targets, it failed on the RTL before the mend only
through the FIFOs' reset chain (4 crossings in each of func and bist, the
core-side copy of a NAND reset reaching an event FIFO's NAND side), and it
passes after it (15 of 15 items on cd3245e's floorplan netlist). No project
check traces a reset into the registers outside its domain; the FIFO's unit
bench (random resets of either side, flags that change only at their own
clock's edges) and the reset run of the top-level bench stand for it.

Mutants that survive the bench
------------------------------

Sign-off's mutant check passed on route16's RTL (26 of 30 caught over all
modules, at least 85% needed; 19 of 20 in the control units, at least 70%),
but it leaves survivors, and each is a place where the twelve bench runs do
not look. These are the survivors that sign-off's report named on route16
(the clean ``make signoff`` of 594252c), the same as on route14c and route15,
with why no stimulus that the interface document allows shows them. The RTL
changes of 5a91711 and cd3245e changed the draw: 10, 19, 20 and 31 survive
again, and a new mutant, 30, changes no logic (below); CI's run of 2928bde
caught 26 of 30 and 20 of 20 in the control units. The reasons
for 10, 19, 20 and 31 come from a trace of each survivor on the ports
through all twelve runs (runs mut8) and two later searches for a legal
stimulus; the reason for 94 is reasoned from the RTL only.

.. list-table::
   :header-rows: 1
   :widths: 8 36 56

   * - Mutant
     - What is changed
     - Why no legal stimulus shows it
   * - 10
     - The target's read cache writes an entry's buffer tag while that
       entry's fetch is still in flight (the response condition inverted,
       ``fsa_target_data``)
     - A fetch lasts 5 to 6 core cycles, and a read strobe inside that
       window gets A5h from the unmutated design too; the front end's own
       fetch waits 2 cycles at most.
   * - 19
     - Channel 1's event FIFO: a stage of the reset synchronizer from the
       core side to the channel side stuck at 1
     - The FIFO's channel side then leaves a core reset one edge early,
       while the channel offers no event until after its FFh recovery.
   * - 20
     - A scheduler clock gate's test enable stuck at 0
     - It shows only with ``scan_en`` at 1, which the interface document
       holds at 0 in function. Sign-off sets such a mutant aside where an
       inserted input is held at 0, but ``scan_en`` reaches the gates
       through its input pad, and the mutant was not set aside. A trial
       that also held the pads' core pins at 0 (rel16) did not set it
       aside either: its set-aside analysis ran out of its time. What stands
       in is the scan shift simulation of the final netlist
       (``scripts/scan_shift.sh``): it shifts every chain with ``scan_en``
       at 1, through the flops behind these gates, and a gate whose test
       enable did not open would break its chain there.
   * - 30 (from a6eb88c's draw)
     - Channel 0's sequencer: bit 2 of the step stuck at 0 in the step == 0
       compare of the step kind decode
     - None changes anything: that compare feeds only the OR of the
       compares for steps 0 to 5, which already holds step == 4, the one
       value the mutation adds. Sign-off's proof command gives the prover
       20 s of processor time, and this proof needed 21 to 30 s when its
       command was repeated by hand (rel16), most of it in one step
       (``&scorr``). It ended in time in 4 of the 14 runs of rel15 and
       rel16, so the check reads 26 or 25 of 30 on the same RTL and bench;
       the miss stands in the pending list as a fault of the command.
   * - 31
     - Channel 1's sequencer ends a segment outside its step state
     - The step state looks at R/B# one NAND cycle later; the interface
       document gives the wait after R/B# only as a minimum, and R/B#
       passes a synchronizer.
   * - 94 (control)
     - The read cache's drop flag, set at a cache clear, takes the inverse
       of "a fetch is in flight and not answered"
     - After a clear with no fetch in flight the mutant drops the next
       fetched word, and the cache fetches it again, so the data stays
       right and only comes one fetch later; with a fetch in flight at the
       clear it keeps that word where the design drops it. Whether a legal
       read strobe can fall into the delay, or read a kept word from the
       old contents, was not worked out.

No bench check was added for these; the design was not changed for any of
them.
