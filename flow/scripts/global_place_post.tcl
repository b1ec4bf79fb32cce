# Spares and scan chains

# Create the spare clusters ahead of the stitching, so that the spare flops
# become links of the chains
source $::env(DTL_ROOT)/flow/scripts/spares.tcl
source $::env(DTL_ROOT)/flow/scripts/scan_stitch.tcl
