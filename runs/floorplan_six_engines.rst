First floorplan at six engines
==============================

The first full floorplan was built for six engines on a core of
362.88 x 226.8 um, sized from the six-engine synthesis (31,779 um2 of standard cells then). Its
timing-driven global placement was stopped after an hour, in its first
timing pass, when the engine count changed to four, so it has no timing
figures. Two checks on its power-grid database decided changes.

Short rows in the FIFO channel
------------------------------

``scripts/check_floorplan.tcl`` on ``build/lacewing/pdn.odb``::

    FAIL halos: 2953 rows: row ROW_1_2 only 13.93 um long; row ROW_2_2 only 13.93 um long; ...

The channel between an engine's literal and command FIFOs was 18 um, which
leaves 14 um of rows after the two 2 um halos, and the site grid took off
another 0.07 um. ``FIFO_CHANNEL`` went to 18.5 um for the next run and is
now 20 um, the width of the bank channels. The same run failed
``channel_mouths`` because the FIFO channels' blockages sat at the ends of
the literal FIFO, 2.8 um beyond the channel that the shorter command FIFO
forms. The blockages now cover the ends of the overlap from inside, like
those of the bank channels.

Early sign-off
--------------

``signoff run signoff/lacewing.toml --early build/lacewing/pdn.odb`` (in
``build/signoff-early-pdn``)::

    FAIL  sdc          21 of 23 items passed, 384 s
            fail derate/func: fakeram_256x64 -early -cell_check, ...: the derate helps, by 10%

An early derate of 0.90 on the macros' timing checks shrinks their hold
requirement. The SDC keeps 0.90 and 1.10 on the macros' arcs and 1.10 on
their late checks only. ``lock``, ``placement`` (taps), ``constrained`` and
``exceptions`` passed, with the note that ``aresetn`` and ``presetn`` are
timed by ``set_max_delay`` alone.

=========================  ==========  ==================================
check                      this run    four engines, 18.5 um FIFO channel
=========================  ==========  ==================================
shortest row beside macro  13.93 um    no row under 14 um (``halos`` passes)
channel mouths             fail        pass
early ``sdc``              21 of 23    23 of 23
=========================  ==========  ==================================
