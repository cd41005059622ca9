Second placement of the four-engine base
========================================

This run took the four-engine netlist through floorplan, power grid,
timing-driven placement and global route (``make grt``) on a core of
319.68 x 199.8 um, with 18.5 um FIFO channels and a placement density of
0.58. It differs from *First placement of the four-engine base* in those
settings and in a slightly later RTL (178,613 synthesized cells against
178,634).

The core was sized from the synthesized cell area (23,333 um2), the scan swap
(31,806 flip-flops at 0.0729 um2 more each, 2,319 um2), 5% for the clock
tree and repair, and about 600 um2 of taps: 27,530 um2 at 52% of the area
outside the 10,487 um2 of macros gives 63,430 um2, or 318.6 x 199.1 um at
1.6:1. The core of the specification, 313.2 x 195.48 um, is smaller.

Results
-------

Timing is at SS with 5% derates, 30 ps of setup uncertainty and ideal
clocks. ``place`` is after detailed placement, ``grt`` after global routing
with parasitics from the routes.

=====================  ===========  ===========
figure                 place        grt
=====================  ===========  ===========
WNS (ps)               -136.8       -166.8
TNS (ps)               -3,215       -8,331
worst hold (ps)        -10.2        -10.3
overflow               (none run)   0 on every layer
placed cells           169,845      169,845
cell area (um2)        23,073       23,073
=====================  ===========  ===========

Global route used 44.9% of M2, 38.1% of M3, 17.7% of M4, 10.1% of M5,
16.5% of M6 and 1.5% of M7 over the whole die, with 1,458 mm of wire. The
congestion picture shows the hottest routing at the south ends of the two
bank channels and along the band under the window, where the drain meets
the channels.

The worst paths (``reports/grt_timing.txt``):

=========  ======  =================================================  ========================
slack(ps)  levels  endpoint                                           cause
=========  ======  =================================================  ========================
-166.8     26      ``regfile.done_count[31]``                         32-bit increment
-143.5     25      ``input_unit.header.stage2_end_addr[35]``          40-bit address sum
-132.0     26      ``input_unit.header.stage2_cmd_addr[36]``          40-bit address sum
-83.7      24      ``engine[3].copy_engine.reader.read_busy[8]``      from engine 2's register
-71.9      22      ``engine[1].copy_engine.reader.entry_bank[0][6]``  window reader
=========  ======  =================================================  ========================

- ``done_count`` is mapped as a ripple chain of 18 OR2 and OR3 gates. ABC
  was given 1000 ps and met it by its own estimate, which leaves nothing for
  wires, buffers and the derate.
- The header's address sums take 24 to 26 levels in one cycle.
- The engines' reader paths start at ``engine[2].copy_engine.drain_ptr_q``.
  Each engine registers the drain pointer, and synthesis merged the four
  equal registers into one, which then drove all four engines across the
  die.

Both synthesis causes are taken up in *Registers kept apart, ABC at 800 ps* (``synth_keep_abc800.rst``).

Checks
------

- ``signoff run signoff/lacewing.toml --early build/lacewing/place.odb``
  (``build/signoff-early``): SIGNOFF PARTIAL, with lock, placement (taps on
  all 169,845 cells), constrained, exceptions and sdc passed.
- ``check_power_grid``: both nets in one piece.
- ``scripts/check_floorplan.tcl`` on ``place.odb``: 9 passed, scan chains open
  (none yet), and utilization failed::

      FAIL utilization: 43.2% now, 47.6% with 31806 flip-flops as scan flip-flops

  Placement removed more synthesis buffers than it added, so the placed
  cells came to 23,073 um2, 1% under the synthesized area. With the scan
  swap the base stands at 47.6% before the clock tree, against 48% for the
  check. The smaller core of the specification answers this.
- Not run: clock tree, detailed route, DRC, hold at the fast corner, and the
  routing use over the window alone, which the architecture plans at about
  70% of the M6 tracks. Only the whole die's figure is known.
