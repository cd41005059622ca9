Balance trial on global routes (scratch, not in the flow)
=========================================================

The fifth trial of ``runs/relayout.rst``: the branch balance of
``flow/cts_balance.tcl`` with three changes, run in a session of its own on
the base's clock-tree database. Nothing in the flow sources these files.
The flow's balance on global routes (``balance_branches_on_routes`` in
``flow/route_clock.tcl``) takes these rules from ``cdb5ac2`` on; the trial's
files run against the flow scripts of ``a71e5ed``, the commit before.

- A late branch takes the higher net (up to four levels, within 80 um)
  whose estimate leaves the smallest lead after whole delay buffers of
  ``CTS_DELAY_STEP``, with those buffers added in the same round; a net
  takes one gate a round.
- Where the gate stands more than 10 um from the higher net's nearest pin,
  the first of those buffers stands at that pin, so that it, not the
  higher net, drives the long wire.
- Only branches over 25 ps late move, and not to a net that would need
  more than about four buffers; the target is the middle of the
  free-running registers' 1% to 99% arrivals, not their mean.

``balance_trial.tcl`` holds only the trial's procedures: its
``branch_arrivals``, ``balance_branches`` and ``balance_on_routes`` replace
the flow's (``flow/cts_balance.tcl``, ``flow/route_clock.tcl``), and it adds
a dump of every branch's offset (``OFFSET`` lines) and of the clock pins'
range (``SINKS``; its minimum includes ``pclk`` registers, so read the
free-running ``aclk`` range from ``report_branch_offsets``). ``trial.tcl``
reads ``$BUILD_DIR/cts.odb``, routes globally without pin access, sources
the flow's ``flow/route_clock.tcl`` with no rounds and then the trial's
procedures, and runs four rounds. The run recorded in ``runs/relayout.rst``
used whole copies of the two flow scripts with these changes; the
procedures here are cut from those copies unchanged, and the other
procedures are the flow's, which have not changed since. In this form the
flow's script also writes its before and after reports once, with no round
between them, and estimates the parasitics once more ahead of the rounds.

Run from the repository's top, with ``BUILD_DIR`` a scratch folder that
holds (a link to) ``build/lacewing/cts.odb`` and a ``reports`` folder, and
the flow's values of ``PLATFORM_DIR``, ``THREADS`` (3 in the trial),
``MIN_ROUTING_LAYER``, ``MIN_CLK_ROUTING_LAYER``, ``MAX_ROUTING_LAYER``,
``ROUTE_LAYER_ADJUSTMENT``, ``CTS_BUFFER``, ``CTS_DELAY_STEP``,
``CTS_BRANCH_FANOUT``, ``DONT_USE_CELLS``, ``HOLD_MARGIN`` and
``HOLD_CELLS`` in the environment::

    openroad -no_init -no_splash -exit runs/balance_trial/trial.tcl

The trial ran on the tree of the RTL of ``ee3b5b4`` (about 50 minutes on
3 threads beside a detailed route).
