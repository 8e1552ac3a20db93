# the lane identification ECO's repair, sourced ahead of it: the setup repair goes on while a percent
# of the period costs up to 20 percent of area, since only the small new logic pays for it
set_opt_config -area_per_period 20
