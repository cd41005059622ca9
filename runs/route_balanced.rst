Routed base with the corrected netlist and the balanced clock tree
==================================================================

This run carried the base through detailed routing, fill and the hand-off
views with every fix since the first sign-off run: the netlist with
don't-cares kept, bank rows 0.48 um apart, the 10.8 um mesh, port buffers,
the clock tree balanced by delay with chains walked by clock leaf, and
repair on global routes. Placement is ``place_keepdc``, the clock tree
``cts_balanced`` and the global route ``groute_balanced``
(``runs/cts_structure.rst``, ``runs/groute_repair.rst``), all with the flow
at ``a16df11``. ``make route`` ran alone on the machine, then
``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` from ``7871f48``, whose
stage scripts are the same.

Detailed route
--------------

2 h 10 min on 12 threads (21 h 24 min of processor time), 47.3 GB at the
peak with up to 37 GB in swap. Pin access took 6 min 37 s. Markers after
each pass, from ``logs/route.log``::

    pass 0   60,852    33 min 35 s
    pass 1    7,774    51 min 36 s
    pass 2    4,913    27 min 47 s
    pass 3      138    11 min 6 s
    pass 4        5     2 min
    passes 5 and 6: 2, pass 7: 0

No marker is left and no antenna rule is broken (``route_summary.txt``).
The eight M4 spacing markers of the first routed base, at the abutted bank
rows, are gone with the rows 0.48 um apart. 1,374,777 um of wire (M2 17%,
M3 32%, M4 24%, M5 12%, M6 10%, M7 2%).

.. image:: route_balanced_routing.png
   :width: 450

.. image:: route_balanced_density.png
   :width: 450

The second picture is the cell density. The two bank-port channels between
the bank columns are the densest part of the core, as on every placement.

Timing of the flow's own extraction
-----------------------------------

``reports/final_timing_summary.txt`` (OpenROAD, ``final.spef``)::

    scene             setup       hold    setup_tns     hold_tns
    func_slow         -65.1       13.3      -2093.6          0.0
    func_fast         166.1       -7.8          0.0       -101.0
    shift_slow        176.4       21.2          0.0          0.0
    shift_fast        526.0       -4.8          0.0         -7.4

=========================  ==============  ===============  =============
Figure                     first routed    global route     routed, this
                           base            (balanced tree)  run
=========================  ==============  ===============  =============
Setup WNS at SS            -252.5 ps       -50.7 ps         -65.1 ps
Setup TNS at SS            -24.4 ns        -0.44 ns         -2.09 ns
Hold at FF                 -65.5 ps        -1.3 ps          -7.8 ps
Router markers             8               \-               0
Data pins over 320 ps      1,082           71               about 270
=========================  ==============  ===============  =============

The first column is from the sign-off command (``runs/base_full_pass.rst``),
the others from the flow. Setup came out 14 ps worse routed than at global
route, against the 20 to 45 ps better that smaller ASAP7 blocks show.

The worst setup paths all end at the channel return registers
(``window.channel[0].select.engine_return[2]``) and start at the bank
read registers of bank 8. The setup skew report::

    600.4 source latency window.bank[8].port.slot[0].data[62]$_DFF_P_/CLK ^
   -387.3 target latency window.channel[0].select.engine_return[2].data[62]$_DFF_P_/CLK ^
     30.0 clock uncertainty
    -12.0 CRPR
    231.0 setup skew

Bank 8's read registers (clock gate ``slot[0]``) are clocked 600 ps after
the edge at SS, where the balanced tree put them at 566 ps on estimated
wires, and 128 ps after the registers' mean.

Clock tree on extracted wires
-----------------------------

``make clock-report`` on ``final.odb`` with ``final.spef``:

=================================  ==============  ==============
Figure                             clock tree      routed
                                   (estimated)
=================================  ==============  ==============
``aclk`` spread at SS              93.9 ps         169.5 ps
``aclk`` mean arrival at SS        475.8 ps        472.5 ps
Latest ``aclk`` sink at SS         540.9 ps        600.6 ps
Clock pins over 60 ps at TT        26              430
Worst clock pin slew at TT         119.3 ps        219.4 ps
=================================  ==============  ==============

The 430 pins lie on 54 nets. Nearly all are leaf nets below the clock gates
of the bank ports (``window.bank[N].port.slot`` and ``write_entry``), in
the two bank-port channels, with 7 to 16 sinks over 30 to 70 um. Each is
driven by a ``BUFx12f`` whose output slews in 10 ps. The slew is the wire:
the worst net (``clknet_3_5_0`` below bank 10's ``slot[0]`` gate, 15 sinks
over 44.5 um) has 24.6 fF and 5.6 kohm of extracted resistance, single
segments up to 1.1 kohm. That is about 50 ohm/um, the platform's default
clock-wire figure, where the clock-tree stage estimates clock wires as M5
(19 ohm/um). In the crowded channels the router takes these leaves to the
flip-flops through long lower-layer segments and via stacks.

The same wires set the spread: the late gate branches are the channel ones
(bank 8 ``slot[0]`` mean 573.5 ps at SS, ``write_entry[1]`` up to 586.8 ps),
so the setup skew above and the clock slew miss have one cause.

Own checks on the final database
--------------------------------

- Floorplan check (``CHECK_DB=build/lacewing/final.odb make
  check-floorplan``): every item passes. Utilization 55.2% (28,016 um2 of
  standard cells over 61,224 um2 of core less 10,487 um2 of macros),
  163,683 logic cells of 186,175 placed, signals on M1 to M7 on 187,544
  nets, 32,251 scan flip-flops all on a chain.
- Clock report: at SS the spread of 169.5 ps misses 100 ps, and at TT the
  430 slew misses, both now open under ``clock_report.skew`` and
  ``clock_report.slew``.
- Views check (``make check-views`` on the views that ``make signoff``
  wrote): passes at SS, TT and FF. Every input's setup arc equals the
  block's own timing (0.00 ps as printed) and every output's clock-to-output is
  within 0.41 ps. ``apb_pslverr``, 24 to 27 ps early in the model of the
  first routed base, is now within 0.2 ps, so its pending row is dropped;
  that base had no port buffers. Both written SDC files stand alone (1,592
  port delays as plain numbers each).
- Scan shift simulation on ``final.odb`` with the chain list after the
  clock tree: ``SCAN PASS: 16 chains, 2209 cycles`` (15 ``aclk`` chains of
  2,144 and 2,145, the ``pclk`` chain of 84).
- Four-state simulation: ``FOURSTATE PASS``.

Sign-off run
------------

``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` (signoff 1.6d) on
``final.odb`` and ``final.gds`` of this run. It took 1 h 39 min to its verdict, ``SIGNOFF FAIL lacewing (not signed
off): 22 passed; failed: rtl, routing, ir; open: slack, clocks,
electrical``::

    PASS  lock, design, size, structure, equiv, bench (16 of 16),
          coverage, mutants, gatesim (24 of 24), power, placement,
          crossings, grid, drc, lvs, macros, parasitics, corners,
          exceptions, sdc (23 of 23), constrained (19 of 19), goals
    FAIL  rtl (6 of 7), routing (5 of 6), ir (2 of 3): only on their
          stale pending rows
    OPEN  slack (39 of 42), clocks (13 of 16), electrical (7 of 13)

