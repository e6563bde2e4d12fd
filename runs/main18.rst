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

After the ECO passes and the fill became settings: main19
---------------------------------------------------------

Three later commits touch stages that the main and ECO levels run:
8b26a16 reads the ECO pass count from a settings file in the ECO stage's
stamp (still 1 2 3 at the main level), 59e55df restores that stage's input
list, and f9db76c makes the fill deck's GatPoly bar a parameter whose
default is the ECO level's old value, with the fill options in the ECO
level's fill stamp. Each stamp changed, so the next build reruns those
stages. Main19 reran them: a clone of 9ae27f5 whose build folder was a copy
of main18's (every stage up to the detailed route kept by content), then
``NUM_CORES=8 make FLOW_VARIANT=base gds`` (14:41 to 15:27: ECO passes 13
minutes, finish 3, fill 24; the main level's fill had not run in main18)
and ``NUM_CORES=8 make FLOW_VARIANT=eco keepout-gds`` (15:33 to 16:04: the
ECO level's timing step, finish and fill), beside the compact level's
builds.

==================================  =====================================================
Result                              Against route16 (main level) and route17 (ECO level)
==================================  =====================================================
main level ``5_route.odb`` (after   equal: SHA-1 5f630753337 for both, as route16's
the ECO passes), ``6_final.odb``
main level ``6_final.v``,           equal byte for byte
``6_final.def``
main level ``6_final.spef``         equal but for its date line
main level ``6_final.gds``          no difference in ``strmcmp`` (KLayout's layout
                                    comparison: cells, instances and shapes); the files
                                    differ in the order of their records
ECO level ``6_final.odb``           equal (the release database, SHA-1 5f630753337)
ECO level ``6_2_fill.gds``,         no difference in ``strmcmp`` against route17's ECO
``6_final.gds``                     level; the files differ in the order of their records
==================================  =====================================================

``strmcmp`` was seen to report differences on this pair of inputs: against
compact4's GDS it listed cells missing on each side.
