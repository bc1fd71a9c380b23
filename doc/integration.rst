Integration notes
=================

Fritzlar-TAU is delivered as one hard macro, ``tau_top``, of
586.27 x 284.85 um. It contains eight instances of the hardened tile
``tau_tile`` (136.08 x 90.72 um) in two rows of four, above a band of 89.1 um
along the south edge that holds the top's own logic and 14 SRAM macros
(``fakeregfile_128x64``). The ports and registers are specified in
*Fritzlar-TAU interface*, and this page adds what chip integration needs
beyond them. What is signed off is given under `Sign-off status`_.


Views
-----

``make handoff`` writes the views of both levels from their final databases,
the tile's into ``build/handoff/tau_tile`` and the block's into
``build/handoff/tau_top``. Below, ``<level>`` stands for ``tau_tile`` or
``tau_top``. The goal first brings ``tile-final``, ``tile-gds`` and
``top-final`` up to date. For the block it copies the GDS that
``make top-gds`` last wrote, so that target must run first.

================  ============================================  ==============================================
view              file in the level's folder                    written by
================  ============================================  ==============================================
layout            ``<level>.gds``                               the flow, ``6_final.gds``
abstract          ``<level>.lef``                               ``write_abstract_lef`` on ``6_final.odb``
timing model      ``<level>_slow.lib``, ``_typical.lib``,       ``write_timing_model``, one session per corner
                  ``_fast.lib``
netlist           ``<level>.v``                                 the flow, ``6_final.v``
parasitics        ``<level>_slow.spef``, ``_typical.spef``,     OpenRCX, one session per corner
                  ``_fast.spef``
constraints       ``<level>_func.sdc``, ``<level>_shift.sdc``   copies of the files in ``constraints/``
pin order         ``<level>_pins.txt``, ``<level>_pins.rst``    ``flow/handoff/pins.tcl`` on ``6_final.odb``
read-back record  ``readback.txt``                              ``flow/handoff/readback.py``
================  ============================================  ==============================================

The block's netlist names ``tau_tile`` as a hard macro and leaves out its
contents, so the block's folder also holds a copy of the tile's netlist. The
block's GDS contains the tile's layout, which the flow merges in. In top-030,
206 of the 208 cells under ``tau_tile`` hold every shape twice, because the
merge takes the kit's cells from the kit's GDS and again from the tile's. The
two copies coincide.

Each Liberty view is written in an OpenROAD session that has only its own
corner loaded. With several corners loaded, the fast view took the slow
corner's delays and would hide hold misses at the parent. The views are
written from the functional SDC with the driving cell taken off the clock
ports, because ``write_timing_model`` counts that driver into every arc and
the parent counts it again behind its own tree. The block's views are written
with the tile's hand-off views in place of the tile.

ASAP7 has one set of extraction rules, so the three SPEF files of a level
carry the same RC values. The read-back confirms that the typical file equals
the slow one apart from its date.

The tile's abstract covers every layer that the tile uses. The block's
abstract keeps the real shapes on every layer instead, because the GPU routes
over the block on the free M7 tracks (`Reserved M7 tracks`_). That makes a
LEF of 189 MB for top-030.

All four SDC files source the sign-off tool's helper ``/opt/signoff/sdc.tcl``
and take every port delay relative to ``at_mean_arrival clk`` (or ``hclk``).
That procedure returns ``-clock`` with a ``-reference_pin`` at the register
clock pin nearest the mean clock arrival of the level, so each budget counts
from the mean arrival at the registers rather than from the clock pin. Before
the clock tree is built it returns the bare ``-clock``. The files read only
where the helper is installed. Elsewhere the ``source`` line must be replaced
by a procedure ``at_mean_arrival`` that returns the same words, with a
register clock pin near the block's mean arrival, or ``-clock`` alone for a
run with ideal clocks.

