yosys -import
source flow/setup.tcl
file mkdir $report_dir

set lvt_libs [kit_libs SS [lindex $vt_flavours 0]]
set seq_lib [lsearch -inline $lvt_libs *SEQ*]
set liberty_args [concat {*}[lmap lib [concat $lvt_libs [macro_libs]] { list -liberty $lib }]]
set dont_use_args [concat {*}[lmap cell $dont_use_cells { list -dont_use $cell }]]

# READ
foreach lib [concat $lvt_libs [macro_libs]] {
  read_liberty -lib $lib
}
read_slang --threads $thread_count --top $design_name --keep-hierarchy --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $design_name
yosys proc
memory_collect
memory_map

# BOUNDARIES
# The units as in flow/synth.tcl, and below them every multiplier, adder, carry-save sum, square and
# reciprocal, so that each gets its own count. The 3:2 and 4:2 compressors stay inside their parents.
# RESOURCES_FLAT=1 keeps no boundary at all, to price the inverters that the QN-only flops leave on them.
set arithmetic {pic_booth_mult pic_multiplier pic_adder pic_carry_save pic_square pic_recip}
set kept [tee -q -s result.string select -list-mod $design_name/c:* %M A:blackbox %d]
foreach name $arithmetic {
  lappend kept {*}[tee -q -s result.string select -list-mod $name\$*]
}
set result_name resources
if {[info exists ::env(RESOURCES_FLAT)] && $::env(RESOURCES_FLAT)} {
  set kept {}
  set result_name resources_flat
}
foreach module $kept {
  setattr -mod -set keep_hierarchy 1 $module
}
flatten

# SYNTHESIS AS IN THE FLOW
synth -top $design_name -noabc -run :fine
techmap -map +/techmap.v -map +/choices/kogge-stone.v
synth -top $design_name -noabc -run fine:
opt -purge
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_minimum
splitnets
yosys rename -wire -move-to-cell t:\$_*DFF* t:\$_*DLATCH*
opt_clean
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setundef -zero
set constraint_file $build_dir/abc_resources.constr
set constraint [open $constraint_file w]
puts $constraint "set_driving_cell [lindex $buffer_cell 0]"
puts $constraint "set_load $port_load"
close $constraint
abc -D $logic_delay -constr $constraint_file {*}$liberty_args {*}$dont_use_args
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high_cell -locell {*}$tie_low_cell
insbuf -buf {*}$buffer_cell
opt_clean -purge

# REPORTS
tee -o $report_dir/${result_name}_stat.txt stat {*}$liberty_args
write_json $build_dir/$result_name.json
