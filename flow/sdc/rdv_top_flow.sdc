set ::rdv_mode flow
source flow/sdc/rdv_top.sdc
