include = "signoff/lacewing.limits.toml"
design = "eco/delta.json"
# As for the base: about 200,000 flat cells, so three times the usual time.
patience = 3

[files]
synth = "build/delta/synth.v"
odb = "build/delta/handoff.odb"
gds = "build/delta/handoff.gds"

# FROZEN LAYOUT
# The base's final layout is the start, so the base is built first. Macro
# places and the power grid come from the same scripts and settings as the
# base's. They are not in the table, because its placement kind would also
# freeze every standard cell that the delta logic moves.
[frozen]
start = "build/lacewing/handoff.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the delta revision is placed and routed in the base outline, so integration sees the same die, pins and pin order in both revisions"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/lacewing_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lacewing_shift.sdc"]

# MACROS
# The kit's fakeregfile models have other ports than the LEF, so each macro
# is simulated from its own model.
[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.v"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["aresetn", "presetn"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a three-flop synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["aresetn", "presetn"]
modes = ["shift"]
reason = "in shift scan_mode holds every synchronized reset inactive, so the raw resets reach only the synchronizer flip-flops, which are kept out of the chains"

[[crossing]]
scheme = "synchroniser"
from = ["apb.request_q*", "regfile.ack_q*"]
reason = "the APB request and its acknowledge are levels of a four-phase handshake, each taken through a two-flop lzd_sync on the far clock"

[[crossing]]
scheme = "synchroniser"
from = ["areset_sync.stages[2]*"]
reason = "the APB slave sees the aclk reset through its own two-flop lzd_sync, to answer with an error while the aclk side is in reset"

[[crossing]]
scheme = "qualified"
from = ["apb.write_q*", "apb.addr_q*", "apb.wdata_q*", "regfile.read_q*", "regfile.error_q*"]
reason = "address, write data, read data and error are held stable from before the request rises until the acknowledge has been seen, and are sampled only on the synchronized handshake"

# TEST INSERTION
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after synthesis, so the RTL's scan ports are unconnected until then"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["rd_axi_arlen", "rd_axi_arsize", "rd_axi_arburst", "rd_axi_arid", "wr_axi_awsize", "wr_axi_awburst", "wr_axi_awid"]
reason = "reads are always INCR bursts of two 32-byte beats and writes always INCR bursts of 32-byte beats, each port with one ID, so these AXI fields are fixed"

[[allow]]
what = "constant_output"
names = ["rd_axi_araddr[0]", "rd_axi_araddr[1]", "rd_axi_araddr[2]", "rd_axi_araddr[3]", "rd_axi_araddr[4]", "rd_axi_araddr[5]",
         "wr_axi_awaddr[0]", "wr_axi_awaddr[1]", "wr_axi_awaddr[2]", "wr_axi_awaddr[3]", "wr_axi_awaddr[4]",
         "wr_axi_awlen[4]", "wr_axi_awlen[5]", "wr_axi_awlen[6]", "wr_axi_awlen[7]"]
reason = "reads are 64-byte aligned, write bursts start on a 32-byte beat, and a write burst has at most 16 beats, so these address and length bits are always zero"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "rd_axi_rid", "rd_axi_rlast", "wr_axi_bid"]
reason = "registers are 32-bit words, so the byte address bits are ignored; each port uses one ID and returns in order, so the IDs are not read, and the read burst's end is counted from the issued length rather than taken from rlast"

# PORTS
# The specification gives the scan ports a budget in the shift mode only. In
# the functional mode they carry nothing, and the constraints hold them to
# 500 ps on the clock of their chain.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# DELTA TARGETS
# The delta's own runs are test=delta of eco/delta.json: delta literals after
# matches at offsets 1 to 7, a chunk that starts with delta literals, offsets
# of 8, 64, 65 and 1000, and the delta workload (delta_asset, three chunks in
# four with delta literals), each checked byte for byte. Its workload run
# takes delta_asset_full, the base's asset data with every chunk coded with
# delta literals, and prints FIGURE engine_bytes_per_cycle under the base's
# name. The command takes bench figures from the passing run named
# workload, so bench_engine_bytes_per_cycle here is the delta's figure, held
# to the same 4 bytes a cycle per engine as the base. The run itself fails
# only on its output and below the case's listed figure (2.40).
[[goal]]
figure = "bench_engine_bytes_per_cycle"
min = 4.0
