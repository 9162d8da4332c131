# Speed grade 1200, functional mode
# Release 1.1's constraints with the grade's clocks: only clocks.sdc is the grade's own,
# and every port budget stays in picoseconds.
set grade_constraints [file dirname [info script]]
set mode func
set constraints [file join $grade_constraints .. .. .. constraints]
source [file join $grade_constraints clocks.sdc]
source [file join $constraints derates.sdc]
source [file join $constraints environment.sdc]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

source [file join $constraints rasterizer.sdc]
source [file join $constraints texture.sdc]
source [file join $constraints fabric.sdc]
source [file join $constraints registers.sdc]
source [file join $constraints test.sdc]
