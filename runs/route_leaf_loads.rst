Routed base with the leaf buffers and their dummy loads at their sinks
=====================================================================

The back end of the base from the clock tree ``cts_leaf_loads``
(``runs/route_leaf_moves.rst``): each leaf buffer more than 5 um from its
sinks' centre moved there with its dummy loads, ``CKINVDC`` included
(stage scripts of ``a1660db`` for the tree). The global route ran with the
stage scripts of ``987f437``, which differ from the earlier run's only in
that the repair rounds are one procedure and the stage writes its worst
paths (``reports/groute_timing.txt``).

Global route
------------

``make groute THREADS=8``, beside the delta's clock tree and the start of
its global route (6 threads), took 1 h 31 min: pin access 16 min 14 s,
global routing 12 min 31 s, the rest repair. From
``reports/route_global.txt`` and ``reports/route_before_repair.txt``::

    Total          7468867       2377245           31.83%             0 /  0 /  0
    Total wirelength: 1753717 um

    scene             setup       hold    setup_tns     hold_tns
    func_slow        -209.4      -44.0     -17110.9      -1650.4
    func_fast         192.8      -64.1          0.0     -10339.5
    shift_slow        153.9       27.7          0.0          0.0
    shift_fast        514.4      -16.5          0.0       -136.7

The electrical repair inserted 448 buffers on 262 nets. Timing repair
inserted 206 buffers, resized 209 cells and cloned 8, and stopped at
-47.6 ps on ``input_unit.header.stage3_at_end`` (26 levels), as in the
earlier run. Hold repair found 1,507 endpoints and inserted 1,129 buffers;
the slew repairs after each legalization inserted 8 more. After repair
(``reports/route_global_timing.txt``)::

    scene             setup       hold    setup_tns     hold_tns
    func_slow         -50.6       16.2       -278.5          0.0
    func_fast         209.5        2.6          0.0          0.0
    shift_slow        153.9       33.8          0.0          0.0
    shift_fast        514.4        2.6          0.0          0.0

No pin is over the slew, capacitance or fanout limits on global routes,
and overflow is zero on every layer.

==========================  ================  ====================
Figure at global route      ``groute_leaf``   this run
==========================  ================  ====================
Setup WNS at SS, before     -221.8 ps         -209.4 ps
Hold at FF, before          -21.2 ps          -64.1 ps
Setup WNS at SS, after      -91.0 ps          -50.6 ps
Setup TNS at SS, after      -0.32 ns          -0.28 ns
Hold at FF, after           +3.0 ps           +2.6 ps
Hold buffers                1,681             1,129
Slew buffers                314               456
Slew misses after repair    0                 0
==========================  ================  ====================

The worst setup paths after repair (``reports/groute_timing.txt``)::

    slack levels  from         to           endpoint
    -50.6     26  input_unit   input_unit   input_unit.header.stage3_at_end$_DFF_P_/D
    -42.6     26  input_unit   input_unit   input_unit.header.stage3_fits$_DFF_P_/D
    -39.8     27  regfile      placement    placement.write.available[15]$_SDFF_PP0_/D
    -37.2     27  input_unit   input_unit   input_unit.header.stage3_short$_DFF_P_/D
    -35.2     27  regfile      placement    placement.write.available[14]$_SDFF_PP0_/D
    -26.6     25  engine[1]    engine[1]    engine[1].copy_engine.command.index[12]$_SDFFE_PP0P_/D
    -12.8     15  window       engine[1]    engine[1].copy_engine.reader.slot_data[1][51]$_DFFE_PP_/D

All of them are paths of 25 to 27 logic levels inside one unit, with the
header stage's worst, as at placement and after the tree. None crosses a
channel: the return selects of the earlier global route are above
-2.1 ps. These are the paths that the Vt rounds take to SLVT twins.

Hold at FF before repair was worse than on the earlier tree (-64.1 ps
against -21.2 ps) and needed fewer buffers after it (1,129 against 1,681);
the paths behind the figure before repair were not read.

Detailed route
--------------

``make route`` (12 threads, ``ROUTE_THREADS``) started at 10:37 beside the
delta's global route, which was stopped 38 minutes later, once the swap
file held 6.7 GB (see below). It ended with no marker and no antenna violation
(``reports/route_summary.txt``) after 4 h 44 min: pin access 12 min 30 s,
then the passes below (``logs/route.log``)::

    pass 0   61,228    1 h 10 min
    pass 1    6,845    1 h 45 min
    pass 2    4,948       59 min
    pass 3      148       25 min
    pass 4        3        5 min
    pass 5        0

