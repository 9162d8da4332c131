Protocol models
===============

Two parts of the block have ordering rules that are easy to get wrong and hard to reach by
simulation: the fill link with the register handshake, which meet at the cache invalidate and
at the core reset, and the depth pipeline, which reads the tile banks two cycles before it
writes them. Each has a small Murphi model in ``model/``, checked exhaustively with rumur. The
models follow the RTL cycle by cycle at the smallest size where requests collide, and every
message or read that a state does not expect is an error.

Running the models
------------------

Rumur turns a model into a C checker, which is compiled and run. We pin four threads and never
build with ``-march=native``::

  mkdir -p build/model
  rumur -t 4 model/depth_pipe.m -o build/model/depth_pipe.c
  cc -O2 -mcx16 -o build/model/depth_pipe build/model/depth_pipe.c -lpthread
  build/model/depth_pipe

``model/handshake.m`` is checked twice, once per value of its ``PART`` constant (1 is the fill
link, 2 the register handshake). Both files carry a ``VARIANT`` constant that is 0 as designed
and selects one deliberately broken variant otherwise. A variant is built by editing the
constant on the way in, for example::

  sed -e 's/^  PART: 1;/  PART: 2;/' -e 's/^  VARIANT: 0;/  VARIANT: 2;/' \
      model/handshake.m > build/model/handshake_p2_v2.m

A checker ends with ``No error found`` or with an error trace. Every broken variant must give
a trace, so a run of the variants is also a test of the checks themselves.

Fill link and register handshake
--------------------------------

Part 1, the fill link, runs on ``core_clk`` alone. A lookup arrives at any edge for one of two
blocks that share a cache index. On a miss the sampler holds the lookup, clears the line's
valid bit and requests the block from the current ``smap_base``. The fabric takes the request
whenever ``fill_req_ready`` is high and then owes eight beats, which it sends in row order with
any number of idle cycles. ``fill_rsp_valid`` passes through its pin flop before the fill logic
sees it. A register write of ``smap_base`` is reduced to the edge where the core end performs it
(the register changes and ``cfg_invalidate`` is high in the next cycle) and a later
acknowledge. ``core_rst_n`` may be asserted or released before any edge, and it resets the
fabric's fill end with the core, as the interface requires.

Part 2, the register handshake, runs both clocks. The host raises a read or write of one
register, holds it until it sees ``reg_ack`` and may start the next one in the cycle after.
The cfg end, its pin flops, both synchronisers and the core end follow the RTL flop by flop.
Either reset may be asserted or released before any edge of its clock, and the host is reset
with ``cfg_rst_n``, so it drops a request that is pending at a cfg reset.

The clocks are modelled as three to five ``core_clk`` edges between two ``cfg_clk`` edges
(the 4:1 ratio with one edge of drift either way). The first synchroniser flop may resolve to
either value on the first edge after its input changes. The held request and the held read data
are sampled by the other clock only when their level says they are stable, and a sample taken
on the first edge after they change is an error.

The checks are:

- every fill beat is the row the fill expects, and a hit finds all eight rows of the right
  block, written by one fill;
- a hit returns data from a base that the register held while the lookup was in flight (the
  base before a write is allowed until that write's ``reg_ack``);
- with a fabric that keeps the protocol no beat is ever stray, and one fill at most is owed;
- an acknowledged access was performed exactly once, a read returns the value the register had
  when it was performed, and ``reg_ack`` answers the pending request only;
- an access abandoned by a cfg reset is performed at most once;
- once resets stop, every lookup completes, the fabric owes nothing and the handshake returns
  to idle (a rumur liveness property, proved from every reachable state).

Left out: the register map beyond one register (``smap_base``, reset value 0, values 0 and 1),
the status sticky bit, more than one cache index, paired lanes, and the sampler pipeline (a
lookup compares its tag at the edge it is taken). The host's request in part 1 is not modelled
beyond its perform and acknowledge, which must be at least one core cycle apart; the two
synchronisers make them several cycles apart.

Depth pipeline
--------------

The model follows D0 to D4 of the RTL cycle by cycle. D0 takes a quad unless the slot it would
open is still busy or the resolve claims the cycle. Opening a slot sets its clear flags at the
edge where its first quad enters D1. D1 reads the banks of the covered lanes and the clear flag
of the quad's word. D2 compares each lane against its word built from the read (or the clear
depth if the flag was set in D1), replaced by the D4 entry and then by the D3 entry where they
hold a write of the same slot and word, and writes the whole word with its own texel on top. A
quad that passes with the flag set writes every bank. D3 writes the banks, and the same edge
drops the flag of the word it writes. The D3 and D4 entries take their per-bank write bits every
cycle but their data only when their quad writes. A word read at the edge where it is written
is undefined, and any use of it is an error, so only forwarding can make such a read safe.

