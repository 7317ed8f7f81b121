# ----------------------------------------------------------------
# write_netlist.tcl : scan-stitched netlist of a placed database
# ----------------------------------------------------------------
# Run in OpenROAD: SCAN_DB=<.odb> SCAN_NETLIST=<.v> openroad -exit scripts/scan_shift/write_netlist.tcl
read_db $::env(SCAN_DB)
write_verilog $::env(SCAN_NETLIST)
