set ::rdv_mode bist
source flow/sdc/rdv_part.sdc
