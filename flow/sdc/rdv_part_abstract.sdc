set ::rdv_mode abstract
source flow/sdc/rdv_part.sdc
