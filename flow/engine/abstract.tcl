source [file dirname [info script]]/../common/stage.tcl

read_db $results/$::env(VIEW_FROM).odb

# The abstract blocks every layer in use over the whole die, so that the top
# level routes over the engine on M7 alone; pins and supply straps stay open.
write_abstract_lef -bloat_occupied_layers $results/rast_engine.lef
