Top 029: the record columns' gate enables held beside their gates
=================================================================

Cause
-----

The gate check (``make top-gate-check``) on top-027's placement failed 5 of
117 clock gates, all of them record FIFO gates of columns 2 and 3::

    FAIL gate record_column\[2\].fifo.held_gate.icg: ... farthest enable source register column_reset\[2\]$_DFF_P_ at 124.0 um
    FAIL gate record_column\[3\].fifo.held_gate.icg: 103 registers over 21.4 x 59.9 um, farthest enable source register
         record_column\[3\].fifo.upper_in_data\[103\]$_DFF_P_ at 140.6 um, 4 cells (register span over 50.0 um, enable source over 100.0 um)

With the two groups beside the descriptor pair, the placer put both columns'
FIFO gates half way between their macros and their tile columns (x 368 to
372 um), while column 2's reset copy stayed where the floorplan held it,
10 um east of its macros (x 266 um), and column 3's lane registers stayed
beside their tile column (``upper_in_data[103]`` at x 487 um). The same
check on top-026's placement failed one gate, column 1's held gate, whose
registers spread over 65.6 um.

Change
------

``flow/top/ties.tcl`` now holds, for global placement, each column's reset
copy and the valid and first-beat registers of both its record lanes
(``lower_in_valid``, ``upper_in_valid``, ``lower_in_data[103]``,
``upper_in_data[103]``), which together enable the column's FIFO gates.
They stand level with the macros' top, 10 um east of the column's macro group
or half way from the group to the tile column's west edge where that is
farther east: x 53 and 199 um for columns 0 and 1 as before, 278 and 396 um
for columns 2 and 3. They are set free after global placement like the east
end's registers. The script stops if it does not find all 20 names.

Runs
----

The same synthesis and tile views as top-027, through placement, the tree
and ``make top-grt-probe``:

=============================================  =====================  ===================
figure                                         top-027                top-029
=============================================  =====================  ===================
gate check on the placement                    FAIL, 5 of 117 gates   PASS, 117 gates
setup WNS after the tree's repair (ps)         0.0                    -2.9
hold WNS after the tree's repair (ps)          +8.5                   +7.6
hold buffers, share of the top's cell area     4.24%                  4.12%
global route overflow of the probe             31                     41
setup WNS / TNS on the probe's parasitics      -49.9 ps / -5.85 ns    -95.0 ps / -9.84 ns
hold WNS on the probe's parasitics (ps)        -9.7                   -17.7
worst band cut, share of free tracks           0.544 at x 470.3 um    0.539 at x 470.3 um
=============================================  =====================  ===================

The gate rule now holds. Setup on the probe's parasitics came out worse. Its
worst paths end in lane queue 4's own ``owed`` and ``valid`` registers, the
crossbar's grant loop, not in the record columns whose registers moved; the
20 held registers shift the placement of the band around them, and the grant
loop, which crosses all eight boxes, is sensitive to that. The cause of the
extra 45 ps was not traced further in this run.

The flow's global-route stage (``make top-global-route``, 12 threads) then ran
on this tree database in 30 minutes. Its repair inserted 1,081 buffers in
1,038 nets for slew and long wires, took 252 failing setup endpoints to
+0.2 ps, and its hold repair ended at +5.8 ps against the 10 ps margin. At
the stage's end setup reads -2.4 ps (TNS -2.4 ps), from
``crossbar.queue[4].lane_queue.offer_valid`` into
``fetch_edge[1].buffer.data[9]``, and hold +5.8 ps. Pins over the 320 ps slew
limit remain on the route's parasitics (the worst 350.7 ps at ``_115364_/A``).
Detailed routing was not started.
