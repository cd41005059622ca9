ECO with held nets
==================

The layout after the Vt rounds still misses the slew limit on a few data
nets in both revisions, and hold at FF on one delta endpoint whose path
cells are all RVT already. Both need new cells and wires on the routed
layout. The earlier ECO (``flow/eco_clock_leaves.tcl``) ran the detailed
router on the whole routed layout: its first pass took 1 h 57 min for
190 changed nets and it later stopped on ``DRT-1231``
(``runs/eco_far_groups.rst``). The router reworks every worker of the die
when the design is routed, whatever changed.

Method
------

``make eco`` (``flow/eco.sh``) starts from ``vtclose.odb`` and its
extraction. A fast-corner session and a slow-corner session
(``flow/eco_time.tcl``), each timing one corner in both modes as sign-off
does, list the fixes:

- Each endpoint under 3 ps of hold at FF gets a delay cell (HB1xp67 RVT
  for a need up to 10 ps, HB2xp67 above) on the data pin of its path with
  the most setup slack at SS, if that pin keeps 20 ps beyond the cell's
  delay.
- Each data net with a pin over 288 ps of slew (the 320 ps limit less
  10%) at SS or FF gets a buffer. A strong buffer (``BUF`` or ``INV`` of
  drive 4 or more) gets a BUFx4f or BUFx8 at the centre of its pins over
  the bar, which takes them. Any other driver gets one halfway between it
  and its loads' centre, which takes every load.

``flow/eco_apply.tcl`` then makes the edits in the database with no timing
loaded, legalizes the new cells with every other cell locked, and routes
in rounds. In a round, every routed net that is not routed is held: its
wire is set aside and its shapes become special wiring, which the global
and detailed routers take as fixed. After the round the held nets get
their wires back. Nets named by markers that a round leaves, held ones
included, are routed in the next round.

Probe
-----

A probe of the method on the delta's ``vtclose.odb``: one HB1xp67 on bank 9's
write entry 0 data[38] path, 196,929 nets held, 24 nets routed (the
two changed ones and 22 one-pin clock nets without a wire). It ran 1 min
30 s at 7.6 GB, and the router's first pass ended with no marker::

    [INFO DRT-0199]   Number of violations = 0.

Crash and cause
---------------

The first full runs (40 fixes on each revision, 80 nets to route,
185,215 base and 196,890 delta nets held) reached 3 markers (base) and 1
(delta) after the router's ninth pass, 11 min a round at 20 GB, and then
crashed as the router wrote back its access points::

    Signal 11 received
     2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*)
     3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*)

A session with ``pin_access`` alone after the edits crashed at the same
place in 7 min. The routed layout keeps the access points of every pin
from the route stage, and a Vt move keeps those of the old cell under the
old cell's pins. With every stored access point cleared first (each pin's
preferred points and each master's pin access), ``pin_access`` and the
first router pass ran through (10 min 37 s, 22.3 GB). The probe's single
cell met no moved cell's pin, which is why it passed. The stage now clears
them ahead of the router.

Base result
-----------

``make eco`` on the base (40 slew buffers, no hold fix needed) routed in
two rounds (80 nets, then 6) to 0 markers and 0 antenna violations. Its
finish step first failed on the fillers (``DPL-0050``, no SLVT filler) and
then on the checks' report command; both were mended, and the finish step
and ``flow/eco.tcl`` were then run by hand on the round-1 database, so
``eco.sig`` is stale and ``make eco`` reruns the stage. The flow's
two-corner report of ``eco.odb``: setup +15.5 ps SS, hold +4.0 ps FF, and
5 pins still over a limit in its violator list (not read pin by pin). The
database was not judged by sign-off, and the delta's ECO was stopped for
memory beside the delta sign-off.
