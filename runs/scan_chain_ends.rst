Scan chain ends and the port skew
=================================

Sign-off's ``clocks`` group on the routed rebuilt base
(``runs/signoff_leaf_loads.rst``) failed port skew in ``func`` mode: 5 of
668 port registers more than 50 ps from their mean, the worst
``window.bank[8].port.write_entry[1].data[60]`` at 511.7 ps against a mean
of 439.7 ps at SS, and ``engine[1].copy_engine.execute.bypass[214]`` at
TT (61.7 ps) and FF (60.8 ps).

Both are the last stages of scan chains (chains 3 and 1 in
``reports/scan_chains_cts.txt``), whose output drives ``scan_out``, so
sign-off counts them among the registers on port paths. The tree stage
orders each chain by the depth-first walk of the clock tree, so a chain
ends on whichever leaf the walk reaches last. Read from ``cts.odb`` of that
run (the clock nets below a gate found by the walk of
``flow/scan_reorder.tcl``), every ``aclk`` chain end lay below a clock
gate::

    chain  end
     0     engine[1] execute bypass[354]
     1     engine[1] execute bypass[214]
     2     engine[1] reader slot_data[6][19]
     3     bank 8 write_entry[1] data[60]
     4     bank 8 write_entry[3] data[20]
     5     bank 9 write_entry[1] row[1]
     6     bank 9 write_entry[0] data[53]
     7     placement reorder lane 0 slot 5 word[54]
     8     placement write entry 1 beat[33]
     9     placement write entry 1 beat[118]
    10-14  engine[3] reader and FIFO words
    15     apb wdata_q[7] (pclk, no gate)

Engine 1's data gate and bank 8's port gates are the latest branches in
``make clock-report`` (``runs/route_leaf_loads.rst``), which fits the five
registers over the limit, though the other three were not named by the
command.

The change (``6fa0f97``)
------------------------

Each chain now ends on its flip-flop nearest the ``scan_out`` port buffer
among those below no clock gate; a chain without one keeps its walk. A
trial of the changed script on the same ``cts.odb`` and chain list gave
all 16 chains such an end (for example chain 3 now ends on
``engine[0].copy_engine.reader.step_bank[2]``). The change is part of the
tree stage, so it takes effect when the tree is built again; no layout
with it has been routed or signed off.
