Runs
====

``runs.csv`` has one row for each run that decided something. Slack is at
the slow corner (SS, 0.63 V, 100 C) with 5% derates, 30 ps setup and 8 ps
hold uncertainty and ideal clocks before the tree. Hold before the tree is
shown for reference only. Area is standard-cell area without macros. Each
run has a record:

- ``synth_abc_library.rst``: why synthesis merges the kit's combinational
  Liberty files itself.
- ``synth_engines.rst``: the first full synthesis, the recount at six, five
  and four engines, and the engine count.
- ``floorplan_six_engines.rst``: the first floorplan, which set the FIFO
  channel width and the macros' check derates.
- ``place_e4.rst``: the first placement of the four-engine base.
- ``place_e4_second.rst``: the second placement and global route, on a
  slightly larger core.
- ``place_e4_scan.rst``: the first placement with scan flip-flops and local
  resets, which showed the ripple adders and the unconstrained scan ports.
- ``place_cts_timing_driven.rst``: timing-driven placement within 5% of the
  period, global route without overflow, and the clock tree with its hold
  misses.
- ``route_base_first.rst``: global route after the clock tree without
  overflow, and a detailed route that ran out of memory.
- ``route_memory.rst``: the detailed router's memory against its progress
  and thread count, which set 12 threads and a swap file.
- ``rtl_check.rst``: the failing logic check of the netlist against the
  RTL, and the register-name experiment that ruled names out.
- ``base_full_pass.rst``: the base from timing-driven placement with the
  chains by clock branch through the clock tree, routing, GDS and the whole
  sign-off run.
- ``synth_netlist_check.rst``: the logic check of the netlist against the
  RTL brought to a pass by keeping don't-cares in synthesis, and the buffers
  that synthesis inserts.
- ``cts_structure.rst``: the clock tree by branch, the tree settings, the
  clock buffer per macro and the scan chains walked again by clock leaf.
- ``eco_stage.rst``: the ECO stage on the routed base, the router's stop on
  a pin whose wire ended on a global-route cell line, and the fixes.
- ``groute_repair.rst``: repair on global routes, from -187 ps to -53 ps
  at SS, and the return select's fanout and clock skew behind what is left.
- ``route_balanced.rst``: the routed base with the balanced clock tree and
  repair on global routes.
- ``delta_execute.rst``: the delta revision's execute stage and its
  throughput on delta chunks.
- ``delta_backend.rst``: the delta revision placed, with its clock tree and
  global route, in the base outline.
- ``vtswap.rst``: SLVT twins on the routed base's setup paths, and the
  sign-off run of that layout.
- ``clock_leaf_wires.rst``: why the bank ports' clock leaf nets miss the
  slew limit (signal layers, buffers far from their sinks), and the ECO
  that moves their buffers, tried up to routing.
- ``vtclose.rst``: Vt rounds timed one corner a session, RVT twins on hold
  paths, and the sign-off run in which no endpoint fails setup or hold.
- ``route_leaf_moves.rst``: the clock tree with leaf buffers moved to
  their sinks, its global routes, and a detailed route stopped early.
- ``route_leaf_loads.rst``: the base rebuilt with the leaf moves and their
  dummy loads, routed clean, finished, and through the Vt rounds.
- ``signoff_leaf_loads.rst``: the first sign-off run of the routed
  rebuilt base after the Vt rounds: slack passes; clocks and electrical
  open, with the nets behind each.
- ``eco_far_groups.rst``: the ECO stage with copies of clock buffers for
  far groups of loads, on the routed rebuilt base: the first run stopped
  in the router (DRT-1231); the copy at engine 1's data gate made its
  clock 52 ps later, so copies are limited to 40 um; the second run
  stopped on the same pin; no routed result.
- ``scan_chain_ends.rst``: the port registers over the skew limit are
  scan chain ends behind clock gates; chains now end below no gate.
- ``route_clock.rst``: why the bank-port branches arrive late on routed
  wires (detoured upper clock nets that the placement estimate cannot
  see, and that the global routes do show), and the branch balance that
  the global route stage now runs on its own routes; the free-running
  leaves balanced the same way made the spread worse.
- ``throughput_draws.rst``: the workload's throughput over 16 draws of
  the fabric, at fixed read latencies from 8 to 128 cycles, with six
  engines and on delta chunks, then over 1,000 draws, from which the
  listed figures come (the worst draw rounded down to the next 0.05); the
  target is missed, and a probe of the drain shows where the time goes.
- ``relayout.rst``: both revisions laid out again on the RTL of
  ``ee3b5b4`` (job completion waits for owed R beats): the base routed and
  through the Vt rounds, the balance trials, and both revisions built
  again with the balance rules of the fifth trial in the global route.
