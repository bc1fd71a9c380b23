Fritzlar-TAU specification
==========================

Fritzlar-TAU is the texture address and LOD unit of one shader cluster. It
takes one request of 16 pixels per cycle, computes a level of detail for each
of the four 2x2 quads, wraps and scales every pixel's coordinates to that
level, finds the four bilinear taps of each pixel, merges the 16 texel blocks
of a quad into unique block fetches, and turns each fetch into a block address.
Fetches leave on eight ports towards the texture L1 banks, and one filter
record per quad leaves through four record FIFOs towards the filter unit.

The block is an ASAP7 hard macro closed at 943 ps at the slow corner
(SS, 0.63 V, 100 C). It contains eight copies of one hardened tile
(``tau_tile``) in two rows of four, above a band of top-level logic
(``tau_top``) that holds the request feeder, the descriptor table, the AHB-Lite
slave, the fetch crossbar and the record FIFOs with 14 SRAM macros. This
document fixes every number format, table and internal lane. Ports and
registers as seen from outside, and the outcome wherever two requests meet on
one address or resource, are in the interface description (*Fritzlar-TAU
interface*).

The reference model in ``model/`` implements this document bit for bit.
Where the RTL and the model disagree, the model is checked against this
document first.

The RTL is frozen at commit ``cd3441a``, the netlist that both levels were
routed from. A later change to ``rtl/`` needs a reason from a report, a review
or a failing test, and its commit message names that reason.


Clocks, resets and modes
------------------------

=========  ==========  ============  =============  =========================================
clock      port        period func   period shift   domain
=========  ==========  ============  =============  =========================================
``clk``    ``clk``     0.943 ns      10 ns          tiles, feeder, SRAMs, crossbar, outputs
``hclk``   ``hclk``    2.5 ns        10 ns          AHB-Lite slave and its handshake half
=========  ==========  ============  =============  =========================================

The two clocks are asynchronous. The slave's guard of 32 ``hclk`` cycles must
outlast the core seeing the slave's request fall and dropping its acknowledge
(up to five ``clk`` cycles) and the slave's own synchronizer, so it covers a
``clk`` period of at most 5 ``hclk`` periods. ``rst_n`` resets the core domain. It is an
asynchronous active-low input, synchronized by three flip-flops on ``clk``,
and every flip-flop behind the synchronizer uses a synchronous reset, because
no ASAP7 scan flip-flop has an asynchronous one.

``hresetn`` resets the fabric domain. It is the AHB-Lite bus reset, which
AMBA releases synchronously to ``hclk``, so the slave takes it directly as a
synchronous reset and can answer a transfer in the first cycle after release.
An assertion that comes between ``hclk`` edges is only seen at the next edge.
A flip-flop that goes metastable at that edge settles while the reset is still
low, which is why ``hresetn`` must be held low for at least two ``hclk`` edges.

Each reset must be held low for at least four cycles of ``hclk`` (10 ns) and
four cycles of ``clk``, so that the other domain sees it.

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 100 MHz
and ``scan_en`` is 1. Every flip-flop is a scan flip-flop, and no chain mixes
clocks. Clock gates are ICG cells whose test enable is ``scan_en``. The
domain's reset also opens every clock gate of the domain, so that a
synchronous reset reaches the flip-flops behind a closed gate.

A clock gate serves only registers that lie within about 50 um of each other,
and its enable comes from registers within about 100 um, never from a port.
Wider register groups, and every register loaded by a port's ready, use flop
enables instead. The feeder, the crossbar, each lane queue and each record
column therefore take their own copy of the core's reset register, loaded in
the same cycle as the others.

What a reset of one domain alone does:

``rst_n`` alone
   Every core register is cleared: the feeder, all tiles, the band lanes, the
   crossbar queues and edge buffers, the sequence guard, and the valid bits and
   pointers of the record FIFOs. Requests in flight are dropped. The outputs
   fall after three synchronizer stages, one distribution register and the
   output register, and ``req_ready`` rises once every tile has left reset and
   every credit counter is loaded. The edges at which both happen are given in
   *Fritzlar-TAU interface*, Resets. The descriptor table's contents are kept.
   The next accepted request gets sequence number 0.

