Delta execute stage: bypass loop and delta throughput
=====================================================

The timing-driven placement of the delta netlist in the base floorplan
(flow at ``a16df11``) missed setup by 167 ps at SS, where the base at the
same stage missed by 31 ps on a command decoder path. Every one of the 20
worst endpoints was a bypass register of one engine's execute stage::

    worst slack max -166.98
    tns max -7449.69
       -167.0     27  engine[2]   engine[2]   engine[2].copy_engine.execute.bypass[23]$_DFFE_PP_/D
       -160.9     28  engine[2]   engine[2]   engine[2].copy_engine.execute.bypass[63]$_DFFE_PP_/D

No bypass register is among the base's 20 worst endpoints at that stage
(all of them have more than 14 ps of slack).

Cause
-----

The worst path, timed again on the placed delta database with placement
parasitics::

      0.0  engine[2].copy_engine.plan.plan_far[0]/CLK
    337.3  place21071/Y (BUFx2)       three placement buffers on plan_far
    667.3  _194312_/Y (NAND2x1)       far select of the bypass
    916.4  _194461_/Y (XNOR2x2)       MAJx2 carry chain of the byte adder
   1113.8  engine[2].copy_engine.execute.bypass[23]/D
   -167.0  slack (946.8 required)

The execute stage added ``literal_view + match_byte`` for a delta literal,
and ``match_byte`` is the output of the bypass byte select (the far select
by ``plan_far`` or the near select), not a register. The adder therefore sat
between the bypass read and the bypass shift, and the loop was bypass, far
select, 8-bit adder, lane select, shift, bypass. The carry chain alone took
about 250 ps of it. The delta literals section of the specification asks
for both adder operands to come from registers.

Fix
---

The delta patch gives the execute stage a 64-bit register of the added
bytes (``delta_source``). It is loaded in the cycle in which the plan
register loads, for the plan that is loaded. The plan stage keeps the source
offset less one (``source_reach``) with each copy and forms
``source_shift``, the index of the next plan's lane 0 source in the
execute's newest bytes ``{bypass, out_reversed}``: the reach plus the
current plan's gap, or plus 8 when no plan is executing and the bypass is
settled. Lane ``i`` takes byte ``source_shift - i``, from this cycle's output
through an 8-way select when that index is below 8 and from the bypass
through a shifter otherwise. A literal with a window source adds the read
stream's aligned word, which is a register already.

The adder now has only registers at its inputs. The loop is again bypass,
far or near select, lane select, shift, bypass, as in the base. The new
paths are the bypass through the shifter into ``delta_source``, which does
not pass the adder, and this cycle's output through the 8-way select into
``delta_source``. That select stands where the bypass shift stands in the
loop, and it has eight inputs as the shift does. The bypass part of the
source picks an aligned 16-byte block first and the bytes within it
second. A single shift by the whole index gave 199,043 cells, against
190,005 with the two steps.

The behaviour is unchanged. The delta workload takes 26,521 cycles before
and after.

Synthesis
---------

``make delta-synth`` (``flow/synth.tcl``) was run on the changed RTL, and
the three netlists were timed with OpenSTA at SS without wires (ideal
clock, 30 ps setup uncertainty, ``scan_en`` and ``scan_mode`` low):

============================================  ========  ==============  =============
Figure                                        base      delta before    delta after
============================================  ========  ==============  =============
worst path into a bypass register, slack      +362.8    +67.8           +278.3
levels of that path                           17        27              22
bypass register to bypass register, slack     +459.0    +122.5          +431.1
worst path into ``delta_source``, slack       \-        \-              +237.3
worst aclk path of the design, slack          +32.9     +43.2           +33.2
cells                                         180,270   182,405         190,005
cell area (um2)                               33,807    34,152          35,007
============================================  ========  ==============  =============

Slack is in ps. The base and the delta before are the synthesized
netlists of the flow on main. The worst path into the bypass now starts at
``plan_kind`` and runs through the source select and the adder, both fed
by registers, then the lane select and the shift. The bypass loop itself
has 28 ps less slack than the base's on these netlists, against 337 ps
less before. The worst path of the whole design is a header or command
decoder path in all three netlists. The change costs 7,600 cells and 855
um2 of cell area, about 1.7 points of utilization in the frozen
outline, on top of the 56.4% that the delta was estimated at.


Checks
------

================================================  =============  =============
Run                                               before         after
================================================  =============  =============
delta bench: lock and design                      pass           pass
delta bench items                                 15 of 16       15 of 16
delta bench runs                                  11 of 12 pass  11 of 12 pass
delta workload, bytes a cycle per engine          2.47           2.47
base bench items (``rtl/`` unchanged)             16 of 16       16 of 16
base workload, bytes a cycle per engine           4.17           4.17
================================================  =============  =============

