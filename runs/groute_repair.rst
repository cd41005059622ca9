Repair on global routes
=======================

The routed base missed setup by 252.5 ps at SS, with 1,082 data pins over
the 320 ps slew limit, because the flow did not repair on global routes.
This run took the clock tree of ``cts_leaf`` (netlist of the first sign-off
run, bank rows apart, port buffers, 10.8 um mesh, new tree, chains by clock
leaf) through ``flow/groute.tcl`` with repair on (``ROUTE_REPAIR=1``): slew
and capacitance repair, setup repair and hold repair on the global routes'
parasitics, then detailed placement and the incremental global route.

Figures
-------

From ``reports/route_before_repair.txt`` and
``reports/route_global_timing.txt``::

    scene             setup       hold    setup_tns     hold_tns
    before repair
    func_slow        -187.0      -37.8     -15745.8       -955.1
    func_fast         130.7      -55.1          0.0      -8104.6
    after repair
    func_slow         -53.1      -13.2       -649.3        -13.2
    func_fast         198.3      -51.0          0.0       -719.2

=============================  ==============  ==============
Figure                         ``groute_gap``  this run
                               (no repair)
=============================  ==============  ==============
Setup WNS at SS                -116.7 ps       -53.1 ps
Setup TNS at SS                -24,465 ps      -649 ps
Hold at FF                     -47.3 ps        -51.0 ps
Overflow                       0               0
Slew repair                    none            87 buffers on 60 nets
Setup repair                   none            194 buffers, 11 clones
Hold buffers on global routes  none            1,385
Global route wirelength        \-              1,713,425 um
=============================  ==============  ==============

The log ends setup repair with ``RSZ-0062 Unable to repair all setup
violations``. Global routing on 183,318 nets took 6 min 43 s.

Worst path after repair
-----------------------

Timed again on the saved database with its global routes::

    476.6 ^ window.bank[3].port.slot_head/CLK
    958.8 ^ _285740_/Y (AND2x2)          14 levels of the return select
   1005.9 ^ place8828/Y (BUFx10)         39 loads, 55.2 fF
   1248.5 ^ _294930_/Y (AO222x2)         242.6 ps, 500 ps slew at its A1
   1388.4 ^ window.channel[1].select.engine_return[1].data[54]/D
   1385.5 ^ capture clock (385.5 ps after the edge)
     -53.1   slack

Two causes stand out:

- The select of a channel's return multiplexer leaves one ``BUFx10`` for
  all 64 bits of a return bus, and the wire to the far bits gives 500 ps of
  slew at the last ``AO222``. The slew repair ran before timing and hold
  repair and did not see it afterwards: 193 slew, capacitance and fanout
  misses were left in the final report. ``flow/groute.tcl`` now runs the
  slew repair once more after hold repair.
- The return register is clocked 91 ps before the bank port register that
  starts the path. Both are free-running registers; their leaves differ by
  more than the 71 ps spread of the free-running registers measured at the
  clock-tree stage. The tree is balanced by levels, not by the delay of the
  branches, and nothing in the flow uses this skew in the path's favour.

The base with the corrected netlist
-----------------------------------

The same stages on the netlist with don't-cares kept
(``runs/synth_netlist_check.rst``): placement ``place_keepdc``, the clock
tree with chains by leaf in depth-first order ``cts_keepdc`` (5,317 hold
buffers), and this global route with the second slew repair::

    scene             setup       hold    setup_tns     hold_tns
    before repair
    func_slow        -173.5      -39.5     -12006.7       -591.9
    func_fast         152.9      -60.8          0.0      -7104.5
    after repair
    func_slow         -48.7       17.7       -246.1          0.0
    func_fast         198.6        3.5          0.0          0.0
    shift_fast        518.2        6.8          0.0          0.0

.. image:: place_keepdc_layout.png
   :width: 450

The picture is the placement density of ``place_keepdc`` (flow at
``a605be9``); the clock tree ran at ``5173158`` and this global route at
``b75816f``. The earlier-netlist run above used the flow at ``1aa62f3``.

Slew repair put 200 buffers on 117 nets, setup repair 215 buffers and 7
clones, hold repair 1,593 hold buffers. Four pins stay over the slew limit,
by at most 9 ps (329 ps), against 193 misses of up to 500 ps without the
second slew repair. Hold is met in every scene on the global routes. No
overflow; 1,753,384 um of global routes.

The balanced clock tree
-----------------------

The same global route on the balanced clock tree ``cts_balanced``
(``runs/cts_structure.rst``), flow at ``a16df11``, ``make groute
THREADS=10``, as ``groute_balanced``::

    scene             setup       hold    setup_tns     hold_tns
    before repair
    func_slow        -155.6      -36.1     -14345.4       -503.2
    func_fast         190.3      -48.2          0.0      -4590.6
    after repair
    func_slow         -50.7       23.4       -444.7          0.0
    func_fast         198.0       -1.3          0.0         -1.3
    shift_fast        518.3       -1.3          0.0         -1.3

Balancing took 18 ps off the worst setup path before repair (-173.5 to
-155.6 ps). After repair the figures are close to the unbalanced tree's.
Slew repair put 211 buffers on 126 nets, setup repair 219 buffers and 10
clones, hold repair 2,201 hold buffers. No overflow; 1,764,394 um of
global routes; M2 at 58.6% and M3 at 50.8% of their tracks.

The second slew repair found one miss, but the report after the
legalization and the incremental global route that follow it lists 71
pins over 320 ps, up to 412 ps. Legalizing the 2,600 new buffers moved
cells and so lengthened wires that no repair saw. The next global route
repeats the slew repair on the routes after legalization.

What is open
------------

- The routed figure of this database was not measured: its detailed route
  was not started, because the machine's time went to the base with the
  corrected netlist.
- Hold at FF stayed at -51 ps after hold repair on the global routes of
  the earlier netlist. On the corrected netlist it was met (+3.5 ps).
- Whether the global-route estimate is within 20 ps of the routed figure
  is not known yet.
