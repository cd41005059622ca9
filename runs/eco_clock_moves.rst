ECO with clock pin moves
========================

The ECO stage of ``runs/eco_held_nets.rst`` mended data slew only: clock
pin slew at TT, which sign-off's ``clocks`` group reads, stayed open on
both revisions, and the base run left 5 data pins over the slew limit in
the flow's report. This run adds clock pin moves and changes where a
strong buffer's few far pins get their buffer. Both revisions ran
``make eco`` / ``make delta-eco`` from ``vtclose.odb`` with the scripts of
``00c065a`` (``flow/eco.sh``, ``flow/eco_time.tcl``,
``flow/eco_apply.tcl``). Sign-off found corner-to-corner spacing
violations at the nets that the ECO routed (below), so the hand-off layout
stays the one after the Vt rounds (``HANDOFF = vtclose``).

Why the clock pins miss
-----------------------

A scratch session on the delta's ``vtclose.odb`` at TT (sign-off's
extraction, the ``func`` constraints) listed every register clock pin over
50 ps with its leaf net. Every leaf driver there is already a BUFx12f, so
drive strength is not the cause: the pins over the limit are the far ones
on their leaf, and the near pins of the same net read 20 to 25 ps. Bank
10's port slot 1 data[63] stands 57.6 um from its leaf buffer at 83.0 ps,
while another leaf buffer of the same gated clock stands 4.9 um from it.
The leaves are routed from M2 up (``runs/clock_leaf_wires.rst``), so the
long branch is resistive.

Method
------

A third timing session, at TT, lists each register clock pin over 54 ps
(60 ps less 10%) and looks for another leaf net of the same clock, that
is, one whose buffer chain reaches the same net through buffers alone,
whose buffer stands within 20 um of the pin and within half the distance
of the pin's own buffer. The move would clock the pin as that leaf's
registers are clocked; the shift is estimated from their mean arrival.
A move over 50 ps at TT is left: leaves of one clock are not balanced to
each other, and on the delta three pins of bank 9's write entry 3 would
have moved 64 ps earlier. The FF session keeps a move only where the
paths that the register launches (earlier clock) or captures (later
clock) keep 10 ps of hold after the shift; the SS session likewise for
setup. The edit step reconnects the pin and routes both leaf nets with
every other net held.

A strong buffer whose pins over the data slew bar are fewer than 4 now
gets its buffer halfway between the driver and those pins, as a repeater.
The base's earlier run put a BUFx4f beside a lone BUFx2 155 um from its
BUFx5 driver, and the buffer's own input then read 408 ps at SS; the
rerouted net also lifted four write-entry data[18] pins of the same net
to 328 to 369 ps.

Sessions
--------

==========================  ==========================  ==========================
Revision                    Base                        Delta
==========================  ==========================  ==========================
Clock pins over 54 ps, TT   10                          14
With a nearer leaf          7                           8 (3 more over 50 ps)
Kept at FF (hold guard)     6                           6
Kept at SS (setup guard)    6                           6
Hold cells                  0                           1 (HB1xp67 at ``_309412_``)
Slew buffers                40                          39
Routing rounds              2 (91 nets, then 6)         2 (90 nets, then 2)
Markers, antenna after      0, 0                        0, 0
Stage time                  about 45 min                about 40 min
==========================  ==========================  ==========================

The base pins left: input unit engine 0 staging out_data[40] (84.2 ps,
62.1 um from its buffer), bank 11 write entry 2 data[30] (131.9 ps,
41.4 um) and write entry 3 data[36] (82.2 ps, 38.3 um) have no leaf of
their clock near; bank 2 port slot 0 engine[1] (68.2 ps) would leave
-9.5 ps of hold at FF after its -26.6 ps shift. The moves made on the
base shift their pins by -0.1 to -50.5 ps at SS.

Flow report of the base's ``eco.odb`` (both corners in one session, the
flow's extraction): setup +15.5 ps at SS, hold +4.1 ps at FF, no pin in
the slew violator list. The delta's flow report reads -24.6 ps setup at
SS and -19.1 ps hold at FF, against -25.7 and -19.4 on its
``vtclose.odb``: this two-corner report of the delta has read so since
the Vt rounds, where sign-off reads +11.9 ps setup and -5.3 ps hold.

