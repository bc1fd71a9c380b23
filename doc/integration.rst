Integration notes
=================

Fritzlar-TAU is delivered as one hard macro, ``tau_top``, with the eight
``tau_tile`` instances and the 14 SRAM macros inside it. This page lists what
chip integration needs beyond the port and register tables of
*Fritzlar-TAU interface*.


Views
-----

==============================  ==========================  ===================================
view                            make target                 file
==============================  ==========================  ===================================
tile LEF, Liberty per corner    ``make tile-views``         ``build/tile/views/tau_tile.lef``,
                                                            ``tau_tile_{slow,typical,fast}.lib``
tile netlist, SPEF, GDS         ``make tile-views``         ``build/tile/views/tau_tile.{v,spef,gds}``
tile scan chains                ``make tile-views``         ``build/tile/views/scan_chains.txt``
top GDS                         ``make top-gds``            ``build/top/results/asap7/tau_top/base/6_final.gds``
constraints                     in the repository           ``constraints/tau_top_func.sdc``,
                                                            ``constraints/tau_top_shift.sdc``
==============================  ==========================  ===================================

Each Liberty view is written in an OpenROAD session with its corner alone,
because with several corners loaded the fast view takes the slow corner's
clock-to-output. The views leave out the clock port's driving cell, so the
parent's tree is counted once.


Clocks and resets
-----------------

``clk`` (943 ps) and ``hclk`` (2.5 ns) are asynchronous and must not be
balanced against each other. ``rst_n`` is asynchronous and synchronized
inside. ``hresetn`` is the AHB-Lite bus reset and must be released
synchronously to ``hclk``, as AMBA requires. Both must be held low for at
least 10 ns.

In scan shift mode both clocks run at 100 MHz and ``scan_en`` is 1. Chains 0
to 15 are on ``clk`` and chain 16 on ``hclk``. The ASAP7 scan flip-flop has
only an inverted output, so a chain inverts once per flip-flop, and the chain
file gives each chain's length and parity.


Port budgets
------------

The budgets count from the mean clock arrival at the port registers, with a
minimum external delay of zero, a BUFx4 driver and 8 fF of load.

================================  =====================  =================
group                             clock                  external delay
================================  =====================  =================
``req_*``                         ``clk``                425 ps
``fetch_*``                       ``clk``                330 ps
``rec_*``                         ``clk``                375 ps
``ahb_*``                         ``hclk``               1.25 ns
================================  =====================  =================

``fetch_ready`` and ``rec_ready`` drive the enables of the two-entry output
buffers directly, and the AHB address phase feeds ``ahb_hreadyout``
directly, so these inputs have combinational paths inside the block within
their budgets.


Physical
--------

Requests and scan enter on the south edge, the fetch and record ports leave on
the east edge, and the AHB-Lite slave is on the west edge. From the south the
east edge holds the fetch ports 0 to 7, record column 3 and then record
columns 0 to 2, each port as valid, ready and data. Column 3's record port
starts beside the SRAM row, and columns 0 to 2 lie above it. The block routes on M1 to M7.
Every third M7 track (track *k* at x = 0.016 + 0.064k um, *k* a multiple of 3)
is free over the whole outline for the texture cache's return bus. The
supplies are the M7 straps, which sit on free tracks only.
