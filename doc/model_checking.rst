Model checking of the window ordering protocol
==============================================

The window is shared by every engine and by the drain, and three rules keep
it coherent (*Lacewing-LZD specification*, section "Window ordering rules"):
a copy read never passes the write of its word, a chunk is reported finished
only after all its writes are granted, and a slot is reused word by word
behind the drain. We checked these rules before the window and engine RTL is
relied on, with two Murphi models run by Rumur:

- ``model/window_messages.m``, the messages between two engines, the bank
  ports, the placement unit and the drain, in which any message that its
  receiver does not expect in its state is an error;
- ``model/engine_pipeline.m``, one engine's copy pipeline cycle by cycle,
  with the bank ports and return channels around it.

The target ``model`` in ``model/model.mk`` runs both
(``make -f model/model.mk model``, or ``make model`` from a makefile that
includes the fragment). Each model is translated by ``rumur``,
compiled with ``cc -std=c11 -O2 -mcx16`` and run on two threads under a
five-minute limit. A failed assertion or invariant, a deadlock, a cover that
is never hit, a crash or a time-out fails the target. Fields that hold no
value in a state (an empty register, a free tag) are undefined, so that
states differ only in what matters.

Message model
-------------

The model holds two engines, two banks and slots of three words. Word ``j``
of engine ``e`` lives in bank ``(3e + j) mod 2``, so words 0 and 2 of a slot
share a bank and the two engines meet at both banks. Each rule is one
message moving or one decision being made, in any order.

- The input unit gives a chunk of one to three words to an engine that has
  room in its two-entry chunk queue and pushes it into the placement unit's
  chunk queue.
- An engine writes its words in order. A write goes out only while the
  engine's write entry at that bank is free and the slot reuse rule allows
  the word. A copy read of any word whose write has been sent goes out only
  while the engine has no write pending at that bank and its read entry
  there is free.
- Each bank holds one write and one read request register for each engine
  and two drain entries. Arbitration is a free choice among the pending
  requests, and a read is granted only while fewer than two reads occupy
  the bank's read-data registers.
- Grant pulses are seen by the engine at its next action.
- A bank offers its oldest held read to its channel. The order in which
  banks are served is free, which covers every contention at the channel
  return registers and drain lanes.
- The engine reports a chunk finished once every write has been granted and
  every copy read has returned. The placement unit marks the oldest
  unfinished chunk of that engine in its queue.
- The drain starts on the head chunk once it is finished, pulses
  ``drain_start``, issues reads within its reorder buffer, retires words in
  order through ``drain_ptr``, and pulses ``drain_end`` after the last one.

