# Fiber partition settings with the lower SRAM row unmirrored

include flow/fbg_fiber/config.mk
export SRAM_LOWER_ORIENT = R0
