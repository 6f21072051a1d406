# the router settings of a metal-only fix
MUTE_ROUTE := $(CURDIR)/tools/fix_route.tcl
