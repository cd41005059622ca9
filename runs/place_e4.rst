First placement of the four-engine base
=======================================

The four-engine netlist (``synth_e4``) was placed on a core of
320.004 x 199.8 um with the floorplan of ``flow/floorplan.tcl``: the twelve
banks as four columns of three flush with the north edge, two 20 um bank-port
channels, the drain band below, two engines on each side with their FIFOs on
the outer edges. Global placement ran at a target density of 0.60, once
timing-driven and once driven by wirelength alone.

.. image:: place_layout.png
   :width: 450

The picture shows the timing-driven run with the placement density map over
the macros.

Results
-------

=========================  ================  ===============
Figure                     Timing-driven     Wirelength only
=========================  ================  ===============
WNS at SS (ps)             -111.4            -472.6
TNS at SS (ps)             -2,486            -332,571
Worst hold, ideal clock    -12.8             -4.2
Placement run time         58 min            5 min
Utilization, no scan       43.1%             43.1%
=========================  ================  ===============

Worst paths of the timing-driven run (``place_timing.txt``)::

    slack levels  from         to           endpoint
   -111.4     26  input_unit   input_unit   input_unit.header.stage2_end_addr[36]
   -101.4     25  input_unit   input_unit   input_unit.header.stage2_cmd_addr[36]
    -98.5     26  top          regfile      regfile.done_count[31]
    -24.1     16  engine[1]    engine[0]    engine[0].copy_engine.writer.wr_data[32]

Worst paths of the wirelength run::

   -472.6     19  areset_sync  input_unit   input_unit.engine[3].stream.lit_remain[4]
   -469.9     19  areset_sync  placement    placement.write.beat_count[2]
   -422.8     18  areset_sync  engine[0]    engine[0].copy_engine.writer.queue_count[1]

Diagnosis
---------

- Without timing-driven placement the synchronized reset, which reaches the
  synchronous reset of every control register, is the longest path. Its net
  spans the whole core, and the tree that ``repair_design`` builds for it is
  not balanced against the data paths. Timing-driven placement pulls its
  loads together and buffers it, at ten times the run time.
- With it, the two worst groups are in the header parser, where a 12-bit
  offset sum feeds a 38-bit address sum in the same cycle, and in the
  completed-job counter, a 32-bit increment behind the reset tree. Neither is
  on the engine, window or drain paths that the plan budgets. Only 17
  endpoints are worse than -50 ps.

Fixes for the next run
----------------------

- Header parser: register the offset sums one stage earlier, or split the
  address sum with a carry select.
- Completed-job counter: split the increment into two halves with a
  precomputed upper increment.
- Reset: register the synchronized reset once more beside each unit, so that
  each unit's reset net is local. The release then takes one cycle more,
  which the minimum reset length of 40 ns still covers.
- The core is reduced to 313.2 x 195.48 um, which puts the scan netlist at
  51% as the floorplan check computes it.

Smaller core
------------

The same flow on the reduced core of 313.2 x 195.48 um (the committed
settings, as CI runs them) gave a worst slack of -174.9 ps and TNS -3.55 ns,
with the same worst group in the header parser (28 levels) and 45.5%
utilization before scan (50.0% projected with scan flip-flops). The header path
is 63 ps worse than on the larger core. We have not traced why. The picture of that run is
``place_layout_core313.png``.

Not run
-------

This placement has no scan flip-flops, no clock tree and no timing repair.
No detailed route was started.

Global route
------------

Global route of the timing-driven placement (``flow/grt.tcl``, signals on M2
to M7) ended with no overflow after seven extra iterations::

    Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
    M2      1437258    623244   43.36%      0 /  0 /  0
    M3      1882128    682262   36.25%      0 /  0 /  0
    M4      1449679    253160   17.46%      0 /  0 /  0
    M5      1503145    154338   10.27%      0 /  0 /  0
    M6      1058508    163804   15.47%      0 /  0 /  0
    M7      1133269     18246    1.61%      0 /  0 /  0

The plan expected M6 over the window to carry the crossbar at about 70% of its
tracks. At four engines it carries 15% overall, so the crossbar is not the
routing limit at this size.

With global-route parasitics the worst slack is -155.5 ps (TNS -24.2 ns). The
worst group now starts in one engine and ends in the write data register of
another (``engine[1]`` to ``engine[0].copy_engine.writer.wr_data``, 12
levels). Flat synthesis merges registers that hold equal values across
engines, so one engine's logic is driven from a register placed beside
another engine, across the window. The next synthesis must keep each
engine's registers its own (no register merging across instances, or a
hierarchical synthesis of the engine).
