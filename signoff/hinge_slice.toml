# ============================================================================
# hinge_slice.toml : sign-off configuration of the slice
# ============================================================================
include = "signoff/hinge_slice.limits.toml"
design  = "design.json"

# The flow's work folder (make's FLOW_WORK) and the variant that gives the
# final database: the routed one after its timing ECO and the last hold stage
[vars]
flow    = "build/flow"
variant = "hold"

[files]
synth = "$flow/results/asap7/hinge_slice/base/1_2_yosys.v"
odb   = "$flow/results/asap7/hinge_slice/$variant/6_final.odb"
gds   = "$flow/results/asap7/hinge_slice/$variant/6_final.gds"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/hinge_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hinge_slice_shift.sdc"]

# ============================================================================
# Macros and their behavioural models
# ============================================================================
[[macro]]
name  = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# ============================================================================
# Power
# ============================================================================
[power]
workload = "test=workload"

# ============================================================================
# Scan, inserted after synthesis
# ============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops and stitched into eight chains after placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch where chain 0 passes from ring_clk flops to clk flops"

# ============================================================================
# Clock-domain crossings
# ============================================================================
[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "each reset enters a two-flop synchronizer in both clock domains"

# Synthesis merges the top bit of each Gray register with the binary pointer
# bit that equals it, and keeps one of the two names: on the read side
# read_pointer[3], on the write side the synchronizer input d[3], whose other
# three bits are named after it too. Each side is listed by its netlist names.
[[crossing]]
scheme = "synchroniser"
from   = ["u_config_fifo.read_gray", "u_config_fifo.read_pointer[3]", "u_config_fifo.u_write_gray_sync.d"]
reason = "Gray-coded FIFO pointers, one bit changes per write or read"

[[crossing]]
scheme = "qualified"
from   = ["u_config_fifo.entries"]
reason = "FIFO words are read in clk only after the synchronized write pointer shows them written"

# ============================================================================
# Ports that the specification's limits leave to the implementation
# ============================================================================
# Scan ports, from the tester's scan interface on the north edge
[[timing.port]]
name      = "scan_in*"
input_ns  = [0.0, 0.3]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "scan_out*"
output_ns = [0.0, 0.3]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# Clocks, resets and the scan enable
[[timing.port]]
name      = "clk"
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "ring_clk"
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# rst_n reaches m_axis_tvalid through a gate, so it has a clk budget from
# the mean arrival; ring_rst_n is bounded by set_max_delay alone
[[timing.port]]
name      = "rst_n"
input_ns  = [0.0, 0.1]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "ring_rst_n"
input_ns  = [0.0, 0.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "scan_en"
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# The stream and ring ports keep their functional budgets in scan shift
[[timing.port]]
name      = "s_axis_*"
modes     = ["shift"]
input_ns  = [0.0, 0.380]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "m_axis_*"
modes     = ["shift"]
output_ns = [0.0, 0.470]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = "ring_in_*"
modes     = ["shift"]
input_ns  = [0.0, 2.25]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "ring_out_*"
modes     = ["shift"]
output_ns = [0.0, 2.25]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0
