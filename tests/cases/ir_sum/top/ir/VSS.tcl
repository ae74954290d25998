# Hand-written test input for tests/ir_sum.py: the settings of a top's VSS ir script
set ::so::net "VSS"
set ::so::volts "1.2"
set ::so::watts [list "u_result_collect/_0001_" "3.0e-06" "u_fiber0" "0.0263" "u_fiber1" "0.0263" "u_fiber2" "0.0263" "u_fiber3" "0.0263"]
