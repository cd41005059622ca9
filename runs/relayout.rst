Both revisions laid out again on the RTL of ee3b5b4
===================================================

The RTL changed at ``ee3b5b4``: the register file holds the placement
unit's completion until the input unit is idle, so that a read beat owed
by a completed job is taken before the ``clear``. The netlist changed, so
every stage of both revisions ran again from synthesis, with the stage
scripts and constraints of ``ee3b5b4`` (the tree and global route
scripts as at ``ad0f4d4``). The base ran
``make groute THREADS=8`` and the delta ``make delta-groute THREADS=6``
side by side on a new machine whose build cache was empty.

Stages
------

=============================  ==================  ==================
Stage                          Base                Delta
=============================  ==================  ==================
synthesis                      4 min 30 s          4 min 40 s
floorplan and power grid       3 min 30 s          3 min 30 s
placement (timing-driven)      75 min              85 min
clock tree                     31 min              33 min
=============================  ==================  ==================

Synthesis gave 179,859 cells (33,791 um2) for the base and 190,201
(35,015 um2) for the delta, against 180,270 for the base before the
change. Placement and the clock tree, at SS with placement parasitics::

    base   place   WNS  -21.0 ps  TNS  -49.7   hold +10.7   59% utilization
    delta  place   WNS  -59.1 ps  TNS -126.4   hold +10.5   61%
    base   tree    WNS   +6.2 ps  TNS    0.0   hold +12.8   62%
    delta  tree    WNS  -11.0 ps  TNS  -16.7   hold  +9.2   64%

At the clock tree the base has 2,560 clock buffers and 4,668 hold buffers,
18 wide tree nets cut in two and 510 leaf buffers moved to their sinks; the
delta 2,602, 5,122, 19 and 465. Every scan chain of both ends on a
flip-flop below no clock gate. The worst base endpoint at the tree is the
same command decoder register as before the change
(``engine[2].copy_engine.command.index[12]``), and the delta's is the
write port's ``placement.write.available[15]`` from the register file.

Global route
------------

The base's global route took 1 h 51 min. The first route had no overflow
(31.6% of the resources used, M2 the fullest at 58.4%), and the
incremental routes after the balance and the repairs wrote no congestion
report. At its end, with parasitics from the global routes::

    scene             setup       hold    setup_tns     hold_tns
    func_slow         -36.4       14.3       -340.7          0.0
    func_fast         211.4        3.4          0.0          0.0
    shift_slow        180.0       37.6          0.0          0.0
    shift_fast        537.8       15.0          0.0          0.0

The worst setup paths end at the bank-port channel's return registers to
engine 2 (``window.channel[0].select.engine_return[2].data[51]``, -36.4 ps)
and the engines' command decoders (-35.9 ps). Hold is met, 1,066 hold
buffers in two rounds.

.. image:: relayout_groute_density.png
   :width: 450

The base's global-route database with its placement density
(``flow/image.tcl``, stage ``groute``); ``relayout_delta_groute_density.png``
is the delta's.

The branch balance on the global routes did not converge
--------------------------------------------------------

The tree's branches stood from -20.8 to +106.2 ps of the free-running
registers' mean before the balance. After its four rounds they stood from
-24.5 to +130.3 ps, and the second balance after the repairs left them at
-9.7 to +130.2 ps. All of the latest branches are the drain's reorder slots
of lanes 2 and 3 (+122.3 to +130.2 ps). Hold before repair was -83.8 ps at
SS and -65.9 ps at FF (TNS -67,305 ps at FF), led by those slots'
registers, against -20.2 ps at FF on the earlier RTL's global route with
the balance (``runs/route_clock.rst``).

A scratch session repeated the global route and the four rounds on the
same clock-tree database with a log line for each move, and gave the same
offsets after the fourth round (-24.5 to +130.3 ps)::

    before      -20.8 to +106.2 ps
    round 1     -69.3 to  +89.1 ps   54 taken from higher nets, 1 delayed
    round 2     -63.2 to +117.0 ps   32 and 19
    round 3     -97.6 to +143.9 ps   41 and 18
    round 4     -24.5 to +130.3 ps   13 and 12

Its first round shows the cause. The moves of one round are chosen from
one timing of the tree, but several gates go to the same higher net, so
that net's added loads and wire make every gate on it later than
estimated: five gates went to ``delaynet_10_aclk`` and seven to
``delaynet_20_aclk`` in round 1. A move is also taken whenever it lowers
the offset's size, even when it overshoots: 29 of the 54 moves were
estimated to leave their branch early, such as reorder lane 0's slot 4,
from +52.1 ps late to an estimated 45.4 ps early. The overshoots are
delayed in the next round and the loaded nets pull their other gates
late, so the rounds swing rather than settle. The delta's balance
converged on its own placement (below).

``make clock-report CLOCK_DB=build/lacewing/groute.odb CLOCK_SPEF=global``
on the result::

    aclk   32200 sinks  earliest 400.5  mean 455.3  latest 573.2  skew 172.7 ps
    OPEN aclk skew 172.7 ps over 100.0 ps at SS (listed in signoff/pending)

