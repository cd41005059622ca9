First routing of the base
=========================

This run took the clock-tree database of *Timing-driven placement, global
route and clock tree of the base* into ``flow/route.tcl``: pin access, global
route with the layer adjustments of ``flow/backend.mk``, antenna repair and
detailed routing, with repair on global routes turned off. That database
has the chains of the earlier stitch by place alone.

Global route
------------

Pin access took 6 min and global route about 20 min at 13 threads.

Congestion (``route_global.txt``)::

    Layer  Resource  Demand   Usage   Overflow
    M2      822620   475473   57.80%  0
    M3     1489817   726709   48.78%  0
    M4     1389922   502674   36.17%  0
    M5     1445897   279514   19.33%  0
    M6     1151084   238768   20.74%  0
    M7     1241289    44528    3.59%  0
    Total wirelength: 1696216 um, routed nets: 192670

Timing on the global routes (``route_global_timing.txt``)::

    scene             setup       hold    setup_tns     hold_tns
    func_slow        -135.3      -91.7     -16601.9      -4309.4
    func_fast         113.0     -101.3          0.0     -24083.3
    shift_slow        144.6        2.9          0.0          0.0
    shift_fast        527.8      -37.2          0.0      -1065.8

    place14212/A                          320.00  598.87 -278.87 (VIOLATED)

Detailed route
--------------

The first attempt stopped at once::

    [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

The second ran out of memory in its first pass::

    Completing 30% with 10993 violations.
    elapsed time = 00:06:09, memory = 47178.05 (MB).
    Out of memory: Killed process 24287 (openroad.bin) total-vm:50171308kB, anon-rss:48459624kB

Diagnosis and fixes
-------------------

- The router's layer options are refused by this OpenROAD, so detailed
  routing takes its layers from ``set_routing_layers``.
- At 13 threads the router held about 3.6 GB a thread and reached the
  machine's 48 GB. Detailed routing now runs on ``ROUTE_THREADS`` (8), and
  global routing is a stage of its own (``flow/groute.tcl``) whose database
  keeps the guides, so a failed detailed route restarts from there.
- The slew misses on placement buffers and the setup and hold misses on the
  global routes are left to the ECO stage, which now runs ``repair_design``
  ahead of timing repair.

Not run
-------

No detailed route has completed, so there is no routed database, DRC count,
GDS or whole sign-off run of the base yet.
