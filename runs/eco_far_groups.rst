ECO on the routed rebuilt base: copies of clock buffers for far groups
======================================================================

On the flow's extraction of the routed rebuilt base
(``runs/route_leaf_loads.rst``), 17 clock pins were over 60 ps of slew at
TT, on nets like ``clknet_leaf_247_aclk_regs`` and ``delaynet_4_aclk``, and
22 data pins over 320 ps at SS on three long wires
(``runs/signoff_leaf_loads.rst``). Both need cells and wires on the routed
layout, which is what the ECO stage (``flow/eco.tcl``, ``make eco``) does.

What the two clock nets look like
---------------------------------

Read from ``vtclose.odb`` (pin positions in um):

- ``clknet_leaf_247_aclk_regs`` (``BUFx12f`` at x 101.8, y 146.5): 13
  registers within 6 um of the buffer (engine 0's writer, bank 5's read
  entries, bank 0's write entries) and 8 of bank 1's and bank 5's port
  registers at x 123.8 to 134.1, 22 to 32 um away. These reach 106 to
  109 ps at TT. The buffer stands 3.9 um from the centre of all 21, so the
  stage's earlier rule (move a buffer more than 5 um from its sinks'
  centre) left it and only routed the net again.
- ``delaynet_4_aclk`` (``delaybuf_4_aclk``, ``BUFx12f`` at x 214.0,
  y 113.8): two of bank 11's write-entry gates 23 um west (121.5 ps at
  TT), bank 11's slot 0 gate 15 um south, a leaf buffer 31 um north and
  the next delay buffer. It drives gates, so the stage would not move its
  buffer at all.

Their parent nets (``clknet_6_31__leaf_aclk_regs``, ``delaynet_6_aclk``)
drive clock buffers only.

The change (``764574f``)
------------------------

For each clock net with a pin over ``ECO_CLOCK_SLEW`` (60 ps) at SS whose
driver is a buffer fed from a net of clock buffers and gates only, the
loads more than ``ECO_CLONE_DISTANCE`` (15 um) from the driver are gathered
into groups (members within ``ECO_GROUP_DISTANCE``, 10 um, of another), and
each group holding a pin over the limit gets a copy of the driver at its
centre, fed from the driver's input. The earlier rules (move a leaf buffer
to its sinks' centre, or route the net again) then apply to what is left.

The run
-------

``make eco THREADS=4`` (router on 12 threads, ``ROUTE_THREADS``) from
``final.odb`` and ``final.spef`` of ``runs/route_leaf_loads.rst``, started
beside the sign-off run of ``runs/signoff_leaf_loads.rst``.

``reports/eco_clock_leaves.txt``: 8 clock nets over 60 ps at SS, 8 copies
and 1 leaf buffer moved (``clknet_3_5__leaf_...bank[8].port.write_entry[1]...``,
from 5.4 to 0.8 um of its sinks' centre)::

    net17147                    108.7 ps  1 load to its copy
    delaynet_9_aclk              65.7 ps  5 loads to its copy
    delaynet_4_aclk             127.7 ps  2 loads to its copy
    clknet_leaf_247_aclk_regs   113.1 ps  8 loads to its copy
    bank 7 slot 1 leaf           72.6 ps  1 load to its copy
    bank 8 write entry 0 leaf    61.6 ps  3 loads to its copy
    bank 8 write entry 1 leaf    79.1 ps  1 load to its copy; buffer moved
    bank 8 write entry 3 leaf    87.1 ps  3 loads to its copy

Repair on the extracted wires (10% slew margin) found 44 slew misses and
inserted 41 buffers on 43 nets, resizing one cell. The timing before and
after these edits, with the placement estimate on the changed nets and the
routed extraction on the rest (``reports/eco_before.txt``,
``reports/eco_moved.txt``, ``reports/eco_repair.txt``)::

                  before the ECO      after the clock edits   after repair
    func_slow     -21.3 / +18.6       -64.7 / -24.0           -64.7 / -24.0
    func_fast    +201.7 /  -2.1      +201.7 / -34.3          +201.7 / -34.3

(setup / hold in ps). The worse figures come from the clock edits, and
were not read path by path: on this mix of estimated and extracted wires
they may come from the parent nets, whose extracted values lack the new
copies' input pins. The routed extraction at the stage's end decides.

83 wires that stop on a gcell line inside a pin (the ``DRT-1231`` trap)
and the touched nets made 190 nets to route again. The router's pin access
took 21 min 37 s. Its first pass ended with 2,318 markers after 1 h 57 min
at 39.9 GB at the peak by its own count, with up to 52 GB of swap in use
on the machine beside the sign-off run. Its second pass left 611 markers
after 1 h 36 min (12 h 35 min of processor time on 12 threads).

How it ended
------------

Its third pass stopped at 90% with 564 markers::

    [ERROR DRT-1231] Pin placement.reorder.lane\[3\].slot\[1\].word\[20\]$_DFF_P_/SE does not have access point
    Error: eco.tcl, 508 DRT-1231

The stage ran 4 h 43 min (``/usr/bin/time``: 40.9 GB maximum resident)
and wrote no ``eco.odb``, so it has no routed result. The flip-flop is
none of the ECO's cells, and its scan-enable net (``net18298``) was not
routed again: read from ``eco.unrouted.odb``, the database written just
before the router, every pin of that flip-flop has a wire and one
preferred access point. Of the 207 nets without a wire there, 100 pins
lack an access point, all on cells that the ECO added (the router's own
pin access step computes those, and ``reports/eco_pin_access.txt`` found
none without). So the router lost the access point of an untouched pin
in a later pass. A remedy that is known for this message on an ECO is to
remove that net's wire as well and route again; it has not been tried
here, since each attempt costs the router's first passes again (about
3 h 30 min in this run).