The reorder slots of lanes 2 and 3 clock their registers at 549 to 559 ps,
and the latest sink is a write-entry register of bank 9 at 573.2 ps. The
earlier RTL's global route with the same tree scripts gave 106.0 ps
(``runs/route_clock.rst``).

At TT on the same routes 23 clock pins are over 60 ps of slew. The worst,
259.7 ps, is engine 2's data gate, which the balance hung on
``clknet_1_1_0_aclk``, a net of 9 pins over 190.6 um. The others, up to
165.5 ps, are registers of bank 6's, 9's and 11's ports on leaf nets of
30 to 70 um.

Delta
~~~~~

The delta's global route took 3 h 3 min beside the base's. Its first route
had no overflow (33.1% of the resources used). Its balance converged, from
-27.0 to +115.0 ps before the rounds to -11.4 to +68.9 ps after them and
-11.1 to +70.7 ps after the second balance, the latest branches being bank
7's and 8's write entries. At its end::

    scene             setup       hold    setup_tns     hold_tns
    func_slow         -34.0       24.3       -365.3          0.0
    func_fast         198.1       15.0          0.0          0.0
    shift_slow        176.2       31.3          0.0          0.0
    shift_fast        538.0       15.0          0.0          0.0

The worst setup path ends at the write port's ``placement.write.available``
(-34.0 ps) and the next at bank 0's write data pins (-31.6 ps). Hold is met
at the 15 ps margin with 825 hold buffers.

The stage scripts were left as they are in this layout, because a change
to them renews the global route's signature. A scratch trial of a change
that takes at most one gate onto a net in a round, and a move only when it
at least halves the offset, ran the same rounds without pin access first.
Its first round made 15 moves and 1 delay, and left the branches from
-111.9 to +99.0 ps (from -16.7 to +117.8 ps), so it does not settle them
either. It was stopped after that round. Its early branch is bank 4's port slot
0 (73 sinks), which the round moved from ``delaynet_19_aclk`` to
``clknet_1_0_0_aclk``, a level-1 net, at an estimated 37.0 ps early from
95.7 ps late; it landed 111.9 ps early, 75 ps earlier than estimated. The
estimate takes the arrival at the input of the higher net's buffer and
keeps the gate's own delay; the causes of the gap (the gate's input slew
on the stronger net, the new wire) were not separated.

The log of the stage's own rounds (the scratch repeat above) also shows
that a move is taken when the nearest level up leaves the branch almost as
far early as it was late, since only the size of the estimate is
compared: in round 2, bank 2's write entries 2 and 3 went from 85.1 and
85.3 ps late to an estimated 80.5 and 80.2 ps early on
``clknet_1_1_0_aclk``. Moves estimated to land more than half their offset
early were 15 of 54 in round 1, 20 of 32 in round 2, 8 of 41 in round 3
and 1 of 13 in round 4. A balance that pairs such a move with delay
buffers for the estimated lead, in the same round, and then measures,
would not swing, if the estimates held.

A second scratch trial tried that on the base's clock-tree database
(global route without pin access, 3 threads, 4 rounds): a late branch
took the higher net, within 60 um of the gate, whose estimate left the
smallest lead after whole delay buffers of 18 ps, with those buffers at
the gate in the same round, and one gate onto a net a round. It did not
settle the branches either::

    before      -16.7 to +117.8 ps   8 branches over +100 ps
    round 1     -81.0 to +130.3 ps   17
    round 2     -11.8 to +163.3 ps   62
    round 3     -36.2 to +151.8 ps   46
    round 4     -31.3 to +154.7 ps   44

Its log of every branch's offset after each round shows why. The 74
branches that were never moved or delayed drifted later by a median of
36.8 ps over the four rounds, up to 61.2 ps; the drain's reorder slots of
lanes 2 and 3 and the write port's entry 3 drifted by 58.8 to 58.9 ps
together. A move adds the gate's pin and a wire of up to 60 um to a net
high in the tree, which slows that net for every branch below it, and no
estimate of a single move sees that. So a balance on these routes has to
keep the wires it adds short (or time the tree again after each move),
rather than choose better among far nets.

Two more scratch trials, on the same database and in the same way, kept
the added wire off the higher net: where the gate stands more than 10 um
from the higher net's nearest pin, the first delay buffer of the move
stands at that pin and drives the long wire (reach up to 80 um). The
fourth trial also moved a branch only when it was over 25 ps late, and
not to a net that would need more than about four delay buffers. Offsets
from the free-running registers' mean, at the end of each round::

    trial                  before   round 1  round 2  round 3  round 4
    buffer at the far pin  range    -16.7..+117.8  -23.7..+88.4  -28.6..+72.3  -35.2..+102.7  -10.5..+119.4
                           >50 ps   88       56       12       66       67
    and only over 25 ps    range    -16.7..+117.8  -18.4..+89.6  -38.2..+86.6  -9.5..+89.9  -10.2..+97.0
                           >50 ps   88       52       52       53       52

