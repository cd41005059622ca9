ABC without an inverter
=======================

The first synthesis of the output window stopped in technology mapping::

    18.1. Extracting gate netlist of module `\lzd_window' to `<abc-temp-dir>/input.blif'..
    ERROR: ABC failed with status B

Run by hand, the same ABC script printed
``genlib library reader cannot detect the invertor gate`` and ended inside
``&nf``. The four combinational groups of the kit (INVBUF, SIMPLE, AO, OA)
were passed to ``abc`` as four ``-liberty`` files. Yosys merges them into
one SCL file for ABC, and that file held only the 56 cells of the last group
read: ``print_lib`` on it listed no INVx or BUFx cell. ABC read from the same
four Liberty files directly (``read_lib`` with all four) merged them and
mapped the design.

The fix is in ``flow/synth.tcl``: the four groups are unpacked at run time
into one Liberty file with the INVBUF header, which they share but for the
library name, date and default transition, and ``abc`` gets that single
file. Flip-flops are mapped from the SEQ group by ``dfflibmap``, which is
read separately, because its templates differ.

=====================  ==================  ================================
run                    ABC                 result
=====================  ==================  ================================
four Liberty files     status B            no netlist
one merged file        mapped              window alone: 26,822 cells, 12,918 um2
=====================  ==================  ================================

Disabling Yosys's SCL cache (``libcache -scl -disable``) did not help, so the
cache itself is not the cause. The merged file is a run-time copy under
``build/``, never committed.
