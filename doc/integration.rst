Integration notes
=================

Lacewing-LZD is delivered as one hard macro, ``lacewing``, in two revisions
(``base`` and ``delta``) that share the outline, the pins and the power grid.
The chip places either revision in the same spot without any change around
it. The block is not signed off yet (see `Not signed off`_).

Outline and pins
----------------

===================  ==========================================================
Item                 Value
===================  ==========================================================
Die                  315.36 x 197.64 um (1.596:1), long edge south
Core                 313.2 x 195.48 um, 1.08 um inside the die on every side
Signal layers        M1 to M7 inside the block
Supply pins          ``VDD`` and ``VSS`` on M9 (see `Power`_)
===================  ==========================================================

The outline comes from ``flow/config.mk`` and is derived in the
*Lacewing-LZD specification*, section "Floorplan". The floorplan check on
the routed base measured the same die (``runs/base_full_pass.rst``).

Signal pins are 0.024 um wide and 0.5 um deep, on the die edge. Positions
below are in um from the die's south-west corner, read from the abstract of
the routed base (``make views`` in ``runs/base_full_pass.rst``).

==================  =====  =====================  =====  ====  ============================
Edge                Layer  Span                   Pitch  Pins  Group, in this order
==================  =====  =====================  =====  ====  ============================
west                M4     y 36.72 to 156.70      1.008  120   ``apb_*`` (81), ``irq``,
                                                               ``aclk``, ``pclk``,
                                                               ``aresetn``, ``presetn``,
                                                               ``scan_en``, ``scan_mode``,
                                                               ``scan_in[15:0]``,
                                                               ``scan_out[15:0]``
south, west half    M5     x 39.79 to 148.34      0.336  324   ``rd_axi_*``
south, east half    M5     x 158.69 to 261.53     0.288  358   ``wr_axi_*``
north and east      none
==================  =====  =====================  =====  ====  ============================

The west pins sit between the two west literal FIFOs and run from south to
north in the order given. The south pins run from west to east. Within each
group the pins are sorted by name, so the order does not depend on the
netlist. ``flow/floorplan.tcl`` places them the same way for both revisions,
and the delta's sign-off configuration holds its ports, pins, pin order and
outline to the base layout. On the routed delta that check passed (sign-off
``frozen``, 4 of 4, ``runs/relayout.rst``).

Clocks
------

==========  =========  ==========  ================================================
Clock       ``func``   ``shift``   Notes
==========  =========  ==========  ================================================
``aclk``    1.0 GHz    100 MHz     data-fabric clock, AXI ports, engines, window
``pclk``    100 MHz    100 MHz     APB slave, asynchronous to ``aclk``
==========  =========  ==========  ================================================

``pclk`` may stop between APB accesses.

Both modes carry 30 ps of setup and 8 ps of hold uncertainty on every
clock. The paths between the clocks (the APB handshake, its held data and
the ``aclk`` reset that the APB slave watches) are bounded to 1000 ps in
each direction with no hold check (``constraints/lacewing_common.sdc``).

Each port delay is counted from the register nearest the mean clock arrival
inside the block (``at_mean_arrival`` in the constraints), not from the clock
pin. The top must therefore clock the fabric's port registers in step with
the block's registers, which means reaching the ``aclk`` pin earlier by the
block's insertion delay. Registers on port paths must lie within 50 ps of
that mean (``signoff/pending``, row ``clocks``).

Insertion delay in ps, from the clock pin to the registers' clock pins:

==================  ======  ===============  ===============
Run                 Corner  ``aclk``         ``pclk``
==================  ======  ===============  ===============
``cts_balanced``    SS      447.0 to 540.9   101.8 to 112.7
``cts_balanced``    TT      337.0 to 420.7   74.0 to 83.8
routed base         SS      309.3 to 450.1   50.6 to 65.0
routed base         TT      236.2 to 359.7   39.3 to 50.5
routed base         FF      196.1 to 310.7   32.9 to 42.7
==================  ======  ===============  ===============

``cts_balanced`` is the tree balanced by delay, at the clock-tree stage on
estimated wires, read by ``make clock-report`` (``runs/cts_structure.rst``).
Its mean ``aclk`` arrival is 475.8 ps at SS and 359.4 ps at TT, and its SRAM
clock pins lie at 463.4 to 492.8 ps at SS. It has not been routed, and FF
was not measured on it. The routed base's figures are the rising
``min_clock_tree_path`` and ``max_clock_tree_path`` of the Liberty views
of the hand-off layout of the current RTL (``runs/relayout.rst``). The
sign-off command gives that layout a mean ``aclk`` arrival of 374.7 ps at
SS, 287.2 ps at TT and 238.3 ps at FF, and a clock skew of 119.5 ps.

