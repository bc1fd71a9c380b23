Release 012: make signoff on 4acebe9 from an empty build folder
===============================================================

Commit 4acebe9 changes the cell ECO's rule for late clock leaves. A leaf is
sized only when its latest register reads past 593 ps (was 588 ps), and the
strongest buffer goes to the leaf's own driver, or to the buffer above it when
that driver is a BUFx16f already. In release-011 the old rule sized a BUFx12
above 17 leaves at 589.8 ps, and the reroute made its leaves 9 ps later.

``make signoff`` ran once on a clean clone with an empty build folder from
05:12 UTC. It stopped at the top's global route gate at 07:08, 116 minutes in,
and the steps after it failed for want of a routed top. The disk also filled up
at that point (see below), so the later steps' errors say nothing about the
design.

Results
-------

The tile gave SIGNOFF PASS (27 passed) with 46,780 placed cells, setup
+10.7 / +110.6 / +162.6 ps and hold +10.9 / +9.4 / +2.8 ps at SS / TT / FF.

The top's tree stage read the band's registers at 497.8 to 546.0 ps, as in
release-011. Global route then ended with overflow 0, but with setup below the
gate, so the detailed route did not start::

    Gate to the detailed route: overflow 0, setup WNS -70.7 ps against -47.2 ps
    Error: global_route.tcl, 111 FLW-0940 global route leaves overflow 0 or setup below 5% of the period; the detailed route does not start

The failing paths all start at ``core_reset`` in column 1 and end at the
record columns' edge buffers in column 3. The reset fans out through 12
buffers (892 ps from the clock pin to the D pin), and the capture clock in
column 3 arrives 81 ps before the launch clock in column 1. The first timing
after global route already read -90.5 ps (release-011: -64.1 ps), and repair
stopped at -70.7 ps on these paths. Release-011 had no reset path among its
worst paths, and its gate read +0.5 ps.

The top's inputs differ from release-011 only through the tile: the tile
placed 46,780 cells here, against 46,777 in release-011 and 46,772 in
release-010, and the top reads the tile's timing views from its tree stage.
Why the tile does not repeat at fixed thread counts was not traced.

Disk
----

The build folders of earlier runs had filled the disk, and the mutant build
of the top's sign-off stopped with "No space left on device". The steps after
the failed route (top sign-off, own checks, throughput) therefore failed on
missing files and a full disk, not on the design. Older build folders were
removed before the next run.

Late-leaf rule on release-010's database
----------------------------------------

Before this run, the first round of the cell ECO was replayed with the new rule
on a copy of release-010's build (plan and route, flow extraction, slow corner).
The plan sized five leaf drivers from BUFx8 to BUFx16f. All five leaves came
earlier, but the other leaves under the same BUFx12 came later, because the
larger input pins load that buffer and its net was routed again:

=========================  ===========  ==========
Leaf (column 2)            Before (ps)  After (ps)
=========================  ===========  ==========
clkbuf_leaf_125 (sized)    595.1        589.6
clkbuf_leaf_113 (sized)    594.8        591.1
clkbuf_leaf_124 (sized)    593.8        588.6
clkbuf_leaf_122 (sized)    593.3        587.2
clkbuf_leaf_119            590.6        595.5
clkbuf_leaf_148            591.0        594.9
clkbuf_leaf_149            590.3        594.1
=========================  ===========  ==========

The latest register went from 595.1 to 595.5 ps. Sizing in the ECO therefore
does not mend a late subtree. The parent of these leaves drives 17 of them with
60 ps of slew, and that needs the tree stage. The rule stands in 4acebe9 only
because it leaves alone every leaf under 593 ps, as release-011's were.
