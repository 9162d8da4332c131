=========================
Gironde-SMU interface
=========================

Gironde-SMU is the shadow-map unit of one shader cluster. Its depth pass takes 2x2 quads from
the rasterizer, tests them against a 32x32 tile of D16 depths and streams every finished tile to
the memory fabric. Its compare sampler takes shadow lookups from the texture pipe, compares four
texels of the shadow map against the lookup's reference and returns the bilinear visibility. The
two paths share only the registers, the core clock and the core reset.

This document is what the testbench and the reference model are written from. Everything here is
seen at the block's ports. Where it says that an order is free, the testbench must accept every
outcome that the text allows. It describes release 1.4, which adds the ALWAYS depth function to
release 1.1 and reads version 2 in ``id``. Release 1.1 added the GREATER and GEQUAL depth
functions to release 1.0, and releases 1.2 and 1.3 have release 1.1's function. Release 1.5
has release 1.1's function too, and release 1.6 has release 1.5's function with a cache of
twice the size (see `Large cache (release 1.6)`_). Nothing else differs between these releases.

``L`` stands for the parameter ``LANES`` (legal 1 to 3; this block is built with 3). Vectors over lanes are
packed with lane 0 in the low bits, so lane ``n`` of ``tex_req_u`` is ``tex_req_u[20n+19:20n]``.


Ports
=====

Every port is registered at the boundary. Inputs are captured by a flop near the pin and
outputs are driven straight from flops, so no output depends on an input in the same cycle.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 14 6 6 10 64

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - 
     - Core clock, 1.0 GHz. Every port except the register port is timed by it.
   * - ``core_rst_n``
     - in
     - 1
     - ``core_clk``
     - Core reset, active low, synchronous.
   * - ``cfg_clk``
     - in
     - 1
     - 
     - Configuration clock, 250 MHz, asynchronous to ``core_clk``.
   * - ``cfg_rst_n``
     - in
     - 1
     - ``cfg_clk``
     - Configuration reset, active low, synchronous.
   * - ``scan_en``
     - in
     - 1
     - both
     - Scan shift enable. It must be 0 in functional operation.
   * - ``scan_in``
     - in
     - 9
     - see meaning
     - Scan chain inputs. Chains 0 to 7 are on ``core_clk`` and chain 8 is on ``cfg_clk``.
   * - ``scan_out``
     - out
     - 9
     - see meaning
     - Scan chain outputs, numbered as ``scan_in``. They carry no meaning while ``scan_en`` is 0.

Rasterizer link
---------------

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 10 62

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``rast_valid``
     - in
     - 1
     - ``core_clk``
     - A quad is offered.
   * - ``rast_ready``
     - out
     - 1
     - ``core_clk``
     - The block takes the quad at this edge.
   * - ``rast_qx``
     - in
     - 4
     - ``core_clk``
     - Quad column in the tile, 0 to 15.
   * - ``rast_qy``
     - in
     - 4
     - ``core_clk``
     - Quad row in the tile, 0 to 15.
   * - ``rast_mask``
     - in
     - 4
     - ``core_clk``
     - Coverage, bit ``k`` for lane ``k``.
   * - ``rast_depth``
     - in
     - 128
     - ``core_clk``
     - Four FP32 depths, lane ``k`` in bits ``[32k+31:32k]``.
   * - ``rast_last``
     - in
     - 1
     - ``core_clk``
     - This quad is the last of its tile.
   * - ``rast_tile``
     - in
     - 14
     - ``core_clk``
     - Tile number ``{tile_row[6:0], tile_col[6:0]}`` in the shadow map. It is read only on
       a beat with ``rast_last`` set.

Resolve link
------------

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 10 62

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``rsv_valid``
     - out
     - 1
     - ``core_clk``
     - A resolve beat is offered.
   * - ``rsv_ready``
     - in
     - 1
     - ``core_clk``
     - The fabric takes the beat at this edge.
   * - ``rsv_addr``
     - out
     - 32
     - ``core_clk``
     - Byte address of the beat, 16-byte aligned.
   * - ``rsv_data``
     - out
     - 128
     - ``core_clk``
     - Eight D16 texels of one block row.
   * - ``rsv_last``
     - out
     - 1
     - ``core_clk``
     - The beat is the 128th and last of its tile.

Lookup requests and results
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 10 62

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``tex_req_valid``
     - in
     - L
     - ``core_clk``
     - A lookup is offered on the lane.
   * - ``tex_req_ready``
     - out
     - L
     - ``core_clk``
     - The lane takes the lookup at this edge.
   * - ``tex_req_u``
     - in
     - 20L
     - ``core_clk``
     - Horizontal coordinate in texels, unsigned 12.8 fixed point.
   * - ``tex_req_v``
     - in
     - 20L
     - ``core_clk``
     - Vertical coordinate in texels, unsigned 12.8 fixed point.
   * - ``tex_req_ref``
     - in
     - 32L
     - ``core_clk``
     - Reference depth, FP32.
   * - ``tex_req_tag``
     - in
     - 8L
     - ``core_clk``
     - Tag, returned with the result.
   * - ``tex_rsp_valid``
     - out
     - L
     - ``core_clk``
     - A result is returned on the lane (one cycle per result, no ready).
   * - ``tex_rsp_vis``
     - out
     - 17L
     - ``core_clk``
     - Visibility, unsigned 1.16, 0 to 65536.
   * - ``tex_rsp_tag``
     - out
     - 8L
     - ``core_clk``
     - Tag of the lookup.

