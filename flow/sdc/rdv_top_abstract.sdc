set ::rdv_mode func
source flow/sdc/rdv_top.sdc

# The views leave the driver out, because write_timing_model would fold its
# delay into every arc and the chip drives the pins itself.
set_drive 0 [all_inputs]
