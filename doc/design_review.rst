Design review
=============

The architecture plan was reviewed before design work by reading it against
the requirements with concrete cases, and a second reading added the cases
D1 to D5. Every row below changed the plan or the specification. The last
column names the bench run (``+test=NAME`` of the top-level testbench) or the
flow run that covers it. The status of each run is in the README's results
table.

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 30 18

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - A magnified or 1x1 texture makes all four quads of a request fetch one
       block. Four fetches per cycle meet one port and the request rate falls
       to 25%. With one FIFO per tile lane, a busy port also holds back fetches
       to idle ports.
     - The crossbar merges equal blocks of one request into one word with a
       quad mask and a slot per quad. Any port may take any entry of a lane
       queue. The rate is stated for streams that ask no port for more than one
       fetch per cycle, and a colliding stream is measured.
     - ``workload`` (magnified, 1:1, minified, 1x1 texture; request and record
       rate at least 100) and ``collide`` (rate printed)
   * - R2
     - serious
     - A ready input registered at its pin is one cycle stale, so a held
       ``rec_ready`` gives 50% rate or loses or repeats a record. Registered
       AHB address-phase inputs add a wait state to every transfer.
     - ``fetch_ready`` and ``rec_ready`` drive the enables of a two-entry output
       buffer directly. The AHB address phase feeds ``ahb_hreadyout`` directly.
       Outputs stay registered.
     - ``ready`` (random ready on every port) and ``ahb`` (back-to-back
       zero-wait writes)
   * - R3
     - serious
     - Fetch lanes close their credit loop at the east end in about ten cycles,
       so six-entry queues allow an upper tile 60% of a fetch per cycle.
     - Every queue is sized from its own counted loop.
     - ``workload`` at two fetches per quad
   * - R4
     - minor
     - With LOD after wrap, a repeat seam (u = 0.998 and 1.002, width 256)
       gives a difference of 255 texels and level 8 instead of 0.
     - The LOD takes the unwrapped coordinates, in parallel with the wrap.
     - model test of the seam, ``corners``
   * - R5
     - serious
     - Nothing brought the bilinear taps back inside the level: a 1x1 texture
       with clamp at u = 0.25 gives tap -1.
     - Both taps of each axis are wrapped again as integers by the axis's mode.
     - model tests, ``corners`` (every edge in each mode, 1x1 and
       non-multiple-of-4 sizes)
   * - R6
     - serious
     - The upper tiles' south feedthrough inputs face the row channel, where
       nothing drives them, so about 660 inputs float.
     - Tie cells of the top in the row channel and along the north edge.
     - four-state simulation and the floorplan check on the top netlist
   * - R7
     - serious
     - A table write on ``hclk`` and a read on ``clk`` to one row could return
       bits that nobody wrote.
     - Both SRAM ports run on ``clk``. Writes cross by the handshake, and a
       descriptor is committed whole when word 3 is written.
     - ``rewrite``
   * - R8
     - serious
     - A table read across a core reset could end OKAY with cleared data, and a
       read just after a fabric reset could return the previous read's word.
     - Four-phase handshake with held data. ERROR for a transfer unanswered when
       the core is seen in reset, its late acknowledge discarded, and a guard
       after either reset.
     - ``reset_core`` and ``reset_fabric``
   * - R9
     - serious
     - A synchronous reset behind a closed clock gate never reaches its flops,
       so a credit counter keeps a stale value after a core reset.
     - The domain's reset opens every clock gate.
     - ``reset_core`` followed by traffic, four-state simulation
   * - R10
     - serious
     - Over a tile only vertical M7 is free, so east pins beside the tiles
       cannot be reached, and a 50 um band cannot carry the eastbound wires.
     - The band is about 76 um tall, holds every east pin, and keeps a
       corridor of at least 25 um free of macros.
     - top global route without overflow, floorplan check of pin edges
       (``make checks-top-targets``)
   * - R11
     - serious
     - The SRAMs' typical-only Liberty asks 50 ps of hold on every macro input,
       which with matched clocks needs thousands of hold buffers at the top.
     - SRAM clock pins hang on the register tree at an early tap, and the top's
       tree splits late into one branch per column.
     - hold-buffer share after the clock tree and at sign-off
   * - R12
     - minor
     - Two feedthrough registers per hop make the upper tile's latency 28 and
       lengthen its credit loop.
     - Exactly one register per lane bit in the feedthrough.
     - ``latency`` (at most 28 cycles), floorplan check of pin alignment
   * - R13
     - minor
     - At one request per cycle the read port is always busy, so each AHB
       table read costs a request slot.
     - The feeder reuses the descriptor of a repeated texture, and a table read
       takes a free cycle or one by force after 16 cycles.
     - ``ahb`` (table reads during traffic, rate printed)
   * - D1
     - serious
     - The feeder keeps a held descriptor after software rewrote that texture,
       so later requests on the same texture fetch from the old base.
     - Every commit invalidates the held descriptor, and a read of the texture
       being committed in the same cycle takes the committed words.
     - ``rewrite`` (request, rewrite, request on the same texture)
   * - D2
     - serious
     - With the port taken from the Morton index within a level, blocks of
       different levels (8x8 texture: blocks 0, 4 and 5) give equal fetch
       words.
     - The port is the low three bits of the final block number, and bases
       are aligned to the block size.
     - model test of the 8x8 texture, ``corners``
   * - D3
     - serious
     - A 7-bit sequence number is reused while a fetch of the older request
       waits on a stalled port, so the filter pairs data with the wrong
       record.
     - The fetch word carries a 9-bit sequence number. A sequence guard keeps
       a number from being handed out while a word of its previous holder is
       inside the block, and the interface gives the filter a rule for words
       that have left it.
     - ``seqhold``
   * - D4
     - serious
     - Writing only word 3 commits another texture's staged words with an OKAY
       response.
     - The slave keeps the staged texture and a valid bit per byte, and answers
       word 3 with ERROR unless all twelve bytes of that texture are staged.
     - ``ahb``
   * - D5
     - serious
     - After a fabric reset the slave sees acknowledge low while the core still
       works on an old read, and the late acknowledge completes a new write
       that is never performed.
     - After either reset the slave waits 32 ``hclk`` cycles after the core is
       seen out of reset, then for acknowledge low, before a new handshake.
     - ``reset_fabric``

