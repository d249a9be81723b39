# ============================================================================
# rtm_850.toml : sign-off configuration of the 850 MHz ECO revision
# ============================================================================

include = "signoff/rtm_850.limits.toml"
design  = "designs/rtm_850.json"
patience = 4

# Equivalence is to the base revision's netlist, since the RTL is frozen.
[files]
synth = "build/rtm/1_synth.v"
odb   = "build/rtm_850/6_final.odb"
gds   = "build/rtm_850/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen base revision
# ----------------------------------------------------------------------------
[frozen]
start = "build/rtm/6_final.odb"
keep  = ["logic", "pins", "outline", "clock_tree"]
# Supply-only layers: signals end on M7, so V7 to M9 carry the grid alone
layers = ["V7", "M8", "V8", "M9"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/rtm.sdc"]
vars = { MODE = "func", MON_PERIOD_PS = "1176.5" }

[[mode]]
name = "shift"
sdc  = ["flow/rtm.sdc"]
vars = { MODE = "shift", MON_PERIOD_PS = "1176.5" }

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_mon_n"]
to     = ["u_rst_sync_mon.stage"]
modes  = ["func"]
reason = "rst_mon_n clears both stages of the monitor reset synchroniser asynchronously, and its release passes through them on clk_mon"

[[crossing]]
scheme = "reset"
from   = ["rst_fab_n"]
to     = ["u_rst_sync_fab.stage"]
modes  = ["func"]
reason = "rst_fab_n clears both stages of the ring reset synchroniser asynchronously, and its release passes through them on clk_fab"

[[crossing]]
scheme = "reset"
from   = ["rst_apb_n"]
to     = ["u_rst_sync_apb.stage"]
modes  = ["func"]
reason = "rst_apb_n clears both stages of the APB reset synchroniser asynchronously, and its release passes through them on clk_apb"

[[crossing]]
scheme = "synchroniser"
from   = ["cfg_req"]
to     = ["u_cfg.u_req_sync.meta"]
reason = "the APB request enters clk_mon through two flops and is held until the acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from   = ["cfg_ack"]
to     = ["u_apb.u_ack_sync.meta"]
reason = "the acknowledge enters clk_apb through two flops and is held until the request falls"

[[crossing]]
scheme = "synchroniser"
from   = ["u_rst_sync_mon.stage[1]"]
to     = ["u_apb.u_mon_rst_sync.meta"]
reason = "the monitor reset state enters clk_apb through two flops, so the completer ends an access that begins while the monitor is in reset with an error, without a request"

[[crossing]]
scheme = "qualified"
from   = ["cfg_addr", "cfg_write", "cfg_wdata"]
reason = "the APB hold registers load at the edge that raises the request and stay until the acknowledge returns, and clk_mon uses them only behind the request synchroniser"

[[crossing]]
scheme = "qualified"
from   = ["cfg_rdata", "cfg_error"]
to     = ["apb_prdata", "u_apb.error"]
reason = "the monitor read data and error load at the edge that raises the acknowledge, by an access or in monitor reset by a refusal, and no reset changes them or the acknowledge, so they stay until the request falls; clk_apb takes them only behind the acknowledge synchroniser"

# ----------------------------------------------------------------------------
# Netlist structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = [
  "trc_rec0[103]", "trc_rec0[104]", "trc_rec0[105]", "trc_rec0[106]", "trc_rec0[107]",
  "trc_rec0[108]", "trc_rec0[109]", "trc_rec0[110]", "trc_rec0[111]", "trc_rec0[112]",
  "trc_rec0[113]", "trc_rec0[114]", "trc_rec0[115]", "trc_rec0[116]", "trc_rec0[117]",
  "trc_rec0[118]", "trc_rec0[119]", "trc_rec0[120]", "trc_rec0[121]", "trc_rec0[122]",
  "trc_rec0[123]", "trc_rec0[124]", "trc_rec0[125]", "trc_rec0[126]", "trc_rec0[127]",
  "trc_rec1[103]", "trc_rec1[104]", "trc_rec1[105]", "trc_rec1[106]", "trc_rec1[107]",
  "trc_rec1[108]", "trc_rec1[109]", "trc_rec1[110]", "trc_rec1[111]", "trc_rec1[112]",
  "trc_rec1[113]", "trc_rec1[114]", "trc_rec1[115]", "trc_rec1[116]", "trc_rec1[117]",
  "trc_rec1[118]", "trc_rec1[119]", "trc_rec1[120]", "trc_rec1[121]", "trc_rec1[122]",
  "trc_rec1[123]", "trc_rec1[124]", "trc_rec1[125]", "trc_rec1[126]", "trc_rec1[127]"
]
reason = "record bits 127 to 103 are reserved at the trace port and ignored"

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the registers are 32-bit words, so the byte offset of the APB address is ignored"

[[allow]]
what   = "unread_input"
names  = ["apb_penable"]
reason = "the completer starts a transfer on apb_psel in the setup phase, and apb_pready rises no earlier than the first access cycle"

[[allow]]
what   = "constant_output"
names  = ["l2_req_id[2]", "l2_req_id[3]"]
reason = "four miss queue entries need only the two low bits of the L2 request number"

[[allow]]
what   = "constant_output"
names  = ["trp_cause[3]"]
reason = "trap causes run from 1 to 4, so the top bit stays low"

# ----------------------------------------------------------------------------
# Macros: own behavioural models, since the platform's do not match the LEF
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# ----------------------------------------------------------------------------
# Scan, added after synthesis
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched after placement"

# ----------------------------------------------------------------------------
# Port budgets in shift mode, the same shares as in the functional mode
# ----------------------------------------------------------------------------
[[timing.port]]
name       = "trc_*"
modes      = ["shift"]
input_pct  = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name       = "trp_*"
modes      = ["shift"]
input_pct  = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name       = "l2_*"
modes      = ["shift"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name       = "fab_*"
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name       = "apb_*"
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# ----------------------------------------------------------------------------
# Scan port budgets in both modes, against the clock of each chain
# ----------------------------------------------------------------------------
[[timing.port]]
name       = "scan_in*"
input_pct  = [0.0, 40.0]

[[timing.port]]
name       = "scan_out*"
output_pct = [0.0, 40.0]
