Pavia-TEX interface
===================

Pavia-TEX takes one quad of four pixels a cycle on its west port, turns each
pixel's bilinear footprint into texel addresses, coalesces them into 128-byte
lines and looks the lines up in 16 tag banks. Hits and fills go east to the
data banks, one request a line, beside one texel record a quad. Misses go
north. This note gives what is seen at the ports and registers, fully enough
to build a testbench from. The implementation plan is in the plan document.

Conventions
-----------

- Every port is synchronous to ``clk`` except the register port and the two
  reset pins. A valid/ready transfer happens at a rising edge of ``clk`` at
  which both were 1 just before the edge.
- Byte addresses are 40 bits. A line address is byte address bits 39:7.
- Coordinates are signed 16.8 fixed point, 24 bits: integer part in bits
  23:8, fraction in bits 7:0.
- Bit fields are listed least significant first. Unused bits are driven 0.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 1.06 GHz (0.943 ns)
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous
   * - ``reg_clk``
     - in
     - 1
     - register-port clock, 200 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - register-port reset, active low, asynchronous
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 23
     - scan chains, see below
   * - ``quad_valid``, ``quad_ready``
     - in, out
     - 1
     - quad handshake
   * - ``quad_u``, ``quad_v``
     - in
     - 96
     - pixel p's coordinate in bits ``24p+23:24p``
   * - ``quad_level``
     - in
     - 4
     - requested level of detail
   * - ``quad_desc``
     - in
     - 7
     - descriptor index
   * - ``quad_layer``
     - in
     - 11
     - array layer
   * - ``quad_view``
     - in
     - 2
     - view index, added to the layer
   * - ``quad_tag``
     - in
     - 8
     - quad tag, returned in every request and the texel record
   * - ``quad_mask``
     - in
     - 4
     - active pixels, bit p for pixel p
   * - ``miss_valid``, ``miss_ready``
     - out, in
     - 1
     - miss handshake
   * - ``miss_data``
     - out
     - 48
     - miss, see below
   * - ``fill_valid``, ``fill_ready``
     - in, out
     - 1
     - fill-return handshake
   * - ``fill_bank``, ``fill_entry``
     - in
     - 4, 5
     - bank and miss entry of a returned line
   * - ``bank_valid``
     - out
     - 16
     - one data-bank request for bank b in this cycle
   * - ``bank_data``
     - out
     - 16 x 42
     - bank b's request in bits ``42b+41:42b``
   * - ``bank_credit``
     - in
     - 16
     - one credit returned to bank b in this cycle
   * - ``texel_valid``
     - out
     - 1
     - one texel record in this cycle
   * - ``texel_data``
     - out
     - 261
     - texel record, see below
   * - ``texel_credit``
     - in
     - 1
     - one texel-record credit returned in this cycle
   * - ``reg_req``, ``reg_ack``
     - in, out
     - 1
     - register four-phase handshake
   * - ``reg_write``
     - in
     - 1
     - 1 for a write
   * - ``reg_addr``
     - in
     - 16
     - byte address of a 32-bit register
   * - ``reg_wdata``, ``reg_rdata``
     - in, out
     - 32
     - write and read data

Quad port
---------

A quad is accepted at an edge with ``quad_valid`` and ``quad_ready`` both 1.
``quad_ready`` is a register output and never depends combinationally on
``quad_valid``. The source holds its fields while ``quad_valid`` is 1 and
``quad_ready`` is 0. ``quad_tag`` is free for the source to choose. The
filter behind the east port keeps records by tag, so the source must not
reuse a tag while the quad that carries it is still unfinished at the filter.

``quad_ready`` is 0 in reset, while ``CTRL.enable`` is 0, and while a
register write drains the pipeline. It is also 0 while the pipeline is
stalled by busy banks or missing credits.

Requests and records
--------------------

Every accepted quad produces exactly one texel record and one data-bank
request for each distinct line that its active texels touch (1 to 16). A
null quad produces one record and one null request. A quad is null when its
descriptor is not valid, when its layer-table entry has no resident level at
or coarser than the requested one, or when ``quad_mask`` is 0.

