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

# Find the flops with port-driven enables
select -set port_enabled i:s_axis_* i:m_axis_tready %u i:s_axil_* %u %coe* {%co1:+[E]} {t:$_*FF*E_*} %i
tee -o $::env(REPORTS_DIR)/synth_port_enabled.txt select -count @port_enabled

# Infer clock gates
# The test enable is tied low here and moved onto scan_en by the scan swap
# after floorplan, together with the scan flops' SE pins.
clockgate -pos $::env(TDEC_CLOCK_GATE) ENA:CLK:GCLK -tie_lo SE

# Name the gates of port-driven enables
# Their enable path starts at an input port, so such a gate must not be
# clocked a subtree ahead of the port registers. The tree builder never sees
# these gates: pre_cts.tcl takes them out and port_gates.tcl puts one on each
# register leaf that their flops end up on. Flops whose reset overrides the
# enable get no gate from clockgate and keep a feedback multiplexer.
select -set port_gates @port_enabled {%ci1:+[C]} {%ci1:+[GCLK]} t:$::env(TDEC_CLOCK_GATE) %i
renames -enumerate -pattern port_gate_% @port_gates
tee -o $::env(REPORTS_DIR)/synth_port_gates.txt select -list n:port_gate_*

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
