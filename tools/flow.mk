# Place-and-route engine for the flow

# The stock flow runs every stage in the router, which takes OpenROAD's commands
# and the flow's hook scripts. Pictures need OpenROAD itself, because the
# router draws none and OpenROAD can't read the router's databases.
export OPENROAD_EXE ?= $(shell command -v laypnr)
PICTURE_EXE ?= $(shell command -v openroad)

# timing ECO on the routed database, sourced by the route hook
export HWP_ROUTE_ECO_TCL ?= $(abspath tools/route_eco.tcl)
