Timing-driven placement, global route and clock tree of the base
================================================================

This run took the base from synthesis (ABC at 800 ps, split header, source
end and completed-job sums) through the floorplan with scan flip-flops, the
power grid, timing-driven placement with the chains stitched after global
placement, global route and the clock tree with timing repair, on the
committed core of 313.2 x 195.48 um. Placement took 60 min at eight threads,
global route 13 min and the clock tree stage 24 min.

Results
-------

=====================  =============  =============  ===============
Figure                 Placement      Global route   Clock tree
=====================  =============  =============  ===============
WNS at SS (ps)         -30.8          -165.7         -21.7
TNS at SS (ps)         -41            -8,949         -182
Worst hold at FF (ps)  (ideal clock)  (ideal clock)  -65.8
Overflow                                0 on M2-M7
Cell area with taps    25,532 um2                    28,689 um2
Utilization            50.3%                         56.5%
=====================  =============  =============  ===============

Slack after placement uses placement parasitics and after global route the
routed estimate, both with ideal clocks. The clock tree column has propagated
clocks and is timed over the functional and shift modes at SS and FF.
Utilization is standard-cell area with taps over the core less the macros.

Placement (``place_timing.txt``)::

    slack levels  from         to           endpoint
    -30.8     26  engine[0]    engine[0]    engine[0].copy_engine.command.index[12]
     -6.4     26  engine[0]    engine[0]    engine[0].copy_engine.command.index[11]
     -4.2     27  engine[2]    engine[2]    engine[2].copy_engine.command.index[12]
      1.1     25  engine[1]    engine[1]    engine[1].copy_engine.decode.left[12]

Global route (``grt_route.txt``, ``grt_timing.txt``)::

    Layer  Resource  Demand   Usage   Overflow
    M2     1241249   595156   47.95%  0
    M3     1787251   779518   43.62%  0
    M4     1376412   365727   26.57%  0
    M5     1432561   209176   14.60%  0
    M6     1012380   192797   19.04%  0
    M7     1082472    23030    2.13%  0

    -165.6     14  window  window  window.channel[0].select.engine_return[2].data[42]

Clock tree (``cts_summary.txt``)::

    clock buffers: 2694
    hold buffers: 15374
    scene             setup       hold    setup_tns     hold_tns
    func_slow         -21.7      -52.6       -182.1       -879.6
    func_fast         144.8      -65.8          0.0     -11249.9
    shift_slow        189.6       29.2          0.0          0.0
    shift_fast        562.0      -10.9          0.0        -39.3

Diagnosis
---------

- After placement only three endpoints miss, all on the command index of an
  engine's command unit, whose byte select, field decode and step form one
  loop of 26 levels. Placement is within 5% of the period (-30.8 ps against
  -50 ps).
- At global route the worst paths are the return selectors of the west
  bank-port channel feeding engine 2 on the east side, the longest crossbar
  wires of the plan. The clock tree's repair brings them back to -21.7 ps.
- Hold repair does not converge: 15,374 hold buffers, and the fast corner
  still misses by 65.8 ps, at the scan inputs of registers behind clock gates
  (``engine[2].copy_engine.writer.queue_data``). The chains are stitched by
  location, so a chain runs from a register on a free branch of the tree to
  one behind a gate, whose clock arrives up to 150 ps later.
- A first clock tree without level balancing (on a placement by wirelength)
  had 245 ps of setup skew and 12,532 hold buffers with hold still at
  -120 ps. Balancing levels across the clock gates took the skew to 169 ps.
- The clock pins of two engines' data clock gates miss the slew limit (361.6
  and 327.5 ps against 320 ps).

Next
----

- Stitch chains within one clock-gate branch before moving to the next, so
  that neighbours on a chain share their clock.
- Buffer the data clock gates' inputs, or split the gates per engine half.
- Break the command unit's loop (the byte window as a shift register rather
  than a select by index).

Chains by clock branch
----------------------

The stitch was then changed to walk each stripe branch by branch (367
crossings between a free and a gated branch instead of 8,639, counted on the
wirelength placement). A clock tree on that placement, before hold repair
(``cts_tree.txt``), gave::

    scene             setup       hold    setup_tns     hold_tns
    func_fast         109.0     -128.0          0.0    -209241.6
    shift_fast        553.2     -121.3          0.0     -18965.8

against -232,779 and -15,880 ps of hold TNS on this run before repair, so
most misses before repair lie on functional paths from registers on the free
clock to registers behind a gate, whose clock arrives up to 220 ps later
(``engine[2].copy_engine.active`` at 421.6 ps against the gate's clock pin at
202.5 ps). After repair (``cts_summary.txt``) the difference is large:

=====================  ===================  ======================
Figure                 This run             Chains by branch
                       (timing-driven)      (wirelength placement)
=====================  ===================  ======================
Hold buffers           15,374               10,068
Hold WNS at FF (ps)    -65.8                -57.3
Hold TNS at FF (ps)    -11,250              -513
Setup WNS at SS (ps)   -21.7                -134.3
=====================  ===================  ======================

The misses that repair could not mend were at the scan inputs where chains
crossed branches, and with fewer crossings it converges. The setup figure of
the second column follows from its placement by wirelength.

