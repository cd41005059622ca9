Lacewing-LZD specification
==========================

Lacewing-LZD decompresses chunked LZ streams between the SSD path and memory.
Software queues jobs over APB. For each job the block reads the compressed
source through a 256-bit AXI4 read master, decodes its chunks in four copy
engines into a 24 KiB output window, and writes the decompressed stream in
order through a 256-bit AXI4 write master. The block is one flat level,
``lacewing``, built in ASAP7 for 1.0 GHz in two revisions: ``base``, and
``delta``, which adds delta literals in the same outline, pins and macros.

Ports, registers, reset behaviour and every ordering rule seen from outside
are in *Lacewing-LZD interface*. This document covers the stream format, the
units and their internal interfaces, the window protocol, and the budgets.

Stream format
-------------

A job's source is a sequence of chunks that fills the source length exactly.
Every chunk is self-contained: its matches reach back only within its own
output.

Chunk layout
~~~~~~~~~~~~

A chunk starts on an 8-byte boundary with an 8-byte header, read as one
little-endian 64-bit word. The literal stream follows, padded with zero bytes
to a multiple of 8, and then the command stream, padded the same way. The next
chunk starts right after the padded command stream, so a chunk takes
``8 + pad8(lit_len) + pad8(cmd_len)`` bytes of source.

============  =========  ====================================================
Bits          Field      Rule
============  =========  ====================================================
12:0          out_len    output bytes of the chunk, 1 to 4096
28:16         lit_len    literal stream bytes, 0 to out_len
44:32         cmd_len    command stream bytes, 1 to 4096
48            delta      delta literals (revision ``delta`` only)
all others    reserved   must be zero
============  =========  ====================================================

A header that breaks any rule in the table is malformed. In revision ``base``
a set delta flag is malformed too.

Tokens
~~~~~~

The command stream is a byte sequence of tokens. A token is:

1. A token byte. Bits 7:4 are the literal field ``L`` and bits 3:0 the match
   field ``F``.
2. If ``L`` is 15, literal extension bytes. Each adds its value to the literal
   run, and the next byte is read while the last one was 255.
3. The literal run: the next ``L`` bytes of the literal stream are output.
4. If the output has now reached ``out_len``, the chunk ends here. ``F`` must
   be zero, and no offset or match extension follows.
5. Otherwise a 2-byte little-endian offset ``D``. Bits 15:12 must be zero, and
   ``D`` must lie between 1 and the bytes already produced in the chunk.
6. If ``F`` is 15, match extension bytes, counted as in step 2. The match
   length is ``F + 4`` plus the extensions.
7. The match: each output byte is the byte ``D`` positions before it. Where
   ``D`` is less than the match length the copy repeats bytes that the match
   itself has just produced.
8. If the output has now reached ``out_len``, the chunk ends.

When a chunk ends, exactly ``cmd_len`` command bytes and ``lit_len`` literal
bytes must have been used. A chunk is malformed if any of these occurs:

- a match field that is not zero on the token that ends the chunk;
- an offset of zero, an offset above the bytes already produced, or an offset
  with bits 15:12 set;
- a literal run or a match that passes ``out_len``;
- a literal run that needs more literal bytes than ``lit_len``;
- a token that needs more command bytes than ``cmd_len``;
- command or literal bytes left over when the output reaches ``out_len``.

Padding bytes are never read as stream bytes and their value is not checked.
Because a match has at least 4 bytes and a chunk at most 4096, no valid chunk
uses an offset above 4092.

The header is checked before its chunk's extent. A source that ends inside a
header stops the job as a short source. A malformed header is reported as
malformed even where its chunk would also pass the source end. A valid header
whose padded streams pass the source end stops the job as a short source.

Delta literals
~~~~~~~~~~~~~~

In revision ``delta`` a chunk with the delta flag set outputs each literal
byte as the modulo-256 sum of the coded byte and the output byte ``d``
positions before it, where ``d`` is the offset of the chunk's last match so
far. Before the first match of a chunk the added byte is zero. A literal run
that follows a match of offset ``d`` below 8 runs at ``d`` bytes a cycle, so
every added byte comes from an earlier cycle.

The delta revision is carried as a patch to the base RTL (``eco/delta.patch``,
applied to a copy by ``make delta-src``). In the engine:

