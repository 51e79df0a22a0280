# Tools behind the project's own checks (checks/checks.mk).

# four-state gate-level simulation of the kit's cell models, whose timing
# blocks are left out: $(call simulate_gates,top,defines,files,plusargs)
simulate_gates = poppy sim --threads 4 -nospecify $(addprefix -D,$(2)) --top $(1) $(3) $(4)

# four-state simulation of the RTL bench: $(call simulate_rtl,top,files,plusargs)
simulate_rtl = poppy sim --threads 4 --timescale 1ns/1ps --top $(1) $(2) $(3)

# Parasitic estimates and flat timing run in the layout tool, which links
# the hierarchy and reads a block's parasitics at each of its instances in
# half a minute.
CHECK_LAYOUT_TOOL ?= laypnr -exit
CHECK_TIMER ?= laypnr -exit
