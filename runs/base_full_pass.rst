First full pass of the base
===========================

The committed flow from the synthesized netlist of the base (four engines,
ABC at 800 ps) through timing-driven placement with the scan chains
stitched branch by branch of the clock tree, the clock tree, global and
detailed routing, fill, GDS and the hand-off views, and then the whole
sign-off run. ``make place``, ``make cts`` and ``make route`` ran on 8, 8
and 12 threads; detailed routing ran alone with an 80 GB swap file
(``runs/route_memory.rst``).

Placement
---------

48 minutes. The same figures as the placement with the earlier chains
(``runs/place_cts_timing_driven.rst``), to within a picosecond, since the
chains are stitched after timing-driven placement::

    worst slack max -30.54   tns max -40.43   worst slack min -7.96
    -30.5  26 levels  engine[0].copy_engine.command.index[12]$_SDFFE_PP0P_/D

Floorplan check on ``place.odb``: utilization 50.3% (25,534 um2 of cells,
61,224 um2 core, 10,487 um2 macros), 169,914 placed cells, 31,999 scan
flip-flops all on a chain, every other verdict passes.

Clock tree
----------

19 minutes. 2,694 clock buffers, 10,755 hold buffers (7,612 from
``repair_hold``), 196,620 instances, 55.6% utilization
(``cts_summary.txt``)::

    scene             setup       hold    setup_tns     hold_tns
    func_slow         -16.6      -12.2       -187.1        -14.3
    func_fast         144.8      -42.5          0.0       -236.1
    shift_slow        189.6       29.2          0.0          0.0
    shift_fast        562.0      -10.9          0.0        -46.6

    aclk latency at SS (before repair): 294.4 (bank 9's clock pin) to 553.5 ps
    setup skew at SS: 225.4 ps, engine[3].copy_engine.active against its data_gate clock pin

    max slew
    engine[2].copy_engine.data_gate.icg/CLK  320.00  361.64  -41.64 (VIOLATED)
    engine[0].copy_engine.data_gate.icg/CLK  320.00  327.52   -7.52 (VIOLATED)

Against the clock tree on the same placement with the chains by place
(15,374 hold buffers, hold -65.8 ps and TNS -11,250 ps at FF, setup
-21.7 ps), the chains by clock branch took 4,600 fewer hold buffers and
left -42.5 ps and -236 ps of hold.

Global route
------------

Pin access 5 min and global route 7 min on 12 threads, no overflow::

    M2  58.39%   M3  49.59%   M4  37.05%   M5  20.44%   M6  21.11%   M7  4.37%
    Total wirelength: 1730722 um, routed nets: 188068

    scene             setup       hold    setup_tns     hold_tns
    func_slow        -186.8      -50.7     -42236.5       -945.0
    func_fast          66.4      -76.4          0.0     -21813.8
    shift_slow        149.9       19.8          0.0          0.0
    shift_fast        525.9      -35.5          0.0       -753.4

813 slew misses up to 571 ps against 320 ps, on the loads of buffers that
placement inserted. Repair on global routes is off in the flow
(``ROUTE_REPAIR``), so these and the setup misses go to the ECO stage.

Detailed route
--------------

First pass: 34 min on 12 threads, 58,110 violations, 47 GB resident and
up to 37 GB in swap.
