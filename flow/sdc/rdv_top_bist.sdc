set ::rdv_mode bist
source flow/sdc/rdv_top.sdc
