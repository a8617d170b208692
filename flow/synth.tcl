# tdec synthesis

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Keep every unit as a module of its own, so cells can be counted by unit
synth -run :fine
keep_hierarchy
synth -flatten -run coarse:fine {*}$::env(SYNTH_ARGS)
synth -top $::env(DESIGN_NAME) -run fine: {*}$::env(SYNTH_ARGS)

# Drop what the mapper can't take
chformal -remove
delete t:\$print
renames -wire
opt -purge

# Map latches
techmap -map $::env(LATCH_MAP_FILE)

# Keep port-driven enables off the clock gates
# A register-level gate whose enable comes from an input port clocks that
# port path a whole subtree ahead of the port's other registers, and the
# port registers must arrive within 50 ps of their mean. These flops keep
# a feedback multiplexer instead.
select -set port_enabled i:s_axis_* i:m_axis_tready %u i:s_axil_* %u %coe* {%co1:+[E]} {t:$_*FF*E_*} %i
tee -o $::env(REPORTS_DIR)/synth_port_enabled.txt select -count @port_enabled
dffunmap -ce-only @port_enabled

# Infer clock gates
# The test enable is tied low here and moved onto scan_en by the scan swap
# after floorplan, together with the scan flops' SE pins.
clockgate -pos $::env(TDEC_CLOCK_GATE) ENA:CLK:GCLK -tie_lo SE

# Map flops
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# Map logic
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge

# Tie cells and port buffers
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Report and check
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

# Write netlist
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
