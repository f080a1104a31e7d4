set_max_transition -clock_path 0.001 [all_clocks]
