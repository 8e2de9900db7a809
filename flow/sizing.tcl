# Sizing keeps each cell's threshold voltage, so SLVT stays where synthesis and the policy put it.
set_opt_config -keep_sizing_vt 1
