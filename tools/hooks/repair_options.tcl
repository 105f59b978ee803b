set_opt_config -area_per_period 20 -close_reachable 1
