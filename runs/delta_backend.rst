Delta revision: clock tree and global route
===========================================

The delta netlist with the execute-stage fix, placed in the base floorplan
(``runs/delta_execute.rst``, -18.9 ps at SS), was carried through the clock
tree and global route with main's scripts (``make delta-cts THREADS=6``
and ``make delta-groute THREADS=4``, from ``7111723``). The global route
ran beside the base's ECO router and its swap, so its time says little.

=============================  =================  =================
Figure, estimates at SS        base (balanced)    delta
=============================  =================  =================
Instances after the tree       192,354            201,072
Clock buffers                  2,567              2,636
Hold buffers at the tree       5,819              5,267
Design area after the tree     38,210 um2         39,376 um2
Setup at SS after the tree     -24.4 ps           -10.1 ps
Hold at FF after the tree      +11.7 ps           +13.6 ps
Setup at SS, global route      -50.7 ps           -185.0 ps
Hold at FF, global route       -1.3 ps            -7.4 ps
Overflow, global route         0                  0
Stage time, tree               not recorded       23 min
Stage time, global route       not recorded       2 h 20 min
=============================  =================  =================

The tree stage's setup skew at SS was 254.5 ps (``engine[0]``'s free
running ``active`` register against its data gate's clock pin), close to
the base's 248.1 ps, so the delta has the same gated-branch structure.

At global route the delta misses setup by 185 ps where the base missed by
51 ps. The timing report of the stage lists no worst paths, so the paths
behind it were not read. The global route's second slew round (after the
legalization that follows the first) found 27 slew misses and buffered
them with 30 buffers, and the stage's final report still lists 27 data
pins over the 320 ps limit, up to 461.2 ps on a channel return register's
D pin, so that round does not converge either.

Not run: detailed routing (it needs the whole machine, about 45 GB, and
could not share it with the base's ECO), the Vt swap, sign-off. The delta's
utilization from the floorplan check on a routed database is still open.

Global route on the tree with the dummy-load mend, third attempt
----------------------------------------------------------------

``make delta-groute THREADS=8`` from the delta's tree of the dummy-load
mend (``cts_leaf_loads``, scripts of ``a1660db``), alone on the machine
for its first hour and beside the base's ECO after that. Read from
``logs/groute.log``:

- before repair (``reports/route_before_repair.txt``): -221.4 ps setup at
  SS, -113.5 ps hold at FF, as in the stopped run before;
- slew repair: 282 slew misses, 526 buffers on 281 nets, 6 resized;
- setup repair (in its own estimate): from -115.1 ps over 756 endpoints
  to -35.5 ps, with 21 endpoints still failing, all led by
  ``engine[2].copy_engine.command.index[12]`` (the same path family as
  the base's -26.6 ps at its global route); 331 buffers inserted,
  276 cells upsized, 16 cloned, 12 buffers removed;
- hold repair: 1,949 endpoints from -140.7 ps, led by bank 11's and bank
  10's write-entry registers. It reached -49.5 ps on
  ``window.bank[11].port.write_entry[0].data[36]$_DFF_P_/SI`` at about
  iteration 200 and stayed there for over 1,200 iterations (568 buffers),
  with the total at -96.0 ps.

It was stopped after 2 h 2 min, since the hold repair did not converge
and the machine's memory (47 GB) was needed by the base's ECO router
(46 GB resident with 33 GB of swap in use). No ``groute.odb`` was
written. The stuck endpoint is a scan input in a bank write entry; the
late write-entry branches of the bank ports are the same structure as
the base's (bank 8 and 9, ``make clock-report``), which the tree stage
has to balance. The next delta run starts from the tree again, since the
tree stage changed after this run (scan chains end below no clock gate).

Clock tree with the chain ends below no gate
--------------------------------------------

``make delta-cts THREADS=8`` at ``89329e2`` (tree scripts of ``6fa0f97``
and ``1a7fee1``), alone on the machine, 31 min. From ``logs/cts.log`` and
``reports/cts_summary.txt``:

- ``scan: 16 chains end on a flip-flop below no clock gate, 0 below a
  gate``; 61 buffers of the old chain order removed;
- 468 of 2,128 leaf buffers moved to their sinks' centre (468 before the
  shared tree-cell test);
- 2,641 clock buffers, 5,031 hold buffers (5,024 before), 200,831
  instances;
- setup -10.1 ps at SS (TNS -22.5 ps, was -28.9 ps), hold +14.0 ps at FF,
  the same worst figures as the tree before the change.

Its global route (``make delta-groute THREADS=8``) was started next and
ended with the machine's stop, with no database. Started again at
``ddb4771`` (before the balance on global routes), it reached the timing
before repair (``reports/route_before_repair.txt``)::

    scene             setup       hold    setup_tns     hold_tns
    func_slow        -221.4     -118.0     -25737.3      -5665.0
    func_fast         210.9     -113.5          0.0     -16526.8
    shift_slow        214.6        4.1          0.0          0.0
    shift_fast        551.2      -35.6          0.0      -1821.7

and was stopped there, since the global route stage was being changed to
balance the clock branches on its routes (``runs/route_clock.rst``); hold
at 118 ps before repair on the global routes is the late-branch picture of
the base. A start at ``d6d0272`` was stopped in its global routing when
the base's run at those scripts stopped on ``EST-0104``. The delta's tree
and global route were then started again with the wide tree nets cut and
the balance on global routes (``make delta-groute THREADS=6`` at
``ad0f4d4``).

Clock tree with the wide tree nets cut
--------------------------------------

``make delta-groute THREADS=6`` at ``ad0f4d4`` rebuilt the delta's tree
first (36 min, beside the base's global route): 16 of 16 chains end below
no gate, 468 leaf buffers moved, 18 wide nets cut, 2,639 clock buffers,
5,167 hold buffers, -10.1 ps of setup at SS
(TNS -22.5 ps) and +14.6 ps of hold at FF on placement estimates
(``reports/cts_summary.txt``, ``reports/cts_split.txt``).
Its global route had finished its first clock balance and setup repair and
was in hold repair when the machine stopped, which ends it with no database.
