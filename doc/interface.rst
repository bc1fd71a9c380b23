Fritzlar-TAU interface
======================

This is what the block shows at its ports and registers. Formats of the data
that pass through the ports (descriptor, fetch word, record) are defined in
*Fritzlar-TAU specification*. Everything here can be checked from outside the
block.


Ports
-----

All ports except the AHB-Lite group, ``hclk`` and ``hresetn`` belong to the
``clk`` domain. Every output is driven by a register. Inputs are sampled on the
rising edge of their clock.

=====================  ====  =====  =======  ==========================================================
port                   dir   bits   edge     meaning
=====================  ====  =====  =======  ==========================================================
``clk``                in    1      south    core clock, 943 ps
``rst_n``              in    1      south    core reset, asynchronous, active low
``req_valid``          in    1      south    a request is offered
``req_ready``          out   1      south    the block takes a request in this cycle if one is offered
``req_coord``          in    1024   south    u and v of 16 pixels, FP32
``req_texture``        in    7      south    descriptor index
``req_lod_bias``       in    13     south    LOD bias, two's complement, 8 fraction bits
``fetch_valid``        out   8      east     port n holds a fetch word
``fetch_ready``        in    8      east     port n's L1 bank takes the word in this cycle
``fetch_data``         out   512    east     port n at ``[64n+63:64n]``
``rec_valid``          out   4      east     column n holds a record
``rec_ready``          in    4      east     the filter takes column n's record in this cycle
``rec_data``           out   768    east     column n at ``[192n+191:192n]``
``hclk``               in    1      west     fabric clock, 2.5 ns
``hresetn``            in    1      west     fabric reset, active low, released synchronously to ``hclk``
``ahb_hsel``           in    1      west     AHB-Lite slave select
``ahb_haddr``          in    12     west     byte address
``ahb_htrans``         in    2      west     IDLE 0, BUSY 1, NONSEQ 2, SEQ 3
``ahb_hwrite``         in    1      west
``ahb_hsize``          in    3      west     0 byte, 1 halfword, 2 word
``ahb_hwdata``         in    32     west     write data, little-endian byte lanes
``ahb_hready``         in    1      west     the bus's HREADY
``ahb_hreadyout``      out   1      west     the slave's HREADYOUT
``ahb_hrdata``         out   32     west     read data
``ahb_hresp``          out   1      west     0 OKAY, 1 ERROR
``scan_en``            in    1      south    shift enable, 0 in functional mode
``scan_in``            in    17     south    chains 0 to 15 on ``clk``, chain 16 on ``hclk``
``scan_out``           out   17     south
=====================  ====  =====  =======  ==========================================================


Requests
--------

A request is transferred on a rising edge of ``clk`` at which ``req_valid`` and
``req_ready`` are both 1. ``req_valid`` may rise or fall in any cycle, and the
data is sampled only in the cycle of the transfer. ``req_ready`` is a register
output and does not depend on ``req_valid`` in the same cycle.

Accepted requests are numbered from 0 after each core reset, modulo 512. This
sequence number appears in every fetch word, and its low seven bits select the
record's slot. The block accepts request *s* only when every column's record
FIFO has room for it, that is when the records of request *s* - 128 have left
the block on ``rec_data``. A column therefore never holds more than 128
accepted records. When *s* is a multiple of 128, the block also waits until no
fetch word of requests *s* - 512 to *s* - 385 is left inside it, so a number
is never handed out while a word of its previous holder waits at a port. If
nothing else holds it, ``req_ready`` then rises with the fifth rising edge of
``clk`` after the edge at which the last of those words is taken.


Fetch ports
-----------

Each of the eight fetch ports is a valid/ready interface. ``fetch_valid[n]``
stays 1 and ``fetch_data`` stays unchanged until the word is taken.
``fetch_ready[n]`` may change in any cycle, and a port sends one word per cycle
while its ready is 1. A ready held at 0 for any number of cycles loses no
word.

The outcome where fetches meet:

* A block is fetched only on its own port, the low three bits of its block
  number.
* Every (request, quad, slot) of a quad's fetch list leaves exactly once. Two
  quads of one request that need the same block may share one word, with both
  quad bits set, or leave in separate words. Which happens depends on timing
  and is not part of the interface.
* The order of words is free, within a port and across ports. The filter
  matches data to records by sequence number, quad and slot. Each port serves
  the eight tile lanes round-robin, so a fetch that its lane queue offers to the
  port is passed over by at most seven words from other tiles, counted from the
  cycle of the offer. A queue withdraws an offer only while the port's edge
  buffer is full, and the count starts again when the offer is made again.
* Sequence numbers are unique among the fetch words inside the block (see
  Requests). Words that have left the block keep unique numbers as long as the
  filter takes a column's record of request *s* only after every fetch of
  request *s* - 384 has delivered its data. The block takes request *s* only
  after the records of request *s* - 128 have left, and so only after all data
  of request *s* - 512 has arrived.


Record ports
------------