``hresetn`` alone
   The AHB-Lite slave is cleared: its staged words and their valid bits, the
   write buffer and the handshake. Its synchronizers of the core's reset and
   acknowledge keep sampling, so its view of the core stays right. The core
   domain goes on serving requests. A descriptor commit that has already
   reached the core domain is written to the table. After the reset the slave
   starts no handshake for a guard time (*Fritzlar-TAU interface*, Resets).

Request format
--------------

A request carries 16 pixels. ``req_coord`` holds pixel *p*'s *u* at bits
``[64p+31:64p]`` and *v* at ``[64p+63:64p+32]``, both IEEE-754 single
precision. Quad *q* is pixels 4q to 4q+3 in the order top-left, top-right,
bottom-left, bottom-right. ``req_texture`` selects one of 128 descriptors.
``req_lod_bias`` is two's complement with 8 fraction bits (range -16 to
+15.996).

Quad *q* of every request is handled by tile column *q*. A request whose
sequence number is even goes to the lower tile of each column and an odd one
to the upper tile.


Descriptor
----------

A descriptor is four 32-bit words. Texture *t* occupies AHB addresses
``16t`` to ``16t+15``, word *w* at ``16t+4w``. The table stores all 128 bits as
written, and reserved bits read back as written but have no effect.

======  =======  ================  ===============================================
word    bits     field             meaning
======  =======  ================  ===============================================
0       31:0     ``base[31:0]``    byte address of level 0, low bits ignored (below)
1       7:0      ``base[39:32]``
1       29:16    ``width_m1``      level-0 width in texels, minus one (1 to 16384)
1       31:30    ``wrap_u``        0 repeat, 1 mirror, 2 and 3 clamp to edge
2       13:0     ``height_m1``     level-0 height in texels, minus one
2       15:14    ``wrap_v``        as ``wrap_u``
2       19:16    ``max_level``     number of levels minus one (0 to 15)
2       20       ``block16``       0: 8-byte blocks, 1: 16-byte blocks
3       31:0     reserved          writing word 3 commits the descriptor
======  =======  ================  ===============================================

The base must be aligned to the block size. Bits ``base[2:0]`` are ignored for
8-byte blocks and ``base[3:0]`` for 16-byte blocks.

The feeder reads a request's descriptor from the table once and keeps it, and
a request with the same texture as the one before reuses the kept copy without
a table read. Every commit drops the kept copy. A table read that meets a
commit of the same texture in the same cycle takes the committed words, so the
request sees the new descriptor whole.

In the lanes and the tile the descriptor travels as the 74-bit tuple
(``base_blk[36:0]``, ``width_m1``, ``height_m1``, ``block16``, ``max_level``,
``wrap_u``, ``wrap_v``), where ``base_blk = base[39:3]``.


Coordinate unpack
-----------------

Each FP32 value is turned into a 40-bit two's-complement fixed-point number
``f`` with 24 fraction bits, equal to ``floor(x * 2**24)`` modulo ``2**40``.
Integer bits above bit 39 are dropped, so the repeat and mirror modes still
see the correct fraction and parity of large coordinates, and differences of
nearby coordinates stay exact. Special values:

================================  ======  ==========  ===========
input                             ``f``   ``neg``     ``ge_one``
================================  ======  ==========  ===========
zero or denormal (flushed)        0       0           0
NaN                               0       0           0
+infinity                         0       0           1
-infinity                         0       1           0
normal, sign *s*, exponent *e*    above   *s*         not *s* and e >= 127
================================  ======  ==========  ===========

For a normal number with significand ``M = 2**23 + mantissa`` the value is
``M * 2**(e-150)``, so ``f = M << (e-126)`` for e >= 126 and
``f = M >> (126-e)`` below that, rounded towards minus infinity for negative
numbers (``f = -ceil(|x| * 2**24)``), all modulo ``2**40``.

Example: *u* = -0.25 gives ``f = 0xFFFFC00000``, whose integer part is -1 and
fraction 0.75.


Level of detail
---------------