The branches never touched now drifted by a median of 23.6 ps (third
trial) and 0.1 ps (fourth, at most 14.1 ps), against 36.8 ps. The third
trial came nearest in its second round (12 branches over 50 ps) and then
swung again: branches of 12 to 20 ps were moved to high nets with up to 8
delay buffers, and reorder lane 1's slots, delayed by one buffer each from
about 19 ps early, landed 53 to 57 ps late. The fourth trial's branches
stayed where they were after its first round, with a median of 35 to 45
ps late.

What these runs show about the target: before any round the median
branch is 64.2 ps after the free-running registers' mean, and the
free-running registers themselves span 400.0 to 497.2 ps on these routes
(1% to 99%: 404.3 to 475.8 ps). A spread of 100 ps over all sinks leaves
the branches no room beyond that span, and the mean (428.8 ps) lies near
its early end.

A fifth trial kept the fourth's rules and balanced to the middle of the
free-running registers' 1% to 99% arrivals (439.0 to 440.1 ps) instead of
their mean. Offsets from that target::

    before      -26.8 to +107.7 ps   77 branches over +50 ps, median +54.0
    round 1     -67.3 to  +70.1 ps   12, median +25.8
    round 2     -13.0 to  +72.3 ps   24, median +28.2
    round 3      -9.7 to  +70.3 ps   15, median +27.2
    round 4     -13.7 to  +68.7 ps   15, median +27.6

Its scripts are in ``runs/balance_trial/``. It is the first variant whose
rounds settle: from round 2 on the range
stays within 2 ps. Its latest clock pin arrives at 544.0 ps, with the
earliest free-running register at 402.9 ps, about 141 ps apart, where
the stage's own balance left 573.2 ps against 400.5 ps on the same tree
(the clock report above). That is still over 100 ps, so the balance
alone does not close the spread: the free-running registers' own span of
about 97 ps would have to shrink too. None of these trials is in the
flow; any change to the balance renews both revisions' global routes.

Clock report of the delta on its global routes (``make clock-report
BUILD_DIR=build/delta CLOCK_DB=build/delta/groute.odb CLOCK_SPEF=global
SIGNOFF_NAME=lacewing_delta``)::

    aclk   32658 sinks  earliest 431.3  mean 483.5  latest 570.4  skew 139.1 ps
    FAIL aclk skew 139.1 ps over 100.0 ps at SS
    clock pins over 60 ps of slew at TT: 18
       109.4 ps  engine[1].copy_engine.data_gate.icg/CLK   delaynet_27_aclk   8 pins 202.7 um

Here too the worst slew is a gate that the balance hung on a far net.

Detailed route of the base
--------------------------

``make vtclose`` from the base's global route as recorded above (stage
scripts unchanged since ``ee3b5b4``; the branch balance there did not
converge), ``ROUTE_THREADS`` 12. Two scratch sessions ran beside it for
parts of the run: the allocator probe of ``runs/route_memory.rst`` (about
40 minutes) and the balance trials above (3 threads each, about 3 hours
in all). The router ended with no marker and no antenna violation
(``reports/route_summary.txt``) after 5 h 19 min of its own count, pin
access 12 min 34 s, then (``logs/route.log``)::

    pass 0   61,070 markers   1 h 19 min   47.0 GB peak by its own count
    pass 1    7,869           1 h 54 min
    pass 2    5,305           1 h 15 min
    pass 3      171              39 min
    pass 4       15               8 min
    passes 5 to 8  4, 1, 1, 0      about 6 min

Wire by layer: M2 239,426 um (17%), M3 447,866 um (33%), M4 322,578 um
(23%), M5 165,784 um (12%), M6 138,997 um (10%), M7 41,214 um (3%). The
route stage writes no timing; the finish stage (fill, checks, the flow's
extraction) started at once on ``route.odb``, and the Vt rounds follow
it. The finish stage wrote ``final.odb`` and its timing on the flow's
extraction (``reports/final_timing_summary.txt``)::

    scene             setup       hold    setup_tns     hold_tns
    func_slow         -46.2        8.2       -442.3          0.0
    func_fast         210.6       -0.5          0.0         -0.5
    shift_slow        199.5       29.2          0.0          0.0
    shift_fast        539.4        4.8          0.0          0.0

Both supply nets are connected (``reports/final_checks.txt``). The worst
setup skew that the report names pairs a bank 8 write-entry register
clocked at 531.8 ps with bank 8's SRAM at 333.8 ps.

The Vt rounds followed in the same make (``reports/vtclose_summary.txt``,
rounds of one corner a session as sign-off times)::

    round 0 FF: vtclose: 28217 endpoints under the hold guard at FF
    round 0 SS: vtclose: 69 paths under the setup margin, 1 under the hold target, 371 moves
    round 0 moves: vtclose: 369 cells setup L to SL
    round 0 moves: vtclose: 2 cells hold L to R
    round 1 SS: vtclose: 0 paths under the setup margin, 0 under the hold target, 0 moves

