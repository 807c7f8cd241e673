# macros, ports and crossings of the block, shared by both speed grades; each grade's own
# file names its mode constraints, from constraints/grades.tsv

# bunch IDs of 3564 or more and across both wraps, where the locked bench has no pairing case
[[extra_bench]]
top = "id_pairing_tb"
files = ["tests/id_pairing/id_pairing_tb.sv"]
plusargs = ["+test=id_pairing"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# scan ports in both modes and every port in shift are budgeted by the project:
# shift runs at 10 ns, so these bounds are loose against it
[[timing.port]]
name = "scan*"
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before placement and chained after it; scan_en and scan_mode are 0 in func"

[[allow]]
what = "unread_input"
names = ["dep0_data[30]", "dep0_data[29]", "dep0_data[28]", "dep0_data[27]", "dep0_data[26]", "dep0_data[25]",
         "dep1_data[30]", "dep1_data[29]", "dep1_data[28]", "dep1_data[27]", "dep1_data[26]", "dep1_data[25]",
         "dep2_data[30]", "dep2_data[29]", "dep2_data[28]", "dep2_data[27]", "dep2_data[26]", "dep2_data[25]",
         "dep3_data[30]", "dep3_data[29]", "dep3_data[28]", "dep3_data[27]", "dep3_data[26]", "dep3_data[25]"]
reason = "bits 30 to 25 of a deposit flit carry nothing in either flit format and are ignored"

[[allow]]
what = "unread_input"
names = ["reg_wdata[31]", "reg_wdata[30]", "reg_wdata[29]", "reg_wdata[28]", "reg_wdata[27]", "reg_wdata[26]",
         "reg_wdata[25]", "reg_wdata[24]", "reg_wdata[23]", "reg_wdata[22]", "reg_wdata[21]", "reg_wdata[20]",
         "reg_wdata[19]", "reg_wdata[18]", "reg_wdata[17]", "reg_wdata[16]"]
reason = "no writable register is wider than 16 bits, so the upper write-data bits are ignored"

# register port and resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage1_q"]
modes = ["func"]
reason = "outside reset pin; assertion and release both pass a two-flop synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset_sync.stage1_q"]
modes = ["func"]
reason = "outside reset pin; assertion and release both pass a two-flop synchronizer on cfg_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request_q", "u_register_port.core_ack_q"]
reason = "level request and level acknowledge of the four-phase register handshake"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.host_write_q", "u_register_port.host_addr_q", "u_register_port.host_wdata_q"]
reason = "direction, address and data are held from before the request rises until the acknowledge has returned, and the core takes them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.core_rdata_q"]
reason = "read data is loaded at the edge that raises the acknowledge and held until the request falls; the cfg side takes it only after the synchronized acknowledge"
