# ============================================================================
# mhc_common.toml  Sign-off settings shared by both steppings
# ============================================================================

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros with the project's own simulation models
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# ----------------------------------------------------------------------------
# Scan, added after synthesis
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by placement after synthesis"

# ----------------------------------------------------------------------------
# Power workload
# ----------------------------------------------------------------------------

[power]
workload = "test=workload"

# ----------------------------------------------------------------------------
# Inputs that the register map leaves unread
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word aligned, so the byte address bits 1:0 are ignored (Interface Specification, APB port table)"

[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "HITS_N takes bits 3:0 and ENABLE bits 2:0 of a write; the other bits of every register are reserved and read as zero (Interface Specification, register map)"

# ----------------------------------------------------------------------------
# Clock-domain crossings (Specification, Registers and Clock-Domain Crossing)
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset.u_stage1"]
modes  = ["func"]
reason = "core reset pin into its two-flop reset synchronizer, which asserts and releases on core_clk"

[[crossing]]
scheme = "reset"
from   = ["apb_presetn"]
to     = ["u_apb_reset.u_stage1"]
modes  = ["func"]
reason = "APB reset pin into its two-flop reset synchronizer, which asserts and releases on apb_pclk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.request_q_reg"]
to     = ["u_apb.u_request_sync.u_stage1"]
reason = "four-phase request, a level held until the acknowledge is seen"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.ack_q_reg"]
to     = ["u_apb.u_ack_sync.u_stage1"]
reason = "four-phase acknowledge, a level that follows the synchronized request"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.config_missing_q_reg"]
to     = ["u_apb.u_config_missing_sync.u_stage1"]
reason = "configuration-missing level, set by a core reset and cleared when the core loads a configuration"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.reset_flag_q_reg"]
to     = ["u_apb.u_reset_flag_sync.u_stage1"]
reason = "core reset flag, a level set in every core reset and cleared only after the APB side has turned its acknowledge three times since, so even a short reset is seen there; read as STATUS bit 0, to end a counter read and to hold requests"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.flag_ack_q_reg"]
to     = ["u_apb.u_flag_ack_sync.u_stage1"]
reason = "acknowledge of the core reset flag, a level that the APB side turns on each edge at which it sees the flag"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.op_read_q_reg", "u_apb.op_index_q*_reg", "u_apb.op_hits_n_q*_reg", "u_apb.op_enable_q*_reg"]
reason = "request payload, loaded only when a request starts and held while it is high; the core takes it on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.read_data_q*_reg", "u_apb.read_error_q_reg"]
reason = "answer payload, written only with a rising acknowledge and held until the request has fallen, across a core reset too; the APB side takes it on the synchronized acknowledge"