Before it finishes, ``make handoff`` reads every view back with OpenROAD,
OpenSTA and KLayout and fails on any check that fails or does not finish.
``readback.txt`` records what each check read and which files no check read
(the shift-mode SDC files and the pin tables). The timing sessions compare the
worst slack with the flow's final report. The run of ``make handoff`` on
the layouts of tile-019, top-030, top-031 and top-033 gave the rows of those runs; the earlier
rows come from the same goal on earlier layouts.

==============  ===========  =========  =========  ==========
level           slack        read-back  flow       difference
==============  ===========  =========  =========  ==========
tile-019        setup, slow  10.5 ps    10.5 ps    0.0 ps
tile-019        hold, fast   2.4 ps     2.4 ps     0.0 ps
top-033         setup, slow  11.5 ps    11.5 ps    0.0 ps
top-033         hold, fast   5.9 ps     5.9 ps     0.0 ps
top-031         setup, slow  -12.4 ps   -17.8 ps   +5.4 ps
top-031         hold, fast   6.5 ps     6.5 ps     0.0 ps
top-030         setup, slow  -20.0 ps   -20.0 ps   0.0 ps
top-030         hold, fast   -7.4 ps    -7.4 ps    0.0 ps
tile-018        setup, slow  10.8 ps    10.1 ps    +0.7 ps
tile-018        hold, fast   2.8 ps     2.8 ps     0.0 ps
tile-016        setup, slow  10.3 ps    10.3 ps    0.0 ps
tile-016        hold, fast   6.6 ps     6.1 ps     +0.5 ps
tile-013        setup, slow  11.5 ps    9.7 ps     +1.8 ps
tile-013        hold, fast   1.4 ps     1.4 ps     0.0 ps
top-012         setup, slow  -308.8 ps  -316.4 ps  +7.6 ps
top-012         hold, fast   -49.0 ps   -49.0 ps   0.0 ps
==============  ===========  =========  =========  ==========

Up to top-031 the flow's final report timed the port paths from the register
that the route stage had chosen as the ports' reference, while the read-back
chooses it again on the final wires, as sign-off does; that is the 5.4 ps of
top-031. Since top-033 the ECO stage chooses it on the final wires too
(``flow/top/eco_sdc.tcl``), and the two agree.

The tile's flow figure leaves ``scan_en`` free, while the read-back holds it
at 0 as the functional SDC does. The block's figures are estimates, since they
rest on the tile's timing model and on the SRAM's typical view.


Outline, pins and layers
------------------------

=========  ================  ===========  ============================================
level      outline (um)      layers       pins
=========  ================  ===========  ============================================
block      586.27 x 284.85   M1 to M7     south M5, east M4 and M6, west M4, none north
tile       136.08 x 90.72    M1 to M6     north and south M5, inside the block only
=========  ================  ===========  ============================================

The block has 2,475 signal pins, two routing tracks apart on their layer.
Requests and scan enter on the south edge. The fetch and record ports leave on
the east edge of the band, on M4 and M6 slots merged by height and filled from
the south, fetch ports 0 to 7 first and then record columns 0 to 3, each port
as valid, ready and data. The AHB-Lite slave is centred on the band's west
edge. The table below gives the pin centres along each edge, by group.
Positions run along x on the south edge and along y on the east and west
edges. The ranges of the core chain groups and of fetch ports 0 and 7 and
record columns 0 and 3 were compared with the pin order that ``make handoff``
wrote from the final database of top-030 (``tau_top_pins.txt``), and the
other rows with its table by bus (``tau_top_pins.rst``); they agree. That
file is the reference.

=====  =======  ==============================================================  ==========  ==========
edge   layers   pins, in order                                                  from (um)   to (um)
=====  =======  ==============================================================  ==========  ==========
south  M5       ``scan_in[16]``, ``scan_out[16]``                               44.076      44.172
south  M5       chains 0 to 3 (``scan_in[c]``, ``scan_out[c]``),                84.924      110.172
                ``req_coord[255:0]``
south  M5       chains 4 to 7, ``req_coord[511:256]``                           192.156     217.404
south  M5       chains 8 to 11, ``req_coord[767:512]``                          259.596     284.844
south  M5       ``req_valid``, ``req_ready``, ``req_texture``,                  305.676     307.980
                ``req_lod_bias``, ``clk``, ``rst_n``, ``scan_en``
