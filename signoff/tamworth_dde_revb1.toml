# ==============================================================
# tamworth_dde_revb1.toml : sign-off configuration of rev B1
# ==============================================================

include = "signoff/tamworth_dde.limits.toml"
design  = "$rev_b1/src/design.json"

# Rev B's routed database is the start of rev B1. Rev B1's build holds
# the patched copy of the RTL, model, bench and cases, the reference
# netlist synthesized from it, the patch and rounds, and the views;
# -D rev_b=... and the like point them at other copies.
[vars]
rev_b  = "build/tamworth_dde_revb"
rev_b1 = "build/tamworth_dde_revb1"

[files]
synth = "$rev_b1/1_synth.v"
odb   = "$rev_b1/6_final.odb"
gds   = "$rev_b1/6_final.gds"

# ==============================================================
# Modes
# ==============================================================

[[mode]]
name = "func"
sdc  = ["flow/constraints/tamworth_dde_func.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc  = ["flow/constraints/tamworth_dde_shift.sdc"]

# core clock, 1.0 GHz in functional mode; scan shift stays at 10 ns
[[timing.clock]]
name      = ["core_clk"]
modes     = ["func"]
period_ns = 1.000

# ==============================================================
# Frozen against rev B
# ==============================================================

# The patch changes the logic of the coring registers' cones, and a
# timing round may size and move cells, so the logic and the placement
# are not kept here. The ports and pins, the outline and the clock tree
# are held against rev B's routed database, and vias V7 and V8 and
# layers M8 and M9, which carry only the supply grid. The project's own
# ECO check counts the changed, added and removed instances, the moved
# base cells and the rerouted nets.
#
# The patch's 123 new registers are new sinks of the clock tree. Their
# names are the register lines of eco/revb1_cones.py's edit list (run
# revb1-0), grouped by field.
[frozen]
start  = "$rev_b/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "each new register of the coring patch joins the nearest existing leaf net of the clock group that the RTL puts it in (apb_pclk for the CORING fields, the holding and shadow gates for the copy bits 217:194, the tone pipeline gate for the per-slot thresholds); no clock buffer or gate is added, moved or resized"
except = [
    "u_regs.bank0.coring[0]_reg", "u_regs.bank0.coring[1]_reg", "u_regs.bank0.coring[2]_reg",
    "u_regs.bank0.coring[3]_reg", "u_regs.bank0.coring[4]_reg", "u_regs.bank0.coring[5]_reg",
    "u_regs.bank0.coring[6]_reg", "u_regs.bank0.coring[7]_reg", "u_regs.bank0.coring[8]_reg",
    "u_regs.bank0.coring[9]_reg", "u_regs.bank0.coring[10]_reg", "u_regs.bank0.coring[11]_reg",
    "u_regs.bank1.coring[0]_reg", "u_regs.bank1.coring[1]_reg", "u_regs.bank1.coring[2]_reg",
    "u_regs.bank1.coring[3]_reg", "u_regs.bank1.coring[4]_reg", "u_regs.bank1.coring[5]_reg",
    "u_regs.bank1.coring[6]_reg", "u_regs.bank1.coring[7]_reg", "u_regs.bank1.coring[8]_reg",
    "u_regs.bank1.coring[9]_reg", "u_regs.bank1.coring[10]_reg", "u_regs.bank1.coring[11]_reg",
    "u_regs.copy.holding[194]_reg", "u_regs.copy.holding[195]_reg", "u_regs.copy.holding[196]_reg",
    "u_regs.copy.holding[197]_reg", "u_regs.copy.holding[198]_reg", "u_regs.copy.holding[199]_reg",
    "u_regs.copy.holding[200]_reg", "u_regs.copy.holding[201]_reg", "u_regs.copy.holding[202]_reg",
    "u_regs.copy.holding[203]_reg", "u_regs.copy.holding[204]_reg", "u_regs.copy.holding[205]_reg",
    "u_regs.copy.holding[206]_reg", "u_regs.copy.holding[207]_reg", "u_regs.copy.holding[208]_reg",
    "u_regs.copy.holding[209]_reg", "u_regs.copy.holding[210]_reg", "u_regs.copy.holding[211]_reg",
    "u_regs.copy.holding[212]_reg", "u_regs.copy.holding[213]_reg", "u_regs.copy.holding[214]_reg",
    "u_regs.copy.holding[215]_reg", "u_regs.copy.holding[216]_reg", "u_regs.copy.holding[217]_reg",
    "u_regs.copy.shadow[194]_reg", "u_regs.copy.shadow[195]_reg", "u_regs.copy.shadow[196]_reg",
    "u_regs.copy.shadow[197]_reg", "u_regs.copy.shadow[198]_reg", "u_regs.copy.shadow[199]_reg",
    "u_regs.copy.shadow[200]_reg", "u_regs.copy.shadow[201]_reg", "u_regs.copy.shadow[202]_reg",
    "u_regs.copy.shadow[203]_reg", "u_regs.copy.shadow[204]_reg", "u_regs.copy.shadow[205]_reg",
    "u_regs.copy.shadow[206]_reg", "u_regs.copy.shadow[207]_reg", "u_regs.copy.shadow[208]_reg",
    "u_regs.copy.shadow[209]_reg", "u_regs.copy.shadow[210]_reg", "u_regs.copy.shadow[211]_reg",
    "u_regs.copy.shadow[212]_reg", "u_regs.copy.shadow[213]_reg", "u_regs.copy.shadow[214]_reg",
    "u_regs.copy.shadow[215]_reg", "u_regs.copy.shadow[216]_reg", "u_regs.copy.shadow[217]_reg",
    "u_tone.coring_high_stage4[5]_reg", "u_tone.coring_high_stage4[6]_reg", "u_tone.coring_high_stage4[7]_reg",
    "u_tone.coring_high_stage4[8]_reg", "u_tone.coring_high_stage4[9]_reg", "u_tone.coring_high_stage4[10]_reg",
    "u_tone.coring_high_stage4[11]_reg", "u_tone.coring_high_stage4[12]_reg", "u_tone.coring_high_stage4[13]_reg",
    "u_tone.coring_high_stage4[14]_reg", "u_tone.coring_high_stage4[15]_reg",
    "u_tone.coring_low_stage4[4]_reg", "u_tone.coring_low_stage4[5]_reg", "u_tone.coring_low_stage4[6]_reg",
    "u_tone.coring_low_stage4[7]_reg", "u_tone.coring_low_stage4[8]_reg", "u_tone.coring_low_stage4[9]_reg",
    "u_tone.coring_low_stage4[10]_reg", "u_tone.coring_low_stage4[11]_reg", "u_tone.coring_low_stage4[12]_reg",
    "u_tone.coring_low_stage4[13]_reg", "u_tone.coring_low_stage4[14]_reg", "u_tone.coring_low_stage4[15]_reg",
    "u_tone.coring_low_stage4[16]_reg", "u_tone.coring_low_stage4[17]_reg",
    "u_tone.saturate_high_stage4[5]_reg", "u_tone.saturate_high_stage4[6]_reg", "u_tone.saturate_high_stage4[7]_reg",
    "u_tone.saturate_high_stage4[8]_reg", "u_tone.saturate_high_stage4[9]_reg", "u_tone.saturate_high_stage4[10]_reg",
    "u_tone.saturate_high_stage4[11]_reg", "u_tone.saturate_high_stage4[12]_reg", "u_tone.saturate_high_stage4[13]_reg",
    "u_tone.saturate_high_stage4[14]_reg", "u_tone.saturate_high_stage4[15]_reg", "u_tone.saturate_high_stage4[16]_reg",
    "u_tone.saturate_low_stage4[4]_reg", "u_tone.saturate_low_stage4[5]_reg", "u_tone.saturate_low_stage4[6]_reg",
    "u_tone.saturate_low_stage4[7]_reg", "u_tone.saturate_low_stage4[8]_reg", "u_tone.saturate_low_stage4[9]_reg",
    "u_tone.saturate_low_stage4[10]_reg", "u_tone.saturate_low_stage4[11]_reg", "u_tone.saturate_low_stage4[12]_reg",
    "u_tone.saturate_low_stage4[13]_reg", "u_tone.saturate_low_stage4[14]_reg", "u_tone.saturate_low_stage4[15]_reg",
    "u_tone.saturate_low_stage4[16]_reg", "u_tone.saturate_low_stage4[17]_reg",
]

# ==============================================================
# Goals
# ==============================================================

# The bench runs core_clk at design.json's period, rev A's 1.0416 ns,
# and so reports rev A's throughput (1920.1 Mpixel/s, two pixels a
# cycle). Coring adds no cycle, so rev B1's figure is that throughput
# scaled to rev B1's period: 2000 Mpixel/s at 1.0 GHz. The bench prints
# to 0.1 Mpixel/s, which can leave the product up to 0.1 under 2000.
[[goal]]
figure = "revb1_mpix_s"
value  = "bench_mpix_s * 1.0416 / period_ns"
min    = 1999.9

# ==============================================================
# Macros
# ==============================================================

# The kit's fakeregfile models have other ports than their LEF, so
# every macro is simulated from the project's own model.
[[macro]]
name  = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["sim/macros/fakeram7_256x32.v"]

# ==============================================================
# Scan
# ==============================================================

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into 16 chains after placement, and the RTL ties scan_out low"

# ==============================================================
# Ports without logic
# ==============================================================

[[allow]]
what   = "constant_output"
names  = ["apb_pready"]
reason = "APB transfers never wait, so PREADY is tied high"

[[allow]]
what   = "constant_output"
names  = ["apb_prdata[25]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[30]", "apb_prdata[31]"]
reason = "no register field reaches these read data bits, and the ID value is 0 in them"

[[allow]]
what   = "constant_output"
names  = [
    "m_axis_tdata[12]", "m_axis_tdata[13]", "m_axis_tdata[14]", "m_axis_tdata[15]",
    "m_axis_tdata[28]", "m_axis_tdata[29]", "m_axis_tdata[30]", "m_axis_tdata[31]",
    "m_axis_tdata[44]", "m_axis_tdata[45]", "m_axis_tdata[46]", "m_axis_tdata[47]",
    "m_axis_tdata[60]", "m_axis_tdata[61]", "m_axis_tdata[62]", "m_axis_tdata[63]",
]
reason = "output pixels are 12 bits wide in 16-bit fields whose top four bits are 0"

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot"]
reason = "every register is a whole word, and the register file ignores the protection type"

[[allow]]
what   = "unread_input"
names  = [
    "apb_pstrb[3]",
    "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]",
    "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]",
]
reason = "no writable register field reaches byte lane 3"

[[allow]]
what   = "unread_input"
names  = [
    "s_axis_tdata[14]", "s_axis_tdata[15]", "s_axis_tdata[30]", "s_axis_tdata[31]",
    "s_axis_tdata[46]", "s_axis_tdata[47]", "s_axis_tdata[62]", "s_axis_tdata[63]",
]
reason = "input pixels are 14 bits wide in 16-bit fields, and bits 15 and 14 of each field are ignored"

# ==============================================================
# Crossings
# ==============================================================

[[crossing]]
scheme = "synchroniser"
from   = [
    "u_regs.copy.request_reg",
    "u_regs.events.toggle[*]_reg",
    "u_frontend.busy_reg",
    "u_tone.builder.ready_reg",
    "u_regs.link.core_up_reg",
]
reason = "core levels into two-stage synchronizers on apb_pclk: the copy request, the frame-done and stream-error toggles, STATUS.BUSY, STATUS.CORE_READY and the core's reset state"

[[crossing]]
scheme = "synchroniser"
from   = [
    "u_regs.copy.acknowledge_reg",
    "u_regs.events.toggle_seen[*]_reg",
    "u_regs.enable_reg",
    "u_regs.link.link_up_reg",
]
reason = "APB levels into two-stage synchronizers on core_clk: the copy acknowledge, the event toggles returned, CTRL.ENABLE and the APB domain's reset state"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.copy.holding[*]_reg"]
to     = ["u_regs.copy.shadow[*]_reg"]
reason = "the holding register is stable while the copy acknowledge is high, and the shadow banks' clock gate opens only on the acknowledge out of its synchronizer"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "apb_presetn"]
modes  = ["func"]
reason = "each reset port is asserted asynchronously and released through its own domain's two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "apb_presetn"]
modes  = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so the tester drives each domain's reset from its port during shift"

