Top 019: edge buffer registers in stacks, lane queues over the macro row
=========================================================================

Global route of top-017 left 213,393 overflows, nearly all of them between
x 520 and 560 um, the west half of the record edge buffers, and over the lower
tile of column 3 next to it. The bins there were full of registers and their
multiplexers. The nets that passed the most overflowed cells were the select
and enable nets of the edge buffers, each buffered into trees of 40 to 90
loads over 25 to 40 um, and the entry outputs on their way to the head
multiplexer::

    net49750 drv=place49752/Y sinks=89 bbox=518,35-557,49
    net46731 drv=place46733/Y sinks=49 bbox=525,28-554,53
    _003753_ drv=fetch_edge[].buffer.entry[][]$_DFFE_PP_/QN sinks=3 bbox=529,22-573,24

With a bit's head register and entries in one row, every entry output runs
along that row to the head multiplexer, and a row of 0.27 um held the lines of
four bits. Per micron of band height that asked for more horizontal tracks
than M2, M4 and M6 give once the cells have taken their share of M2.

Two placements were made on top-017's synthesized netlist, each with the
lane queues in eight boxes 40 um wide over the macro row of columns 2 and 3,
and global route was run on each placed database with five extra iterations
(``probe``; the flow's own step needs the clock tree first):

* stacks: each bit's registers one above the other, the stacks in tiers of
  rows from the edge westwards, a gap of two register widths after each;
* rows: each bit's registers in one row as before, with the same gap.

=====================================  =========  =========  =========
figure                                 top-017    stacks     rows
=====================================  =========  =========  =========
setup WNS / TNS at placement (ps)      -23.8 /    -29.7 /    -27.2 /
                                       -37.6      -51.3      -51.3
global route overflow                  213,393    14,797     37,942
total wire length (um)                 2,132,842  1,748,649  2,034,311
clock gates failing the gate check     13         9          43
=====================================  =========  =========  =========

The figures of top-017 are after its clock tree. In the stacked placement
the edge buffers were free of overflow. What was left lay in two columns of
bins, x 360 to 380 um and 400 to 420 um, over the whole band height: the
lane queues' boxes stood above column 3's macros there, and under the boxes
the macros leave no horizontal track, so every eastbound lane met the boxes'
own wiring in the 50 um above the macros::

    Layer     Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
    M2         1556327   522818     33.59%        5 /  1 /  3706
    M4         1896388   695286     36.66%        7 /  0 /  8040
    M6         1431174   464776     32.48%        7 /  0 /  2275
    Total      9946929  2658366     26.73%       22 / 12 / 14797

The global placement of the stacked run diverged once and went back to an
earlier state (GPL-0998), which did not recur in the rows run.

In the stacked run the gate check failed on the enables of four lane queue
entries (100.0 to 105.9 um from their lane's band register), on column 0's
three FIFO gates (108.5 to 111.2 um from the column's reset copy, which the
placer had pulled to x 185 um towards the core reset register), and on the
register span of two FIFO hold gates (69 and 112 um).

The next run (top-020) keeps the stacks and moves the lane queues east of the
macro row, with the queues' own registers stacked by bit in the same way, and
holds each column's reset copy above its macro group during global
placement. Neither of these placements went further than the probe.
