Three ECO passes on route10's routed database: route11
======================================================

This run took route10's routed database (5_3_fillcell.odb of 40b472e)
through the ECO stage of d7b1103 (three passes of ``flow/eco_extract.tcl``
then ``flow/eco.tcl``) with 6 threads, then the finish step, the fill of
b24854e and sign-off with 8 threads. The stage and the fill were the only
steps run; everything before them is route10's.

Why three passes
----------------

Route9, one pass on the same database, closed setup but left fast hold at
-0.128 ns, because the clock nets that the pass changed were routed again
after hold repair had been done on estimates. The first pass now makes the
clock changes and the rest, and each later pass repairs on the extraction
of the wires that the pass before it drew. A first try with two passes
ended at setup -0.379 ns after its second pass, on a hold buffer laid
ahead of a long wire, so a third pass was added and hold repair keeps
0.2 ns of setup margin. The next try stopped in the new step that buffers
drivers left over a limit: it looked up the timer's pin names in the
database, which spells some of them otherwise (Tcl error "invalid command
name NULL"); the step now converts the timer's objects.

=================  ==========================  ==========================  ==========================
Figure             pass 1                      pass 2                      pass 3
=================  ==========================  ==========================  ==========================
before, setup      -0.336 ns                   +0.097 ns                   -0.364 ns
before, hold       -0.054 / -0.038 ns          -0.050 / -0.118 ns          +0.147 / -0.023 ns
changes            59 clock leaves a size up,  22 drivers buffered, 154    20 drivers buffered, 54
                   nand_clk pad buffer, 29     hold buffers, 21 diodes     hold buffers, 5 diodes
                   drivers over a limit
                   buffered, 2 weak drivers,
                   63 hold buffers
nets routed again  689                         548                         144
router             5,120 to 0 in 5 rounds      2,623 to 0 in 5 rounds      551 to 0 in 5 rounds
antenna nets       15                          4                           0
after, setup       +0.097 ns                   -0.364 ns                   +0.167 ns
after, hold        -0.050 / -0.118 ns          +0.147 / -0.023 ns          +0.191 / +0.047 ns
=================  ==========================  ==========================  ==========================

Hold is given as slow / fast. The second pass's setup miss is one endpoint
in the scheduler (``issue_event[1]``): a hold buffer there was laid ahead of
a 0.125 pF wire and took 1.22 ns once routed, even with hold repair held
to 0.2 ns of setup margin. The third pass's setup repair mended it. Each
pass took about 10 minutes.

The first pass's clock leaves went up a size where their sinks saw over
0.18 ns at the slow corner, since sign-off holds clock pins to 150 ps at the
typical corner. That made sign-off's clock check worse (below), and route12
leaves the leaves alone.

Sign-off
--------

``signoff run signoff/fsa_chip.toml -j 8 --record --out build/signoff/full``
on the filled GDS of b24854e's fill, 42 minutes::

   SIGNOFF FAIL fsa_chip (not signed off): 21 passed; failed: drc, slack;
   open: mutants, routing, clocks, electrical, goals

Both failures are pending rows with nothing left under them: setup and hold
pass in every mode and corner, and the deck finds no DRC marker.

===========  =====================================================================
Check        Result
===========  =====================================================================
slack        pass: setup +0.168 ns slow (func, bist; +2.715 ns in shift), hold
             +0.191 ns slow and +0.047 ns fast in every mode
electrical   open: 3 SRAM inputs of page buffer 5 over their 0.595 ns slew limit
             at the slow corner (worst A_DIN[49], 0.645 ns) and that SRAM's
             A_CLK at 0.394 ns against 0.38 at the fast corner; no capacitance
             miss
clocks       open: 70 of 8,000 clock pins over 150 ps at the typical corner,
             worst 326.1 ps (route10: 56, worst 249.8 ps); port skew passes
drc          pass on every rule (0 markers), with the fill of b24854e
lvs          pass, 27 of 27
antenna      pass
ir           pass: VDD 0.103% (1.23 mV), VSS 0.097% (1.16 mV)
power        pass: 36.74 mW on the virus
mutants,     as route10
routing,
goals
===========  =====================================================================

The clock check and the A_CLK miss are the cost of the leaf resizing; route12
runs the stage without it.
