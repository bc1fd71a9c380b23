Top 021: the committed flow on the rebuilt tile, to global route
=================================================================

The scripts of commit b52f5b0 from an empty top build, on the tile's rebuild
(tile-015): placement on views written from the tile's clock tree database,
the clock tree and everything after it on the tile's routed views. The lane
queues' boxes keep a 6 um channel east of the macro row and hold their lane's
band valid register, and each column's reset copy is held beside its macro
group during global placement.

==================================================  ==============  ==============
figure                                              top-020         this run
==================================================  ==============  ==============
setup WNS / TNS at placement (ps)                   -11.4 / -20.3   -11.0 / -21.9
clock gates failing the gate check                  15 of 117       none of 117
global route overflow, probe                        1,271           2,968
after the tree: setup WNS / TNS, slow (ps)          -68.8 / -2,150  -56.9 / -8,897
after the tree: hold WNS (ps), hold buffers         +7.7, 3.92%     +9.5, 4.21%
clock arrival over band and tiles (ps)              513.3 to 562.4  487.3 to 551.1
global route overflow after five extra iterations   3,381           8,204
setup WNS / TNS on its parasitics, before repair    -129.0 /        -116.4 /
                                                    -79,599         -84,511
==================================================  ==============  ==============

Every clock gate now meets the gate check: the band valid registers in the
queue boxes put each entry gate's enable source within the box, and the reset
copies beside the macro groups bring column 0's FIFO gates within 100 um.

Global route still overflows, now mostly in the two western columns of queue
boxes, x 420 to 460 um, over the whole band height (280 to 480 a bin of
20 x 10 um), and over the lower tile of column 3 next to them, where the router
detoured. The channel moved the overflow off the macros' east edge but into
the boxes, which it made 1.5 um narrower. By layer::

    Layer     Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
    M2         1553451   493020     31.74%        5 /  1 /  4072
    M4         1896388   681808     35.95%        5 /  0 /  2970
    M6         1431174   445740     31.15%        3 /  0 /   975

At the cut x 449.7 um the probe's guides asked 3,381 horizontal tracks of the
router's 3,245. Besides the record lanes of all four columns on their way to
the edge buffers, the cut carries the fetch lanes of columns 0 to 2, the
column-3 request data that the feeder sends to the lower tile's south edge
after gathering it at the centre of the band, and the lane queues' own
multiplexing. Nothing here was routed in detail: the overflow is far from
zero, and setup misses by more than 5% of the period.

Worst paths after the tree
--------------------------

On top-020's database after the tree, the failing setup paths fall into three
groups:

* ``scan_in[4c+k]`` into the lower tile's ``scan_in[k]`` (-52 to -74 ps). Each
  core chain enters its lower tile straight from the port, so the port's
  425 ps budget, the wire and the tile's 176.6 ps setup at that pin share
  one cycle. A band register at the head of each chain would give the tile a
  whole cycle from a register.
* ``fetch_ready[p]`` into the head register's load enable (-49.8 ps, 131
  endpoints). The hold repair put a 158 ps delay cell (HB4xp67) on the ready
  input ahead of its fanout, which serves both the short path into the credit
  register and the 64 head multiplexers.
* ``req_valid`` into the feeder's slot and credit counters (-19.1 ps).

The repair on global-route parasitics of top-020 ran for 80 minutes and took
setup from -129.0 ps and -79.6 ns to -98.9 ps and -2.1 ns, with the scan
entry pins as the worst endpoints to the end. It was stopped there, because
the overflow alone rules out the detailed route. Its time is a problem in
itself for ``make signoff``.
