# Cowes-SER compact derivative sign-off configuration

include = ["signoff/cowes_ser_u60.limits.toml", "signoff/cowes_ser_u60_feed.toml"]
design = "design.json"

[files]
synth = "build/cowes_ser_u60/synth/cowes_ser.v"
def = "build/cowes_ser_u60/final/cowes_ser.def"
gds = "build/cowes_ser_u60/final/cowes_ser.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/cowes_ser_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cowes_ser_shift.sdc"]

# Macros and their simulation models
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# Scan added after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Scan ports, the project's own budget as in the base: half the core
# period in func, 4 ns of the 10 ns tester clock in shift
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Functional ports keep their functional budgets in scan shift
[[timing.port]]
name = "m_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["s_axi_*", "desc_*"]
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "req_*"
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Faults special to this design
[[fault]]
name = "desc_valid_without_reset"
patch = "tests/faults/desc_valid_without_reset.patch"
command = "make xcheck"
says = "a valid or ready output is unknown"

# Structure
[[allow]]
what = "unread_input"
names = ["m_axi_rlast", "m_axi_rresp[0]", "req_data[0]", "req_data[1]", "req_data[2]", "req_data[3]", "req_data[4]", "req_data[5]", "req_data[75]", "req_data[76]", "req_data[77]", "req_data[78]", "req_data[79]", "req_data[80]", "req_data[81]", "req_data[82]", "req_data[83]", "req_data[84]", "req_data[85]", "req_data[86]", "req_data[87]", "req_data[88]", "req_data[89]", "req_data[90]", "req_data[91]", "req_data[92]", "req_data[93]", "req_data[94]", "req_data[95]", "req_data[96]", "req_data[97]", "req_data[98]", "req_data[99]", "req_data[100]", "req_data[101]", "req_data[102]", "req_data[103]", "req_data[104]", "req_data[105]", "req_data[106]", "req_data[107]", "req_data[108]", "req_data[109]", "req_data[110]", "req_data[111]", "req_data[112]", "req_data[113]", "req_data[114]", "req_data[115]", "req_data[116]", "req_data[117]", "req_data[118]", "req_data[119]", "req_data[120]", "req_data[121]", "req_data[122]", "req_data[123]", "req_data[124]", "req_data[125]", "req_data[126]", "req_data[127]"]
reason = "structs start on 64-byte boundaries and bits 127:75 of the request word are reserved, so those request bits are ignored; the master counts beats, so RLAST is not needed, and RRESP bit 0 only tells OKAY from EXOKAY, which pass alike"

[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]", "m_axi_araddr[5]", "m_axi_arlen[4]", "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]"]
reason = "every read starts on a 64-byte beat and no burst is longer than 16 beats, so the low address bits and the high length bits are always zero"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "the asynchronous resets reach only their own domain's two-flop synchronizer, which takes assertion and release"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.logic_rst_q", "u_ring_reset.logic_rst_q", "u_ring.u_fifo.rd_gray_q", "u_ring.u_fifo.wr_gray_q"]
reason = "each domain's reset and the crossing FIFO's Gray pointers enter the other domain through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_fifo.g_entry[*].entry_q"]
reason = "FIFO entries are written in the ring domain and read by the core only once the synchronized write pointer shows them, through a mux selected by the core's read pointer"

# Committed views, rebuilt by make views and copied by make views-commit
[[rebuilt]]
committed = "views/cowes_ser_u60/cowes_ser.lef"
built = "build/cowes_ser_u60/views/cowes_ser.lef"

[[rebuilt]]
committed = "views/cowes_ser_u60/cowes_ser_ss.lib"
built = "build/cowes_ser_u60/views/cowes_ser_ss.lib"

[[rebuilt]]
committed = "views/cowes_ser_u60/cowes_ser_tt.lib"
built = "build/cowes_ser_u60/views/cowes_ser_tt.lib"

[[rebuilt]]
committed = "views/cowes_ser_u60/cowes_ser_ff.lib"
built = "build/cowes_ser_u60/views/cowes_ser_ff.lib"

[[rebuilt]]
committed = "views/cowes_ser_u60/cowes_ser_pins.tsv"
built = "build/cowes_ser_u60/views/cowes_ser_pins.tsv"
