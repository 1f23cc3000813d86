# Rustaq-RC synthesis, flat (ORFS SYNTH_SCRIPT)

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Coarse synthesis
# These are synth's coarse steps, written out so that the memory pass keeps every register as the
# RTL has it. With port widening (no -nowiden) the palette table, 8 entries of 30 bits, became two
# 120-bit words whose flip-flops took names such as entry[1][5] for entry 4. Without -nordff the
# palette_colors register was merged into the read port of mode's color_bits table and came back
# as unnamed flip-flops after the table. Yosys's proc is procs in Tcl.
procs
check

# The hasher is mapped as a module of its own and flattened after abc. Flat, abc mapped its
# CRC network differently whenever the RTL changed elsewhere, and the equivalence proof of the
# metal-only respin against its resynthesised RTL could not decide 29 of its CRC registers.
select -assert-mod-count 1 rc_hasher*
setattr -mod -set keep_hierarchy 1 rc_hasher*
flatten
opt_expr
opt_clean
check
opt -nodffe -nosdff
fsm
opt
wreduce
peepopt
opt_clean
alumacc
share
opt
memory -nomap -nowiden -nordff
opt_clean

# Fine synthesis
set synth_args [list {*}[env_var_or_empty SYNTH_ARGS] -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print

# Registers keep their RTL names, so that equivalence and the scan scripts can find them.
renames -wire
opt -purge

# Clock gates below the unit gates
# Every enable shared by eight flip-flops or more gets its own ICG. Yosys ties its SE low,
# and scan_swap.tcl moves it to test_mode with the unit gates.
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 8

# Latches and flip-flops
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt

# Logic
setundef -zero
abc {*}$abc_args
setattr -mod -unset keep_hierarchy rc_hasher*
flatten
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Reports and netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