south  M5       chains 12 to 15, ``req_coord[1023:768]``                        350.748     375.996
east   M4, M6   fetch port 0                                                    2.000       5.580
east   M4, M6   fetch port 1                                                    5.584       9.168
east   M4, M6   fetch port 2                                                    9.228       12.780
east   M4, M6   fetch port 3                                                    12.876      16.428
east   M4, M6   fetch port 4                                                    16.464      20.048
east   M4, M6   fetch port 5                                                    20.076      23.632
east   M4, M6   fetch port 6                                                    23.724      27.276
east   M4, M6   fetch port 7                                                    27.344      30.924
east   M4, M6   record column 0                                                 30.928      41.552
east   M4, M6   record column 1                                                 41.580      52.176
east   M4, M6   record column 2                                                 52.236      62.800
east   M4, M6   record column 3                                                 62.892      73.452
west   M4       ``hclk``, ``hresetn``, ``ahb_hsel``, ``ahb_hwrite``,            40.332      40.716
                ``ahb_hready``
west   M4       ``ahb_htrans``, ``ahb_hsize``, ``ahb_haddr``                    40.812      42.348
west   M4       ``ahb_hwdata``                                                  42.444      45.420
west   M4       ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``                45.516      48.684
=====  =======  ==============================================================  ==========  ==========

Buses run from bit 0 upwards. Each fetch port holds ``fetch_valid[n]``,
``fetch_ready[n]`` and ``fetch_data[64n+63:64n]``, and each record column
``rec_valid[n]``, ``rec_ready[n]`` and ``rec_data[192n+191:192n]``. The east
slots alternate between M6 (from y = 2.000 um, 0.128 um apart) and M4 (from
y = 2.028 um, 0.096 um apart), which is why the step between two pins varies.

The pin order file has one line per signal pin with its name, direction, edge,
layer and the centre of its shape in um, counterclockwise from the south-west
corner. The supplies are not listed.


Reserved M7 tracks
~~~~~~~~~~~~~~~~~~

Every third M7 track is reserved over the whole outline of the block. Track
*k* lies at x = 0.016 + 0.064\ *k* um, and it is reserved when *k* is a
multiple of 3, which gives 3,054 reserved tracks (checks-005). The GPU routes
the texture cache's return bus across the block on these tracks, north to
south. The block itself leaves them empty. Its M7 tracks are made without the reserved ones,
and its M7 power straps sit on free tracks only. In top-012 none of the 1,236
M7 obstruction and pin rectangles of the block's abstract covers a reserved
track. The return bus must keep to the reserved tracks, since the free tracks
carry the block's supply straps and its own M7 wiring.


Power
-----

The block's supply pins are ``VDD`` and ``VSS``, vertical M7 straps of minimum
width (0.032 um) over the core. They come in pairs on the two free tracks
between reserved ones, ``VSS`` on the track with *k* = 1 (mod 3) and ``VDD``
on the next, one pair every 5.376 um from x = 1.616 um. These positions are
read from the abstract of top-012, and the new outline has the same width. The
tile's supply pins are its M6 straps, which the block's M7 straps join.

The static IR drop limit of 3% per rail is shared between the levels because
their drops add, 1.5% inside the tile and 1.5% in the top. Each level's drop
is measured from its own supply pins held at the nominal supply, so the
parent's grid must hold the block's M7 pins at nominal.

============  =====================  =====  =====  =====================
level         fed at                 VDD    VSS    run
============  =====================  =====  =====  =====================
tile          its M6 pins            0.33%  0.35%  tile-019
block         its M7 pins            0.98%  1.08%  top-033
============  =====================  =====  =====  =====================

The workload power behind these drops is 15.09 mW per tile at TT (tile-019)
and 281.2 mW for the block at TT (top-033), which counts 2 mW for each
SRAM macro and each tile at its own sign-off run's 15.09 mW.