- The chunk queue entry keeps the delta flag. The check stage keeps the
  chunk's last match offset ``d``, which is taken when a token with a match
  leaves the stage and cleared at chunk start.
- In a delta chunk, a token with literals after the first match is sent as
  two operations: a literal operation whose source lies ``d`` bytes back
  (near select for ``d`` under 8, bypass for 8 to 64, window read stream
  above), then a match operation without literals that starts on lane 0. The
  decoder is held for one cycle while the first is sent. Literals before the
  first match are sent as in the base revision.
- A literal operation that reads the window takes one entry of the read
  stream and follows the same ordering rules as a match.
- The plan runs a delta literal operation at 8 bytes a cycle, or at ``d``
  bytes a cycle for ``d`` under 8.
- In the execute stage each literal lane adds, modulo 256, the byte that a
  match lane with the same source would copy. Both operands come from
  registers, so each lane has one 8-bit adder and no chain. For a near or
  bypass source the added bytes are picked into a register of their own in
  the cycle in which the plan register loads, from the bypass and that
  cycle's output, in the way the bypass shift picks its bytes. A window
  source adds the read stream's aligned word. No adder therefore sits in
  the bypass loop.

Chunks without the flag run cycle for cycle as in the base revision. In a
delta chunk, each token with both literals and a match costs one more decode
cycle, and a literal run behind an offset above 64 stalls like a match at
that offset.

Jobs
~~~~

A job has a source address (8-byte aligned, bits 2:0 are ignored), a source
length in bytes and a destination address (any byte). The output
stream is the concatenation of the job's chunk outputs in source order,
written from the destination address. A source length of zero completes
with no AXI traffic. A source that ends inside a header or inside a chunk's
padded streams stops the job.

Units
-----

=================  =========================================================
Module             Function
=================  =========================================================
``lacewing``       top: reset synchronizers, units, scan ports
``lzd_apb_regs``   APB slave and the ``pclk`` half of the register crossing
``lzd_regfile``    ``aclk`` half of the crossing, registers, descriptor queue,
                   job control and stop sequence, interrupt
``lzd_input``      AXI read master, header parser, chunk assignment, per
                   engine stream pointers and staging buffers
``lzd_engine``     one copy engine with its literal and command FIFOs
``lzd_window``     twelve bank ports, twelve banks and two return channels
``lzd_bank_port``  request registers, arbiter and read registers of one bank
``lzd_placement``  chunk queue, prefix sum, drain, realigner, AXI write master
=================  =========================================================

Submodules may be split further, one module per file. Wrappers:
``lzd_sram_sp256x64`` (``fakeram_256x64``), ``lzd_sram_2p128x64``
(``fakeregfile_128x64``), ``lzd_sram_2p64x64`` (``fakeregfile_64x64``),
``lzd_clock_gate`` (``ICGx1``, test enable ``scan_en``), ``lzd_sync``
(two-flop synchronizer), ``lzd_reset_sync`` (asynchronous assertion,
three-flop release, forced inactive by ``scan_mode``) and ``lzd_reset_stage``
(one register that repeats the synchronized reset beside a unit).

Every unit takes ``clk``, a synchronous active-high ``rst`` from the reset
synchronizer, and ``clear``, a one-cycle pulse from the job control that
returns all job state to its reset value (engines, FIFO pointers, credits,
bank ports, chunk queue, drain and realigner). Data registers need no reset.
The engine count is the top-level parameter ``ENGINES`` (4 to 6); engine
indices are 3 bits wide.

The window and each engine take ``rst`` through a register of their own
(``lzd_reset_stage``) beside them, so no reset net spans the die. They enter
and leave reset one ``aclk`` cycle after the units that drive the ports. No job
can start in that cycle, because a job needs a descriptor written over the
crossing, which takes several ``aclk`` cycles after the release.

Window map
~~~~~~~~~~

The window holds 3072 words of 8 bytes. Engine ``e`` owns slot ``e``, words
``512e`` to ``512e + 511``, which holds one chunk. Byte ``p`` of a chunk lies in
chunk word ``j = p div 8``, byte lane ``p mod 8``. Window word ``g = 512e + j``
lives in bank ``g mod 12`` at row ``g div 12``. Bank ``b`` sits in column
``b mod 4`` of the floorplan. Columns 0 and 1 form return channel 0 and
columns 2 and 3 channel 1, so the channel of bank ``b`` is ``(b mod 4) div 2``.
Drain lane ``i`` serves column ``i``, the banks ``i``, ``i+4`` and ``i+8``.

