Workload throughput over draws of the fabric
============================================

The first part of this record measures 16 draws of each configuration;
the part "Over 1,000 draws" below gives the figures that the documents
now list.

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

Over 1,000 draws
----------------

Sixteen draws did not find the worst of the fabric: other draws fall below
the worst of the 16. ``tests/throughput/run.sh`` was run with
``DRAWS=100`` and then ``DRAWS=1000`` (``+seed=1`` to ``1000``), two
simulations at a time beside the base's detailed route, on the RTL and
bench of ``ee3b5b4`` (each draw about half a second of simulation)::

    100 draws
    base: worst 3.75, median 4.16, best 4.38 (block 15.01 to 17.53), 7 under 4.00
    six: worst 2.95, median 3.08, best 3.15 (block 17.71 to 18.90), 100 under 4.00 (not a target)
    delta: worst 2.42, median 2.45, best 2.48 (block 9.68 to 9.91), 100 under 4.00
    latency128: worst 3.80, median 3.90, best 3.91 (block 15.19 to 15.63), 100 under 4.00

    1,000 draws
    base: worst 3.74, median 4.17, best 4.40 (block 14.97 to 17.61), 63 under 4.00
    six: worst 2.95, median 3.08, best 3.16 (block 17.71 to 18.93), 1000 under 4.00 (not a target)
    delta: worst 2.42, median 2.45, best 2.48 (block 9.67 to 9.92), 1000 under 4.00
    latency128: worst 3.80, median 3.90, best 3.91 (block 15.19 to 15.64), 1000 under 4.00

The worst draws of the 1,000 (``*.figures``, bytes a cycle per engine and
cycles from the first AR to the last B)::

    base         seed 834   3.7428   17,510 cycles   (then seed 820, 3.7471; seed 10, 3.7535)
    six          seed 44    2.9521   14,800 cycles   (seed 94 the same)
    delta        seed 189   2.4173   27,111 cycles
    latency128   seed 895   3.7981   17,255 cycles   (several seeds the same)

At 128 cycles the latency is fixed, so a draw moves only the source's word
offset, the destination's byte lane, the B delays and the ``pclk`` phase,
and the figures cluster: the worst value recurs on many seeds. With drawn
latencies the worst went down from 3.75 (16 and 100 draws) to 3.74 (1,000
draws), so the sample has no firm floor.

Listed figures
~~~~~~~~~~~~~~

A listed figure has to be one that every draw meets, so the documents list
the worst of the 1,000 draws rounded down to the next 0.05 below it, and
``tests/throughput/run.sh`` now fails when any draw of a configuration
falls under its listed figure (``listed_of`` in the script)::

    configuration   listed   worst of 1,000   margin   block, listed
    base            3.70     3.74             0.04     14.80
    latency128      3.75     3.80             0.05     15.00
    six             2.90     2.95             0.05     17.40
    delta           2.40     2.42             0.02      9.60

The margin is what covers draws not yet seen; the 1,000 draws are a
sample of the fabric, not a bound.

``tests/throughput/run.sh`` of ``2b6270b`` (1,000 draws by default, with
the listed figures) then ran on the same RTL and bench, two simulations at
a time, and gave the 1,000-draw figures above to the digit, with::

    base: 0 draws under the listed 3.70
    six: 0 draws under the listed 2.90
    delta: 0 draws under the listed 2.40
    latency128: 0 draws under the listed 3.75
    THROUGHPUT FAIL

It fails on the target of 4, which every configuration misses. The check
was seen to fail: a copy of the script with the base's listed
figure set to 3.80, run on seeds 1 to 20, printed ``base: 2 draws under
the listed 3.80`` (seeds 10 and 17, 3.75 and 3.80) and ``THROUGHPUT
FAIL``.
