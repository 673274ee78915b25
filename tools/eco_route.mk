# scratch routing session of a metal-only change
# the router's own antenna cure may add diodes, which a metal-only change cannot take, so antennas
# are bridged in metal
ECO_ROUTE_RUN           = $(PNR_TOOL) -threads $(PNR_THREADS) -no_init -exit flow/eco_route.tcl
ECO_DETAILED_ROUTE_ARGS = -bridge_antennas -no_timing