Delta: sign-off of the timing and layout groups
-----------------------------------------------

``signoff run signoff/lacewing_delta.toml -j 4 --only
slack,clocks,electrical,routing,drc,lvs --out build/signoff-delta-eco34``
on the delta's ``eco.odb`` and its GDS (``make delta-gds``):

- ``slack`` and ``electrical``: nothing fails. The only failed items are
  the pending rows for the delta's hold miss at FF and its slew misses,
  under which nothing fails any more ("remove the row"). The hold cell
  and the 39 slew buffers mend what they were chosen for.
- ``clocks``: 2 of 32,719 clock pins over 60 ps at TT, up to 67.5 ps at
  bank 8's write entry 0 data[22] (7 pins, up to 83.0 ps, on
  ``vtclose.odb``); both have no leaf of their clock near. Port skew is
  as before: 61.8 ps at SS (4 of 668 port registers), 55.6 ps at TT and
  52.8 ps at FF, the latest bank 1's write entry 0 pending register,
  which the ECO does not touch.
- ``lvs`` passes.
- ``routing`` fails (4 of 13 items): the router's own rules, held against
  the routed wires, find Corner_Spacing on M2 (26), M3 (55), M4 (1) and
  M5 (2), and Lef58EolKeepOut and Lef58SpacingEndOfLine on M3 to M5, each
  between a net that the ECO routed (slew buffer nets, moved clock leaves,
  the buffered nets) and a neighbour, e.g. ``_012439_`` and
  ``eco_slew_10_net`` at (75.233, 168.885). So the detailed router knows
  these rules but did not apply them against the held special wiring.
- Verdict SIGNOFF FAIL (``--only``): routing, drc, and the two stale
  pending rows; clocks open. Figures: setup +11.9 ps, hold +2.3 ps.
- ``drc`` fails: 9 markers of ``M2.S.6`` and 9 of ``M3.S.6``
  (corner-to-corner spacing of 20 nm) in the 128 of 640 windows that the
  deck ran on, which stock blocks do not have.


Base: full sign-off
-------------------

``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` with ``HANDOFF=eco``
(the base's ``eco.odb``, its GDS and views). Groups read before this
record was written:

- ``slack`` passes at every corner, and ``electrical`` has nothing
  failing: its only failed item is the pending row for the 4 SS and 58 FF
  slew pins of ``vtclose.odb``, under which nothing fails any more.
- ``clocks``: 3 of 32,261 clock pins over 60 ps at TT, up to 134.1 ps at
  bank 11's write entry 2 data[30] (9 pins, up to 131.9 ps, on
  ``vtclose.odb``): the three pins for which no leaf of their clock stands
  near. Port skew passes.
- ``drc`` fails: 6 markers of ``M2.S.6`` and 16 of ``M3.S.6`` in 128 of
  640 windows, which stock blocks do not have.
- lock, design, size, structure, equiv, bench, coverage, grid, mutants,
  crossings, rtl, lvs, gatesim, parasitics, corners, placement,
  exceptions, constrained, sdc and macros pass.

``power`` passes. The remaining groups (routing, IR drop) and the verdict
had not been read when this record was written, and the run was stopped; with ``drc`` failing outside the
pending list the verdict cannot be better than SIGNOFF FAIL. The csv
that ``--record`` renews was not kept, since this layout is not the
hand-off.

Corner spacing at the routed nets
---------------------------------

A scratch session on the base's ``eco.odb`` read the markers of sign-off's
``drc/violations.txt`` (base run below) and the wires of the 91 nets that
the ECO routed: 20 of its 22 ``M2.S.6`` and ``M3.S.6`` markers lie within
80 nm of a wire or via of those nets (slew buffers' input and output nets,
the broadcast ``eng_wr_data`` nets); two, at (131.32, 97.0x), lie near
none of them. The layout before the ECO passed the same deck
(``runs/relayout.rst``). The routing rounds hold every other net as
special wiring, and the detailed router's own check of the round reported
no marker, so its check against the held shapes misses this rule. A
round that routes the ECO's nets with their neighbours as ordinary nets,
or a check of the released layout ahead of fill, has not been tried.

.. image:: eco_clock_moves_density.png
   :width: 500

Placement density of the base's ``eco.odb`` (``make eco-image``).
