The main level after release 1.2's script changes: main18
=========================================================

Release 1.2 changes scripts that the main level also runs: the flow
configuration (the macro bands, tile move and hub spares as settings, the
utilization target), the macro script (``flow/macros.tcl``), the clock
step's leaf script (``flow/clock_leaves.tcl``, clock gates across a macro
row) and the ECO passes' diode step (``flow/eco.tcl`` with
``flow/antenna_diodes.tcl``). Each change keeps the main level's values or
finds nothing to do there, and main18 shows it: one run of the main chain
from synthesis to the final database.

It ran as ``NUM_CORES=8 make FLOW_VARIANT=base gds`` from the working tree
at 87482da, in a build of its own under /var/cache with nothing kept, from
10:24 to 12:00, beside the compact level's builds (8 threads more for most
of it). It was stopped in the fill step, after the final database was
written, since the fill touches only the GDS.

=======================  ==============  ====================================
File                     SHA-1 (first    Against route16
                         12)
=======================  ==============  ====================================
``4_cts.odb``            --              equal (``cmp``)
``5_route.odb``          --              equal (``cmp``)
``6_final.odb``          5f630753337     equal (``cmp``); route16's and the
                                         working build's have the same hash
=======================  ==============  ====================================

The logs agree line for line on what the changed scripts did: the clock
step's gate check moved no gate (no FLW 817 line) and the leaf step added
44 buffers and sized up 23 drivers as before; the ECO passes read the same
slack before and after each pass (setup -0.475, +0.153, +0.136, +0.151 ns
slow; hold -0.024, -0.088, +0.050, +0.050 ns fast) and placed 0, 8 and 2
diodes under the same names.

Stage times, from the logs' dates, on a shared machine: synthesis 1 min,
floorplan and placement 6, tree and clock step 8, global route 22, detailed
route 32, ECO passes 23, finish 4.

Not run: the fill, the GDS and sign-off on this build. Sign-off's verdict
of the main level rests on route17 (af58e31), whose final database is the
same file.
