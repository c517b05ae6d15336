source flow/config.tcl
source flow/lib.tcl

# worst setup and hold of one mode on the final database, with the flow's
# own timing set-up and the extracted parasitics of the ss and ff corners, to
# set beside the sign-off command's figures
set mode $::env(SLACK_MODE)
read_db $::env(FLOW_DIR)/6_final.odb
set ::clock_tree_built 1
read_timing_corners $mode
foreach {scene spef} [list $mode $::env(SLACK_SPEF_SS) ${mode}_ff $::env(SLACK_SPEF_FF)] {
  if {![file exists $spef]} {
    error "missing parasitics $spef"
  }
  read_spef -corner $scene $spef
}
read_sdc -mode $mode $::env(SDC_DIR)/$mode.sdc

foreach {scene corner} [list $mode ss ${mode}_ff ff] {
  foreach {check kind} {max setup min hold} {
    set paths [find_timing_paths -scenes $scene -path_delay $check -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      error "no $kind path in $scene"
    }
    set path [lindex $paths 0]
    puts [format "flow %-5s %-2s %-5s %8.3f ns  %s -> %s" $mode $corner $kind [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
