Clock branches balanced on the global routes
============================================

Why the routed base's bank-port branches arrive late although the
clock-tree stage balanced them, and what the global route stage now does
about it (``flow/route_clock.tcl``, ``8224eed``).

Three timings of one branch
---------------------------

One path was timed at SS with the clock path written out, capture at a
bank 8 read slot register (``window.bank[8].port.slot[0].data[41]``,
below ``window.bank[8].port.slot[0].gate``), on the same layout three ways:
``final.odb`` of ``runs/route_leaf_loads.rst`` on placement estimates (the
clock-tree stage's view), ``groute.odb`` of the same run on its global
routes (``estimate_parasitics -global_routing``), and ``final.odb`` with
its extraction ``final.spef``. Probe sessions of one corner each
(``report_checks -format full_clock_expanded``), not a flow stage.

Clock arrival at SS, ps:

============================================  ==========  ===========  ==========
Pin                                           placement   global       extracted
                                              estimate    routes
============================================  ==========  ===========  ==========
``clkbuf_2_0_0_aclk`` output (gates' tree)    192.7       249.0        223.0
``wire17163`` output                          226.2       304.5        276.3
``clkbuf_leaf_0_aclk`` output                 295.9       407.0        378.8
bank 8 slot 0 gate ``GCLK``                   348.2       462.6        430.8
bank 8 slot 0 register ``CLK``                411.1       536.4        497.9
channel 1 return register (free-running)      452.5       482.9        443.6
engine 1 ``reader.slot_data[7][50]``          403.8       482.6        457.8
bank 5 slot 0 register                        412.4       505.1        471.5
============================================  ==========  ===========  ==========

Against the channel 1 return register, the bank 8 slot register is 41.4 ps
early on placement estimates, 53.5 ps late on global routes and 54.3 ps
late on extracted wires; engine 1's is -48.7, -0.3 and +14.2 ps; bank 5's
-40.1, +22.2 and +27.9 ps. The global routes carry every figure about 35
ps later than extraction does, but each branch's offset from the
free-running register within 15 ps of its extracted offset, where the
placement estimate is off by up to 96 ps.

Where the time goes
-------------------

The wire is the difference. Load on the nets of the path (fF, at the
driver's output), placement estimate against extraction: 14.5 against
31.1 at ``clkbuf_1_0_0_aclk``, 10.8 against 19.5 at ``clkbuf_2_0_0_aclk``,
13.3 against 27.1 at ``delaybuf_24_aclk``. ``scripts/clock_wires.tcl`` on
``final.odb`` gives the routed lengths: ``clknet_1_0_0_aclk`` (driver at
x 138.5, y 93.6; sinks at 130.2, 106.5 and 176.6, 111.6) runs 141.0 um
(43.5 um on M4, 95.9 um on M5 to M7) where a Steiner tree of its three
pins is about 67 um: its route goes south to y 63 to 67 um and east along
it before it turns north to the far sink. ``clknet_2_0_0_aclk`` runs 103.9 um for sinks
40.6 um away, ``delaynet_24_aclk`` 124.8 um for 47.5 um. The macros block
M1 to M4 only (the SRAM abstract's obstructions), so the detours are not
round the macros. These nets keep to M4 to M7 (the flow's clock layers),
where the crossbar buses are planned over the banks (the specification's
floorplan section); whether they are what the route goes round was not
read, nor the congestion along it.

The placement estimate, a Steiner tree on M5, cannot see such detours, so
the tree stage balanced a tree whose upper nets are routed up to 2.5 times
as long; the global router makes the same detours as the detailed router
(the global-route column above), so its parasitics can judge the branches.

The change
----------

``flow/groute.tcl`` now runs ``flow/route_clock.tcl`` right after global
routing, before any repair. It times func_slow on the global routes and
runs the tree stage's branch balance (``flow/cts_balance.tcl``) again: each
clock gate's branch and each macro clock buffer is brought within 12 ps of
the free-running registers' mean, a late one by taking its clock from a
higher net (at most 4 levels up, onto a net of fewer than 8 loads), an
early one by a delay buffer ahead of it for each 18 ps. Each round is one
incremental global route, legalization and new parasitics, and the delay
buffers that a moved branch leaves idle are removed (the tree builder's
dummy loads excepted). ``ROUTE_CLOCK_ROUNDS`` (4) rounds run; the branch
offsets before and after go to ``reports/route_clock_before.txt`` and
``reports/route_clock_after.txt``.

Trial on the earlier base's global routes
-----------------------------------------

The script was run in a scratch session (4 threads) on ``groute.odb`` of
``runs/route_leaf_loads.rst``, whose tree is the one routed there, with
the global routes read back from the database::

                                       before       after 2 rounds
    free-running registers' mean        506.4 ps     506.4 ps
    branches (134), offset from it      -12.6 to     -34.0 to
                                        +112.9 ps    +34.6 ps
    latest                              bank 8 slot 1 (+112.9),
                                        bank 8 slot 0 (+108.7),
                                        bank 6 slot 0 (+102.4)
    moves                               round 1: 36 taken from higher nets,
                                        5 delayed, 14 idle buffers removed;
                                        round 2: 8 and 8, none removed

A second trial with the stage's four rounds gave the same first two
rounds; the third moved none and delayed 2, the fourth changed nothing.
After it the branches stood -11.0 to +34.6 ps from the mean. The latest
were drain reorder slots (lane 3 slots 7 and 6, +34.6 and +29.0 ps),
bank 6's write entry 3 (+29.4 ps), engine 1's data gate (+21.7 ps) and
three macro clock buffers (+18.6 to +23.2 ps), none of which found a
higher net that brought it nearer; bank 9's write entries, -34.0 and
-27.7 ps after two rounds, were within the tolerance. The free-running
registers themselves spread from 477.4 ps (1%) to 580.5 ps (99%) on those
routes (with the 89 pclk registers counted, as the report then did),
which the branch balance does not touch.

The free-running leaves as branches (``ROUTE_CLOCK_LEAVES=1``)
----------------------------------------------------------------

The same trial with each leaf buffer of the free-running tree counted as a
branch of its own (``ROUTE_CLOCK_LEAVES=1``, the option of ``d6d0272``), four
rounds::

    round   target (mean)   taken from higher nets   delayed
    1       506.4 ps        51                       205
    2       516.5 ps        18                       170
    3       534.2 ps        44                       689
    4       550.0 ps         2                       562

                               before           after 4 rounds
    free-running registers     478.5 (1%) to    537.5 (1%) to
                               580.6 ps (99%)   655.9 ps (99%)
    their mean                 506.4 ps         560.3 ps
    branches                   -12.6 to         -29.7 to
                               +112.9 ps        +71.7 ps

The late leaves found few higher nets to move to, while each round's
delay buffers raised the mean that the next round aimed at, so the target
ran away: the spread grew from 102.1 to 118.4 ps and the tree got 54 ps
later. The option is left off (``ROUTE_CLOCK_LEAVES=0``); a balance of the
free-running leaves would need a target that stays put and a way to make
the late tail earlier, which this balance does not have.

The clock report on global routes
---------------------------------

``scripts/clock_report.tcl`` now takes ``CHECK_SPEF=global`` (``make
clock-report CLOCK_SPEF=global``) to time the tree on the global routes
kept in the database. On ``groute.odb`` of ``runs/route_leaf_loads.rst``
at SS (run by hand, report to a scratch file)::

                                 global routes    extracted, routed
                                                  (vtclose.odb of
                                                  runs/route_leaf_loads.rst)
    aclk spread                  150.2 ps         153.4 ps
    aclk mean arrival            516.1 ps         473.2 ps
    latest sink                  bank 8 slot 1,   bank 8 slot 1,
                                 626.0 ps         585.6 ps
    free-running registers       475.8 to 584.7   432.2 to 532.1
    gates' clock pins            317.8 to 502.3   288.7 to 469.1

The global routes put the whole tree about 40 ps later than the
extraction does, and the spread within 3.2 ps of it, so the clock figures
can be judged on global routes before detailed routing.

The base rebuilt with the new tree, to global route
---------------------------------------------------

The clock tree of ``8224eed`` (scan chains ending below no gate, the
balance procedures shared), ``make cts THREADS=8``, 32 min: 16 of 16
chains end on a flip-flop below no gate, 525 leaf buffers moved, 2,563
clock buffers, 5,088 hold buffers, -24.4 ps of setup at SS (TNS -79.2 ps)
and +13.8 ps of hold at FF on placement estimates
(``reports/cts_summary.txt``).

Its global route at ``2f4c10b`` (``make groute THREADS=8``, 1 h 48 min,
pin access 18 min 30 s, global routing 10 min 36 s, no overflow, 1,755,655
um). The first start at ``d6d0272`` stopped at its first repair on
``EST-0104`` after the balance, which ``2f4c10b`` fixed. The balance
(``reports/route_clock_before.txt``, ``route_clock_after.txt``)::

                                      before          after 4 rounds
    free-running registers' mean      496.2 ps        496.3 ps
    branches, offset from it          -18.4 to        -10.2 to
                                      +119.9 ps       +32.0 ps
    rounds 1 to 3                     37, 11 and 1 taken from higher nets;
                                      11, 6 and 1 delayed; 17 idle buffers
                                      removed in round 1

Timing on the global routes before repair (``reports/route_before_repair.txt``)
against the earlier base's (``runs/route_leaf_loads.rst``), ps::

                      earlier base       this run
    setup at SS       -209.4 / -17,111   -255.8 / -26,478   (worst / total)
    hold at SS        -44.0              -1.4
    hold at FF        -64.1 / -10,340    -20.2 / -837
    shift hold at FF  -16.5              -11.6

The repairs: 471 buffers on 281 nets for slew; setup repair inserted 198
buffers, resized 192 cells, cloned 7 and removed 16, and stopped at
-47.7 ps on ``input_unit.header.stage3_at_end`` as before; hold repair
found 1,006 endpoints and inserted 889 buffers (1,129 on the earlier
base); the last slew round inserted 13. After them
(``reports/route_global_timing.txt``)::

    scene             setup       hold    setup_tns     hold_tns
    func_slow         -50.5       16.2       -238.3          0.0
    func_fast         225.5      -21.3          0.0       -133.2
    shift_slow        154.3       30.7          0.0          0.0
    shift_fast        514.6        3.6          0.0          0.0

The worst setup paths are the earlier base's (input unit header, 26 and 27
levels, -50.5 to -34.7 ps), then two channel return registers at -12.2
and -11.7 ps (``reports/groute_timing.txt``). Hold at FF was left at
-21.3 ps: probe sessions at FF on the same routes put the worst six
endpoints at bank 8's and bank 4's read slot registers (bank 8 slot 1 from
bank 1's write entry 3, -21.3 ps; bank 8 slots 0 and 1 from
``inflight_engine``, -19.2 and -18.3 ps; bank 4's slot tags, -12.0 and
-11.6 ps).

The tree at the stage's end, ``clock_report.tcl`` at SS on its global routes
(``CHECK_SPEF=global``, run by hand to a scratch file)::

                                 earlier base     this run
    aclk spread                  150.2 ps         128.6 ps
    aclk mean arrival            516.1 ps         501.3 ps
    latest sink                  bank 8 slot 1,   bank 4 slot 0,
                                 626.0 ps         575.5 ps
    free-running registers       475.8 to 584.7   465.9 to 572.9
    clock pins over 60 ps at TT  (not run)        15

The branches had moved after the balance: bank 4's read slot 0 stood
within +20.4 ps of the mean after it (it is not among the ten latest in
``route_clock_after.txt``) and at +55.5 ps at the end (mean 553.9 ps), bank
8's read slots at +52 to +54 ps, bank 6's slot 0 at +42 ps. The repairs
placed about 1,570 buffers, and their legalization moved cells, clock
buffers among them, whose nets the incremental route then routed again;
no repair buffer drives a clock net (the drivers of every clock net in
``cts.odb`` and ``groute.odb`` are the tree's own buffers and gates). Which
moves made the branches later was not read. The stage now balances again
after the repairs (``843d6e5``).

Registers at ports, by a probe (not a flow script) that takes every
register reached from a port other than the clocks, resets and test
controls through buffers and inverters only, on the same routes: 2 more
than 50 ps from the mean of all ``aclk`` clock pins (501.0 ps), both scan
chain ends in engine 0 (``plan.queue_literals[0][5]`` on ``scan_out[0]``,
+71.7 ps; ``decode.offset_hold[5]`` on ``scan_out[1]``, +55.1 ps). The
chains now end below no gate, as built, but these two ends lie among the
free-running tree's late registers in engine 0.

Wide tree nets cut in two (``flow/cts_split.tcl``)
--------------------------------------------------

The late tail of the free-running registers was read on the earlier
base's global routes with a probe session (every free-running register's
arrival at SS, averaged by leaf buffer, with the chain of buffers above):
the 592 registers of the leaf buffers whose registers average 50 to 76 ps
after the 508.6 ps mean all hang below
``clkbuf_6_20__f_aclk_regs`` and ``clkbuf_6_21__f_aclk_regs``, both driven
from ``clkbuf_5_10_0_aclk_regs``. Their nets drive 16 and 21 cluster
buffers over 142.1 and 143.0 um of routed wire (``scripts/clock_wires.tcl``
on ``final.odb``), the parent net 4 loads over 122.5 um. On the rebuilt
tree's placement the widest such nets drive 11 to 23 cluster buffers over
50 to 96 um.

The tree stage now cuts every tree net of buffers only with at least
``CTS_SPLIT_LOADS`` (10) loads over a span of at least ``CTS_SPLIT_SPAN``
(50 um) in two across its longer side: the half nearer the buffer keeps
it, the other half gets a copy of it at its centre, fed from the same net.
It was tried on the base in a build of its own (a git worktree with its
own build folder, the tree stage at the same inputs), then taken into main
with the same files, so its tree stage result stands for main's.

``make groute THREADS=6`` there (tree 33 min, global route 2 h 15 min,
beside the base's own global route): 18 nets cut
(``reports/cts_split.txt``), 9 of the last H-tree level and 9 below the
engines' command FIFO gates. Against the base without the cut (both with
the single balance of ``2f4c10b``):

==========================================  ==============  ==============
Figure                                      without         with the cut
==========================================  ==============  ==============
Tree stage: clock / hold buffers            2,563 / 5,088   2,559 / 5,210
Tree stage: setup SS / hold FF (estimates)  -24.4 / +13.8   -26.0 / +13.8
Free-running mean on global routes          496.2 ps        538.2 ps
Branches before the balance                 -18.4..+119.9   -27.7..+68.9
Branches after it (4 rounds)                -10.2..+32.0    -11.3..+27.5
Before repair: setup SS / hold FF           -255.8 / -20.2  -264.3 / -28.5
Hold buffers on global routes               889             1,343
After repair: setup SS (TNS)                -50.5 (-238.3)  -52.0 (-260.9)
After repair: hold FF                       -21.3           +6.4
Stage's end, global routes: aclk spread SS  128.6 ps        106.0 ps
Same at TT                                  127.0 ps        97.9 ps
Free-running registers' spread at SS        107.0 ps        95.6 ps
Clock pins over 60 ps at TT                 15              12
Registers at ports over 50 ps from the      2 (worst 71.7)  0 (worst 27.8)
mean (probe)
==========================================  ==============  ==============

The whole tree came out about 40 ps later on global routes (the
free-running mean 538.2 against 496.2 ps); why was not read. The latest
sink at the end is a free-running register in engine 0's input staging
(``input_unit.engine[0].staging.out_data[53]``, 608.7 ps at SS against a
541.6 ps mean), so the free-running tail is smaller but not gone. Setup
is unchanged in kind (the input unit's header paths); hold repair needed
454 more buffers and met hold at every scene. The cut is in main
(``ad0f4d4``), and the base's global route was started again from this
tree with the balance after the repairs (``843d6e5``).

The base's global route with the cut and the second balance
-----------------------------------------------------------

``make groute THREADS=8`` at ``ad0f4d4`` on the cut tree (the tree
stage's result of the trial above, taken over with its signature, since
main's tree files are the trial's), beside the delta's tree and global
route. The first balance repeated the trial's rounds exactly (29 and 5
taken from higher nets, 11, 12 and 3 delayed; 538.2 ps mean). After the
repairs (516 slew buffers, 1,343 hold buffers, setup repair stopped as
before) the branches stood -10.4 to +28.2 ps from the 537.2 ps mean
(``reports/route_clock_repaired_before.txt``): with the cut, the repairs
did not take the branches late again as they had on the uncut tree. The
second balance then moved one branch in two rounds and left the range as
it was (``route_clock_repaired_after.txt``).
The last hold repair inserted 53 buffers. The stage ended after 2 h 20 min
(``reports/route_global_timing.txt``)::

    scene             setup       hold    setup_tns     hold_tns
    func_slow         -52.0       30.7       -294.1          0.0
    func_fast         215.6       15.0          0.0          0.0
    shift_slow        152.1       30.7          0.0          0.0
    shift_fast        514.8       15.0          0.0          0.0

Hold meets its 15 ps margin at FF in both modes; setup at SS is the input
unit's header paths as before (-52.0 to -36.9 ps). This ``groute.odb`` is
the base's next detailed route; the clock report on its global routes was
not run before the machine's stop.

.. image:: route_clock_groute_density.png
   :width: 450

The placement density of that ``groute.odb`` (``make
build/lacewing/reports/groute_layout.png``, ``flow/image.tcl``): the bank
columns flush with the north edge and the engines' FIFOs in the corners,
as on the earlier base; it was looked at, not measured.

At the machine's stop the delta's global route at ``ad0f4d4`` had finished
its first balance (free-running mean 563.4 ps) and its setup repair, and
was in hold repair; the stop ends it with no database, and its tree
(``cts.odb``) is kept.