Window words hold a symbolic age (current, previous or older chunk of the
slot's engine), which shifts when the engine begins a new chunk. A read
records whether the macro gave it the age its reader expects, and that flag
travels with the read to the engine or the drain.

.. list-table:: Message model checks
   :header-rows: 1
   :widths: 20 80

   * - Property
     - How it is checked
   * - Ownership
     - A write is granted only over a word that the drain has read or that
       was never written, which also fails a second write of a word in one
       chunk. A pending write has exactly one request register (invariant).
   * - Data
     - Every drained word carries the data of the chunk being drained, and
       every copy read the data of the engine's current chunk. Returns carry
       the word of their tag.
   * - Order
     - A drain read is granted only after the write of its word. A copy read
       is granted after its word's write, checked through the data flag.
   * - Unexpected messages
     - A grant with no request pending, a return for a free tag, a chunk
       done with no unfinished chunk of that engine queued, a drain start to
       an engine still decoding and a drain end with no chunk draining are
       errors.
   * - Deadlock
     - A rule stops the input unit and copy reads at any state. From then on
       every rule consumes a message or advances a pointer, so every path
       ends, and the stuck check fails any path that ends with a chunk left
       undrained. This holds for every arbitration order, fair or not.

The model runs at two sizes. ``window_messages`` has one copy-read tag, a
drain reorder buffer of two and a chunk queue of three, so that an engine
can have three chunks queued behind the drain (the failing case of
*Design review*, row 1). ``window_messages_wide`` has two tags, a drain
buffer of three and a queue of two, so that an engine has two copy reads
in flight and the drain holds both of its entries at a bank.

Pipeline model
--------------

The pipeline model is one engine at half the real width: words of 4
bytes, 4 output bytes a cycle, a bypass of the last 8 bytes, chunks of up to
16 bytes (4 words) over 3 banks, and 2 copy-read tags. The ratio of bypass to
word is 2 instead of 8, but the bypass is still at least the rate plus a word
less one byte, as in the real design (64 against 15). One rule is one clock
cycle, and its parameters are the arbitration at each bank, the return
selection in channel 0 and which literal, if any, is the marked one.

.. list-table:: Pipeline stages and tables
   :header-rows: 1
   :widths: 25 75

   * - Stage
     - Model
   * - Command stream
     - Offers any legal token when decode takes one: literal runs of 0, 1,
       2, 3 or 5 bytes, matches of 4, 5 or 7 bytes, offsets 1 to 4 and 7
       to 12 within the bytes already produced, ending on a literal run or
       a match.
   * - Decode
     - One token register, one token a cycle.
   * - Copy setup
     - Bypass or window, and the select table
       ``d - 1 - (i mod d)`` for each output byte ``i``.
   * - Execute
     - Up to 4 bytes a cycle of one literal run or one match. A window
       match starts its read stream when it enters execute.
   * - Read stream
     - One read a cycle, in word order. A read needs a free tag, its word's
       write sent, no write pending at its bank and a free read entry.
   * - Bank port and returns
     - Request registers, free arbitration, macro output, two read-data
       registers, channel return registers, reorder buffer by tag, all at
       the cycle counts of *Lacewing-LZD specification*, section
       "Bank port".
   * - Aligner
     - Holds one word and takes at most one word a cycle from the head of
       the reorder buffer.
   * - Word assembly and write
     - One write register. Execute stalls when a word completes while the
       register cannot take it, and the last partial word is written after
       execute ends. A write goes out only while its bank entry is free and
       the earlier chunk's drain allows the word.
   * - Earlier chunk of the slot
     - Its length is chosen when the chunk starts, and its drain retires a
       word between any two cycles.

Byte values are symbolic. At most one literal of a chunk is MARKED and
every other literal is PLAIN, while the window starts STALE. Every output
byte is compared with a golden copy of the chunk. A byte taken from the
wrong position differs for some placement of the marked literal, and a
stale window read shows as STALE. The checks are: a copy read is granted
only after the write of its word, every copy byte equals the byte at its
offset, returns carry the word of their tag, the aligner takes words in
order, the window holds the produced bytes at the end of the chunk, and no
read is left in flight at the end of a chunk. Rumur's stuttering check
finds any state from which no grant or drain step can make progress.
Every other step moves data forward within a chunk, so with fair
arbitration and a drain that keeps retiring words, every chunk completes.

Both models also carry covers for the cases that matter (a write waiting
for the drain pointer, a copy read waiting behind its own write, engine and
drain reads sharing a bank's read-data registers, a window read waiting for
its word, execute waiting for window data or for the write register, a
match that repeats bytes of its own cycle, a chunk ending on a partial word
and others). Each cover must be hit, or the run fails.

Results
-------

Run of ``make -f model/model.mk model model-broken`` on two threads:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 15 15

   * - Run
     - States
     - Rules fired
     - Time (s)
     - Result
   * - ``window_messages``
     - 9,796,770
     - 43,895,510
     - 125
     - pass
   * - ``window_messages_wide``
     - 6,719,886
     - 31,205,674
     - 92
     - pass
   * - ``engine_pipeline``
     - 3,230,505
     - 7,444,106
     - 152
     - pass

The whole run took 7 min 43 s of wall time in all, so
translation, compilation and the broken variants add about 95 s to the
three runs. Neither model found a counterexample to the rules as specified
at these sizes.

``make model-broken`` breaks one rule at a time and passes only if each
variant fails with the expected message. The broken variants are made by
the target from the constants at the top of each model and are not kept
in the repository. With two threads the search can return a different
trace of the same fault from run to run, so the step counts below are from
the run above only.

.. list-table:: Broken rules and their counterexamples
   :header-rows: 1
   :widths: 18 32 25 25

   * - Variant
     - Counterexample
     - Reported as
     - Bench test that should cover it
   * - Slot reuse ignores the drain pointer
     - An engine finishes a chunk, sees the drain start, begins its next
       chunk and has word 0 granted before the drain has read word 0 of the
       earlier chunk (31 steps).
     - write over a word the drain has not read
     - Short chunks queued behind a long one on one engine, with the AXI
       write port stalled so that the drain falls behind, every output byte
       checked.
   * - Copy read ignores the pending write (message model)
     - An engine sends the write of word 0 and then a copy read of it, and
       the bank grants the read first (6 steps).
     - copy read returned data older than its write
     - Matches of offset 65 to 72 at every alignment while other engines
       keep the source word's bank busy with writes.
   * - Drain end ignored
     - After the drain of an engine's earlier chunk ends, word 0 of its
       next chunk waits for a drain pointer that no longer refers to its
       slot, and the job never ends (26 steps).
     - deadlock
     - Two short chunks in a row on one engine, with the second one's
       writes held back by bank contention until the drain of the first
       has ended, and a job time-out.
   * - Copy read ignores the pending write (pipeline model)
     - Five bytes, then five literals and a match of offset 9 whose source
       word's write waits at bank 0 while bank 0 grants the read (13
       steps).
     - copy read granted before the write of its word
     - As for the message model, at the engine's bench level if it has one.
   * - One bypass select for all output bytes
     - Two literals, then a match of offset 2: the second and fourth match
       bytes repeat the wrong literal (7 steps).
     - copy byte differs from the byte at its offset
     - Matches of every offset from 1 to 8 after distinct literals, with
       lengths that are not a multiple of the offset, against the
       reference model.
   * - Bypass of 2 bytes, less than the rate plus a word
     - A match of offset 3 goes to the window and waits for a word that is
       still being assembled (6 steps).
     - deadlock
     - Matches of offset 64 and 65 at every output alignment, with a check
       that the engine never stalls longer than the window latency.

