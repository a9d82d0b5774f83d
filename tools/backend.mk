# Tool options of the back end

# laypnr's tree builder spends skew on timing unless -max_skew bounds it.
# The value stays with the other tree settings in flow/config.mk.
BACKEND_TOOLS := 'COWES_CTS_TOOL_ARGS=-max_skew $$(COWES_CLOCK_MAX_SKEW)'
