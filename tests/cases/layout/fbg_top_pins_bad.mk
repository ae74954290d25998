# Hand-written test input: top settings with a short pin order for fbg_top_pins_bad.def

include flow/fbg_top/config.mk
export PIN_ORDER = adc_data[0:1] laser_trig clk rst_n adc_data[2:3]
