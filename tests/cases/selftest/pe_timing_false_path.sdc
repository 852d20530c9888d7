source constraints/phmm_engine.func.sdc

# the delete loop of PE 5 taken out of timing
set_false_path -to [get_pins -of_objects [get_cells {u_pe_array.gen_pe\[5\].u_pe.delete_q*}] -filter "name == D"]
