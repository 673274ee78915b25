# repair settings of the router, sourced ahead of each setup repair
# every repair stopped where 1 % of the period cost about 2.8 % of cell area (run r93), short of the
# clock; the period binds and the core has room, so speed is priced higher
set_opt_config -area_per_period 10

# more rounds of repair, since the clock is missed by about 2 % after routing (run r94)
set_effort high
