Placement with scan flip-flops and local resets
===============================================

This run placed the four-engine base on the committed core of
313.2 x 195.48 um with the scan flip-flops swapped in at the floorplan and
the chains stitched after global placement. The window and each engine took
the reset through a register of their own, and the header parser formed its
word offsets one stage before the address sums. Placement was timing-driven
at a density of 0.60 (58 min at eight threads).

Results
-------

=========================  ================  =================
Figure                     Before (no scan)  This run
=========================  ================  =================
WNS at SS (ps)             -174.9            -189.4
TNS at SS (ps)             -3,554            -3,303
Utilization                45.5% (no scan)   50.3% with scan
=========================  ================  =================

Utilization is standard-cell area with taps over the core less the macros,
from ``report_design_area`` (36,009 um2 with 10,487 um2 of macros).

Worst paths (``place_timing.txt``)::

    slack levels  from         to           endpoint
   -189.4     26  input_unit   input_unit   input_unit.header.stage2_cmd_addr[36]
   -180.1     27  input_unit   input_unit   input_unit.header.stage2_end_addr[37]
   -125.2     25  top          regfile      regfile.done_count[31]
    -70.2     26  regfile      input_unit   input_unit.source_end[39]

The stage stopped at its constraint check::

    Warning: There are 32 unconstrained endpoints.
      scan_out[0]
      ...
      apb.addr_q[8]$_DFFE_PP_/SI

Diagnosis
---------

- The header sum now starts at a register, yet it still has 26 levels. The
  path is a ripple carry of ``MAJx2`` cells and an ``OR`` chain over all 37
  bits. ABC maps for the 1000 ps target without wires, placement buffers,
  derates, uncertainty or setup, and the ripple adder met that target in its
  own view. The completed-job counter and the source end sum are ripple
  chains of the same kind.
- The unconstrained endpoints are the 16 scan outputs, now driven by the last
  flip-flop of each chain, and the scan input of the first flip-flop of each
  chain. The functional constraints had no statement for either.

Fixes for the next run
----------------------

- The header sums are split at bit 12, with the upper part of the header
  address incremented one cycle ahead (the address is stable while a header
  is parsed).
- The completed-job counter steps its upper half from a registered
  increment, which can change at most once in 65,536 jobs.
- The source end is summed over two cycles. The first header returns several
  cycles after the job starts.
- ABC maps for 800 ps.
- The functional constraints declare the scan ports false paths, with the
  reason that they carry data only in the shift mode.

Not checked
-----------

No database was written, so this run has no picture and no floorplan check.
