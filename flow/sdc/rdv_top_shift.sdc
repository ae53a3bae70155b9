set ::rdv_mode shift
source flow/sdc/rdv_top.sdc