Port budgets
------------

External delays in ps, with the outside taking the figure given and the
block the rest of the period less uncertainty. Every minimum delay is 0. From
``constraints/lacewing_func.sdc``, ``constraints/lacewing_shift.sdc``,
``signoff/lacewing.limits.toml`` and ``signoff/lacewing.toml``:

============================  ======  ===========  ==========  ===============
Ports                         Clock   ``func``     Inside      ``shift``
                                      in / out     (``func``)  in / out
============================  ======  ===========  ==========  ===============
``rd_axi_*``, ``wr_axi_*``    aclk    400 / 400    570         3000 / 3000
``irq``                       aclk    \- / 550     420         \- / 3000
``apb_*``                     pclk    5000 / 5000  4970        3000 / 3000
``scan_*[14:0]``              aclk    500 / 500    \-          3000 / 3000
``scan_*[15]``                pclk    500 / 500    \-          3000 / 3000
============================  ======  ===========  ==========  ===============

- Every input is driven by ``BUFx2_ASAP7_75t_L``. Every output is loaded
  with 5 fF, ``irq`` with 10 fF.
- The scan ports carry nothing in ``func``. Their 500 ps keeps them bounded,
  and their real budget is the one in ``shift``.
- ``aresetn`` and ``presetn`` are bounded to 1000 ps from the pin, with no
  hold or removal check, since assertion is asynchronous and release is
  retimed inside.
- Each AXI port is registered at the boundary (*Lacewing-LZD
  specification*, section "Budgets"). Every data port has a buffer of its
  own beside its pin, inserted at placement (``flow/place.tcl``), so the
  port's load and drive are those of one cell. The clock ports are left to
  the clock tree.

Resets
------

=============  ===========  ===============================================
Reset          Domain       Notes
=============  ===========  ===============================================
``aresetn``    ``aclk``     active low, and ARESETn of both AXI ports
``presetn``    ``pclk``     active low
=============  ===========  ===============================================

- Both are asserted asynchronously and released through a three-flop
  synchronizer in their own domain. They may be released in either order.
- Each must be held low for at least four ``pclk`` periods (40 ns at
  100 MHz). Both clocks must run during that time, because the ``aclk``
  logic needs two ``aclk`` edges with its reset asserted, and the ``pclk``
  side needs up to four ``pclk`` edges to see ``aresetn`` and end an access
  in progress
  (*Lacewing-LZD interface*, section "Resets").
- ``aresetn`` abandons any AXI transaction in flight, so the fabric must
  reset its side of both ports with it. APB accesses during ``aresetn``
  complete with ``pslverr`` and no effect.

Fabric ports
------------

- The read port issues only two-beat INCR reads of 64-byte aligned blocks
  with ID 0, up to 64 outstanding. Its ``rready`` can fall while an
  engine's staging buffer is full, for at most the time given in
  *Lacewing-LZD interface*, section "Response times". ``rd_axi_rid`` and
  ``rd_axi_rlast`` are not read.
- The write port issues INCR bursts of 1 to 16 beats of 32 bytes with ID 0,
  never across a 4 KiB boundary. ``wr_axi_bid`` is not read.
- Any response other than OKAY on either port stops the job.

Scan
----

===============  =====  =======================================================
Pin              Value  Effect
===============  =====  =======================================================
``scan_en``      1      every scan flip-flop takes its scan input, and every
                        clock gate is open, since ``scan_en`` is their test
                        enable
``scan_mode``    1      the reset synchronizers are held inactive, for the
                        whole scan test
both             0      functional mode
===============  =====  =======================================================

There are 16 chains, ``scan_in[n]`` to ``scan_out[n]``. Shift runs at
100 MHz on both clocks. Only ``func`` and ``shift`` are constrained, so no
run has timed a capture cycle.

The chains are cut by place and then walked again by clock leaf after each
clock tree, so their lengths and order change with every build. The counts
below are the scan cells per chain in the chain list after the clock tree of
the current base build (``reports/scan_chains_cts.txt`` of ``cts_balanced``,
the corrected netlist with the flow at ``0114d3f``):

