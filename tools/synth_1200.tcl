# Synthesis of gironde_smu for speed grade 1200, driven by tools.mk
set top gironde_smu
set out $::env(SYNTH_DIR)

# Libraries, macros last so the cells' units rule
read_liberty {*}$::env(SYNTH_LIBS)
read_lef {*}$::env(SYNTH_LEFS)

# Cells kept out of the netlist
# DFFHQx4 has no scan twin, so every flop must be a DFFHQN that the layout can swap for an SDFH.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DFFASR* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port
set_thread_count $::env(THREADS)

# Design
read_rtl -top $top -parameter LANES=$::env(LANES) {*}$::env(RTL_FILES)
set_keep_hierarchy -all -across

# Registers keep their names and polarity for the equivalence check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Register-group clock gates
set_clock_gating -cells ICGx1_ASAP7_75t_L

# Port budgets count from the mean clock arrival at the registers, so the tree's insertion
# delay cancels on port paths, and a zero latency figure keeps the estimate from charging
# it. A further 5% late derate leaves room for the clock tree and routing. The grade aims
# at 93% of its period: at the full period the ports behind rsv_ready needed clock lag after
# the tree and kept 1.7 ps, and at 93% they kept 24.7 ps with none, for 2% more cells.
set_layout_estimate -figures {latency 0 derate 0.05 aim 0.93}

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
synthesize -stages $out/stages

# Results
write_netlist -flat -paths $out/$top.v
write_hints $out/hints
write_register_record -flat $out/registers.tsv
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage -flat > $out/cells.txt
