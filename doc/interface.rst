Lacewing-LZD interface
======================

This note gives what is seen at the ports and registers of ``lacewing``,
fully enough to verify the block from outside. The stream format and the job
rules are in *Lacewing-LZD specification*, section "Stream format".

Clocks and resets
-----------------

=============  =========  ===================================================
Port           Direction  Function
=============  =========  ===================================================
``aclk``       in         main clock, 1.0 GHz, AXI ports, engines, window
``pclk``       in         APB clock, 100 MHz, asynchronous to ``aclk``
``aresetn``    in         ``aclk`` domain reset, active low, and ARESETn of
                          both AXI ports
``presetn``    in         ``pclk`` domain reset, active low
=============  =========  ===================================================

Both resets are asserted asynchronously and released through a three-flop
synchronizer in their own domain.

AXI4 read master
----------------

One ID, INCR bursts of two 32-byte beats on 64-byte aligned addresses.

====================  =====  =========  ======================================
Port                  Width  Direction  Notes
====================  =====  =========  ======================================
``rd_axi_arvalid``    1      out
``rd_axi_arready``    1      in
``rd_axi_araddr``     40     out        bits 5:0 always zero
``rd_axi_arlen``      8      out        always 1
``rd_axi_arsize``     3      out        always 5
``rd_axi_arburst``    2      out        always 1 (INCR)
``rd_axi_arid``       4      out        always 0
``rd_axi_rvalid``     1      in
``rd_axi_rready``     1      out
``rd_axi_rdata``      256    in
``rd_axi_rresp``      2      in         any value but 0 stops the job
``rd_axi_rlast``      1      in
``rd_axi_rid``        4      in         not checked
====================  =====  =========  ======================================

AXI4 write master
-----------------

One ID, INCR bursts of 1 to 16 beats of 32 bytes on 32-byte aligned
addresses, never across a 4 KiB boundary.

====================  =====  =========  ======================================
Port                  Width  Direction  Notes
====================  =====  =========  ======================================
``wr_axi_awvalid``    1      out
``wr_axi_awready``    1      in
``wr_axi_awaddr``     40     out        bits 4:0 always zero
``wr_axi_awlen``      8      out        0 to 15
``wr_axi_awsize``     3      out        always 5
``wr_axi_awburst``    2      out        always 1 (INCR)
``wr_axi_awid``       4      out        always 0
``wr_axi_wvalid``     1      out
``wr_axi_wready``     1      in
``wr_axi_wdata``      256    out
``wr_axi_wstrb``      32     out
``wr_axi_wlast``      1      out
``wr_axi_bvalid``     1      in
``wr_axi_bready``     1      out
``wr_axi_bresp``      2      in         any value but 0 stops the job
``wr_axi_bid``        4      in         not checked
====================  =====  =========  ======================================

APB slave, interrupt and test
-----------------------------

====================  =====  =========  ======================================
Port                  Width  Direction  Notes
====================  =====  =========  ======================================
``apb_psel``          1      in         APB3, on ``pclk``
``apb_penable``       1      in
``apb_pwrite``        1      in
``apb_paddr``         12     in         bits 1:0 ignored
``apb_pwdata``        32     in
``apb_prdata``        32     out
``apb_pready``        1      out        low until the reply from ``aclk``
``apb_pslverr``       1      out
``irq``               1      out        level, from an ``aclk`` register
``scan_en``           1      in         0 in functional mode
``scan_mode``         1      in         0 in functional mode
``scan_in``           16     in         chain inputs
``scan_out``          16     out        chain outputs
====================  =====  =========  ======================================

Registers
---------

All registers are 32 bits wide, and every register other than ``ID`` and
``CONFIG`` resets to 0. A write to a read-only register, or any access to an
address not in the table, completes with ``pslverr`` and no effect.

=======  ==============  ======  =============================================
Offset   Name            Access  Contents
=======  ==============  ======  =============================================
0x000    ``ID``          RO      0x4C5A4401 (base), 0x4C5A4402 (delta)
0x004    ``CONFIG``      RO      3:0 engine count
0x008    ``STATUS``      RO      0 busy, 1 stopping, 6:4 descriptors waiting
                                 to start (the running job is not counted).
                                 Busy is set from a job's start until the
                                 clear that ends it, stop sequence included.
                                 Stopping falls when the stop sequence ends,
                                 and busy falls with the clear that follows.
0x00C    ``ERROR``       RW      3:0 cause of the last stop, 10:8 engine;
                                 any write clears it
0x010    ``DONE_COUNT``  RO      jobs completed without error, wraps
0x014    ``IRQ_STATUS``  W1C     0 job done, 1 job stopped
0x018    ``IRQ_ENABLE``  RW      1:0
0x020    ``SRC_LO``      RW      source address 31:0
0x024    ``SRC_HI``      RW      7:0 source address 39:32
0x028    ``SRC_LEN``     RW      source length in bytes
0x02C    ``DST_LO``      RW      destination address 31:0
0x030    ``DST_HI``      RW      7:0 destination address 39:32
0x034    ``PUSH``        WO      write: queue the descriptor held in 0x020 to
                                 0x030 (the written value is ignored);
                                 with four descriptors waiting to start (the
                                 running job is not counted) it completes
                                 with ``pslverr`` and no effect. Reads 0.
=======  ==============  ======  =============================================

Bits outside a field read 0 and ignore writes. ``SRC_LO`` reads back all 32
bits, and the job ignores bits 2:0.