The LOD is computed from the unwrapped ``f`` values of pixels 0, 1 and 2 of
the quad, in parallel with the wrap. With ``W = width_m1 + 1`` and
``H = height_m1 + 1``:

1. Differences, taken modulo ``2**40`` and read as signed:
   ``dux = f_u1 - f_u0``, ``dvx = f_v1 - f_v0``, ``duy = f_u2 - f_u0``,
   ``dvy = f_v2 - f_v0``.
2. Each difference is scaled to level 0 as a magnitude with 8 fraction bits:
   ``A = min(floor(|d| * S / 2**16), 2**24 - 1)``, where *S* is *W* for a *u*
   difference and *H* for a *v* difference. ``|d|`` of ``-2**39`` is ``2**39``.
3. Squares and sums, exact, with 16 fraction bits:
   ``Lx = Aux**2 + Avx**2``, ``Ly = Auy**2 + Avy**2``, ``rho2 = max(Lx, Ly)``
   (49 bits).
4. Log: if ``rho2`` is 0, ``lod`` is 0 at step 5, and steps 6 to 9 apply, so
   the bias is still added. Otherwise *e* is the position of its
   leading one (0 to 48) and *i* is the six bits below it
   (``(rho2 << (48 - e))[47:42]``, zeros where the bits run out). Then
   ``log2rho2 = (e - 16) * 256 + T[i]`` in units of 1/256.
5. Halving: ``lod = log2rho2 >> 1``, an arithmetic shift (floor).
6. Unsigned 4.8: ``lod`` is saturated to 0 to 4095.
7. Bias: ``lod + req_lod_bias``, saturated to 0 to 4095.
8. Clamp to the level count: ``min(lod, max_level * 256)``.
9. Level: ``level = (lod + 128) >> 8``, which rounds half up.

The fraction table is ``T[i] = floor(256 * log2(1 + (i + 0.5) / 64) + 0.5)``:

======  ===  ===  ===  ===  ===  ===  ===  ===
i       +0   +1   +2   +3   +4   +5   +6   +7
======  ===  ===  ===  ===  ===  ===  ===  ===
0       3    9    14   20   25   30   36   41
8       46   51   56   61   66   71   75   80
16      85   89   94   98   103  107  111  116
24      120  124  128  132  136  140  144  148
32      152  155  159  163  167  170  174  178
40      181  185  188  192  195  198  202  205
48      208  212  215  218  221  224  228  231
56      234  237  240  243  246  249  252  255
======  ===  ===  ===  ===  ===  ===  ===  ===

Example: a 256-texel-wide texture minified by two in *u* has ``dux = 2/256``,
so ``Aux = 2.0`` (512), ``rho2 = 4.0`` (``2**18``), ``e = 18``, ``i = 0``,
``log2rho2 = 2*256 + 3 = 515`` and ``lod = 257``, which gives level 1. Note
that the LOD uses unwrapped coordinates, so a quad across a repeat seam
(u = 0.998 and 1.002) keeps level 0.


Wrap and scaling
----------------

Each axis is wrapped in normalized space by its mode, giving ``uw`` as an
unsigned 1.24 number (25 bits, 1.0 is ``2**24``):

=====================  =====================================================
mode                   ``uw``
=====================  =====================================================
repeat (0)             ``f[23:0]``
mirror (1)             ``f[23:0]`` if ``f[24]`` is 0, else ``2**24 - f[23:0]``
clamp to edge (2, 3)   0 if ``neg``, ``2**24`` if ``ge_one``, else ``f[23:0]``
=====================  =====================================================

The level's size is ``wL = max(1, W >> level)`` and ``hL = max(1, H >> level)``.
The scaled coordinate has 8 fraction bits and is rounded towards minus
infinity: ``x = floor(uw * wL / 2**16)`` (0 to ``wL * 256``), and *y* likewise
with ``vw`` and ``hL``.


Bilinear footprint
------------------

The footprint is taken half a texel to the lower left:
``xs = x - 128`` (signed), ``x0 = xs >> 8`` (floor), ``x1 = x0 + 1`` and the
weight ``wu = xs[7:0]``, which is the weight of ``x1``. *y* gives ``y0``,
``y1`` and ``wv`` the same way. ``x0`` can be -1 and ``x1`` can be ``wL``, so
both taps of each axis are wrapped again as integers by the axis's mode:

