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

(running)
