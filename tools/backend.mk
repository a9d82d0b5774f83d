# Tool options of the back end

# laypnr's tree builder spends skew on timing unless -max_skew bounds it.
# The value stays with the other tree settings in flow/config.mk.
#
# Its hold repair also pads ends that already meet the hold margin, which
# put a delay cell in front of nearly every scan input whose slack lay a few
# ps above it. -hold_missed_only pads only the ends that miss the margin.
BACKEND_TOOLS := 'COWES_CTS_TOOL_ARGS=-max_skew $$(COWES_CLOCK_MAX_SKEW)' \
  'COWES_HOLD_REPAIR_ARGS=-hold_missed_only'
