# ==============================================================================
# sccd_140_common.toml   Sign-off settings of the 140 MHz grade
# ==============================================================================

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/sccd_140_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sccd_140_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]",
          "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]",
          "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "SEQ and NONSEQ are served alike, and no register holds these write-data bits"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops and chains are added after synthesis"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# hresetn has no entry. The fabric releases it on an hclk edge, so the
# constraints time it as an hclk input, with recovery and removal checked.

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.request", "u_ctrl.acknowledge"]
reason = "four-phase register handshake, two stages in each receiving domain"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.request_address", "u_ahb.request_write", "u_ahb.request_write_data"]
reason = "held from the accepted transfer until acknowledge; the register file loads them only when the synchronized request is served"

[[crossing]]
scheme = "qualified"
from   = ["u_ctrl.read_data"]
reason = "loaded before acknowledge rises and held until the next request; the front end reads it after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "main reset, asserted asynchronously and released through its two-stage synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "test mode takes the reset port straight to the flip-flops, and the tester holds it while the chains shift"

[[crossing]]
scheme = "reset"
from   = ["u_ctrl.running"]
reason = "main domain out of reset, a flag that only the main reset clears, seen by the front end through two stages"
