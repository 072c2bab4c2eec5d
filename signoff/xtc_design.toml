# Design entries shared by the sign-off configurations of xtc

# Modes
[[mode]]
name = "func"
sdc = ["constraints/xtc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xtc_shift.sdc"]

# SRAM macros
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# SRAM pin slew
[[timing.macro_pin]]
name = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*"]
reason = "The 40 ps limit on the address and mask pins is the edge of the macro's characterization and lies below any driver's slew over a wire. The setup and hold tables are flat, so these pins take the design limit of the SDC."

# Register copies and core access
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.load_request*", "u_cdc.access_request*"]
reason = "Request toggles of the register load and of a core access, each sampled in clk_core by its own two-flop synchronizer."

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.load_ack*", "u_cdc.access_ack*"]
reason = "Acknowledge toggles of the register load and of a core access, each sampled in hclk by its own two-flop synchronizer."

[[crossing]]
scheme = "qualified"
from = ["u_cdc.config_hold*", "u_cdc.access_write*", "u_cdc.access_address*", "u_cdc.access_wdata*"]
reason = "Held register values and access request, written only with the request toggle and stable from it until its acknowledge. The core takes them only when the synchronized request toggle differs from its acknowledge. Revision B0 gives them no reset, so a fabric reset that clears the toggle while the core copies them leaves them whole. In A0 and A1 the fabric reset clears them, and a copy that it meets may take a mix of old bits and zeros."

[[crossing]]
scheme = "qualified"
from = ["u_cdc.answer_error*", "u_cdc.answer_data*"]
reason = "Held access answer, stable from the acknowledge toggle until the next request. The fabric side takes it only when the synchronized acknowledge matches its request."

# Status and interrupts
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.core_up*", "u_cdc.idle_core*"]
reason = "Core-up and idle are slow levels, each sampled in hclk by its own two-flop synchronizer."

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.event_toggle*", "u_cdc.event_ack*"]
reason = "Interrupt event toggles to hclk and their acknowledges back to clk_core, each bit through its own two-flop synchronizer. Events that meet in flight merge."

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "hresetn"]
to = ["u_rst_core.*", "u_rst_fab.*"]
modes = ["func"]
reason = "Both resets reach clk_core only through two-flop reset synchronizers without a clear of their own, so assertion and release both follow a clock edge."

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
modes = ["shift"]
reason = "In test scan_mode bypasses the core reset synchronizer, so rst_core_n drives the core clears directly. The test program holds it inactive while it shifts. hresetn is held inactive by case analysis in that mode."

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flip-flops are swapped in after the floorplan and the chains are stitched after global placement, so the synthesized netlist has neither."

# Unread inputs
[[allow]]
what = "unread_input"
names = ["tin_data[14]", "tin_data[15]", "tin_data[30]", "tin_data[31]", "tin_data[46]", "tin_data[47]", "tin_data[62]", "tin_data[63]"]
reason = "Each 16-bit field of a trace beat carries a 14-bit sample, and its top two bits are ignored."

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "An AHB-Lite slave only needs htrans[1] to tell a transfer from IDLE and BUSY, and answers SEQ and NONSEQ alike."