Engine to window
~~~~~~~~~~~~~~~~

Each engine drives one write request bus and one read request bus from its
own registers. Each bank port decodes the bank number and loads its request
register for that engine. An engine holds one request entry at each bank for
writes and one for reads. It sends a request to a bank only while its entry
there is free, sets the entry busy when it sends, and frees it when that
bank's grant bit for it is seen.

==================  ======  ====================================================
Signal              Width   Meaning
==================  ======  ====================================================
``wr_valid``        1       write request this cycle
``wr_bank``         4       bank 0 to 11
``wr_row``          8       row in the bank
``wr_data``         64      whole word (banks have no write mask)
``rd_valid``        1       copy read request this cycle
``rd_bank``         4       bank
``rd_row``          8       row
``rd_tag``          3       engine's tag for the reorder buffer
``wr_grant``        12      from the banks: one-cycle pulse, write granted
``rd_grant``        12      from the banks: one-cycle pulse, read granted
``ret_valid``       2       return from channel 0 and channel 1
``ret_tag``         2 x 3   tag of each return
``ret_data``        2 x 64  data of each return
==================  ======  ====================================================

Grants are registered beside the bank, so they reach the engine one cycle
after the macro access. Returns are never stalled: an engine must accept a
return in every cycle, so it keeps at most eight copy reads outstanding, one
per tag.

Drain to window
~~~~~~~~~~~~~~~

The drain sends up to four read requests a cycle, one on each lane. It holds
two request entries at each bank and frees one on each grant pulse.

==================  ======  ====================================================
Signal              Width   Meaning
==================  ======  ====================================================
``drn_valid``       4       request on lane ``i``
``drn_bank``        4 x 4   bank (``i``, ``i+4`` or ``i+8`` on lane ``i``)
``drn_row``         4 x 8   row
``drn_tag``         4 x 5   chunk word number modulo 32
``drn_grant``       12      one-cycle pulse per granted drain read
``drn_ret_valid``   4       return on lane ``i``
``drn_ret_tag``     4 x 5   tag of each return
``drn_ret_data``    4 x 64  data of each return
==================  ======  ====================================================

Bank port
~~~~~~~~~

Each bank has one write and one copy-read requester per engine and the
drain, 2 x ``ENGINES`` + 1 in all: 9 with the four engines built, 13 with
six. A request register is loaded beside the bank in the cycle after the
requester sends. In each cycle the arbiter picks one pending request
from the registers alone. Writes and reads (engine copy reads and the drain)
each have their own round-robin pointer, and the two groups take turns while
both have requests, so the lowest-numbered reader cannot win every freed
read-data register. The winner drives the macro's enable, address, write enable
and data in that cycle. Reads compete only while a read-data register is free
for them: the bank has two read-data registers, and a read is granted only
while fewer than two reads are either inside the macro or held in a register.
The macro's output is valid in the cycle after the access and is captured
unconditionally into the reserved register at the end of that cycle, so a
write in that cycle can't disturb it. Each read-data register holds the data,
the requester and the tag until its channel selects it.

Each channel selects, in every cycle and for each engine, one held read for
that engine from its six banks into the engine's return register, and one
for each of its two drain lanes. Registers are selected oldest first within
a bank. A bank's register frees in the cycle that it is selected.

Uncontended copy read, counted from the cycle in which the engine's request
register holds the request:

=====  ========================================================
Cycle  Stage
=====  ========================================================
0      engine request register
1      bank request register, arbitration, macro access
2      macro output, captured in a bank read-data register
3      channel selection, captured in the engine's return register
4      return wires, captured in the engine's reorder buffer
5      aligner
=====  ========================================================

Window ordering rules
~~~~~~~~~~~~~~~~~~~~~

- An engine never sends a copy read of chunk word ``w`` until the write of
  word ``w`` has been sent, and never to a bank while its own write to that
  bank is pending. A read is therefore granted after the write of the same
  word.
- An engine reports a chunk finished only after every write of that chunk has
  been granted.
