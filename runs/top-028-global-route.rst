Top 028: the flow's global-route stage on the new macro row
===========================================================

The tree database of top-027 (commit aaba2da) went through the flow's own
global-route stage (``make top-global-route``, ``flow/top/global_route.tcl``,
12 threads): the route with five extra iterations, repair of slew,
capacitance and long wires, setup and hold repair on global-route
parasitics, each followed by an incremental route. The stage took 25
minutes. In top-024 the same stage, on the floorplan with column 3's macros
at the east end, was stopped after 63 minutes with setup between -37.9 and
-78.2 ps.

=======================================  ===========================  ==================
figure                                   top-024 (stopped at 63 min)  top-028 (this run)
=======================================  ===========================  ==================
overflow of the first route              1,883                        31
setup WNS before repair (ps)             -117.6                       -49.9
buffers from slew and long-wire repair   1,218 in 1,184 nets          1,019 in 992 nets
setup WNS after the setup repair (ps)    -37.9 to -78.2, no end       +1.0
setup WNS / TNS at the stage's end (ps)  not reached                  -1.5 / -1.5
hold WNS at the stage's end (ps)         not reached                  +0.2
=======================================  ===========================  ==================

The setup repair took the 117 failing endpoints from -39.6 ps to +1.0 ps with
22 resized cells and 12 buffers. The hold repair then added 2 buffers and
ended at +0.2 ps against the flow's 10 ps margin::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The one path under zero at the end is the grant loop again, from a lane
queue's port register into a fetch edge buffer's data, at -1.5 ps::

    crossbar.queue[4].lane_queue.offer_port[1]$_DFFE_PN_/CLK   564.3
    fetch_edge[1].buffer.data[28]$_SDFFE_PP0P_/D               1405.5   required 1404.0

The incremental routes after each repair still reported congestion
(GRT-0115); their overflow counts are not printed by the router and were not
measured. Detailed routing was not started: the overflow is not known to be
zero, and the top's detailed route took 191 minutes on 8 threads in top-010,
more than this session had left.