Cache fill link
---------------

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 10 62

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``fill_req_valid``
     - out
     - 1
     - ``core_clk``
     - A fill request is offered.
   * - ``fill_req_ready``
     - in
     - 1
     - ``core_clk``
     - The fabric takes the request at this edge.
   * - ``fill_req_addr``
     - out
     - 32
     - ``core_clk``
     - Byte address of the 128-byte block, 16-byte aligned.
   * - ``fill_rsp_valid``
     - in
     - 1
     - ``core_clk``
     - A fill beat is delivered (no ready).
   * - ``fill_rsp_data``
     - in
     - 128
     - ``core_clk``
     - Eight D16 texels of one block row.

Register port
-------------

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 10 62

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``reg_req``
     - in
     - 1
     - ``cfg_clk``
     - An access is requested.
   * - ``reg_write``
     - in
     - 1
     - ``cfg_clk``
     - 1 for a write, 0 for a read.
   * - ``reg_addr``
     - in
     - 6
     - ``cfg_clk``
     - Register address, a word index.
   * - ``reg_wdata``
     - in
     - 32
     - ``cfg_clk``
     - Write data.
   * - ``reg_ack``
     - out
     - 1
     - ``cfg_clk``
     - One-cycle pulse that completes the access.
   * - ``reg_rdata``
     - out
     - 32
     - ``cfg_clk``
     - Read data, valid in the ``reg_ack`` cycle of a read and 0 in that of a write. At other
       times its value is not defined.


Registers
=========

The registers sit in the core domain and are reached through the register port. Addresses 8 to
63 read 0, and writes to them are ignored but acknowledged. Every register returns to its reset
value on ``core_rst_n``. ``cfg_rst_n`` leaves them alone.

.. list-table::
   :header-rows: 1
   :widths: 6 14 10 10 14 46

   * - Addr
     - Name
     - Bits
     - Access
     - Reset
     - Contents
   * - 0
     - ``id``
     - 31:0
     - RO
     - ``0x534D552L``
     - ``[31:8]`` 0x534D55 ("SMU"), ``[7:4]`` version 2, ``[3:0]`` LANES. At LANES = 3 it reads
       0x534D5523. Releases 1.0 to 1.3 read version 1 (0x534D5513 at LANES = 3).
   * - 1
     - ``control``
     - 11:0
     - RW
     - ``0x00000830``
     - ``[2:0]`` depth function, ``[6:4]`` compare function, ``[11:8]`` resolve share. Other bits
       read 0, so a read returns the last value written ANDed with 0xF77.
   * - 2
     - ``clear_depth``
     - 15:0
     - RW
     - ``0x0000FFFF``
     - D16 value that a new tile starts from.
   * - 3
     - ``bias``
     - 15:0
     - RW
     - 0
     - Signed bias added to the lookup reference.
   * - 4
     - ``resolve_base``
     - 31:4
     - RW
     - 0
     - Byte address of the shadow map for the resolve. Bits ``[3:0]`` read 0.
   * - 5
     - ``smap_base``
     - 31:4
     - RW
     - 0
     - Byte address of the shadow map for cache fills. Bits ``[3:0]`` read 0. A write also
       invalidates the cache.
   * - 6
     - ``cache_control``
     - 0
     - WO
     - 
     - Writing 1 to ``[0]`` invalidates the cache. Writing 0 does nothing. Reads 0.
   * - 7
     - ``status``
     - 4:0
     - RO, ``[4]`` W1C
     - 0
     - Busy flags and the stray-beat flag, below.

.. list-table:: Fields of ``control`` and ``status``
   :header-rows: 1
   :widths: 16 10 74

   * - Register
     - Bits
     - Meaning
   * - ``control``
     - 2:0
     - Depth function, codes in the table under `Depth functions`_. Reset 0 (LESS). Bit 1 is
       new in release 1.1 and bit 2 in release 1.4. In earlier releases each is reserved,
       reads 0 and ignores writes.
   * - ``control``
     - 6:4
     - Compare function, codes in the table under `Compare functions`_. Reset 3 (LEQUAL).
   * - ``control``
     - 11:8
     - Resolve share ``N``. While a tile waits to be resolved, the resolve is given at least
       one read cycle in every ``N``. 0 acts as 1. Reset 8.
   * - ``status``
     - 0
     - Slot 0 busy: a tile is open in slot 0, or it is closed and the resolve has not yet read
       its last word.
   * - ``status``
     - 1
     - Slot 1 busy, likewise for slot 1.
   * - ``status``
     - 2
     - Resolve active: a closed tile is waiting or its beats are still being sent.
   * - ``status``
     - 3
     - Fill outstanding: from the cycle a fill request is offered until its eighth beat arrives.
   * - ``status``
     - 4
     - Stray fill beat, sticky. Set when a fill beat arrives with no fill outstanding. Writing
       1 to it clears it. If a stray beat arrives in the cycle of the clearing write, the bit
       stays set.


Handshakes
==========

Valid and ready
---------------

