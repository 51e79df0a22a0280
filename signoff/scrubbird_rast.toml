include = "signoff/scrubbird_rast.limits.toml"
name = "scrubbird_rast-$rev"
design = "design.json"

[vars]
rev = "a"

[files]
synth = "build/scrubbird_rast/synth.v"
def = "build/scrubbird_rast/$rev/final.def"
gds = "build/scrubbird_rast/$rev/final.gds"

# Supplies enter the M9 straps at feed points on a 40 um grid, which stand for
# the chip's upper mesh: VDD straps lie at x = 15 + 10k um and VSS straps at
# x = 10 + 10k um, and every fourth of each takes points at y = 20 + 40j um,
# which fit both revisions.
[power]
sources.VDD = [["M9", 15.0, 20.0], ["M9", 15.0, 60.0], ["M9", 15.0, 100.0], ["M9", 15.0, 140.0], ["M9", 15.0, 180.0], ["M9", 15.0, 220.0], ["M9", 55.0, 20.0], ["M9", 55.0, 60.0], ["M9", 55.0, 100.0], ["M9", 55.0, 140.0], ["M9", 55.0, 180.0], ["M9", 55.0, 220.0], ["M9", 95.0, 20.0], ["M9", 95.0, 60.0], ["M9", 95.0, 100.0], ["M9", 95.0, 140.0], ["M9", 95.0, 180.0], ["M9", 95.0, 220.0], ["M9", 135.0, 20.0], ["M9", 135.0, 60.0], ["M9", 135.0, 100.0], ["M9", 135.0, 140.0], ["M9", 135.0, 180.0], ["M9", 135.0, 220.0], ["M9", 175.0, 20.0], ["M9", 175.0, 60.0], ["M9", 175.0, 100.0], ["M9", 175.0, 140.0], ["M9", 175.0, 180.0], ["M9", 175.0, 220.0], ["M9", 215.0, 20.0], ["M9", 215.0, 60.0], ["M9", 215.0, 100.0], ["M9", 215.0, 140.0], ["M9", 215.0, 180.0], ["M9", 215.0, 220.0], ["M9", 255.0, 20.0], ["M9", 255.0, 60.0], ["M9", 255.0, 100.0], ["M9", 255.0, 140.0], ["M9", 255.0, 180.0], ["M9", 255.0, 220.0], ["M9", 295.0, 20.0], ["M9", 295.0, 60.0], ["M9", 295.0, 100.0], ["M9", 295.0, 140.0], ["M9", 295.0, 180.0], ["M9", 295.0, 220.0], ["M9", 335.0, 20.0], ["M9", 335.0, 60.0], ["M9", 335.0, 100.0], ["M9", 335.0, 140.0], ["M9", 335.0, 180.0], ["M9", 335.0, 220.0], ["M9", 375.0, 20.0], ["M9", 375.0, 60.0], ["M9", 375.0, 100.0], ["M9", 375.0, 140.0], ["M9", 375.0, 180.0], ["M9", 375.0, 220.0], ["M9", 415.0, 20.0], ["M9", 415.0, 60.0], ["M9", 415.0, 100.0], ["M9", 415.0, 140.0], ["M9", 415.0, 180.0], ["M9", 415.0, 220.0], ["M9", 455.0, 20.0], ["M9", 455.0, 60.0], ["M9", 455.0, 100.0], ["M9", 455.0, 140.0], ["M9", 455.0, 180.0], ["M9", 455.0, 220.0], ["M9", 495.0, 20.0], ["M9", 495.0, 60.0], ["M9", 495.0, 100.0], ["M9", 495.0, 140.0], ["M9", 495.0, 180.0], ["M9", 495.0, 220.0]]
sources.VSS = [["M9", 10.0, 20.0], ["M9", 10.0, 60.0], ["M9", 10.0, 100.0], ["M9", 10.0, 140.0], ["M9", 10.0, 180.0], ["M9", 10.0, 220.0], ["M9", 50.0, 20.0], ["M9", 50.0, 60.0], ["M9", 50.0, 100.0], ["M9", 50.0, 140.0], ["M9", 50.0, 180.0], ["M9", 50.0, 220.0], ["M9", 90.0, 20.0], ["M9", 90.0, 60.0], ["M9", 90.0, 100.0], ["M9", 90.0, 140.0], ["M9", 90.0, 180.0], ["M9", 90.0, 220.0], ["M9", 130.0, 20.0], ["M9", 130.0, 60.0], ["M9", 130.0, 100.0], ["M9", 130.0, 140.0], ["M9", 130.0, 180.0], ["M9", 130.0, 220.0], ["M9", 170.0, 20.0], ["M9", 170.0, 60.0], ["M9", 170.0, 100.0], ["M9", 170.0, 140.0], ["M9", 170.0, 180.0], ["M9", 170.0, 220.0], ["M9", 210.0, 20.0], ["M9", 210.0, 60.0], ["M9", 210.0, 100.0], ["M9", 210.0, 140.0], ["M9", 210.0, 180.0], ["M9", 210.0, 220.0], ["M9", 250.0, 20.0], ["M9", 250.0, 60.0], ["M9", 250.0, 100.0], ["M9", 250.0, 140.0], ["M9", 250.0, 180.0], ["M9", 250.0, 220.0], ["M9", 290.0, 20.0], ["M9", 290.0, 60.0], ["M9", 290.0, 100.0], ["M9", 290.0, 140.0], ["M9", 290.0, 180.0], ["M9", 290.0, 220.0], ["M9", 330.0, 20.0], ["M9", 330.0, 60.0], ["M9", 330.0, 100.0], ["M9", 330.0, 140.0], ["M9", 330.0, 180.0], ["M9", 330.0, 220.0], ["M9", 370.0, 20.0], ["M9", 370.0, 60.0], ["M9", 370.0, 100.0], ["M9", 370.0, 140.0], ["M9", 370.0, 180.0], ["M9", 370.0, 220.0], ["M9", 410.0, 20.0], ["M9", 410.0, 60.0], ["M9", 410.0, 100.0], ["M9", 410.0, 140.0], ["M9", 410.0, 180.0], ["M9", 410.0, 220.0], ["M9", 450.0, 20.0], ["M9", 450.0, 60.0], ["M9", 450.0, 100.0], ["M9", 450.0, 140.0], ["M9", 450.0, 180.0], ["M9", 450.0, 220.0], ["M9", 490.0, 20.0], ["M9", 490.0, 60.0], ["M9", 490.0, 100.0], ["M9", 490.0, 140.0], ["M9", 490.0, 180.0], ["M9", 490.0, 220.0]]

