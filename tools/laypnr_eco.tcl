# ECO REPAIR OPTIONS
# Only the ECO's own cells may change, a few hundred of them, so a period
# gained is worth far more area than the router's default rate allows.
set_opt_config -area_per_period 20 -effort high

# Setup repair also moves cells, start cells under dont_touch too: on the
# recovered base it shifted one start gate by a site, which the frozen
# placement forbids.
set eco_repair_options {-skip_cell_moves}