The rasterizer, lookup, resolve and fill request links transfer at a rising edge of ``core_clk``
at which valid and ready are both 1. The sender holds valid and the payload stable until that
edge. A ready may fall while valid is high, and the sender then waits. Both ready outputs of the
block (``rast_ready``, ``tex_req_ready``) may be high with no valid, and the block never waits
for a valid before raising ready.

On the resolve and fill request links the block is the sender. It holds ``rsv_valid`` or
``fill_req_valid`` and the payload until the fabric's ready at an edge, and a beat is sent
exactly once whatever pattern ``rsv_ready`` or ``fill_req_ready`` follows. The one case in which
the block withdraws a valid is a core reset (see `Resets`_).

Results and fill beats
----------------------

``tex_rsp_valid`` and ``fill_rsp_valid`` have no ready. The texture pipe reserves a result slot
for every lookup it issues, so it must take a result in any cycle. The block returns exactly one
result for every accepted lookup, on the lane that accepted it and in acceptance order within
that lane. Across lanes the order is free, and the tag identifies the lookup.

Between results a lane's ``tex_rsp_vis`` and ``tex_rsp_tag`` do not change, except at a core
reset. A result shown in the cycle before a core reset's first edge counts as shown here,
although no transfer takes place at that edge.

.. list-table:: ``tex_rsp_vis`` and ``tex_rsp_tag`` of one lane
   :header-rows: 1
   :widths: 40 60

   * - Cycle
     - Value
   * - ``tex_rsp_valid`` is 1
     - The result.
   * - ``tex_rsp_valid`` is 0, no core reset since the lane's last result
     - The last result's visibility and tag.
   * - From the first edge at which ``core_rst_n`` is low until the lane's next result
     - Either the values that the lane showed when the reset came, or those of the lane's oldest
       lookup that had not shown its result when the reset came. The lane shows one of the two
       from that first edge on and holds it.
   * - From power-up until the lane's first result, and after a core reset that comes before it
     - Not defined.

The second choice after a core reset is a result that was about to be shown when the reset
came. It is never shown with ``tex_rsp_valid`` at 1, and only its values reach the two outputs.

The fabric sends exactly eight beats for every accepted fill request, block rows 0 to 7 in
order. Any number of idle cycles may come between the request's transfer edge and the first
beat, and between beats. No beat comes at or before the edge at which its request is accepted.
The block offers a new request only after the eighth beat of the last one, so at most one fill
is outstanding.

Register request and acknowledge
--------------------------------