Each request carries the quad tag and a line number from 0 to N-1, where N is
the quad's line count. Lines are numbered in the order in which the quad's
texels first touch them, texel order as below. A null request goes to bank
``quad_tag[3:0]``. Requests of one quad can leave
on different banks in any order and interleave with other quads' requests.

Data-bank requests
~~~~~~~~~~~~~~~~~~

``bank_valid[b]`` is a one-cycle pulse. There is no ready: bank b sends a
request only while it holds a credit. Each bank starts with 12 credits after
reset. The data bank processes each bank's requests in arrival order and
returns one credit on ``bank_credit[b]`` for each request, in the same order,
after it has processed that request. For a fill request the credit means
that the fill data is written into the way. A credit never waits for another
request's line.

.. list-table:: ``bank_data`` fields of one bank
   :header-rows: 1

   * - bits
     - field
     - hit
     - fill
     - null
   * - 0
     - null
     - 0
     - 0
     - 1
   * - 1
     - fill
     - 0
     - 1
     - 0
   * - 7:2
     - set
     - set of the line
     - set of the line
     - 0
   * - 8
     - way
     - way that holds the line
     - way to write
     - 0
   * - 13:9
     - entry
     - 0
     - miss entry whose data is written
     - 0
   * - 21:14
     - quad tag
     - quad's tag
     - 0
     - quad's tag
   * - 25:22
     - line number
     - within the quad
     - 0
     - 0
   * - 41:26
     - texel mask
     - bit t set for each texel t of the quad in this line
     - 0
     - 0

A hit tells the data bank to read the line held in ``(set, way)`` for the
quad. A fill tells it to write the data that the memory returned for
``(bank, entry)`` into ``(set, way)``. Within one bank:

- a fill request leaves after every request that read the line that the way
  held before it,
- a request that needs a filled line leaves after that line's fill request,
- requests that missed on a line leave in the order in which they were looked
  up.

Across banks the order is free.

Texel record
~~~~~~~~~~~~

``texel_valid`` is a one-cycle pulse, sent only while the block holds a
texel-record credit. There are 12 after reset. The filter returns one on
``texel_credit`` for each record, within a bounded time that does not depend
on any request's line. The filter stores records by ``quad_tag`` and accepts
lines in any order.

.. list-table:: ``texel_data`` fields
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - quad tag
   * - 8
     - null quad
   * - 12:9
     - active pixels, ``quad_mask``
   * - 15:13
     - log2 of the texel size in bytes (0 to 4); 0 for a null quad
   * - 20:16
     - line count N (1 to 16); 1 for a null quad
   * - 21+11t+6:21+11t
     - texel t: byte offset of the texel in its line
   * - 21+11t+10:21+11t+7
     - texel t: line number of its line
   * - 197+16p+7:197+16p
     - pixel p: u fraction
   * - 197+16p+15:197+16p+8
     - pixel p: v fraction

Texel t = 4p + k belongs to pixel p, with k = 0 for (u0, v0), 1 for
(u1, v0), 2 for (u0, v1) and 3 for (u1, v1). Fields of inactive pixels, and
every texel and fraction field of a null quad, are 0.

Misses and fills
----------------

.. list-table:: ``miss_data`` fields
   :header-rows: 1

   * - bits
     - field
   * - 32:0
     - line address
   * - 36:33
     - bank
   * - 41:37
     - miss entry
   * - 47:42
     - 0

A miss is a valid/ready transfer. ``miss_valid`` and ``miss_data`` come from
registers and hold until ``miss_ready``. The memory system answers each miss
once with a fill-return transfer that names the miss's bank and entry, at any
later time, and writes the line's data where the data bank can find it by
``(bank, entry)``. It returns no fill for an entry that has no miss
outstanding. The block holds ``fill_ready`` at 1 except in reset, because
each entry's fill has a place reserved in its bank. Misses leave in any order.

A miss entry is reused only after its fill request's credit has returned and
every request waiting for its line has left. So data that the memory system
returns for a reused entry can never reach a way through an older fill
request still queued in the data bank.

