source constraints/phmm_engine.func.sdc

# a blanket multicycle path that covers every PE path
set_multicycle_path 2 -setup -from [get_clocks clk] -to [get_clocks clk]
