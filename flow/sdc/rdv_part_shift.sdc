set ::rdv_mode shift
source flow/sdc/rdv_part.sdc