369 of 185,497 logic cells are SLVT (0.2%) and 2 are RVT
(``reports/vtclose_cells.txt``). The stage's own report on ``vtclose.odb``
(``reports/vtclose_timing_summary.txt``, the flow's two-corner session)::

    scene             setup       hold    setup_tns     hold_tns
    func_slow           4.2       18.8          0.0          0.0
    func_fast         210.6        3.6          0.0          0.0
    shift_slow        199.5       29.2          0.0          0.0
    shift_fast        539.4        4.8          0.0          0.0

The rounds' one-corner session found no path under the 10 ps setup margin
after round 0, where this two-corner report reads +4.2 ps at SS; the two
sessions take port budgets from different reference registers, as
``runs/vtclose.rst`` describes, and the path behind the +4.2 ps was not
read. The hand-off layout of the base now exists; its GDS, views, clock
report and sign-off have not run.

``make vtclose-image`` drew the routed and Vt-moved database with its
placement density:

.. image:: relayout_vtclose_density.png
   :width: 500

Both revisions again, with the balance rules in the global route
-----------------------------------------------------------------

The build folder of the layout above was lost with the machine that held
it, before its GDS, views and sign-off had run. On a new machine with an
empty build cache, both revisions ran again from synthesis with the same
RTL (``ee3b5b4``), and with the global route's balance taking the fifth
trial's rules (``balance_branches_on_routes`` in ``flow/route_clock.tcl``,
``cdb5ac2``): ``make place THREADS=8`` and ``make delta-place THREADS=6``
side by side, then ``make groute THREADS=11`` and ``make delta-groute
THREADS=4``.

Synthesis, placement and the clock tree gave the figures of the first
run above to the digit: 179,859 cells (33,791 um2) for the base and
190,201 for the delta; base placement -21.0 ps (TNS -49.7, hold +10.7,
59%), tree +6.2 ps (hold +12.8, 62%); delta tree -11.0 ps (TNS -16.7,
hold +9.2, 64%). Placement took 52 minutes and the tree 18 on the base.
The base's first global route is also the same: no overflow, 31.57% of
the resources used, M2 the fullest at 58.35%.

Branch balance on the base's global routes, offsets from the target (the
middle of the free-running ``aclk`` registers' 1% to 99% arrivals), from
``logs/groute.log``::

    round    moves  delays  buffers   offsets           over +50 ps   free-running registers
    before                            -32.6 to +94.4    29            400.3 to 506.3 ps
    1        20     13      50        -80.0 to +80.9    12            403.0 to 475.9
    2         9      7      31         -8.1 to +71.5     5            403.0 to 475.9
    3         8      0      16         -8.1 to +73.1     9            403.0 to 475.9
    4         8      0      17         -8.1 to +72.2    11            403.0 to 475.9

The target stayed at 438.5 to 438.8 ps. As in the trial, the rounds
settle from the second on. Two things differ from the trial's figures:
the latest free-running register, at 506.3 ps before the rounds, arrives
at 475.9 ps after them (497.2 ps in the trial), so the free-running
registers now span 72.9 ps; and rounds 3 and 4 each still move 8 branches
with 16 or 17 delay buffers and remove 6 idle buffers, so a few branches
are moved back and forth without gain. The latest branches after round
4 are bank 11's write entry 1 (+72.2 ps) and the drain's reorder slots of
lanes 1 and 2 (+51.1 to +71.9 ps); the earliest is bank 4's port slot 0
(-8.1 ps). The latest branch mean is thus about 511 ps against the
earliest free-running register at 403.0 ps: the spread over all clock
pins is still over 100 ps before the repairs on global routes and their
two rounds of balance.

The delta's balance on its global routes with the same rules (its
``logs/groute.log``, target 489.0 to 490.1 ps)::

    round    moves  delays  buffers   offsets           over +50 ps   free-running registers
    before                            -36.8 to +105.1   16            440.6 to 558.2 ps
    1        10     38      71        -44.8 to +140.0   10            440.6 to 560.1
    2         7      8      20        -30.0 to +129.4    7            440.6 to 560.1
    3         8      2      15        -83.0 to  +66.7    3            440.6 to 560.1
    4         5      2      17        -11.3 to  +92.4    2            440.6 to 560.1

On the delta the rounds do not settle: the range swings by 30 to 60 ps
from round to round, with bank 9's write entries the latest (+92.4 ps
after round 4) and fewer branches over +50 ps each round. Its free-running
registers span 119.5 ps by themselves (1% to 99%: 443.2 to 536.9 ps),
against 72.9 ps on the base, so on the delta the tree builder's own
spread already exceeds the 100 ps limit before any branch is counted.

At the time this record was written (17:08 by the machine's clock), the
base's global route was in its repairs (before them, on the global routes:
-162.7 ps setup at SS, TNS -14,325 ps, -42.4 ps hold at FF) and the delta's
in its repairs too; neither had written ``groute.odb``. Both runs were
ended with the work they were part of, so the next build starts from the
clock-tree databases if the build cache holds them, else from synthesis.

The base's global route and detailed route
------------------------------------------

