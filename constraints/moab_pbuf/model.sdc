set clk_period 1000

# The timing model serves every mode, so no case analysis is set. The input drivers are left to the chip,
# since the model would count the clock port's driver into every arc.
rename set_driving_cell model_set_driving_cell
proc set_driving_cell { args } {}
source [file join [file dirname [info script]] common.sdc]
rename set_driving_cell ""
rename model_set_driving_cell set_driving_cell