Scan
----

.. list-table::
   :header-rows: 1

   * - bits of ``scan_in`` and ``scan_out``
     - chains
   * - 3:0
     - ``u_desc``
   * - 7:4, 11:8, 15:12, 19:16
     - ``u_slice0`` to ``u_slice3``
   * - 21:20
     - top, ``clk`` domain
   * - 22
     - top, ``reg_clk`` domain

Chains shift on the rising edge with ``scan_en`` at 1. The ASAP7 scan flop
has only an inverted output, so a chain may invert. ``scan_out`` is 0 in the
RTL, where the chains are not yet stitched.

Register port
-------------

Handshake
~~~~~~~~~

The master sets ``reg_write``, ``reg_addr`` and ``reg_wdata``, then raises
``reg_req``, and holds all of them until ``reg_ack`` rises. The block then
holds ``reg_rdata`` until ``reg_ack`` falls. The master lowers ``reg_req``
after it has seen ``reg_ack`` at 1, and starts the next access only after it
has seen ``reg_ack`` at 0. Every register access is applied exactly once, in
the order of the handshakes. ``reg_ack`` rises only after the access has been
applied in the core. ``reg_rdata`` changes only at the ``reg_clk`` edge before
the one that raises ``reg_ack``, so the master can take it as soon as it sees
``reg_ack`` at 1.

Registers
~~~~~~~~~

Addresses are byte addresses of 32-bit registers. Reads of unlisted
addresses and of write-only registers return 0. Writes to unlisted addresses
and to read-only registers are acknowledged and ignored.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - meaning
   * - 0x0000
     - ``ID``
     - RO
     - 0x5054010C
     - bits 31:8 are 0x505401, bits 7:0 give the miss entries a bank
   * - 0x0004
     - ``CTRL``
     - RW, drains
     - 0x3
     - bit 0 ``enable`` opens the quad port, bit 1 ``count_enable`` lets the
       counters count
   * - 0x0008
     - ``STATUS``
     - RO
     - 0
     - bit 0 is 1 when the pipeline, every bank and every miss entry are
       empty
   * - 0x000C
     - ``INVALIDATE``
     - WO, drains
     -
     - any write clears the valid bit of every line in every bank
   * - 0x0010
     - ``COUNT_CLEAR``
     - WO
     -
     - any write sets every counter to 0
   * - 0x0020 + 4k
     - ``DESC_WORD[k]``
     - WO
     -
     - staging word k (0 to 7) of a descriptor, descriptor bits 32k+31:32k
   * - 0x0040
     - ``DESC_COMMIT``
     - WO, drains
     -
     - writes the staged descriptor to index bits 6:0 and sets its valid
       bit to bit 8
   * - 0x0044
     - ``LAYER_LO``
     - WO
     -
     - staging bits 31:0 of a layer-table entry
   * - 0x0048
     - ``LAYER_HI``
     - WO
     -
     - staging bits 63:32 of a layer-table entry
   * - 0x004C
     - ``LAYER_COMMIT``
     - WO, drains
     -
     - writes the staged entry to index bits 8:0
   * - 0x0100
     - ``COUNT_QUADS``
     - RO
     - 0
     - quads accepted
   * - 0x0104
     - ``COUNT_LINES``
     - RO
     - 0
     - requests sent from the line registers to the banks, null requests
       included
   * - 0x0108
     - ``COUNT_HITS``
     - RO
     - 0
     - bank lookups that found their line valid
   * - 0x010C
     - ``COUNT_MISSES``
     - RO
     - 0
     - bank lookups that allocated a miss entry
   * - 0x0140 + 4b
     - ``COUNT_STALL[b]``
     - RO
     - 0
     - cycles in which a line waited for bank b while bank b was not ready

Counters are 32 bits, count only while ``count_enable`` is 1, and stop at
0xFFFFFFFF. Staging registers and counters are not changed by a drain.
Descriptor valid bits are 0 after ``rst_n``. Descriptor and layer-table
contents and the staging registers are not reset, so software writes every
staging word of a descriptor or entry after a core reset before it commits
one.