Changes after the review
------------------------

Three decisions changed the plan after the review above. They have not yet had
a review of their own.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - change
     - reason
     - covered by
   * - ``hresetn`` is taken directly as a synchronous reset, without a
       synchronizer.
     - AMBA releases the bus reset synchronously to ``hclk``, and a
       synchronizer would lose a transfer in the first cycle after release.
     - ``reset_fabric`` (transfer in the first cycle after the reset)
   * - Record lanes carry no credits.
     - A tile emits at most one record every two cycles and a column's FIFO
       writes one per cycle, so the FIFO always takes both tiles' records.
     - ``workload`` and ``ready`` (every record once and in order)
   * - Equal fetches of a row are merged at the band registers, in the lane
       queue of a lane chosen in turn.
     - Merging at the port offers missed most pairs, and the rate stopped at
       95% (record bench-001).
     - ``workload`` (rate 100%), ``collide``

Revision of the east side
-------------------------

The first routed top missed setup by 309 ps at SS, mostly on paths from the
east ports' readies to logic far from their pins, and on clock gates whose
registers the placer had spread over the band. The plan's revision put every
port's ready next to its pin (edge buffers with credits, replacing the fix of
R2) and every long band wire between registers. A reading of that revision
against the requirements found the cases E1 to E3.

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 30 18

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - E1
     - serious
     - The crossbar merges only fetches that reach its band registers in the
       same cycle. A transport register on some fetch lanes and not on others,
       or a queue beside each column, puts one lane a cycle behind the rest.
       A 1x1 texture then leaves as four separate words on one port, and the
       request rate falls to between 25% and 50%.
     - Every fetch lane gets exactly one transport register, and each tile's
       credit loop runs all the way to its crossbar queue. The queues grow to
       12 and 14 entries for the longer loop, which the tile's 5-bit credit
       counter still covers, so the tile is unchanged.
     - ``workload`` (1x1 and magnified textures, request rate at least 100),
       ``collide`` and ``edge_stage`` (rates after a long hold)
   * - E2
     - serious
     - Record beats go from the tile pins through the write select into the
       SRAM write pins in one cycle. That path already missed by 83.2 ps in
       top-012, and moving column 3's macros west makes it longer.
     - Both record lanes of every column take one register beside the column
       ahead of the write logic. The upper lane keeps its two-cycle offset.
     - setup at SS on the record write paths in the top's sign-off;
       ``workload`` (record rate at least 100)
   * - E3
     - minor
     - The plan's latency table gives 27 cycles for an upper tile, so a
       column queue register and a launch register before the long wire
       would reach 28 or 29.
     - The specification's table is rebuilt from the RTL's register counts
       with each register named. The fetch path gains only its transport
       register, and an empty edge buffer loads an arriving word straight into
       its head register. A lane queue still takes its entry and its offer
       register, since 26 cycles leave room.
     - ``latency`` (first fetch at most 28 cycles for every tile)