==============  ======================  ======================
mode            tap -1 becomes          tap ``wL`` becomes
==============  ======================  ======================
repeat          ``wL - 1``              0
mirror          0                       ``wL - 1``
clamp           0                       ``wL - 1``
==============  ======================  ======================

No other out-of-range tap can occur. Texel ``4p + k`` of the quad is pixel
*p*'s tap (``x0``, ``y0``), (``x1``, ``y0``), (``x0``, ``y1``) and
(``x1``, ``y1``) for *k* = 0 to 3.

Example: a 1x1 texture with clamp at *u* = 0.25 gives ``x = 64``,
``xs = -64``, ``x0 = -1``, ``x1 = 0``, ``wu = 192``, and both taps become 0.


Blocks, tiling and addresses
----------------------------

A texel (*tx*, *ty*) lies in block (``bx = tx >> 2``, ``by = ty >> 2``) at
in-block offset ``(ty & 3) * 4 + (tx & 3)``.

Levels are padded to powers of two in blocks, derived from level 0:
``a = ceil(log2(ceil(W / 4)))`` and ``b = ceil(log2(ceil(H / 4)))``, and level
*L* is ``2**pL`` by ``2**qL`` blocks with ``pL = max(0, a - L)`` and
``qL = max(0, b - L)``.

Inside a level, blocks are grouped into tiles of ``2**tp`` by ``2**tq`` blocks
with ``tp = min(pL, 5)`` and ``tq = min(qL, 5)`` (32x32 blocks where the level
is large enough). Tiles are laid row-major:
``tile = (by >> tq) * 2**(pL - tp) + (bx >> tp)``. Inside a tile the block
index is the Morton code of the local coordinates ``lx = bx mod 2**tp`` and
``ly = by mod 2**tq``. With ``m = min(tp, tq)``, bit *j* of ``lx`` goes to bit
``2j`` and bit *j* of ``ly`` to bit ``2j+1`` for *j* < *m*, and the remaining
high bits of the longer axis follow from bit ``2m`` up. The block's index in
the level is ``tile * 2**(tp+tq) + morton``.

Level *L* starts at block ``offL``, the sum of the sizes ``2**(pi+qi)`` of
levels 0 to L-1. With ``m = min(a, b)``, ``M = max(a, b)``,
``l1 = min(L, m)`` and ``l2 = min(L, M)`` this is

``offL = 2**(a+b+2-2*l1) * (4**l1 - 1) / 3 + 2**(M-l1+1) - 2**(M-l2+1) + (L - l2)``.

The first term is the sum of ``2**(a+b-2i)`` for *i* below ``l1``, which is a
row of alternate ones in binary. Example: an 8x8 texture (*a* = *b* = 1) has
level 0 in blocks 0 to 3, level 1 in block 4 and level 2 in block 5.

The block number is ``base_blk + offL + index`` for 8-byte blocks, modulo
``2**37``, and ``(base_blk >> 1) + offL + index`` modulo ``2**36`` for 16-byte
blocks. The 40-bit byte address is the block number times the block size. The
fetch port of a block is the low three bits of its block number.


Merge
-----

The 16 texels of a quad name at most 16 distinct blocks. The quad's fetch list
holds each distinct block once, in the order in which its first texel appears
(texel 0 first). A block's slot is its place in that list (0 to 15), and every
texel's record field carries the slot of its block. The merge resolves
``MERGE_SLOTS`` new blocks per pass (4 in this design, allowed 4 to 16), and
a quad with more distinct blocks takes another pass. The number of passes
changes only timing, never the fetch list.

A tile issues at most one fetch per cycle, in slot order. A quad needs two
cycles of the tile, so a quad with *k* > 2 fetches holds its tile for
*k* - 2 further cycles.


Fetch word
----------