Clocks and resets
-----------------

=========  =====  ==============  ============  ======================================
clock      edge   period (func)   period        domain
                                  (shift)
=========  =====  ==============  ============  ======================================
``clk``    south  943 ps          10 ns         tiles, feeder, SRAMs, crossbar, ports
``hclk``   west   2.5 ns          10 ns         AHB-Lite slave
=========  =====  ==============  ============  ======================================

The two clocks are asynchronous and must not be balanced against each other.
The constraints take an uncertainty of 28 ps for setup and 8 ps for hold. The
clock tree is inside the block. Its targets are an insertion delay of at most
595 ps and a skew of 100 ps over every register of tiles and top. On top-033
the latest register arrived at 594.4 ps at the slow corner and 408.8 ps at
the fast one, with a skew of 95.8 ps and 90.1 ps (``make checks-clock``), so
both targets are met; the insertion delay keeps only 0.6 ps of its limit at
the slow corner. The balance on routed wires comes from a clock ECO after
routing, described in *Clock tree of tau_top*. At the block's ports the
sign-off reads a port skew of 45.2 ps against 47.15 ps at the slow corner
(top-033).

``rst_n`` resets the core domain. It is asynchronous and active low, and three
flip-flops on ``clk`` synchronize it inside the block. The constraints bound
it to one core period from the pin with no hold check. ``hresetn`` is the
AHB-Lite bus reset. It must be released synchronously to ``hclk``, as AMBA
requires, because the slave takes it directly as a synchronous reset and can
answer a transfer in the first cycle after release. Each reset must be held low
for at least four cycles of ``clk`` and four of ``hclk`` (10 ns), so that the
other domain sees it.

A reset of either domain alone is defined, and the two can be asserted and
released in either order.

``rst_n`` alone
   The outputs fall and ``req_ready`` rises again at the edges given in
   *Fritzlar-TAU interface*, Resets. Requests in flight are lost, among them
   the words waiting in the ports' edge buffers. The first request after the
   reset gets sequence number 0. The descriptor table keeps its contents. While
   the core is in reset, ``STATUS`` bit 0 is 1 and table transfers end with
   ERROR. A commit answered OKAY before the reset may or may not reach the
   table.

``hresetn`` alone
   The slave drops its staged bytes, write buffer and handshake. Requests,
   fetches and records go on unchanged, and a commit that has already reached
   the core domain is written. In the first cycle after ``hresetn`` rises, a
   read of ``ID`` or ``STATUS`` finishes with no wait state, and ``STATUS``
   bit 0 already shows whether the core is in reset.

After either reset the slave starts no crossing while its guard runs
(``STATUS`` bit 2, defined in *Fritzlar-TAU interface*, Resets), and then only
once the core's acknowledge reads 0. A table read or commit issued in that time
waits. The guard holds for a ``clk`` period of at most 5 ``hclk`` periods
(*Fritzlar-TAU specification*, Clocks, resets and modes). When ``hresetn``
rises first, software can read ``STATUS`` to see when the core has left reset.

Port budgets
------------

Each budget is the external delay at the port, counted from the mean clock
arrival at the block's registers. The minimum external delay is 0, and every
input is driven by a ``BUFx4_ASAP7_75t_R`` and every output loaded with 8 fF.
The budgets are set in ``signoff/tau_top.limits.toml`` and
``signoff/tau_top.toml`` and stated in the SDC of each mode.

=====================================  =====  ===============  ===============
ports                                  clock  func             shift
=====================================  =====  ===============  ===============
``req_*``                              clk    425 ps           5 ns
``fetch_*``                            clk    330 ps           5 ns
``rec_*``                              clk    375 ps           5 ns
``scan_in``, ``scan_out``, chains      clk    425 ps           5 ns
0 to 15
``ahb_*``, ``hresetn``                 hclk   1.25 ns          5 ns
``scan_in[16]``, ``scan_out[16]``      hclk   1.25 ns          5 ns
``rst_n``                              clk    at most 943 ps,  at most 943 ps,
                                              no hold          no hold
