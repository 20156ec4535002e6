set top_mode shift
source flow/sdc/bje_top.sdc
