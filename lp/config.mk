# ==============================================================================
# config.mk: synthesis settings of the fanbeam 2.0 layout
# ==============================================================================

include flow/config.mk

# ------------------------------------------------------------------------------
# Arithmetic
# ------------------------------------------------------------------------------

# Any operator argument drops the flow's Kogge-Stone map for every adder, so
# an empty LP_ADDER_MAP leaves Yosys's own Brent-Kung lookahead, and the
# leading space keeps the argument list set when both choices are empty.
# At placement (specification, section 12.2) the Brent-Kung map with the
# RTL's own prefix adders took 0.41 mW less than the Kogge-Stone map, and
# Booth encoding cost 0.16 mW, so 2.0 takes Brent-Kung without Booth.
LP_BOOTH     ?=
LP_ADDER_MAP ?=

empty :=
space := $(empty) $(empty)
export SYNTH_OPERATIONS_ARGS = $(space)$(LP_BOOTH) $(if $(LP_ADDER_MAP),-extra-map $(LP_ADDER_MAP))