- An engine starts to decode a new chunk only after its previous chunk has
  finished and the drain has started on it. It writes word ``j`` of the new
  chunk only after the drain has retired word ``j`` of the previous chunk, or
  when ``j`` lies beyond the previous chunk's last word, or once the drain has
  ended the previous chunk.

The placement unit publishes ``drain_slot`` (3 bits), ``drain_active``,
``drain_ptr`` (10 bits, chunk words retired in order) and one-cycle pulses
``drain_start[e]`` and ``drain_end[e]`` for each engine. Retired means that
the word has returned, so its read was granted.

Input unit
~~~~~~~~~~

The input unit reads 64-byte aligned blocks (``arlen`` 1, ``arsize`` 5, INCR,
``arid`` 0), up to 64 outstanding. Each read has a destination, recorded in
issue order: the header parser, or one stream of one engine with the first
and last valid word of the block. Data returns in order.

- Headers are read ahead. The next header's address follows from each parsed
  header, and its read goes ahead of data reads. Up to two parsed headers wait
  for an engine.
- A parsed chunk goes to the lowest engine that can take it: the engine has
  room in its two-entry chunk queue and no chunk of its own is still being
  fetched. The chunk's engine and output length are pushed into the placement
  unit's chunk queue at the same time.
- Data reads go round-robin over the engines that are fetching. Each engine
  alternates between its two streams. A read is issued only after FIFO space
  for all its valid words has been reserved, so a chunk's two streams never
  wait on each other.
- Each engine has a two-beat staging buffer that writes one word a cycle into
  the FIFO. ``rd_axi_rready`` falls only while the staging buffer of the next
  beat's engine is full.
- An R beat with an error response is discarded and stops the job.

Engine interface to the input unit:

==================  ======  ====================================================
Signal              Width   Meaning
==================  ======  ====================================================
``chunk_valid``     1       new chunk for this engine (pulse)
``chunk_out_len``   13      header fields
``chunk_lit_len``   13
``chunk_cmd_len``   13
``chunk_delta``     1
``chunk_ready``     1       engine output: room for a chunk next cycle
``fifo_valid``      1       one FIFO word this cycle
``fifo_cmd``        1       0 literal FIFO, 1 command FIFO
``fifo_data``       64      the word
``lit_pop``         1       engine output: one literal FIFO word freed
``cmd_pop``         1       engine output: one command FIFO word freed
==================  ======  ====================================================

The FIFOs hold 128 literal and 64 command words. The input unit keeps the
credits. An engine reads exactly ``pad8(lit_len) / 8`` literal words and
``pad8(cmd_len) / 8`` command words for each chunk, so chunks follow each
other in the FIFOs with no marker. The next chunk of an engine is fetched
while the current one is still decoding.

Copy engine
~~~~~~~~~~~

The engine decodes one token a cycle from a command byte buffer and executes
literal runs and matches at up to 8 output bytes a cycle, across word
boundaries. It keeps the last 64 bytes it produced as the bypass. A match of
offset 64 or less takes its bytes from the bypass. Output byte ``i`` of a
cycle selects bypass byte ``d - 1 - (i mod d)`` counted back from the newest
byte, a select that is fixed for the whole match and set at copy setup; this
select and the bypass shift are the engine's tightest loop. A longer offset
reads the window one word a cycle and the aligner joins consecutive words.
Words are written whole, once, when complete or at the end of the chunk.

Other engine outputs: ``chunk_done`` (one-cycle pulse, chunk finished) and
``error`` (malformed chunk, held until ``clear``).

Placement unit
~~~~~~~~~~~~~~

The chunk queue holds 16 entries of engine and output length in stream order.
A running sum gives each chunk its byte offset in the output. The drain reads
the head chunk once its engine has reported it finished, four words a cycle,
and retires words in order through a 32-entry reorder buffer. The realigner
packs the chunks back to back at the destination alignment into 32-byte
beats. Write bursts are INCR, 32-byte beats, at most 16 beats, never across a
4 KiB boundary, ``awid`` 0. A burst is issued once all of its beats are known
to hold job bytes, from the lengths in the chunk queue, or once the input
unit has parsed the whole source. Only the first and last beats of a job
carry partial strobes. The job completes once the B response of its last
burst has returned and the input unit has taken every R beat of the job's
reads, including a second beat that holds none of the job's bytes. The
register file holds the placement unit's report until the input unit is
idle, because the ``clear`` that follows completion empties the input unit's
read record. ``irq`` shows the completion at most 12 cycles after the last
B, or 5 cycles after the last R beat where that comes later.

