# Release 2.0's bbc clock-tree database with 10,000 um2 still to come after
# global routing: the area budget must stop before detailed routing.
source flow/config.tcl
source flow/checks.tcl
set area_growth {route 10000}
read_db $::env(ODB)
area_budget route 1
