# Hand-written test input for tests/ir_sum.py: the settings of a partition's VDD ir script
set ::so::net "VDD"
set ::so::volts "1.2"
set ::so::watts [list "u_corr_lanes/_0001_" "2.0e-06" "u_corr_lanes/_0002_" "1.5e-06"]
