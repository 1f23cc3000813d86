# Cells, flip-flops and area of each unit, mapped to ASAP7 RVT at SS, without flattening.
# yosys -c scripts/unit_sizes.tcl -- NUM_QP   (run from the project root)

yosys -import
set num_qp [lindex $argv 0]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set liberty_files [list \
    $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
    $lib_dir/fakeram_256x64.lib \
    $lib_dir/fakeregfile_64x64.lib]
set logic_files [list AO INVBUF OA SIMPLE]

# Kit cells and macros as black boxes
foreach file $liberty_files {
    read_liberty -lib $file
}

set design [exec python3 -c {import json; print(" ".join(json.load(open("design.json"))["files"]))}]
read_slang -G NUM_QP=$num_qp --keep-hierarchy {*}$design --top rustaq_rc
hierarchy -top rustaq_rc
synth -top rustaq_rc

# Scratch copies of the gzipped logic libraries, outside the repository
set scratch [exec mktemp -d]
foreach group $logic_files {
    set packed [glob $lib_dir/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib.gz]
    exec gzip -dc $packed > $scratch/$group.lib
    lappend liberty_files $scratch/$group.lib
}

set lib_args {}
foreach file $liberty_files {
    lappend lib_args -liberty $file
}
dfflibmap -liberty [lindex $liberty_files 0] -dont_use DFFHQx4_ASAP7_75t_R
abc {*}$lib_args
opt_clean -purge
tee -o build/unit_sizes_$num_qp.txt stat {*}$lib_args
exec rm -rf $scratch
