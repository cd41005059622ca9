Workload throughput over draws of the fabric
============================================

The specification's target is 4 bytes a cycle per engine sustained over the
asset workload. The bench's ``workload`` run measures it once, on one draw
of read latencies (``+seed=1``), and gave 4.17. This record measures it over
16 draws in each configuration with ``tests/throughput/run.sh`` (``make
throughput``) on the RTL of ``ee3b5b4``, with the bench and script of
``3822fb0``, four simulations at a time.

Figures
-------

Bytes a cycle per engine over 16 draws (``+seed=1`` to ``16``). A draw moves
every read's latency, and with it the source's word offset in its block, the
destination's byte lane and the ``pclk`` phase::

    base: worst 3.75, median 4.16, best 4.38 (block 15.01 to 17.53), 1 under 4.00
    six: worst 2.96, median 3.07, best 3.14 (block 17.76 to 18.86), 16 under 4.00 (not a target)
    delta: worst 2.42, median 2.45, best 2.47, 16 under 4.00
    latency8: worst 3.54, median 3.68, best 3.86, 16 under 4.00
    latency16: worst 3.82, median 3.82, best 4.19, 11 under 4.00
    latency32: worst 3.82, median 4.16, best 4.18, 4 under 4.00
    latency64: worst 4.05, median 4.06, best 4.37, 0 under 4.00
    latency96: worst 3.97, median 4.10, best 4.26, 5 under 4.00
    latency128: worst 3.80, median 3.90, best 3.91, 16 under 4.00
    THROUGHPUT FAIL

``base`` is the bench's fabric (24 to 40 cycles of read latency, drawn per
read), ``latencyN`` every read at N cycles, ``six`` a copy of the top with
``ENGINES`` at 6 and ``delta`` the delta revision on ``delta_asset_full``.
The base misses on one draw, seed 10, at 3.75 (17,460 cycles against
15,712 for seed 1). No fixed latency from 8 to 128 cycles holds the target
on every draw but 64, so the miss is not a matter of latency alone: at 8
cycles the draws fall into clusters at 3.54, 3.67 and 3.85.

Cause
-----

A probe, built from a copy of the bench with monitors on each engine's
chunk handshake, its finish report and the drain's start and end on its
slot (not committed), ran seeds 1 and 10 of the base:

===============================  ==========  ==========
Drain, over the 64 chunks        seed 1      seed 10
===============================  ==========  ==========
first drain start (cycle)        1,722       1,700
last drain end (cycle)           16,432      18,174
drain busy on chunks (cycles)    10,244      9,805
drain idle between chunks        4,466       6,669
===============================  ==========  ==========

In both draws the drain stands idle mostly in front of every fourth chunk,
for up to 801 cycles in seed 10 (up to 477 in seed 1), because that
chunk's engine has not finished it. An engine writes a new chunk only once the drain has started
on its previous one, and the drain goes in stream order, so the four
engines decode in step, a group of four chunks at a time, and each group
waits for its slowest chunk. Which chunks share a group, and so how long
the groups take, follows from which engine takes each chunk, and that
follows the read timing. The drain itself, at about 150 cycles a chunk, is
not the limit.

What stays open
---------------

- The target is missed on one draw in 16 of the bench's fabric (3.75), on
  every draw at 128 cycles (3.80) and on the delta chunks (2.42). The bench
  run in sign-off is one draw (seed 1, 4.17) and passes.
- Meeting it on every draw needs an engine to decode ahead of the drain
  by more than one chunk, which is an architecture change of the window
  and not made.
- The probe showed where the drain waits, not why seed 10's mapping gives
  slower groups chunk by chunk.
