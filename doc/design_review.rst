Design review
=============

The plan was checked against concrete failing cases before design work began,
and each fault below was fixed in it. R1 to R14 came from the first review of
the plan, S1 to S6 from a second one. L1 to L12 were found later, by the
scheduler model, the unit testbenches, the flow and probes of a release, and are listed because
each changed the design. Every row names the run, model or check that shows
the case. Run names (``+test=``) are those of the top-level testbench, the
unit testbenches are named by their module (``fsa_scheduler_tb``) and case,
and the models are the Murphi models run by ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With busy kept per die-plane, a program on plane 1 issues while an erase
       runs on plane 0 of the same die, and the die ignores or corrupts it.
     - serious
     - Busy table per die. The second plane works only inside a paired
       command. The die model rejects array commands while busy.
     - ``model/fsa_scheduler.m``; ``+test=busydie``
   * - R2
     - With one timer scale and a busy LUN taking no command, reads need a
       scale that leaves the dies idle most of the time, so 90% busy is out of
       reach.
     - serious
     - Separate ``T_READ``, ``T_PROG`` and ``T_BERS``. The workload is a
       stated stress setting, and the specification derives the figure before
       the bench measures it. The derivation gives 32.8 on a mix argued from
       an FTL, below the goal of 90, so the goal stays open with that cause.
       The bench measured 32.8 at commit a58f085.
     - derivation in the specification (Die-plane busy share);
       ``+test=workload``
   * - R3
     - The power virus ran BIST on all eleven macros, wiping the queued
       descriptors, and issues were bounded by completions, so the scheduler
       could not issue every cycle.
     - serious
     - BIST on the ten page and spare banks only. Issue loopback completes
       issues inside the scheduler. Channels stream transfers started before.
     - ``+test=virus``; power ratio script
   * - R4
     - A NAND reset alone left the FIFO's core side holding entries, so an
       old erase was replayed and lost completions leaked page buffers. A core
       reset did the same in mirror.
     - serious
     - A reset of either side resets both sides. The core fails the channel's
       issued operations and frees their buffers. The engine sends FFh to both
       dies and waits for R/B#.
     - ``+test=resets``; ``model/fsa_operation.m``
   * - R5
     - BIST started while the front end and a channel used page banks, so
       A_MEN was high when A_BIST_EN changed and BIST data reached a die.
     - serious
     - A start is refused unless queue, engines and selected macros are idle
       (loopback excepted). Enables are held low around every A_BIST_EN
       change. A core reset follows every run.
     - ``+test=bist``; bank port assertion
   * - R6
     - A 100 um spine had 476 tracks for about 451 wires in its busiest
       segment.
     - serious
     - 200 um spine (952 tracks). Return multiplexers sit in each macro
       channel, so one bus per master leaves it.
     - floorplan check in CI; congestion map of each placed trial
   * - R7
     - The members of a four-plane program left the queue one per cycle, and
       the first issued alone, so its partner waited a whole program.
     - major
     - Members of one command carry a group tag and issue paired by die.
     - ``model/fsa_scheduler.m``; ``+test=multiplane``
   * - R8
     - A read byte of two NAND cycles had no edge on which the die's data
       were valid.
     - major
     - A read byte takes three cycles and is captured on the edge that raises
       RE#.
     - die model timing checks in every run; sign-off timing
   * - R9
     - MISO launched on the falling SCK edge had a negative output budget.
     - major
     - MISO changes after the rising edge, and its first bit is driven when
       ``spi_cs_n`` falls.
     - sign-off timing; ``+test=spi``
   * - R10
     - PB7 reached into the keep-out's columns, and the stack left halos
       below the default.
     - major
     - Command queue and spare banks move to the north band. The stack height
       below the keep-out is a checked budget.
     - floorplan check in CI
   * - R11
     - The SPI reset synchronizer took the first SCK edges of the first frame,
       so the frame decoded two bits off, possibly as a RESET write.
     - major
     - The master gives two SCK pulses with ``spi_cs_n`` high after ``rst_n``
       and before its first frame.
     - ``+test=resets``
   * - R12
     - The host saw RDY without FAIL and only then found the read data
       missing.
     - major
     - The outcome is decided when the timer expires: FAIL with RDY, a count
       and the fixed pattern.
     - ``+test=lateread``
   * - R13
     - Programs held their buffers until the die finished, so eight
       programming die-planes took every buffer, and a program with no buffer
       had no defined outcome.
     - major
     - Buffers are freed once the data cycles are sent. A LUN without a
       buffer stays busy, counted, and its own read buffers count as free.
     - ``model/fsa_operation.m``; ``+test=buffers``
   * - R14
     - The plan gave 0.85 ns as the SRAM input hold, but A_DIN and A_BM need
       1.05 ns at the slow corner.
     - minor
     - Corrected. The macro clock leads the register leaves by about 1 ns,
       and the rest is repaired on those pins.
     - sign-off timing (hold at slow and fast)
   * - S1
     - A discarded read buffer was taken by a program while the channel still
       wrote the old page into it, so a mixed page was programmed with a pass.
     - serious
     - A discarded buffer returns to the pool only after the channel's last
       write to it or a reset of that channel. Only a fully arrived read
       buffer counts toward the reservation.
     - ``+test=buffers``; ``model/fsa_operation.m``
   * - S2
     - A read passed once its first sector had arrived, and a later change of
       read column to the spare area returned the buffer's old bytes.
     - serious
     - A read passes only if the whole page and spare area have arrived when
       its timer expires. The workload's ``T_READ`` covers the full transfer.
     - ``+test=lateread``
   * - S3
     - A LUN already ready received a program while every buffer was taken,
       and the port cannot stall a write, so the page was lost. Erases could
       also fill the queue.
     - serious
     - A LUN shows RDY only with one buffer and four queue entries reserved
       for it, between members too. A freed buffer goes to the LUN that waited
       first.
     - ``+test=buffers``; ``model/fsa_operation.m``
   * - S4
     - A core reset alone cleared the busy table while a die was still
       erasing, so the next program went to a busy die and was lost.
     - serious
     - After a core reset too, each engine ends its bus cycle, sends FFh to
       both dies and waits for both R/B#.
     - ``+test=resets``
   * - S5
     - Multi-plane members without a partner on their die waited for good,
       holding buffers and blocking their blocks.
     - serious
     - Descriptors are written at the last confirm. Only members on one die
       with the same page are paired, and the others issue alone.
     - ``+test=multiplane``; ``model/fsa_scheduler.m``
   * - S6
     - A program that failed on the real die was reported as a pass, and the
       die model could not fail an operation.
     - serious
     - The real FAIL travels with the completion. It is shown with RDY when
       it arrives in time, else latched for the LUN's next status, and counted.
       The die model fails operations on request.
     - ``+test=diefail``

   * - L1
     - A die of channel 1 finished in the cycle that the channel's reset was
       seen, and its operation was reported both done and aborted.
     - major
     - A completion seen in the cycle of its channel's reset wins, and the
       operation is not aborted.
     - ``model/fsa_scheduler.m`` (fault 1); ``fsa_scheduler_tb`` case
       completion with the reset; ``+test=resets``
   * - L2
     - After a channel reset of one cycle, the second die took a new issue
       before its abort was reported, and the report named the new command.
     - major
     - Aborts are reported one a cycle, lowest die first, and a die with an
       abort pending takes no issue.
     - ``model/fsa_scheduler.m`` (fault 2); ``fsa_scheduler_tb`` case short
       channel reset; ``+test=resets``
   * - L3
     - An entry filled in the cycle when an older entry of its block issued
       took a dependency on it that nothing would clear, and waited for ever.
     - serious
     - A new entry depends only on older entries of its block that do not
       issue in the cycle of the fill.
     - ``model/fsa_scheduler.m`` (fault 3, liveness); ``fsa_scheduler_tb``
       case fill beside an issue of the same block
   * - L4
     - Issue loopback kept the real busy state, so during the power test the
       entries waited on dies busy with real operations and no issue was
       made.
     - major
     - In loopback the real busy state is ignored, and an issue marks its die
       busy for the next cycle only.
     - ``model/fsa_scheduler.m`` (fault 5, loopback run);
       ``fsa_scheduler_tb`` case loopback; ``+test=virus``
   * - L5
     - ``ISSUE_COUNT`` took one issue strobe, while the scheduler issues once
       per channel in a cycle, so a cycle in which both channels issued
       counted once.
     - minor
     - The issue strobe is two bits wide, one per channel, and the counter
       adds both.
     - ``fsa_scheduler_tb`` (issue strobe per channel, both channels in one
       cycle). No testbench yet counts two issues in one cycle through
       ``ISSUE_COUNT``, and ``+test=virus`` issued on one channel only.
   * - L6
     - The engine served the other die during a pair's tDBSY, so the pair's
       second plane waited for the other die's segments while its first page
       sat in the die's register, against the busy accounting of the
       specification.
     - minor
     - The engine keeps the bus after an intermediate confirm (11h, 32h, D1h)
       until that die's R/B# rises.
     - ``fsa_channel_tb`` (no other die served inside a pair's tDBSY);
       ``+test=workload``
   * - L7
     - The BIST collars of the 256-word macros idled while the March address
       was in its upper half, so in the power test the spare banks were not
       accessed every cycle.
     - major
     - The collar reads the wrapped address without a compare in the upper
       half, in place of both reads and writes.
     - ``fsa_mbist_tb`` (5120 accesses on every macro); ``+test=virus``
   * - L8
     - At the first placement the path from ``spi_cs_n`` through the MISO
       gate to ``spi_miso`` failed by 9.35 ns: the first MISO bit of a frame
       follows ``spi_cs_n``, and the two port budgets leave 3 ns for it.
     - major
     - The master takes the register value from the data bits only, from the
       17th rising SCK edge, and the path is a 16-cycle path with that
       reason in the constraints.
     - sign-off timing in func and bist; ``+test=spi``
   * - L9
     - After the RTL freeze a 06h-E0h to the other LUN returned A5h for its
       first data byte when RE# fell at the 16-cycle minimum after WE#. The
       LUN select moved a cycle ahead of that LUN's read column, so the data
       cache fetched the old column's word first.
     - major
     - The data source reads as invalid in the cycle of a column change
       (02e4d65).
     - ``+test=basic`` (eight column changes at 16 and 17 cycles)
   * - L10
     - After a read whose pages had all arrived, a LUN kept the free buffer
       that it had reserved while the read was in flight beside its k read
       buffers. After a four-plane read on LUN 0, LUN 1's four-plane program
       found no buffer for its third member's reservation and never showed
       RDY again.
     - serious
     - The reservation moves onto the LUN's own arrived read buffer and the
       free buffer returns to the pool (5a91711).
     - ``+test=buffers`` (the hang, and the buffers held after a read of
       one to four planes); ``+test=multiplane`` (a member that finds no
       buffer, counted by the rule)
   * - L11
     - The core side of a channel took the NAND domain's reset at once: the
       scheduler registered it in one plain flop that fed its issue decision,
       and the mover's outputs and the FIFOs' core-side flags changed between
       ``core_clk`` edges. A short reset of one FIFO side could then also
       restart it before the other side had been cleared.
     - major
     - Each side takes the other side's reset only as a level through
       ``fsa_sync``, and a FIFO side that was reset waits until the other
       side has seen it (5a91711, cd3245e).
     - sign-off's crossing check, whose reset entries name only reset
       synchronizers as targets; ``fsa_async_fifo_tb`` (random resets of
       either side, 0.3 to 120 ns)
   * - L12
     - The four-cycle exception on the target outputs also covered the
       release of ``tgt_dq``, which the interface promises within 4 core
       cycles after RE# rises; timing accepted a release some 57 ns later.
     - minor
     - The exception covers the data and the enable's turn-on; the release
       is held to one core period from ``dq_oe``'s clock edge (5a91711).
     - sign-off timing in func and bist (the release path)

At commit 3eab6d9 all twelve bench runs pass. Two of the three failures seen
at a58f085 were the bench's (its power-on dropped ``rst_n`` before any clock
edge, and its reset run expected pages that an FFh aborts in tPROG). The third
was the design's: a core reset in mid-BIST dropped A_BIST_EN in the cycle
after a BIST access, which the SRAM datasheet forbids. The collar now drops
A_BIST_EN one edge after the reset clears both enables (``+test=bist``, the
BIST unit bench).

