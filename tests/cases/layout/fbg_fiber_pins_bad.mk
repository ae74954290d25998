# Hand-written test input: partition settings with a short pin order for fbg_fiber_pins_bad.def

include flow/fbg_fiber/config.mk
export PIN_ORDER = clk rst_n feed_valid feed_sum ctl_start
