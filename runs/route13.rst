Clock slew on the routed wires: route13
=======================================

This run is the chain from a clean checkout with the ECO stage in it: the
flow of 2d483f9 from synthesis to the routed database, then ``make
signoff-build`` at c4c1967 in the same clone (the three ECO passes, the
finish step, the fill and sign-off beside the project's checks), all with 8
threads. The two commits differ in the ECO scripts and the Makefile alone,
which the steps up to routing do not read. Synthesis to the routed database
took 83 minutes (global route with its repairs 37, detailed route 23), the
ECO 20, the finish step 5 and the fill 25, and sign-off 36 beside the
project's checks (40).

What changed and why
--------------------

Route12's sign-off left 56 clock pins over 150 ps at the typical corner and
three A_DIN pins of one SRAM over their slew limit. Reading route12's
extracted database against the placement's estimate of the same netlist
showed two causes for the clock pins, and the SRAM pins met a fault of the
ECO itself.

- The tree step's slew buffers for the SRAM clock pins went to each macro's
  origin, hundreds of microns from its clock pin on the bottom edge, so
  every round added another buffer in front of the same long wire (three in
  a row before four SRAMs, which stayed at up to 0.52 ns routed). They now
  go beside the pin (``flow/clock_slew.tcl``).
- The routed leaf nets behind clock gates carry far more wire than the
  placement's estimate: the pins that routed over 0.187 ns at the slow
  corner had 1.6 to 4.7 times their estimated slew, on leaf nets of 0.23 to
  0.27 pF whose sinks lie 250 to 500 um from their driver. The tree step cannot see them, so the
  ECO's first pass now reads the extracted slews and gives every clock pin
  over 0.17 ns a buffer of drive 8 at the centre of its neighbours over the
  bound (within 40 um, eight at most), with the sinks left in place.
- The ECO's SRAM-input step looked pins up with ``get_pins`` and escaped
  brackets, which matched none of the SRAM pins (their instance names hold
  ``[5]``), so it never ran. It now uses the timer's own name lookup and
  stops on a name that it cannot find.

On route12's routed database (6 threads, in a scratch copy) the new stage
ended at setup +0.144 ns, hold +0.056 / +0.051 ns, with no slew or
capacitance miss and the worst clock pin at 0.176 ns slow.

The ECO
-------

=================  ==========================  ==========================  ==========================
Figure             pass 1                      pass 2                      pass 3
=================  ==========================  ==========================  ==========================
before, setup      -0.648 ns                   -0.126 ns                   +0.104 ns
before, hold       +0.041 / -0.024 ns          -0.184 / -0.117 ns          +0.072 / +0.034 ns
clock pins over    99, worst 0.389 ns          3, worst 0.181 ns           0, worst 0.175 ns
0.18 ns (slow)
changes            pad buffer on nand_clk,     3 repair_design buffers,    1 repair_design buffer,
                   54 clock slew buffers,      3 limit drivers buffered,   1 hold buffer,
                   13 repair_design buffers,   2 resized, 37 hold          1 diode
                   1 SRAM input and 11 limit   buffers, 7 diodes
                   drivers buffered, 3 weak
                   drivers, 25 resized, 105
                   hold buffers
nets routed again  739                         217                         20
router             3,990 to 0 in 5 rounds      647 to 0 in 4 rounds        74 to 0 in 4 rounds
antenna nets left  6                           1                           0
after, setup       -0.126 ns                   +0.104 ns                   +0.103 ns
after, hold        -0.184 / -0.117 ns          +0.072 / +0.034 ns          +0.072 / +0.050 ns
=================  ==========================  ==========================  ==========================

Hold is slow / fast, on the stage's own extraction with sign-off's scale.
The routed database came in 0.31 ns worse than route10's (-0.648 against
-0.336 ns), on the same path family: the enables of the scheduler's
held-command clock gates. The weak-driver step buffered three of their
one-drive gates in the first pass, and the first pass's clock buffers cost
0.18 ns of hold, which the second pass repaired.

The routed database before the ECO had no global-route overflow and no
router violation (detailed route 33,450 to 0 markers, and two more rounds
after antenna repair, 81 and 11 diodes).

.. image:: img/route13_routed.png

