# The final stage of both partitions
source flow/partition/final.tcl
