Floorplan, clocking and power
=============================

The block is a rectangle with the eight tiles in two rows of four above a band
along the south edge. The band holds the top's own logic and its 14 SRAM
macros. Requests enter on the south edge, fetch and record ports leave on the
east edge of the band, and the AHB-Lite slave sits at the west end. This page
derives the main sizes. Measured figures are in the runs and the README.


Tile
----

The tile is one master placed eight times, all R0. Its outline is 3:2 wide and
sized for 52% utilization by the floorplan script. The script counts the
synthesized netlist's logic cells, buffers and ties left out, and allows
0.15 um2 for each after scan and repair. The 40,321 logic cells (of 47,924)
need a core of about 11,630 um2, 132.1 um wide at 3:2, and with the core margin
and a whole number of 8-row bands the outline is 136.08 x 90.72 um. The
requirements estimate 24,000 cells for the tile, about half of what it has
(*Fritzlar-TAU specification*, Sizes).

Pins are on the north and south edges only, on M5 at two-track spacing
(0.096 um), which leaves about 1,060 sites per edge.

==========================  =====  =====================================================
edge                        pins   contents
==========================  =====  =====================================================
south, own lanes            352    ``quad_*``, ``fetch_*``, ``rec_*``, clock, reset, scan
south, feedthrough          350    ``ft_*``, the upper neighbour's lanes on the band side
north                       350    ``up_*``, the upper neighbour's lanes
==========================  =====  =====================================================

Every north pin ``up_X`` lies at the x of the south pin ``X``. In a column the
lower tile's ``up_X`` therefore faces the upper tile's ``X`` straight across the
row channel, and each connection is a vertical wire of about 10 um.

The tile routes on M1 to M6. Its grid has M1 and M2 rails under M5 and M6
straps, and its supply pins are the M6 straps, which the top joins from M7.


Block
-----

=====================  ================================================  ===========
item                   derivation                                        size (um)
=====================  ================================================  ===========
width                  4 tiles of 102, 3 channels of 10, 2 edges of 6    450
tile rows              2 x 68 + one row channel of 10                    146
band                   east pins and the macro row (below)               76
north strip            tie cells for the upper tiles                     4
height                 band + tile rows + strip                          226
=====================  ================================================  ===========

The east edge of the band carries 1,304 pins (eight fetch ports of 66 and four
record ports of 194). At two-track spacing M4 gives 0.096 um and M6 0.128 um a
pin, so 76 um hold 790 + 590 sites, enough for 1,304 with little spare. The
pins fill the edge from the south: fetch ports 0 to 7, then record columns 0
to 3, each as valid, ready and data.

With these tiles the block is 586.27 um wide. Its band is
made 89.1 um tall rather than 76, close to the most that the outline goal of
168,000 um2 allows with a 4.3 um north strip, because the east end holds the
lane queues and the edge buffers (below). The block is then
586.27 x 284.85 um, 167,000 um2.

The macros (8.36 x 33.6 um, pins on one long edge) stand upright in a row along
the south edge, pins facing east. The record macros of columns 0 and 1 start
under the west edge of their column. The descriptor pair stands back to back
just east of the centre, from x 286.9 um, so that both its pin edges face
logic. Column 2's group stands west of the pair (x 220.5 um) and column 3's
east of it (x 309.7 um), each followed by its quad's 256 request pins. The
request's control pins lie between the pair and column 3's group. The east
end, from x 376.1 um to the edge, then holds no macro and no request pin.
Every eastbound fetch and record lane ends there. In top-012, where column 3's
macros stood at the east end, 540 of the 616 global-route overflows lay over
them, and with column 3's group beside column 2's, east of the pair up to
x 411 um, the lane queues' boxes were 24.5 um wide and overflowed (top-024,
top-026).

East end
~~~~~~~~

The east end holds the fetch lanes' band registers and crossbar, the eight
lane queues and port arbiters, and the twelve edge buffers. The placer left
the record edge buffers next to the SRAMs and spread the lane queues over
350 um, because each of their registers has more connections to the west than
to the pins. The floorplan script therefore places their registers in stacks,
and the placer the logic between them:

* An edge buffer bit's head register and entries stand one above the other in
  one stack, so the entries reach the head multiplexer on vertical layers. A
  bit then needs two horizontal wires, the written word from the west and the
  pin wire to the east. The stacks follow the pins from the south in tiers of
  rows, from the edge westwards, and a buffer's control registers stand in
  stacks of the same height at the place of its valid pin.
