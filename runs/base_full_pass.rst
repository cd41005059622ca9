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

3 h 1 min on 12 threads (30 h of CPU), 47.7 GB at the peak and up to
37 GB in swap. Markers after each pass, from the log while it ran and from
the router's reports every tenth pass::

    pass 0   58,110    34 min
    pass 1   17,256    about 42 min
    pass 2    4,882    27 min
    pass 10       8
    passes 20, 30, 40, 50, 60 and the last: 8

The router's log itself was lost: a routing stage started by mistake in
its place (a thread count given on the command line is part of the
routing stage's signature) truncated it before it was stopped. The figures
below come from the reports, which it left in place.

From the tenth pass on the router spent 54 minutes on eight markers it
could not clear, all of one kind (``route_drc.rpt``)::

    violation type: Metal Spacing
        srcs: inst:window.bank\[10\].sram.macro net:window.bank\[6\].port.sram_rdata\[0\]
        bbox = (174.3560, 112.5600) - (174.3800, 112.6080) on Layer M4

Each is the M4 pin of read-data bit 0 on the bottom edge of a bank in the
second or third row against the obstruction of the bank below it: the
floorplan stacked the bank rows with no gap, so the pin touches the next
macro. Two row boundaries in four columns give the eight. The floorplan now
stands the rows 0.48 um apart (``BANK_GAP``), which needs the whole back
end again.

No antenna violations; 1,340,793 um of wire (M2 17%, M3 32%, M4 24%, M5
12%, M6 10%, M7 2%) and 2,120,835 vias (``route_summary.txt``,
``route_check.txt``).

Fill, final database and parasitics
-----------------------------------

``make finish``: 712,148 fillers, both supply grids in one piece, no
unconnected supply pin; OpenROAD counts 38,707 um2 of cells and macros
without fill, 63% of its core area. Timing on the flow's own extraction
(``final_timing_summary.txt``)::

    scene             setup       hold    setup_tns     hold_tns
    func_slow        -252.5      -36.7     -24190.7       -466.2
    func_fast         122.0      -65.5          0.0      -6223.2
    shift_slow        176.3       12.9          0.0          0.0
    shift_fast        537.2      -39.0          0.0      -1046.1

The worst setup paths run from a bank port's slot head flip-flop to the
engine return registers of the other bank channel, 7 levels. On the worst
(-252.5 ps) a BUFx5 from placement drives 27 loads and 59 fF, and its wire
to the next gate adds 149 ps with a 461 ps slew at the far end; an OAI21x1
then drives 28 fF with a 425 ps slew, and a BUFx3 at the end drives 53 fF
over a 148 ps wire. Slew and capacitance misses on long wires, which repair
on global routes was to leave to the ECO, set these paths.

GDS and views
-------------

``make gds`` streamed 110 cells (the SRAM abstracts stay empty, as the kit
has no layout for them) in under a minute. The first attempt failed: the
temporary output name had no ending that names a format, so the script
now names GDS2 itself. ``make views`` wrote the abstract, the netlist, the
constraints of each mode and Liberty and SPEF at SS, TT and FF, each corner
in a session of its own. The first attempt failed on ``read_liberty``,
which returns no library object in this OpenROAD, so the script takes the
names from ``get_libs``.

.. image:: base_full_pass_routing.png
   :width: 600

The routed base (``make final-image``), signal and clock wires without the
supply grid: horizontal wires cross the bank columns, and dense vertical
bundles fill the two bank-port channels and run down to the write side at
the south edge; the engines' FIFOs stand at the west and east edges.

.. image:: base_full_pass_density.png
   :width: 600

Cell density of the same layout.

The whole sign-off run
----------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on the finished base
(``final.odb`` and ``final.gds`` above), signoff 1.6d with ``patience = 3``:
2 h 20 min, verdict ``SIGNOFF FAIL`` (21 passed; failed: rtl, routing, ir,
slack, clocks, electrical; open: size). Each group reached a verdict::

    PASS  lock         2 of 2          PASS  mutants      2 of 2
    PASS  design       14 of 14        PASS  drc          3 of 3
    OPEN  size         1 of 2          PASS  crossings    7 of 7
    PASS  structure    7 of 7          PASS  lvs          7 of 7
    PASS  equiv        6 of 6          PASS  macros       15 of 15
    PASS  bench        16 of 16        FAIL  rtl          4 of 6
    PASS  coverage     3 of 3          PASS  power        4 of 4
    PASS  grid         7 of 7          FAIL  electrical   6 of 13
    PASS  gatesim      24 of 24        PASS  parasitics   3 of 3
    PASS  placement    4 of 4          FAIL  slack        34 of 42
    PASS  corners      11 of 11        FAIL  ir           0 of 2
    PASS  exceptions   3 of 3          FAIL  clocks       11 of 16
    PASS  constrained  19 of 19        PASS  sdc          23 of 23
    FAIL  routing      4 of 5          PASS  goals        1 of 1
    N/A   rebuilt, frozen, antenna (the kit has no antenna rules), levels,
          faults, record (15 figures written to runs/signoff.csv)

The misses, each a row of ``signoff/pending``::

    rtl         4590 of 32031 registers' next states differ from the RTL; 1 of 2060
                macro inputs (engine[1].copy_engine.literal_memory.macro/ren_in);
                158 RTL and 127 netlist registers without a partner
    routing     rules/Metal_Spacing/M4: the 8 bank-abutment markers of the router
    ir          drop/VDD 3.73% (26.1 mV), drop/VSS 3.56% (24.9 mV), at most 3%, both at
                engine[0].copy_engine.command_memory.macro (33.61, 182.448);
                static, over the 15 M9 pin shapes of each net
    slack       setup func SS -252.5 ps, 467 of 65,639 endpoints, -24.35 ns in all
                setup func TT -3.8 ps, 2 endpoints
                hold  SS -36.7 ps (27 endpoints), TT -41.5 ps (115), FF -65.5 ps (398,
                -6.1 ns), the same in shift; the worst FF hold path runs from a bank
                port's write entry into the bank's write data
    clocks      slew at TT 196.1 ps against 60 ps on 512 of 32,008 clock pins (func
                and shift); port_skew at SS 58.6 ps, TT 55.5 ps, FF 54.6 ps against
                50 ps at engine[0].copy_engine.execute.bypass[320]
    electrical  slew at SS 1,082 pins over, worst 635 ps against 320 ps (TT 643,
                FF 633, the same in shift); port_buffers: 13 ports meet logic with
                no buffer (apb_penable, apb_psel, apb_pwdata[26], ...)

Passed with notes worth keeping: ``drc`` ran the kit's deck on 128 of the
die's 640 windows (the SRAMs are black boxes taken as their LEF pins, and
62,948 markers in 18 rules that stock blocks also break are not judged);
``lvs`` traced the GDS's metal and vias to the cells' pins, as ASAP7 has no
LVS deck; ``power`` gives 177.3 mW from a zero-delay activity run, with the
SRAMs' power only what Liberty and the limits state; ``mutants`` kept the
three known survivors.

