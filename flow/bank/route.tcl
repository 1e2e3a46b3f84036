# The route stage of both partitions
source flow/partition/route.tcl