The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` and holds all
four stable until it sees ``reg_ack`` at a ``cfg_clk`` edge. In the cycle after the acknowledge
it either lowers ``reg_req`` or presents the next access, which it again holds until its own
acknowledge. Accesses are performed in the order they are requested.

Inside, the request crosses to ``core_clk`` as a level through a two-flop synchronizer, the core
performs the access and raises an acknowledge level, and that level comes back the same way.
The block takes a new request only once the acknowledge level of the previous one has fallen,
so back-to-back accesses take about 7 ``cfg_clk`` cycles. With both domains out of reset, a
request is acknowledged within 32 ``cfg_clk`` cycles of being raised, and the testbench may
count a longer wait as a failure.

.. list-table:: Example: a read of ``id`` at LANES = 3
   :header-rows: 1
   :widths: 18 12 14 14 12 30

   * - ``cfg_clk`` edge
     - ``reg_req``
     - ``reg_write``
     - ``reg_addr``
     - ``reg_ack``
     - ``reg_rdata``
   * - 0
     - 1
     - 0
     - 0
     - 0
     - not defined
   * - 1 to 4
     - 1
     - 0
     - 0
     - 0
     - not defined
   * - 5
     - 1
     - 0
     - 0
     - 1
     - 0x534D5523
   * - 6
     - 0
     - 
     - 
     - 0
     - not defined

The edge numbers are only an example. The order of the events is what counts.


D16 conversion
==============

Lane depths and lookup references are converted from FP32 to D16 UNORM in the same way:

* a NaN gives 0,
* a value at or below zero gives 0 (negative zero, negative denormals and minus infinity
  included),
* a value at or above 1.0 gives 65535 (plus infinity included),
* any other value ``d`` gives ``d * 65535``, computed exactly and rounded to the nearest
  integer, with ties to even.

Positive denormals fall in the last case and give 0. The only exact tie is ``d = 0.5``, whose
product 32767.5 rounds to the even 32768. Because an FP32 value is a binary fraction and 65535
is odd, ``2d * 65535`` is an odd integer in (0, 131070) only for ``2d = 1``.

.. list-table:: Conversion examples
   :header-rows: 1
   :widths: 16 26 24 14 20

   * - FP32 bits
     - Value
     - ``d * 65535``
     - D16
     - Case
   * - 0x3F000000
     - 0.5
     - 32767.5
     - 32768 (0x8000)
     - the one tie, to even
   * - 0x3F000001
     - 0.50000006
     - 32767.5039
     - 32768
     - just above the tie
   * - 0x3EFFFFFF
     - 0.49999997
     - 32767.4980
     - 32767
     - just below the tie
   * - 0x3DCCCCCD
     - 0.1
     - 6553.50010
     - 6554
     - just above a boundary
   * - 0x3F333333
     - 0.7
     - 45874.4992
     - 45874
     - just below a boundary
   * - 0x37000081
     - 7.6295e-6
     - 0.50000006
     - 1
     - just above the first boundary
   * - 0x37000000
     - 2^-17
     - 0.49999237
     - 0
     - 
   * - 0x37800000
     - 2^-16
     - 0.99998474
     - 1
     - 
   * - 0x3E800000
     - 0.25
     - 16383.75
     - 16384
     - 
   * - 0x3F400000
     - 0.75
     - 49151.25
     - 49151
     - 
   * - 0x3F7FFFFF
     - 1 - 2^-24
     - 65534.9961
     - 65535
     - 
   * - 0x3F800000
     - 1.0
     - 
     - 65535 (0xFFFF)
     - clamp
   * - 0x3F800001
     - 1.0000001
     - 
     - 65535
     - clamp
   * - 0x40000000
     - 2.0
     - 
     - 65535
     - clamp
   * - 0x7F800000
     - +infinity
     - 
     - 65535
     - clamp
   * - 0x7FC00000
     - NaN
     - 
     - 0
     - NaN
   * - 0xFFC00001
     - NaN, sign set
     - 
     - 0
     - NaN
   * - 0x00000000
     - +0
     - 
     - 0
     - 
   * - 0x80000000
     - -0
     - 
     - 0
     - clamp
   * - 0x00000001
     - smallest denormal
     - 9.2e-41
     - 0
     - 
   * - 0x807FFFFF
     - negative denormal
     - 
     - 0
     - clamp
   * - 0xBF800000
     - -1.0
     - 
     - 0
     - clamp
   * - 0xFF800000
     - -infinity
     - 
     - 0
     - clamp


Depth pass
==========

Tiles and quads
---------------

A tile is 32x32 texels. Quad ``(qx, qy)`` covers texels ``(2qx + i, 2qy + j)`` for ``i`` and
``j`` in 0 and 1, and lane ``k = i + 2j`` carries coverage ``rast_mask[k]`` and depth
``rast_depth[32k+31:32k]``. Quads of a tile may come in any order, and one position may come
any number of times.

The block holds two tile slots. The first quad accepted after reset, or after a beat with
``rast_last``, opens a tile in the next slot when that quad is tested, once the slot is free and
the resolve's share lets it through, slot 0 first after reset and then alternating. Opening a
slot sets every texel of the tile to ``clear_depth`` as the register stands at that moment (the
fast clear, which costs no cycles). The beat with ``rast_last`` closes the tile after its own
quad has been tested, and its mask may be 0. ``rast_tile`` is taken from that beat only.
A tile may consist of a single beat.

Depth functions
---------------

Every quad is tested in acceptance order, and it sees the writes of every quad accepted before
it in the same tile. For each lane, with ``new`` the lane's converted depth and ``stored`` the
tile's current value at the texel:

.. list-table::
   :header-rows: 1
   :widths: 16 16 48 20

   * - ``control[2:0]``
     - Function
     - Lane passes when
     - Release
   * - 0
     - LESS
     - covered and ``new < stored``
     - 1.0
   * - 1
     - LEQUAL
     - covered and ``new <= stored``
     - 1.0
   * - 2
     - GREATER
     - covered and ``new > stored``
     - 1.1
   * - 3
     - GEQUAL
     - covered and ``new >= stored``
     - 1.1
   * - 4, 5, 6, 7
     - ALWAYS
     - covered
     - 1.4

A passing lane writes ``new`` to its texel. A lane that fails or is not covered leaves the texel
as it was. For example, with the reset ``clear_depth`` of 65535 and LESS, a depth of 1.0 or more
never passes on a fresh texel, while under LEQUAL it passes and writes 65535.

Equal depths are the only case in which LEQUAL differs from LESS, or GEQUAL from GREATER, and a
lane that passes there writes the value that its texel already holds. So the two functions of
each pair give the same tile and the same resolve beats.

GREATER and GEQUAL serve a reversed depth buffer, in which ``clear_depth`` is written to 0 and
each texel keeps the largest depth offered. As an example, quad (0, 0) with mask 0xF is sent
twice into a fresh tile, and the second one closes the tile. The first quad carries 0.0, 0.25,
1.0 and a NaN (D16 0, 16384, 65535 and 0 in lanes 0 to 3), and the second carries 0.5, 0.25,
0.75 and 0.25 (32768, 16384, 49151 and 16384). Texels (0, 0) and (1, 0) are in
``rsv_data[31:0]`` of resolve beat 0, and texels (0, 1) and (1, 1) in the same bits of beat 1.

.. list-table:: Example: GREATER and GEQUAL on tiles cleared to 0 and to 65535
   :header-rows: 1
   :widths: 12 12 14 14 24 24

   * - ``clear_depth``
     - Function
     - First quad passes
     - Second quad passes
     - Texels (0, 0), (1, 0), (0, 1), (1, 1)
     - Resolve
   * - 0
     - GREATER
     - lanes 1, 2
     - lanes 0, 3
     - 32768, 16384, 65535, 16384
     - beat 0 ``rsv_data`` 0x40008000, beat 1 0x4000FFFF, all other texels 0
   * - 0
     - GEQUAL
     - lanes 0 to 3
     - lanes 0, 1, 3
     - 32768, 16384, 65535, 16384
     - the same as under GREATER
   * - 65535
     - GREATER
     - none
     - none
     - 65535 in all four
     - all texels 65535
   * - 65535
     - GEQUAL
     - lane 2
     - none
     - 65535 in all four
     - all texels 65535

On the tile cleared to 0 the lanes at 0 (lanes 0 and 3 of the first quad) fail under GREATER
and pass under GEQUAL, but they write 0 over 0. On the tile cleared to 65535 no depth is
greater than the clear depth, so GREATER never passes on a fresh texel, and GEQUAL passes only
at 1.0 or more and writes 65535 again.

ALWAYS is selected by ``control[2]`` alone, so codes 4, 5, 6 and 7 all mean ALWAYS. Under it
every covered lane passes and writes its converted depth, whatever the texel holds and whatever
``control[1:0]`` says. Bits 1:0 keep the value written with them and read back as written, so
code 6 reads back as 6, and clearing bit 2 returns to the function in bits 1:0. Coverage still
applies as under every other function. A lane that is not covered leaves its texel alone, and a
beat with mask 0 writes nothing. ALWAYS is meant for loading a precomputed depth image into a
tile.

As an example, ``clear_depth`` keeps its reset value of 65535 and quad (0, 0) is sent twice into
a fresh tile. The first quad has mask 0xF and carries 0.0, 0.25, 1.0 and a NaN (D16 0, 16384,
65535 and 0). The second has mask 0x6 (lanes 1 and 2), carries 0.5, 0.5, 0.75 and 0.5 (32768,
32768, 49151 and 32768) and closes the tile.

.. list-table:: Example: ALWAYS against LESS, ``clear_depth`` 65535
   :header-rows: 1
   :widths: 14 12 14 14 22 24

   * - ``control``
     - Function
     - First quad passes
     - Second quad passes
     - Texels (0, 0), (1, 0), (0, 1), (1, 1)
     - Resolve
   * - 0x830
     - LESS
     - lanes 0, 1, 3
     - lane 2
     - 0, 16384, 49151, 0
     - beat 0 ``rsv_data[31:0]`` 0x40000000, beat 1 0x0000BFFF, all other texels 65535
   * - 0x834 to 0x837
     - ALWAYS
     - lanes 0 to 3
     - lanes 1, 2
     - 0, 32768, 49151, 0
     - beat 0 ``rsv_data[31:0]`` 0x80000000, beat 1 0x0000BFFF, all other texels 65535

Under ALWAYS lane 2 of the first quad passes with 65535 on a texel that holds 65535, and lane 1
of the second quad writes 32768 over 16384, a larger depth that LESS rejects. Lanes 0 and 3 of
the second quad are not covered, so texels (0, 0) and (1, 1) keep what the first quad wrote.

All three bits of the field are loaded by the same register write. A release stores only the
bits it knows, so a code written to an earlier release acts and reads back with the newer bits
cleared. In release 1.0 codes 2 and 3 select LESS and LEQUAL and read back as 0 and 1, and in
releases 1.1 to 1.3 codes 4 to 7 select the function in bits 1:0 and read back as 0 to 3.
Software tells release 1.4 from earlier ones by ``id[7:4]``, which reads 2 there and 1 before.
Releases 1.0 to 1.3 share one ``id`` value, so software that needs GREATER or GEQUAL writes
``control[1]`` and reads it back to tell release 1.0 from the others.

When the rasterizer offers a quad in every cycle the block accepts one quad per cycle (four
fragments) except in the cycles listed under `Requests that meet`_ (a slot still being resolved,
and the resolve's share of the read ports).

Resolve
=======

Once a tile is closed and its last quad has been tested, the tile is sent on the resolve link as
128 beats. Tiles are resolved in the order they were closed. The tile is sent in 16 blocks of
8x8 texels, block ``b = {by[1:0], bx[1:0]}`` from 0 to 15 (so ``bx`` runs fastest), and each
block row by row, ``r`` from 0 to 7. Beat ``(b, r)`` carries texels ``x = 8bx + n`` for ``n``
from 0 to 7 on tile row ``y = 8by + r``, texel ``n`` in ``rsv_data[16n+15:16n]``. A texel that
no quad wrote reads as the clear depth captured when the tile opened. ``rsv_last`` is set on
the 128th beat, ``(15, 7)``.

The beat address is

  ``rsv_addr = resolve_base + rast_tile * 2048 + b * 128 + r * 16`` (modulo 2^32)

where ``resolve_base`` is the value captured when the tile's ``rast_last`` beat was accepted.
So the shadow map is 4096x4096 texels in 128x128 tiles, each tile 2 KiB, and texel ``n`` of a
beat lies at ``rsv_addr + 2n``. The sampler's fills read the same layout.

For example, with ``resolve_base`` = 0x80000000 and ``rast_tile`` = 0x0083 (row 1, column 3,
tile number 131), beat ``b = 5`` (``bx = 1``, ``by = 1``), ``r = 3`` carries tile texels
``x = 8`` to 15 on row ``y = 11``, at address 0x80000000 + 0x41800 + 0x280 + 0x30 =
0x80041AB0.

A slot is free for a new tile once the resolve has read the slot's last word into its
four-beat output buffer. This can be before the last beats have been sent.


Compare sampler
===============

Footprint
---------

Coordinates are in texels with texel centres at +0.5. For a lookup ``(u, v)`` the footprint
origin is ``o = (u - 128) mod 2^20``, which gives ``x0 = o[19:8]`` and ``fu = o[7:0]``, and
likewise ``y0`` and ``fv`` from ``v``. The four taps are

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Tap
     - Texel
     - Weight
   * - t0
     - ``(x0, y0)``
     - ``w0 = (256 - fu) * (256 - fv)``
   * - t1
     - ``(x0 + 1, y0)``
     - ``w1 = fu * (256 - fv)``
   * - t2
     - ``(x0, y0 + 1)``
     - ``w2 = (256 - fu) * fv``
   * - t3
     - ``(x0 + 1, y0 + 1)``
     - ``w3 = fu * fv``

Tap coordinates are taken modulo 4096, so the footprint wraps at the map's edge. The weights
always add up to 65536. As examples:

* ``u`` = 0x00080 (0.5) gives ``x0`` = 0 and ``fu`` = 0, so taps t1 and t3 carry weight 0.
* ``u`` = 0x00000 (0.0) gives ``o`` = 0xFFF80, ``x0`` = 4095 and ``fu`` = 128. The taps are in
  columns 4095 and 0.
* ``u`` = 0x4D2C0 (1234.75) and ``v`` = 0x23840 (568.25) give ``x0`` = 1234, ``fu`` = 64,
  ``y0`` = 567 and ``fv`` = 192. The weights are ``w0`` = 12288, ``w1`` = 4096, ``w2`` = 36864
  and ``w3`` = 12288.

Reference and bias
------------------

The reference is converted to D16 as under `D16 conversion`_ and the ``bias`` register, sign
extended, is added with saturation:
``ref16 = min(max(D16(ref) + bias, 0), 65535)``.

.. list-table:: Bias examples
   :header-rows: 1
   :widths: 25 25 25 25

   * - ``D16(ref)``
     - ``bias``
     - Sum
     - ``ref16``
   * - 32768
     - 0x0010 (+16)
     - 32784
     - 32784
   * - 65535
     - 0x0001 (+1)
     - 65536
     - 65535
   * - 32768
     - 0x7FFF (+32767)
     - 65535
     - 65535
   * - 5
     - 0xFFF0 (-16)
     - -11
     - 0
   * - 32768
     - 0x8000 (-32768)
     - 0
     - 0

Compare functions
-----------------

Each tap passes when ``ref16 OP texel`` holds for the function in ``control[6:4]``:

.. list-table::
   :header-rows: 1
   :widths: 10 20 30 40

   * - Code
     - Function
     - Tap passes when
     - ``ref16`` = 0x8000 against texels 0x7FFF, 0x8000, 0x8001
   * - 0
     - NEVER
     - never
     - 0, 0, 0
   * - 1
     - LESS
     - ``ref16 < texel``
     - 0, 0, 1
   * - 2
     - EQUAL
     - ``ref16 == texel``
     - 0, 1, 0
   * - 3
     - LEQUAL
     - ``ref16 <= texel``
     - 0, 1, 1
   * - 4
     - GREATER
     - ``ref16 > texel``
     - 1, 0, 0
   * - 5
     - NOTEQUAL
     - ``ref16 != texel``
     - 1, 0, 1
   * - 6
     - GEQUAL
     - ``ref16 >= texel``
     - 1, 1, 0
   * - 7
     - ALWAYS
     - always
     - 1, 1, 1

The visibility is the sum of the weights of the passing taps, 0 to 65536. Continuing the last
footprint example with texels 0x9000, 0x7000, 0x8000 and 0xA000 at t0 to t3 and ``ref16`` =
0x8000, LESS passes t0 and t3 for a visibility of 24576, and LEQUAL also passes t2 for 61440.

Cache and fills
---------------

The sampler reads the shadow map through a direct-mapped cache of 64 blocks of 8x8 texels.
Block ``(bx, by) = (x >> 3, y >> 3)``, 9 bits each, lives at index ``{by[2:0], bx[2:0]}`` with
tag ``{by[8:3], bx[8:3]}``. Because the index takes the low bits of both block coordinates, the
up to four blocks of one footprint have four different indices, so a lookup never evicts its own
block. The cache is four banks, one per texel parity: texel ``(x, y)`` is in bank
``{y[0], x[0]}``, word ``{index, y[2:1]}``, at bits ``[16k+15:16k]`` with ``k = x[2:1]``. A
footprint touches every bank exactly once.

A lookup whose taps all hit reads the four banks and returns. A lookup with a missing block
holds the sampler while the missing blocks are fetched one at a time, in bank order (bank
``{y[0], x[0]}`` of the missing tap, lowest first).
The request address of block ``(bx, by)`` is

  ``fill_req_addr = smap_base + {by[8:2], bx[8:2], by[1:0], bx[1:0]} * 128`` (modulo 2^32)

with ``smap_base`` as the register stands when the request is first offered. Fill beat ``r``
is block row ``r``, texel ``n`` (``x = 8bx + n``) in ``fill_rsp_data[16n+15:16n]``. It is
written to bank ``{r[0], 0}`` (even ``n``) and bank ``{r[0], 1}`` (odd ``n``) at word
``{index, r[2:1]}``, and the block's tag is set valid after the eighth beat.

For example, texel (1234, 567) is in block (154, 70), index 50 and tag 0x213. With
``smap_base`` = 0x10000000 its block is fetched from 0x10453500, which is also where the resolve
of tile 0x8A6 (row 17, column 38) writes block 10, and the texel itself is at 0x10453574 (row 7,
``n`` = 2), in bank 2, word 203, ``k`` = 1.

The cache does not see the resolve's writes. To sample a region that a resolve has rewritten,
software invalidates the cache once the fabric has completed those writes.

Large cache (release 1.6)
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.6 holds 128 blocks, and nothing else in this section changes. Block ``(bx, by)``
lives at index ``{by[2:0], bx[3:0]}`` with tag ``{by[8:3], bx[8:4]}``, so blocks 8 apart in x
now have indices of their own and blocks 16 apart share one. Each bank is two halves of 256
words. ``bx[3]`` chooses the half, and the word in it is ``{by[2:0], bx[2:0], y[2:1]}`` as
before. Fill beat ``r`` goes to that word with ``r[2:1]`` in place of ``y[2:1]``, in the two
banks of row parity ``r[0]`` and in the block's half.

Texel (1234, 567) from the example above is in block (154, 70) at index 106 and tag 0x109. Since
``bx[3]`` is 1, it is in the upper half of bank 2, word 203, ``k`` = 1. Block (146, 70), 64
texels to the west, shared index 50 with it in release 1.5 and now lives at index 98 in the
lower half.

Invalidates and resets act on a fill in progress as in the release. An invalidate while a fill
is under way leaves the request to be sent as offered and every beat to be taken, and the block
stays invalid. The lookup that missed asks for the block again after the eighth beat. A core
reset drops the fill, as `Core reset`_ describes, and a lookup accepted in the first cycle after
it misses and is filled anew.

Invalidate
----------

Writing 1 to ``cache_control[0]``, or writing ``smap_base``, clears every valid bit before the
write is acknowledged. A fill that is outstanding at that moment becomes stale: its remaining
beats are still taken, its block stays invalid, and the lookup that missed requests the block
again after the stale fill's eighth beat. A request that is offered but not yet accepted is
still sent as offered, and its fill is stale too. If the invalidate and an eighth beat fall in
the same cycle, the block stays invalid.

Pairing
-------

Lanes take turns in round robin. The lane whose turn it is issues, and with it every other lane
whose lookup needs the same word of the same block in each of the four banks. That is, for each
bank, the tap that falls in it has the same tag, index and ``y[2:1]`` in both lanes. Two paired
lanes may use different texels of those words. Pairing changes timing only. Every result is
the one the lookup would give alone.

For example, lookups at (4.5, 4.5) and (5.5, 4.5) pair (taps in columns 4 and 5 against 5 and 6,
all in block (0, 0) on rows 4 and 5), while (4.5, 4.5) and (8.5, 4.5) do not (block (1, 0)).
Lookups at (4.5, 4.5) and (68.5, 4.5) share index 0 but have different tags, so they never
pair.

When every lane presents a lookup in every cycle, all of them pair and all hit, the sampler
takes LANES lookups per cycle.

Hit latency
-----------

The latency of a lookup is the number of ``core_clk`` cycles from the edge at which it is
accepted to the first edge at which its ``tex_rsp_valid`` is 1. A hit has a latency of at most
10 cycles, whether lanes pair or not, and a paired hit takes 6 or 7. The bound applies to every
hit that is not held behind another lookup's miss. For the testbench that is every lookup for
which no fill request is offered or outstanding from 8 cycles before its acceptance until its
result, because such a lookup must have hit. To keep within the bound, each lane's
``tex_req_ready`` limits how many lookups the lane holds, so with lanes that do not pair the
texture pipe will see ready low in some cycles.


Requests that meet
==================

The table lists every case in which two requests meet on one address or resource. An outcome
marked free means that the testbench accepts any of the outcomes named.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - Quads on one texel or one bank word at distances 1 to 4 (and more)
     - Each quad sees every earlier quad's writes, at any distance and in any texel order.
       Example: under LESS on a fresh tile, quad (0,0) lane 0 at 0.7 writes 45874, then quad
       (1,0), then quad (0,0) lane 0 at 0.6 writes 39321, then (0,0) lane 0 at 0.65 fails. The
       tile resolves with 39321 at (0, 0) whatever the gaps between these quads.
   * - Resolve against depth reads
     - The depth test has priority on the read ports. The resolve reads in any cycle in which
       the quad being read does not need its two banks, and while a tile waits it is also
       given one cycle in every ``N`` (``control[11:8]``) by holding ``rast_ready`` low, when
       its output buffer has room. Data are not affected, since the two use different slots.
       Which cycles are taken is free within that rule.
   * - Lanes on one bank word
     - They pair as under `Pairing`_. Results do not depend on pairing, and only the timing
       changes.
   * - Two lanes on one index with different tags
     - They never pair. Each lookup is served in turn, fetching its block if needed, and every
       lookup returns its correct result. The number of fills this costs is free.
   * - Register write with traffic in flight
     - See `Register writes and traffic`_.
   * - Invalidate during a fill
     - The fill is stale and the lookup refetches, as under `Invalidate`_.
   * - A tile waiting for a slot still being resolved
     - The first quad of the tile and the quads behind it are held until the resolve has read
       the slot's last word, and ``rast_ready`` falls once the input buffer is full. The tile
       is then tested as usual. With ``rsv_ready`` held low this wait has no bound.
   * - A new tile on a word that the slot's previous tile wrote
     - The new tile sees its clear depth there, never the old tile's data, whatever the
       number of tiles or cycles in between.
   * - A fill beat with nothing outstanding
     - It is dropped, nothing is written, and ``status[4]`` is set.
   * - Lookups and fills on one cache bank
     - Not visible at the ports. The sampler is held while a fill writes the banks.

Register writes and traffic
---------------------------

A register write applies to quads and lookups accepted after its ``reg_ack``. For those
accepted earlier the order is free, but every quad uses one depth function (``control[2:0]``,
the old value or the new) for all its lanes, and every lookup uses one compare function and one
bias. Bit 2 follows the rule that stands for bits 1:0 and is taken together with them. A quad
in flight when ALWAYS is set or cleared uses the old three-bit code or the new one for all its
lanes, never bit 2 of one value with bits 1:0 of the other. Three registers have stronger
rules:

* ``clear_depth`` is captured per slot when a tile opens there. A write applies to every tile
  whose first quad is accepted after the acknowledge. A tile whose first quad was accepted
  earlier may use the old or the new value, but it uses that one value throughout, for the fast
  clear and for the resolve of texels that no quad wrote.
* ``resolve_base`` is captured per tile when its ``rast_last`` beat is taken in. A write applies
  to every tile whose ``rast_last`` beat is accepted after the acknowledge. Either base is
  allowed only for a tile whose ``rast_last`` beat is accepted after the write's request is
  raised and before its ``reg_ack``, and all 128 beats of one tile use one base.
* A write of ``smap_base`` also invalidates the cache before it is acknowledged, so lookups
  accepted after the acknowledge cannot hit a block fetched before it, and they fill from the
  new base.

Reads of ``status`` return the state at some cycle between the request and the acknowledge.


Resets
======

Both resets are synchronous and active low, and each must be held for at least 4 edges of its
own clock. At power-up both are asserted together, with both clocks running, for at least
8 ``cfg_clk`` cycles. No port accepts a transfer while the logic behind it is in reset. No
transfer takes place at an edge at which the reset of its domain is low, whatever valid and
ready show, and the neighbours on that clock are reset with it. The first edge at which the
reset is high may carry a transfer if ready is 1 in that cycle. Neither reset alone disturbs
the other domain's traffic.

After reset these control outputs are never unknown: ``rast_ready``, ``tex_req_ready``,
``tex_rsp_valid``, ``rsv_valid``, ``rsv_last``, ``fill_req_valid`` and ``reg_ack``.

Core reset
----------

From the second edge at which ``core_rst_n`` is low until the reset ends, ``rast_ready``,
``tex_req_ready``, ``tex_rsp_valid``, ``rsv_valid`` and ``fill_req_valid`` are 0. They are
still 0 in the cycle before the first edge at which ``core_rst_n`` is high, so that edge carries
no transfer on these links. In the cycle in which the reset first falls they may still show
their earlier values. Fill beats are ignored during the reset. The reset

* empties both pipelines, frees both slots and drops a tile being resolved,
* clears every cache valid bit and drops an outstanding fill,
* returns every register to its reset value and clears ``status``, including ``[4]``.

A beat offered on ``rsv_valid`` or ``fill_req_valid`` when the reset comes is withdrawn.

The rasterizer, the texture pipe and the resolve receiver are reset with ``core_rst_n``. The
rasterizer drops a partly sent tile and starts again at a tile's first quad, the texture pipe
releases every result slot it reserved, and the resolve receiver drops a partly received tile.
The next tile after the reset opens in slot 0.

The fill link carries no request number, so its far end is reset with ``core_rst_n`` too and
owes no beat for a request accepted before the reset. A beat that arrives anyway, with no fill
outstanding, is dropped and sets ``status[4]``. A lookup accepted before the reset gets no
result, and a lookup accepted in the first cycle after the reset is served normally, with a
fill if it misses.

The core end of the register handshake is not reset by ``core_rst_n``. It performs no access
while the core is in reset and drops its acknowledge only after the request has fallen, so a
core reset neither withdraws nor repeats an access. A request raised during a core reset is
performed after it. A write performed before the reset is lost to the register reset, so
software reprograms the registers after a core reset. A ``reg_ack`` seen while the core is in
reset can only complete an access performed before the reset began.

Configuration reset
-------------------

``cfg_rst_n`` resets only the configuration end of the handshake. ``reg_ack`` and the request
level go low and the end returns to idle. An access in progress gets no acknowledge, and whether
the core performed it is free, so the host repeats it if it matters. No request is taken while
``cfg_rst_n`` is low. After the reset the configuration end takes a request only once the
acknowledge level of an earlier access has fallen, so a request raised in the first cycle after
the reset is performed exactly once. The registers and the core traffic are not affected.

Scan
----

While ``scan_en`` is 1 the block shifts its chains on both clocks and no port operates. The
state after shifting is not defined, so both resets are applied before functional traffic.