The base's global route did end before the stop, though the record above
was written while it ran: ``groute.odb`` was written at 17:26 by the
machine's clock, about 1 h 38 min after the tree stage, and both its
database and the delta's tree database stayed in the build cache. After
the repairs on global routes (247 slew and 3 capacitance violations
repaired with 417 buffers, 309 setup endpoints worked on, 1,218 hold
buffers and, after the repairs' two balance rounds, 165 more), the
stage's report (``reports/route_global_timing.txt``)::

    scene             setup       hold    setup_tns     hold_tns
    func_slow         -17.2       18.6        -53.1          0.0
    func_fast         230.5       15.0          0.0          0.0
    shift_slow        180.0       37.6          0.0          0.0
    shift_fast        537.8       15.0          0.0          0.0

The repairs' first balance round took the branches to -8.1 to +60.7 ps of
the 438.8 ps target (17 over +50 ps, the latest the drain's reorder slots
of lane 2 and bank 9's write entry 0), and the second changed nothing.
The final congestion report names one GCell with an overflow of 1
(horizontal, at 194.4, 50.2 um); the first global route had none.

With the build cache kept on the next machine, ``make route`` ran from
that ``groute.odb`` (the stage signatures of the committed flow matched,
so no earlier stage ran again), alone on the machine but for the
throughput draws of ``runs/throughput_draws.rst`` (two simulations at a
time for its first hour and a half), ``ROUTE_THREADS`` 14. The router's
memory reached 45 to 47 GB in its first two passes, with up to 33 GB in
the swap file. It ended with no marker and no antenna violation
(``reports/route_summary.txt``), 2 h 31 min of its own count and 2 h 44
min for the stage (``logs/route.log``)::

    pass 0   61,197 markers   41 min   47.8 GB peak by its own count
    pass 1    7,646           61 min
    pass 2    4,998           32 min
    pass 3      167           14 min
    pass 4       13            3 min
    pass 5        0            4 s

Wire by layer: M2 239,384 um (17%), M3 447,169 um (33%), M4 321,920 um
(23%), M5 165,920 um (12%), M6 138,970 um (10%), M7 40,862 um (3%), within
0.3% of the earlier route of the same RTL above. Design area 38,333 um2,
63% of the core. The finish stage, the Vt rounds, GDS, views and the
sign-off command follow in ``make -j4 signoff THREADS=10``, beside the
delta's global route (``make delta-groute THREADS=4``).

Vt rounds and sign-off of the base
----------------------------------

``make -j4 signoff THREADS=10 SIGNOFF_FLAGS=--record`` at ``fe1ec30`` (stage
scripts as at ``89d2c62``), with signoff 1.6d, from the routed database
above; the delta's global route ran beside it on 4 threads. The finish
stage took 7 minutes and wrote (``reports/final_timing_summary.txt``, the
flow's two-corner session on its own extraction)::

    scene             setup       hold    setup_tns     hold_tns
    func_slow         -10.3       13.6        -28.8          0.0
    func_fast         208.4        2.6          0.0          0.0
    shift_slow        199.4       29.5          0.0          0.0
    shift_fast        538.1        4.4          0.0          0.0

with 64 data pins over the 320 ps slew limit at SS in its own report (up
to 346.8 ps). The Vt rounds (26 minutes, ``reports/vtclose_summary.txt``)::

    round 0 FF: vtclose: 27392 endpoints under the hold guard at FF
    round 0 SS: vtclose: 17 paths under the setup margin, 1 under the hold target, 159 moves
    round 0 moves: vtclose: 158 cells setup L to SL
    round 0 moves: vtclose: 1 cells hold L to R
    round 1 SS: vtclose: 0 paths under the setup margin, 0 under the hold target, 0 moves

158 of 184,442 cells are SLVT (0.1%) and one is RVT. The stage's report
on ``vtclose.odb``: +15.5 ps setup at SS and +3.9 ps hold at FF. The GDS
and the three corners' views followed side by side (done 15 minutes after
the rounds), then the command ran 1 h 46 min (6,330 s)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 64 s
    PASS  structure    7 of 7 items passed, 87 s
    PASS  equiv        6 of 6 items passed, 194 s
    PASS  bench        16 of 16 items passed, 220 s
    PASS  coverage     3 of 3 items passed, 242 s
    PASS  placement    4 of 4 items passed, 328 s
    PASS  rtl          6 of 6 items passed, 884 s
    PASS  mutants      2 of 2 items passed, 1200 s
    PASS  gatesim      24 of 24 items passed, 1262 s
    PASS  grid         7 of 7 items passed, 2547 s
    PASS  lvs          7 of 7 items passed, 2629 s
    PASS  drc          3 of 3 items passed, 2838 s
    OPEN  electrical   9 of 13 items passed, 2951 s
    PASS  parasitics   3 of 3 items passed, 2954 s
    PASS  slack        42 of 42 items passed, 2960 s
    PASS  corners      11 of 11 items passed, 2960 s
    PASS  crossings    7 of 7 items passed, 3982 s
    PASS  exceptions   3 of 3 items passed, 4765 s
    OPEN  clocks       14 of 16 items passed, 4765 s
    PASS  constrained  19 of 19 items passed, 4765 s
    PASS  sdc          23 of 23 items passed, 4766 s
    PASS  macros       15 of 15 items passed, 4942 s
    PASS  power        4 of 4 items passed, 5202 s
    PASS  ir           2 of 2 items passed, 5628 s
    PASS  routing      5 of 5 items passed, 6330 s
    PASS  goals        2 of 2 items passed, 0 s

    SIGNOFF OPEN lacewing (not signed off): 26 passed; open: clocks, electrical

Both open groups fail only on items with a pending row:

- clocks: slew at TT, 9 of 32,261 clock pins over 60 ps, the worst
  131.9 ps at bank 11's write entry 2 register ``data[30]``. Port skew,
  which failed on the earlier layouts, passes: the command's figure is
  40.4 ps against 50. Its clock skew figure is 119.5 ps.
- electrical: data pin slew over 320 ps, 4 pins at SS (up to 346.8 ps at
  bank 10's port slot 1 ``data[14]`` scan input) and 58 at FF (up to
  336.3 ps); TT passes. A scratch read of the database (net, driver,
  sinks and the sinks' bounding box, no timing) for the 20 worst pins of
  the finish stage's list: the SS pins lie on ``_027265_``, which bank 2's
  write entry 0 ``data[49]`` scan flip-flop (``SDFHx1``) drives to 2 sinks
  over a 117.5 um box, reaching bank 10's port slot 1 scan input; and on
  ``_049687_``, a ``NOR2x1`` driving one sink 75.1 um away. The FF pins
  lie mostly on three nets of placement repair buffers (``BUFx10``
  ``place14559``, ``place15131``, ``place13534``), each driving 91 to 114
  sinks over boxes of 22.5 to 47.5 um. The other 38 FF pins were not
  read.

Slack passes at every corner: setup +15.5 ps at SS, +160.6 ps at TT and
+208.4 ps at FF; hold +13.6 ps at SS, +16.6 ps at TT and +3.9 ps at FF.
DRC (0 violations), LVS, routing, the RTL check, gate-level simulation
(24 of 24), power (175.6 mW) and IR drop (2.04%) pass. ``--record``
renewed ``runs/signoff.csv``.

.. image:: relayout2_vtclose_density.png
   :width: 500

The picture is ``make vtclose-image``'s drawing of the hand-off database
with its placement density.

The delta's global route
------------------------

``make delta-groute THREADS=4`` ran again from the delta's cached tree
database beside the base's finish, Vt rounds and sign-off, from 21:44 to
23:51 by the machine's clock. Its first global route used 33.06% of the
resources with no overflow (``reports/route_global.txt``). The balance
rounds on the global routes gave the same offsets as in the record above
(rounds 1 to 4: -44.8 to +140.0, -30.0 to +129.4, -83.0 to +66.7, -11.3
to +92.4 ps). After the repairs on global routes, their two balance
rounds took the branches from -11.7..+92.5 to -11.7..+51.7 and then to
-11.7..+46.3 ps of the 490.1 ps target, none over +50 ps; the latest are
bank 7's write entries 1 and 0 (+46.3, +44.2 ps). The free-running
registers still span 440.6 to 560.1 ps. The stage's report
(``reports/route_global_timing.txt``)::

    scene             setup       hold    setup_tns     hold_tns
    func_slow         -34.0       29.3       -268.7          0.0
    func_fast         198.1      -13.9          0.0        -21.2
    shift_slow        176.2       29.3          0.0          0.0
    shift_fast        538.0       15.0          0.0          0.0

So the delta's global routes leave a hold miss at FF (-13.9 ps, TNS
-21.2 ps) that the base's do not, as well as -34.0 ps of setup at SS. Its
detailed route, which needs the machine alone for about 2 h 45 min, has
not run; ``groute.odb`` is in the build cache.

The project's own checks in the same ``make signoff``, on ``vtclose.odb``:
floorplan check 0 failed, 0 open (utilization 54.9%, 158 SLVT cells, 16
scan chains); ``make scan-shift`` SCAN PASS (16 chains, 2,209 cycles);
``make fourstate`` FOURSTATE PASS; ``make clock-report`` open on its
pending rows (128.1 ps ``aclk`` spread at SS, 365.8 to 493.9 ps; 12 clock
pins over 60 ps at TT, up to 131.9 ps). ``make check-views`` FAILED at
every corner, on the functional SDC's clock arrival notes only; every
model figure at the 32 ports passed::

    FAIL SDC func holds a aclk arrival of 374.7 ps, timed 355.2 ps at SS
    FAIL SDC func holds a pclk arrival of 78.1 ps, timed 56.3 ps at SS
    FAIL SDC func holds a aclk arrival of 287.2 ps, timed 274.3 ps at TT
    FAIL SDC func holds a pclk arrival of 57.5 ps, timed 43.8 ps at TT
    FAIL SDC func holds a aclk arrival of 238.3 ps, timed 229.5 ps at FF
    FAIL SDC func holds a pclk arrival of 46.4 ps, timed 37.2 ps at FF

The written arrivals equal the sign-off command's mean arrivals at each
corner (374.7, 287.2 and 238.3 ps for ``aclk``). The check times its
arrival in a session that reads the constraints without the ports'
driving cells (as the timing model is written), so its figure leaves out
the driver at the clock ports. A scratch session at TT on the same
database and SPEF, with the functional constraints read whole (driving
cells in), gave mean arrivals of 287.16 ps for ``aclk`` and 57.51 ps for
``pclk``, the written 287.2 and 57.5 ps. So the SDC files are right and
the check's measure is wrong; the check has not been mended, and the miss
stays listed.

The views check's arrival measure mended
----------------------------------------

``scripts/check_views.tcl`` now times the model's figures in a mode of its
own (``model``, the functional constraints without the ports' driving
cells and with the derates removed, as ``flow/views.tcl`` writes the
model) and, after every other measure, reads the functional constraints
in full into a second mode (``arrivals``) of the same session, where it
takes the mean ``aclk`` and ``pclk`` arrivals that the hand-off SDC notes
must equal. A first try that read the second mode beside the check's
default mode ended in a segmentation fault of the session; with both
modes named, as in ``flow/views.tcl``, it runs.

``tests/views/run.sh`` (``THREADS=3``) on the base views of ``make
signoff`` at fe1ec30: the spoiled copy now also carries an ``aclk``
arrival note 20 ps late in the functional SDC, and the check failed on
it::

    FAIL SDC func holds a aclk arrival of 394.7 ps, timed 374.7 ps at SS
    FAIL SDC func does not stand alone: invalid command name "source"
    FAIL SDC shift holds the clock arrivals of another corner than SS (0 of 2 notes)

with ``rd_axi_rvalid`` a miss at 5.00 ps, and passed on the views
themselves (VIEWS TEST PASS). ``make check-views`` on the same views and
``vtclose.odb`` then passed at every corner, every model figure at the 32
ports within its tolerance as before::

    SDC func: aclk arrival 374.7 ps, timed 374.7 ps at SS
    SDC func: pclk arrival 78.1 ps, timed 78.1 ps at SS
    SDC func: aclk arrival 287.2 ps, timed 287.2 ps at TT
    SDC func: pclk arrival 57.5 ps, timed 57.5 ps at TT
    SDC func: aclk arrival 238.3 ps, timed 238.3 ps at FF
    SDC func: pclk arrival 46.4 ps, timed 46.4 ps at FF
    check-views: PASS

The delta's detailed route, Vt rounds and own checks
----------------------------------------------------

``make delta-route`` ran alone on the machine from the cached global-route
database, from 03:25 to 05:45 by the machine's clock (flow of 981327e;
the stage scripts are those of the global route above). The router took
2 h 12 min on 14 threads, peak 47.8 GB by its own count with up to 32 GB
of swap in use, and ended with 0 markers and 0 antenna violations
(``reports/route_summary.txt``). Markers by pass::

    pass 0   66,367
    pass 1    8,731
    pass 2    6,319
    pass 3      197
    pass 4       12
    pass 5        5
    passes 6, 7   1
    pass 8        0

The finish stage's extracted timing in the flow's two-corner session
(``reports/final_timing_summary.txt``)::

    scene             setup       hold    setup_tns     hold_tns
    func_slow         -67.1       17.6      -4207.0          0.0
    func_fast         164.5      -21.7          0.0       -847.2
    shift_slow        194.3       21.9          0.0          0.0
    shift_fast        544.2        1.9          0.0          0.0

The setup misses lie on the write unit's registers behind the write
channel's ready inputs (``wr_axi_wready`` to ``placement.write.w_data``,
``w_strb`` and ``aw_address``, 7 levels). The Vt rounds (``flow/vtclose.sh``,
one corner a session) moved 348 cells from LVT to SLVT for setup and 19
to RVT for hold in rounds 0 and 1; round 2 found no path under the setup
margin at SS and one under the hold target at FF, and made no move
(``reports/vtclose_summary.txt``). The flow's two-corner report of the
result still reads -25.7 ps setup at SS (TNS -737.8) and -19.4 ps hold at
FF (TNS -824.8) (``reports/vtclose_timing_summary.txt``); for the base the
same report equalled the sign-off command's slack, and the two readings
of the delta were not reconciled here. The worst setup path there starts
at ``wr_axi_wready`` through a 122 ps hold buffer (HB4xp67) and a
placement buffer driving 63 loads; its input delay counts from a
reference register clocked at 496.7 ps at SS.

