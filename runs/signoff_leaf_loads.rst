Sign-off of the routed rebuilt base after the Vt rounds
=======================================================

The hand-off layout judged here is ``vtclose.odb`` of
``runs/route_leaf_loads.rst``: the base rebuilt with the leaf buffers and
their dummy loads at their sinks (tree scripts of ``a1660db``, global route
of ``987f437``), routed with no marker, finished, and taken through three
Vt rounds (316 cells to SLVT, 85 to RVT). It is the first layout of the
rebuilt base that the sign-off command has judged.

The run
-------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` at ``55950cd``, with
signoff 1.6d. The database stages were all reused from the build folder;
the target made the GDS (22 min), the layout picture and the three
corners' views (29 min), then ran the command with ``-j 8``. Beside it ran
the delta's global route for its first 69 minutes (stopped for memory) and the
ECO stage of ``runs/eco_far_groups.rst`` from its 30th minute, whose
detailed router held 35 to 40 GB. The swap file held up to 52 GB, and the
command took about twice its earlier time: slack came at 2 h 28 min and
ir at 3 h 16 min, where the last such run took 1 h 41 min for the whole
command.

Groups, in the order they ended (seconds from the command's start)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 102 s
    PASS  structure    7 of 7 items passed, 138 s
    PASS  equiv        6 of 6 items passed, 283 s
    PASS  bench        16 of 16 items passed, 449 s
    PASS  coverage     3 of 3 items passed, 506 s
    PASS  grid         7 of 7 items passed, 1384 s
    PASS  rtl          6 of 6 items passed, 2622 s
    PASS  gatesim      24 of 24 items passed, 2881 s
    PASS  lvs          7 of 7 items passed, 3186 s
    PASS  crossings    7 of 7 items passed, 3415 s
    PASS  placement    4 of 4 items passed, 3991 s
    PASS  mutants      2 of 2 items passed, 3994 s
    PASS  drc          3 of 3 items passed, 4322 s
    PASS  power        4 of 4 items passed, 7372 s
    PASS  macros       15 of 15 items passed, 8256 s
    OPEN  electrical   7 of 13 items passed, 8877 s
    PASS  parasitics   3 of 3 items passed, 8885 s
    PASS  corners      11 of 11 items passed, 8896 s
    PASS  slack        42 of 42 items passed, 8905 s
    PASS  ir           2 of 2 items passed, 11733 s
    PASS  exceptions   3 of 3 items passed, 13582 s
    OPEN  clocks       11 of 16 items passed, 13582 s
    PASS  constrained  19 of 19 items passed, 13583 s
    PASS  sdc          23 of 23 items passed, 13584 s
    PASS  routing      5 of 5 items passed, 14949 s
    PASS  goals        2 of 2 items passed, 0 s

    SIGNOFF OPEN lacewing (not signed off): 26 passed; open: clocks, electrical;
      not applicable: frozen, antenna, rebuilt, levels, faults, record

The command ran 4 h 9 min. ``--record`` renewed ``runs/signoff.csv``:
setup slack +13.4 ps and hold slack +3.0 ps (the worst over both modes and
all corners, as on the flow's extraction), power 175.2 mW, wire length
1.362 m, cell area 27,635 um2. IR drop is 2.04% on VDD and 1.98% on VSS
(at most 3%), at engine 2's command and literal memories.

The project's own checks that the target ran after the command: the
floorplan check on ``vtclose.odb`` passed every item (utilization 54.9%
against 52% within 4 points, 163,683 logic cells of 184,595 placed, 316
SLVT cells, 0.2%, signals on M1 to M7 on 185,969 nets, 16 scan chains with
every one of the 32,251 scan flip-flops on a chain). ``make scan-shift`` on
``vtclose.odb`` passed (16 chains, 2,209 cycles, no wrong bit) and
``make fourstate`` passed. ``make clock-report`` on ``vtclose.odb`` and its
SPEF gave the figures it gave on ``final.odb`` (the Vt rounds moved no
clock cell): an ``aclk`` spread of 153.4 ps at SS against 100 ps (open) and
17 clock pins over 60 ps at TT, up to 121.5 ps on two of bank 11's
write-entry gates, which the command's figures do not show (its worst
clock pin is 108.7 ps, on the leaf net that both name); why was not read.
``make check-views`` passed at SS and TT (each port's model within the
tolerance, both SDCs standing alone with 1,592 port delays as plain
numbers); its FF session had not ended when this record was last updated.

Slack
-----

The slack group passes on the rebuilt base: no endpoint fails setup or
hold in either mode at any corner, on the command's own extraction. The
flow's extraction had the same layout at +13.4 ps setup at SS and +3.0 ps
hold at FF (``runs/route_leaf_loads.rst``).

Electrical
----------

The slew items fail on the same nets in both modes::

    fail slew/func/SS: 10 pins over; worst _296838_/B2 0.3695 ns (at most 0.32)
    fail slew/func/TT: 7 pins over;  worst _296838_/B2 0.3507 ns
    fail slew/func/FF: 19 pins over; worst _296838_/B2 0.3487 ns

The flow's extraction gave 22 pins at SS on the same layout, worst
369.5 ps on the same pin. A timing session on ``vtclose.odb`` with its SPEF
at SS (func mode) put the ten worst on three nets, each a repair buffer of
the global route driving a long wire:

==========  ======  ======  ====================  ============  ===========
Net         Loads   HPWL    Driver                Driver slew   Worst load
==========  ======  ======  ====================  ============  ===========
net10682    38      68.7 um ``BUFx5`` place10682  155.5 ps      369.5 ps
net13351    4       107 um  ``BUFx2`` place13351  264.6 ps      336.0 ps
net8746     1       141 um  ``BUFx3`` place8746   201.4 ps      331.4 ps
==========  ======  ======  ====================  ============  ===========

The far loads' slew is set by the wire, not the driver, so a faster twin of
the driver (a Vt move, which keeps every wire) cannot bring the first and
third under 320 ps. They need a buffer on the wire and routing: the ECO
stage.

The fast corner has more pins over the limit than the slow one (19 against
10); those pins were not read.

Clocks
------

::

    OPEN  clocks       11 of 16 items passed, 13582 s
    fail port_skew/func/SS/aclk: 0.071953 ns (at most 0.05),
        window.bank[8].port.write_entry[1].data[60]$_DFF_P_/CLK at 0.5117, mean 0.4397; 5 of 668 port registers over
    fail slew/func/TT: 108.71 ps (at most 60),
        window.bank[1].port.write_arbiter.after_last[2]$_SDFFE_PP0P_/CLK; 13 of 32260 pins over
    fail port_skew/func/TT/aclk: 0.061711 ns (at most 0.05),
        engine[1].copy_engine.execute.bypass[214]$_DFFE_PP_/CLK at 0.397, mean 0.3353; 5 of 668 port registers over
    fail port_skew/func/FF/aclk: 0.0608 ns (at most 0.05), the same register, mean 0.2769
    fail slew/shift/TT: as func

Clock pins over 60 ps at TT fell from 405 on the earlier hand-off layout
(``runs/vtclose.rst``) to 13, and the worst from 219.4 ps to 108.7 ps: the
leaf buffers now stand at their sinks. The worst pin is on
``clknet_leaf_247_aclk_regs``, whose 8 bank 1 and 5 port registers lie 22
to 32 um from the buffer (``runs/eco_far_groups.rst``). The 121.5 ps that
``make clock-report`` gave two of bank 11's write-entry gates is not among
the command's figures; which pins the command counts as clock pins was not
read further.

Port skew got worse: 72.0 ps at SS against 57.6 ps on the earlier layout.
The late registers sit in the branches that ``make clock-report`` shows
late: bank 8's write entries (511.7 ps against a 439.7 ps mean at SS) and
engine 1's data gate, whose registers are clocked about 60 ps after the
other engines' at TT (416.9 ps mean against 344.7 to 359.8 ps). An ECO that
adds or moves clock buffers cannot bring a whole gated branch earlier
without moving its gate; these need the tree's balancing at the clock-tree
stage, which costs a new route.