Stop sequence
~~~~~~~~~~~~~

A job stops on an R or B error response, a malformed header or chunk, or a
source that ends inside a chunk. The cause is recorded and the interrupt
status set. Then: no further AR or AW is issued, every R beat still owed is
accepted and discarded, every W beat still owed is sent with zero strobes,
and every B is collected. The job control then pulses ``clear`` and only then
starts the next descriptor. ``clear`` is also pulsed after every job that
completes. Errors during the stop sequence change neither ``ERROR`` nor
``IRQ_STATUS``.

Budgets
-------

The main clock period is 1000 ps at SS (0.63 V, 100 C) with 30 ps of setup
uncertainty and 5% derating on cells and nets.

==============================================  ===========================
Path                                            Budget
==============================================  ===========================
bank request register, arbiter, macro pins      915 ps (1000 - 30 - 55
                                                derated macro setup)
macro read to bank read-data register           240 ps derated clock to
                                                output, then about 60 ps
engine to any bank, any bank to any engine      one cycle, register to
                                                register, about 220 um
AXI port to or from its boundary register       1000 - 400 - 30 = 570 ps
``irq`` register to pin                         1000 - 550 - 30 = 420 ps
==============================================  ===========================

Throughput: 4 bytes a cycle per engine sustained (24 with six engines),
against 8 peak per engine, 32 on each AXI port, 32 for the drain and 12 bank
accesses a cycle.

Engine count
------------

The first synthesis of the whole design gave 247,382 cells at six engines and
178,634 at four (``runs/synth_engines.rst``). Both are far above the first
estimate of 46,000 cells, so ``ENGINES`` is set to 4, the smallest count the
plan allows.

The window keeps its twelve banks and its slots for engines 0 to 3. The macros
are the twelve banks and eight FIFOs. On the asset workload an engine
gives at least 3.70 bytes a cycle (14.80 for the block) on every one of
1,000 draws of the bench's fabric, the worst draw at 3.74 and the median
at 4.17, so the target of 4 is missed (``runs/throughput_draws.rst``).
With six engines the block gives at least 17.40 bytes a cycle (2.90 per
engine) on the same draws.

The planned size is corrected to the measured four-engine design: about
165,000 cells at synthesis for the delta revision, buffers and ties aside,
with a bar of 330,000 in the locked limits. The first estimate of 46,000 left
out the registers that the architecture places around the crossbar. The bank
request registers beside each bank, the engines' copy bypasses, the read
staging buffers and the drain's reorder buffers hold about 31,800 flip-flops
(``runs/synth_engines.rst``), about two thirds of that estimate on their own,
before the selectors that they feed. The floorplan check holds the placed
design, without buffers, ties, taps and fill, to 165,000 cells within 15%.

Floorplan
---------

The outline follows from the four-engine netlist. Standard cells take
23,110 um2 after synthesis. Swapping the 31,800 flip-flops for scan
flip-flops adds 0.073 um2 each, about 2,300 um2, and taps add about 200 um2.
At 51% of the core less the macros (10,487 um2) this needs about 60,700 um2
of core, which at 1.6:1 gives 313.2 x 195.48 um (5,800 sites by 724 rows),
with a 1.08 um margin to the die.

On this core the base measures 50.3% after timing-driven placement and
55.6% after the clock tree and hold repair (28,220 um2 of standard cells,
10,755 hold buffers, with the chains stitched branch by branch of the clock
tree). The delta revision, placed by wirelength in the same floorplan,
measures 26,830 um2 against 26,475 um2 for the base placed the same way, so
the delta adds 1.34% of cell area.