What the copies did to the clock
--------------------------------

The worse timing after the clock edits was read in two probe sessions at
FF with every net on placement estimates, one on ``final.odb`` and one on
``eco.unrouted.odb``, so that both layouts are judged alike (both modes,
the FF views, extraction off)::

                      final.odb        eco.unrouted.odb
    func_FF hold      -40.6 ps         -49.4 ps
    func_FF hold TNS  -6,971 ps        -30,427 ps
    shift_FF hold     -35.3 ps         -35.3 ps

(Placement estimates read hold about 40 ps worse than the extraction does
on this layout; only the difference between the columns counts.) The
worst hold endpoints on ``eco.unrouted.odb`` are all in engine 1
(``execute.bypass``, ``reader.slot_data``, ``writer.wr_data``). Clock
arrivals at FF on the same estimates, before and after:

==========================================  ==========  ==========
Pin                                         final.odb   ECO
==========================================  ==========  ==========
``wire17163`` output                        221.9 ps    266.0 ps
engine 1's data gate ``icg/CLK``            287.5 ps    339.2 ps
``delaybuf_9_aclk`` loads (reorder gate)    280 to 283  264 to 265
bank 11 write-entry gates 0 and 2           257.8 ps    261.2 ps
``clkbuf_leaf_247`` far group (bank 1, 5)   370 to 371  381 ps
``clkbuf_leaf_247`` near group              365 ps      368 ps
==========================================  ==========  ==========

The cause is the copy for ``net17147``: its one far load, engine 1's data
gate, stood 138 um from the buffer ``wire17163``, and the copy placed at
the gate moved the whole distance onto the parent net, which drives the
rest of the branch too. Engine 1's gate came 52 ps later (it was already
the latest branch, ``runs/route_leaf_loads.rst``), and the buffer's other
load 44 ps later. The three other copies read here, 28 to 32 um from
their buffers, moved their loads by -17 to +10 ps; the four copies on
bank 7's and bank 8's leaf nets were not read.

The change after the run
------------------------

A group whose centre lies more than ``ECO_CLONE_REACH`` (40 um) from the
buffer now gets no copy, so ``net17147`` keeps its wire. That leaves its
108.7 ps at SS (engine 1's data gate) to the clock-tree stage, with the
late branch behind the port skew. The shared helpers were folded
(``apart_um`` serves ``distance_um``, one centre proc, one tree-cell test),
and a net with dummy loads only is no longer divided by zero.

Judged again on the estimates (``91521c2``)
-------------------------------------------

``make eco THREADS=4`` with the reach rule was run up to the database it
writes before the router (``eco.unrouted.odb``) and stopped there. The
clock edits (``reports/eco_clock_leaves.txt``): 5 copies (``delaynet_9``,
``delaynet_4``, ``clknet_leaf_247`` and the leaf nets of bank 7's slot 1
and bank 8's write entry 0); no copy for ``net17147`` (138 um), bank 8's
write entry 1 (46 um) or write entry 3 (45 um), whose leaf buffer the
stage then tried to move and the legalization left 15.0 um from its
sinks' centre, as before. The same probe sessions as above, one corner
each, every net on placement estimates::

                      final.odb           eco.unrouted.odb (91521c2)
    func_SS setup     -30.9 / -261.1      -30.9 / -261.1
    func_SS hold       -6.1                -4.0
    func_FF setup     +171.9              +172.8
    func_FF hold      -40.6 / -6,971.2    -40.6 / -6,912.5

(worst / total, ps). On like-for-like estimates the clock edits now
change neither setup nor hold. The stage's own mixed figures still read
-31.4 ps of hold at FF after the edits (``reports/eco_moved.txt``),
against -2.1 ps before them: that session keeps the old extracted values
of the edited clock nets, whose far pins now sit on other nets, so it is
no guide here.

The second run
--------------

``make eco THREADS=4`` at ``91521c2`` (router on 12 threads), from
``final.odb`` and ``final.spef``, alone on the machine except for the
delta's global route in its first 70 minutes. The repair found 44 slew
misses and inserted 41 buffers on 43 nets, as before; 182 nets were routed
again (190 in the first run). 47 cells added, resized or moved, none of
their pins without an access point. From ``logs/eco.log``:

=====================  =====================  =====================
Router                 first run (764574f)    second run (91521c2)
=====================  =====================  =====================
Pass 0                 2,318 markers, 1 h 57  2,090 markers, 1 h 31
Pass 1                 611 markers, 1 h 36    606 markers, 1 h 17
Pass 2                 stopped at 90%         stopped at 90%
                       (564 markers)          (558 markers)
Peak by its count      39.9 GB                46.9 GB
Stage, wall clock      4 h 43 min             3 h 54 min
=====================  =====================  =====================

It stopped on the same pin::

    [ERROR DRT-1231] Pin placement.reorder.lane\[3\].slot\[1\].word\[20\]$_DFF_P_/SE does not have access point

and wrote no ``eco.odb``. Read from ``eco.unrouted.odb`` of this run, no
cell that the ECO added or moved stands within 2 um of that flip-flop
along its row or in the row above or below: its neighbours are the
placement's own cells. The stop is therefore not
caused by a neighbour that the ECO put in, and it repeats at the same
point of the same pass on both inputs. The remedy known for this message
on an ECO (remove the wire of that pin's net too and route again) was not
tried: each try costs the router's first two passes (2 h 50 min here),
and the names of these nets belong to this layout, which the next tree
build replaces.

So the ECO has no routed result on this layout, and the clock slew and
data slew misses of ``runs/signoff_leaf_loads.rst`` stand.