===========================  ======  =======  ==============================
Chains                       Clock   Cells    Notes
===========================  ======  =======  ==============================
0, 1, 3, 5, 7, 9, 11, 13     aclk    2,144
2, 4, 6, 8, 10, 12, 14       aclk    2,145    odd length, so the pattern
                                              comes out inverted
15                           pclk    84
===========================  ======  =======  ==============================

That makes 32,251 scan cells. ``SDFH`` has only an inverted output, so a
chain of odd length inverts what it shifts. The test program must take the
chain list and each chain's length from the delivered netlist. The shift
simulation on the second routed base, with this list, gave ``SCAN PASS: 16
chains, 2209 cycles`` (``runs/route_balanced.rst``).

Power
-----

The block has one supply, ``VDD``, and ground, ``VSS``. The grid
(``flow/pdn.tcl``) has M1 and M2 rails, M5 and M6 straps at 5.4 um, M7
bridges at the mesh pitch, and a mesh on M8 and M9. The M9 straps are the
supply pins. They run north to south across the core, 1.6 um wide.

===================  ==============  ==================  ===================================
Grid                 Mesh pitch      M9 straps per net   Source
===================  ==============  ==================  ===================================
routed base, views   21.6 um         15                  abstract, ``runs/base_full_pass.rst``
current flow         10.8 um         29                  power-grid stage of the base build
===================  ==============  ==================  ===================================

In the current grid the ``VDD`` straps start at x = 4.36 um and the ``VSS``
straps at x = 2.28 um, every 10.8 um. The top must connect to every M9 strap
of both nets.

The static IR drop limit is 3% per rail (``signoff/lacewing.limits.toml``),
with 1.2 mW per bank and 0.8 mW per FIFO macro. The sign-off run on the
routed base measured 3.73% of ``VDD`` (26.1 mV) and 3.56% of ``VSS``
(24.9 mV), both at engine 0's command FIFO in the north-west. That was a
static analysis fed at the 15 M9 pin shapes of each net, on the 21.6 um
mesh (``runs/base_full_pass.rst``). The mesh has since been halved to 10.8 um.
The sign-off run on the second routed base, with the 10.8 um mesh and the
same feed at the 29 M9 pin shapes of each net, measured 2.04% of ``VDD``
and 1.98% of ``VSS`` (``runs/route_balanced.rst``).

The 3% is the block's own share. The top's drop up to the M9 straps adds to
the block's, so the top must hold its own drop within the share that the
chip assigns to its level.

Views
-----

``make gds`` and ``make views`` write the views from the layout that
``HANDOFF`` names in ``flow/config.mk``: ``vtclose``, the routed layout after
the Vt rounds, which is also the layout that sign-off judges
(``flow/views.tcl``). ``make signoff`` builds them along with every stage.

===========  ===============  ==================================================
View         Corners, modes   Notes
===========  ===============  ==================================================
GDS          \-               routed block. The SRAM cells are empty because
                              the kit has no layout for them.
LEF          \-               pins as above. Obstructions cover M1 to M9
                              over the whole block, so the top routes nothing
                              across it.
Liberty      SS, TT, FF       timing model of the ``func`` mode, each corner
                              from a session of its own
SPEF         SS, TT, FF       the kit has one extraction rule set, so all
                              three hold the same parasitics
Netlist      \-               Verilog with the scan chains stitched, without
                              taps and fill
SDC          SS, TT, FF;      as read by the block's own timing at that corner
             ``func``,        (``lacewing_MODE_CORNER.sdc``)
             ``shift``
===========  ===============  ==================================================

- The Liberty model leaves out the ports' driving cells, because
  ``write_timing_model`` would count the clock port's driver into every arc
  (about 25 ps) and a top would read that as hold margin. The top must apply
  its own drivers.
- Shift timing is carried by the ``shift`` SDC only. No Liberty model
  covers it.
- The block's constraints count port delays from the mean clock arrival at
  its registers, which differs by corner. Each SDC holds plain numbers with
  its own corner's arrival added to the input delays and taken from the
  output delays, and names that arrival in a comment. Time each corner with
  its own file.
- The SRAM macros have typical-only Liberty models. Their arcs carry a 10%
  derate at every corner (``constraints/lacewing_common.sdc``), so every
  timing figure through the banks and FIFOs, in the views and in these
  notes, is an estimate.
- The hand-off layout's cells include SLVT and RVT twins of LVT cells, so
  a chip flow reading the netlist needs all three Vt libraries.