==========================  ===================  ====================
Figure                      ``route_balanced``   this run
==========================  ===================  ====================
Pin access                  6 min 37 s           12 min 30 s
Markers after pass 0        60,852               61,228
Pass 0                      33 min 35 s          1 h 10 min
Pass 1                      51 min 36 s          1 h 45 min
Router, elapsed             2 h 10 min           4 h 25 min
Memory of the router        47.3 GB at the peak  47.8 GB at the peak
                            (its own count)      (its own count)
==========================  ===================  ====================

Every step took about twice as long as on the earlier run, pin access
too, which swap does not touch; the earlier run was on another machine.
During the second pass the process held 61.8 GB of address space with
45.7 GB resident, and the swap file held 31 to 34 GB (``top``, ``free``).
The router's own count is therefore about its resident share, not its
whole footprint.

Wire by layer (``reports/route_summary.txt``)::

    M2      238877.28um    17%
    M3      445531.24um    32%
    M4      322862.15um    23%
    M5      169238.59um    12%
    M6      144576.59um    10%
    M7      40480.00um     2%

Final database, the flow's extraction
-------------------------------------

``make finish`` (fill, checks, extraction with the kit's rules; 16 min)
on that route. From ``reports/final_timing_summary.txt``::

    scene             setup       hold    setup_tns     hold_tns
    func_slow         -21.3       18.6       -150.6          0.0
    func_fast         201.7       -2.1          0.0         -5.2
    shift_slow        174.8       31.9          0.0          0.0
    shift_fast        514.5       -1.9          0.0         -1.9

==============================  =================================  ==============
Figure on extracted wires       ``route_balanced`` (earlier tree)  this run
==============================  =================================  ==============
Setup WNS at SS                 -65.1 ps                           -21.3 ps
Hold at FF                      not recorded here                  -2.1 ps
Data pins over 320 ps at SS     283 (up to 449.7 ps, after Vt)     24 (up to 369.5 ps)
Capacitance misses              0                                  0
==============================  =================================  ==============

The earlier column is from ``runs/vtswap.rst`` and ``runs/vtclose.rst``.
The routed setup is 29 ps better than the stage's last figure on global
routes (-50.6 ps), against the target of about 20 ps between the two. The worst setup paths (``reports/final_timing.txt``)::

    slack levels  from         to           endpoint
    -21.3     26  input_unit   input_unit   input_unit.header.stage3_at_end$_DFF_P_/D
    -17.4     20  window       window       window.channel[0].select.engine_return[3].data[27]$_DFF_P_/D
    -15.0     27  regfile      placement    placement.write.available[15]$_SDFF_PP0_/D
    -13.2     13  window       window       window.channel[0].select.engine_return[3].data[19]$_DFF_P_/D
    -13.1     24  engine[1]    engine[1]    engine[1].copy_engine.command.index[12]$_SDFFE_PP0P_/D

The seven worst slew pins (369.5 ps down to 368.0 ps) are the B2 inputs of
seven cells (``_296838_`` and others; their nets were not read); the other
17 are within 21 ps of the limit, three of them on channel return
registers and one on a bank 8 write entry.

The flow's skew report pairs a bank 8 port register clocked at 585.3 ps at
SS with a channel 0 return register at 380.1 ps (223.2 ps of setup skew
with uncertainty and CRPR), so the bank 8 port leaves are still late on
routed wires.

Clock tree on extracted wires
-----------------------------

``make clock-report CLOCK_DB=build/lacewing/final.odb
CLOCK_SPEF=build/lacewing/final.spef`` (``reports/clock_ss.txt`` and
``reports/clock_tt.txt``): no failure, one open item at each corner.

==================================  ==========================  ==============
Figure on extracted wires           earlier hand-off layout     this run
                                    (``runs/vtclose.rst``)
==================================  ==========================  ==============
Clock pins over 60 ps at TT         430 (up to 219.4 ps)        17 (up to 121.5 ps)
``aclk`` spread at SS               169.5 ps                    153.4 ps
``aclk`` spread at TT               not recorded                135.5 ps
Latest ``aclk`` sink at SS          bank 8 read registers       bank 8 read registers
                                    (600.6 ps)                  (585.6 ps)
==================================  ==========================  ==============

The 17 pins over 60 ps at TT lie on two nets: bank 11's write-entry gates
0 and 2 on ``delaynet_4_aclk`` (121.5 ps, 6 pins over 68.9 um), and bank 1
and bank 5 port registers on ``clknet_leaf_247_aclk_regs`` (up to
108.7 ps, 21 pins over 49.6 um). Engine 1's data gate, the one pin over
60 ps on the tree's estimated wires, is no longer over the limit.

The spread at SS comes from bank 8's read slot gates: their registers are
clocked at 561.8 to 585.6 ps, with 15.5 and 22.3 ps of spread below each
gate, against a mean of 473.2 ps for every ``aclk`` sink. Without them
the latest sink is bank 8's write entries at 579.8 ps. The lateness is
therefore above the gates, in the branch that feeds bank 8's port gates;
the clock-tree stage's estimate had the whole spread at 96.0 ps. That
branch was not read further in this run.

The branch was read later from ``final.odb`` (net and driver of each
level from the gate's clock pin up to the port; HPWL of each net, in um;
no timing; routed wire lengths not read)::

    bank 8 slot 0 gate (101, 86)       bank 9 slot 0 gate (137, 90)
      delaybuf_branch_41, _40   1 um     clknet_leaf_1         11 um
      clknet_leaf_0             3 um     delaynet_22           28 um
      delaynet_24              57 um     delaynet_21            8 um
      delaynet_23              11 um     delaynet_24           57 um
      net17147                138 um     delaynet_23           11 um
      clknet_2_0_0             43 um     net17147             138 um
      clknet_1_0_0             65 um     (then as for bank 8)
      clknet_0                 49 um
      net17145, net17146   83, 84 um
      aclk                     34 um

    engine 1 data gate (50, 62)        engine 0 data gate (51, 149)
      net17147                138 um     delaybuf_branch_2, _1  1 um
      clknet_2_0_0             43 um     clknet_2_1_0         105 um
      (then as for bank 8)               delaynet_33           19 um
                                         clknet_1_0_0          65 um

``net17147`` is driven by ``wire17163`` (``BUFx24`` at 137, 112), a
buffer that the tree builder's own repair of long clock nets put in
(it is in ``cts.odb``). It has two loads: ``delaybuf_23_aclk`` beside it
and engine 1's data gate 138 um away. On placement estimates at FF the
gate's clock arrives 65.7 ps after that buffer's output
(``runs/eco_far_groups.rst``), so engine 1's branch is late by that wire.
Bank 8's and bank 9's port gates hang below the near end of the same net
through the builder's delay buffers, and bank 8's slot gates also carry
two of the balancing stage's delay buffers (``delaybuf_branch_40``,
``_41``), which that stage adds to branches it finds early on its
estimate. Why the estimate found bank 8's branch early and the
extraction finds it about 90 ps late was not read.