# ==============================================================
# Power
# ==============================================================

[power]
workload = "test=workload,cases= +period_ns=1.0"

# The chip grid feeds both supplies at the ends of their M9 straps on
# the north and south edges, as the floorplan lays them out.
sources.VDD = [
    ["M9", 8.760, 122.320],
    ["M9", 8.760, 0.800],
    ["M9", 14.160, 122.320],
    ["M9", 14.160, 0.800],
    ["M9", 19.560, 122.320],
    ["M9", 19.560, 0.800],
    ["M9", 24.960, 122.320],
    ["M9", 24.960, 0.800],
    ["M9", 30.360, 122.320],
    ["M9", 30.360, 0.800],
    ["M9", 35.760, 122.320],
    ["M9", 35.760, 0.800],
    ["M9", 41.160, 122.320],
    ["M9", 41.160, 0.800],
    ["M9", 46.560, 122.320],
    ["M9", 46.560, 0.800],
    ["M9", 51.960, 122.320],
    ["M9", 51.960, 0.800],
    ["M9", 57.360, 122.320],
    ["M9", 57.360, 0.800],
    ["M9", 62.760, 122.320],
    ["M9", 62.760, 0.800],
    ["M9", 68.160, 122.320],
    ["M9", 68.160, 0.800],
    ["M9", 73.560, 122.320],
    ["M9", 73.560, 0.800],
    ["M9", 78.960, 122.320],
    ["M9", 78.960, 0.800],
    ["M9", 84.360, 122.320],
    ["M9", 84.360, 0.800],
    ["M9", 89.760, 122.320],
    ["M9", 89.760, 0.800],
    ["M9", 95.160, 122.320],
    ["M9", 95.160, 0.800],
    ["M9", 100.560, 122.320],
    ["M9", 100.560, 0.800],
    ["M9", 105.960, 122.320],
    ["M9", 105.960, 0.800],
    ["M9", 111.360, 122.320],
    ["M9", 111.360, 0.800],
    ["M9", 116.760, 122.320],
    ["M9", 116.760, 0.800],
    ["M9", 122.160, 122.320],
    ["M9", 122.160, 0.800],
    ["M9", 127.560, 122.320],
    ["M9", 127.560, 0.800],
    ["M9", 132.960, 122.320],
    ["M9", 132.960, 0.800],
    ["M9", 138.360, 122.320],
    ["M9", 138.360, 0.800],
    ["M9", 143.760, 122.320],
    ["M9", 143.760, 0.800],
    ["M9", 149.160, 122.320],
    ["M9", 149.160, 0.800],
    ["M9", 154.560, 122.320],
    ["M9", 154.560, 0.800],
    ["M9", 159.960, 122.320],
    ["M9", 159.960, 0.800],
    ["M9", 165.360, 122.320],
    ["M9", 165.360, 0.800],
    ["M9", 170.760, 122.320],
    ["M9", 170.760, 0.800],
    ["M9", 176.160, 122.320],
    ["M9", 176.160, 0.800],
    ["M9", 181.560, 122.320],
    ["M9", 181.560, 0.800],
    ["M9", 186.960, 122.320],
    ["M9", 186.960, 0.800],
    ["M9", 192.360, 122.320],
    ["M9", 192.360, 0.800],
    ["M9", 197.760, 122.320],
    ["M9", 197.760, 0.800],
    ["M9", 203.160, 122.320],
    ["M9", 203.160, 0.800],
    ["M9", 208.560, 122.320],
    ["M9", 208.560, 0.800],
    ["M9", 213.960, 122.320],
    ["M9", 213.960, 0.800],
    ["M9", 219.360, 122.320],
    ["M9", 219.360, 0.800],
    ["M9", 224.760, 122.320],
    ["M9", 224.760, 0.800],
    ["M9", 230.160, 122.320],
    ["M9", 230.160, 0.800],
    ["M9", 235.560, 122.320],
    ["M9", 235.560, 0.800],
]