Layout picture: ``runs/relayout2_delta_vtclose_density.png``.

The project's own checks on the delta's ``vtclose.odb``, run beside the
sign-off command with the commands of ``make delta-signoff`` (3 threads
each):

- floorplan check (at 56%): 0 failed, 0 open; utilization 57.7% (cells
  29,267 um2 of a 61,224 um2 core), 348 SLVT cells (0.2%), 32,710 scan
  flip-flops all on a chain, signals on M1 to M7. (A first call made
  outside ``make`` stopped on a missing setting, ``MACRO_HALO``, and was
  run again through ``make``, which exports the flow settings.)
- ``make scan-shift``: SCAN PASS, 16 chains, 2,240 cycles.
- ``make fourstate``: FOURSTATE PASS.
- ``make clock-report``: 0 failed, 1 open at SS and at TT, on the rows of
  ``signoff/pending``: an ``aclk`` spread of 120.9 ps at SS (390.9 to
  511.8 ps, mean 442.4 ps; latest sink the input unit's engine 0 staging
  register ``out_valid``) and 12 clock pins over 60 ps at TT, up to
  123.7 ps, on ``delaynet_7_aclk`` to bank 10's write-entry and slot
  gates (9 pins over 88.0 um), ``clknet_2_0_0_aclk`` to engine 1's data
  gate (8 pins over 124.5 um) and leaf nets of 57.7 to 74.8 um.
