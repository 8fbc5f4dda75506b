# Top level sign-off
include = ["signoff/fcc.limits.toml", "flow/fcc/power_sources.toml"]
design = "designs/fcc.json"
patience = 4

# axi_clk is clk divided by two outside the block and balanced with it
related_clocks = [["axi_clk", "clk"]]

# The database folders of the top and of the partition whose views it was built with, which make passes on
[vars]
top = "build/fcc"
bank = "build/fcc_bank"
bank_signoff = "build/signoff-bank-full"

[files]
synth = "build/fcc/1_synth.v"
odb = "$top/6_final.odb"
gds = "$top/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/fcc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fcc_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/fcc_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/fcc_mbist.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_fault_pkg.sv", "tb/fakeram_256x64.sv"]

[[macro]]
name = "fcc_bank"
lef = "$bank/fcc_bank.lef"
gds = "$bank/6_final.gds"
report = "$bank_signoff/report.json"
lib = { slow = "$bank/fcc_bank_slow.lib", typical = "$bank/fcc_bank_typical.lib", fast = "$bank/fcc_bank_fast.lib" }

# Scan is added by the flow after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan and global placement"

# Asynchronous inputs and crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func", "mbist"]
reason = "each reset is asserted from outside at any time and released through its own two-flop synchroniser; in test mode the tester drives it through the bypass in step with clk, rst_n at the shift rate only"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "trst_n clears the TAP flops directly, as IEEE 1149.1 allows. Released next to a tck edge, only bit 0 of the controller state can take its next value (Test-Logic-Reset or Run-Test/Idle, both legal), and every other TAP flop's next value in Test-Logic-Reset equals its reset value"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.start_level"]
reason = "the MBIST request is a level in tck that the sequencer synchronises in two flops and then edge-detects"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.running", "u_mbist.done", "u_reset.reset_done"]
reason = "MBIST status levels, each synchronised into tck by two flops"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.fail_flags"]
reason = "the fail flags are loaded at the edge where done rises and hold still while done is set; the TAP captures them only while its synchronised copy of done is set"

# Ports that the design leaves unread or constant
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are decoded from address bits [11:2]; bits [1:0] are ignored"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "no register has a bit above bit 9, so the upper write data and its byte strobes are not used"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every access is answered OKAY"

[[allow]]
what = "constant_output"
names = ["s_axi_rdata[10]", "s_axi_rdata[11]", "s_axi_rdata[12]", "s_axi_rdata[13]", "s_axi_rdata[14]", "s_axi_rdata[15]", "s_axi_rdata[16]", "s_axi_rdata[17]", "s_axi_rdata[20]", "s_axi_rdata[21]", "s_axi_rdata[28]", "s_axi_rdata[29]", "s_axi_rdata[30]", "s_axi_rdata[31]"]
reason = "no register, ID included, has a bit set in these positions, so they always read 0"

[[allow]]
what = "latch"
names = ["scan_lockup_*", "scan_exit_*"]
reason = "DLLx1 lockup latches where a chain changes clock branch, and exit latches before every scan_out pin, open while their clock is low so that each holds its bit for half a shift period"
