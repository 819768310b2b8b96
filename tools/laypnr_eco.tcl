# ECO REPAIR OPTIONS
# Only the ECO's own cells may change, a few hundred of them, so a period
# gained is worth far more area than the router's default rate allows.
set_opt_config -area_per_period 20 -effort high
