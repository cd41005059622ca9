Design review
=============

The plan was reviewed against the requirements before design work, and a
second set of cases was raised later against the same plan. Each row gives a
case that fails the plan as first written, its severity, the fix now in the
specification, and the test or run that covers it. Bench runs are named as
in ``tb/README.rst``. Where a covering run has not been made yet, the row
says so. Every bench run named here passes on the RTL.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - An engine finishes chunk B while its earlier chunk A is still being
       drained and then takes chunk C. One drain pointer per slot lets C
       overwrite B before B is drained, or leaves C waiting forever after a
       short B.
     - high
     - An engine starts a new chunk only after the drain has started on its
       previous one, and writes word ``j`` only after the drain has retired
       word ``j`` of that chunk or when ``j`` lies beyond it. The drain
       publishes its slot and pointer.
     - Message model (``model/window_messages.m``); case ``queue_short``
       in bench runs ``format_b`` and ``stress``.
   * - 2
     - A 4096-byte literal-only chunk fills the 1 KiB literal FIFO while its
       commands, which follow the literals in the source, are never read, so
       the job deadlocks. One chunk at a time also caps input near 10 bytes a
       cycle.
     - high
     - Headers are read ahead, each engine has its own literal and command
       pointers, and reads go round-robin over the engines with reserved
       FIFO space.
     - Cases ``lit4096`` and ``cmd_long`` in bench runs ``format_b`` and
       ``stress``; the workload figure over 1,000 draws (3.74 to 4.40 bytes
       a cycle per engine, 3.70 listed as met on every draw,
       ``runs/throughput_draws.rst``).
   * - 3
     - A 16-beat read into one FIFO delivers 32 bytes a cycle to a port that
       takes 8, so 48 words have nowhere to go while ``rready`` is high.
     - high
     - Reads of two beats go round-robin over engines, each with a two-beat
       staging buffer. ``rready`` falls only while a staging buffer is full.
     - Bench run ``workload`` (its source holds 16 KiB of incompressible
       data) and run ``stress`` with ``rvalid`` gaps; every byte is checked.
   * - 4
     - The drain's grant loop of four cycles against a bank revisit of three
       caps it at 24 bytes a cycle, and four drain returns in one cycle meet
       one selector and three are lost.
     - high
     - Two drain entries at each bank, four return lanes by column, returns
       selected beside the banks, and a read-data register that holds until
       it is selected.
     - Workload figure; bench run ``banks``, in which each engine's copy
       reads hit its own write bank.
   * - 5
     - Four bank columns in the middle third of a 212 um core leave 3.8 um for
       two channels that must hold about 7,000 flip-flops, and three stacked
       banks leave no tap-safe band in a 132 um core.
     - high
     - Outline from the trial synthesis, window about 107 um wide with two
       20 um channels, banks flush north and a drain band below.
     - Floorplan check in CI; placement run record with its picture.
   * - 6
     - A vertical cut through an inner bank column crosses about 1,476
       crossbar wires, 98% of the M6 tracks over the window.
     - high
     - Each channel selects its banks' returns into one bus per requester,
       about 1,050 wires (70%).
     - Global route at first placement, with the congestion map.
   * - 7
     - A B error arrives while R and W beats are still owed. Stopping at once
       hangs the fabric, or the next job parses the old job's data. R
       errors, short sources and zero-length jobs had no outcome.
     - high
     - One stop sequence for every cause, new error causes, zero-length jobs
       complete at once, ``aresetn`` resets the fabric side of both ports.
     - Bench runs ``errors`` (B error, R error, short sources, zero-length
       jobs) and ``reset_aclk``.
   * - 8
     - A delta chunk with a match of offset 1 on 0x10 followed by eight coded
       literals of 0x01 must give 0x11 to 0x18, but eight adders on one
       select give 0x11 eight times. The offset before the first match was
       undefined.
     - high
     - Delta literals after an offset ``d`` below 8 run at ``d`` bytes a
       cycle, and the delta is zero before a chunk's first match.
     - Reference model self-test and the ``delta_*`` cases. The bench runs
       on revision ``delta`` wait for that revision, which is not built
       yet.
   * - 9
     - 16 ``aclk`` chains and one ``pclk`` chain make 17 chains on 16 scan
       port pairs.
     - medium
     - 15 ``aclk`` chains and one ``pclk`` chain.
     - Scan shift simulation and the CI scan check (not built yet).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 10
     - The latency list left out the macro's own cycle. A bank grants read A,
       whose data reaches the read register a cycle later than listed, so the
       bank grants read B while A is still inside the macro. If A then waits
       for selection, B has no register to enter and a write can replace it.
     - high
     - Two read-data registers at each bank. A read is granted only while
       fewer than two reads are inside the macro or held. The latency table
       counts the macro's cycle.
     - Bench run ``banks``, with every engine and the drain on the same
       banks. The macro model scrambles its output outside the cycle after
       a read, so a lost or late read shows as wrong output.
   * - 11
     - A match offset of zero passes every check. In base the match copies
       its own destination, and in delta the next literal run advances by
       zero bytes a cycle and never ends.
     - high
     - An offset of zero is malformed, in the specification, the reference
       model and the engine.
     - Case ``bad_off0`` in bench run ``errors``.
   * - 12
     - An engine gets its next chunk only after its previous chunk has
       finished and begun draining, so it idles for a full read latency
       before every chunk. With a 128-cycle latency this gives 3.56 bytes a
       cycle per engine.
     - high
     - The next chunk of an engine is assigned and fetched into the FIFOs
       while the current one decodes. Only decoding and window writes wait
       for the slot.
     - Workload run at 128 cycles of read latency over 1,000 draws (``make
       throughput``, ``latency128``): 3.80 to 3.91 bytes a cycle per engine,
       under the target of 4 on every draw; 3.75 is listed as met on every
       draw. Over 16 draws each, no fixed latency from 8 to 128 cycles
       held the target on every draw except 64
       (``runs/throughput_draws.rst``). Not met.
   * - 13
     - The token format did not say how a chunk ends in literals, so two
       readings of it disagree on whether an offset follows the last literal
       run.
     - medium
     - A chunk ends when the output reaches ``out_len``. The ending token has
       a zero match field and no offset or match extension.
     - Cases ``len1``, ``len3``, ``len4096`` and ``lit4096`` in bench run
       ``format_b``; ``bad_end_field`` in run ``errors``.