The outline follows from core area less macros = delta cell area / 0.56, at
1.6:1. The delta has not been carried through the clock tree, so its area
there is the base's scaled by the placed ratio: 28,220 x 1.0134 = 28,600
um2. That needs 51,070 um2 of free core, or 61,560 um2 of core: 313.85 x
196.02 um (5,812 sites by 726 rows). The core in use, 313.2 x 195.48 um
(61,224 um2), puts the delta at an estimated 56.4%. The two differ by 0.5%
of core area, 12 sites and 2 rows. The outline is frozen at the core in
use, 313.2 x 195.48 um, and the die, 315.36 x 197.64 um, which both
revisions' floorplans take from the same settings: the 0.4 point above the
target is less than the spread among the base's own clock-tree runs on
this core (55.6%, 56.5% and 57.4% for three placements of the same
netlist), and the routed base was laid out on this core. Routing
repair will add area to both revisions, which no run has measured yet; the
delta's final utilization is measured once it is routed.

- The window sits in the middle, four columns of three banks flush with the
  north core edge. Columns 0 and 1, and 2 and 3, are mirrored so that their
  pin edges face a 20 um channel holding their bank ports and return
  selectors. The three rows of a column stand 0.48 um apart, so that the
  read-data pin on a bank's bottom edge does not touch the bank below it.
  The drain band lies below the window.
- Engines 0 and 1 sit in the west part and engines 2 and 3 in the east part.
  Each engine's literal FIFO stands on the outer core edge and its command
  FIFO one 20 um channel further in, both with pins toward the window, so no
  row beside a FIFO is shorter than 14 um.
- Soft placement blockages 4 um deep close the mouths of the channels
  between macros.
- ``rd_axi_*`` pins sit on the south edge in the west half and ``wr_axi_*``
  pins in the east half. APB, ``irq``, scan, clocks and resets sit on the
  west edge.
- The power grid has M1 and M2 rails, M5 and M6 straps at 5.4 um and an M8
  and M9 mesh at 10.8 um, with M7 bridges at the mesh pitch. The M9 straps
  are the block's supply pins. Signals use M2 to M7.

Clocks and test
---------------

``aclk`` clocks everything but the APB slave and the ``pclk`` half of the
crossing. Clock gates (``lzd_clock_gate``, mapped to ``ICGx1``) sit on each
engine's data registers, on each write entry and each pair of read-data
registers of the bank ports, on the drain's reorder slots and beat FIFO, and
on the realigner. Their test enable is ``scan_en``.

The ``aclk`` tree is built from the port with ``BUFx12f`` only, in three
parts:

- The free-running registers (15,939 in the base) hang on an H-tree of
  twelve levels, clustered by 20 sinks within 30 um.
- The 114 clock gates' clock pins are sinks of a second tree, clustered by
  four within 20 um, whose levels are balanced against the registers' tree
  so that each gate is reached early by the depth of its own subtree. Each
  gate's output has its own tree (two or three levels for the bank ports'
  72 registers, four for the 1,792 data registers of an engine).
- Every SRAM macro gets a clock buffer of its own beside its clock pin,
  driven from the net above the nearest leaf buffer, so it is clocked at
  the leaf level of the registers around it. Both clock pins of a FIFO share
  one buffer.

The global router gives the clock layers (M4 to M7) only to clock nets
that clock no register directly, so a leaf net is routed from M2 up. The
builder's level balancing left the leaf buffers of the bank ports' gated
sub-trees near their gates, up to 49 um from their sinks, and on the first
routed base those leaf nets carried the distance on M2 and M3 and set 405
clock pins over 60 ps at TT (``runs/clock_leaf_wires.rst``). After the
build, every leaf buffer that stands more than 5 um from its sinks' centre
therefore moves to that centre, with the builder's dummy loads on its net,
so that the distance is carried by its input net on the clock layers.

The builder balances the gates' tree by levels, not by delay, so after the
leaf moves each gate's branch and each macro's clock buffer is brought to
the mean arrival of the free-running registers at SS. A late branch takes
its gate's clock from a higher net of the tree, as long as that net has
fewer than eight loads, and an early one gets clock buffers ahead of its
gate. A branch that finds no such net stays late, inside the free-running
registers' spread.