``scan_en``                                   0, not timed     1, not timed
=====================================  =====  ===============  ===============

In shift mode every port gets half of the 10 ns period on its own clock.
Every output is driven by a register, and ``req_ready`` does not depend on
``req_valid`` in the same cycle. Each ready input (``fetch_ready``,
``rec_ready``) drives only its port's edge buffer beside the pins, whose head
register drives the port's valid and data (*Fritzlar-TAU specification*, Band
transport and edge stages). The AHB-Lite address phase feeds the logic of the
``ahb_hreadyout`` register directly, which keeps register reads, staging
writes and an isolated commit free of wait states. These inputs therefore end
in logic close to their pins within their budget.


AHB-Lite slave
--------------

The slave decodes ``ahb_haddr[11:0]``. The details, the staging of
descriptor words and the outcome of a rewrite during use are in
*Fritzlar-TAU interface*, AHB-Lite slave.

==============  ==========  ==  ==================================================
address         name        rw  contents
==============  ==========  ==  ==================================================
0x000 to 0x7FF  table       rw  texture ``haddr[10:4]``, word ``haddr[3:2]``
0x800           ``ID``      r   0x54415531, no wait state
0x804           ``STATUS``  r   bit 0 core in reset, bit 1 commit pending,
                                bit 2 handshake guard running
==============  ==========  ==  ==================================================

The slave answers ERROR, and writes nothing, for a size above a word or an
unaligned address, a write to ``ID``, ``STATUS`` or any address from 0x808 up,
a read from 0x808 up, any table transfer while the core is in reset, and a
word-3 write that is not a 32-bit write or whose texture does not have words 0
to 2 fully staged. A table read has wait states, bounded in *Fritzlar-TAU
interface*, AHB-Lite slave.


Scan
----

The block has 17 scan chains. Chains 0 to 15 run on ``clk``, four through each
tile column, and chain 16 runs on ``hclk`` through the AHB-Lite slave. Each of
chains 0 to 15 enters one band flip-flop near its ``scan_in`` pin, runs
through the lower tile's chain and the upper tile's, and ends in the column's
other band flip-flops. The ports are ``scan_in[16:0]``,
``scan_out[16:0]`` and ``scan_en``. In shift mode ``scan_en`` is 1 and both
clocks run at 100 MHz. In functional mode it must be 0.

The ASAP7 scan flip-flop has only an inverted output, so a chain inverts once
per flip-flop, and a chain of odd length delivers its input inverted. The
flow's chain file ``scan_chains.txt`` in the block's results
(``build/top/results/asap7/tau_top/base``) gives each chain's clock, ports,
length and parity, followed by the tile segments and flip-flops in shift
order. ``make handoff`` does not copy it.


Figures from the typical SRAM view
----------------------------------

The kit's ``fakeregfile_128x64`` has a typical view only. The block is timed
with that view at the slow and fast corners, with a cell derate of 0.90 early
and 1.10 late on the macro, twice the 5% applied to the kit's cells (both SDC
files of the block). The block's slow and fast Liberty views are written the
same way. The macro's power is an estimate of 2 mW for each of the 14
instances, set in ``signoff/tau_top.limits.toml``. Every figure of the block
that includes the macros' timing or power is therefore an estimate. That
covers the block's slacks, its Liberty views, its workload power and its IR
drop.


Sign-off status
---------------

The latest ``make signoff`` from a clean checkout in an empty build folder
(release-005) gave SIGNOFF PASS for the tile and no sign-off for the block,
whose route stopped at its global route gate. A resumed run with the route
stage changed (release-006) routed the block but was stopped in its ECO stage,
because one tile's clock pin left its registers 19 ps over the flat insertion
limit. The requirements call the
design signed off only when one such run passes at every level, so the block
is not signed off on its current RTL. The views in ``build/handoff`` come from
whatever layouts the build folder holds. The figures of the block in these
notes are those of top-033, which gave SIGNOFF PASS on the RTL before the
sequence guard and the slave's reset change.