* Each lane queue fills a box of its own between the macro row and the edge
  buffers, four across and two high, the lower row's lanes in the south half
  of the band and the upper row's in the north half. Within a box each bit's
  output register and its entries form one stack, like an edge buffer's, and
  the queue's control registers, its reset copy and the lane's band valid
  register follow. The band valid register is the source of the entry gates'
  enables, so it belongs with them.

When each edge buffer bit's registers stood in one row instead (top-017), the
wires from the entries to the head multiplexers ran along the rows, and global
route overflowed 213,393 times at the east end. Stacked, the same edge buffers
left no overflow near the pins (top-019).

The registers are fixed during global placement and free afterwards. Each
edge buffer stack is followed by a gap of two register widths, and each lane
queue stack by 1.6, for the logic that feeds it. With gaps of 1.5 widths the
edge buffers' west side overflowed 67,781 times (top-020). The placer's target
density is 0.62, since at 0.45 it pushed that logic 100 um and more away from
the fixed registers (top-015).

With column 3's group beside column 2's, up to x 411 um, the boxes were
24.5 um wide with one register width between stacks. After the tree, global
route overflowed 1,883 times at the east face of column 3's macros and inside
the boxes, whose rows carried 61 to 79% cell area, and the detours around them
cost 85 ps on the crossbar's grant, which reads the offers of all eight boxes
(top-024, and 1,744 overflows in top-026). Boxes two across and four high
overflowed more (top-025). With both of the last two groups beside the
descriptor pair, the boxes are 34.0 um wide with 1.6 register widths between
stacks, and the same probe after the tree read 31 overflows and setup
-49.9 ps, against 1,744 and -114.3 ps (top-027). The grant across the eight
boxes is still the worst path.

Each record column's reset copy, and the valid and first-beat registers of
its two record lanes, enable the column's FIFO clock gates. They are held
during global placement level with the macros' top, 10 um east of the
column's macro group, or half way from the group to the tile column's west
edge where that is farther east (columns 2 and 3). Left free, all four reset
copies moved to the core reset register at the centre of the band; held only
beside the group, column 2's copy and column 3's lane registers ended 124 to
146 um from gates that the placer put half way to the tile column (top-027,
top-029).

Over a tile the top has only M7, which is vertical, so nothing can turn east
above the tiles. Every east pin sits on the band's own edge for that reason.


Layers and the reserved M7 tracks
---------------------------------

The top routes on M1 to M7. Every third M7 track (track *k* at
x = 0.016 + 0.064k um, reserved where *k* is a multiple of 3) is kept free over
the whole outline for the texture cache's return bus, which the GPU routes
across the block. The top's M7 tracks are made without the reserved ones, and
its M7 power straps are single minimum-width wires on free tracks, joined to
the tiles' and the band's M6.


Clock
-----

``clk`` enters on the south edge. The top's tree runs to a trunk in the band
that splits late into one branch per column, and each branch feeds the
column's band registers. Each tile clock pin has a feed of its own from the
root, a chain of large buffers, and the upper tiles' feeds climb the vertical
channels beside their columns. The column groups and the tiles (pin arrival
plus the tile's own insertion delay) are then brought to one mean arrival by
delay stages. The SRAM clock pins are taken off the macro tree and hung on the
register tree at a tap about 60 ps earlier than the registers that feed them,
which covers the macros' 50 ps input hold and leaves the read path its slack.
After detailed routing, a clock ECO adds delay stages in front of the leaf
nets, groups of sinks and tile clock pins that the routed wires left early,
since the balance above is made on estimated wires. The build is described
step by step in *Clock tree of tau_top*.

The targets are a skew of 100 ps over all registers of tiles and top and an
insertion delay of at most 595 ps, split as about 300 ps in the top and 250 ps
in the tile.

A tile-to-tile hop is register to register across the 10 um channel. The
tile's lane ports are budgeted for that hop: the sending register's
clock-to-output and the receiving register's setup each stay inside their own
tile, and each side gets a share of the period that allows for the 100 ps skew
between the two tiles' clocks. The tile's constraints state the split.


Power
-----

The static drop limit of 3% per rail is shared between the levels because
their drops add: 1.5% inside the tile and 1.5% in the top, with 2 mW for each
SRAM macro.