The placement and its RUDY map (``make maps``) are those of route8 and
route10, since nothing before the tree step has changed:
``img/route13_place.png``, ``img/route13_congestion.png`` (peak 1.18, 10 bins
of 20 um over 1.0).

Sign-off
--------

``make signoff-build`` ran ``signoff run signoff/fsa_chip.toml -j 8 --record
--out build/signoff/full`` with the pending list of c4c1967::

   SIGNOFF FAIL fsa_chip (not signed off): 23 passed; failed: clocks,
   electrical; open: mutants, routing, goals; not applicable: lock, frozen,
   rebuilt, levels, faults, record

Clocks and electrical failed only because their pending rows had nothing
left under them ("nothing fails under the pending row ... remove the row").
The rows are gone from the list, and ``--only clocks,electrical,routing,goals``
on the same database with the new list gave the result in the table's last
line.

===========  =====================================================================
Check        Result
===========  =====================================================================
slack        pass, 57 of 57 items: setup +0.103 ns slow (func, bist), +2.296 ns
             slow (shift); hold +0.072 ns slow, +0.081 ns typical and +0.050 ns
             fast in every mode; TNS 0
electrical   pass: no slew, capacitance or fanout miss (route12: 3 SRAM inputs)
clocks       pass: worst clock pin 126.7 ps at the typical corner (route12: 56
             pins over 150 ps, worst 249.8 ps); port skew worst 0.338 ns
drc          pass, 0 markers
lvs          pass, 27 of 27
antenna      pass
routing      open: 0 router violations; top_layer counts the 66 signal ports'
             bond pads on TopMetal2 (pending row)
ir           pass: VDD 0.111% (1.33 mV), VSS 0.133% (1.60 mV) at the virus power
power        pass: 36.20 mW on the virus
coverage     pass: lines 98.78%, branches 97.48%
bench,       pass (17 of 17; the 12 RTL runs took 50.5 s beside the other
gatesim      checks), 24 of 24 on the final netlist
mutants      open: 25 of 30 (83.3%), 3 proved equivalent; control 19 of 20
goals        open: dieplane_busy_pct 32.8
list         ``--only clocks,electrical,routing,goals`` with the new pending
             list: clocks and electrical pass, routing and goals open
             (SIGNOFF PARTIAL)
===========  =====================================================================

The project's checks (``make checks``) all pass: power ratio 1.757 (virus
39.10 mW, workload 22.26 mW of core power), utilization 52.01%, IR maps
9.20 mV (VDD) and 6.58 mV (VSS) at 1.25 times the virus power, SRAM clock
lead 1.214 ns, scan shift through all four chains and the four-state run.

The GDS after sign-off
----------------------

A first ``make handoff`` after sign-off remade the flow's stream, copied it
over ``6_final.gds`` and started the fill again, as it had on route12: the
flow's finish step has a phony KLayout prerequisite, so every call remakes
the stream. That call was stopped, the finish step now runs only when the
routed database or the seal ring changes in content (21ac73b), and ``make
gds`` rebuilt the filled GDS from the same database (the fill took 26
minutes). ``signoff run signoff/fsa_chip.toml --only drc,lvs -j 8`` on that
GDS: DRC pass (0 markers), LVS pass (27 of 27). ``make handoff`` then wrote
the hand-off views from it without touching the GDS.

Shared clock-sink code
----------------------

The ECO's clock-pin step first repeated the tree step's sink list, its
grouping of neighbours and its centred buffer. Both now use
``flow/clock_sinks.tcl``. To show that this changes no result, the tree
step (``do-4_1_cts`` and ``flow/cts.tcl``) ran again from route13's placed
database, and the ECO's first pass from its routed one, with 7 threads in
a scratch build (run ``sinks13``). The tree step's log was the same line for
line apart from times and paths. The first pass made the same 54 groups of
clock pins and the same 12 limit, 3 weak-driver and 413 changed cells as
route13, and was stopped in detailed routing, which the change does not
touch.

Not run or left open
--------------------

- The hand-off views were not read back into another tool.
- No single ``make signoff`` ran on the final commit; this run is its two
  halves in one clean clone.
- The register groups of the core clock spread over 1.66 ns (route12 1.55),
  by design of the gate-enable buffers; the ECO's clock buffers add about
  0.1 ns of it.
- Sign-off's bench time, 50.5 s beside the other checks, is over the plan's
  40 s (pending row).
