include = "signoff/scrubbird_rast.limits.toml"
name = "scrubbird_rast-revisions"
design = "design.json"

[vars]
stage = "final"

[files]
synth = "build/scrubbird_rast/synth.v"
def = "build/scrubbird_rast/b/$stage.def"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "rast_engine"
lef = "build/rast_engine/b/rast_engine.lef"
lib = { slow = "build/rast_engine/b/rast_engine_SS.lib", typical = "build/rast_engine/b/rast_engine_TT.lib", fast = "build/rast_engine/b/rast_engine_FF.lib" }

# Revision b is placed and routed afresh, so its cells, nets and clock tree
# are not kept. Its logic differs from a's at the scan inputs, since the
# chains are stitched by location, so each revision's own sign-off proves its
# layout equal to the synthesized netlist instead.
[frozen]
start = "build/scrubbird_rast/a/$stage.def"
keep = ["ports", "pins", "pin_order", "outline"]
except = ["h*", "irq", "scan_*", "die", "core"]
reason = "revision b cedes a strip along the north edge, so the die and core lose its height and the north pins (AHB-Lite, irq and scan) move down with the edge"