- ``make check-views`` (with the arrival measure above): PASS at SS, TT
  and FF; the written ``aclk`` arrivals (410.7 ps at SS, 312.8 ps at TT,
  258.2 ps at FF) equal those timed.

Sign-off of the routed delta
----------------------------

``signoff run signoff/lacewing_delta.toml -j 11 --record --out
build/signoff-lacewing-delta`` (signoff 1.6d) on the delta's
``vtclose.odb`` and GDS, linked as ``handoff.odb`` and ``handoff.gds``
as ``make delta-signoff`` links them, from 07:13 to 08:44 by the
machine's clock, on a checkout at 0745311 (the finish, Vt rounds, GDS
and views ran there too; their stage scripts are those of 981327e). The own checks above ran beside it instead of after it.
Verdict::

    SIGNOFF FAIL lacewing_delta (not signed off): 19 passed; failed:
    coverage, mutants, gatesim, power, ir, slack, clocks, electrical;
    open: bench, goals; not applicable: antenna, rebuilt, levels, faults,
    record

Passed: lock, design, size, structure, equiv, frozen (4 of 4: ports,
pins, pin order and outline equal the base's hand-off layout), rtl, lvs,
drc, crossings, grid, placement, parasitics, corners, macros,
exceptions, constrained, sdc, routing. Slack: setup +11.9 ps at SS
(+161.6 ps at TT, +223.9 ps at FF); hold +19.8 ps at SS and +15.2 ps at
TT, and at FF::

    fail hold/func/FF: -0.005333 ns (at least 0),
      window.bank[9].port.write_entry[0].data[38]$_DFF_P_/QN to
      window.bank[9].sram.macro/wd_in[38]; 1 of 67045 endpoints miss

The Vt rounds' last table (``vtclose/round2_FF.tsv``) lists the path's
cells (``place10450``, ``_309413_``, ``_309412_`` and the register) with
5.4 to 26.4 ps of setup slack at SS on their slowest paths, all under the
50 ps guard (``VT_SETUP_GUARD``), so the rounds made no move on it.

Clocks::

    fail port_skew/func/SS/aclk: 0.062586 ns (at most 0.05),
      window.bank[1].port.write_entry[0].pending$_SDFFE_PP0P_/CLK at 0.4733,
      mean 0.4107; 4 of 668 port registers over
    fail port_skew/func/TT/aclk: 0.056209 ns; 2 of 668 port registers over
    fail port_skew/func/FF/aclk: 0.053294 ns; 2 of 668 port registers over
    fail slew/func/TT: 83.046 ps (at most 60),
      window.bank[10].port.slot[1].data[63]$_DFF_P_/CLK; 7 of 32719 pins over

Electrical::

    fail slew/func/SS: 6 pins over; worst _186385_/A 0.3708 ns (at most 0.32),
      engine[1].copy_engine.reader.slot_data[1][58]$_DFFE_PP_/SI 0.3632 ns
    fail slew/func/FF: 11 pins over; worst _305803_/A2 0.3236 ns (at most 0.32)

The nets of these pins were not read on this layout.

The workload run on delta chunks (``test=workload,case=delta_asset_full``)
fails the bench on its throughput figure, 2.47 bytes a cycle per engine
against 4, as recorded in ``runs/delta_execute.rst``. That run is on the
pending list for the bench; coverage and the mutant draw need every run to
pass, and power and IR drop take their activity from it, so all four
stopped with an error and measured nothing, and the run failed on both
gate-level netlists (22 of 24 gate-level runs pass). The goal on
``bench_engine_bytes_per_cycle`` has no figure for the same reason.

The run read ``signoff/pending`` before its rows for the delta's hold,
clock, electrical, coverage, mutants, power, IR and gate-level misses
existed. Later runs with those rows: ``signoff run
signoff/lacewing_delta.toml -j 2 --only coverage,mutants`` reported both
groups OPEN, and ``-j 12 --only bench,gatesim,power,ir,goals`` reported
bench, gatesim, power and IR OPEN and goals ERROR (0 of 3: with the other
groups left out, ``die_area_um2`` was not measured, and the two goals on
the bench figure were marked open; in the full run goals was OPEN, 1 of 3
passed). Slack,
clocks and electrical were not run again with the rows, so whether the
full command now ends SIGNOFF OPEN has not been seen. Figures: ``runs/signoff.csv``
(``lacewing_delta`` rows: cell area 29,027.9 um2, 190,181 synthesized
cells, wire 1.43 m, setup +11.9 ps, hold -5.3 ps).