Drain
~~~~~

A write marked "drains" is applied only when the block is empty. The core
first closes the quad port. It then waits until the pipeline, the line
registers, every bank's pipeline, skid buffer and output, every miss entry
and every wait buffer are empty. It applies the write, reopens the quad port
if ``CTRL.enable`` is 1, and acknowledges. Quads accepted before the write's
handshake began see the old state. Quads accepted after ``reg_ack`` rises see
the new state. A drain lasts as long as the slowest outstanding fill and its
credit. Writes that do not drain, and reads, are applied without waiting.

Descriptor
~~~~~~~~~~

.. list-table:: descriptor fields (256 bits)
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - width of level 0 in texels
   * - 31:16
     - height of level 0 in texels
   * - 35:32
     - level count (1 to 12; larger values count as 12)
   * - 38:36
     - log2 of the texel size in bytes (0 to 4)
   * - 40:39
     - wrap mode in u: 0 wrap, 1 clamp, 2 mirror, 3 clamp
   * - 42:41
     - wrap mode in v, coded alike
   * - 45:43
     - log2 of the block height in GOBs (0 to 5)
   * - 57:46
     - layer count (1 to 2048; 0 counts as 1, larger values are used as
       written)
   * - 72:64
     - layer-table base
   * - 80+16(k-1)+15:80+16(k-1)
     - offset of level k (1 to 11) from the layer base, in 512-byte units

Other bits are ignored. A descriptor is valid when its valid bit is 1 and
its level count, width and height are not 0. Texel sizes above 16 bytes and
block heights above 32 GOBs are not supported; for them the block computes
the formulas below as written.

.. list-table:: layer-table entry (64 bits)
   :header-rows: 1

   * - bits
     - field
   * - 30:0
     - layer base, byte address bits 39:9
   * - 42:31
     - resident levels, bit k for level k

Texel addresses
---------------

For each quad the block computes, with D its descriptor:

1. Layer: ``layer = min(quad_layer + quad_view, layer_count - 1)``; table
   index ``(D.table_base + layer) mod 512``; entry E.
2. Level: ``L = min(quad_level, level_count - 1)``. The final level F is the
   smallest ``k >= L`` with ``k < level_count`` and bit k of E's resident
   levels set. If there is none the quad is null.
3. Size of level F: ``w = max(1, width >> F)``, ``h = max(1, height >> F)``.
4. For each active pixel, coordinates at level F: ``u' = u >>> (F - L)``,
   ``v' = v >>> (F - L)`` (arithmetic shift of the 24-bit value).
5. Footprint: ``s = u' - 128``; ``u0 = s >>> 8`` (17-bit signed),
   ``u1 = u0 + 1``, u fraction ``s & 255``; the same for v.
6. Texel columns x0, x1 from u0, u1 by the u wrap mode, rows y0, y1 from v0,
   v1 by the v mode, with n the level's width or height:

   - wrap: ``x = u mod n`` (the remainder in 0 to n-1),
   - clamp: ``x = min(max(u, 0), n - 1)``,
   - mirror: ``m = u mod 2n``; ``x = m`` if ``m < n``, else ``2n - 1 - m``.

7. Address of texel (x, y), with ``ts`` the log2 texel size and ``bh`` the
   log2 block height:

   - ``xb = x << ts``, ``gob_x = xb >> 6``, ``gob_y = y >> 3``
   - ``gobs_per_row = ((w << ts) + 63) >> 6``
   - ``block_y = gob_y >> bh``, ``gob_in_block = gob_y mod 2^bh``
   - ``within = ((xb>>5)&1)*256 + ((y>>1)&3)*64 + ((xb>>4)&1)*32 + (y&1)*16 + (xb&15)``
   - ``offset = (block_y * gobs_per_row + gob_x) * (512 << bh) + gob_in_block * 512 + within``
   - ``level_base = (E.base << 9) + (F == 0 ? 0 : D.offset[F] << 9)``
   - ``address = (level_base + offset) mod 2^40``

   The line address is ``address >> 7`` and the byte offset ``address & 127``.