sources.VSS = [
    ["M9", 6.160, 122.320],
    ["M9", 6.160, 0.800],
    ["M9", 11.560, 122.320],
    ["M9", 11.560, 0.800],
    ["M9", 16.960, 122.320],
    ["M9", 16.960, 0.800],
    ["M9", 22.360, 122.320],
    ["M9", 22.360, 0.800],
    ["M9", 27.760, 122.320],
    ["M9", 27.760, 0.800],
    ["M9", 33.160, 122.320],
    ["M9", 33.160, 0.800],
    ["M9", 38.560, 122.320],
    ["M9", 38.560, 0.800],
    ["M9", 43.960, 122.320],
    ["M9", 43.960, 0.800],
    ["M9", 49.360, 122.320],
    ["M9", 49.360, 0.800],
    ["M9", 54.760, 122.320],
    ["M9", 54.760, 0.800],
    ["M9", 60.160, 122.320],
    ["M9", 60.160, 0.800],
    ["M9", 65.560, 122.320],
    ["M9", 65.560, 0.800],
    ["M9", 70.960, 122.320],
    ["M9", 70.960, 0.800],
    ["M9", 76.360, 122.320],
    ["M9", 76.360, 0.800],
    ["M9", 81.760, 122.320],
    ["M9", 81.760, 0.800],
    ["M9", 87.160, 122.320],
    ["M9", 87.160, 0.800],
    ["M9", 92.560, 122.320],
    ["M9", 92.560, 0.800],
    ["M9", 97.960, 122.320],
    ["M9", 97.960, 0.800],
    ["M9", 103.360, 122.320],
    ["M9", 103.360, 0.800],
    ["M9", 108.760, 122.320],
    ["M9", 108.760, 0.800],
    ["M9", 114.160, 122.320],
    ["M9", 114.160, 0.800],
    ["M9", 119.560, 122.320],
    ["M9", 119.560, 0.800],
    ["M9", 124.960, 122.320],
    ["M9", 124.960, 0.800],
    ["M9", 130.360, 122.320],
    ["M9", 130.360, 0.800],
    ["M9", 135.760, 122.320],
    ["M9", 135.760, 0.800],
    ["M9", 141.160, 122.320],
    ["M9", 141.160, 0.800],
    ["M9", 146.560, 122.320],
    ["M9", 146.560, 0.800],
    ["M9", 151.960, 122.320],
    ["M9", 151.960, 0.800],
    ["M9", 157.360, 122.320],
    ["M9", 157.360, 0.800],
    ["M9", 162.760, 122.320],
    ["M9", 162.760, 0.800],
    ["M9", 168.160, 122.320],
    ["M9", 168.160, 0.800],
    ["M9", 173.560, 122.320],
    ["M9", 173.560, 0.800],
    ["M9", 178.960, 122.320],
    ["M9", 178.960, 0.800],
    ["M9", 184.360, 122.320],
    ["M9", 184.360, 0.800],
    ["M9", 189.760, 122.320],
    ["M9", 189.760, 0.800],
    ["M9", 195.160, 122.320],
    ["M9", 195.160, 0.800],
    ["M9", 200.560, 122.320],
    ["M9", 200.560, 0.800],
    ["M9", 205.960, 122.320],
    ["M9", 205.960, 0.800],
    ["M9", 211.360, 122.320],
    ["M9", 211.360, 0.800],
    ["M9", 216.760, 122.320],
    ["M9", 216.760, 0.800],
    ["M9", 222.160, 122.320],
    ["M9", 222.160, 0.800],
    ["M9", 227.560, 122.320],
    ["M9", 227.560, 0.800],
    ["M9", 232.960, 122.320],
    ["M9", 232.960, 0.800],
    ["M9", 238.360, 122.320],
    ["M9", 238.360, 0.800],
]
