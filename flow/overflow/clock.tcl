# The clock stage of both partitions
source flow/partition/clock.tcl
