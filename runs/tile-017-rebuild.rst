Tile 017: what still varies between rebuilds, and a rebuild from a clean clone
==============================================================================

Synthesis depends on where it runs
----------------------------------

A rebuild of the tile from an empty folder in a clean clone (in
``/var/cache/fritzlar/t33/repo``, commit 2574c45) placed its cells with a
legalized wire length of 178,183 um, against 180,339 um for tile-015's
placement, whose stage hashes were the same. The two synthesized netlists
differ in 19,355 lines once the source attributes are left out. All of them
are the buffers that Yosys's ``insbuf`` puts on pass-through wires, the same
buffers under other numbers and in another order::

    BUFx2_ASAP7_75t_L _73368_ (
      .A(\lod.rho2_adder.generate_prefix[1][33] ),
      .Y(\lod.rho2_adder.generate_prefix[3][33] )

Yosys ran on one thread in both. Tile syntheses of one commit in scratch
folders gave:

==============================================  ======================  =========
checkout and build folder                       canonical RTLIL         netlist
==============================================  ======================  =========
``sx/a/repo``, before commit b08a5b7            path in cell names      A
``sx/b/repo``, before commit b08a5b7            path in cell names      A
``sx/c/repo_x``, twice                          R                       C
``sx/dd/repo_x``, twice (once without ASLR)     R                       D
``sx/e/some_longer_checkout``                   R                       E
``sx/f/x`` (without ASLR)                       R                       F
``sx/c/repo_x`` with another build folder       R                       G
==============================================  ======================  =========

A run repeats exactly in the same folders. Yosys names the cells and wires
of operators after their source file (``$xor$/var/cache/.../tau_booth_rows.v:42$18995``),
so commit b08a5b7 names the sources from the checkout's root and drops the
source attributes (``SYNTH_REPEATABLE_BUILD``). The canonical RTLIL (R) was
then the same in every checkout, but the netlists still followed the folders,
the build folder included. The netlists C to G differ only in the numbers and
order of the same pass-through buffers. Sorted by the net that each drives and
numbered again in that order, all five came out byte-identical.

Commit 00d4eff does that in the flow: ``scripts/order_buffers.py`` rewrites
``1_2_yosys.v`` between Yosys and the synthesis database, for the tile and
the top. Two tile syntheses of that commit, in ``sx/g1/checkout_g1`` with the
build folder ``sx/g1/build_g1`` and in ``sx/g2`` likewise, gave byte-identical
netlists with 7,203 buffers reordered. On a netlist with two buffers driving
one net the script stops with an error.

Both top syntheses of commit 6a1a5ef, in two other checkout and build folders,
also gave byte-identical netlists (5,431 buffers reordered). Their
``do-1_synth`` step then stopped, because those scratch folders held no tile
views for the top to read.

Rebuild from a clean clone
--------------------------

The tile was rebuilt from an empty folder in a clean clone of commit 00d4eff
(``/var/cache/fritzlar/t35``), with the same 4 and 8 threads. Its netlist was
byte-identical to the two scratch syntheses above. Detailed routing took
73.8 minutes and ended with no violations. The ECO's first look on extracted
wires read setup -6.7 ps and hold -10.0 ps, and +11.1 ps and -1.7 ps after the
swaps. No pin was over 320 ps, and one net had 17 loads over the 280 ps
target, which got one buffer. The plan added 105 delay cells at output ports
and 681 at register inputs (31 and 902 in tile-016).

The ECO's incremental route then stopped after 20% of its first pass::

    [ERROR DRT-1231] Pin receiver.storage\[2\].entry_bits\[78\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin receiver.storage\[4\].entry_bits\[165\]$_DFF_P_/D does not have access point
    Error: eco_route.tcl, 103 DRT-1231

These are the pins of two registers, not pins of the new cells. The new cells
were legalized beside them, and their nets kept their old wires. The same
stop is known from the top's ECO route (top-018). The fix is to destroy the
wires of the nets on such pins as well and route again. It was not written
in this run, so the release rebuild on this commit does not reach sign-off,
and the tile of record stays tile-016.