Decisions
---------

The specification leaves these points open. We chose as follows, and the
RTL must do the same or be checked again.

- ``drain_slot``, ``drain_active`` and a ``drain_ptr`` of zero are published
  in the same cycle as ``drain_start``. An engine that compared a word
  against the pointer of the slot's earlier chunk after the start pulse
  could overwrite undrained data.
- Pulses to one engine arrive in the order sent, and ``drain_end`` of a
  chunk reaches the engine before ``drain_start`` of its next chunk. If the
  RTL can raise both in one cycle, the engine must apply the end first.
- The drain cannot retire the last word of a chunk before the engine has
  seen that chunk's start pulse. This holds in the RTL by latency, because a
  drain read takes several cycles from request to retirement.
- ``chunk_done`` of engine ``e`` marks the oldest unfinished chunk of ``e``
  in the chunk queue. Two chunks of one engine can be queued, and the later
  one can finish while the earlier one drains.
- An engine reports a chunk finished only after all its copy reads have
  returned, which the pipeline guarantees because their bytes are written
  before the last word.
- The drain works on one chunk at a time, and its reorder buffer tags are
  the word number modulo the buffer size.
- A bank offers only its oldest held read to its channel.
- A grant pulse frees its entry in the cycle it is seen, and the engine may
  send a new request through that entry in the same cycle.
- A window match issues its reads from execute, starting in the cycle its
  token enters execute, so the reads overlap its literal run. The aligner
  takes at most one word a cycle.
- A cycle carries bytes of one literal run or one match, not both.
- The bypass must hold at least the rate plus a word less one byte (15 bytes
  in the real design), so that a window read never needs the word being
  assembled.

Findings
--------

- The reuse rule for a word beyond the earlier chunk's last word never lets
  a write go earlier than the drain-end rule does. Words are written in
  order, so such a word follows the last word of the earlier chunk, which
  waits until the drain has retired it, and the drain then ends. With the
  clause removed the run explored the same 9,796,770 states, and a cover
  for a write that relies on the clause was never hit with it in place. The
  clause is harmless. It could let a write go earlier only if the RTL showed
  ``drain_ptr`` at the chunk's length while ``drain_active`` is still set,
  which the model does not do. The drain-end rule is the one that matters,
  as the third broken variant shows.
- With a drain reorder buffer of two, the drain never holds both of its
  entries at a bank. The wide size was added to reach that case.
- In the pipeline model a bank never holds two reads of the one engine at
  once, so the read-data room rule is exercised only in the message model.

What the models leave out
-------------------------

- Rows, addresses and the bank of a word beyond its index modulo the bank
  count. Slots of three words and chunks of one to three words in the
  message model. More than two engines.
- The input unit's choice of the lowest free engine. Any engine with room
  may take a chunk, which includes that choice.
- The channel return registers and drain lanes of the message model, which
  are folded into a free order of return, and the drain's grant pulses,
  which free its entry at the grant.
- The drain starting the next chunk before the current one ends.
- In the pipeline model, other requesters (seen only as arbitration delay),
  the drain itself, an empty literal FIFO, one of the two decode stages,
  tokens outside the alphabet above, more than two tags and 16-byte chunks
  only.
- Delta literals, malformed chunks, the stop sequence and ``clear``.
- Fairness is not modelled. The message model's deadlock check holds for
  every arbitration order once the input stops, but a livelock under
  continuous new traffic with a fair arbiter is not checked. The pipeline
  model's check rests on the progress argument above.
