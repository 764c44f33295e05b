# ==============================================================================
# config.mk: synthesis settings of the fanbeam 2.0 layout
# ==============================================================================

include flow/config.mk

# ------------------------------------------------------------------------------
# Arithmetic
# ------------------------------------------------------------------------------

# Any operator argument drops the flow's Kogge-Stone map for every adder, so
# the carry chains take the map that LP_ADDER_MAP names, or Yosys's own
# Brent-Kung lookahead when it is empty. The leading space keeps the
# argument list set when both choices are empty.
LP_BOOTH     ?= -booth
LP_ADDER_MAP ?=

empty :=
space := $(empty) $(empty)
export SYNTH_OPERATIONS_ARGS = $(space)$(LP_BOOTH) $(if $(LP_ADDER_MAP),-extra-map $(LP_ADDER_MAP))