[[mode]]
name = "func"
sdc = ["constraints/scrubbird_rast_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scrubbird_rast_shift.sdc"]

# scan ports carry nothing in func, where the chip holds them still, and keep a nominal budget
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 10.0]
output_pct = [0.0, 10.0]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

# the accumulator wrapper names both sizes, and LANES picks one
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "rast_engine"
lef = "build/rast_engine/$rev/rast_engine.lef"
gds = "build/rast_engine/$rev/final.gds"
lib = { slow = "build/rast_engine/$rev/rast_engine_SS.lib", typical = "build/rast_engine/$rev/rast_engine_TT.lib", fast = "build/rast_engine/$rev/rast_engine_FF.lib" }
report = "build/signoff/rast_engine-$rev/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the plain ones after the floorplan and are stitched after global placement"

[[allow]]
what = "unread_input"
names = ["hburst", "hprot"]
reason = "the AHB-Lite slave ignores the burst and protection signals, as the interface document states"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "only htrans[1] matters: it tells NONSEQ and SEQ transfers from IDLE and BUSY, which both get a zero-wait OKAY"

[[allow]]
what = "unread_input"
names = ["hwdata[5]", "hwdata[6]", "hwdata[7]", "hwdata[8]", "hwdata[9]", "hwdata[10]", "hwdata[11]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "no register has a writable bit above bit 4, so the upper write data is never read"

# crossings: every one goes through a sync_bit (two flip-flops, no reset) into the other domain

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset is asynchronous to clk and enters only the two-flop synchronizer u_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.core_notice"]
to = ["u_ahb.u_core_notice_sync.first"]
reason = "core-in-reset level, held until the fabric side has returned it, into hclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.u_core_notice_sync.q"]
to = ["u_ahb.u_core_notice_return.first"]
reason = "the fabric side's copy of the core-in-reset level, returned into clk to release it"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.fabric_notice"]
to = ["u_ahb.u_fabric_notice_sync.first"]
reason = "fabric-in-reset level, held until the core side has returned it, into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.u_fabric_notice_sync.q"]
to = ["u_ahb.u_fabric_notice_return.first"]
reason = "the core side's copy of the fabric-in-reset level, returned into hclk to release it"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.ctrl_enable"]
to = ["u_ahb.u_enable_sync.first"]
reason = "CTRL.ENABLE, a static level written over AHB, into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.mirror_req"]
to = ["u_ahb.u_mirror_req_sync.first"]
reason = "request of the four-phase handshake that copies the core registers into hclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.mirror_ack"]
to = ["u_ahb.u_mirror_ack_sync.first"]
reason = "acknowledge of the mirror handshake, back into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.clear_req"]
to = ["u_ahb.u_clear_req_sync.first"]
reason = "request of the four-phase handshake that carries ERROR clears into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.clear_ack"]
to = ["u_ahb.u_clear_ack_sync.first"]
reason = "acknowledge of the clear handshake, back into hclk"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.mirror_hold"]
reason = "ERROR, BATCHES, TILES, status and events, held in clk while mirror_req is up and taken in hclk only when the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.clear_hold"]
reason = "ERROR bits to clear, held in hclk while clear_req is up and taken in clk only when the synchronized request is seen"