- rtl, routing and ir fail only because their pending rows matched
  nothing (``nothing fails under the pending row``): the logic check
  passes on the routed netlist, routing is clean (no spacing marker at the
  bank rows), and the static drop is 2.04% of ``VDD`` and 1.98% of ``VSS``
  (3.73% and 3.56% with the 21.6 um mesh). The three rows are removed, so
  the misses left are the three open groups.
- The record (``runs/signoff.csv``): setup -0.065053 ns, hold -0.007839 ns,
  175.4 mW, 27,776.6 um2 of cells, 1,375,030 um of wire, 133,101 timed
  endpoints.
- slack: setup -65.05 ps at SS, 92 of 66,130 endpoints, -2.094 ns in all;
  hold -7.8 ps at FF in func and shift, 45 endpoints, -0.10 ns. The
  sign-off figure equals the flow's own to 0.1 ps.
- clocks: 405 of 32,260 clock pins over 60 ps at TT (219.4 ps at worst),
  and two port registers (bank 8's write data) 57.6 ps from the mean
  ``aclk`` arrival against 50 ps.
- electrical: 304 data pins over 320 ps at SS (449.7 ps at worst), 90 at
  TT and 85 at FF. Capacitance and fanout pass, and every input port now
  has its buffer.
- drc ran the deck on 128 of the die's 640 windows and found nothing in the
  judged rules.

What follows
------------

- The bank-port leaf nets are the next fix. On the routed database an ECO
  can split each leaf net that misses 60 ps at TT, with a second clock
  buffer beside the far half of its sinks driven from the same parent net,
  which keeps the level and takes the wire's delay and slew down together.
  For the next clock tree, the stage must see the wires that the channels
  give: the M5 estimate hides about 2.5 times the resistance.
- The slew misses on data pins (about 270, up to 450 ps) are mostly the
  same legalization effect as at global route; the global route now
  repeats the slew repair after legalization (not yet run).