The detailed design of the revision was then read by someone who had no part
in it, against the requirements, the plan and the change, for failing cases
only. Its findings are F1 to F8.

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 30 18

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - F1
     - serious
     - The east end cannot hold what the revision puts there. The crossbar,
       the lane queues and the twelve edge buffers synthesize to about
       8,500 um2, 83% of a 140 um wide east end before the clock tree and
       repair.
     - The band grows to 89.1 um, within the outline goal, the east end to
       172 um, and the record transport register is dropped, which takes two
       entries out of each record edge buffer (depth 7 to 5). The floorplan
       script places the east end's registers.
     - placement of top-016 (east end density)
   * - F2
     - minor
     - The fetch credit loop was counted as 9 and 11 cycles. The tile's select
       register makes it 10 and 12, so the queues of 12 and 14 keep two spare
       entries, not three.
     - The count is corrected in the specification and the RTL. Two spare
       entries are kept, since one already gave the full rate (bench-001).
     - ``workload`` (request rate at least 100)
   * - F3
     - minor
     - A FIFO slot freed at the macro read lets a column hold 135 records, 7
       more than a filter built to the earlier interface expects.
     - A slot goes back to the feeder only when the edge buffer returns the
       record's credit, so a column holds at most 128 and the interface keeps
       its bound.
     - ``ready`` and ``edge_stage`` (at most 128 records held, 128 reached)
   * - F4
     - minor
     - ``make checks-bad`` still removed a reset from the deleted output
       buffer file, so the four-state check was no longer seen to fail.
     - The broken input is made from the edge buffer.
     - ``make checks-bad``
   * - F5
     - minor
     - Synthesis merges ``core_reset`` into one of the kept reset copies, which
       then drives the whole band and is no longer placed among its gates.
     - ``core_reset`` is kept too.
     - top-016 synthesis (seven reset registers)
   * - F6
     - minor
     - A lane queue's offer gate is enabled through the grant, which reads the
       offers of all eight queues, so its enable can come from registers more
       than 100 um away.
     - The offer register uses a flop enable.
     - ``make top-gate-check``
   * - F7
     - minor
     - An empty lane queue still takes two cycles, entry and offer register,
       where the revision asks for a straight pass.
     - None in the RTL. The first fetch takes 26 cycles against 28, and the
       edge buffer passes straight to its head register (row E3).
     - ``latency``
   * - F8
     - minor
     - The integration notes and the floorplan description still named the
       two-entry output buffers, column 3's macros at the east end and the old
       east pin order.
     - Both documents are rewritten for the revision.
     - none
