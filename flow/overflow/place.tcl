# The place stage of both partitions
source flow/partition/place.tcl