A tile's fetches of one request travel to the crossbar at the east end of the
band (see *Band transport and edge stages*). There each fetch port *n* takes, each cycle, one entry whose block number
is *n* modulo 8, round-robin over the eight tile lanes. Fetches of the same
request for the same block that reach the crossbar from tiles of that
request's row in the same cycle are merged into the same word. The four tiles
of a row receive a request's quads in the same cycle and have equal pipelines
and equal lanes to the crossbar, so the fetches of a request arrive together
unless one tile is still held by an earlier quad with more than two fetches. The fetch word, on ``fetch_data[64n+63:64n]``:

=======  =============  ==========================================================
bits     field          meaning
=======  =============  ==========================================================
33:0     ``block``      block number bits 36:3 (bits 2:0 are the port number)
34       ``block16``    block size: 0 is 8 bytes, 1 is 16 bytes
43:35    ``seq``        the request's 9-bit sequence number
47:44    ``quads``      one bit per quad served by this fetch
63:48    ``slots``      quad *q*'s slot at ``[51+4q:48+4q]``, 0 where not served
=======  =============  ==========================================================

Coalescing is opportunistic: a fetch that reaches the crossbar later than its
partners leaves as a word of its own. Every (request, quad, slot) of the model's
fetch lists leaves exactly once, on its block's port.


Record
------

One 192-bit record is written per quad, into the FIFO of its column at the slot
given by the low seven bits of the sequence number, and read in request order.

=========  ============================================================
bits       field
=========  ============================================================
8t+3:8t    texel *t*'s in-block offset, for *t* = 0 to 15
8t+7:8t+4  texel *t*'s block slot
128+16p    pixel *p*'s ``wu`` (bits 128+16p+7 to 128+16p)
+8         pixel *p*'s ``wv`` (bits 128+16p+15 to 128+16p+8)
=========  ============================================================

Column *n*'s records appear on ``rec_data[192n+191:192n]``.


Band transport and edge stages
------------------------------

The east pins are up to 560 um from the logic that feeds them, so every long
band wire runs from register to register, and every port's ready stays beside
its pins.

Each fetch and record port ends in an edge buffer next to its pins. The
buffer's head register drives ``fetch_valid`` and ``fetch_data`` (or
``rec_valid`` and ``rec_data``), and the port's ready pops the head and
reaches nothing else. The source of the words, which is the crossbar's arbiter
for a fetch port and the column's read side for a record port, counts the
buffer's free entries. It spends one credit on every word it sends, and the
buffer returns one credit from a register in the cycle after each pop. After
reset the source holds every credit. An arriving word goes straight into the
head register when no word is stored ahead of it. Each buffer is as deep as
its credit loop, so a ready held at 1 gives one word per cycle, and a ready
held at 0 fills the buffer and then stops the source without losing a word.

==========  ===================================================================  =====
port        credit loop, one cycle each                                          depth
==========  ===================================================================  =====
fetch       head register, credit register, arbiter's counter                    3
record      macro read, launch register, head register, credit register,         5
            read side's counter
==========  ===================================================================  =====

The transport registers are plain registers without flow control:

