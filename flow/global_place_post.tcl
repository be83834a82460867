# After global placement: scan stitch, then the spare cells, which stay off the chains

source $::env(PGD_ROOT)/flow/scan_stitch.tcl
source $::env(PGD_ROOT)/flow/spares.tcl