The delta workload runs ``delta_asset_full`` and the base workload runs
``asset``. The after column ran on the later testbench, whose ``format_b``
run has four more one-chunk cases. The only failing delta run is the
workload, on its throughput figure, which ``signoff/pending`` lists as
open. Its output matched the reference byte for byte.

Two changes to a scratch copy of the new RTL were run on ``test=delta``: a
source index one byte off, and a shift that ignores an idle execute stage. Both failed at
``delta_off1``, so the bench reaches both the select and the idle case.
Three random jobs of 30 chunks each (offsets 1 to 400, short runs, 85% of
the chunks delta-coded, made by a scratch script and not kept as cases)
also decoded correctly on the new RTL. The bench itself has no random
delta traffic, only the fixed delta cases and the workload.

Throughput of the delta workload
--------------------------------

A probe in a scratch copy of the bench counted each engine's cycles on
``asset`` and ``delta_asset_full``. The figures below are summed over the
four engines, in engine-cycles:

=============================================  =========  ======================
Engine cycles                                  ``asset``  ``delta_asset_full``
=============================================  =========  ======================
advancing by the base rules                    39,007     36,393
advancing, delta literals behind d under 8     \-         5,993 (6,122 bytes)
advancing, delta literals behind d 8 to 64     \-         7,838 (15,439 bytes)
advancing, delta literals behind d above 64    \-         7,611 (19,193 bytes)
waiting for the window read stream             13,437     25,949
other stalls, plan empty                       1,855      1,591
active in all                                  54,299     85,375
idle, no chunk or previous chunk not drained   12,097     24,141
=============================================  =========  ======================

Idle means that the engine had no chunk, or that the drain had not yet
started on its previous chunk.

A cycle model of the plan rules (offline, on the decoded case) reproduces
the advancing cycles exactly (39,007 and 57,835) and splits the 18,828 extra
ones:

- 13,667 come from the two operations of a split token: each of the 14,667
  tokens with literals after the first match ends its literal run in a
  partial cycle, and its match starts on lane 0 of a new cycle.
- 5,182 come from the ``d`` bytes a cycle rule. Nearly all of them are 36
  literal runs behind offset 1 (5,933 bytes at one byte a cycle).

The 12,512 extra cycles on the window read stream come from the 7,192 literal
runs behind offsets above 64, each an entry of the read stream (19,184
entries against 11,992). Of the waiting cycles, 15,513 wait for a read that
has been sent and not returned, and the rest are the aligner's register
cycle after the data arrives. No wait was for a bank read still busy, an
unwritten word or a full tag window, and 21 were for a bank with the
engine's own write pending. With runs of about 2.7 bytes from 1.2 words,
each entry exposes the read latency that the eight tags cannot hide. In
5,669 entries the first word is the last word of the entry before, read a
second time, and these entries hold 12,693 of the waiting cycles, nearly
all of them in their first frame.

The loss is therefore the specified behaviour, and the ``d`` bytes rule is the
smallest part of it. The specification's delta section sends the match of
a split token as its own operation starting on lane 0, and lets a literal
run behind an offset above 64 stall like a match. Both cost more than the
``d`` bytes rule. One change stays within those rules: the read stream
could keep an entry's last word for the next entry when that starts on the
same word, instead of reading it again. That would save at most the 12,693
waiting cycles above, about 3,200 cycles an engine, which would bring the
figure to about 2.8 if the run shortened by as much. It changes the read
stream's tag accounting, whose paths already had only 11 ps of slack in the
base placement, and was not made. A match packed behind the last literals
of its token would save up to 13,667 cycles, but that changes the
specification's split rule and needs a review of the architecture. Even
with both, each literal run behind an offset above 64 stays an entry of its
own, and by the same estimate the figure would be about 3.3.

Not run
-------

- Placement of the changed netlist was not run, so the figures above carry
  no wires. The delta's 56% utilization target was not checked against
  the larger netlist.
- Keeping a read stream entry's last word for the next entry was not
  built, so its gain is a bound from the waiting cycles only.

Placement with the fix
----------------------

``make delta-place THREADS=8`` from ``3dd7787`` (timing-driven placement
of the delta netlist in the base floorplan), ``reports/place_timing.txt``::

    worst slack max -18.86
    tns max -52.41
    -18.9     27  engine[2]  engine[2]  engine[2].copy_engine.command.index[12]$_SDFFE_PP0P_/D

==========================  ============  ============  ============
Figure at placement, SS     base          delta before  delta after
==========================  ============  ============  ============
WNS                         -31.1 ps      -167.0 ps     -18.9 ps
TNS                         -0.12 ns      -7.45 ns      -0.05 ns
Design area (placement)     36,188 um2    36,757 um2    37,386 um2
==========================  ============  ============  ============

No bypass register is among the worst endpoints any more; the worst paths
end in the command reader and the input unit's header stage, as in the
base. The delta has not been carried past placement.
