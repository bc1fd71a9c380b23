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