* Every fetch lane passes one transport register between the tile's fetch
  output (the lower tile's feedthrough output for an upper tile) and the
  crossbar's band register, and its credit passes one on the way back. All
  eight lanes have the same count, so the fetches of one request still reach
  the band registers in the same cycle and can be merged.
* Both record lanes of a column, lower and upper, take one register beside the
  column ahead of the FIFO's write logic, so the upper lane keeps its two-cycle
  offset.
* A record read from the macros is taken by a launch register beside them,
  which drives the band wire to the edge buffer. A transport register on that
  wire would add two entries to each record edge buffer, and the east end has
  no room for them.

The lane queues, the coalescing band registers and the port arbiters sit
together next to the edge buffers.

A record's FIFO slot goes back to the feeder only when the edge buffer returns
the record's credit, so a column holds at most 128 records from its FIFO to its
pins.

A sequence guard beside the crossbar counts the fetch words inside the block
for each quarter of the number space (the top two bits of ``seq``). A word is
counted from the cycle in which it takes a lane queue entry until its edge
buffer returns its credit. The feeder hands out a number that begins a quarter
(a multiple of 128) only while that quarter's count is 0, so no number is
handed out while a word of the request that last had it, 385 to 512 requests
older, waits at a port. A fetch that a tile has not yet issued needs no count,
because a tile that cannot issue takes no more beats and the feeder stops
within a few tens of requests once that tile's inbound credits run out. The
counts are 8 bits wide (104 queue entries and 24 edge buffer words at most).
They reach the feeder through three registers, so a quarter reads busy for a
few cycles after its last word has left.


Tile ports and lanes
--------------------

Every tile port is driven by a register or feeds a register directly, apart
from the scan feedthrough wires. Each lane that crosses a tile boundary is
flow-controlled by credits, because a ready cannot cross a registered hop. The
sender counts the free entries of the receiver's queue. After reset the
counter is 0, and the receiver returns one credit pulse per cycle for each entry
of its queue, then one per entry freed. The record lanes carry no credits: a
tile emits at most one record every two cycles and its column's FIFO writes one
record per cycle, so the FIFO can always take both tiles' records.

Each fetch lane's credit loop runs from the tile to its crossbar queue. A
lower lane's credit is back in the tile's counter 10 cycles after the tile spent
it: the tile's select and fetch output registers, transport register, band
register, queue entry, offer register, queue's credit register, return
transport register, the tile's credit register and its counter. An upper lane
adds one feedthrough register each way, 12 cycles. The queues hold 2 entries
more than the loop (12 for a lower lane, 14 for an upper one), so a lane keeps
its rate while its port serves other lanes for a cycle or two. The tile's
counter takes up to 31 credits. Each inbound entry holds one beat, and the
queue has 12 entries. The tile counts credit pulses and takes inbound beats
from the second rising edge of ``clk`` that samples ``rst_n`` high.

=====================  ======  ======  ====================================================
port                   dir     bits    meaning
=====================  ======  ======  ====================================================
``clk``                in      1       core clock, from the top's tree
``rst_n``              in      1       synchronous reset, active low
``scan_en``            in      1       scan shift enable
``scan_in``            in      4       the tile's own chains
``scan_out``           out     4
``quad_valid``         in      1       inbound beat
``quad_data``          in      180     inbound beat, layout below
``quad_credit``        out     1       one inbound entry freed
``fetch_valid``        out     1       one fetch
``fetch_data``         out     51      fetch, layout below
``fetch_credit``       in      1       one crossbar entry freed
``rec_valid``          out     1       one record beat
``rec_data``           out     104     record beat, layout below
``ft_*``               south           the upper neighbour's lanes, band side
``up_*``               north           the upper neighbour's lanes, neighbour side
=====================  ======  ======  ====================================================

The feedthrough carries the upper tile's lanes through the lower tile with
exactly one register per bit in each direction: ``ft_quad_valid``,
``ft_quad_data`` and ``ft_rst_n`` in to ``up_quad_valid``, ``up_quad_data`` and
``up_rst_n`` out; ``up_quad_credit``, ``up_fetch_valid``, ``up_fetch_data``,
``up_rec_valid`` and ``up_rec_data`` in to ``ft_quad_credit``,
``ft_fetch_valid``, ``ft_fetch_data``, ``ft_rec_valid`` and ``ft_rec_data`` out;
and ``ft_fetch_credit`` in to ``up_fetch_credit`` out. Scan passes as wires:
``ft_scan_en`` to ``up_scan_en``, ``ft_scan_in[3:0]`` to ``up_scan_in[3:0]``,
and ``up_scan_out[3:0]`` to ``ft_scan_out[3:0]``. Each north pin ``up_X`` lies
at the same x as the south pin ``X`` of the same name, so the pins of the two
tiles of a column line up across the channel. The feedthrough registers are
part of the lower tile's core domain, so an upper tile leaves reset one cycle
after its lower neighbour.

Inbound beat (``quad_data``), two beats per quad, beat 0 first:

========  ========================================  =========================================
bits      beat 0                                    beat 1
========  ========================================  =========================================
127:0     pixels 0 and 1, u and v as in req_coord   pixels 2 and 3
164:128   ``base_blk[36:0]``                        [141:128] ``width_m1``, [155:142] ``height_m1``,
                                                    [156] ``block16``, [160:157] ``max_level``,
                                                    [162:161] ``wrap_u``, [164:163] ``wrap_v``
177:165   [173:165] ``seq[8:0]``, others 0          ``lod_bias[12:0]``
178       0                                         0
179       1 (first beat)                            0
========  ========================================  =========================================

Fetch lane (``fetch_data``): ``[36:0]`` block number (bit 36 is 0 for 16-byte
blocks), ``[37]`` ``block16``, ``[46:38]`` ``seq``, ``[50:47]`` slot.

Record lane (``rec_data``), two beats per record in consecutive cycles:
``[95:0]`` record bits 95:0 (beat 0) or 191:96 (beat 1), ``[102:96]``
``seq[6:0]``, ``[103]`` 1 on beat 0.


Pipeline and latency
--------------------

The latency from the cycle in which a request is accepted (``req_valid`` and
``req_ready`` both 1 at a rising edge of ``clk``) to the first cycle in which
``fetch_valid`` of its first fetch is 1 is at most 28 cycles for every tile
without contention. Every register that the quad's beat 1, the later of its
two beats, passes on the way adds one cycle, and the table below counts them.
Tile registers are named within ``tau_tile``, and the feedthrough registers
are those of the column's lower tile (``u_tile_lower_n``). The LOD is worked
out beside the seven delay stages, so it adds no cycle.

===========================  ====================================================  =====  =====
segment                      registers, one cycle each                             lower  upper
===========================  ====================================================  =====  =====
request and descriptor read  ``feeder.r1_valid``, ``feeder.r2_valid``              2      2
beat 1 hold and dispatch     ``feeder.hold_valid``, ``feeder.lower_quad_valid``    2      2
                             (``feeder.upper_quad_valid``)
tile, input to fetch output  ``receiver.input_valid``,                             15     15
                             ``receiver.storage[n].entry_bits``,
                             ``front.unpack_valid``, ``front.delta_valid``,
                             ``delay.delay_stage[0]`` to ``delay_stage[6]``,
                             ``scale.rows_valid``, ``scale.tap_valid``,
                             ``issue.select_valid``, ``issue.fetch_valid``
feedthrough, in and out      ``feedthrough.up_quad_valid``,                        0      2
                             ``feedthrough.ft_fetch_valid``
fetch lane transport         ``fetch_lane[n].forward``                             1      1
crossbar                     ``crossbar.band_valid``, the entry and the offer      3      3
                             register of ``crossbar.queue[n].lane_queue``
edge buffer                  ``fetch_edge[n].buffer`` head register                1      1
total, against 28                                                                  24     26
===========================  ====================================================  =====  =====

The testbench's latency run (``+test=latency``) on the working-tree RTL
measures 24 cycles for every lower tile and 26 for every upper tile, the
totals above. The move to edge stages at the east pins added one register to
this path, the fetch lane transport register (``fetch_lane[n].forward``), and
the edge buffer adds no cycle beyond its head register, because it passes a
word straight to that register when it is empty.

Throughput is one request per cycle while each quad needs at most two fetches
and no port is asked for more than one fetch per cycle after coalescing.


Sizes
-----

The requirements estimate the tile at 24,000 cells and the top's own logic at
16,000, so 208,000 cells placed in the block besides its 14 SRAM macros. The
built design has about twice as many in the tile and six times as many in
the top, 2.3 times the estimate over the block, which the README lists as a
miss. The figures below are sign-off's for release-009, whose tile is
release-005's.

======================================  ==============================  ===============
item                                    derivation                      value
======================================  ==============================  ===============
tile cells, synthesized                 yosys, logic cells 40,321       47,924
tile cells, placed                      final database, fillers out     46,764
tile cell area, placed                  final database                  6,706 um2
tile outline, 3:2                       40,321 x 0.15 um2 at 52%,       136.08 x 90.72 um
                                        margin, 8-row bands
top cells of its own, synthesized       yosys                           79,702
top cells of its own, placed            final database, fillers out     103,982
block cells placed                      8 x tile + top                  478,094
block outline                           tile rows, band and channels    586.27 x 284.85 um
record FIFO per column                  3 macros side by side           128 x 192 bits
descriptor table                        2 macros side by side           128 x 128 bits
======================================  ==============================  ===============
