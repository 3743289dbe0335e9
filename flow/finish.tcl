source flow/setup.tcl
source flow/session.tcl
source flow/names.tcl
source flow/spares.tcl
set ::clock_tree_built 1
# The base finishes its third ECO round's database, and a metal revision its own rewired eco2.odb.
open_stage [expr {[info exists ::env(FINISH_STAGE)] ? $::env(FINISH_STAGE) : "eco2"}]

# FILLERS
# Plain fillers only, because decap cells placed among routed wires break the spacing to them. Each
# flavour fills beside its own cells.
set fillers {}
foreach vt $vt_flavours {
  set tag [string map {VT ""} $vt]
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
check_placement -verbose

# NET NAMES
name_nets_apart

# SUPPLIES
global_connect
check_supplies
check_macros

# FINAL VIEWS
save_stage final
write_spare_list $report_dir/spare_cells.csv
report_spare_reach $report_dir/spare_reach.txt
write_def $build_dir/final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|TAPCELL)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build_dir/final.v

# GDS
# KLayout streams the DEF with the platform's layer map and merges in the cells' layouts. Its technology
# file is a run-time copy with absolute LEF paths, because the stock one counts them from the DEF's folder
# and a stream made elsewhere loses its vias with only a warning. The SRAMs have no layout and stay empty
# cells.
set file [open $platform_dir/KLayout/asap7.lyt]
set technology [read $file]
close $file
set lef_entries [join [lmap lef [kit_lefs] { string cat <lef-files> [file normalize $lef] </lef-files> }] ""]
if {![regsub {<lef-files>.*?</lef-files>} $technology $lef_entries technology]} {
  error "the platform's technology file names no LEF"
}
set stream_technology $build_dir/stream.lyt
set file [open $stream_technology w]
puts -nonewline $file $technology
close $file

set cell_layouts [lmap vt $vt_flavours { string cat $platform_dir/gds/asap7sc7p5t_28_[string map {VT ""} $vt]_220121a.gds }]
set gds $build_dir/final.gds
set stream_log $build_dir/logs/stream.log
file mkdir [file dirname $stream_log]
file delete $gds
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
set status [catch {
  exec klayout -zz -rd design_name=$design_name -rd in_def=$build_dir/final.def -rd in_files=[join $cell_layouts] \
    -rd seal_file= -rd out_file=$gds -rd tech_file=$stream_technology -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >& $stream_log
} message]
set file [open $stream_log]
set stream_messages [read $file]
close $file
if {$status || [regexp {\[ERROR\]} $stream_messages] || ![file exists $gds]} {
  puts $stream_messages
  error "KLayout did not stream $gds: $message"
}
puts "[file tail $gds]: [file size $gds] bytes"