8. Bank, set and tag of line address A (33 bits, byte address bits 39:7):
   ``bank = A[3:0] ^ A[7:4]`` (byte bits 10:7 XOR 14:11), ``set = A[9:4]``
   (byte bits 16:11), ``tag = A[32:10]`` (byte bits 39:17).

Tag banks
---------

Bank b holds 64 sets of 2 ways and the lines whose bank number is b. Every
line that a quad touches is looked up once:

- valid in a way: a hit. The request leaves as a hit on that way.
- not valid but pending in a way (its miss is outstanding): a secondary
  miss. The request waits until the fill request of that line has left, then
  leaves as a hit.
- absent: a primary miss. The bank takes a free miss entry, replaces the
  least recently used way that is not pending, sends a miss and lets the
  request wait as above.

A pending way is not replaced. A way stays pending until its entry is
retired, when its fill request's credit has returned and its last waiter
has left. When both ways of the set are pending, or no miss entry or
wait-buffer place is free, the lookup waits until a fill and its waiters
free one. Replacement is least recently used among the two ways,
where a hit or an allocation makes its way the most recently used. The
choice does not change what the data bank sees beyond the way number, so a
testbench checks the ways through the data-bank model and not by prediction.

Each bank has 12 miss entries and a wait buffer of 24 places. When a fill
returns, the bank sends the fill request and then the requests that waited
for that line, oldest first. ``INVALIDATE`` clears every valid bit; it is
applied only when no miss is outstanding.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two lines of one quad in one bank
     - the lower line number enters its bank first, the other in a later
       cycle
   * - more than eight lines in a quad
     - lines 0 to 7 enter their banks first, lines 8 to 15 once all of 0 to
       7 have entered theirs
   * - a secondary miss in the cycle in which its line's fill request leaves
     - the request waits and leaves after that fill request; no request is
       lost or sent twice
   * - a lookup of a line that is filled but still has waiters
     - a hit; it may leave before those waiters, and after the fill request
   * - a tag write and a tag read of one set in one cycle
     - the read sees the written tags
   * - a credit returned in the cycle in which one is spent
     - both count; no credit is lost
   * - a register write to a descriptor or layer-table entry that a quad in
       flight reads
     - the write drains first, so the quad reads the old descriptor and the
       old entry
   * - an invalidate or mode write with misses outstanding
     - applied after the last of them has been filled, its waiters have left
       and its fill credit has returned
   * - two fills to one bank in one cycle
     - impossible; the fill port carries one a cycle
   * - a new miss for an entry whose old fill still waits in the data bank
     - impossible; the entry is not free until that fill's credit returns

At the east port each bank's rules above give the order.

Resets
------

``rst_n`` is the core reset of the whole texture unit. The quad source, the
data banks and the memory system are reset by it too, so everything in
flight on either side is discarded together. Let R1 be the first rising
edge of ``clk`` at which ``rst_n`` is low, and R1' the first at which it is
high again.

- From the output of edge R3 until the output of edge R3', ``quad_ready``,
  ``fill_ready``, ``miss_valid``, ``bank_valid`` and ``texel_valid`` are 0.
  Transfers at edges R1 to R3 are discarded.
- After edge R3' every port works as after power-up: credits are 12 a bank
  and 12 for texel records, the banks hold no valid line, descriptors are not
  valid and the registers have their reset values. The first quad can be
  accepted at edge R4'.
- A register access waiting in the core when ``rst_n`` asserts is applied
  after the core leaves reset, then acknowledged once. An access that the
  core had already begun is applied again. Every access is idempotent, so
  this changes no outcome. An access whose ``reg_ack`` has risen before
  ``rst_n`` asserts is not applied again.
- ``rst_n`` must stay low for at least 16 ``clk`` periods plus 4
  ``reg_clk`` periods (35.088 ns).

``reg_rst_n`` resets the register-port front end only, and with it the
port's master, which holds ``reg_req`` at 0 throughout and starts a new
access only after release. An access that the core had taken before the
reset completes in the core, but is not acknowledged. After release the
front end takes no new ``reg_req`` until the core has finished it. Every
access is then applied exactly once, with its own data, and acknowledged
once. ``reg_ack`` is 0 at most three ``reg_clk`` edges after ``reg_rst_n``
falls. ``reg_rst_n`` must stay low for at least 8
``reg_clk`` periods plus 4 ``clk`` periods (43.772 ns).

