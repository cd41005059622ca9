Integration notes
=================

Lacewing-LZD is delivered as one hard macro, ``lacewing``, in two revisions
that share the outline, the pins and the power grid. The chip integrates
either revision in the same place without any change to the floorplan around
it.

Views
-----

================  ===========================================================
View              Contents
================  ===========================================================
GDS               the routed block, cells kept as instances
LEF               abstract with pins and obstructions on M1 to M7, supply
                  pins on M9
Liberty           timing model at the slow and the fast corner, one file each
Netlist           the final Verilog netlist, with scan chains stitched
SPEF              parasitics at the slow and the fast corner
SDC               one file for each mode (``func`` and ``shift``)
================  ===========================================================

The make targets that write them are listed in the README.

Clocks and resets
-----------------

- ``aclk`` runs at 1.0 GHz from the data-fabric clock. ``pclk`` runs at
  100 MHz and has no phase relation to ``aclk``.
- Both resets are active low and may be asserted at any time without a clock.
  Each must be held for at least 40 ns.
- ``aresetn`` is also the ARESETn of both AXI ports, so the fabric must reset
  its side of both ports with it.

Fabric ports
------------

- Both AXI ports sit on the south edge, the read port in the west half and
  the write port in the east half. Every port is registered inside the block,
  with 400 ps of each cycle allowed outside.
- The read port issues only two-beat INCR reads with ID 0. It may have up to
  64 reads outstanding, and its ``rready`` can fall for a few cycles while an
  engine's staging buffer is full.
- The write port issues INCR bursts of up to 16 beats with ID 0 and never
  crosses a 4 KiB boundary.

Test
----

- ``scan_mode`` high forces the reset synchronizers inactive and is held high
  for the whole of a scan test. ``scan_en`` high shifts, and also opens every
  clock gate.
- There are 16 chains: ``scan_in[14:0]`` to ``scan_out[14:0]`` on ``aclk``
  and ``scan_in[15]`` to ``scan_out[15]`` on ``pclk``. Shift runs at 100 MHz
  on both clocks.

Power
-----

The block has one supply, ``VDD``, and ground, ``VSS``, fed through the M9
straps. The static drop limit of 3% per rail covers the block alone, so the
chip's own drop adds to it.
