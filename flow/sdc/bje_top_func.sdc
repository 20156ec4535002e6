set top_mode func
source flow/sdc/bje_top.sdc