The scheduler model's faults 4 and 6 changed nothing. The front end already
wrote each group's descriptors back to back, which the model showed to be
needed (the specification, Operation), and fault 6 gave no error.

Any later change to the architecture gets the same review before it is
adopted, and its cases are added to this table.

Compact derivative
------------------

The plan for the compact outline (65% utilization in a 2,712 um die) was
reviewed for budget failures before its floorplan was built. C1 to C4 are
its findings. P1 and P2 came later, from the first compact floorplans and
from the ECO passes on the kit's libraries. Each row names the check or run
that shows the case; the runs are recorded under ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A 150 um spine was counted at 710 tracks on a 0.42 um pitch. Metal2
       and Metal4 run on the 0.48 um site pitch (314 tracks a layer), the
       router keeps 60% of Metal2 and 95% of Metal4, and each TopMetal1
       stripe's via stack closes about 13 tracks on both layers, which
       leaves about 422 usable tracks for the 484 wires between the hub and
       C1 (115%).
     - serious
     - The spine is sized in usable tracks. The floorplan check counts them
       from the database's track grids, the router's adjustments and the
       via stacks as placed, and holds them against the nets that cross the
       PB2/PB3 row and cannot take an outer band.
     - ``scripts/check_floorplan.tcl`` (``spine_tracks``), failing on
       ``tests/cases/bad_stack.tcl``; runs compact1 and compact2
   * - C2
     - The macro script moved each page-buffer row by up to seven rows onto
       a 7.2 um global-route tile. At the compact core that move alone takes
       C2 from 160 um to about 122 um, or at other row phases ends the stack
       at 1,515 to 1,519 um, past the keep-out's edge at about 1,511 um, and
       a check of fit, spine and stack top passes the case.
     - major
     - The tile move is a setting of the level (``MACRO_TILE_SHIFT``, 7 rows
       at the main level, 2 at the compact one). The macro script stops on
       a stack above the keep-out as placed, and the floorplan check holds
       the south band, both channels and the hub as placed against their
       planned heights less the move.
     - ``flow/macros.tcl`` (FLW 204); ``scripts/check_floorplan.tcl``
       (``south_band``, ``channel_c1``, ``hub``, ``channel_c2``,
       ``stack_height``), failing on ``tests/cases/bad_stack.tcl``
   * - C3
     - A spare bank in the south band needs 138.78 um with its halo and
       would push the stack 33 um into the keep-out.
     - minor
     - The spare bank that leaves the north band goes to the west end of
       the hub, under the backs of PB4 and PB5, pins down.
     - ``scripts/check_floorplan.tcl`` (``spare_banks``), failing on
       ``tests/cases/bad_stack.tcl``
   * - C4
     - Figures: the main level's pad pitch is 104.05 um, and the
       standard-cell area outside macros, halos and keep-out is 2.60 mm2
       there and about 1.72 mm2 in the compact core (about 52% locally).
     - minor
     - Corrected in the specification's floorplan section.
     - the specification, Floorplan (Compact derivative)
   * - P1
     - The plan's first split (spine 195 um, outer bands 73 um) counted 629
       nets across the PB2/PB3 row on its placement, and global routing
       ended 20 rounds with 28 tracks over, in the spine at C2's mouth and
       at the hub's west end below the spare bank. The spare bank's halo
       also reached 2.7 um past the hub, because the tile move lifted it a
       row after the row snap.
     - major
     - Spine 235 um and outer bands of 54 um, so that the spine carries the
       crossing nets with margin, and the hub spare bank takes the row snap
       without a tile move.
     - runs compact1 (overflow) and compact2 (no overflow)
   * - P2
     - The ECO passes' diode step stopped when a pass ran on a database that
       already held its own diode names (``odb::dbInst_create`` returns
       NULL for a name that is taken), as in the kit16 repair trial.
     - major
     - The step finds each pin again by name after the repair and skips a
       diode name that is taken (``flow/antenna_diodes.tcl``).
     - ``tests/cases/eco_diode_case.tcl`` (``make check-eco-diode-fails``,
       in the compact level's ``make checks``), which failed on the old
       step