Error causes: 1 read response error, 2 write response error, 3 malformed
chunk or header, 4 source ends inside a chunk. The engine field holds the
engine that found a malformed chunk, 7 for a header fault, and 0 for causes
1, 2 and 4.

``irq`` is the OR of ``IRQ_STATUS & IRQ_ENABLE``, registered on ``aclk``. The
job-done bit is set at each job completed without error, the stopped bit at
each stop.

Jobs run one at a time in queue order. A job starts in the cycle after the
previous one has completed or its stop sequence has ended.

Response times
--------------

The block responds within these bounds, counted in ``aclk`` cycles unless
the table says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Event
     - Bound
   * - First AR of a job with at least 8 source bytes, from the job's start
       (busy set in ``STATUS``)
     - 4 cycles
   * - Job-done bit of ``IRQ_STATUS``, ``DONE_COUNT`` and ``irq``, from the
       handshake of the job's last B, or of its last R beat if that comes
       later (a read owes both its beats, also when the second holds none
       of the job's bytes)
     - 12 cycles after the B, 5 after the R beat
   * - Completion of a zero-length job (``DONE_COUNT`` and ``IRQ_STATUS``
       set), from the end of its PUSH access, while no other job runs or
       waits
     - 16 cycles
   * - Last new AR or AW, or W beat with a strobe set, from the handshake of
       an R or B error response
     - 16 cycles
   * - An APB access outside ``presetn``, from its setup phase to the
       ``pclk`` edge at which ``apb_pready`` is seen
     - 40 ``pclk`` cycles
   * - ``irq``, from a change of ``IRQ_STATUS`` or ``IRQ_ENABLE``
     - 2 cycles
   * - ``rd_axi_rready`` low while ``rd_axi_rvalid`` is high, outside
       ``aresetn``
     - 16 cycles

Resets
------

Each reset is asserted asynchronously and released through a three-flop
synchronizer in its own domain, so the logic behind it leaves reset on the
third rising clock edge after the release. No port accepts a transfer while
the logic behind it is in reset: ``rd_axi_arvalid``, ``rd_axi_rready``,
``wr_axi_awvalid``, ``wr_axi_wvalid`` and ``wr_axi_bready`` are low, and
``apb_pready`` is low during ``presetn``. They fall, as does ``irq``, at the
first rising edge of their clock after the reset is asserted.

=====================  ======================================================
Reset                  Effect
=====================  ======================================================
``aresetn`` alone      All ``aclk`` logic returns to reset: jobs, the
                       descriptor queue, registers and counters. In-flight
                       AXI transactions are abandoned, and the fabric side of
                       both ports must be reset with it. While it is asserted,
                       and until the ``aclk`` side has left reset, every APB
                       access completes with ``pslverr`` and no effect. An
                       access that ends within four ``pclk`` edges of the
                       assertion may complete normally, its effect then
                       cleared by the reset. One that starts within three
                       ``pclk`` edges after the ``aclk`` side has left reset
                       may still complete with ``pslverr`` and no effect.
``presetn`` alone      The APB slave and the ``pclk`` half of the crossing
                       return to reset. An access in progress is abandoned
                       without ``pready``. Jobs in the ``aclk`` domain carry
                       on. The ``aclk`` half finishes its handshake when it
                       sees the request low and accepts no new request until
                       then.
both                   Everything returns to reset. They may be released in
                       either order.
=====================  ======================================================

Minimum length
~~~~~~~~~~~~~~

Each reset must be held low for at least four ``pclk`` periods (40 ns at
100 MHz).

- The ``aclk`` logic needs two ``aclk`` edges with its reset asserted, one
  for the reset registers beside the window and the engines and one for the
  logic behind them. The asynchronous assertion starts this at once.
- The ``pclk`` side learns that ``aclk`` is in reset through a two-flop
  synchronizer. It needs up to three ``pclk`` edges to see the level, and one
  more to end an access in progress with ``pslverr``. An ``aresetn`` pulse of
  four ``pclk`` periods is therefore always seen.
- ``presetn`` needs one ``pclk`` edge with its reset asserted. The ``aclk``
  half sees the request fall through its own two-flop synchronizer, which
  needs no more than three ``aclk`` edges after the release.

An APB access may start in the first ``pclk`` cycle after ``presetn`` has been
released through its synchronizer. While ``aclk`` is still leaving reset it
completes with ``pslverr``.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - 9 requesters on one bank (2 x ``ENGINES`` + 1)
     - Writes and reads each go round robin and take turns while both wait,
       and a read competes only while a read-data register is free. Order
       between requesters is free.
   * - An engine's write and copy read of one word
     - The read is sent only after the write has been granted, so it
       returns the written data.
   * - Drain read against a new chunk's write of the same slot word
     - The write waits until the drain has retired the old word.
   * - Two jobs
     - Jobs never overlap. The next job's first AR follows the last B and
       the last R beat of the previous job.
   * - Two chunks of one job on the write port
     - Bytes are written in stream order, each byte once.
   * - PUSH while four descriptors wait to start
     - ``pslverr``, the descriptor is dropped.
   * - APB access during ``aresetn``
     - ``pslverr``, no effect.
   * - Software write of ``IRQ_STATUS`` in the cycle a status bit is set
     - The set wins, so no event is lost.
   * - ``ERROR`` write in the cycle a stop records its cause
     - The new cause wins.