- ``make check-views`` holds each corner's model to the block's own timing
  at 32 ports, checks that each SDC stands alone and that its noted
  ``aclk`` and ``pclk`` arrivals are those timed at its corner. The views
  of the routed base of the current RTL were written by ``make signoff``
  (``runs/relayout.rst``); the block is not signed off.

Engines and throughput
----------------------

The block has four copy engines (``ENGINES`` = 4, ``runs/synth_engines.rst``),
and the ``CONFIG`` register reads 4.

The asset workload is the case ``asset`` that ``tests/gen_cases.py`` builds
from the seed ``"asset"``. It holds terrain and character vertices, BC1
blocks, a string table, UI pixels, 16 KiB of random bytes and triangle
indices, cut to 262,144 bytes. ``model/lzd_encode.py`` encodes it into 64
chunks of 4096 output bytes, 122,424 source bytes in all, with a hash chain
searched 32 deep, one step of lazy matching, a minimum match of 4 bytes and
offsets up to 4095.

The bench run ``test=workload`` decodes it on a fabric model whose reads
each take 24 to 40 cycles to their first beat, drawn per read, with every
ready high, no gaps and B 4 to 12 cycles after the last W. The figure is
the output bytes over the cycles from the first AR to the last B. Over
1,000 draws (``make throughput``, ``runs/throughput_draws.rst``):

=====================================  ======  =====  ======  ====  =================
Bytes a cycle per engine               Listed  Worst  Median  Best  Draws under 4
=====================================  ======  =====  ======  ====  =================
four engines                           3.70    3.74   4.17    4.40  63 of 1,000
four engines, 128 cycles of latency    3.75    3.80   3.90    3.91  1,000 of 1,000
six engines                            2.90    2.95   3.08    3.16  1,000 of 1,000
delta revision, delta chunks           2.40    2.42   2.45    2.48  1,000 of 1,000
=====================================  ======  =====  ======  ====  =================

Plan on the listed figure, which every one of the 1,000 draws meets: it is
the worst draw rounded down to the next 0.05 below it, and ``make
throughput`` fails if any draw falls under it. For the block, the listed
figures are 14.80 bytes a cycle with four engines, 15.00 at 128 cycles of
latency, 17.40 with six engines and 9.60 on delta chunks. The draws are a
sample of the fabric, not a bound, so the margin of 0.02 to 0.05 below
the worst draw is what covers draws not yet seen.

The target of 4 is therefore missed. An engine writes a
new chunk only once the drain has started on its previous one, and the
drain goes in stream order, so the engines decode in groups of four chunks
and each group waits for its slowest chunk. The read timing decides which
chunks share a group.

Not signed off
--------------

The block is not signed off. The base of the current RTL (``ee3b5b4``) is
routed and was judged by the sign-off command (``runs/relayout.rst``):
SIGNOFF OPEN, with 26 groups passed. No endpoint fails setup or hold at
any corner (+15.5 ps setup at SS, +3.9 ps hold at FF), and logic check,
routing, DRC, LVS, power grid and IR drop pass. The rows of
``signoff/pending``:

- clocks: 9 of 32,261 clock pins over 60 ps of slew at TT, up to
  131.9 ps. Port registers lie within 50 ps of the mean arrival (40.4 ps).
- electrical: 4 data pins over the 320 ps slew limit at SS and 58 at FF.
- clock_report.lacewing.skew and clock_report.lacewing.slew: the project's
  own clock report on the same layout (128.1 ps of ``aclk`` spread at SS,
  12 pins over 60 ps at TT).
- Throughput: 3.70 bytes a cycle per engine (14.80 for the block), 3.75
  at 128 cycles of read latency, and 2.40 on delta chunks, each met on
  every one of 1,000 draws, against 4 (``runs/throughput_draws.rst``).
- The delta revision is routed and after the Vt rounds, and its
  sign-off ended SIGNOFF FAIL (``runs/relayout.rst``): its outline, pins
  and pin order equal the base's, setup passes (+11.9 ps at SS), but one
  endpoint misses hold at FF by 5.3 ps, the ``aclk`` port skew is 62.6 ps
  at SS against 50, 7 clock pins exceed 60 ps at TT, 6 data pins at SS
  and 11 at FF exceed the slew limit, and its throughput on delta chunks
  is 2.47 bytes a cycle per engine against 4. Its bench, coverage,
  mutants, gate-level runs, power and IR drop pass
  (``runs/delta_bench_measured.rst``). Its views pass ``make
  check-views`` at every corner.
- Two mutants survive in the testbench's mutant check (``tb/README.rst``).