Picture
-------

``make final-image``: ``runs/route_leaf_loads_layout.png`` (placement
density) and ``runs/route_leaf_loads_routing.png`` (routing).

Not run
-------

- The Vt rounds (``make vtclose``, from this final database) had not
  ended when this record was written. Their first two rounds, from
  ``reports/vtclose_summary.txt``::

      round 0 SS: vtclose: 49 paths under the setup margin, 47 under the hold target, 396 moves
      round 0 moves: vtclose: 316 cells setup L to SL
      round 0 moves: vtclose: 80 cells hold L to R
      round 1 SS: vtclose: 0 paths under the setup margin, 4 under the hold target, 5 moves
      round 1 moves: vtclose: 5 cells hold L to R
      round 2 SS: vtclose: 0 paths under the setup margin, 0 under the hold target, 0 moves

  The rounds' own timing sessions left no path at SS under the 10 ps
  setup margin and none at FF under the 3 ps hold target after 401 moves
  (316 cells to SLVT, 85 to RVT). The stage then wrote ``vtclose.odb``
  and its extracted report (``reports/vtclose_timing_summary.txt``; the
  make step was still writing its last reports at the stop)::

      scene             setup       hold    setup_tns     hold_tns
      func_slow          13.4       18.6          0.0          0.0
      func_fast         201.7        3.0          0.0          0.0
      shift_slow        174.8       31.9          0.0          0.0
      shift_fast        514.5        6.9          0.0          0.0

  Setup and hold are met at every scene on the flow's extraction; 22 data
  pins stay over the slew limit at SS (up to 369.5 ps), since no wire
  changed. The clock report and the sign-off command were not run on it.
- The sign-off command's clocks, electrical and slack groups on
  ``final.odb`` were started and had not ended either. The whole sign-off
  run, the views and the own checks on a hand-off layout were not run.
- The delta revision's global route (``make delta-groute THREADS=6``, on
  its clock tree redone with the dummy-load mend: 468 leaf buffers moved,
  -10.1 ps at SS, 5,024 hold buffers) was stopped in its setup repair to
  free memory for the base's detailed route. Its figures before repair
  (``build/delta/reports/route_before_repair.txt``)::

      scene             setup       hold    setup_tns     hold_tns
      func_slow        -221.4     -118.0     -25737.3      -5665.0
      func_fast         210.9     -113.5          0.0     -16526.8

  The delta has no routed layout.
