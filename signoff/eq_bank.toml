# ==============================================================================
# eq_bank.toml : sign-off configuration of the equalizer bank
# ==============================================================================
include = "signoff/eq_bank.limits.toml"
design  = "design.json"

# The stage folder, which make passes as -D build=FOLDER, and the stage
# whose database is judged. The placement checks of CI pass -D final=6_place.
[vars]
build = "build/eq_bank"
final = "11_eco"

[files]
synth = "$build/1_synth.v"
odb   = "$build/$final.odb"
gds   = "$build/$final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/constraints/func.sdc"]
vars = { TEST_PINS_HELD = "1" }

[[mode]]
name = "shift"
sdc  = ["flow/constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------
[timing]
max_fanout   = 8
max_delay_ns = 11.0

[[timing.port]]
name      = "sample_*"
input_ns  = [0.0, 4.6]
output_ns = [0.0, 4.6]
driver    = "sg13g2_buf_2"
load_ff   = 5

[[timing.port]]
name      = "timing_*"
output_ns = [0.0, 4.6]
driver    = "sg13g2_buf_2"
load_ff   = 5

[[timing.port]]
name      = "symbol_*"
input_ns  = [0.0, 5.7]
output_ns = [0.0, 5.7]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "ring_in_*"
input_ns  = [0.0, 18.0]
driver    = "sg13g2_buf_2"
load_ff   = 10

[[timing.port]]
name      = "ring_out_*"
output_ns = [0.0, 18.0]
driver    = "sg13g2_buf_2"
load_ff   = 10

[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.0, 20.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 20.0]

[[timing.port]]
name      = "scan_in*"
driver    = "sg13g2_buf_2"
load_ff   = 10

[[timing.port]]
name      = "scan_out*"
driver    = "sg13g2_buf_2"
load_ff   = 10

[[timing.port]]
name      = "scan_en"
driver    = "sg13g2_buf_2"
load_ff   = 10

[[timing.port]]
name      = "test_mode"
driver    = "sg13g2_buf_2"
load_ff   = 10

[[timing.port]]
name      = "core_clk"
driver    = "sg13g2_buf_2"
load_ff   = 10

[[timing.port]]
name      = "ring_clk"
driver    = "sg13g2_buf_2"
load_ff   = 10

[[timing.port]]
name      = "core_rst_n"
driver    = "sg13g2_buf_2"
load_ff   = 10

[[timing.port]]
name      = "ring_rst_n"
driver    = "sg13g2_buf_2"
load_ff   = 10

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each released through reset_sync in its own domain; either pin also clears both sides of the ring FIFOs at once, so a running domain samples FIFO state only in pop_valid_q and stage_valid_q, which the same FIFO reset clears, and only req_valid_q and out_valid_q sample those two, so a clear that spreads across an edge keeps or drops a request or a response whole"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "test_mode routes both reset pins past reset_sync to every register, and the tester holds them inactive while shifting"

# Bits 1 and 2 of each Gray pointer lose their register names in synthesis,
# so they go by their output nets, which are the synchronizers' inputs.
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.u_request_fifo.wr_gray_q[0]",
          "u_ring_node.u_request_fifo.rd_gray_q[0]",
          "u_ring_node.u_response_fifo.wr_gray_q[0]",
          "u_ring_node.u_response_fifo.rd_gray_q[0]",
          "u_ring_node.u_request_fifo.g_pointer_sync[*].u_write_sync.data_in",
          "u_ring_node.u_request_fifo.g_pointer_sync[*].u_read_sync.data_in",
          "u_ring_node.u_response_fifo.g_pointer_sync[*].u_write_sync.data_in",
          "u_ring_node.u_response_fifo.g_pointer_sync[*].u_read_sync.data_in"]
reason = "Gray-coded FIFO pointers, each bit through a two-flop sync_bit"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.u_request_fifo.g_entry[*].word_q",
          "u_ring_node.u_response_fifo.g_entry[*].word_q"]
reason = "FIFO words, read only at entries that the synchronized write pointer has passed"

[[crossing]]
scheme = "static"
from   = ["scan_en", "test_mode"]
reason = "held for the whole mode by the tester, 0 in func and 1 in shift"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain ones after the floorplan, and the chains are stitched after global placement"

# ------------------------------------------------------------------------------
# Decks
# ------------------------------------------------------------------------------
# The kit's main rules run on every drc. The block has over 10,000 cells, so,
# as at a release, the extra rule decks are left out; sign-off prints this on
# every run. In release runs 4 and 5 two of the extra decks had not finished
# after 1 to 2.5 hours on this die, and no run reached a verdict.
[decks]
extra_rules = false

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------
# Release 1.1 takes the workload power 10 % below release 1.0's 39.9 mW with
# the designed core_clk tree of the specification, section 12.2.
[[goal]]
figure = "power_mw"
max    = 36.0
