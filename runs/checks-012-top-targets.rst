checks-012: pin edges and layers of the block
=============================================

``scripts/check_floorplan.sh`` has a mode for the block, but only the tile
was ever checked with it, so none of our checks held the block's ports to
their edges. ``make checks-top-targets`` now runs it on the same database as
the other top checks (``6_final.odb``, or ``build/top/placed.odb`` where no
final top exists), and ``make checks-bad`` gives it a copy with ``req_valid``
moved to the east edge (``tests/checks/request_east.tcl``).

We read every item of the mode against the block before the first run. Four
were loose, and each is now tightened:

* Pin layers allowed M2 to M7 on any edge. They are now those of the pin
  table in the integration notes (south M5, east M4 and M6, west M4). A copy
  of the floorplan with ``req_coord[5]`` on M3 at the south edge passed
  before and now fails with ``req_coord[5] on M3 at south``.
* A port outside the groups of the port table was taken to belong on the
  south edge. It now belongs nowhere and fails.
* The supply item passed when there were no supply pins at all. It now needs
  a power and a ground pin. On the tile's database before its power grid it
  fails with ``no POWER pin, no GROUND pin``.
* Only the first shape of each pin was judged. Every shape is judged now.

The routing layer settings, the grid below M8, cells inside the core, scan
flops, macro orientation and the macro halo hold for the block as written.
The scan item stays strict because the specification makes every flip-flop a
scan flip-flop, the synchronizer stages included.

The top was built with ``make top-place`` from an empty build folder (tile to
its clock tree, then the top, 29 minutes) on ``e98472e`` with these changes
in the working tree. On ``build/top/placed.odb`` every item passed::

   PASS pin edge: 2475 signal pins on their edges
   PASS pin layer: signal pins on south M5, east M4 or M6, west M4
   PASS supply layer: power and ground pins on M7
   PASS routing layer: nothing above M7
   PASS keep-out: every cell inside the core
   PASS scan: 22613 scan flops
   PASS macro orientation: 22 macros, tiles R0 and SRAMs upright
   PASS keep-out: no cell within the 2 2 um halo
   check_floorplan top: PASS

On the broken copy the pin edge item alone failed::

   FAIL pin edge: 2475 signal pins on their edges; 1 off: req_valid on east, planned south
   check_floorplan top: FAIL (1)

The tile's results are unchanged. Its placed database from the same build
passes, and the copy of ``tile-check-bad`` with ``quad_valid`` on the east
edge fails on pin edge, pin layer and pin alignment, as before.

The check has not run on a final top. Pins, supply pins and macros are fixed
at the floorplan, and every later cell is legalized into rows that lie inside
the core and are cut 2 um around each macro, so we expect the same results
there. Routed signal wires above M7 are left to the routing check of
sign-off, whose limits set M7 as the top layer.
