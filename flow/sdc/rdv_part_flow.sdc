set ::rdv_mode flow
source flow/sdc/rdv_part.sdc
