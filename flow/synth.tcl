# Palette-EP synthesis

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Run the coarse passes with every module kept
set operator_maps [list -noabc -booth -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -top $::env(DESIGN_NAME) -run :fine {*}$operator_maps
synth -top $::env(DESIGN_NAME) -run fine:check {*}$operator_maps
chformal -remove
delete t:\$print
renames -wire
opt -purge

# Infer clock gates on registers that share an enable
puts "synth: inferring clock gates on groups of $::env(CLOCK_GATE_MIN_FLOPS) flops or more"
clockgate -pos $::env(CLOCK_GATE_CELL) GATE:CLK:GCLK -tie_lo SCE \
  -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# Map flops and logic
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)

# List the area of each module while the hierarchy stands. The unit report is made from the same statistics after
# synthesis, so that the specification is not an input of this stage.
tee -q -o $::env(REPORTS_DIR)/synth_stat_hierarchy.json stat -json {*}$lib_args -top $::env(DESIGN_NAME)
exec $::env(PYTHON_EXE) $::env(PROJECT_DIR)/scripts/unit_cells.py $::env(REPORTS_DIR)/synth_stat_hierarchy.json \
  [lindex $::env(LIB_FILES) 0] --modules $::env(REPORTS_DIR)/synth_modules.txt

# Flatten and write the netlist
flatten
opt_clean -purge
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -noexpr -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
