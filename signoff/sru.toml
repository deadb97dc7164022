include = "signoff/sru.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/11_final.odb"
gds = "build/flow/11_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/sru_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sru_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# PORTS
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.315]
output_ns = [0.0, 0.315]

[[timing.port]]
name = ["fill_*", "treq_*", "hist_*"]
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["cur_*", "mv_*"]
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["disp_*"]
modes = ["shift"]
input_ns = [0.0, 0.315]
output_ns = [0.0, 0.315]

[[timing.port]]
name = ["reg_*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops and are stitched into chains after synthesis"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["treq_data[6]", "treq_data[7]", "treq_data[8]", "treq_data[9]", "treq_data[10]", "treq_data[11]",
         "treq_data[12]", "treq_data[13]", "treq_data[14]", "treq_data[15]", "treq_data[16]", "treq_data[17]",
         "treq_data[18]"]
reason = "a tile request carries 0 in bits 15 to 6, and its origin x is rounded down to 8 pixels, so bits 18 to 16 are 0"

[[allow]]
what = "unread_input"
names = ["cur_tlast", "fill_tlast"]
reason = "the unit counts beats within a stripe and a tile, so it reads neither stream's last-beat flag"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["registers.done", "registers.request", "registers.answered"]
reason = "single-bit handshake flags, each into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["core_reset.stage1_n"]
modes = ["func"]
reason = "asynchronous core reset into its two-flop synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["register_reset.stage1_n"]
modes = ["func"]
reason = "asynchronous register-clock reset into its two-flop synchronizer on reg_clk"

[[crossing]]
scheme = "qualified"
from = ["registers.read_hold"]
to = ["registers.reg_rdata"]
reason = "read data held on clk from the edge that raises done, loaded on reg_clk only once done has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["registers.address", "registers.write_seen", "registers.write_data"]
reason = "address, write flag and data held on reg_clk while the request is high, used on clk only by accesses that the synchronized request starts"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "lockup latch where scan chain 0 passes from the reg_clk flops to the clk flops"
