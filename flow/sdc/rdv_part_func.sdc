set ::rdv_mode func
source flow/sdc/rdv_part.sdc
