set only_corner fast
set eco_pass hold
source flow/eco.tcl
