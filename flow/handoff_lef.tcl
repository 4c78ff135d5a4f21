# Hand-off abstract

source $::env(FLOW_DIR)/common.tcl
set start [clock seconds]
read_db $::env(HANDOFF_DB)

# Put each port on its bond pad
# The database holds a port on the Metal5 edge of its pad cell. A package or board flow bonds to the
# TopMetal2 square of the bond pad, so the abstract's pin is that square.
pin_ports_on_pads $::env(IO_BONDPAD_NAME) TopMetal2

# Write the abstract with obstructions that follow the metal
# -bloat_occupied_layers would turn every used layer into one die-sized obstruction over the bond-pad
# pins, so the default form is kept, which closes only narrow gaps.
write_abstract_lef $::env(HANDOFF_LEF)
puts [format "runtime lef: %d s" [expr {[clock seconds] - $start}]]