Each column's record port is a valid/ready interface with the same rules as a
fetch port. Column *n* carries the records of quad *n*, one per request, in
request order. The four columns are independent: a column whose ``rec_ready``
is 0 holds back only its own records, and the block stops taking requests when
any column's FIFO is full.


AHB-Lite slave
--------------

The slave decodes ``ahb_haddr[11:0]``. A transfer starts in a cycle in which
``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are 1. IDLE and BUSY get an
OKAY response with no wait state. ERROR is the standard two-cycle response.

==============  ============  =====  ===========================================================
address         name          rw     contents
==============  ============  =====  ===========================================================
0x000 - 0x7FF   table         rw     texture ``t = haddr[10:4]``, word ``haddr[3:2]``
0x800           ``ID``        r      0x54415531, no wait state
0x804           ``STATUS``    r      bit 0 core domain in reset, bit 1 commit pending,
                                     bit 2 handshake guard running (see Resets),
                                     other bits 0
==============  ============  =====  ===========================================================

ERROR is answered, and nothing is written, for:

* ``ahb_hsize`` above 2, or an address not aligned to the size;
* a write to ``ID``, ``STATUS`` or an address from 0x808 up, or a read from
  0x808 up;
* any table transfer while ``STATUS`` bit 0 is 1;
* a write to word 3 that is not a 32-bit write, or whose texture does not have
  all twelve bytes of words 0 to 2 staged (below).

Writes to words 0 to 2 go to a staging register in the slave and finish with no
wait state. The slave keeps the staged texture index and one valid bit per
staged byte. A write to another texture clears all valid bits first. A
transfer answered with ERROR changes nothing, neither the staged bytes and
their valid bits nor the staged texture. A 32-bit
write to word 3 of the staged texture, with all twelve bytes staged, commits the
whole descriptor (words 0 to 3) into a one-deep write buffer and clears the
valid bits. An isolated commit finishes with no wait state. A commit that finds
the buffer still full waits until it empties. At the rated clocks, ``STATUS``
bit 1 clears at most 8 ``hclk`` cycles after an isolated commit's OKAY. The buffer crosses to the core
domain, where the descriptor is written to the table in one core cycle.
Software that changes one field still writes all four words.

A table read crosses to the core domain and back, so it has wait states. A
table read waits at most 19 ``hclk`` cycles at the rated clocks, and a read or
commit behind a commit still in the write buffer at most 27. These bounds allow
one extra cycle in each synchronizer, and they apply outside the guard time
(see Resets). It returns the word as held in the table, on all four byte lanes of
``ahb_hrdata`` whatever the size. A read issued after a
commit (in bus order) returns the committed value, because the read waits for
the write buffer to empty first.

Staged bytes are cleared by ``hresetn``, and when the slave sees the core
domain enter reset.


Descriptor rewrite during use
-----------------------------

Each request reads its descriptor once, in the feeder, and uses all of it. A
commit of texture *t* while requests use *t* gives each request either the old
or the new descriptor, never a mixture. Every request accepted after
``STATUS`` bit 1 has been read as 0, following the commit's OKAY, uses the new
descriptor. Requests accepted before the commit's OKAY use the old descriptor.
Requests accepted between the commit's OKAY and that point may use either.


Resets
------

``rst_n`` alone: ``req_ready``, ``fetch_valid`` and ``rec_valid`` are 0 after
the fifth rising edge of ``clk``, counting the edge that first samples
``rst_n`` low as the first. Requests in flight are lost, among them the fetches
and records already waiting in the ports' edge buffers. ``req_ready`` rises
with the 22nd rising edge of ``clk`` that samples ``rst_n`` high, and the first
request after reset has sequence number 0. The descriptor table keeps its
contents. While the slave sees the core in reset, ``STATUS`` bit 0 is 1 and
table transfers end with ERROR, also one that was waiting when the slave saw
the core enter reset. A commit that was answered OKAY before the reset may or
may not reach the table.

``hresetn`` alone: the slave drops its staged bytes, write buffer and
handshake. Requests and their fetches and records go on unchanged. A commit
that had already reached the core domain is written. The slave's view of the
core is kept through ``hresetn``, so ``STATUS`` bit 0 is right from the first
cycle after ``hresetn`` rises.

After either reset the slave starts no crossing while ``STATUS`` bit 2 is 1,
and then only once the core's acknowledge reads 0. This keeps a late
acknowledge from the core from completing a new transfer. Bit 2 is 1 in the
first 32 ``hclk`` cycles after ``hresetn`` rises, in the 32 ``hclk`` cycles
that begin with the first in which bit 0 reads 0, and while bit 0 is 1 except
in the first cycle in which it reads 1. In the first cycle after ``hresetn``
rises, a read of ``ID`` or ``STATUS`` finishes with no wait state. With the
core out of reset, a staging write then does too, and a table read or commit
waits until the guard has run out.

Scan
----

In shift mode (``scan_en`` = 1, both clocks at 100 MHz) chains 0 to 15 run on
``clk``, four through each tile column (band, lower tile and upper tile), and
chain 16 on ``hclk`` through the AHB-Lite slave. ``scan_en`` is 0 in functional
mode.