The flag is therefore still set for the two quads behind the first write of a word. If that
write passes in D2 in cycle n, the quads one and two behind read the flag in cycles n and
n + 1, before it drops at the end of n + 1, and they rely on the D3 or D4 entry of that write,
which holds all four banks. The quad three behind reads it clear in cycle n + 2 and takes the
word from the bank.

The resolve of a closed tile starts in the cycle after its closing quad has left D4, as the
RTL's start register has it. It reads in a cycle where the quad in D1 reads neither bank. While
it has started and its buffer has room, it holds D0 in one cycle of every ``resolve_share``. The
count runs only in those cycles and keeps its value in between, so no quad is held while a tile
drains. The slot is busy until the resolve has read its last word, and D0 sees it free from the
next edge. The fabric takes a beat from the output buffer whenever it likes.

The tile is cut down to two banks (one lane each, standing for the four), one word per slot and
two texels per word, so every quad collides with every other quad of its tile. Depths are 0 and
1 with a clear depth of 1 under LESS, ``resolve_share`` is 2 and the output buffer holds one
beat.

The checks are:

- each lane's pass bit equals a reference that applies the quads one at a time in acceptance
  order;
- a tile, once drained, equals the reference in every texel (flagged words read as the clear
  depth), and so does every resolve read;
- no compare or merge uses an undefined read or a texel never written in its tile;
- the resolve never waits more than ``resolve_share`` cycles for a read cycle while it has
  started and has room in its buffer, and no state is stuck (rumur's deadlock check).

Tiles are resolved from a queue in the order they close, so the order of tiles holds by
construction, and the data check shows that each resolve reads its own tile. To keep the state
count down, a drained tile is replaced by a canonical tile after its check, and the check
repeats every cycle until its slot reopens, so a stray write into a closed slot still fails.
Entry data behind a clear write bit, which the RTL keeps but never uses, is dropped from the
state for the same reason.

Left out: the FP32 conversion, LEQUAL, the ``clear_depth`` register and its capture, resolve
addresses and beat order within a tile, the skid buffer and ``rast_ready`` timing, the four-entry
output buffer and the resolve's fetch register, and the word-index compare of the forwarding
entries (with one word per slot only the slot compare is exercised). Without the fetch register
the model frees a slot a cycle earlier than the RTL, which only widens what is checked.

Release 1.1 adds the GREATER and GEQUAL depth functions. Mapping every depth ``d`` to ``1 - d``
turns GREATER with a clear depth of 0 into LESS with a clear depth of 1, which is the case the
model checks, so GREATER needs no model of its own. GEQUAL maps to LEQUAL in the same way and is
left out with it. The RTL forms both by inverting the LEQUAL and LESS compares, so the
forwarding and clear flag logic is the same under every function.

Release 1.4 adds ALWAYS (``control[2]``), under which every covered lane writes. It is not in
the model: the pass bit then no longer depends on the stored depth, and the forwarding and
clear flag logic that the model checks is the same as under LESS. ECO 2's bench covers it,
with partial masks, idle cycles and back-to-back quads on one texel.

The sizes were cut to fit the five-minute limit. With depths 0 to 2 (clear depth 2) the first
version of the model, which read the flag in D2 and counted the resolve share in every cycle a
tile waited, was still exploring after 160 s at 5.2 million states, so the depths were cut to 0
and 1. A texel then passes at most once per tile. The priority of the D3 entry over the D4
entry still shows on one texel, because the first write of a flagged word fills every bank of
its entry, and variant 4 reaches that case. A liveness property took 207 s of a 244 s run of
the first version, so it was replaced by the bound on resolve waiting and the deadlock check.
Following the RTL's share count lets quads come back to back while a tile drains, which the
first version held apart, and the model grew. Before idle entry data was dropped it took 965 s
for 9,124,734 states on two threads. It now takes 136 s for 3,205,460 states on four (see
Results).

Decisions
---------

The models settle the following points, which the interface and the RTL follow.

- The line's valid bit is cleared when a miss issues its fill request, not when the eighth beat
  arrives, so a partly refilled line never hits.
- An invalidate arriving at the edge of the eighth beat leaves the tag invalid. A request issued
  at the edge of an ``smap_base`` write still carries the old base, and the invalidate a cycle
  later marks it stale, so it refetches.
- The ``fill_rsp_valid`` pin flop is cleared by ``core_rst_n``. A beat that the fabric drove in
  the last cycle before a reset is then not reported as stray after it.
- The ``reg_req`` pin flop is cleared by ``cfg_rst_n``, and the cfg end takes a request only
  while the synchronised acknowledge is low, besides waiting for it to fall after its reset.
- A request abandoned by a cfg reset is performed once or not at all. Software must not assume
  either and reads the register back.
- The handshake needs at least three ``core_clk`` edges per ``cfg_clk`` cycle. With one edge per
  cycle, variant 4 shows an abandoned write performed late whose acknowledge, still in the
  synchroniser, completes the next read without performing it. The specified clocks (1.0 ns and
  4.0 ns) keep the ratio at four. In ``shift`` both clocks run at 10 ns, but no register access
  is made there.
- At power-up both resets must be asserted together for at least four ``cfg_clk`` cycles with
  both clocks running, which empties the synchronisers and clears the acknowledge level. The
  models start from that state.
- The forwarding entries take their write bits every cycle, including cycles without a quad.
  A tile is drained when its closing quad has left D4, and that quad may itself write.
- The clear flag is read in D1 and dropped at the edge where the word's first write leaves D3,
  which keeps it off the compare path. A quad that passes with the flag read as set writes all
  four banks, so the entry of the first write covers every bank for the two quads behind it
  that still read the flag as set.
- The ``resolve_share`` count runs only while the resolve has started and has room in its
  buffer, and it keeps its value between tiles.

Results
-------

Each figure below comes from one run of ``make model``, which builds every checker as shown
above and runs it with four threads. The time is the checker's own wall time, which it gives
in whole seconds. The whole target took 4 min 10 s.

.. list-table::
   :header-rows: 1

   * - model
     - variant
     - result
     - states
     - time
   * - handshake, part 1
     - 0, as designed
     - no error, liveness proved
     - 8,450
     - under 1 s
   * - handshake, part 2
     - 0, as designed
     - no error, liveness proved
     - 241,940
     - 5 s
   * - depth_pipe
     - 0, as designed
     - no error
     - 3,205,460
     - 136 s
   * - handshake, part 1
     - 1, fabric keeps owed beats over a core reset
     - fill beat out of order
     - 2,830
     - under 1 s
   * - handshake, part 2
     - 2, core end drops its acknowledge on a core reset
     - register access performed twice
     - 591
     - under 1 s
   * - handshake, part 1
     - 3, invalidate does not mark the fill stale
     - hit returns a block of a stale base
     - 1,562
     - under 1 s
   * - handshake, part 2
     - 4, one ``core_clk`` edge per ``cfg_clk`` cycle allowed
     - acknowledge for an access not performed
     - 16,283
     - 1 s
   * - depth_pipe
     - 1, entry write bits load only on writes
     - resolve beat differs from the reference
     - 392,949
     - 9 s
   * - depth_pipe
     - 2, no D4 entry
     - pass differs from the reference
     - 9,371
     - under 1 s
   * - depth_pipe
     - 3, entries match the word but not the slot
     - pass differs from the reference
     - 2,693
     - under 1 s
   * - depth_pipe
     - 4, D4 entry over the D3 entry
     - pass differs from the reference
     - 82,552
     - 1 s
   * - depth_pipe
     - 5, no resolve share
     - invariant "resolve starved of read cycles" fails
     - 606,921
     - 15 s
   * - depth_pipe
     - 6, flag dropped when the write leaves D4
     - pass differs from the reference
     - 77,313
     - 1 s
   * - depth_pipe
     - 7, flag read at acceptance in D0
     - pass differs from the reference
     - 66,248
     - under 1 s

A broken variant stops at its first error. With four threads the number of states explored by
then changes from run to run, and the trace need not be the shortest one.

The coverage points of the models are all reached in the runs as designed. Among them are a
read latched at the edge its word is written (544,752 states), a flagged word read while a D4
write bit is set, a flag read as set one and two behind the first write of its word, both slots
closed and waiting, a fill outstanding at a core reset, a stale fill that completes, and an
abandoned register request that is still performed.

A first version of the handshake model held both parts together. It was still exploring at
60 million states after 900 s, so the file was split into the two parts, which share the core
reset and the invalidate.

Counterexamples and their tests
-------------------------------

Every trace above is a case the testbench must replay at full size. The case lines use the
case-file format of the interface (depths as FP32, 0.25 is ``3E800000`` and 0.5 is
``3F000000``, tiles at the reset register values). Lane 1 of a quad is texel ``(2qx+1, 2qy)``.

.. list-table::
   :header-rows: 1

   * - trace
     - bench run
     - stimulus and expected outcome
   * - depth_pipe 1: a write bit outlives its quad (tile A writes a word, tile B writes
       nothing, tile C reopens slot 0)
     - ``+test=depth_cases``
     - ``Q 0 0 2 1 0 0 3E800000 0 0``, ``G 200``, ``Q 0 0 0 1 1 0 0 0 0``,
       ``Q 0 0 2 1 2 0 3E800000 0 0``. Texel (1, 0) resolves to ``4000`` in tiles 0 and 2, and
       every other texel of the three tiles to ``FFFF``.
   * - depth_pipe 2 and 4: same word at distance two, and D3 against D4, both in a word whose
       flag the later quads still read as set
     - ``+test=depth_cases``
     - ``Q 0 0 0 0 0 0 0 0 0``, ``Q 0 0 3 0 0 3E800000 3E800000 0 0``, ``G 1``,
       ``Q 0 0 1 1 0 3F000000 0 0 0``: texels (0, 0) and (1, 0) resolve to ``4000``. And
       ``Q 0 0 2 0 0 0 3E800000 0 0``, ``Q 0 0 1 0 0 3E800000 0 0 0``,
       ``Q 0 0 1 1 0 3F000000 0 0 0`` back to back: the same two texels resolve to ``4000``.
   * - depth_pipe 3: forwarding across the tile boundary
     - ``+test=depth_cases``
     - ``Q 1 0 2 0 0 0 3E800000 0 0``, ``Q 0 0 1 1 0 3E800000 0 0 0``,
       ``Q 0 0 1 1 1 3E800000 0 0 0`` back to back: tile 1's texel (0, 0) resolves to ``4000``.
   * - depth_pipe 6 and 7: flagged word at distance three
     - ``+test=depth_cases``
     - ``Q 0 0 3 0 0 3E800000 3E800000 0 0``, ``G 2``, ``Q 0 0 1 1 7 3F000000 0 0 0``: texels
       (0, 0) and (1, 0) resolve to ``4000``. A quad that still read the flag as set would pass
       against the clear depth, leaving ``8000`` at (0, 0) and ``FFFF`` at (1, 0).
   * - depth_pipe 5: resolve starved by covered quads
     - ``+test=resolve``
     - Close a tile, then send quads with mask ``F`` every cycle for 1,500 cycles with
       ``rsv_ready`` high. All 128 beats of the closed tile must be sent within
       128 x 8 + 16 cycles of its closing quad's acceptance.
   * - handshake 1: beats owed over a core reset
     - ``+test=core_reset``
     - A lookup misses, the fill request is taken, three beats arrive, and ``core_rst_n`` is
       low for four cycles (the fabric model drops the rest). In the first cycle after the
       reset a lookup to a block on the same cache index misses, fills and returns that
       block's visibility. Status bit 4 reads 0 afterwards.
   * - handshake 1, stray beat
     - ``+test=core_reset``
     - With nothing outstanding the fabric model sends one beat. Status bit 4 then reads 1,
       the next lookups are unaffected, and a write of ``10`` to status clears the bit.
   * - handshake 2: access across a core reset
     - ``+test=core_reset``
     - Hold ``core_rst_n`` low, write ``1234`` to ``clear_depth`` and release the reset 20
       core cycles later. Exactly one ``reg_ack`` is seen, after the release, and a read returns
       ``1234``. Also a read raised two core cycles before a reset of eight cycles gets exactly
       one ``reg_ack``.
   * - handshake 3: invalidate during a fill
     - ``+test=sampler_cases`` (a directed phase, since a case-file ``W`` waits for every
       lookup)
     - A lookup misses and the fabric model holds its beats for 40 cycles. Meanwhile
       ``smap_base`` is written with a new base. After that write's ``reg_ack`` a lookup to the
       same texels must return the visibility computed from the new base's data.
   * - handshake 4: cfg reset with an access in flight
     - ``+test=cfg_reset``
     - Raise a write to ``bias``, assert ``cfg_rst_n`` for one cfg cycle two cycles later, and
       raise a read of ``bias`` in the first cycle after the reset. The read gets exactly one
       ``reg_ack`` and returns either the old or the new value, and a second read returns the
       same value. The run keeps ``core_clk`` at 1.0 ns and ``cfg_clk`` at 4.0 ns.

The flag case was checked against faulty copies of the RTL. With the flag dropped when the write
leaves D4, or read when the quad is accepted, ``+test=depth_cases`` fails on this case at its
first resolve beat, and also on the flagged words at distance three and four of
``depth_forward``. The RTL as it is passes the same run.
