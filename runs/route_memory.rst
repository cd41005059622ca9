Memory of the detailed router on the base
=========================================

The first detailed route (``runs/route_base_first.rst``) was killed by the
kernel at 47 GB, 30% into its first pass on 13 threads. Its comment put that
at 3.6 GB a thread. This run tested that reading: the same clock-tree
database (timing-driven placement with the chains by place), global routing
with ``flow/groute.tcl`` and detailed routing with ``flow/route.tcl`` on 6
threads, first under a 36 GB address-space limit, then with an 80 GB swap
file on the machine's disk.

Global route
------------

The same congestion and timing as the first run, to the digit (the
database and settings were the same)::

    scene             setup       hold    setup_tns     hold_tns
    func_slow        -135.3      -91.7     -16601.9      -4309.4
    func_fast         113.0     -101.3          0.0     -24083.3

Detailed route, first pass
--------------------------

Pin access took 10 min 20 s on 6 threads. The router's own memory lines
(``route.log``), 6 threads against 13::

    share of pass   6 threads          13 threads
    start           6.2 GB             9.9 GB
    10%             20.6 GB (2:44)     25.2 GB (1:48)
    20%             34.4 GB (5:31)     39.4 GB (3:29)
    30%             42.4 GB (8:25)     47.2 GB (6:09), killed
    40%             42.4 GB (12:00)
    50%             43.1 GB (16:10)

Under the 36 GB limit the 6-thread run stopped at 20% with
``Error: out of memory``. With the swap file it passed 30% and held about
43 GB from there to 50%, with 4 GB in swap; it was stopped at 50% to free
the machine for the route of the current placement.

Diagnosis
---------

- The memory follows the share of the first pass done, not the thread
  count: halving the threads saved 4 to 5 GB. The router needs about 43 GB
  for this 200,000-cell flat block, which the 48 GB machine holds only with
  the other programs closed and a swap file beside it.
- The block's size is the cause: it has about four times the cells of the
  plan (``signoff/pending``, ``lacewing:size``).

What followed
-------------

- ``ROUTE_THREADS`` is 12: threads cost little memory and the pass time
  falls with them.
- Detailed routing runs alone on the machine, with a swap file of 80 GB
  (``fallocate``, ``mkswap``, ``swapon``). The README lists this among the
  needs of the flow.

Router alone, and the allocator
-------------------------------

``flow/route.tcl`` loads both corners' libraries, both modes' constraints
and the scenes' parasitics before ``detailed_route``. To see whether that
session holds the memory, the global-route database of the same run was
routed in a session that reads only the database, sets the routing layers
and the thread count (6), and routes. A third run added
``MALLOC_ARENA_MAX=2``, to rule out per-thread heaps of the C library that
are never handed back. The router's own lines, against the flow's session
of the table above::

    share of pass   flow session    router alone    router alone, 2 heaps
    start           6.2 GB          4.1 GB          4.0 GB
    10%             20.6 GB         18.3 GB         18.3 GB
    20%             34.4 GB         32.2 GB         (stopped)

Both trial runs were stopped by hand, at 20% and at 10% of the first pass.

- The timing session accounts for about 2 GB, which it holds from the
  start. The growth of about 14 GB for each tenth of the first pass is the
  router's own and is the same with two heaps, so it is neither the timing
  data nor heap fragmentation.
- Pin access took 11 min 40 s on 6 threads (1 h 10 min of processor time)
  in the router-alone run and 51 min (3 h 27 min of processor time) with
  two heaps, both beside a placement run. The two heaps cost threads their
  time in waiting for the heap lock, so the setting is not kept.
- Routing without swap stays open. The cause lies inside the router's
  first pass and was not found. One reading that fits the figures: the
  router writes its results back batch by batch and keeps a batch's
  workers, each with the routing graph of its region, until then. With
  the ASAP7 track pitch a region's graph is large, and batches that span a
  large share of the die would give growth that does not follow the thread
  count. This was not checked in the router's source.
- The ECO stage's router, which routes only the changed nets, passed 16 GB
  within a minute of its first pass on 4 threads (``runs/eco_stage.rst``),
  which also points at per-region data rather than at the nets routed.

Batches of the first pass
-------------------------

The log of the second routed base (``runs/route_balanced.rst``, 12
threads) shows where the memory goes. The router's progress lines report
the marker count only when a batch of workers has been written back, and
in the first pass the count changes at a quarter, half, three quarters and
the end of the pass::

    Completing 10% with 0 violations.       memory = 21843.07 (MB)
    Completing 20% with 0 violations.       memory = 36363.29 (MB)
    Completing 30% with 11785 violations.   memory = 44209.81 (MB)
    Completing 40% with 11785 violations.   memory = 44236.40 (MB)
    Completing 60% with 22311 violations.   memory = 44996.82 (MB)
    Completing 80% with 31332 violations.   memory = 45885.49 (MB)
    Completing 100% with 39855 violations.  memory = 47184.05 (MB)

So the first pass runs in four batches of about a thousand workers each
(the die holds about 3,900 worker regions of 7 by 7 gcells at the 570 nm
gcell pitch). Our reading is that every worker of a batch keeps its
routing graph until the whole batch is written back; the router's binary
has functions named ``processWorkersBatch`` and ``endWorkersBatch``, and
its source was not read. The memory rises while the first batch is
worked, about 38 GB for a quarter of the die or some 40 MB a worker, and
stays flat after it, which fits later batches reusing the pages that the
first one freed. This reading fits every earlier figure:

- The memory does not follow the thread count, since all the workers of a
  batch are held, however many run at once.
- The ECO's router needed as much as the base's route although it routes
  only the changed nets, since the batches cover the whole die whatever
  is routed in them.
- The session's timing data (about 2 GB) and the C library's heaps are
  not the cause.

The installed router has no setting for the batch size (its
``detailed_route`` options were read), and a larger worker covers the
same area with fewer, larger graphs. Routing this die without swap
therefore needs a router that writes back in smaller batches, or a smaller
die. The flow keeps the swap file.

Another allocator
-----------------

To rule out the C library's allocator as a whole, not only its per-thread
heaps, the global-route database of the current base (``runs/relayout.rst``)
was routed in a session that reads only the database and routes (4
threads, the first pass only), with jemalloc 5.3 preloaded
(``LD_PRELOAD``, ``MALLOC_CONF=background_thread:true,dirty_decay_ms:2000,
muzzy_decay_ms:0``, confirmed in the process's mappings), beside the
flow's own route of the same database. Pin access ended at 2.3 GB, and
the first tenth of the first pass at 16.7 GB by the router's own line
(19.1 GB resident a few minutes later, by ``/proc``), where the C
library's allocator had given 18.3 GB on the earlier base. The run was
stopped there. The growth is the router's live data, not the allocator's
holding of freed memory, which agrees with the batch reading above. The
flow keeps the C library's allocator.
