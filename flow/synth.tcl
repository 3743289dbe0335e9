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

# ARRAYS
# Unpacked arrays are read as memories. They become flops here, one word per element, as the sign-off RTL
# comparison maps them, because that comparison pairs registers by name. The generic memory pass would join
# constant-address elements into wider words (seed_q[2] and seed_q[3] into seed_q[1]) and merge address
# flops into read ports, which leaves unnamed copies.
yosys proc
memory_collect
memory_map

# UNSCANNED INSTANCES
# The elaborated module names carry their instance paths, which become the flat name prefixes.
set unscanned [open $build_dir/unscanned.txt w]
foreach module [tee -q -s result.string select -list-mod $unscanned_module\$*] {
  puts $unscanned [string range [lindex [split $module \$] end] [string length $design_name.] end]
}
close $unscanned

# UNITS
# Every module that the top instantiates keeps its boundary until the per-unit counts are written.
set units [tee -q -s result.string select -list-mod $design_name/c:* %M A:blackbox %d]
foreach unit $units {
  setattr -mod -set keep_hierarchy 1 $unit
}

# The ID's revision bits keep their boundary until the ties are mapped, so that no constant reaches the
# read logic and each bit stays one tie cell on a net of its own.
set revision_bits [tee -q -s result.string select -list-mod pic_id_bit*]
foreach module $revision_bits {
  setattr -mod -set keep_hierarchy 1 $module
}
flatten

# GENERIC SYNTHESIS
# Wide adders take a Kogge-Stone carry tree before ABC. The default map gives ripple carries that ABC
# keeps, 440 ps too slow in the lanes' complex combine and the accumulators.
synth -top $design_name -noabc -run :fine
techmap -map +/techmap.v -map +/choices/kogge-stone.v
synth -top $design_name -noabc -run fine:
opt -purge

# CLOCK GATES
# Inferred gates get their test enable tied low here. The scan stage joins it to scan_en.
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_minimum

# REGISTER NAMES
splitnets
yosys rename -wire -move-to-cell t:\$_*DFF* t:\$_*DLATCH*
opt_clean

# FLOPS
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

# LOGIC
setundef -zero
set constraint_file $build_dir/abc.constr
set constraint [open $constraint_file w]
puts $constraint "set_driving_cell [lindex $buffer_cell 0]"
puts $constraint "set_load $port_load"
close $constraint
abc -D $logic_delay -constr $constraint_file {*}$liberty_args {*}$dont_use_args
opt_clean -purge

# TIES AND BUFFERS
# insbuf visits the joined wires in no fixed order, so two runs number its buffers differently. Each
# buffer is named after the wire bit that it drives instead, in name order.
hilomap -singleton -hicell {*}$tie_high_cell -locell {*}$tie_low_cell
foreach module $revision_bits {
  yosys cd $module
  set tie [lindex [split [string trim [tee -q -s result.string select -list t:TIE*]] /] end]
  yosys rename $tie revision_tie
  yosys opt_clean
  yosys cd ..
}
set inserted [tee -q -s result.string insbuf -buf {*}$buffer_cell]
set renames {}
foreach {- module cell target} [regexp -all -inline -line {^Add ([^/]+)/(\S+): .* -> \\(.*)$} $inserted] {
  lappend renames [list $module [string map {" " ""} $target]_join_buffer $cell]
}
foreach entry [lsort -index 1 $renames] {
  lassign $entry module name cell
  yosys cd $module
  yosys rename $cell $name
  yosys cd ..
}
opt_clean -purge

# UNIT REPORT
set report [open $report_dir/synth_units.txt w]
puts $report [format "%-44s %8s %8s %10s" unit cells flops area_um2]
set total_cells 0
set total_flops 0
set total_area 0.0
foreach unit [lsort $units] {
  set stat [tee -q -s result.string stat {*}$liberty_args $unit]
  regexp {\n\s*(\d+)\s+\S+\s+cells} $stat -> cells
  regexp {Chip area for module [^:]*:\s*([0-9.]+)} $stat -> area
  set flops [llength [tee -q -s result.string select -list $unit/t:*DFF*]]
  set path [string range [lindex [split $unit \$] end] [string length $design_name.] end]
  puts $report [format "%-44s %8d %8d %10.1f" $path $cells $flops $area]
  incr total_cells $cells
  incr total_flops $flops
  set total_area [expr {$total_area + $area}]
}
set stat [tee -q -s result.string stat {*}$liberty_args $design_name]
regexp {\n\s*(\d+)\s+\S+\s+cells} $stat -> cells
regexp {Chip area for module [^:]*:\s*([0-9.]+)} $stat -> area
set flops [llength [tee -q -s result.string select -list $design_name/t:*DFF*]]
set units_at_top [llength [tee -q -s result.string select -list $design_name/c:* %M A:blackbox %d %C]]
puts $report [format "%-44s %8d %8d %10.1f" "$design_name (top level glue)" [expr {$cells - $units_at_top}] $flops $area]
incr total_cells [expr {$cells - $units_at_top}]
incr total_flops $flops
set total_area [expr {$total_area + $area}]
puts $report [format "%-44s %8d %8d %10.1f" "total at the unit boundaries" $total_cells $total_flops $total_area]

# FLAT NETLIST
setattr -mod -unset keep_hierarchy *
flatten
opt_clean -purge
set stat [tee -q -s result.string stat {*}$liberty_args]
regexp {\n\s*(\d+)\s+\S+\s+cells} $stat -> cells
regexp {Chip area for module [^:]*:\s*([0-9.]+)} $stat -> area
set flops [llength [tee -q -s result.string select -list t:*DFF*]]
puts $report [format "%-44s %8d %8d %10.1f" "total after flattening" $cells $flops $area]
close $report
tee -o $report_dir/synth_check.txt check -assert -mapped
tee -o $report_dir/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
