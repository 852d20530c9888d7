source constraints/phmm_engine.shift.sdc

# scan_en held at 1, which leaves every register behind a clock gate and every path from scan_en
# untimed
set_case_analysis 1 [get_ports scan_en]
