Synthesis and the engine count
==============================

The first synthesis took the whole design at six engines, with the flow's
``flow/synth.tcl`` (flat, LVT at SS, ABC at 1000 ps, ``DFFHQx4`` kept out).
A second synthesis took the same RTL with ``ENGINES = 4``.

=======  ========  ===========  ==============  =====================
Engines  Cells     Flip-flops   Cell area um2   Macros
=======  ========  ===========  ==============  =====================
6        247,382   41,234       31,783          12 banks, 12 FIFOs
4        178,634   31,794       23,110          12 banks, 8 FIFOs
=======  ========  ===========  ==============  =====================

The cell counts include 23,442 (six engines) and 16,939 (four engines)
``BUFx2`` cells that the synthesis script inserts.

A later recount took all three counts from one RTL (after the decode and
reader changes), by ``make synth`` with ``ENGINES`` and ``BUILD_DIR`` on the
command line. Cell area is the chip area less the macros' Liberty area
(688.0 um2 a bank, 504.5 um2 for the two FIFOs of an engine).

=======  ========  ========  =====  ===========  ==============
Engines  Cells     Buffers   Ties   Flip-flops   Cell area um2
=======  ========  ========  =====  ===========  ==============
6        248,304   24,058    833    42,595       32,188
5        213,904   20,684    705    37,262       27,828
4        178,613   16,967    577    31,812       23,333
=======  ========  ========  =====  ===========  ==============

Each engine adds about 34,800 cells and 4,430 um2, and the rest of the block
is about 39,200 cells. Buffers and ties aside, the synthesis bar of the
limits (138,000) is missed by 161,069 logic cells at four engines, 192,515 at
five and 223,413 at six.

Both counts are far above the 46,000 placed cells of the specification. The
flip-flops alone come to more than half of that figure. By unit, at six
engines:

- the window's bank ports hold 8,484 flip-flops (request registers, two read
  data registers a bank), close to the plan's 7,000;
- each engine holds about 3,400 flip-flops, of which 512 are the bypass and
  about 780 the reorder buffer and aligner of the copy read path;
- the input unit's two-beat staging buffers hold 593 flip-flops an engine;
- the drain's 32-word reorder buffer holds 2,117.

The combinational logic is mostly multiplexers, and the kit has no
multiplexer cell in the LVT set used, so each 2:1 select maps to two or three
cells. One engine alone maps to 25,600 cells, of which the bypass and its
shifters take 8,900.

We set ``ENGINES`` to 4, the count nearest the specification's cell figure
within the range the architecture allows. The bench's asset workload then
gives 4.17 bytes a cycle per engine (bench run ``test=workload`` under
``signoff run --only lock,design,bench``), against 3.04 with six engines,
because the drain and the write port, shared by all engines, run near 17 to 19
bytes a cycle.

Open
----

- The cell count stays open against the specification's 46,000 and against
  the synthesis bar of the locked limits (1.5 times 92,000, buffers and ties
  aside). Reducing it needs changes of the plan itself (fewer request
  registers at the banks, narrower staging buffers, a shared reorder buffer),
  which go through review first.