Figures recorded (``runs/signoff.csv``): 179,060 cells synthesized,
62,328 um2 die, 27,981 um2 of cells, 1.3408 m of wire, 177.31 mW,
setup -252.5 ps, hold -65.5 ps, 132,120 timed endpoints.

The project's own checks in the same target:

- Floorplan check on ``final.odb``: every verdict passes but the placed
  cell count (187,842 against 46,000, listed as open): utilization 55.6%,
  outline 315.36 x 197.64 um (1.596), pin sides and order, no SLVT cell,
  signals on M1 to M7 on all 188,068 wired nets, 31,999 scan flip-flops all
  on a chain. Its first attempt in the target crashed on the routed wires
  and was run again by hand after the fix (``tests/README.rst``).
- Scan shift simulation of the final netlist (``make scan-shift`` on
  ``final.odb``): ``SCAN PASS: 16 chains, 2192 cycles``; 15 aclk chains of
  2,127 and 2,128 stages and the pclk chain of 84, no wrong bit at any
  ``scan_out`` and no stage error.
- Four-state reset simulation (``make fourstate``): ``FOURSTATE PASS``.

The target itself ended with an error, as it must with a failing sign-off
verdict and the crashed floorplan check.

ECO stage on the routed base
----------------------------

``make eco`` on ``final.odb`` with the flow's own parasitics
(``final.spef``) for both corners. It ran beside the sign-off run and was
held stopped for about an hour while that run needed the memory.

Repair, from the stage's log:

- ``repair_design``: 145 slew violations, 111 buffers in 145 nets, 5
  cells resized.
- ``repair_timing``: 483 setup endpoints, 184 cells resized, 5 buffers, 7
  clones, 93 pin swaps; its own estimate after repair -9.5 ps, with two
  endpoints left.
- ``repair_hold``: 2,131 hold endpoints, 2,827 hold buffers (+0.7% area);
  not all within the 15 ps margin.
- 6,036 nets to route again.

The repair timed new nets without parasitics (``EST-0027``: no estimated
parasitics, so wire load models, of which the kit has none), so its -9.5 ps
is optimistic; only the extraction after the ECO would measure it.

Detailed routing of the touched nets, on 12 threads with up to 44 GB
resident and swap in use: pass 0 left 12,357 markers and pass 1 1,082.
Pass 2 stopped the stage at 20% with an error::

    [ERROR DRT-1231] Pin engine\[2\].copy_engine.execute.bypass\[510\]$_DFFE_PP_/SI does not have access point

So the ECO wrote no database and its timing after extraction is not
measured. A cell that the ECO added, resized or moved stands where the
router finds no access to one of its pins; the stage does not yet check
pin access after its legalization, and that is open for the next routed
base.