Performance
-----------

- One quad a cycle when its lines, at most eight, fall in distinct ready
  banks and credits are available. A quad of more than eight lines takes
  three cycles.
- At least 0.75 quads a cycle on the sustained two-view workload below.
- A hit quad without bank conflicts sends its first data-bank request at
  most 14 cycles after the edge that accepted it.
- A credit returned to a bank that has a request waiting only for it is
  spent by a request that leaves at most 4 cycles later.

The sustained two-view workload is the bench's run ``workload``:

.. list-table::
   :header-rows: 1

   * - parameter
     - value
   * - texture
     - 512 x 512 texels at level 0, 10 levels, all resident; 4-byte texels,
       blocks of 4 GOBs, wrap in u and v (no coordinate of the run reaches
       an edge); descriptor 0, 16 layers, layer-table base 32
   * - layers
     - view 0 reads layer 4 and view 1 layer 5 (``quad_layer`` 4,
       ``quad_view`` 0 and 1), whose entries hold bases 0x010000 and
       0x020000, byte addresses 32 MiB and 64 MiB. The bases differ by a
       multiple of 128 KiB, so the lines of the two views at one texel
       position fall in one set of one bank.
   * - quads
     - 32 x 24 quad positions (64 x 48 pixels) in 8 x 8-quad tiles, tiles in
       row order, quads in row order inside a tile; at each position
       the quad of view 0, then that of view 1; level 0, all four pixels
       active, offered every cycle
   * - coordinates
     - pixel (x, y) samples u = 1.25 (x + 0.5) + 0.07 (y + 0.5) + 9.3 + s +
       2.25 v, v = 1.25 (y + 0.5) + 5.6 + s / 2 in texels of level 0, with
       v the view and s the frame's scroll: 1.25 texels a pixel, 2.25
       texels of disparity between the views
   * - frames
     - one frame at s = 0 to warm up, finished before the window opens; two
       measured frames at s = 14 and s = 28
   * - memory
     - ``miss_ready`` at 1; each fill returns 200 cycles after its miss,
       oldest first; every data-bank and texel-record credit returns 8
       cycles after its request or record
   * - figure
     - quads accepted in the two measured frames (3,072) over the cycles
       from the first acceptance to the last, both included

On the RTL of commit f2f95a6 the block gives 0.805 quads a cycle (3,817
cycles) on this workload. The figure depends on the layout in memory,
because bank and set use byte address bits 16:7 only (section Texel
addresses, step 8): lines whose addresses differ by a multiple of 128 KiB
meet in one set of one bank, which has two ways. With the workload's layer
bases each line of view 1 meets the line of view 0 at the same texel. With
8-byte texels a row of blocks of this texture is 128 KiB too, so
neighbouring rows of blocks meet as well. The block's figures for single
changes to the workload (``make workload-variants``, on the RTL of commit
f2f95a6):

.. list-table::
   :header-rows: 1

   * - change
     - quads a cycle
   * - none
     - 0.805
   * - layer 5 right after layer 4's level chain (1,406,976 bytes on, not
       a multiple of 128 KiB)
     - 0.927
   * - layer 5's base 512 bytes further
     - 0.911
   * - blocks of one GOB
     - 0.825
   * - 8-byte texels
     - 0.386
   * - 8-byte texels, layer 5's base 512 bytes further
     - 0.486
   * - 8-byte texels, layer 5 right after layer 4's level chain (2,805,760
       bytes on)
     - 0.981
   * - the first frame measured, from empty banks
     - 0.404
   * - the first frame measured, layer 5's base 512 bytes further
     - 0.528
   * - the first frame measured, fills after 20 cycles
     - 0.731

The rate of 0.75 is promised for this workload alone. The rows under 0.75,
8-byte texels with these layer bases and every cold start, are not covered.
