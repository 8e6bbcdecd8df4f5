set level [lindex $argv 0]
set stem [lindex $argv 1]
set kit /opt/orfs/flow/platforms/asap7
set orfs /opt/orfs/flow
source [file join flow $level settings.tcl]
if {![info exists partitions]} {
  set partitions {}
}
set folder [file join build $level]

# VIEWS
set lefs [list $kit/lef/asap7_tech_1x_201209.lef]
set streams {}
foreach vt {R L SL} {
  lappend lefs $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  lappend streams $kit/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
foreach macro $macros {
  lappend lefs $kit/lef/$macro.lef
}
foreach partition $partitions {
  lappend lefs [file normalize [file join build views $partition.lef]]
  lappend streams [file normalize [file join build $partition 10_final.gds]]
}

# TECHNOLOGY FILE
# KLayout finds the LEFs relative to the DEF's folder, so the file is written there. A wrong path loses the vias
# with a warning only.
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
exec $python $orfs/util/generate_klayout_tech.py --template $kit/KLayout/asap7.lyt \
  --output $folder/$stem.lyt --lef-files {*}$lefs --reference-dir $folder >@ stdout 2>@ stderr

# STREAM
# The fake macros have no layout, so they stay empty cells. The partitions' layouts replace their abstracts.
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz -rd design_name=$level -rd in_def=$folder/$stem.def -rd in_files=[join $streams] \
  -rd seal_file= -rd out_file=$folder/$stem.gds -rd tech_file=$folder/$stem.lyt -rd layer_map= \
  -r $orfs/util/def2stream.py >@ stdout 2>@ stderr
