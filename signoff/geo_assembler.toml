# ============================================================================
# geo_assembler.toml : sign-off configuration of geo_assembler
# ============================================================================
include  = "signoff/geo_assembler.limits.toml"
design   = "design.json"
patience = 4

[files]
synth = "build/flow/base/results/asap7/geo_assembler/base/1_2_yosys.v"
odb   = "build/flow/base/results/asap7/geo_assembler/base/6_final.odb"
gds   = "build/flow/base/results/asap7/geo_assembler/base/6_final.gds"

# ---- macros ----------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_64x28"
model = ["models/fakeram7_64x28.v"]

# ---- modes -----------------------------------------------------------------
[[mode]]
name = "full"
sdc  = ["constraints/full.sdc"]

[[mode]]
name = "reduced"
sdc  = ["constraints/reduced.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ---- power -----------------------------------------------------------------
[power]
workload = "test=workload_full"

# ---- scan ------------------------------------------------------------------
# The flow swaps the flops for scan flops and stitches the chains
# (flow/scan.tcl). The RTL has the scan ports, with scan_out tied low.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched in the layout, so scan_in is read and scan_out driven only there"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from the APB flops to the core flops"

[[allow]]
what   = "constant_output"
names  = ["m_axis_tuser[30]", "m_axis_tuser[31]", "prdata[28]", "prdata[29]", "prdata[31]"]
reason = "m_axis_tuser[31:30] are zero by the specification, section 2; no register has a field in bits 28, 29 or 31, and the ID value has them at zero (interface description, section 3)"

[[allow]]
what   = "unread_input"
names  = ["pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "no writable register field reaches bit 28; bits of pwdata outside a register's fields are ignored (interface description, section 3)"

# ---- crossings -------------------------------------------------------------
# The handshake between the APB side and the core (specification, section 11
# and section 14), the rate select and the clock mux (section 12 and 13).
[[crossing]]
scheme = "synchroniser"
from   = ["request_reg", "acknowledge_reg", "commit_pending_reg", "irq_flags[*]_reg"]
reason = "APB-to-core request and core-to-APB acknowledge, commit pending and interrupt flags, each a level into a two-flop ga_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["rate_sel"]
to     = ["u_rate_ctrl.u_rate_sync.capture_reg"]
reason = "rate_sel is an asynchronous input (specification, section 13.1), taken by a two-flop ga_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["grant_reg", "hi_on_reg", "lo_on_reg"]
reason = "the rate mux's grant and enable levels, each into a two-flop ga_sync on the receiving clock; in scan shift grant_reg runs on scan_clk"

[[crossing]]
scheme = "qualified"
from   = ["request_stage[*]_reg", "request_data[*]_reg", "request_address[*]_reg", "request_write_reg"]
reason = "the APB side loads the write flag, address and data in the edge that raises the request level, and only while its synchronized acknowledge is low, and GEO_STAGE writes load the staged record only while the request is low; the core takes the words first on its synchronized request and last in the edge that raises its acknowledge, or in the first edge of a core reset that comes before it; the APB side lowers the request when it sees that acknowledge or the core reset, or in its own reset; no reset clears the write flag, address or data, and the APB reset clears the staged record two pclk edges (20 ns) after the request falls, by when the core's synchronized request has fallen, a rate switch's pause of up to 12.8 ns included (specification, section 13.2)"

[[crossing]]
scheme = "qualified"
from   = ["acknowledge_data[*]_reg", "acknowledge_error_reg"]
to     = ["prdata[*]_reg", "pslverr_reg"]
reason = "the core loads the read data and error no later than the edge that raises the acknowledge level, and clears them in the edge that lowers it, once it sees the request fall; the APB side takes them only on its synchronized acknowledge, in the edge that lowers the request, and otherwise lowers the request only when it sees the core reset or is itself reset; a core reset lowers the acknowledge and leaves the words as they are, and no reset clears them, because the APB side may take them after the core has entered reset (specification, section 14.1)"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_clocking.u_core_reset_sync.u_sync.capture_reg"]
reason = "core reset, synchronized for assertion and release by the core's two-flop reset synchronizer (specification, section 14.1)"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_clocking.u_apb_reset_sync.u_sync.capture_reg"]
reason = "APB reset, synchronized for assertion and release by the APB side's two-flop reset synchronizer (specification, section 14.2)"

[[crossing]]
scheme = "reset"
from   = ["core_rst_reg"]
reason = "the core's reset state, read on the APB side through a two-flop ga_sync (u_regs.u_core_reset_sync)"

# ---- committed views ---------------------------------------------------------
# make views-commit copies the abstract, the timing models and the pin table
# from the views of the final database.
[[rebuilt]]
committed = "views/*.lef"
built     = "build/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built     = "build/views/*.lib"

[[rebuilt]]
committed = "views/*_pins.txt"
built     = "build/views/*_pins.txt"