After the tree the scan chains are walked again by clock leaf, in the
depth-first order of the tree, so that consecutive stages share a leaf or a
low common buffer. Each chain then ends on its flip-flop nearest the
``scan_out`` port buffer among those below no clock gate. The last stage
drives an output port, so it counts among the registers on port paths,
which sign-off holds within 5% of the period (50 ps) of their mean at
every corner. Ended on the walk's last leaf, all fifteen ``aclk`` chains
ended behind clock gates, and the two worst port registers, up to 72.0 ps
from the mean at SS, were chain ends (``runs/scan_chain_ends.rst``). The target for the tree is a spread of at most 100 ps
among the ``aclk`` registers and macros at SS and at most 60 ps of clock
slew at any clock pin at TT. ``make clock-report`` measures both, with the
insertion delay of every gate's branch, on the final database with its
parasitics (``scripts/clock_report.tcl``). The figures by branch are in
``runs/cts_structure.rst``.

On the first routed base the spread was 169.5 ps at SS and 405 clock pins
exceeded 60 ps at TT (``runs/route_balanced.rst``), mostly on the leaf nets
below the bank ports' gates, whose buffers stood near the gate and whose
wire ran on M2 and M3 (``runs/clock_leaf_wires.rst``); the leaf moves above
answer that. On the rebuilt base the spread was still 153.4 ps
(``runs/route_leaf_loads.rst``), set by bank 8's read slot registers, which
the tree stage had balanced on placement estimates. Those estimate each
clock net as a Steiner tree on M5, but the nets above the leaves were
routed up to 2.5 times as long, so the routed bank 8 read registers came
54 ps after a channel return register that the estimate had 41 ps after
them (``runs/route_clock.rst``). The global routes make the same detours:
on them the tree's spread was 150.2 ps against 153.4 ps extracted, every
arrival about 40 ps later. The global route stage therefore balances the
branches again on its own routes, before any repair, with the same rules
(``flow/route_clock.tcl``): four rounds, each an incremental global route,
and the delay buffers that a moved branch leaves idle are removed. On the
base built from this tree it took the branches from -18.4 to +119.9 ps of
the free-running registers' mean to -10.2 to +32.0 ps. The repairs that
follow moved some of them late again (bank 4's and bank 8's read slots to
+52 to +55 ps; 128.6 ps of spread at the stage's end, against 150.2 ps on
the earlier base's routes), so the stage balances twice more after the
repairs and then repairs hold and slew once more. ``make clock-report
CLOCK_SPEF=global`` times the tree on the global routes.

The free-running registers themselves spread from 468.6 ps (1%) to
568.9 ps (99%) on those routes. On the earlier base the late tail, 50 to
76 ps after the mean, hung below two nets of the H-tree's last level that
drive 16 and 21 cluster buffers over 142 um of routed wire each;
balancing each leaf buffer as a branch of its own made the spread worse.
The tree stage therefore cuts every tree net of buffers only with 10 or
more loads over 50 um or more in two across its longer side, with a copy
of its buffer at the far half's centre fed from the same net
(``flow/cts_split.tcl``; 18 nets on the base). Tried on the base to global
route, the cut took the spread on global routes at the stage's end from
128.6 to 106.0 ps at SS, left no register at a port more than 50 ps from
the mean (worst 27.8 ps) and let hold repair meet hold at FF, while the
whole tree came out about 40 ps later (``runs/route_clock.rst``). None of
this is routed yet.

The netlist is LVT. After routing, the Vt moves change no wire, since a
cell's SLVT and RVT twins have its outline and pins. Rounds timed one
corner a session, as sign-off times, move every LVT cell that drives a
stage of a path within the 10 ps setup margin at SS to SLVT, and cells on
hold paths under 3 ps at FF to RVT where their paths keep 50 ps of setup
at SS (``flow/vtclose.sh``). They start from the routed layout. On the
earlier routed base a single-session swap (``flow/vtswap.tcl``, 536 cells,
``runs/vtswap.rst``) came first, and its timer crashed after swaps on
extracted nets, so it is no longer part of the chain. SLVT is held to a
quarter of the cells; that base needed 572, with 266 RVT
(``runs/vtclose.rst``).

For scan, every ``DFFHQN`` flip-flop is swapped for the ``SDFH`` of the same
drive after the floorplan, keeping its name, with the first stage of each
synchronizer left plain. After global placement the ``aclk`` scan flip-flops
are cut into 15 chains by location and the ``pclk`` flip-flops form chain 15
(``flow/scan_swap.tcl``, ``flow/scan_stitch.tcl``). The reset synchronizers
have asynchronous resets and stay out of the chains. ``SDFH`` has only an
inverted output, so a chain of odd length inverts its pattern.
