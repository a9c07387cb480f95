DESIGN := peacock
RTL_FILES := $(shell python3 $(FLOW_LIB)/design_files.py rtl)
MACRO_MODELS := $(shell python3 $(FLOW_LIB)/design_files.py models)
SDC := constraints/peacock.sdc
SRAMS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
SIGNOFF_CONFIG := signoff/peacock.toml
# the first global route held to the tracks may end at most this many tracks over while its miss is listed
# (signoff/pending, row first_route): the global route stage stops above it, so that no new layout ends worse than
# the listed figure unseen
FIRST_ROUTE_CEILING := 20
# the clock trees' cell levels from port to register, and their latest register arrival at the slow corner with the
# derates off (ns), may reach at most these while their miss of the specification's aim is listed (signoff/pending,
# row clock_tree): the clock tree stage stops above them on its estimates, the ECO stage repairs the routed trees
# against the insertion, and make check-clock-tree holds the routed layout to both
CLOCK_LEVEL_CEILING := clk_core=11 clk_eth=10
CLOCK_INSERTION_CEILING := clk_core=4.78 clk_eth=4.33
